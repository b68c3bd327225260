# setup repair on the global placement, ahead of legalization
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# repair buffers join the supply nets
global_connect
