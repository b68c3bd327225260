# The last edit of the kit-update round at the partition. Where the edits before it changed no instance
# and no net (no banned master in use, no setup, slew or hold to mend at the update's capacitance), the
# routed database is already the round's result: routing a few nets again would only test the router,
# which took over half an hour an iteration on the partition at four threads. The database is written,
# with fill, as the round's result and the session ends; otherwise the round goes on to place and route.
lassign [eco_snapshot $block] nets_now insts_now
if {$nets_now eq $nets_before && $insts_now eq $insts_before} {
  puts "eco: the edits changed no instance and no net; the routed database is the round's result"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "5_route.odb"}]
  exit 0
}
puts "eco: the edits changed the database; it is placed and routed again"
