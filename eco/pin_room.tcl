# Top ECO, before the round places its new cells (eco/round.tcl, ECO_HOOK_PLACE): each new cell keeps
# ECO_PIN_ROOM sites free on its left and right. In one round 270 hold buffers were packed into the rows
# around the broadcast registers, nine of them within a micron of one register, and the detailed router
# stopped with DRT-1231 (no access point) on that register's scan input, whose net a new buffer drove.
set room [expr {[info exists ::env(ECO_PIN_ROOM)] ? $::env(ECO_PIN_ROOM) : 1}]
if {![string is integer -strict $room] || $room < 0} { error "pin_room: ECO_PIN_ROOM must be a count of sites, not '$room'" }
set padded 0
foreach inst [$block getInsts] {
  if {[dict exists $insts_before [$inst getName]]} { continue }
  if {![[$inst getMaster] isCore]} { continue }
  dpl::set_padding_inst $inst $room $room
  incr padded
}
puts "pin_room: $padded new cells keep $room sites free on each side"

# The next round kept that room and passed eco/pin_check.tcl, and still stopped in the second iteration of
# detailed routing with DRT-1231 on the same pin, bcast_data_q[313]/SI, whose cell and net the round had
# not touched: a new hold buffer stood 1.4 um away. The net kept its wire from the route stage, which lands
# on the pin's M2 shape by a planar M2 segment (x 555.741 um), and the router's search-and-repair worker
# that held that landing held none of the pin's access points of this session. So the signal nets of the
# cells within ECO_PIN_NEIGHBOR_UM of a new or moved cell are routed again from their pins
# (eco/round.tcl, ECO_NEIGHBOR_UM), and their landings are made at this session's access points.
set reach [expr {[info exists ::env(ECO_PIN_NEIGHBOR_UM)] ? $::env(ECO_PIN_NEIGHBOR_UM) : 1.5}]
if {![string is double -strict $reach] || $reach < 0} { error "pin_room: ECO_PIN_NEIGHBOR_UM must be a distance in um, not '$reach'" }
set ::env(ECO_NEIGHBOR_UM) $reach
puts "pin_room: signal nets of the cells within $reach um of a new or moved cell are routed again"
