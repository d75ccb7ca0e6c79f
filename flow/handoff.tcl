# Hand-off views of the final layout for chip integration
#
# Called once for each view: HANDOFF_VIEW=physical (LEF, netlist, SPEF), sdc_MODE (the mode's
# constraints written flat) or lib_CORNER (Liberty). Each Liberty is written in a session that
# has only its own corner loaded, because with both loaded the fast view takes the slow
# corner's clock-to-output delays and hides hold misses at the top.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set top mopti_htbc
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set_thread_count $::env(THREADS)
file mkdir $out_dir

# libraries of the session's corners
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {[string match lib_* $view]} {
    set corners [list [string range $view 4 end]]
} else {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_files $corner] cell_lib sram_suffix
    read_liberty -corner $corner $platform/lib/$cell_lib.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_views/lib/${master}_$sram_suffix.lib
    }
}
read_db $flow_dir/7_final.odb

# Extraction with the kit's via resistances, as in the flow and in sign-off, for every view:
# the SDC views take the ports' mean clock arrival from the propagated, wired clock trees.
source flow/extraction.tcl
extract_with_lef_cuts $out_dir/$top.$view.spef
if {[string match lib_* $view]} {
    # the corner's spread of capacitance, as in the flow and in sign-off
    set scale [dict get {slow 1.12 fast 0.88} [lindex $corners 0]]
    exec sed -i "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $out_dir/$top.$view.spef
}
read_spef $out_dir/$top.$view.spef

set ::clock_tree_built 1
if {$view eq "physical"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
    write_verilog $out_dir/$top.v
    file rename -force $out_dir/$top.$view.spef $out_dir/$top.spef
} elseif {[string match sdc_* $view]} {
    set mode [string range $view 4 end]
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out_dir/$top.$mode.sdc
    file delete $out_dir/$top.$view.spef
} else {
    # The timing model is of the main mode. The clock ports lose their driving cell, which would
    # otherwise be counted into every arc of the model.
    set corner [lindex $corners 0]
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_drive 0 [get_ports {clk host_clk tck}]
    write_timing_model -corner $corner -library_name ${top}_$corner $out_dir/${top}_$corner.lib
    file delete $out_dir/$top.$view.spef
}
