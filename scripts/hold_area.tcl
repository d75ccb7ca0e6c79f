# Area of the hold buffers of a stage against the standard-cell area: STAGE and REPORT_DIR set

set stage $::env(STAGE)
set flow_dir $::env(FLOW_DIR)
set limit_pct [expr {[info exists ::env(HOLD_AREA_PCT)] ? $::env(HOLD_AREA_PCT) : 2.0}]
read_db $flow_dir/$stage.odb

# Hold repair names each cell it inserts hold<N>. Filler, decap and antenna cells are no
# logic, so they stay out of the standard-cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}

# buffers that the logs of this stage and the ones before it report
set stage_number [lindex [split $stage _] 0]
set logged 0
set logs {}
foreach log [lsort [glob -nocomplain $flow_dir/*.log]] {
    if {![regexp {^([0-9]+)_} [file tail $log] -> number] || $number > $stage_number} continue
    set channel [open $log]
    set text [read $channel]
    close $channel
    set count 0
    foreach {match inserted} [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text] {
        incr count $inserted
    }
    lappend logs "[file tail $log] $count"
    incr logged $count
}

set failures {}
if {$cell_area <= 0.0} {
    lappend failures "no standard cells in $stage"
}
set ratio_pct [expr {$cell_area > 0.0 ? 100.0 * $hold_area / $cell_area : 0.0}]
if {$ratio_pct > $limit_pct} {
    lappend failures "hold buffers take [format %.3f $ratio_pct]% of the cell area, over $limit_pct%"
}
if {$logged > 0 && $hold_count == 0} {
    lappend failures "the logs report $logged hold buffers, but no instance is named hold<N>"
}
if {$hold_count > $logged} {
    lappend failures "$hold_count instances are named hold<N>, but the logs report only $logged hold buffers"
}

file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/$stage.hold_area.rpt w]
foreach channel [list stdout $report] {
    puts $channel "stage $stage"
    puts $channel "cell_area_um2 [format %.1f $cell_area]"
    puts $channel "hold_area_um2 [format %.1f $hold_area]"
    puts $channel "hold_buffers $hold_count"
    puts $channel "hold_buffers_logged $logged ([join $logs {, }])"
    puts $channel "hold_masters [lsort -stride 2 $hold_masters]"
    puts $channel "hold_area_pct [format %.4f $ratio_pct] (limit $limit_pct)"
    if {$hold_count > 0 && $hold_count < $logged} {
        puts $channel "note: [expr {$logged - $hold_count}] logged hold buffers were removed by a later repair"
    }
    foreach failure $failures {
        puts $channel "FAIL: $failure"
    }
    puts $channel [expr {[llength $failures] ? "hold area: FAIL" : "hold area: PASS"}]
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
