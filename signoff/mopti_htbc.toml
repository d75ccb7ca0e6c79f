# Sign-off of mopti_htbc, with the specification's part in the locked limits file
include = "signoff/mopti_htbc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mopti_htbc.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"

# Four modes, each with its own case analysis, and func first as the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# The SRAMs' Liberty comes from the PDK. The platform's copy gives A_DOUT a capacitance limit
# of 6.4e-14 pF where 0.064 pF is meant, and is otherwise the same.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# Resets: released through reset_sync in normal operation and under BIST
[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func", "bist"]
reason = "rst_n and host_rst_n are asserted asynchronously and released through reset_sync on their own clocks"

# In test mode reset_sync passes its pin straight through, so scan controls every reset
[[crossing]]
scheme = "other"
from = ["rst_n", "host_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both stages of reset_sync so that the tester drives each reset directly"

# Single-bit levels into sync_2ff on the receiving clock
[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.request_q", "u_host_bridge.core_ack_q", "u_host_bridge.core_up_q", "u_tap.start_request_q", "u_mbist.start_seen_q", "u_mbist.running_q", "u_mbist.done_q"]
reason = "the register port's request, acknowledge and core-up levels, and the BIST start request, its acknowledge and the running and done flags, each a level that changes once per handshake"

# Data held stable while a synchronized level qualifies it
[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.command_address_q", "u_host_bridge.command_data_q", "u_host_bridge.command_write_q"]
to = ["u_host_bridge.core_address_q", "u_host_bridge.core_data_q", "u_host_bridge.core_write_q"]
reason = "the host side holds the command from its request until the acknowledge, and the core loads it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.core_rdata_q"]
to = ["u_host_bridge.host_rdata_q"]
reason = "the read data is held from the core's acknowledge until the next request, and the host side loads it behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_fail_q", "u_mbist.result_first_q", "u_mbist.result_map_q"]
to = ["u_tap.dr_shift_q"]
reason = "the BIST results load once, with done, and hold until the next run ends, and the TAP captures them behind the synchronized done"

# In shift and capture the tester drives rst_n straight to the flops, timed against clk with the
# scan pins' share outside
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

# Scan and its lockup latches are added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are put in after synthesis, and scan_en is low in normal operation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clock domains of a scan chain"

[[allow]]
what = "constant_output"
names = ["dec_data[40]", "dec_data[41]", "dec_data[42]", "dec_data[43]", "dec_data[44]", "dec_data[45]",
    "dec_data[46]", "dec_data[47]", "dec_data[48]", "dec_data[49]", "dec_data[50]", "dec_data[51]",
    "dec_data[52]", "dec_data[53]", "dec_data[54]", "dec_data[55]", "dec_data[56]", "dec_data[57]",
    "dec_data[58]", "dec_data[59]", "dec_data[60]", "dec_data[61]", "dec_data[62]", "dec_data[63]"]
reason = "bits 63 to 40 of a decision are reserved and driven to zero by the decision format"

[[allow]]
what = "unread_input"
names = ["coef_desc[36]", "coef_desc[37]", "coef_desc[38]", "coef_desc[39]"]
reason = "bits 39 to 36 of the code-block descriptor are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["host_addr[0]", "host_addr[1]"]
reason = "registers are 32-bit words, so the two low bits of the byte address are ignored"

[[allow]]
what = "unread_input"
names = ["host_wdata[5]", "host_wdata[6]", "host_wdata[7]", "host_wdata[8]", "host_wdata[9]",
    "host_wdata[10]", "host_wdata[11]", "host_wdata[12]", "host_wdata[13]", "host_wdata[14]",
    "host_wdata[15]", "host_wdata[16]", "host_wdata[17]", "host_wdata[18]", "host_wdata[19]",
    "host_wdata[20]", "host_wdata[21]", "host_wdata[22]", "host_wdata[23]", "host_wdata[24]",
    "host_wdata[25]", "host_wdata[26]", "host_wdata[27]", "host_wdata[28]", "host_wdata[29]",
    "host_wdata[30]", "host_wdata[31]"]
reason = "no writable register field lies above bit 4 (CTRL, ITER_LIMIT, EVENTS); STALL_CYCLES clears on any write whatever the data"

# Five TopMetal1 taps a rail at (P, H/4), (3W/4, H/4), (W/2, H/2), (P, 3H/4) and (3W/4, 3H/4), where P
# is the middle of the pool, each VSS tap on the strap beside its VDD one, as flow/pdn.tcl writes
# them to build/flow/2_pdn.taps
[power]
mode = "func"
sources.VDD = [["TopMetal1", 480.16, 570.38], ["TopMetal1", 2780.16, 570.38], ["TopMetal1", 1780.16, 1140.77], ["TopMetal1", 480.16, 1711.15], ["TopMetal1", 2780.16, 1711.15]]
sources.VSS = [["TopMetal1", 460.16, 570.38], ["TopMetal1", 2760.16, 570.38], ["TopMetal1", 1760.16, 1140.77], ["TopMetal1", 460.16, 1711.15], ["TopMetal1", 2760.16, 1711.15]]

# Bugs of the second review of the plan, planted one at a time; the bench must fail on each
[[fault]]
name = "tag_window_zero"
patch = "tests/cases/faults/tag_window_zero.patch"
fails = "bench"

[[fault]]
name = "tag_plane_zero"
patch = "tests/cases/faults/tag_plane_zero.patch"
fails = "bench"

[[fault]]
name = "read_during_stall"
patch = "tests/cases/faults/read_during_stall.patch"
fails = "bench"

[[fault]]
name = "host_ack_reset_clear"
patch = "tests/cases/faults/host_ack_reset_clear.patch"
fails = "bench"

# Bugs of the first review, planted the same way
[[fault]]
name = "bist_without_hold"
patch = "tests/cases/faults/bist_without_hold.patch"
fails = "bench"

# The bench's host drops host_req after each acknowledge, so the unit test, whose host lingers, shows this one
[[fault]]
name = "host_ack_held_in_reset"
patch = "tests/cases/faults/host_ack_held_in_reset.patch"
command = "bash tests/unit/control/run.sh"
says = "host_ack high at"
