# Buffer trees for the reset nets that leave the reset synchronizers
#
# Each datapath reset reaches about 2,000 flops spread over 3 mm. The repairs buffer such a net
# as a chain along its sinks, 6 ns long, so the trees are built here instead: the sinks are split
# into eight groups by halving along the longer side three times, each group gets a buffer at
# its centre, and the groups are split again until each buffer drives eight pins at most.

proc reset_tree_split {sinks} {
    set groups [list $sinks]
    for {set round 0} {$round < 3} {incr round} {
        set next {}
        foreach group $groups {
            if {[llength $group] < 2} {
                if {[llength $group]} { lappend next $group }
                continue
            }
            set xs [lmap s $group { lindex $s 1 }]
            set ys [lmap s $group { lindex $s 2 }]
            set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$wide >= $tall ? 1 : 2}]
            set sorted [lsort -integer -index $axis $group]
            set half [expr {[llength $sorted] / 2}]
            lappend next [lrange $sorted 0 $half-1] [lrange $sorted $half end]
        }
        set groups $next
    }
    return $groups
}

proc reset_tree_build {net sinks depth} {
    if {[llength $sinks] <= 8} return
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {[llength $sinks] <= 64 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    foreach group [reset_tree_split $sinks] {
        set sx 0
        set sy 0
        foreach sink $group {
            incr sx [lindex $sink 1]
            incr sy [lindex $sink 2]
        }
        set x [expr {$sx / [llength $group]}]
        set y [expr {$sy / [llength $group]}]
        set name "reset_tree_${::reset_tree_count}"
        incr ::reset_tree_count
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $out
        }
        reset_tree_build $out $group [expr {$depth + 1}]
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
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }

        set before $::reset_tree_count
        reset_tree_build $net $sinks 0
        puts "reset tree: [$net getName], [llength $sinks] pins, [llength $::reset_tree_removed] buffers removed, [expr {$::reset_tree_count - $before}] built"
    }
}
