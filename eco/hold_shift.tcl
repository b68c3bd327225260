# After a round's clock and setup edits, before eco/hold_fix.tcl: the hold tables moved by the change
# that the edits made in this session (eco/hold_snapshot.tcl), written beside them as
# hold_ends_shifted_*.tsv and named in ECO_HOLD_ENDS for the edits that follow.
if {![info exists ::eco_before_edits]} { error "hold_shift: eco/hold_snapshot.tcl did not run before the edits" }

set after [eco_session_slacks $::eco_table_names]
set moved 0
set largest 0.0
dict for {name values} $::eco_before_edits {
  if {![dict exists $after $name]} { error "hold_shift: $name is gone after the edits" }
  lassign $values hold_before setup_before
  lassign [dict get $after $name] hold_after setup_after
  set change_hold 0.0
  set change_setup 0.0
  if {[string is double -strict $hold_before] && [string is double -strict $hold_after] &&
      abs($hold_before) < 1e6 && abs($hold_after) < 1e6} { set change_hold [expr {$hold_after - $hold_before}] }
  if {[string is double -strict $setup_before] && [string is double -strict $setup_after] &&
      abs($setup_before) < 1e6 && abs($setup_after) < 1e6} { set change_setup [expr {$setup_after - $setup_before}] }
  dict set ::eco_changes $name [list $change_hold $change_setup]
  if {abs($change_hold) >= 0.01 || abs($change_setup) >= 0.01} { incr moved }
  set largest [expr {max($largest, abs($change_hold))}]
}

set shifted {}
foreach table $::env(ECO_HOLD_ENDS) {
  set handle [open $table]
  set lines [split [read $handle] \n]
  close $handle
  set name [file join [file dirname $table] hold_ends_shifted_[string map {hold_ends_ {}} [file tail $table]]]
  set out [open $name w]
  foreach line $lines {
    if {$line eq ""} { continue }
    lassign [split $line \t] pin hold setup
    if {[dict exists $::eco_changes $pin]} {
      lassign [dict get $::eco_changes $pin] change_hold change_setup
      set hold [expr {$hold + $change_hold}]
      set setup [expr {$setup + $change_setup}]
    }
    puts $out [format "%s\t%.2f\t%.2f" $pin $hold $setup]
  }
  close $out
  lappend shifted $name
}
set ::env(ECO_HOLD_ENDS) $shifted
puts "hold_shift: $moved endpoints moved by the edits, hold by up to [format %.2f $largest] ps; [llength $shifted] tables written"
