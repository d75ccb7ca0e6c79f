# Scan insertion by odb: flop swap after the floorplan, chains stitched by location after
# the first global placement

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_count 16
# lockup latch by the capturing edge, gated by the launching flop's clock pin
set lockup_masters {same sg13g2_dllrq_1 other sg13g2_dlhrq_1}

proc plain_name {object} { string map {\\ {}} [$object getName] }

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# odb swaps masters only between cells of the same pins, so each flop is made anew under its
# own name with its connections carried over.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    set placed [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block $master $name]
    foreach {term net} $links { [$twin findITerm $term] connect $net }
    if {$placed ni {NONE UNPLACED}} {
        $twin setOrient $orient
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    return $twin
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Every flop but those matched by keep_plain becomes its scan twin with SCE on scan_en.
# SCD stays open until the chains are stitched.
proc swap_scan_flops {keep_plain} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} continue
        if {[matches_any [plain_name $inst] $keep_plain]} {
            incr kept
            continue
        }
        set twin [replace_master $inst [$db findMaster [dict get $::scan_twins $plain]]]
        [$twin findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, $kept kept plain"
    return $swapped
}

# The clock port and edge behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set edge rise
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $edge] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_buf* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_*gcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list unknown $edge]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Snake over columns of the given width, up the even columns and down the odd ones
proc snake_order {entries width} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst domain x y
        set column [expr {int(floor($x / $width))}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $entry]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc hop {a b} {
    expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}
}

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[plain_name $inst]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan_out low, and synthesis drives the port through a buffer from a shared
# tie net. Once the port is taken off, that buffer and its net are dead but keep the port's
# name, and the routed netlist then showed two drivers on the port (layout 013). A net with
# no port and no load is removed with its tie or buffer driver, and so on up while the input
# net of a removed buffer is left with no load.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        if {[llength $iterms] > 1} return
        if {[llength $iterms] == 0} { odb::dbNet_destroy $net; return }
        set driver [lindex $iterms 0]
        if {![$driver isOutputSignal]} return
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} return
        set upstream NULL
        if {[string match sg13g2_buf_* $master]} { set upstream [[$inst findITerm A] getNet] }
        puts "scan: dead [$inst getName] ($master) on [$net getName] removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc place_beside {inst near} {
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Every change of clock in a chain gets a latch, gated by the launching flop's own clock pin,
# on which the flop launches at the rising edge. Into a flop of the same edge the latch opens in
# the low phase, and into one of the other edge in the high phase, so that either hop keeps half
# a period of setup and of hold whatever the skew between the trees. The latch's reset is tied off.
proc lockup_needed {from to} {
    return [expr {[lindex $from 1 0] ne [lindex $to 1 0]}]
}

proc insert_lockup {from to name edges} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [dict get $::lockup_masters $edges]
    set latch [odb::dbInst_create $block [$db findMaster $master] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set high [new_net "${name}_reset_b"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [output_net $from]
    set gate [expr {$edges eq "same" ? "GATE_N" : "GATE"}]
    [$latch findITerm $gate] connect [[$from findITerm CLK] getNet]
    set out [new_net "${name}_q"]
    [$latch findITerm Q] connect $out
    [$to findITerm SCD] connect $out
    place_beside $latch $from
    place_beside $tie $from
}

# Shift cycles from scan_in to scan_out. A falling edge comes half a cycle after a rising one,
# so a bit crosses from a rising-edge cell into a falling-edge one within the cycle, and a
# latch between cells of one edge passes it half a cycle after the launch.
proc shift_cycles {chain} {
    set time ""
    foreach entry $chain {
        lassign [lindex $entry 1] clock edge
        set offset [expr {$edge eq "fall" ? 0.5 : 0.0}]
        if {$time eq ""} {
            set time $offset
        } else {
            set ready [expr {$time + ($clock ne $previous_clock && $edge eq $previous_edge ? 0.5 : 0.0)}]
            set time [expr {$ready >= $offset ? $offset + int($ready - $offset) + 1 : $offset}]
        }
        set previous_clock $clock
        set previous_edge $edge
    }
    return [expr {int($time) + 1}]
}

# Stitch every scan flop into the chains. Core flops snake over the die from west to east,
# and the host and TAP flops join as one block where the snake passes nearest to them. The
# order is cut into equal chains whose ends are core flops other than a synchronizer's first
# stage.
proc stitch_scan_chains {core_clock column_width avoid_end chain_file} {
    set block [ord::get_db_block]
    set scan_masters [dict values $::scan_twins]
    set core {}
    set other {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set domain [clock_root [$inst findITerm CLK]]
        lassign [inst_centre $inst] x y
        set entry [list $inst $domain $x $y]
        if {[lindex $domain 0] eq $core_clock && [lindex $domain 1] eq "rise"} {
            lappend core $entry
        } else {
            lappend other $entry
        }
    }
    set order [snake_order $core $column_width]

    # ideal chain ends, then the host and TAP block where the snake passes nearest, moved on
    # until no end falls inside it or on the core flop just before it
    set total [expr {[llength $order] + [llength $other]}]
    set count $::scan_chain_count
    set ends {}
    for {set k 1} {$k < $count} {incr k} { lappend ends [expr {($k * $total) / $count - 1}] }
    if {[llength $other]} {
        set other [lsort -index 1 [snake_order $other $column_width]]
        set sx 0.0
        set sy 0.0
        foreach entry $other {
            set sx [expr {$sx + [lindex $entry 2]}]
            set sy [expr {$sy + [lindex $entry 3]}]
        }
        set centre [list {} {} [expr {$sx / [llength $other]}] [expr {$sy / [llength $other]}]]
        set at 0
        set nearest Inf
        for {set i 0} {$i < [llength $order]} {incr i} {
            set distance [hop [lindex $order $i] $centre]
            if {$distance < $nearest} { set nearest $distance; set at $i }
        }
        set size [llength $other]
        foreach end $ends {
            if {$end >= $at && $end <= $at + $size} { set at [expr {$end + 1}] }
        }
        set order [linsert $order [expr {$at + 1}] {*}$other]
    }

    # A lockup latch loads the flop before it outside scan too, so no change of domain may
    # follow a synchronizer's first stage: the nearest earlier flop of the same domain that is
    # no first stage moves to the end of the run.
    for {set i 1} {$i < [llength $order] - 1} {incr i} {
        set here [lindex $order $i]
        if {[lindex $here 1 0] eq [lindex $order $i+1 1 0]} continue
        if {![matches_any [plain_name [lindex $here 0]] $avoid_end]} continue
        for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
            set candidate [lindex $order $j]
            if {[lindex $candidate 1] ne [lindex $here 1]} { set j -1; break }
            if {![matches_any [plain_name [lindex $candidate 0]] $avoid_end]} break
        }
        if {$j < 0} {
            error "scan: no flop to trade places with [plain_name [lindex $here 0]]"
        }
        set order [linsert [lreplace $order $j $j] $i $candidate]
    }

    # an end that falls on a synchronizer's first stage moves back a flop or two
    set adjusted {}
    foreach end $ends {
        while {[matches_any [plain_name [lindex $order $end 0]] $avoid_end]} { incr end -1 }
        lappend adjusted $end
    }
    set ends [concat $adjusted [expr {$total - 1}]]

    set channel [open $chain_file w]
    puts $channel "# Scan chains of mopti_htbc, written by flow/scan.tcl: chain, cells, lockups and shift cycles, then the cells from scan_in to scan_out"
    set start 0
    set lockups 0
    set hops 0.0
    set hop_count 0
    set lengths {}
    for {set k 0} {$k < $count} {incr k} {
        set end [lindex $ends $k]
        set chain [lrange $order $start $end]
        set start [expr {$end + 1}]
        [[lindex $chain 0 0] findITerm SCD] connect [port_net "scan_in\[$k\]"]
        set chain_lockups 0
        for {set i 1} {$i < [llength $chain]} {incr i} {
            set from [lindex $chain $i-1]
            set to [lindex $chain $i]
            set hops [expr {$hops + [hop $from $to]}]
            incr hop_count
            if {[lockup_needed $from $to]} {
                set edges [expr {[lindex $from 1 1] eq [lindex $to 1 1] ? "same" : "other"}]
                insert_lockup [lindex $from 0] [lindex $to 0] "scan_lockup_${k}_$chain_lockups" $edges
                incr chain_lockups
            } else {
                [[lindex $to 0] findITerm SCD] connect [output_net [lindex $from 0]]
            }
        }
        set out [$block findBTerm "scan_out\[$k\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect [output_net [lindex $chain end 0]]
        if {$tied ne "NULL"} { remove_dead_driver $tied }
        incr lockups $chain_lockups
        lappend lengths [llength $chain]
        puts $channel "chain $k [llength $chain] $chain_lockups [shift_cycles $chain]"
        foreach entry $chain { puts $channel "  [plain_name [lindex $entry 0]] [join [lindex $entry 1] :]" }
    }
    close $channel
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts [format "scan: %d flops in %d chains of %d to %d, %d lockups, mean hop %.1f um" \
        $total $count $shortest $longest $lockups [expr {$hops / max(1, $hop_count)}]]
}
