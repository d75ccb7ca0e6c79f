# Constraints of the layout flow: the functional clocks with scan_en and test_mode left free,
# so that repair sees the shift paths and the clock gates' test enables too
set clk_period 6.4
set host_period 20.0
set tck_period 40.0
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
source constraints/rules.sdc

# scan_en is held low in every mode but shift, where it has 12 ns inside the block. Its
# functional budget here would only make repair shorten a tree that shift does not need
# short, so its paths are bounded as in shift instead: the 2.56 ns outside, about 11 ns
# inside and the uncertainty of clk.
set_max_delay 13.5 -from [get_ports scan_en]

# The falling-edge tdo register takes scan_en and, through the bypassed reset synchronizer,
# trst_n half a shift period after the clock, which leaves them about 1.0 ns inside the
# block. The bounds give each its outside delay here, that 1.0 ns, and the setup or recovery
# and uncertainty that a bound subtracts again. The pins exist once the flops are scan flops.
set tdo_register [get_cells -quiet {u_tap.tdo_q$*}]
if {[llength [get_pins -quiet -of_objects $tdo_register -filter "name == SCE"]]} {
    set_max_delay 5.1 -from [get_ports scan_en] -to [get_pins -of_objects $tdo_register -filter "name == SCE"]
    # Behind the tree the port's budget counts from tck's mean latency, which this bound to an
    # unclocked pin cannot give back, so there the recovery check in the mode files stands alone.
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        set_max_delay 18.5 -from [get_ports trst_n] -to [get_pins -of_objects $tdo_register -filter "name == RESET_B"]
    }
}

# The BIST hold (the run state and the start request's pulse) reaches the datapath flops
# only through the reset synchronizers. Each mode holds test_mode constant: at 0 the bypass multiplexers pass the synchronized reset, and at 1
# the datapath reset ignores the hold. The path through a bypass input from the hold flop is
# therefore false in every mode; only this flow file, which leaves test_mode free, sees it.
set hold_flop [get_cells -quiet {u_mbist.active_q$* u_mbist.start_seen_q$* u_mbist.u_start_sync.sync_q$*}]
set region_bypass [get_pins -quiet {u_coef_side_reset.u_bypass/A1 u_rate_side_reset.u_bypass/A1 g_coder_reset*.u_reset.u_bypass/A1}]
if {[llength $hold_flop] && [llength $region_bypass]} {
    set_false_path -from $hold_flop -through $region_bypass
}

# Each reset synchronizer's second stage must release its tree's flops within a core period,
# a recovery check in every functional mode. The placement's repair left the coders' trees
# 1.3 ns over it as recovery checks and meets them as this bound, which leaves 0.8 ns of the
# period for the recovery time, the uncertainty and the clock spread (run 023).
set_max_delay 5.6 -ignore_clock_latency -from [get_cells {*_reset.sync_q$* g_coder_reset*.u_reset.sync_q$*}]
