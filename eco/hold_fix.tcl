# Hold edits for eco/round.tcl (ECO_EDITS_TCL): a chain of delay buffers in front of each endpoint whose
# hold slack, timed one mode and one corner a session by eco/hold_ends.tcl, is under ECO_HOLD_MARGIN.
# repair_timing -hold in the round's own session sees the input-port paths with the reference register
# of all corners at once, so it mends 258 endpoints to 10 ps and misses the ones sign-off fails
# (runs/sfu_part_eco_1); these edits touch only the endpoints that sign-off's view puts under the margin.
#
# ECO_HOLD_ENDS    the tables of eco/hold_ends.tcl, one for each mode and corner
# The settings below can be overridden from the environment for a trial; the stage's key hashes this file,
# so a change here reruns the repair.
set settings {
  ECO_HOLD_MARGIN 5
  ECO_HOLD_CELL BUFx2_ASAP7_75t_R
  ECO_HOLD_STEP 8
  ECO_HOLD_COST 35
  ECO_HOLD_KEEP 30
  ECO_NEIGHBOR_UM 0
}
# ECO_HOLD_MARGIN  hold slack to reach at every corner and mode (ps). Flat timing read hold inside a
#                  block 4 to 6 ps worse than the block alone, so the margin is 5 ps.
# ECO_HOLD_CELL    the delay buffer: the slowest buffer the platform allows (its delay cells are barred)
# ECO_HOLD_STEP    the least hold delay that one buffer adds at the fast corner (ps); a BUFx2 driving a
#                  register pin (0.7 fF) took 11.6 ps at FF in the hold report of runs/sfu_part_route_2
# ECO_HOLD_COST    the most setup delay that one buffer adds at the slow corner (ps)
# ECO_HOLD_KEEP    setup slack that the endpoint keeps after the buffers (ps)
# ECO_NEIGHBOR_UM  eco/round.tcl routes the signal nets of the cells this close to a new one again;
#                  off, since the router keeps every net's guides and moves the neighbours itself
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
if {![info exists ::env(ECO_HOLD_ENDS)] || $::env(ECO_HOLD_ENDS) eq ""} { error "hold_fix: ECO_HOLD_ENDS is not set" }
set margin $::env(ECO_HOLD_MARGIN)
set step $::env(ECO_HOLD_STEP)
set cost $::env(ECO_HOLD_COST)
set keep $::env(ECO_HOLD_KEEP)
set cell [get_lib_cells $::env(ECO_HOLD_CELL)]
if {$cell eq ""} { error "hold_fix: no cell $::env(ECO_HOLD_CELL)" }

# the least hold and setup slack of each endpoint over the tables
set hold [dict create]
set setup [dict create]
set tables 0
foreach table $::env(ECO_HOLD_ENDS) {
  if {![file exists $table]} { error "hold_fix: $table is missing" }
  set handle [open $table]
  set rows 0
  foreach line [split [read $handle] \n] {
    if {$line eq ""} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double [lindex $fields 1]] || ![string is double [lindex $fields 2]]} {
      error "hold_fix: $table: unreadable line '$line'"
    }
    lassign $fields pin slack late
    if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} { dict set hold $pin $slack }
    if {![dict exists $setup $pin] || $late < [dict get $setup $pin]} { dict set setup $pin $late }
    incr rows
  }
  close $handle
  if {$rows == 0} { error "hold_fix: $table has no endpoint" }
  incr tables
}

set block [ord::get_db_block]
set inserted 0
set mended 0
set refused {}
set index 0
dict for {name slack} $hold {
  if {$slack >= $margin} { continue }
  set count [expr {int(ceil(($margin - $slack) / double($step)))}]
  set late [dict get $setup $name]
  if {$late - $count * $cost < $keep} {
    lappend refused "$name hold [format %.2f $slack] setup [format %.2f $late]"
    continue
  }
  set pin [get_pins $name]
  if {$pin eq ""} { error "hold_fix: no pin $name in the database" }
  set iterm [sta::sta_to_db_pin $pin]
  # at the pin, which the placer then moves to the nearest free site
  set box [$iterm getBBox]
  set location [lmap v [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
    expr {$v / double([$block getDbUnitsPerMicron])}
  }]
  # each buffer goes in front of the endpoint, so the chain ends on it
  for {set n 0} {$n < $count} {incr n} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net $net -load_pins $pin -location $location \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
    incr inserted
  }
  incr mended
}
puts "hold_fix: $tables tables, [dict size $hold] endpoints read, $mended under $margin ps given $inserted buffers"
foreach line $refused { puts "hold_fix: setup too short, left: $line" }
if {[llength $refused]} { error "hold_fix: [llength $refused] endpoints could not take the buffers they need" }
