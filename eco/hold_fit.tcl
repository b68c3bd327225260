# Hold edit for eco/round.tcl at the top, after eco/port_hold.tcl and before eco/hold_fix.tcl: an endpoint
# under the hold margin whose setup slack cannot take the whole chain of eco/hold_fix.tcl gets as many of
# its buffers as leave ECO_HOLD_KEEP of setup, and is then taken out of the tables, so that eco/hold_fix.tcl
# neither buffers it again nor stops on it. An endpoint that cannot take one buffer is left in the tables,
# and eco/hold_fix.tcl stops on it as before.
#
# Why: the chain's length is counted with the least hold delay of a buffer (ECO_HOLD_STEP) and its setup
# cost with the most (ECO_HOLD_COST), and input paths carry the extra margin of eco/port_hold.tcl. In the
# round on the layout of commit 853a60c, in_row_end into seq.sample_row_end (hold -12.07 ps with that
# margin, setup 84.30 ps) and in_valid into seq.sample_valid (-14.94 ps, 101.17 ps) each asked for three
# buffers and could afford one and two. Flat timing judges what is left.
set settings {
  ECO_HOLD_MARGIN 5
  ECO_HOLD_CELL BUFx2_ASAP7_75t_R
  ECO_HOLD_STEP 8
  ECO_HOLD_COST 35
  ECO_HOLD_KEEP 30
}
# the same settings as eco/hold_fix.tcl, whose values these are
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
if {![info exists ::env(ECO_HOLD_ENDS)] || $::env(ECO_HOLD_ENDS) eq ""} { error "hold_fit: ECO_HOLD_ENDS is not set" }
set margin $::env(ECO_HOLD_MARGIN)
set step $::env(ECO_HOLD_STEP)
set cost $::env(ECO_HOLD_COST)
set keep $::env(ECO_HOLD_KEEP)

# the least hold and setup slack of each endpoint over the tables
set hold [dict create]
set setup [dict create]
set contents [dict create]
foreach table $::env(ECO_HOLD_ENDS) {
  if {![file exists $table]} { error "hold_fit: $table is missing" }
  set handle [open $table]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {$line eq ""} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double [lindex $fields 1]] || ![string is double [lindex $fields 2]]} {
      error "hold_fit: $table: unreadable line '$line'"
    }
    lassign $fields pin slack late
    if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} { dict set hold $pin $slack }
    if {![dict exists $setup $pin] || $late < [dict get $setup $pin]} { dict set setup $pin $late }
    lappend lines $fields
  }
  close $handle
  if {[llength $lines] == 0} { error "hold_fit: $table has no endpoint" }
  dict set contents $table $lines
}

# the buffers that setup allows, at the pin as eco/hold_fix.tcl places them
set block [ord::get_db_block]
set fitted [dict create]
set inserted 0
dict for {name slack} $hold {
  if {$slack >= $margin} { continue }
  set count [expr {int(ceil(($margin - $slack) / double($step)))}]
  set late [dict get $setup $name]
  if {$late - $count * $cost >= $keep} { continue }
  set allowed [expr {int(floor(($late - $keep) / double($cost)))}]
  if {$allowed < 1} { continue }

  set pin [get_pins $name]
  if {$pin eq ""} { error "hold_fit: no pin $name in the database" }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [lmap v [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
    expr {$v / double([$block getDbUnitsPerMicron])}
  }]
  for {set n 0} {$n < $allowed} {incr n} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name eco_fit_$inserted -net_name eco_fit_net_$inserted
    incr inserted
  }
  dict set fitted $name 1
  puts [format "hold_fit: %s hold %.2f setup %.2f ps: %d of %d buffers, hold at least %.2f ps after" \
    $name $slack $late $allowed $count [expr {$slack + $allowed * $step}]]
}

# the tables again without the fitted endpoints
set written {}
dict for {table lines} $contents {
  set tail [file tail $table]
  foreach prefix {hold_ends_parts_ hold_ends_inputs_ hold_ends_shifted_ hold_ends_} {
    if {[string match $prefix* $tail]} { set tail [string range $tail [string length $prefix] end]; break }
  }
  set name [file join [file dirname $table] hold_ends_fit_$tail]
  set out [open $name w]
  foreach fields $lines {
    if {![dict exists $fitted [lindex $fields 0]]} { puts $out [join $fields \t] }
  }
  close $out
  lappend written $name
}
set ::env(ECO_HOLD_ENDS) $written
puts "hold_fit: [dict size $fitted] endpoints given $inserted buffers within their setup; [llength $written] tables written"
