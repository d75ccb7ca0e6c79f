# Stage 3: global placement, scan stitching, repair and detailed placement

source flow/setup.tcl
source flow/scan.tcl
read_stage 2_pdn
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The SRAMs' clock-to-output leaves about half a nanosecond, so each read-data capture
# register is put by hand in the channel right under its A_DOUT pin, in the rows nearest the
# pin edge, and held there while the rest is placed. Legalization may then move them a little.
proc place_capture_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set captured {}
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        set facing_down [expr {[$sram getOrient] eq "R0"}]
        set flops {}
        foreach iterm [$sram getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [$iterm getBBox]
            foreach load [$net getITerms] {
                set flop [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$flop getMaster] getName]]} {
                    lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $flop]
                }
            }
        }
        # rows of the channel, nearest the pin edge first
        set rows {}
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
            if {$facing_down && [$rbox yMax] <= [$box yMin] && [$rbox yMax] > [$box yMin] - 80 * $dbu} {
                lappend rows [list [expr {-[$rbox yMin]}] $row]
            } elseif {!$facing_down && [$rbox yMin] >= [$box yMax] && [$rbox yMin] < [$box yMax] + 80 * $dbu} {
                lappend rows [list [$rbox yMin] $row]
            }
        }
        set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
        set cursors [lmap row $rows { [$row getBBox] xMin }]
        foreach entry [lsort -integer -index 0 $flops] {
            lassign $entry x flop
            set width [[$flop getMaster] getWidth]
            for {set r 0} {$r < [llength $rows]} {incr r} {
                set row [lindex $rows $r]
                set rbox [$row getBBox]
                set site [[$row getSite] getWidth]
                set want [expr {max($x - $width / 2, [lindex $cursors $r])}]
                set at [expr {[$rbox xMin] + (($want - [$rbox xMin] + $site - 1) / $site) * $site}]
                if {$at - $x < 40 * $dbu && $at + $width <= [$rbox xMax]} break
            }
            if {$r == [llength $rows]} { error "no room for [$flop getName] under [$sram getName]" }
            lset cursors $r [expr {$at + $width}]
            $flop setOrient [$row getOrient]
            $flop setLocation $at [$rbox yMin]
            $flop setPlacementStatus FIRM
            lappend captured $flop
        }
    }
    puts "place: [llength $captured] SRAM capture registers put under their pins"
    return $captured
}
set captured [place_capture_registers]

# The TAP and its reset are fenced in a strip over their pins. Left free, the BIST results
# pulled them 2 mm north, and the bypassed trst_n then missed its bound into tdo.
proc fence_tap {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    foreach name {tms tdi tdo trst_n} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    set core [$block getCoreArea]
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - 40 * $dbu}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + 40 * $dbu}]
    set y0 [$core yMin]
    set y1 [expr {$y0 + 100 * $dbu}]
    set region [odb::dbRegion_create $block tap_region]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region tap_group]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match {u_tap.*} [$inst getName]] || [string match {u_tck_reset.*} [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "place: $count TAP cells fenced in ([expr {$x0 / $dbu}] [expr {$y0 / $dbu}]) to ([expr {$x1 / $dbu}] [expr {$y1 / $dbu}])"
}
fence_tap

# first placement, which the chains follow
global_placement -timing_driven -density 0.70
foreach flop $captured { $flop setPlacementStatus PLACED }

# The channels between facing pool SRAM pin edges belong to the capture registers, write
# pipeline and BIST compare logic. Global placement pulls coder cells in after the crossbar
# cells there (up to 510 in one channel), and their nets then fill the channel's mouth, which
# global routing could not cross. Those cells go to the channel's mouth, outside the halo.
proc clear_sram_channels {master_name unit_pattern gap_limit mouth_offset} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend srams $inst }
    }
    set channels {}
    foreach lower $srams {
        foreach upper $srams {
            set a [$lower getBBox]
            set b [$upper getBBox]
            set gap [expr {[$b yMin] - [$a yMax]}]
            if {$gap <= 0 || $gap > $gap_limit * $dbu} continue
            if {[$a xMin] != [$b xMin] || [$a xMax] != [$b xMax]} continue
            lappend channels [list [$a xMin] [$a yMax] [$a xMax] [$b yMin]]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match $unit_pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $inst setLocation [expr {$x1 + round($mouth_offset * $dbu)}] $y
                incr moved
                break
            }
        }
    }
    puts "place: [llength $channels] SRAM channels, $moved coder cells moved to their mouths"
}
clear_sram_channels RM_IHPSG13_1P_256x64_c2_bm_bist {g_coder*} 100.0 25.0

# Chains in columns of 25 um. None may end on the first stage of a synchronizer.
stitch_scan_chains clk 25.0 {*.meta_q*} $flow_dir/3_place.chains

# the reset synchronizers' nets get balanced trees ahead of the repairs
source flow/reset_tree.tcl
build_reset_trees

# lockup latches, their ties and the tree buffers onto the supply nets
global_connect

# slew, load and fanout, with the buffer tree of scan_en
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Setup repair comes last. The wire-length moves of improve_placement once undid 1.2 ns of
# its gain on the datapath reset's buffers, so only legalization follows it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_stage 3_place
