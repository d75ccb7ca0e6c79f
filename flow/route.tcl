# Stage 6: fill cells, then detailed routing with antenna repair

source flow/setup.tcl
read_stage 5_grt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5

# Decap cells break Metal1 spacing next to some cells, so the rows get plain fill only
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $flow_dir/6_route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $flow_dir/6_route.antenna.rpt
write_stage 6_route
