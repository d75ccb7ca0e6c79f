# Stage 6c: the last ECO of the routed database, for what sign-off sees and the flow's
# constraints and estimates do not
#
# The flow's constraints run tck at its functional 40 ns. In shift mode it runs at 20 ns, and
# trst_n, released against tck with 40% of the period outside, reaches the TAP's falling-edge
# registers half a period after the clock: 2 ns less the outside 8 ns is left, against 4 ns
# under the flow's constraints. Sign-off found the recovery check of u_tap.test_mode_q 0.051 ns short
# in shift at the slow corner on layout 015, which every earlier stage had passed. This stage
# reads the shift mode's own constraints alone, repairs setup and recovery with a margin, and
# routes again only the nets it touched.
#
# Sign-off also found one buffer on 015 driving 300.1 fF against its Liberty limit of 300 at
# the slow corner, where the ECO's own extraction had it within the limit. The design rules
# are repaired here with a margin of 2% on capacitance and slew.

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
