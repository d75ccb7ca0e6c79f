# Static drop on VDD and VSS of the scan-shift or BIST load: STAGE, MODE (shift or bist) and REPORT_DIR set

set stage $::env(STAGE)
set mode $::env(MODE)
set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
set limit_pct [expr {[info exists ::env(IR_DROP_PCT)] ? $::env(IR_DROP_PCT) : 2.0}]
set load_scale 1.25
set out $report_dir/$stage.$mode
file mkdir $report_dir

# Corners: Liberty of the cells and of the SRAMs, and the supply
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
    slow    {slow_1p08V_125C slow_1p08V_125C 1.08}
    typical {typ_1p20V_25C   typ_1p20V_25C   1.20}
    fast    {fast_1p32V_m40C fast_1p32V_m55C 1.32}
}
if {[info exists ::env(IR_CORNERS)]} {
    set corners [dict filter $corners script {name views} { expr {$name in $::env(IR_CORNERS)} }]
}
define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
    lassign $views cell_suffix sram_suffix
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        read_liberty -corner $corner $sram_views/${master}_$sram_suffix.lib
    }
}

# the stage's database, or its DEF for a tool that cannot read the database
if {[info exists ::env(LAYOUT_FORMAT)] && $::env(LAYOUT_FORMAT) eq "def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        read_lef $platform/lef/$master.lef
    }
    read_def $flow_dir/$stage.def
} else {
    read_db $flow_dir/$stage.odb
}
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set failures {}
set notes {}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set register_names {}
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
}
proc registers {patterns} {
    set cells {}
    foreach cell [get_cells -quiet $patterns] {
        if {[dict exists $::register_names [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}
proc register_outputs {patterns} {
    get_pins -quiet -of_objects [registers $patterns] -filter "direction == output"
}

switch $mode {
    shift {
        # Every scan flop and lockup latch toggles half the shift cycles, and the logic behind
        # them follows as propagated. Shift holds scan_en high.
        set scan_cells [get_cells -filter "ref_name =~ sg13g2_sdf*"]
        set lockups [registers scan_lockup_*]
        if {![llength $scan_cells]} {
            lappend failures "no scan flops in $stage"
        } else {
            set_power_activity -pins [get_pins -of_objects [concat $scan_cells $lockups] -filter "direction == output"] \
                -activity 0.5 -duty 0.5 -clock clk
        }
        set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5 -clock clk
        set_power_activity -input_ports [get_ports scan_en] -activity 0.0 -duty 1.0
        lappend notes "[llength $scan_cells] scan flops and [llength $lockups] lockup latches at activity 0.5"
    }
    bist {
        # The ports and the datapath, held in reset, stay quiet while the clocks run. The
        # controller's registers toggle half the cycles, but not its run state, because
        # active_q also holds the datapath reset.
        set_power_activity -input -activity 0.0 -duty 0.5
        set_power_activity -pins [register_outputs *] -activity 0.0 -duty 0.5
        set controller [registers u_mbist.*]
        set_power_activity -pins [register_outputs u_mbist.*] -activity 0.5 -duty 0.5
        set_power_activity -pins [register_outputs {u_mbist.active_q* u_mbist.running_q*}] -activity 0.0 -duty 1.0
        set_power_activity -pins [register_outputs {u_mbist.start_seen_q* u_mbist.done_q* u_mbist.first_cycle_q*
            u_mbist.result_* u_mbist.u_start_sync.*}] -activity 0.0 -duty 0.0

        # The Liberty prices an access by the state of the enables at the clock edge, and the
        # tool takes the enables as independent, so each is pinned at the macro. We take the
        # write elements of March C-, a write every cycle at a counting address, because a write
        # costs more than a read. The functional port is idle.
        foreach {pins activity duty} {
            {A_MEN A_WEN A_REN}       0.0  0.0
            {A_BIST_MEN A_BIST_WEN}   0.0  1.0
            {A_BIST_REN}              0.0  0.0
            {A_BIST_ADDR*}            0.25 0.5
            {A_BIST_DIN*}             0.0  0.5
        } {
            set filter "name =~ [join $pins { || name =~ }]"
            set_power_activity -pins [get_pins -of_objects $srams -filter $filter] -activity $activity -duty $duty
        }
        lappend notes "[llength $srams] SRAMs written every cycle, [llength $controller] controller registers at activity 0.5 but for the run status"
    }
    default {
        error "MODE must be shift or bist, not $mode"
    }
}
if {![llength $srams]} {
    lappend failures "no SRAMs in $stage"
}

# Cells whose supply pins were left off the grid draw no current in the analysis
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            break
        }
    }
}
if {$floating} {
    lappend notes "$floating cells have a supply pin on no net and are left out"
}

# taps of the grid as voltage sources, a square of the TopMetal1 strap width each
set taps {}
set channel [open $flow_dir/2_pdn.taps]
foreach line [split [read $channel] \n] {
    if {[regexp {^(VDD|VSS)\s+\S+\s+([0-9.]+)\s+([0-9.]+)} $line -> net x y]} {
        dict lappend taps $net [list $x $y]
    }
}
close $channel
set tap_size 10.0

# Drop of each net and corner. The grid is linear, so the drop at 1.25 times the load is
# 1.25 times the drop at the load, and that is what is judged.
set rows {}
set worst {}
dict for {corner views} $corners {
    set supply [lindex $views 2]
    report_power -corner $corner > $out.$corner.power.rpt
    report_power -corner $corner -instances $srams >> $out.$corner.power.rpt
    set power_w 0.0
    set channel [open $out.$corner.power.rpt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
            set power_w $total
            break
        }
    }
    close $channel
    if {!($power_w > 0.0)} {
        lappend failures "no power found at corner $corner"
    }

    foreach net {VDD VSS} {
        set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
        if {![dict exists $taps $net]} {
            lappend failures "no taps of $net in $flow_dir/2_pdn.taps"
            continue
        }
        set sources $out.$corner.$net.vsrc
        set channel [open $sources w]
        foreach tap [dict get $taps $net] {
            puts $channel "[join $tap {, }], $tap_size, $voltage"
        }
        close $channel

        set voltages $out.$corner.$net.voltage.csv
        file delete $voltages
        set_pdnsim_net_voltage -net $net -voltage $voltage -corner $corner
        if {[catch {analyze_power_grid -net $net -corner $corner -vsrc $sources -voltage_file $voltages \
                -error_file $out.$corner.$net.grid_errors} message]} {
            lappend failures "analysis of $net at corner $corner did not run: $message"
            continue
        }

        # worst pin: lowest on VDD, highest on VSS
        set pins 0
        set drop -1.0
        set channel [open $voltages]
        gets $channel
        while {[gets $channel line] >= 0} {
            set fields [split $line ,]
            set value [expr {abs($voltage - [lindex $fields end])}]
            incr pins
            if {$value > $drop} {
                set drop $value
                set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
            }
        }
        close $channel
        if {!$pins} {
            lappend failures "analysis of $net at corner $corner gave no pin voltages"
            continue
        }
        set scaled_pct [expr {100.0 * $load_scale * $drop / $supply}]
        lappend rows [list $corner $net [format %.1f [expr {1000.0 * $power_w}]] [format %.1f [expr {1000.0 * $drop}]] \
            [format %.1f [expr {1000.0 * $load_scale * $drop}]] [format %.2f $scaled_pct] $where]
        if {![dict exists $worst $net] || $scaled_pct > [lindex [dict get $worst $net] 1]} {
            dict set worst $net [list $corner $scaled_pct [expr {1000.0 * $load_scale * $drop}]]
        }
    }
}

# Keep the pin voltages of each net's worst corner only, since each file holds every cell
dict for {corner views} $corners {
    foreach net {VDD VSS} {
        if {![dict exists $worst $net] || [lindex [dict get $worst $net] 0] ne $corner} {
            file delete $out.$corner.$net.voltage.csv
        }
    }
}

foreach net {VDD VSS} {
    if {![dict exists $worst $net]} {
        lappend failures "no result for $net"
    } elseif {[lindex [dict get $worst $net] 1] > $limit_pct} {
        lassign [dict get $worst $net] corner pct mv
        lappend failures "$net drops [format %.1f $mv] mV ([format %.2f $pct]%) at corner $corner, over $limit_pct%"
    }
}

set report [open $out.ir.rpt w]
foreach channel [list stdout $report] {
    puts $channel "stage $stage, mode $mode, drop judged at $load_scale times the load against $limit_pct% of the supply"
    foreach note $notes {
        puts $channel "note: $note"
    }
    puts $channel [format "%-8s %-4s %10s %10s %12s %8s  %s" corner net power_mW drop_mV scaled_mV scaled_% "worst pin"]
    foreach row $rows {
        puts $channel [format "%-8s %-4s %10s %10s %12s %8s  %s" {*}$row]
    }
    dict for {net result} $worst {
        lassign $result corner pct mv
        puts $channel "worst $net [format %.1f $mv] mV [format %.2f $pct]% (corner $corner)"
    }
    foreach failure $failures {
        puts $channel "FAIL: $failure"
    }
    puts $channel [expr {[llength $failures] ? "ir drop $mode: FAIL" : "ir drop $mode: PASS"}]
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
