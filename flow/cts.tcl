# Stage 4: clock trees, timing with propagated clocks, hold repair

source flow/setup.tcl
read_stage 3_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# IHP's Liberty allows a fanout of 8, and that binds the tree's leaves too
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
detailed_placement

# The SRAMs' clock-to-output leaves their read paths about 0.5 ns, and their inputs ask up to
# 1 ns of hold, so each SRAM clock pin moves three buffers up its branch, about 0.5 ns ahead of
# the registers. The address and data paths into the SRAMs have several nanoseconds to spare.
proc advance_sram_clocks {levels} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK A_BIST_CLK} {
            set pin [$inst findITerm $name]
            set net [$pin getNet]
            for {set level 0} {$level < $levels} {incr level} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || $driver eq ""} break
                set buffer [$driver getInst]
                if {![string match {sg13g2_buf_*} [[$buffer getMaster] getName]]} break
                set net [[$buffer findITerm A] getNet]
            }
            $pin disconnect
            $pin connect $net
            incr moved
        }
    }
    puts "cts: $moved SRAM clock pins moved up $levels buffers"
}
advance_sram_clocks 3

# A branch three buffers up is long and already drives up to eight buffers, so each SRAM gets
# a buffer of its own beside its clock pins. Where the branch would then drive more than the
# Liberty's fanout of 8, the SRAM buffers on it share one more buffer.
proc buffer_sram_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set groups {}
        foreach pin_name {A_CLK A_BIST_CLK} {
            dict lappend groups [[[$inst findITerm $pin_name] getNet] getName] [$inst getName]/$pin_name
        }
        set box [[$inst findITerm A_CLK] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
        set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
        set pin_y [expr {[$box yMin] / double($dbu)}]
        set y [expr {abs($pin_y - $bottom) < abs($pin_y - $top) ? $bottom - 6.0 : $top + 6.0}]
        dict for {net_name pins} $groups {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
                -location [list $x $y] -buffer_name sram_clock -net_name sram_clock_net]
            lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
            incr count
        }
    }
    set shared 0
    foreach net [lsort -unique $nets] {
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        if {[llength $loads] <= 8} continue
        set sram_buffers [lsearch -all -inline -glob [lmap pin $loads { get_full_name $pin }] sram_clock*]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $sram_buffers] \
            -buffer_name sram_clock_share -net_name sram_clock_share_net
        incr shared
    }
    puts "cts: $count SRAM clock buffers, $shared shared buffers above them"
}
buffer_sram_clocks

# The port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In shift mode all three clocks run in phase, so the small host_clk and tck trees are delayed
# at their ports to the core tree's mean latency. Left early by 2 ns, the falling-edge tdo
# register missed scan_en, and paths from them into the core missed hold.
set core_latency [mean_clock_arrival clk slow]
foreach clock {host_clk tck} {
    set added 0
    while {[mean_clock_arrival $clock slow] < $core_latency - 0.08 && $added < 60} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports $clock]] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay_net
        incr added
    }
    puts "cts: $clock delayed by $added buffers to [format %.3f [mean_clock_arrival $clock slow]] ns, clk at [format %.3f $core_latency] ns"
}
detailed_placement
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# The SRAMs' hold checks at the fast corner need a margin that the wires will eat later
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
write_stage 4_cts
