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
