# Clock-to-output arrivals at the ports of the final layout, on given parasitics, in func at one
# corner, with the clock port's arrival and transition from the SDC's driving cell
#
# Environment: ARRIVAL_CORNER (slow or fast), ARRIVAL_SPEF, ARRIVAL_PORTS, ARRIVAL_OUT and
# ARRIVAL_DELAY (max, the default, or min).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(ARRIVAL_CORNER)
set path_delay max
if {[info exists ::env(ARRIVAL_DELAY)]} { set path_delay $::env(ARRIVAL_DELAY) }
if {$path_delay ni {max min}} { error "ARRIVAL_DELAY is $path_delay, not max or min" }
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
# The views are written without the on-chip derates, which the chip's own timing applies
unset_timing_derate

# The SDC's driving cell on the clock port stays, since the timer cannot drop it. The views
# have none, so the port's arrival and transition are written too: the chip's own driver
# takes their place when it times the view.
set channel [open $::env(ARRIVAL_OUT) w]
set report $::env(ARRIVAL_OUT).paths
foreach port $::env(ARRIVAL_PORTS) {
    foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay -corner $corner]
        if {[llength $path] != 1} { error "no path to $port ($edge)" }
        puts $channel [format "ARRIVAL %s %s %.4f" $port $edge [get_property $path arrival]]

        report_checks -${edge}_to [get_ports $port] -path_delay $path_delay -corner $corner \
            -format full_clock_expanded -fields {slew} -digits 4 > $report
        set text [read [set handle [open $report]]]
        close $handle
        set clock_line {^\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([v^])\s+(\S+)\s+\(in\)\s*$}
        set found 0
        foreach line [split $text \n] {
            if {[regexp $clock_line $line -> slew delay time direction clock_port]} {
                puts $channel [format "CLOCK %s %s %s %s %.4f %.4f" $port $edge $clock_port \
                    [expr {$direction eq "^" ? "rise" : "fall"}] $slew $time]
                set found 1
                break
            }
        }
        if {!$found} { error "no clock port line in the path to $port ($edge)" }
    }
}
close $channel
