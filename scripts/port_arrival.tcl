# Clock-to-output arrivals at the ports of the final layout, on given parasitics, in func at one
# corner, with the clock ports undriven as in the hand-off Liberty views
#
# Environment: ARRIVAL_CORNER (slow or fast), ARRIVAL_SPEF, ARRIVAL_PORTS, ARRIVAL_OUT.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(ARRIVAL_CORNER)
set files [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
lassign $files cell_lib sram_suffix

define_corners $corner
read_liberty -corner $corner $platform/lib/$cell_lib.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -corner $corner $sram_views/lib/${master}_$sram_suffix.lib
}
read_db $::env(FLOW_DIR)/7_final.odb
read_spef $::env(ARRIVAL_SPEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [get_ports {clk host_clk tck}]
# The views are written without the on-chip derates, which the chip's own timing applies
unset_timing_derate

set channel [open $::env(ARRIVAL_OUT) w]
foreach port $::env(ARRIVAL_PORTS) {
    foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -corner $corner]
        if {[llength $path] != 1} { error "no path to $port ($edge)" }
        puts $channel [format "ARRIVAL %s %s %.4f" $port $edge [get_property $path arrival]]
    }
}
close $channel
