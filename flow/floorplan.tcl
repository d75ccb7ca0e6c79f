# Stage 1: die and core from the synthesized area, SRAMs and their halos, pins, scan flops

source flow/setup.tcl
source flow/scan.tcl

read_physical_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# standard-cell area with the scan twins in place of the flops
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# SRAMs by query, their banks from the wrappers' instance paths
set pool {}
set slope {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x64_c2_bm_bist { lappend pool $inst }
        RM_IHPSG13_1P_256x48_c2_bm_bist { lappend slope $inst }
    }
}
if {[llength $pool] != 8 || [llength $slope] != 12} {
    error "expected 8 pool banks and 12 slope banks, found [llength $pool] and [llength $slope]"
}
set pool_w 784.48
set slope_w 596.48
set sram_h 118.78

# The SRAM wrappers stand in generate loops g_bank[k]: pool banks 0 to 3 are A0 to A3 and
# 4 to 7 are B0 to B3, slope banks 0 to 5 are X0 to X5 and 6 to 11 are Y0 to Y5.
set bank_pattern {g_bank\[(\d+)\]\.u_\w+\.u_macro$}

# the TAP's state, instruction and test_mode registers stay out of the chains
set tap_state_patterns {*u_tap.state_q* *u_tap.ir_q* *u_tap.test_mode_q*}

# geometry of the plan, in um from the die's lower left corner
set margin 20.0
set halo 20.0
set pin_halo 10.0
set channel 80.0
# Six slope banks face each channel of the slope tables and their nets leave it along its
# length, so those channels are wider. The rows there count as free, so the die stays the same.
set slope_channel 160.0
# The slope tables' SRAM rows block Metal1 to Metal4 and the channel between X and Y crosses
# two rows, so nets from one buffer's channel to the other went round the rows' ends: up to
# 4 mm of wire for 350 um apart, 1.2 ns at the slow corner. The columns stand 60 um apart,
# with the strip between their halos kept free of cells, so that such nets and clock branches
# cross between them.
set slope_street 60.0
set strip 110.0
set crossbar 95.0
set pair_h [expr {2 * $sram_h + $channel}]
set pool_block_w [expr {$pool_w + 2 * $halo}]
set pool_block_h [expr {$halo + 4 * $pair_h + 3 * $halo + $halo}]
set slope_block_w [expr {3 * $slope_w + 2 * $slope_street + 2 * $halo}]
set slope_pair_h [expr {2 * $sram_h + $slope_channel}]
set slope_block_h [expr {$halo + 2 * $slope_pair_h + $halo + $halo}]
set min_die_w [expr {$strip + $pool_block_w + $crossbar + $slope_block_w + $margin}]

proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys $j+1]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Each SRAM with its halo: 10 um on the pin edge, 20 um elsewhere. The pins are on the
# bottom edge, so R0 faces them down and MX up.
proc halo_box {x y width orient} {
    set height $::sram_h
    if {$orient eq "R0"} {
        list [expr {$x - $::halo}] [expr {$y - $::pin_halo}] [expr {$x + $width + $::halo}] [expr {$y + $height + $::halo}]
    } else {
        list [expr {$x - $::halo}] [expr {$y - $::halo}] [expr {$x + $width + $::halo}] [expr {$y + $height + $::pin_halo}]
    }
}

# Macro sites relative to the lower left corners of the pool and slope blocks. Pair j of the
# pool has B_j below (MX) and A_j above (R0) with the channel between their pins, and pair 0
# is at the bottom, next to quad 0's pins. The slope tables hold buffer X in the top two rows
# and Y in the two below, three banks a row, with the first three of each buffer on top.
proc pool_site {half bank} {
    set y [expr {$::halo + $bank * ($::pair_h + $::halo)}]
    if {$half eq "a"} {
        list $::halo [expr {$y + $::sram_h + $::channel}] R0
    } else {
        list $::halo $y MX
    }
}
proc slope_site {buffer bank} {
    set pair [expr {$buffer eq "x" ? 1 : 0}]
    set x [expr {$::halo + ($bank % 3) * ($::slope_w + $::slope_street)}]
    set y [expr {$::halo + $pair * ($::slope_pair_h + $::halo)}]
    if {$bank < 3} {
        list $x [expr {$y + $::sram_h + $::slope_channel}] R0
    } else {
        list $x $y MX
    }
}

set blocked {}
foreach bank {0 1 2 3} {
    foreach half {a b} {
        lassign [pool_site $half $bank] x y orient
        lappend blocked [halo_box $x $y $pool_w $orient]
    }
}
set slope_dx [expr {$pool_block_w + $crossbar}]
foreach bank {0 1 2 3 4 5} {
    foreach buffer {x y} {
        lassign [slope_site $buffer $bank] x y orient
        lappend blocked [halo_box [expr {$x + $slope_dx}] $y $slope_w $orient]
    }
}
set blocked_area [union_area $blocked]

# Die at 1.6:1 for the target utilization over the core less the SRAMs and their halos:
# (1.6 H - 2m)(H - 2m) = blocked + cells / utilization.
set utilization 0.62
set needed [expr {$blocked_area + $cell_area / $utilization}]
set b [expr {2.0 * $margin * (1.6 + 1.0)}]
set c [expr {4.0 * $margin * $margin - $needed}]
set die_h [expr {($b + sqrt($b * $b - 4.0 * 1.6 * $c)) / (2.0 * 1.6)}]
set die_w [expr {1.6 * $die_h}]
if {$die_w < $min_die_w} {
    puts "floorplan: the SRAM rows need a die $min_die_w um wide, more than the area asks ($die_w um)"
    set die_w $min_die_w
    set die_h [expr {$die_w / 1.6}]
}

# core on whole sites and rows
set site_w 0.48
set row_h 3.78
set core_w [expr {$site_w * ceil(($die_w - 2 * $margin) / $site_w)}]
set core_h [expr {$row_h * ceil(($die_h - 2 * $margin) / $row_h)}]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]

# The outline was fixed at RTL freeze. The die derived above is only reported, since cells
# added by later RTL changes raise the starting utilization instead of moving the outline.
set frozen_die {3646.72 2281.54}
lassign $frozen_die frozen_w frozen_h
puts [format "floorplan: derived die %.2f x %.2f um, frozen outline %.2f x %.2f um used" $die_w $die_h $frozen_w $frozen_h]
set die_w $frozen_w
set die_h $frozen_h
set core_w [expr {$die_w - 2 * $margin}]
set core_h [expr {$die_h - 2 * $margin}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pool on the west beside the input strip, centred in height, and slope tables along the north edge
set pool_x $strip
set pool_y [expr {$margin + $row_h * round(($core_h - $pool_block_h) / 2.0 / $row_h)}]
set slope_x [expr {$strip + $slope_dx}]
set slope_y [expr {$margin + $row_h * floor(($core_h - $slope_block_h) / $row_h)}]

proc bank_of {inst kind} {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $::bank_pattern $name -> index]} {
        error "cannot tell the bank of $name"
    }
    if {$kind eq "pool"} {
        list [expr {$index < 4 ? "a" : "b"}] [expr {$index % 4}]
    } else {
        list [expr {$index < 6 ? "x" : "y"}] [expr {$index % 6}]
    }
}

proc snap {value grid} { expr {$grid * round($value / $grid)} }

set macro_boxes {}
foreach inst $pool {
    lassign [bank_of $inst pool] half bank
    lassign [pool_site $half $bank] x y orient
    set x [snap [expr {$pool_x + $x}] 0.48]
    set y [snap [expr {$pool_y + $y}] 0.01]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lappend macro_boxes [list $inst $x $y $pool_w $orient]
}
foreach inst $slope {
    lassign [bank_of $inst slope] buffer bank
    lassign [slope_site $buffer $bank] x y orient
    set x [snap [expr {$slope_x + $x}] 0.48]
    set y [snap [expr {$slope_y + $y}] 0.01]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lappend macro_boxes [list $inst $x $y $slope_w $orient]
}

# Halos as keep-outs. cut_rows takes one halo for every side, so the rows are cut here
# around each SRAM's own halo box instead.
set keepouts {}
foreach entry $macro_boxes {
    lassign $entry inst x y width orient
    lassign [halo_box $x $y $width $orient] x1 y1 x2 y2
    odb::dbBox_create $inst [expr {round(($x - $x1) * $dbu)}] [expr {round(($y - $y1) * $dbu)}] \
        [expr {round(($x2 - $x - $width) * $dbu)}] [expr {round(($y2 - $y - $sram_h) * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend keepouts [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
}
set cut 0
foreach row [$block getRows] {
    set site [$row getSite]
    set step [$site getWidth]
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$ky2 <= [$box yMin] || $ky1 >= [$box yMax]} continue
        set pieces {}
        foreach span $free {
            lassign $span a b
            if {$kx2 <= $a || $kx1 >= $b} { lappend pieces $span; continue }
            if {$kx1 > $a} { lappend pieces [list $a [expr {$a + (($kx1 - $a) / $step) * $step}]] }
            if {$kx2 < $b} { lappend pieces [list [expr {$a + (($kx2 - $a + $step - 1) / $step) * $step}] $b] }
        }
        set free $pieces
    }
    if {[llength $free] == 1 && [lindex $free 0] eq [list [$box xMin] [$box xMax]]} continue
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach span $free {
        lassign $span a b
        set sites [expr {($b - $a) / $step}]
        if {$sites < 1} continue
        odb::dbRow_create $block ${name}_$part $site $a $y $orient HORIZONTAL $sites $step
        incr part
    }
    incr cut
}
puts "floorplan: $cut rows cut around the SRAM halos"

# The streets between the slope table columns, from the lowest row's halo to the highest's
set street_y1 [expr {$slope_y + $halo - $halo}]
set street_y2 [expr {$slope_y + $slope_block_h - $halo}]
foreach column {1 2} {
    set x1 [expr {$slope_x + $halo + $column * $slope_w + ($column - 1) * $slope_street + $halo}]
    set x2 [expr {$x1 + $slope_street - 2 * $halo}]
    if {$x2 > $x1} {
        odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($street_y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($street_y2 * $dbu)}]
    }
}
puts "floorplan: streets of [format %.0f $slope_street] um between the slope table columns"

# pins: coefficients on the west, quad j level with channel j of the pool
proc pool_channel {bank} {
    lassign [pool_site a $bank] x y orient
    set top [expr {$::pool_y + $y}]
    list [expr {$top - $::channel}] $top
}
for {set quad 0} {$quad < 4} {incr quad} {
    lassign [pool_channel $quad] y1 y2
    set bits {}
    for {set bit 0} {$bit < 64} {incr bit} { lappend bits "coef_data\[[expr {64 * $quad + $bit}]\]" }
    set_io_pin_constraint -pin_names $bits -region left:[expr {$y1 + 5}]-[expr {$y2 - 5}]
}
lassign [pool_channel 1] y1 y2
set y3 [lindex [pool_channel 2] 0]
set coef_control [list coef_valid coef_first coef_ready]
for {set bit 0} {$bit < 40} {incr bit} { lappend coef_control "coef_desc\[$bit\]" }
set_io_pin_constraint -pin_names $coef_control -region left:[expr {$y2 + 5}]-[expr {$y3 - 5}]

# decisions and budgets on the east beside the engine, streams below them
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set engine_top [expr {$slope_y - 10}]
set_io_pin_constraint -pin_names [concat dec_valid dec_ready [bus dec_data 64] bud_valid bud_ready [bus bud_bytes 32]] \
    -region right:[expr {$engine_top - 200}]-$engine_top
set_io_pin_constraint -pin_names [concat strm_valid strm_ready strm_last [bus strm_data 128] [bus strm_count 5] [bus strm_tag 19]] \
    -region right:[expr {$engine_top - 560}]-[expr {$engine_top - 240}]

# south: clocks and the core reset at the middle, register port and TAP below the pool,
# each scan chain's pins below its own stretch of the die
set middle [expr {$die_w / 2.0}]
set_io_pin_constraint -pin_names {clk host_clk tck rst_n} -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [concat host_req host_we host_ack host_rst_n [bus host_addr 8] [bus host_wdata 32] [bus host_rdata 32] \
    tms tdi tdo trst_n] -region bottom:[expr {$pool_x + 60}]-[expr {$pool_x + $pool_block_w - 60}]

# scan_en beside the TAP pins: in shift its path into the falling-edge tdo register is the shortest
set_io_pin_constraint -pin_names {scan_en} -region bottom:[expr {$pool_x + $pool_block_w - 60}]-[expr {$pool_x + $pool_block_w - 40}]
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set x [expr {($k + 0.5) * $die_w / $scan_chain_count}]
    set_io_pin_constraint -pin_names [list "scan_in\[$k\]" "scan_out\[$k\]"] -region bottom:[expr {$x - 15}]-[expr {$x + 15}]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 30

# scan flops in place of the plain ones, but for the TAP's own state
swap_scan_flops $tap_state_patterns

set free_area [expr {($core_w * $core_h) - $blocked_area}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2 (%d flops), SRAMs with halos %.0f um2, utilization %.1f%%" \
    $die_w $die_h $core_w $core_h $cell_area $flop_count $blocked_area [expr {100.0 * $cell_area / $free_area}]]

set record [open $flow_dir/1_floorplan.area w]
puts $record "# Floorplan figures of mopti_htbc, written by flow/floorplan.tcl"
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "blocked_area_um2 [format %.1f $blocked_area]"
puts $record "core_area_um2 [format %.1f [expr {$core_w * $core_h}]]"
puts $record "die_um [format %.2f $die_w] [format %.2f $die_h]"
puts $record "utilization_target 0.62"
close $record

write_stage 1_floorplan
