# Partition input paths for eco/round.tcl at the top, as an edit after eco/pin_slew.tcl (whose settings
# and family search it takes) and before eco/hold_shift.tcl, so that the hold tables move with what it
# changes. A partition's timing views give each input a scalar setup constraint, made for a sharp edge
# at the pin, so a slow edge costs setup inside the partition that the top's own timing does not see.
# eco/pin_slew.tcl strengthens the pin's driver; where that leaves the edge slow and the pin's setup
# slack in this session under ECO_PIN_SHARE of the edge plus ECO_PIN_MARGIN, this edit strengthens the
# other top-level cells of the worst path into the pin, the cell with the largest delay first: of the
# stronger masters of its family it takes the one that gives the pin the most slack, if that is 0.5 ps
# more than before and the worst setup slack of the session stays as it was or above zero, and then
# looks at the path again.
#
# Why: flat timing of the top's layout of runs/sfu_top_eco_4 (runs/flat_sta) read the path from
# prm_valid_q[5] into u_part_5/prm_valid at -1.8 ps at SS, against +61.5 ps in the views. The pin's
# edge was 150.7 ps, its driver was already the strongest inverter that the flow allows, and the path
# ahead of it ran through a BUFx2 (173 ps edge) and a BUFx3 (132 ps of delay), which the setup repair
# left alone at +61.5 ps. The loss was 0.42 of the pin's edge.
if {[info procs pin_stronger] eq "" || ![info exists ::env(ECO_PIN_SLEW)]} {
  error "pin_path: eco/pin_slew.tcl did not run before this edit"
}
set limit $::env(ECO_PIN_SLEW)
source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]

# the pin's wanted setup slack in this session: the share of its edge plus the margin (ps)
proc pin_path_wanted {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "pin_path: no slew at [get_full_name $pin]" }
  return [list $slew [expr {$::env(ECO_PIN_SHARE) * $slew + $::env(ECO_PIN_MARGIN)}]]
}
proc pin_path_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { error "pin_path: no setup slack at [get_full_name $pin]" }
  return $slack
}

# the top-level combinational cells of the worst setup path into the pin, largest delay first
proc pin_path_cells {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "pin_path: no setup path into [get_full_name $pin]" }
  set cells [dict create]
  # the data path begins at the launching register's output, a partition's output or a port
  set started 0
  set previous ""
  foreach point [get_property [lindex $paths 0] points] {
    set at [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![string is double -strict $arrival]} { error "pin_path: no arrival at [get_full_name $at]" }
    if {[$at is_top_level_port]} {
      set started 1
    } else {
      set iterm [sta::sta_to_db_pin $at]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        if {[$master isBlock] || [$master isSequential]} {
          set started 1
        } elseif {$started && [$inst getName] ni [dict keys $cells]} {
          dict set cells [$inst getName] [expr {$arrival - $previous}]
        }
      }
    }
    set previous $arrival
  }
  if {!$started} { error "pin_path: the path into [get_full_name $pin] has no start" }
  return [lmap entry [lsort -real -decreasing -index 1 [lmap {name delay} $cells { list $name $delay }]] {
    lindex $entry 0
  }]
}

set short {}
set timed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} { continue }
    incr timed
    lassign [pin_path_wanted $pin] slew wanted
    if {$slew <= $limit} { continue }
    set slack [pin_path_slack $pin]
    if {$slack < $wanted} { lappend short [list $pin [expr {$wanted - $slack}]] }
  }
}
if {$timed == 0} { error "pin_path: no partition input pin was timed" }
puts "pin_path: $timed partition input pins timed, [llength $short] with an edge over $limit ps and too little setup slack for it"

set steps 0
set still 0
foreach entry [lsort -real -decreasing -index 1 $short] {
  set pin [lindex $entry 0]
  set name [get_full_name $pin]
  set start [pin_path_slack $pin]
  set resized {}
  set progress 1
  while {$progress} {
    set progress 0
    lassign [pin_path_wanted $pin] slew wanted
    if {[pin_path_slack $pin] >= $wanted} { break }
    foreach cell [pin_path_cells $pin] {
      set inst [$block findInst $cell]
      set was [[$inst getMaster] getName]
      set before [pin_path_slack $pin]
      set worst_before [eco_worst_setup pin_path]
      # every stronger master of the family, the one that gives the pin the most slack
      set best ""
      set best_slack [expr {$before + 0.5}]
      foreach master [pin_stronger $was] {
        replace_cell [get_cells $cell] $master
        set slack [pin_path_slack $pin]
        set worst_after [eco_worst_setup pin_path]
        if {$slack > $best_slack && !($worst_after < $worst_before && $worst_after < 0)} {
          set best $master
          set best_slack $slack
        }
      }
      replace_cell [get_cells $cell] [expr {$best eq "" ? $was : $best}]
      if {$best eq ""} { continue }
      lappend resized "$cell $was>$best"
      incr steps
      set progress 1
      break
    }
  }
  lassign [pin_path_wanted $pin] slew wanted
  set end [pin_path_slack $pin]
  if {$end < $wanted} { incr still }
  puts [format "pin_path: %s: edge %.1f ps, setup %.1f ps to %.1f ps (wanted %.1f); %s" $name $slew $start $end $wanted \
    [expr {[llength $resized] ? [join $resized {, }] : "no step kept"}]]
}
puts "pin_path: $steps steps kept, [llength $short] pins short, $still of them still under their wanted slack"
