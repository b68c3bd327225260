# Clock-pin alignment of the partitions by threshold-voltage swaps of their own trunk buffers, on the
# routed and filled database of the top's last repair round, as a session of its own (ORFS `run`).
# A swap to the same buffer in RVT keeps the cell's footprint and pins, so no wire changes and no net is
# routed again: the parasitics of the round's routed result stay exact.
#
# Why: every partition's port registers must stand within 30 ps of their common mean in flat timing
# (scripts/flat_sta.tcl). Inside a partition they span about 44 ps at SS, which leaves each partition's
# clock pin a few ps of room about the partitions' mean. After the fourth kit-update round three pins
# arrived 6 to 13 ps before the others and flat timing read 33.5 ps at SS (runs/sfu_top_kit_eco_4).
# Resizing trunk buffers inside a round did not hold, since the round routes the resized cells' nets and
# their neighbours again and the arrivals moved with the new wires (runs/sfu_top_kit_eco_2 to _4).
#
# What: the clock pin's arrival of each partition is read at its driver's output at SS (the latest of
# the corners loaded). A partition more than ECO_TRUNK_EARLY before the partitions' median takes the
# RVT master of one of the LVT buffers that drive its pin alone (up to ECO_TRUNK_LEVELS above the pin,
# each driving one load only, so that no other partition moves): every such swap is timed and undone,
# and the one that brings the pin nearest the median is kept, if it brings it nearer by 0.5 ps at
# least and:
#   - the session's worst setup slack does not fall below the lower of its start and zero,
#   - the paths that the partition launches keep ECO_TRUNK_KEEP of setup, or lose none,
#   - every input pin of the partition keeps ECO_TRUNK_HOLD of hold in the tables (ECO_HOLD_ENDS, the
#     least over each mode and corner, timed on this database) moved by the swap's change of that pin's
#     hold in this session; the shift mode takes the same change, since its clock path is the same. The
#     tables are timed as sign-off times hold, on the parasitics that the swap leaves exact, so the
#     margin is small.
# Up to ECO_TRUNK_SWAPS swaps a partition. Partitions that arrive late are left alone: their trunk
# buffers are LVT already.
#
# Then slew, on the same exact parasitics: each pin over its slew limit has the driver of its net
# swapped to the faster Vt of the same footprint (RVT to LVT, then SLVT), the slowest that brings the
# pin ECO_SLEW_VT_MARGIN under its limit, if every endpoint behind the driver keeps ECO_TRUNK_HOLD of
# hold in the tables moved by its change in this session. Why: the repair round mends slew on the
# parasitics it starts from; routing the changed nets and their neighbours again left two pins of the
# north strip 5.7 and 6.4 ps over 320 ps at SS in sign-off (runs/sfu_top_eco_5), one of them a pin the
# round had mended, and this session's parasitics read the same slews as sign-off's extraction.
#
# ECO_START   the routed and filled database in the results folder
# ECO_SPEF    its parasitics
# ECO_RESULT  the database written, in the results folder
# ECO_ROUTED_RESULT  if set, the same database without fill is written too under this name, as the start
#             of a later round on the routed database
set settings {
  ECO_TRUNK_EARLY 4
  ECO_TRUNK_LEVELS 4
  ECO_TRUNK_SWAPS 2
  ECO_TRUNK_KEEP 25
  ECO_TRUNK_HOLD 2
  ECO_SLEW_VT_MARGIN 5
}
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
foreach name {ECO_START ECO_SPEF ECO_RESULT ECO_HOLD_ENDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "trunk_vt: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]
load_design $::env(ECO_START) 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {![file exists $::env(ECO_SPEF)]} { error "trunk_vt: $::env(ECO_SPEF) is missing" }
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# masters that the kit update bans, where the round runs under it
set banned {}
if {[info exists ::env(KIT_BANNED)] && $::env(KIT_BANNED) ne ""} {
  if {![file exists $::env(KIT_BANNED)]} { error "trunk_vt: $::env(KIT_BANNED) is missing" }
  set handle [open $::env(KIT_BANNED)]
  set banned [split [string trim [read $handle]]]
  close $handle
  if {![llength $banned]} { error "trunk_vt: $::env(KIT_BANNED) is empty" }
}

# the least hold slack of each endpoint over the tables (ps)
set hold [eco_least_hold trunk_vt]

proc trunk_vt_worst_hold {} {
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "trunk_vt: no hold path in the session" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
proc trunk_vt_launched {part} {
  set paths [find_timing_paths -from [get_cells $part] -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "trunk_vt: no path launched from $part" }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
# the driver of a net, "" if none
proc trunk_vt_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
# the clock pin's arrival of a partition at its driver's output (ps, the latest corner of the session)
proc trunk_vt_arrival {part} {
  global block
  set net [[[$block findInst $part] findITerm clk_core] getNet]
  set driver [trunk_vt_driver $net]
  if {$driver eq ""} { error "trunk_vt: the clock net of $part has no driver" }
  set value [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  if {![string is double -strict $value]} { error "trunk_vt: no arrival at [$driver getName]/Y" }
  return $value
}
# the LVT buffers that drive the partition's clock pin alone, nearest first
proc trunk_vt_chain {part} {
  global block
  set found {}
  set net [[[$block findInst $part] findITerm clk_core] getNet]
  for {set level 0} {$level < $::env(ECO_TRUNK_LEVELS)} {incr level} {
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} { break }
    set driver [trunk_vt_driver $net]
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} { break }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { break }
  }
  return $found
}
# the RVT twin of an LVT master with the same footprint, "" if none or banned
proc trunk_vt_twin {master} {
  global banned
  set name [$master getName]
  if {![regsub {_L$} $name _R twin]} { return "" }
  if {$twin in $banned} { return "" }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL"} { return "" }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} { return "" }
  foreach mterm [$master getMTerms] {
    if {[$other findMTerm [$mterm getName]] eq "NULL"} { return "" }
  }
  return $twin
}
proc trunk_vt_swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
  if {[[$inst getMaster] getName] ne $master} { error "trunk_vt: [$inst getName] did not take $master" }
}
# the partition's input pins in the tables, and their hold in this session (ps)
proc trunk_vt_inputs {part} {
  global hold
  set found {}
  foreach pin [get_pins -of_objects [get_cells $part] -filter "direction == input"] {
    if {[dict exists $hold [get_full_name $pin]]} { lappend found [get_full_name $pin] }
  }
  if {![llength $found]} { error "trunk_vt: no input of $part is in a hold table" }
  return $found
}
proc trunk_vt_session_hold {inputs} {
  return [lmap name $inputs {
    set value [get_property [get_pins $name] slack_min]
    if {![string is double -strict $value]} { error "trunk_vt: no hold slack at $name" }
    set value
  }]
}
# the least hold in the tables after an edit: each input's table value moved by its change in this session
proc trunk_vt_projected {inputs start} {
  global hold
  set least 1e6
  foreach name $inputs before $start now [trunk_vt_session_hold $inputs] {
    set least [expr {min($least, [dict get $hold $name] + $now - $before)}]
  }
  return $least
}

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} { lappend parts [$inst getName] }
}
if {[llength $parts] < 2} { error "trunk_vt: [llength $parts] partitions found" }
set parts [lsort -dictionary $parts]
# the timing graph is built by a timing query first: a pin's arrival read before it crashed the session
# (Graph::pinVertices)
set worst_start [eco_worst_setup trunk_vt]
set hold_start [trunk_vt_worst_hold]
set arrivals [dict create]
foreach part $parts { dict set arrivals $part [trunk_vt_arrival $part] }
set sorted [lsort -real [dict values $arrivals]]
set count [llength $sorted]
set median [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
  ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
puts [format "trunk_vt: clock pins at SS %s ps, median %.1f ps; worst setup %.2f ps, worst hold %.2f ps" \
  [join [lmap {part time} $arrivals { format "%s %.1f" $part $time }] ", "] $median $worst_start $hold_start]

set swaps 0
foreach part $parts {
  set arrival [dict get $arrivals $part]
  if {$arrival >= $median - $::env(ECO_TRUNK_EARLY)} { continue }
  set inputs [trunk_vt_inputs $part]
  set session_start [trunk_vt_session_hold $inputs]
  set launched_start [trunk_vt_launched $part]
  set taken 0
  while {$taken < $::env(ECO_TRUNK_SWAPS)} {
    set arrival [trunk_vt_arrival $part]
    if {$arrival >= $median - $::env(ECO_TRUNK_EARLY)} { break }
    set best ""
    set best_distance [expr {abs($arrival - $median) - 0.5}]
    foreach driver [trunk_vt_chain $part] {
      set own [[$driver getMaster] getName]
      set twin [trunk_vt_twin [$driver getMaster]]
      if {$twin eq ""} { continue }
      set worst_before [eco_worst_setup trunk_vt]
      trunk_vt_swap $driver $twin
      set moved [trunk_vt_arrival $part]
      set worst_after [eco_worst_setup trunk_vt]
      set launched [trunk_vt_launched $part]
      set projected [trunk_vt_projected $inputs $session_start]
      trunk_vt_swap $driver $own
      set fits [expr {$worst_after >= min($worst_before, 0) &&
        ($launched >= $::env(ECO_TRUNK_KEEP) || $launched >= $launched_start - 0.1) &&
        $projected >= $::env(ECO_TRUNK_HOLD)}]
      puts [format "trunk_vt: %s: %s %s > %s: pin %.1f to %.1f ps, worst setup %.2f ps, launched %.2f ps, inputs' hold in the tables %.2f ps%s" \
        $part [$driver getName] $own $twin $arrival $moved $worst_after $launched $projected [expr {$fits ? "" : ", not allowed"}]]
      if {$fits && abs($moved - $median) < $best_distance} {
        set best [list $driver $twin $own]
        set best_distance [expr {abs($moved - $median)}]
      }
    }
    if {$best eq ""} { break }
    lassign $best driver twin own
    trunk_vt_swap $driver $twin
    puts [format "trunk_vt: %s: %s kept as %s, pin at %.1f ps" $part [$driver getName] $twin [trunk_vt_arrival $part]]
    incr taken
    incr swaps
  }
}

foreach part $parts { dict set arrivals $part [trunk_vt_arrival $part] }
puts [format "trunk_vt: %d swaps; clock pins at SS %s ps" $swaps \
  [join [lmap {part time} $arrivals { format "%s %.1f" $part $time }] ", "]]

# the faster Vt twins of a master with the same footprint and pins, slowest first, allowed by the flow
# and not banned
proc trunk_vt_faster {master} {
  global banned
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} { return {} }
  set found {}
  foreach other [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
    set twin $stem$other
    if {$twin in $banned} { continue }
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $twin]} { set allowed 0 } }
    if {!$allowed} { continue }
    set candidate [[ord::get_db] findMaster $twin]
    if {$candidate eq "NULL" || [get_lib_cells -quiet $twin] eq "" ||
        [$candidate getWidth] != [$master getWidth] || [$candidate getHeight] != [$master getHeight]} { continue }
    set same 1
    foreach mterm [$master getMTerms] { if {[$candidate findMTerm [$mterm getName]] eq "NULL"} { set same 0 } }
    if {$same} { lappend found $twin }
  }
  return $found
}
set slew_swaps 0
set slew_left {}
foreach entry [eco_slew_violators trunk_vt] {
  lassign $entry name limit slew
  set pin [get_pins $name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [trunk_vt_driver $net]
  if {$driver eq ""} { lappend slew_left "$name (no driver cell)"; continue }
  set own [[$driver getMaster] getName]
  # the endpoints behind the driver that the tables hold, and their hold in this session
  set ends {}
  foreach end [get_fanout -from [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"] -flat -endpoints_only] {
    if {[dict exists $hold [get_full_name $end]]} { lappend ends [get_full_name $end] }
  }
  set session_start [trunk_vt_session_hold $ends]
  set kept ""
  foreach twin [trunk_vt_faster [$driver getMaster]] {
    trunk_vt_swap $driver $twin
    set now [get_property $pin slew_max]
    set projected [expr {[llength $ends] ? [trunk_vt_projected $ends $session_start] : 1e6}]
    set fits [expr {$now <= $limit - $::env(ECO_SLEW_VT_MARGIN) && $projected >= $::env(ECO_TRUNK_HOLD)}]
    puts [format "trunk_vt: %s: slew %.1f ps (limit %.1f): driver %s %s > %s: %.1f ps, hold behind it in the tables %.2f ps%s" \
      $name $slew $limit [$driver getName] $own $twin $now $projected [expr {$fits ? "" : ", not kept"}]]
    if {$fits} { set kept $twin; break }
  }
  if {$kept eq ""} {
    trunk_vt_swap $driver $own
    lappend slew_left "$name (driver [$driver getName], $own)"
  } else {
    incr slew_swaps
  }
}
foreach entry $slew_left { puts "trunk_vt: slew not mended: $entry" }
puts "trunk_vt: $slew_swaps drivers swapped for slew, [llength $slew_left] pins left over their limit"
set worst_end [eco_worst_setup trunk_vt]
set hold_end [trunk_vt_worst_hold]
puts [format "trunk_vt: worst setup %.2f ps, worst hold %.2f ps" $worst_end $hold_end]
if {$worst_end < min($worst_start, 0)} { error "trunk_vt: worst setup fell from $worst_start to $worst_end ps" }
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
if {[info exists ::env(ECO_ROUTED_RESULT)] && $::env(ECO_ROUTED_RESULT) ne ""} {
  remove_fillers
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTED_RESULT)
}
