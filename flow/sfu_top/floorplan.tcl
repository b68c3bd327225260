# edges of the ports
set floorplan_sides {
  south {clk_core rst_core_n in_* out_*}
  west {clk_cfg rst_cfg_n cfg_*}
  north {scan_*}
}

# partition row along the south edge
set floorplan_south_margin 6.48
set floorplan_west_margin 2.4
set floorplan_channel 8.0
set floorplan_gap_after 4
set floorplan_macro_orientation R0

# keep-out: centre at fractions of the die width and height, side in um, and the layers kept free of metal
set floorplan_keepout {0.62 0.40 30.0 {M1 M2 M3 M4 M5 M6 M7}}

# share of the free core area taken by placed standard cells; the top is mostly channels and strips
set floorplan_utilization {0.02 0.60}

# layers of signal routing and of the supply pins
set floorplan_layers {M2 M7}
set floorplan_supply_layer M9
