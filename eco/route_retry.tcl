# Top kit-update rounds 2 to 4 (eco/round.tcl, ECO_HOOK_GLOBAL, after eco/pin_check.tcl): detailed
# routing again after DRT-1231 on a net that the round did not route again.
#
# The second round on the frozen top of runs/sfu_top_eco_5 passed eco/pin_check.tcl and stopped in the
# second iteration of detailed routing with DRT-1231 (a pin without an access point) on the scan input of
# stats_eval.count_square[14], a register of the evaluator. Neither that register nor the hold buffer that
# drives its scan net is a new or moved cell or their neighbour: the net kept its wire from the route
# stage, and the router tore it up in a window that a rerouted long net crossed. In a session on the
# round's database before detailed routing, pin_access gives every one of the top's 103,765 signal pins,
# that one among them, an access point, so no check before routing finds such a pin. Each such stop
# costs the detailed route up to it, and the pin is known only from the router's message.
#
# So detailed_route is wrapped here: on DRT-1231 the message is read from the router's own output, the
# named pin's net loses its wire (it keeps its global-route guide, which the database stores), and the
# routing runs again, at most ECO_ROUTE_RETRIES times (default 3). Any other error, a message without a
# pin, a pin or net not in the block, a net without guides, or a pin named twice stops the round.
# The database is written only by a detailed route that ended, so a stopped one leaves it as it was.

set eco_route_retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 3}]
if {![string is integer -strict $eco_route_retries] || $eco_route_retries < 0} {
  error "route_retry: ECO_ROUTE_RETRIES must be a count, not '$eco_route_retries'"
}
if {[info commands ::eco_detailed_route_once] eq ""} {
  rename ::detailed_route ::eco_detailed_route_once
}

# the net of the pin named by DRT-1231 in the router's output, or an error
proc eco_route_retry_net {text} {
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "route_retry: DRT-1231 without a pin in the router's output"
  }
  # the message gives the database's own name, escapes included; the last slash ends the instance's name
  set name $pin
  set slash [string last / $name]
  if {$slash < 0} { error "route_retry: pin '$pin' of DRT-1231 has no instance" }
  set block [ord::get_db_block]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "route_retry: instance of pin '$pin' is not in the block" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "route_retry: pin '$pin' is not in the block" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "route_retry: pin '$pin' has no net" }
  return [list $name $net]
}

proc detailed_route {args} {
  global eco_route_retries
  set seen {}
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list ::eco_detailed_route_once {*}$args]} message options]
    set text [utl::teeStringEnd]
    if {!$failed} { return }
    if {![string match *DRT-1231* $message] || $attempt >= $eco_route_retries} {
      return -options $options $message
    }
    lassign [eco_route_retry_net $text] pin net
    if {[lsearch -exact $seen $pin] >= 0} { error "route_retry: DRT-1231 on $pin again after its net was routed again" }
    lappend seen $pin
    if {[llength [$net getGuides]] == 0} { error "route_retry: net [$net getName] of $pin has no guides" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "route_retry: DRT-1231 on $pin; net [$net getName] routed again from its guides, attempt [expr {$attempt + 2}]"
  }
}
puts "route_retry: detailed_route runs again after DRT-1231, at most $eco_route_retries times"
