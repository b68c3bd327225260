source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures {}
proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

# a name in the SDC that matches nothing is an error here, not a warning
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND matches nothing: $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(CI_SDC)} message]} {
  fail "$::env(CI_SDC): $message"
}

# constraints complete: every endpoint timed, every clock defined, no loop
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]
puts $setup
if {[string trim $setup] ne ""} {
  fail "check_setup reports problems"
}

if {$::env(CI_SDC) ne $::env(SDC_FILE)} {
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "ci checks: all passed for $::env(CI_SDC)"
  exit 0
}

# a legalizable placement
detailed_placement
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  fail "check_placement: $violations"
}

# check_placement passes a fixed macro that overlaps another or leaves the core, so those are checked here
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is not inside the core"
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# every supply pin joined to its net, and each net's grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid on $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: all passed for $::env(CI_SDC)"
