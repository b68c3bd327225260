source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/guides.tcl

# the pins are fixed at the floorplan, so the flow skips this placement; it seeds the next one and orders the chains
if {[file exists $::env(FLOW_BLOCK)/guides.tcl]} {
  source $::env(FLOW_BLOCK)/guides.tcl
  guides_place $guides
} else {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

scan_stitch $::env(SCAN_CHAINS)
