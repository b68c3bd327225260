# mean clock arrival of the partition's port registers behind its clk_core pin at SS with 5% OCV, in ps,
# from the routed partition's sign-off (runs/sfu_part_route_1). The top's register groups are set to
# their partition's pin plus this figure, so that both ends of a path between the levels are clocked
# together.
set ::part_port_latency 331.0
