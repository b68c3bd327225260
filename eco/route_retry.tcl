# The top's repair round and its kit-update rounds 2 to 4 (eco/round.tcl, ECO_HOOK_GLOBAL, after eco/pin_check.tcl, and
# eco/route_resume.tcl): the net of a DRT-1231 stop, for a fresh session to route again.
#
# The second round on the frozen top of runs/sfu_top_eco_5 passed eco/pin_check.tcl and stopped in the
# second iteration of detailed routing with DRT-1231 (a pin without an access point) on the scan input of
# stats_eval.count_square[14], a register of the evaluator. Neither that register nor the hold buffer that
# drives its scan net is a new or moved cell or their neighbour: the net kept its wire from the route
# stage, and the router tore it up in a window that a rerouted net crossed. In a session on the round's
# database before detailed routing, pin_access gives every one of the top's 103,765 signal pins, that one
# among them, an access point, so no check before routing finds such a pin, and the pin is known only
# from the router's message.
#
# Routing again in the same session does not serve: the router keeps its own copy of the design from the
# stopped run, and a second detailed_route there began with 419 violations more than the first and
# ended after 64 iterations with exactly those 419 (runs/sfu_top_kit_eco_5). So detailed_route is
# wrapped here: on DRT-1231 the pin is read from the router's own output (utl::teeStringBegin), its net's
# name is added to ECO_ROUTE_RETRY_NETS, and the session stops with the router's error.
# eco/route_resume.tcl then starts from the round's database before detailed routing, takes the wires off
# the listed nets, which keep their stored guides, and routes again (eco/route_again.sh runs it).
# A message without a pin, a pin or net not in the block, or a net listed twice stops with an error of
# its own.

if {![info exists ::env(ECO_ROUTE_RETRY_NETS)]} { error "route_retry: ECO_ROUTE_RETRY_NETS is not set" }
if {[info commands ::eco_detailed_route_once] eq ""} {
  rename ::detailed_route ::eco_detailed_route_once
}

# the listed nets, one name a line
proc eco_route_retry_listed {} {
  if {![file exists $::env(ECO_ROUTE_RETRY_NETS)]} { return {} }
  set handle [open $::env(ECO_ROUTE_RETRY_NETS)]
  set names [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  return $names
}

# the pin named by DRT-1231 in the router's output and its net, or an error
proc eco_route_retry_net {text} {
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "route_retry: DRT-1231 without a pin in the router's output"
  }
  # the message gives the database's own name, escapes included; the last slash ends the instance's name
  set slash [string last / $pin]
  if {$slash < 0} { error "route_retry: pin '$pin' of DRT-1231 has no instance" }
  set block [ord::get_db_block]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "route_retry: instance of pin '$pin' is not in the block" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "route_retry: pin '$pin' is not in the block" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "route_retry: pin '$pin' has no net" }
  return [list $pin $net]
}

proc detailed_route {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 [list ::eco_detailed_route_once {*}$args]} message options]
  set text [utl::teeStringEnd]
  if {!$failed} { return }
  if {[string match *DRT-1231* $message]} {
    lassign [eco_route_retry_net $text] pin net
    set name [$net getName]
    if {[lsearch -exact [eco_route_retry_listed] $name] >= 0} {
      error "route_retry: DRT-1231 on $pin, whose net $name was already routed again from its guides"
    }
    set handle [open $::env(ECO_ROUTE_RETRY_NETS) a]
    puts $handle $name
    close $handle
    puts "route_retry: DRT-1231 on $pin; net $name listed in $::env(ECO_ROUTE_RETRY_NETS) for a fresh session"
  }
  return -options $options $message
}
puts "route_retry: a DRT-1231 stop lists its net in $::env(ECO_ROUTE_RETRY_NETS)"
