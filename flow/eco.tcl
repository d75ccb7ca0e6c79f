# Stage 6b: timing ECO on the routed database, with extracted parasitics

source flow/setup.tcl
read_stage 6_route
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The port budgets count from the register nearest the clock's mean arrival, picked when the
# constraints are read, so they are read with the extracted wires in and again whenever the
# tree or the wires change. Read before the wires, they had picked a register that the wires
# made late, and the coefficient inputs missed by 0.05 ns in func with the ECO's own reports
# clean (run 012d).
#
# In shift mode all three clocks run in phase, so a crossing's first register gets a hold
# check against the launching clock; the flow's constraints waive hold across clocks, and that
# waiver is lifted for the hold repair. Sign-off found three such misses (-0.043 ns at most)
# at the host request and BIST start synchronizers and a command register on layout 011j.
proc constrain {} {
    read_constraints
    set_propagated_clock [all_clocks]
    foreach {from to} {clk host_clk host_clk clk clk tck tck clk host_clk tck} {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
read_extracted_parasitics $flow_dir/6_route.spef
constrain
report_worst_slack -max
report_tns
report_worst_slack -min

# Repairs stand in an incremental route, so only the nets they touch are routed again
remove_fillers
global_route -start_incremental

source flow/clock_eco.tcl
report_register_clock_spread clk
reconnect_long_branches clk clk 0.1 8
repeat_long_leaf_wires clk 0.25
upsize_late_branches clk clk 0.3
report_register_clock_spread clk

# Every port that switches gets a buffer of its own, so the outside sees one known load and
# drive. Put in at placement, their buffers moved the placement enough that global routing
# overflowed at the slope channels' mouths, so they go in here, beside the pins. buffer_ports
# leaves out an input that already drives one buffer, even a hold buffer far away, and six
# such wires broke the antenna rule at that buffer's gate, so inputs are buffered here one by one.
proc buffer_inputs {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clocks {clk host_clk tck}
    set count 0
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in $clocks} continue
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            lassign [$inst getLocation] load_x load_y
            if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
                abs($load_x - $x) + abs($load_y - $y) < $reach * $dbu} continue
        }
        set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu) / double($dbu)}]
        set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu) / double($dbu)}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $port] -location [list $x $y] \
            -buffer_name input_buffer -net_name input_net
        incr count
    }
    puts "eco: $count input ports buffered beside their pins"
}
buffer_inputs 40.0
buffer_ports -outputs -buffer_cell sg13g2_buf_4


# The repairs price new wires by estimate, and a net that has to go round an SRAM row comes
# out longer once routed, so each further round repairs again on the extracted wires of the one
# before: with the slope streets, -0.14 ns after one round and -0.02 after two (run 012d).
# Giving area a lower price (set_opt_config -area_per_period 20) made the repair stop early,
# at -0.51 ns and -47 ns in all against -0.50 and -2.9 at the default (runs 012a and 012b).
proc repair_and_route {round} {
    if {$round > 1} {
        remove_fillers
        global_route -start_incremental
    }
    constrain
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $::flow_dir/6_eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    read_extracted_parasitics $::flow_dir/6_eco.spef
    puts "eco: round $round"
    report_register_clock_spread clk
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
repair_and_route 1
repair_and_route 2
repair_and_route 3
check_antennas -report_file $flow_dir/6_eco.antenna.rpt
report_design_area
write_stage 6_eco
