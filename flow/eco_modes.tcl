# Stage 6c: the last ECO of the routed database, for what sign-off sees and the flow's
# constraints and estimates do not
#
# The flow's constraints run tck at its functional 40 ns and pair no edges of different
# clocks. In shift the three clocks run at 20 ns in phase, trst_n reaches the TAP's
# falling-edge registers half a period after the clock, and the scan hops between the clock
# trees become setup and hold paths. This stage reads the shift mode's own constraints alone,
# repairs setup, recovery and hold with a margin, and routes again only the nets it touched.
# The design rules are repaired here with a margin of 2% on capacitance and slew, because the
# ECO's own extraction has read a buffer within its limit that sign-off found 0.1 fF over it.

source flow/setup.tcl
read_stage 6_eco
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

proc report_mode {label} {
    puts "eco modes: $label"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 3 -format end -corner slow
    report_checks -path_delay min -group_path_count 3 -format end -corner fast
}

read_extracted_parasitics $flow_dir/6_eco.spef
read_sdc constraints/shift.sdc
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
report_mode "shift constraints, before"

remove_fillers
global_route -start_incremental
repair_design -cap_margin 2 -slew_margin 2
repair_timing -setup -skip_pin_swap -setup_margin 0.1
# In shift the three clocks are in phase and timed together, so the scan hops between their
# trees are hold paths that the flow's constraints never pair.
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $flow_dir/6_eco_modes.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
read_extracted_parasitics $flow_dir/6_eco_modes.spef
report_mode "shift constraints, after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $flow_dir/6_eco_modes.antenna.rpt
report_design_area
write_stage 6_eco_modes
