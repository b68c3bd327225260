# Clock arrival at the top for the integration notes, one corner a session (openroad, reading a top
# sign-off run's layout and parasitics with the partition's views): the mean arrival of clk_core and
# clk_cfg at their registers as sign-off measures it (/opt/signoff/sdc.tcl), and the earliest and latest
# arrival at the partitions' clk_core pins. It measures and prints; it checks nothing.
#   CLOCK_TOP_OUT   a top sign-off run's output folder (build/signoff/sfu_top)
#   CLOCK_VIEWS     the partition's views (build/sfu_part/results/asap7/sfu_part/base)
#   CLOCK_CORNER    slow, typical or fast
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
proc input {path} {
  if {![file isfile $path]} { error "clock_arrival: no file $path" }
  return $path
}
set corner [setting CLOCK_CORNER slow]
if {$corner ni {slow typical fast}} { error "clock_arrival: CLOCK_CORNER is $corner, not slow, typical or fast" }
set kit [dict get {slow SS typical TT fast FF} $corner]
set top_out [file join $root [setting CLOCK_TOP_OUT build/signoff/sfu_top]]
set views [file join $root [setting CLOCK_VIEWS build/sfu_part/results/asap7/sfu_part/base]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

set libs [glob -nocomplain $platform/asap7sc7p5t_*_RVT_${kit}_*.lib* $platform/asap7sc7p5t_*_LVT_${kit}_*.lib*]
if {[llength $libs] < 2} { error "clock_arrival: no $kit libraries under $platform" }
foreach lib $libs { read_liberty $lib }
read_liberty [input $views/sfu_part_$corner.lib]
foreach sram {fakeram_256x128 fakeregfile_128x64} { read_liberty [input $platform/$sram.lib] }
read_db [input $top_out/layout/final.odb]
read_spef [input $top_out/parasitics/$kit.spef]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [input $root/constraints/sfu_top.sdc]
set_propagated_clock [all_clocks]

foreach clock {clk_core clk_cfg} {
  puts [format "clock_arrival %s %s: register mean %.1f ps" $kit $clock [mean_clock_arrival $clock]]
}
set pins [get_pins -hierarchical -quiet u_part_*/clk_core]
if {[llength $pins] != 8} { error "clock_arrival: [llength $pins] partition clk_core pins, not 8" }
set early {}
set late {}
foreach pin $pins {
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  if {![string is double -strict $min] || ![string is double -strict $max]} { error "clock_arrival: no arrival at [get_full_name $pin]" }
  lappend early $min
  lappend late $max
  puts [format "clock_arrival %s %s: %.1f to %.1f ps" $kit [get_full_name $pin] $min $max]
}
puts [format "clock_arrival %s partition clk_core pins: %.1f to %.1f ps" $kit \
  [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
