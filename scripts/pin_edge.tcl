# Setup lost inside the partition behind a slow edge at each of its inputs, at SS, as an ORFS `run`
# session on a routed partition (`make pin-edge`). A report, not a check: it prints no verdict.
#
# Why: the partition's timing views are written without a driving cell (flow/common/abstract.tcl), so
# each input's setup constraint in them holds for a sharp edge at the pin, while flat timing puts the
# top's real edge on the partition's input buffer. This session measures the difference the top's own
# timing does not see: for every input other than the clocks, the worst setup slack of the paths from
# the port with its transition set to each of PIN_EDGE_SLEWS (ps), in the views' constraints (the
# partition's SDC without set_driving_cell, as flow/common/abstract.tcl writes it) and the routed
# parasitics. The loss at an edge is the slack at 0 ps less the slack at that edge. The slacks count
# from the partition's own input budget, so only the losses carry over to the top.
#
# PIN_EDGE_ODB   the routed database in the results folder (6_final.odb unless given)
# PIN_EDGE_SPEF  its parasitics (6_final.spef in the results folder unless given)
# PIN_EDGE_OUT   the table written: port, endpoint of the worst path at 0 ps, slack at each edge, losses
# Fails on a missing file, a port with no setup path, or a slack that is not a number.
foreach {name value} {PIN_EDGE_ODB 6_final.odb PIN_EDGE_SPEF "" PIN_EDGE_SLEWS {0 100 200 300 450}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
if {![info exists ::env(PIN_EDGE_OUT)] || $::env(PIN_EDGE_OUT) eq ""} { error "pin_edge: PIN_EDGE_OUT is not set" }
set odb $::env(RESULTS_DIR)/$::env(PIN_EDGE_ODB)
set spef [expr {$::env(PIN_EDGE_SPEF) eq "" ? "$::env(RESULTS_DIR)/6_final.spef" : $::env(PIN_EDGE_SPEF)}]
set views_sdc $::env(OBJECTS_DIR)/views.sdc
foreach file [list $odb $spef $views_sdc] {
  if {![file exists $file]} { error "pin_edge: no file $file" }
}
set slews $::env(PIN_EDGE_SLEWS)
if {[lindex $slews 0] != 0} { error "pin_edge: PIN_EDGE_SLEWS must start at 0" }

source $::env(SCRIPTS_DIR)/util.tcl
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
read_db $odb
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $spef

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}
set out [open $::env(PIN_EDGE_OUT) w]
puts $out "# scripts/pin_edge.tcl on $odb, SS, setup slack (ps) of the worst path from each input at each edge"
puts $out "port endpoint [join [lmap s $slews {format s%d $s}] { }] [join [lmap s [lrange $slews 1 end] {format loss%d $s}] { }]"
set ports 0
set worst_loss 0.0
foreach port [lsort [lmap p [all_inputs] {get_full_name $p}]] {
  if {[lsearch -exact $clocks $port] >= 0} { continue }
  set row {}
  set end ""
  foreach s $slews {
    set_input_transition $s [get_ports $port]
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "pin_edge: no setup path from $port" }
    set path [lindex $paths 0]
    set slack [$path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} { error "pin_edge: no slack from $port ($slack)" }
    if {$end eq ""} { set end [get_full_name [$path pin]] }
    lappend row [expr {$slack * 1e12}]
  }
  set_input_transition 0 [get_ports $port]
  set losses [lmap value [lrange $row 1 end] {expr {[lindex $row 0] - $value}}]
  set worst_loss [expr {max($worst_loss, [lindex $losses end])}]
  puts $out "$port $end [join [lmap v $row {format %.1f $v}] { }] [join [lmap v $losses {format %.1f $v}] { }]"
  incr ports
}
close $out
if {$ports == 0} { error "pin_edge: no input port timed" }
puts "pin_edge: $ports inputs timed at edges of [join $slews {, }] ps; largest loss at [lindex $slews end] ps [format %.1f $worst_loss] ps"
