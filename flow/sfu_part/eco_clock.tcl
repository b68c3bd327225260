source /opt/signoff/sdc.tcl
source $::env(FLOW_COMMON)/clock_leaves.tcl

# In run sfu_part_route_1 the broadcast input registers were clocked 60 ps after the port registers'
# mean, from one BUFx10 leaf with 16 loads and 60 fF. Every leaf that clocks a port register more than
# 25 ps after that mean is split in two by location, the new half on a copy of its buffer.
set block [ord::get_db_block]
set late_limit 25.0

proc is_buffer {inst} { expr {[string match {*BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} }
proc is_register {inst} { string match {SDF*} [[$inst getMaster] getName] }

# registers that a port reaches, or that reach a port, through buffers alone
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk_core"} { continue }
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} { dict set port_registers [$inst getName] 1 }
        if {[is_buffer $inst]} { lappend queue [[$inst findITerm Y] getNet] }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} { dict set port_registers [$inst getName] 1 }
        if {[is_buffer $inst]} { lappend queue [[$inst findITerm A] getNet] }
      }
    }
  }
}

set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  if {[dict exists $port_registers $name]} { dict set arrivals $iterm [expr {[dict get $corners slow] * 1e12}] }
}
if {[dict size $arrivals] == 0} { error "eco_clock: no port register is timed" }
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "eco_clock: %d port registers, mean clock arrival %.1f ps" [dict size $arrivals] $mean]

set late [dict create]
dict for {iterm arrival} $arrivals {
  if {$arrival > $mean + $late_limit} { dict set late [[$iterm getNet] getName] 1 }
}
foreach name [dict keys $late] {
  set leaf [$block findNet $name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![is_buffer $driver]} { error "eco_clock: leaf $name has no buffer driver" }
  set sinks [lmap iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { list {*}[pin_centre $iterm] $iterm } else { continue } }]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 0}]] / double([llength $moved]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set out [odb::dbNet_create $block ${name}_split]
  $out setSigType CLOCK
  [$copy findITerm Y] connect $out
  foreach sink $moved { [lindex $sink 2] connect $out }
  puts "eco_clock: leaf $name split, [llength $moved] of [llength $sinks] loads to [$copy getName]"
}
global_connect
