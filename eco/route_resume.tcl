# The top's repair round and its kit-update rounds 2 to 4, after a DRT-1231 stop (eco/route_retry.tcl, run
# by eco/route_again.sh): a fresh session on the round's database before detailed routing (ECO_START, a copy of the round's
# 5_4_eco_pre_drt.odb in the results folder), the listed nets' wires taken off, and the rest of the round
# as eco/round.tcl runs it from that point: detailed routing, antenna repair, the violation check, fill,
# the results and the extraction. The rest is read from eco/round.tcl itself, so that both sessions run
# the same lines; it stops if the point is not found exactly once.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] route_retry.tcl]
set listed [eco_route_retry_listed]
if {[llength $listed] == 0} { error "route_resume: no net is listed in $::env(ECO_ROUTE_RETRY_NETS)" }
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_resume: listed net $name is not in the block" }
  if {[llength [$net getGuides]] == 0} { error "route_resume: listed net $name has no guides" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "route_resume: net $name routed again from its guides"
}

set handle [open [file join [file dirname [info script]] round.tcl]]
set round [read $handle]
close $handle
set point "orfs_write_db \$::env(OBJECTS_DIR)/5_4_eco_pre_drt.odb\n"
set at [string first $point $round]
if {$at < 0 || [string first $point $round [expr {$at + 1}]] >= 0} {
  error "route_resume: eco/round.tcl does not write its database before detailed routing exactly once"
}
puts "route_resume: the round goes on from its database before detailed routing"
uplevel #0 [string range $round [expr {$at + [string length $point]}] end]
