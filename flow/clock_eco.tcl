# Clock tree ECO on the routed, extracted database, sourced by the timing ECO.
#
# The SRAM rows block Metal1 to Metal4, and Metal5 runs across them, so a clock wire from one
# slope channel to the other goes round a row of SRAMs. Two such wires took 0.22 and 0.35 ns at
# the slow corner, and the registers below them clocked up to 0.85 ns after the mean, against
# sign-off's port skew limits of 0.5 (func) and 0.6 ns (shift, where every flop is a port
# register). A branch behind a long wire is moved to a nearby buffer of the same tree that
# switches about when its old driver does, and the buffers above late registers are upsized.

# Buffers of one clock's tree, as a dict: name -> {parent, level}, found from the clock port.
proc clock_tree_buffers {clock_port} {
    set block [ord::get_db_block]
    set tree {}
    set front [list [list [[$block findBTerm $clock_port] getNet] "" 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net parent level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
                set name [$inst getName]
                if {[dict exists $tree $name]} continue
                dict set tree $name [list $parent $level]
                lappend next [list [[$inst findITerm X] getNet] $name [expr {$level + 1}]]
            }
        }
        set front $next
    }
    return $tree
}

proc pin_arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $value]} { error "no arrival at $pin_name" }
    return $value
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whether the box spanned by two points meets an SRAM
proc crosses_macro {a b} {
    if {![info exists ::clock_eco_macro_boxes]} {
        set ::clock_eco_macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend ::clock_eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lassign $a ax ay
    lassign $b bx by
    set x0 [expr {min($ax, $bx)}]
    set x1 [expr {max($ax, $bx)}]
    set y0 [expr {min($ay, $by)}]
    set y1 [expr {max($ay, $by)}]
    foreach box $::clock_eco_macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { return 1 }
    }
    return 0
}

# Mean clock arrival of the clock's registers at the slow corner
proc register_clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    if {$count == 0} { error "no register of $clock has a clock arrival" }
    return [expr {$sum / $count}]
}

# Move each leaf whose input wire takes more than wire_limit to a register buffer of the same
# tree that switches from 0.02 ns after its driver to 0.1 ns before it (or, for a leaf later
# than the mean by more than 0.4 ns, up to that lateness less 0.3 ns), lies at most half as far,
# drives at most max_fanout - 1 pins, and reaches it without crossing an SRAM.
proc reconnect_long_branches {clock clock_port wire_limit max_fanout} {
    set block [ord::get_db_block]
    set mean [register_clock_mean $clock]
    set dbu [$block getDbUnitsPerMicron]
    set tree [clock_tree_buffers $clock_port]
    set arrival {}
    dict for {name entry} $tree { dict set arrival $name [pin_arrival $name/X] }
    set moved 0
    dict for {name entry} $tree {
        lassign $entry parent level
        # Leaves only: a leaf clocks at most eight registers, while moving a branch higher up
        # moved hundreds, and one such move took 0.4 ns from a setup path that the late
        # capture had helped. The SRAM clock buffers stay ahead of the registers on purpose.
        if {$parent eq "" || ![string match clkbuf_leaf_* $name]} continue
        set wire [expr {[pin_arrival $name/A] - [dict get $arrival $parent]}]
        if {$wire <= $wire_limit} continue
        set inst [$block findInst $name]
        set here [inst_xy $inst]
        set old_distance [expr {abs([lindex $here 0] - [lindex [inst_xy [$block findInst $parent]] 0]) +
            abs([lindex $here 1] - [lindex [inst_xy [$block findInst $parent]] 1])}]
        # a late leaf may take a driver up to its lateness less 0.3 ns earlier
        set late [expr {[dict get $arrival $name] - $mean}]
        set window [expr {max(0.1, $late - 0.3)}]
        set best ""
        set best_score 1e9
        dict for {other other_entry} $tree {
            # register buffers only, switching about when the old driver does, so that the
            # branch gains the wire and no more
            if {$other eq $name || $other eq $parent || ![string match clkbuf_* $other]} continue
            set lead [expr {[dict get $arrival $parent] - [dict get $arrival $other]}]
            if {$lead < -0.02 || $lead > $window} continue
            # not below the moved branch
            set up $other
            while {$up ne "" && $up ne $name} { set up [lindex [dict get $tree $up] 0] }
            if {$up eq $name} continue
            set other_inst [$block findInst $other]
            set out [[$other_inst findITerm X] getNet]
            if {[llength [$out getITerms]] - 1 >= $max_fanout} continue
            set there [inst_xy $other_inst]
            set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
            if {$distance > $old_distance / 2} continue
            if {[crosses_macro $here $there]} continue
            # about 0.3 ns a millimetre of clock wire at the slow corner
            set score [expr {[dict get $arrival $other] + 0.3e-3 * $distance / $dbu}]
            if {$score < $best_score} {
                set best $other
                set best_score $score
            }
        }
        if {$best eq ""} {
            puts "clock eco: $name has a [format %.3f $wire] ns input wire and no nearer driver"
            continue
        }
        set pin [$inst findITerm A]
        $pin disconnect
        $pin connect [[[$block findInst $best] findITerm X] getNet]
        puts "clock eco: $name moved from $parent to $best (input wire [format %.3f $wire] ns,\
            [format %.0f [expr {$old_distance / $dbu}]] um to [format %.0f [expr {abs([lindex $here 0] -\
            [lindex [inst_xy [$block findInst $best]] 0]) / $dbu + abs([lindex $here 1] -\
            [lindex [inst_xy [$block findInst $best]] 1]) / $dbu}]] um)"
        incr moved
    }
    puts "clock eco: $moved branches of $clock_port moved"
}

# Upsize the buffers that clock late registers: every buffer above a register later than the
# mean by more than late_margin goes to the largest buffer, and its leaf to the next size.
proc upsize_late_branches {clock clock_port late_margin} {
    set block [ord::get_db_block]
    set tree [clock_tree_buffers $clock_port]
    set limit [expr {[register_clock_mean $clock] + $late_margin}]
    set leaves {}
    set above {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || $value <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { error "clock pin [get_full_name $pin] not found in the database" }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [[$driver getInst] getName]
        if {![dict exists $tree $leaf]} continue
        dict set leaves $leaf 1
        set up [lindex [dict get $tree $leaf] 0]
        while {$up ne ""} {
            dict set above $up 1
            set up [lindex [dict get $tree $up] 0]
        }
    }
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    foreach {group target} [list [dict keys $above] sg13g2_buf_16 [dict keys $leaves] next] {
        foreach name $group {
            if {$target eq "next" && [dict exists $above $name]} continue
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set index [lsearch $sizes $master]
            if {$index < 0} continue
            set new [expr {$target eq "next" ? [lindex $sizes [expr {min($index + 1, 4)}]] : $target}]
            if {[lsearch $sizes $new] <= $index} continue
            replace_cell $name $new
            incr resized
        }
    }
    puts "clock eco: [dict size $leaves] late leaves of $clock after [format %.3f $limit] ns,\
        [dict size $above] buffers above them, $resized buffers upsized"
}

# Mean, latest and earliest register clock arrival of a clock at the slow corner
proc report_register_clock_spread {clock} {
    set mean [register_clock_mean $clock]
    set latest -1e9
    set earliest 1e9
    set over 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} continue
        set latest [expr {max($latest, $value)}]
        set earliest [expr {min($earliest, $value)}]
        if {$value > $mean + 0.5} { incr over }
    }
    puts "clock eco: $clock registers clocked at [format %.3f $mean] ns on average, latest\
        [format %+.3f [expr {$latest - $mean}]], earliest [format %+.3f [expr {$earliest - $mean}]], $over over +0.5 ns"
}

# Buffers of a clock's whole network, clock gates' branches included, as a dict:
# name -> parent (a buffer or a clock gate, or "" at the port).
proc clock_network_buffers {clock_port} {
    set block [ord::get_db_block]
    set tree {}
    set front [list [list [[$block findBTerm $clock_port] getNet] ""]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net parent
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match {sg13g2_buf_*} $master]} {
                    set out X
                } elseif {[string match {sg13g2_*lgcp_*} $master] && $pin eq "CLK"} {
                    set out GCLK
                } else {
                    continue
                }
                set name [$inst getName]
                if {[dict exists $tree $name]} continue
                dict set tree $name $parent
                lappend next [list [[$inst findITerm $out] getNet] $name]
            }
        }
        set front $next
    }
    return $tree
}

# A leaf that sits far from every buffer of its own branch (a clock gate's branch may span the
# die with few registers in a corner) is driven over a long wire, which also slows the leaf by
# its input slew. Four slope-bank BIST registers were clocked 0.61 ns after the mean so on
# layout 013, against the shift port skew limit of 0.6 ns, the nearest buffer of their gated
# branch standing 580 um away. A repeater at the middle of each such wire, moved off any SRAM,
# splits it in two.
proc repeat_long_leaf_wires {clock_port wire_limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tree [clock_network_buffers $clock_port]
    set repeated 0
    dict for {name parent} $tree {
        if {$parent eq "" || ![string match clkbuf_leaf_* $name]} continue
        set parent_inst [$block findInst $parent]
        set out [expr {[string match {*lgcp*} [[$parent_inst getMaster] getName]] ? "GCLK" : "X"}]
        set wire [expr {[pin_arrival $name/A] - [pin_arrival $parent/$out]}]
        if {$wire <= $wire_limit} continue
        lassign [inst_xy [$block findInst $name]] x0 y0
        lassign [inst_xy $parent_inst] x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        crosses_macro [list $x $y] [list $x $y]
        foreach box $::clock_eco_macro_boxes {
            lassign $box mx0 my0 mx1 my1
            if {$x <= $mx0 || $x >= $mx1 || $y <= $my0 || $y >= $my1} continue
            # to the nearest edge of the SRAM, 5 um out
            set margin [expr {5 * $dbu}]
            set moves [list [list [expr {$mx0 - $margin}] $y] [list [expr {$mx1 + $margin}] $y] \
                [list $x [expr {$my0 - $margin}]] [list $x [expr {$my1 + $margin}]]]
            set best ""
            set best_distance Inf
            foreach move $moves {
                set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
                if {$distance < $best_distance} { set best $move; set best_distance $distance }
            }
            lassign $best x y
        }
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkrep_$name -net_name clkrep_net
        puts "clock eco: $name driven over a [format %.3f $wire] ns wire from $parent, repeater at\
            [format %.0f [expr {double($x) / $dbu}]] [format %.0f [expr {double($y) / $dbu}]] um"
        incr repeated
    }
    puts "clock eco: $repeated long leaf wires of $clock_port repeated"
}
