source $::env(FLOW_BLOCK)/floorplan.tcl
source $::env(FLOW_COMMON)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set sram_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set logic_width [expr {$width - $sram_width - 2.0}]

# scan, one pair above each chain's strip
for {set chain 0} {$chain < 4} {incr chain} {
  set centre [expr {($chain + 0.5) * $width / 4}]
  pins_spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$centre - 0.5}] [expr {$centre + 0.5}]
}

# sequencer spine and clock over the lanes, broadcast and parameter load over the SRAMs
pins_spread [pins_ports {rst_core_n seq_*}] north 1.0 [expr {0.45 * $logic_width}]
pins_spread {clk_core scan_en} north [expr {0.5 * $logic_width - 0.2}] [expr {0.5 * $logic_width + 0.2}]
pins_spread [pins_ports bcast_*] north [expr {0.55 * $logic_width}] [expr {$width - 14.0}]
pins_spread [pins_ports prm_*] north [expr {$width - 14.0}] [expr {$width - 1.0}]

# stream, each lane over its own half of the logic
foreach lane {0 1} {
  set names {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend names "in_data\[$bit\]" "out_data\[$bit\]"
  }
  set from [expr {1.0 + $lane * $logic_width / 2}]
  pins_spread $names south $from [expr {$from + $logic_width / 2 - 2.0}]
}

# chain, with each output level with its input so that neighbours abut
set heights [pins_spread [pins_ports chain_in_*] west [expr {$height - $floorplan_chain_band}] [expr {$height - 0.5}]]
pins_at [pins_ports chain_out_*] east $heights
