# Top ECO, after the incremental global route (eco/round.tcl, ECO_HOOK_GLOBAL): pin access is computed
# for the placed round, and every cell pin on a net that the round routes again must have an access
# point, or the round stops here with the pins named, before an hour of detailed routing ends in
# DRT-1231 (a round did, on a register's scan input among new hold buffers).
set pa_args {}
append_env_var pa_args dbProcessNode -db_process_node 1
append_env_var pa_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pa_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set nets {}
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "pin_check: net $name of the round is not in the block" }
  lappend nets $net
}
set start [clock seconds]
pin_access {*}$pa_args
set checked 0
set missing {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isCore]} { continue }
    incr checked
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$checked == 0} { error "pin_check: no cell pin on the round's nets was checked" }
puts "pin_check: $checked cell pins on [dict size $dirty] nets, [llength $missing] without an access point, pin access [expr {[clock seconds] - $start}] s"
if {[llength $missing]} {
  error "pin_check: pins without an access point: [lrange $missing 0 19]"
}
