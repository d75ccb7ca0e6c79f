# Stage 2: supply grid, SRAM grids and the supply taps

source flow/setup.tcl
read_stage 1_floorplan

# supplies of the cells and of the SRAMs (periphery and array both on VDD)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps up, in a Metal5 and TopMetal1 ring. The
# TopMetal1 pairs of 10 um every 100 um cover 20%.
set tm1_width 10.0
set tm1_pitch 100.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset 40.0 -spacing 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply stripes, tied up to TopMetal1. The pool's
# straps are wider, because the current of the whole west side crosses the pool on them
# (35% of Metal5 a net there, against 20% over the slope tables).
define_pdn_grid -name pool_sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
    -orient {R0 MX} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid pool_sram -layer Metal5 -width 7.0 -pitch 20.0 -offset 3.5 -spacing 3.0
add_pdn_connect -grid pool_sram -layers {Metal4 Metal5}
add_pdn_connect -grid pool_sram -layers {Metal5 TopMetal1}

define_pdn_grid -name slope_sram -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist \
    -orient {R0 MX} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid slope_sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0 -spacing 6.0
add_pdn_connect -grid slope_sram -layers {Metal4 Metal5}
add_pdn_connect -grid slope_sram -layers {Metal5 TopMetal1}

pdngen

# The block is fed at five points a rail, so the current spreads across the die on horizontal
# metal. Without Metal5 straps the drop under BIST at 1.25 times its load was 3.4%. Metal5 straps
# from pdngen either cut rails of the other net off from TopMetal1 (one grid) or put a second
# via array on the rails' own stacks (two grids), so they are drawn here: 5 um wide, centred on
# a rail of their own net, where they merge with that rail's via stacks under every TopMetal1
# strap of the net and stay clear of the stacks of the other net 3.78 um away. Pairs repeat
# every 30.24 um (33% of Metal5) and stop 12 um short of each SRAM, whose own grid reaches out
# to the TopMetal1 strap beside its edge.
proc draw_rail_straps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer Metal5]
    set core [$block getCoreArea]
    set rail [expr {round(3.78 * $dbu)}]
    set half [expr {round(2.5 * $dbu)}]
    set gap [expr {round(12.0 * $dbu)}]
    set shortest [expr {round(120.0 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set count 0
    foreach {net_name first} {VSS 8 VDD 11} {
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        for {set k $first} {[$core yMin] + $k * $rail + $half < [$core yMax] - $rail} {incr k 8} {
            set y [expr {[$core yMin] + $k * $rail}]
            set cuts {}
            foreach box $macros {
                if {[$box yMin] - $gap < $y + $half && [$box yMax] + $gap > $y - $half} {
                    lappend cuts [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
                }
            }
            set x [$core xMin]
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut left right
                if {$left - $x >= $shortest} {
                    odb::dbSBox_create $swire $layer $x [expr {$y - $half}] $left [expr {$y + $half}] STRIPE
                    incr count
                }
                set x [expr {max($x, $right)}]
            }
            if {[$core xMax] - $x >= $shortest} {
                odb::dbSBox_create $swire $layer $x [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
                incr count
            }
        }
    }
    puts "pdn: $count Metal5 straps drawn along the rails"
}
draw_rail_straps

# Supply taps, for sign-off's drop analysis: a VDD tap on the TopMetal1 strap nearest each of
# the five points, and its VSS tap on the neighbouring VSS strap at the same height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [list [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]] die_w die_h
proc straps {net_name} {
    set xs {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    lsort -real -unique $xs
}
proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} { set best $value }
    }
    return $best
}
set vdd_straps [straps VDD]
set vss_straps [straps VSS]

# The pool's grid joins TopMetal1 only on the straps above it, so its current and that of the
# input strip west of it cross the pool on its own Metal5 straps. The two western taps stand over
# the middle of the pool rather than at a quarter of the die, where the BIST drop reached 1.99%
# over the pool's east edge and 2.82% beside it.
set pool_left Inf
set pool_right -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set pool_left [expr {min($pool_left, [[$inst getBBox] xMin] / double($dbu))}]
    set pool_right [expr {max($pool_right, [[$inst getBBox] xMax] / double($dbu))}]
}
set pool_middle [expr {($pool_left + $pool_right) / 2.0}]

set taps [open $flow_dir/2_pdn.taps w]
puts $taps "# Supply taps of mopti_htbc, written by flow/pdn.tcl: net, layer, x and y in um"
foreach {x_target fy} [list $pool_middle 0.25 [expr {0.75 * $die_w}] 0.25 [expr {0.5 * $die_w}] 0.5 \
        $pool_middle 0.75 [expr {0.75 * $die_w}] 0.75] {
    set x [nearest $vdd_straps $x_target]
    set y [format %.2f [expr {$fy * $die_h}]]
    puts $taps "VDD TopMetal1 [format %.2f $x] $y"
    puts $taps "VSS TopMetal1 [format %.2f [nearest $vss_straps $x]] $y"
}
close $taps

write_stage 2_pdn
