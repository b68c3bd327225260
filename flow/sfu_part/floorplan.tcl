# edges of the ports
set floorplan_sides {
  north {clk_core rst_core_n seq_* bcast_* prm_* scan_*}
  south {in_data* out_data*}
  west {chain_in_*}
  east {chain_out_*}
}

# the chain ports stay in this band below the north edge, clear of the keep-out at the top
set floorplan_chain_band 15.0

# SRAM column along the east edge, pins on the west face towards the lanes
set floorplan_macro_orientation R0
set floorplan_macro_gap 2.16

# share of the free core area taken by placed standard cells
set floorplan_utilization {0.45 0.70}

# layers of signal routing and of the supply pins
set floorplan_layers {M2 M6}
set floorplan_supply_layer M6
