# Buffer trees for the reset nets that leave the reset synchronizers
#
# Each datapath reset reaches about 2,000 flops spread over 3 mm and must release them within a
# core period. The repairs buffer such a net as a chain of small buffers along its sinks, 6 ns
# long or more, so the trees are built here instead. A trunk of
# large buffers runs from the synchronizer to the sinks' centre. A group wider than 400 um is
# halved along its longer side, with a large buffer at each half's centre, and a narrower one
# is split into eight with a buffer each, until a buffer drives eight pins at most. No buffer
# drives a wire longer than 500 um, so the repairs find nothing to chain.

set reset_tree_wide 400.0
set reset_tree_reach 500.0

proc reset_tree_split {sinks rounds} {
    set groups [list $sinks]
    for {set round 0} {$round < $rounds} {incr round} {
        set next {}
        foreach group $groups {
            if {[llength $group] < 2} {
                if {[llength $group]} { lappend next $group }
                continue
            }
            set axis [expr {[lindex [reset_tree_extent $group] 0] >= [lindex [reset_tree_extent $group] 1] ? 1 : 2}]
            set sorted [lsort -integer -index $axis $group]
            set half [expr {[llength $sorted] / 2}]
            lappend next [lrange $sorted 0 $half-1] [lrange $sorted $half end]
        }
        set groups $next
    }
    return $groups
}

proc reset_tree_extent {sinks} {
    set xs [lmap s $sinks { lindex $s 1 }]
    set ys [lmap s $sinks { lindex $s 2 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc reset_tree_centre {sinks} {
    set sx 0
    set sy 0
    foreach sink $sinks {
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
    }
    return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

proc reset_tree_buffer {net master x y} {
    set block [ord::get_db_block]
    set name "reset_tree_${::reset_tree_count}"
    incr ::reset_tree_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $out
}

# Repeaters every reach along the path from a driver to a point, first across, then up
proc reset_tree_wire {net from to} {
    set reach [expr {$::reset_tree_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign $from x y
    lassign $to tx ty
    while {abs($tx - $x) + abs($ty - $y) > $reach} {
        set step $reach
        set across [expr {min(abs($tx - $x), $step)}]
        set x [expr {$x + ($tx >= $x ? $across : -$across)}]
        set step [expr {$step - $across}]
        set y [expr {$y + ($ty >= $y ? min($ty - $y, $step) : -min($y - $ty, $step))}]
        set net [reset_tree_buffer $net sg13g2_buf_16 $x $y]
    }
    return $net
}

proc reset_tree_build {net at sinks} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    if {[llength $sinks] <= 8} return
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wide [expr {[tcl::mathfunc::max {*}[reset_tree_extent $sinks]] > $::reset_tree_wide * $dbu}]
    foreach group [reset_tree_split $sinks [expr {$wide ? 1 : 3}]] {
        set centre [reset_tree_centre $group]
        set master [expr {$wide ? "sg13g2_buf_16" : [llength $group] > 64 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set feed [reset_tree_wire $net $at $centre]
        set out [reset_tree_buffer $feed $master {*}$centre]
        reset_tree_build $out $centre $group
    }
}

# Sinks of a net through the buffers that placement put on it; the buffers are listed for removal
proc reset_tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            lappend ::reset_tree_removed $inst
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend sinks {*}[reset_tree_sinks $out] }
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc build_reset_trees {} {
    set ::reset_tree_count 0
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match {*u_bypass} [$inst getName]]} { lappend roots $inst }
    }
    foreach inst $roots {
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue

        # the placement's buffers come out, and every sink hangs on the synchronizer again
        set ::reset_tree_removed {}
        set sinks [reset_tree_sinks $net]
        foreach buffer $::reset_tree_removed {
            set out [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {$out ne "NULL" && $out ne $net} { odb::dbNet_destroy $out }
        }
        set before $::reset_tree_count
        lassign [$inst getLocation] x y
        reset_tree_build $net [list $x $y] $sinks
        puts "reset tree: [$net getName], [llength $sinks] pins, [llength $::reset_tree_removed] buffers removed, [expr {$::reset_tree_count - $before}] built"
    }
}
