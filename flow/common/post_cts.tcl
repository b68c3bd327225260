# After the clock tree: SRAM clock pins on the register tree, port budgets against the built tree, then
# setup and hold repair at both corners.
source $::env(FLOW_COMMON)/clock_leaves.tcl
set_wire_rc -clock -layer M5

if {![info exists ::sram_clock_pins]} { error "post_cts: pre_cts.tcl did not run" }
# Each SRAM clock pin gets a leaf buffer of its own, a copy of the nearest register leaf's buffer on that
# leaf's parent net, placed beside the pin. Hung on the leaf itself (up to run sfu_part_route_1), the
# pin's 25 fF came on top of a leaf that the tree builder had already sized and balanced: the broadcast
# input registers' leaf then carried 60 fF, arrived 60 ps after the port registers' mean and broke hold,
# port skew and clock slew there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [pin_centre $iterm] px py
  set leaf [nearest_clock_leaf $block $root_name $px $py]
  set driver ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq ""} { error "post_cts: leaf [$leaf getName] has no driver" }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL"} { error "post_cts: [$driver getName] has no input net" }
  set buffer [odb::dbInst_create $block [$driver getMaster] sram_clkbuf_[string map {/ _ \\ {} . _} $inst_name]_$pin_name]
  # west of the pin, clear of the macro halo; detailed placement legalises it
  set bx [expr {[[$inst getBBox] xMin] - round(4.0 * $dbu) - [[$driver getMaster] getWidth]}]
  set by [expr {$py - [[$driver getMaster] getHeight] / 2}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "post_cts: $inst_name/$pin_name on [$buffer getName] ([[$driver getMaster] getName]), beside leaf [$leaf getName] under [$parent getName]"
}
global_connect
# no register leaf may carry an SRAM clock pin
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  foreach leaf [clock_leaf_nets $block $root_name] {
    foreach leaf_iterm [$leaf getITerms] {
      if {[[$leaf_iterm getInst] getName] eq $inst_name} { error "post_cts: $inst_name/$pin_name is on register leaf [$leaf getName]" }
    }
  }
}

# the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [file normalize $::env(FLOW_BLOCK)/../../constraints/$::env(DESIGN_NAME).sdc]

# scan_en is held low in functional operation and its shift timing is signed off in the shift mode
# at 10 ns, so the flow drops its setup paths at the functional period; hold stays, for shift repair
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
