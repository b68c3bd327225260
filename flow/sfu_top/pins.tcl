source $::env(FLOW_BLOCK)/macros.tcl
source $::env(FLOW_COMMON)/pins.tcl

set height [expr {[$die dy] / double($dbu)}]

# the partition pin on a net, or on a net that it reaches through the stream register and any buffer
# or inverter
proc partition_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sfu_part"} { return $iterm }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {D A}} { continue }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [partition_pin [$output getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

# the x of the partition pin that a top port drives or is driven by, in DBU
proc partition_pin_x {port_name} {
  set block [ord::get_db_block]
  set iterm [partition_pin [[$block findBTerm $port_name] getNet] 4]
  if {$iterm eq ""} { error "pins: $port_name does not reach a partition" }
  lassign [$iterm getAvgXY] found x y
  return $x
}

# stream, each bit straight below its partition pin
foreach port [pins_ports {in_data* out_data*}] {
  pins_at [list $port] south [list [partition_pin_x $port]]
}

# clock, reset and stream control below the compute block, scan control above it
set gap_x [expr {($x1 + $x2) / 2.0}]
pins_spread [pins_ports {in_valid in_row_end clk_core rst_core_n out_valid out_row_end}] south [expr {$gap_x - 2.0}] [expr {$gap_x + 2.0}]
set own_scan {scan_en}
foreach chain {32 33 34 35} {
  lappend own_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pins_spread $own_scan north [expr {$gap_x - 4.0}] [expr {$gap_x + 4.0}]

# scan of each partition straight above its pins
foreach port [pins_ports {scan_in* scan_out*}] {
  if {$port ni $own_scan} {
    pins_at [list $port] north [list [partition_pin_x $port]]
  }
}

# control port along the west end of the north strip
pins_spread [pins_ports {clk_cfg rst_cfg_n cfg_*}] west [expr {$height - 12.5}] [expr {$height - 0.5}]
