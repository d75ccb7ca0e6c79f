# Stage 5: antenna diodes at the SRAMs, global route, repair on the routed wires

source flow/setup.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The SRAMs' abstracts carry no antenna areas, so the router cannot see the gates behind their
# input pins. A diode goes beside each such pin. Nets that an SRAM drives are left to the
# router, which counts no diffusion on the SRAM's side and so repairs them itself.
proc place_sram_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins {}
            # a tie cell's own diffusion already guards its net
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && $driver ne "" && [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} continue
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
            foreach pin $pins {
                set box [[$pin getInst] getBBox]
                if {[[$pin getInst] getMaster] eq [$sram getMaster]} { set box [$pin getBBox] }
                set diode [odb::dbInst_create $block $master "sram_diode_$count"]
                [$diode findITerm A] connect $net
                $diode setLocation [$box xMin] [$box yMin]
                $diode setPlacementStatus PLACED
                incr count
            }
        }
    }
    puts "grt: $count antenna diodes at SRAM pins"
}
place_sram_diodes
global_connect
detailed_placement
check_placement

global_route -congestion_report_file $flow_dir/5_grt.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repairs go into an incremental route, so only the nets they touch are routed again
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
write_stage 5_grt
