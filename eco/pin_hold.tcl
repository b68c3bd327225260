# Hold edit for eco/round.tcl at the top, after eco/part_hold.tcl and before eco/hold_fix.tcl: a
# partition input pin whose worst hold path in this session starts at a register (of the top or of a
# partition) takes ECO_PIN_HOLD_MARGIN more hold margin. The tables (ECO_HOLD_ENDS) are written again as
# hold_ends_pins_*.tsv with that margin taken off those pins' hold slack, and named in ECO_HOLD_ENDS for
# eco/hold_fix.tcl. Paths from the top's input ports take the margin of eco/port_hold.tcl instead.
#
# Why: a partition's timing view holds one hold constraint for each input, and flat timing reads the
# paths into the partition's registers worse. Flat timing at FF of the kit-update chain's start (the
# aligned top at the update's rules, runs/sfu_top_kit_eco_6), pin by pin against the top's own hold
# tables, read the inputs from the top's registers up to 15.8 ps worse (prm_addr, prm_wdata, in_data,
# seq_, bcast_data, rst_core_n; u_part_5/in_data[16] +1.8 ps in the tables, -8.4 ps flat), and the
# chain inputs from the partition before up to 22.7 ps worse, where eco/part_hold.tcl's 10 ps also
# apply. Flat timing of the kit-update ECO's layout of the same RTL missed hold at FF by 1.8 ps. The
# margin is the largest loss on the paths from the top's registers with 1.5 ps to spare.
set settings {
  ECO_PIN_HOLD_MARGIN 17.3
}
dict for {name value} $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} { set ::env($name) $value }
}
if {![info exists ::env(ECO_HOLD_ENDS)] || $::env(ECO_HOLD_ENDS) eq ""} { error "pin_hold: ECO_HOLD_ENDS is not set" }
set extra $::env(ECO_PIN_HOLD_MARGIN)

# the signal input pins of every partition other than its clock
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
if {![llength $pins]} { error "pin_hold: no partition input pin" }

# the pins whose worst hold path starts at a register, not at a port of the top
set ends [dict create]
foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1] {
  if {[[get_property $path startpoint] is_top_level_port]} { continue }
  dict set ends [get_full_name [$path pin]] 1
}
if {![dict size $ends]} { error "pin_hold: no hold path from a register into a partition" }

set written {}
set taken [dict create]
foreach table $::env(ECO_HOLD_ENDS) {
  if {![file exists $table]} { error "pin_hold: $table is missing" }
  set handle [open $table]
  set lines [split [read $handle] \n]
  close $handle
  set tail [file tail $table]
  foreach prefix {hold_ends_parts_ hold_ends_inputs_ hold_ends_shifted_ hold_ends_} {
    if {[string match $prefix* $tail]} { set tail [string range $tail [string length $prefix] end]; break }
  }
  set name [file join [file dirname $table] hold_ends_pins_$tail]
  set out [open $name w]
  set rows 0
  foreach line $lines {
    if {$line eq ""} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 3} { error "pin_hold: $table: unreadable line '$line'" }
    lassign $fields pin hold setup
    if {[dict exists $ends $pin]} {
      if {[string is double -strict $hold]} { set hold [format %.2f [expr {$hold - $extra}]] }
      dict set taken $pin 1
    }
    puts $out [join [list $pin $hold $setup] \t]
    incr rows
  }
  close $out
  if {$rows == 0} { error "pin_hold: $table has no endpoint" }
  lappend written $name
}
set missing [expr {[dict size $ends] - [dict size $taken]}]
if {$missing > 0} { error "pin_hold: $missing partition input pins are in no table" }
set ::env(ECO_HOLD_ENDS) $written
puts "pin_hold: [llength $pins] partition input pins, [dict size $ends] with hold paths from registers given $extra ps more margin; [llength $written] tables written"
