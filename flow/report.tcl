# Timing of a stage's database in one mode, setup at the slow corner and hold at the fast: STAGE, MODE and REPORT_DIR set

source flow/setup.tcl
read_stage $::env(STAGE)
set stage_number [string index $::env(STAGE) 0]

# Behind the tree the port budgets follow the clocks' mean arrival, so on a routed stage the
# extracted wires are read before the constraints that pick the register at the mean
if {$stage_number >= 4} { set ::clock_tree_built 1 }
if {$stage_number >= 6} {
    read_extracted_parasitics $::env(REPORT_DIR)/$::env(STAGE).$::env(MODE).spef
}
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl
if {$stage_number >= 4} { set_propagated_clock [all_clocks] }

if {$stage_number == 5} {
    estimate_parasitics -global_routing
} elseif {$stage_number < 5} {
    estimate_parasitics -placement
}

set out $::env(REPORT_DIR)/$::env(STAGE).$::env(MODE)
report_checks -corner slow -path_delay max -group_path_count 300 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $out.setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.drv.rpt

set summary [open $out.summary w]
puts $summary "mode $::env(MODE)"
puts $summary "setup_wns_ns [format %.3f [worst_slack -max -corner slow]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_ns [format %.3f [worst_slack -min -corner fast]]"
close $summary
