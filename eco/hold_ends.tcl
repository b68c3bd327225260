source $::env(SCRIPTS_DIR)/util.tcl

# Hold endpoints of one mode at one corner, timed as sign-off times them: one corner loaded, the mode's
# own SDC, the extracted parasitics. In a session with several corners the SDC's reference register for
# the port budgets is chosen once for all of them, which put the input-port paths of the partition 5 to
# 10 ps on the safe side of sign-off's figure at FF (runs/sfu_part_route_2).
#
# ECO_MODE     func or shift (SDC constraints/DESIGN.sdc or DESIGN.shift.sdc)
# ECO_CORNER   fast, slow or typical
# ECO_MARGIN   the log counts the endpoints whose hold slack is under this (ps)
# ECO_SPEF     parasitics of ECO_START, from eco/extract.tcl
# writes OBJECTS_DIR/hold_ends_MODE_CORNER.tsv: each timed endpoint's pin, hold slack and setup slack at
# this corner (ps)

foreach name {ECO_MODE ECO_CORNER ECO_MARGIN ECO_SPEF ECO_SDC_DIR} {
  if {![info exists ::env($name)]} { error "hold_ends: $name is not set" }
}
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "5_2_route.odb"}]

define_corners $corner
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} elseif {$corner in {fast slow}} {
  set libraries $::env([string toupper $corner]_LIB_FILES)
} else {
  error "hold_ends: unknown corner $corner"
}
foreach lib $libraries {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$start
puts "hold_ends: read $start"
if {![file exists $::env(ECO_SPEF)]} { error "hold_ends: $::env(ECO_SPEF) is missing" }
read_spef $::env(ECO_SPEF)

set sdc [file join $::env(ECO_SDC_DIR) [expr {$mode eq "func" ? "$::env(DESIGN_NAME).sdc" : "$::env(DESIGN_NAME).$mode.sdc"}]]
if {![file exists $sdc]} { error "hold_ends: $sdc is missing" }
# the SDC holds scan_en by case analysis only in a sign-off session
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
puts "hold_ends: read $sdc"
set_propagated_clock [all_clocks]

# every timing check's data pin: registers, SRAM inputs and outputs
set ends [sta::endpoints]
puts "hold_ends: [llength $ends] endpoints"
set out [open $::env(OBJECTS_DIR)/hold_ends_${mode}_$corner.tsv w]
set found 0
set timed 0
set worst 1e9
foreach pin $ends {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e6} { continue }
  incr timed
  set worst [expr {min($worst, $slack)}]
  if {$slack < $::env(ECO_MARGIN)} { incr found }
  puts $out [format "%s\t%.2f\t%.2f" [get_full_name $pin] $slack [get_property $pin slack_max]]
}
close $out
puts "hold_ends: $mode $corner: $timed endpoints timed, worst hold [format %.2f $worst] ps, $found under $::env(ECO_MARGIN) ps"
if {$timed == 0} { error "hold_ends: no hold path was timed" }
