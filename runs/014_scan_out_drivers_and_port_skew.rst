014 Dead scan_out drivers and the shift port skew
=================================================

Layout 013 left two sign-off misses after the coders' clock gates: ``structure`` found two
drivers on every ``scan_out`` port, and ``clocks`` found four slope-bank BIST stages 0.613 ns
after the mean clock arrival in shift, against 0.6 ns. Both were fixed in the flow (commit
e0dc21a); the RTL is unchanged.

Two drivers on scan_out
-----------------------

The RTL ties ``scan_out`` low until the chains are stitched, and synthesis drives each port
through its own buffer from one shared tie net. The stitching connected the port to the chain's
last flop but removed the old driver only when it was a tie cell, so the buffer and its net,
which kept the port's name, stayed with no load. The port buffer put in by the ECO then gave the
port another net, and the netlist wrote both. The stitching now removes a dead driver and walks
up while the removed buffer's input net is left without a load::

    scan: dead _4233_ (sg13g2_buf_1) on scan_out[0] removed
    scan: dead rebuffer6 (sg13g2_buf_2) on net6 removed
    scan: 36975 flops in 16 chains of 2310 to 2311, 3 lockups, mean hop 16.9 um

Sixteen buffers and three rebuffers went. ``structure`` passes on 014.

The late BIST stages
--------------------

On 013 the four ``fail_q`` stages of slope banks 10, 15, 16 and 19 were placed together near
(1778, 1096) um, below the slope tables, and the tree behind the BIST controller's clock gate
drove their leaf from a buffer in the channel between the table rows, 580 um away. That wire took
0.41 ns at the slow corner in the flow's extraction, and the leaf's slow input slew added more.
The existing clock ECO did not see it, because it walked only the free branches of ``clk`` and
stopped at the clock gates.

The ECO now walks the gated branches too, and puts a repeater at the middle of any leaf input
wire over 0.25 ns, moved off an SRAM. On layout 014 no leaf needed one. The four stages sit where
they did, and their leaf (now an ``sg13g2_buf_2``, where 013 had an ``sg13g2_buf_16`` with its
larger input load) is again driven from the channel 570 um away, but that wire takes 0.20 ns and
the stages are clocked at 2.61 ns, 0.17 ns after the mean, in the flow's view. The tree came out
differently with the changed netlist, so the fix of 013's miss was not exercised, and the repeater
has not yet acted on a layout.

Layout 014
----------

=====================================  ===============  ===============
Figure                                 013              014
=====================================  ===============  ===============
overflow left by the incremental       1,262 tracks     71 tracks
reroute at global route
router violations, route and ECO       0, 0             0, 0
ECO's own setup and hold (flow SDC)    +0.12, +0.11 ns  +0.01, +0.11 ns
cell area after the ECO                5,687,536 um2    5,682,414 um2
sign-off setup, worst mode, slow       +0.045 ns        +0.007 ns
sign-off hold, worst mode, fast        +0.053 ns        +0.090 ns
sign-off port skew (shift, slow)       0.613 ns         0.487 ns
BIST drop at 1.25x (VDD, VSS)          1.64, 1.69%      1.69, 1.98%
shift drop at 1.25x (VDD, VSS)         1.51, 1.43%      1.42% (VDD)
hold-buffer area                       0.73%            1.13%
scan chains, mean hop                  16.8 um          16.7 um
=====================================  ===============  ===============

The setup margin fell to 7 ps in func, capture and bist at the slow corner, and the BIST drop on
VSS to 1.98% against 2%, worst at a clock buffer beside the pool at the west edge::

    fast     VSS       255.0       20.9         26.1     1.98  clkbuf_8_8_0_clk (103.9200, 1534.2900)

Both pass, with little to spare.

Sign-off on 014
---------------

Run in groups, each on its own (``--only``), the physical group with ``--record``:

* ``timing,lvs``: parasitics, electrical, corners, slack, lvs, exceptions, constrained and sdc
  passed, and ``clocks`` passed all 44 of its own items. Its one failure was the pending row of
  the port skew, which no longer fails (``nothing fails under the pending row``), so the row was
  removed.
* ``function,logic``: design, bench, size, coverage, equiv, gatesim, crossings and mutants
  (survivors 28 and 105) passed. ``structure`` failed only on the pending row of the drivers,
  which no longer fails, and the row was removed. ``rtl`` gave the same 344 registers as before,
  which stay open as the tool's.
* ``placement,macros,grid,routing,antenna,power,ir``: all passed, with 364.7 mW for the func
  workload and the static drop of that load within its limit.
* ``project,bench``: lock, bench and record passed; ``goals`` is open on the throughput goal
  only (7.18 samples per cycle at two coders).

Excerpts of the group reports::

    PASS  slack        84 of 84 items passed, 1338 s
    PASS  lvs          11 of 11 items passed, 1964 s
    FAIL  clocks       44 of 45 items passed, 2912 s
            fail pending/port_skew/shift/slow_1p08V_125C/clk: nothing fails under the pending row ...: remove the row
    figures: period_ns=6.4 setup_slack_ns=0.007451 hold_slack_ns=0.090102 timed_endpoints=3.6252e+05 ...
    FAIL  structure    7 of 8 items passed, 92 s
            fail pending/drivers: nothing fails under the pending row mopti_htbc:structure:drivers: remove the row
    PASS  mutants      2 of 2 items passed, 581 s
    PASS  routing      6 of 6 items passed, 1303 s
    PASS  ir           2 of 2 items passed, 1194 s
    figures: die_area_um2=8.3201e+06 core_area_um2=8.0699e+06 cell_area_um2=4.0868e+06 wire_length_um=1.3368e+07 power_mw=364.66

The timing and function groups were run without ``--record``, and their figures were written into
``runs/signoff.csv`` from their reports. DRC was started last, on its own, and passed in 2 h 33 min::

    PASS  drc          3 of 3 items passed, 9173 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    ERROR record       0 of 1 items passed, 0 s
            error run: the checks that ran gave no figure

The ``record`` error comes from asking a DRC-only run to record figures, which it has none of.

Gate simulation and the bench of run tap
----------------------------------------

The function group was run again with the bench of commit 088c375, whose run ``tap`` raises
``scan_en`` with SCAN loaded. ``gatesim`` failed that run on the routed netlist from every start::

    FAIL  gatesim      23 of 24 items passed, 722 s
            fail final/test=tap,...: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ...
            u_coef_pool.g_bank[7].u_sram.u_macro.core: read and write in the same cycle at address 253

On a netlist ``scan_en`` shifts the chains, so the block's outputs and SRAM accesses mean nothing
until the resets that follow SCAN. The bench now holds a test phase over that span (commit
a156eff), and ``gatesim`` then passed all 24 items on the netlists of 014. With that bench, design, bench,
coverage and mutants passed again (survivors 28 and 105; the unit bench of the distortion unit
fails on 105).

Own checks on 014
-----------------

All pass: floorplan and scan (19 items), equivalence of the routed netlist with the RTL (5,136
compare points), scan shift through all 16 chains (4,878 cycles), the reset check from an unknown
state, hold buffers at 1.13% of the cell area, and the drops above.
