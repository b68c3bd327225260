# Hold edit for eco/round.tcl at the top, after eco/hold_shift.tcl and before eco/hold_fix.tcl: endpoints
# whose hold path starts at a data input port of the top take ECO_INPUT_HOLD_MARGIN more hold margin than
# the rest. The tables (ECO_HOLD_ENDS) are written again as hold_ends_inputs_*.tsv with that margin taken
# off those endpoints' hold slack, and named in ECO_HOLD_ENDS for eco/hold_fix.tcl.
#
# Why: the input budgets are set against the mean clock arrival of the layout being timed. Timed with the
# partitions' views, that mean is over the top's own registers; timed flat, over every register of the
# eight partitions as well, and the partition registers that scan and stream inputs reach stand later
# than the views show. Flat timing of the repaired sixth layout (runs/flat_sta) read these input paths
# 23 to 31 ps worse at FF than the top's own view of the same layout: scan_in[17] into u_part_4 +9.2 ps
# in the view and -21.6 ps flat, in_row_end into seq.sample_row_end +18.3 and -4.7 ps. Register-to-
# register paths agreed within the 5 ps of ECO_HOLD_MARGIN. The margin is the largest of those
# differences with 1 ps to spare.
set settings {
  ECO_INPUT_HOLD_MARGIN 32
}
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
if {![info exists ::env(ECO_HOLD_ENDS)] || $::env(ECO_HOLD_ENDS) eq ""} { error "port_hold: ECO_HOLD_ENDS is not set" }
set base_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : 5}]
set extra $::env(ECO_INPUT_HOLD_MARGIN)

source [file join [file dirname [info script]] common.tcl]
# the data input ports: every input but the clocks
set inputs [eco_data_inputs port_hold]

# the endpoints of hold paths from those ports under both margins together, in this session's view
set paths [find_timing_paths -path_delay min -from $inputs -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$base_margin + $extra}]]
set ends [dict create]
foreach path $paths {
  dict set ends [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
}

set written {}
set taken [dict create]
foreach table $::env(ECO_HOLD_ENDS) {
  if {![file exists $table]} { error "port_hold: $table is missing" }
  set handle [open $table]
  set lines [split [read $handle] \n]
  close $handle
  set tail [file tail $table]
  foreach prefix {hold_ends_shifted_ hold_ends_} {
    if {[string match $prefix* $tail]} { set tail [string range $tail [string length $prefix] end]; break }
  }
  set name [file join [file dirname $table] hold_ends_inputs_$tail]
  set out [open $name w]
  set rows 0
  foreach line $lines {
    if {$line eq ""} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double [lindex $fields 1]]} { error "port_hold: $table: unreadable line '$line'" }
    lassign $fields pin hold setup
    if {[dict exists $ends $pin]} {
      set hold [expr {$hold - $extra}]
      dict set taken $pin 1
    }
    puts $out [format "%s\t%.2f\t%s" $pin $hold $setup]
    incr rows
  }
  close $out
  if {$rows == 0} { error "port_hold: $table has no endpoint" }
  lappend written $name
}
set missing [expr {[dict size $ends] - [dict size $taken]}]
if {$missing > 0} { error "port_hold: $missing endpoints of input hold paths are in no table" }
set ::env(ECO_HOLD_ENDS) $written
puts "port_hold: [llength $inputs] data inputs, [dict size $ends] endpoints of their hold paths under [expr {$base_margin + $extra}] ps given $extra ps more margin; [llength $written] tables written"
