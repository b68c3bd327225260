source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_REPORT_ODB) 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/place_summary.txt w]

proc say {line} {
  global out
  puts $line
  puts $out $line
}

# cells and utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_physical_only_master $master]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
say "design $::env(DESIGN_NAME)"
if {[file exists $::env(REPORTS_DIR)/synth_stat.txt]} {
  set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
  if {[regexp {Count including submodules.*?\n\s+(\d+)\s+\S+\s+$::env(DESIGN_NAME)\n} [read $stat] -> synthesized]} {
    say "cells after synthesis $synthesized"
  }
  close $stat
}
say "placed standard cells $cells, [format %.1f $cell_area] um2"
say "macros [format %.1f $macro_area] um2, core [format %.1f $core_area] um2"
say "utilization of the free core [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]%"

set vt {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr vt $flavour
  }
}
say "threshold flavours [lsort -stride 2 $vt]"

# slow corner with the kit's wire capacitance, then with the update's
proc timing_lines {label} {
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  say "$label: setup WNS [format %.1f [sta::time_sta_ui $wns]] ps, TNS [format %.1f [sta::time_sta_ui $tns]] ps, hold WNS [format %.1f [sta::time_sta_ui $hold]] ps"
}
source $::env(PLATFORM_DIR)/setRC.tcl
timing_lines "kit wires"
source $::env(LAYER_PARASITICS_FILE)
timing_lines "update wires"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst paths, with start, end and logic depth
say "\nworst paths at the slow corner (kit wires)"
say [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow -sort_by_slack] {
  # cells between the launching register's output and the endpoint
  set depth -1
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  set slack [format %.1f [get_property $path_end slack]]
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  say [format "%-9s %-6s %-60s %s" $slack $depth $from $to]
}
close $out

report_checks -path_delay max -group_path_count 5 -scenes slow -fields {capacitance slew fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/place_electrical.txt
