013 Clock gates on the coders for the BIST load
===============================================

The project's own drop check of the BIST load failed on layout 012e at 2.25% (VDD) and 2.40%
(VSS) against 2%, after four attempts on the grid (runs 009 to 011). Its power report showed
where the load came from. At the fast corner the run drew 458 mW, of which the SRAMs took
210 mW and the flops' clock pins and the clock tree 243 mW, although a BIST run holds the whole
datapath in reset. The two coders hold 32,072 of the 36,984 flops.

The fix
-------

Each coder now sits behind a ``cg_gate`` at the top, enabled by ``not dp_hold`` and opened by
``scan_en`` for shift (commit 7eaa318; the control specification gives the timing against the
reset release). A first version also put ``test_mode`` into the enable. A reading of the changed
plan, given only the requirements, found that ``test_mode`` comes from ``tck`` and could change
inside a ``clk`` cycle at the gate's latch, so it was taken out before the layout run below.

A bench monitor of every ``clk`` edge at both coder clocks and at the BIST controller's gated
clock was written and seen to fail with the enable tied to 1, with the gate left out, with the
gate opening a clock late, and with the BIST gate's test enable inverted (mutant 26 of the
sign-off's draw). It read the design's internal signals, and the sign-off's design check fails a
bench that reaches inside the design (``bench/inside``, 19 places), so it was taken out again
(commit 4471501 and its revert). The bench therefore does not see the gates: a gate that never
closes changes only the power, which the drop check above measures.

Measured on the clock-tree database, same script and corners:

=====================  =====================  ====================
                       012e, 4_cts            013 first try, 4_cts
=====================  =====================  ====================
BIST power, fast       451 mW                 252 mW
drop VDD, at 1.25x     2.06%                  1.62%
drop VSS, at 1.25x     2.09%                  1.75%
=====================  =====================  ====================

The channels of the pool
------------------------

The first layout with the gates stopped at global route (GRT-0116): 686 nets had to leave the
pool's third channel, between banks 6 and 2, over 494 tracks. Global placement had pulled 350
cells of coder 0 (its ``quad_word`` registers and the logic behind them) into that channel after
the crossbar's cells; on 012e the fourth channel had held 510 coder cells and routed with 1,680
tracks of overflow left to the detailed router. The channels belong to the capture registers,
write pipeline and BIST compare logic, so ``flow/place.tcl`` now moves coder cells found there to
the channel's mouth before legalization (406 cells on layout 013, commit 242f1a9). Global route
then passed, and detailed routing ended with no violation.

Layout 013
----------

=====================================  ============  ============
Figure                                 012e          013
=====================================  ============  ============
ECO's own setup and hold (flow SDC)    --            +0.12, +0.11 ns
sign-off setup, worst mode, slow       +0.049 ns     +0.045 ns
sign-off hold, worst mode, fast        +0.018 ns     +0.053 ns
cell area after the ECO                5,697,947     5,687,536 um2
router violations                      0             0
BIST drop at 1.25x (VDD, VSS)          2.25, 2.40%   1.64, 1.69%
shift drop at 1.25x (VDD, VSS)         1.65% (VSS)   1.51, 1.43%
scan chains, mean hop                  16.7 um       16.8 um
=====================================  ============  ============

The BIST drop now passes at every corner (255 mW at the fast corner), worst beside the pool at
the west edge::

    fast     VDD       255.0       17.3         21.7     1.64  clkbuf_13_100_0_clk (149.0400, 971.9670)
    fast     VSS       255.0       17.9         22.3     1.69  u_coef_pool.din_q\[145\]$_DFF_P_ (101.8160, 1247.0970)
    ir drop bist: PASS

Sign-off on 013 (``--only timing,lvs``, ``--record``): LVS, parasitics, corners, slack,
electrical, sdc, constrained and exceptions passed. ``clocks`` failed on one item::

    fail port_skew/shift/slow_1p08V_125C/clk: 0.61295 ns (at most 0.6),
      u_mbist.g_bank[16].g_slope.u_bank.fail_q$_DFF_PN0_/CLK at 3.219, mean 2.606; 4 of 36874 port registers over

In shift every scan flop is a port register, and the coders' clocks now arrive through their
gates, which moved the mean; four BIST stages of the slope banks stand 13 ps outside the window.
That item is open in ``signoff/pending`` and has not been repaired. The floorplan and scan check
passed all 19 items on 013.

Function and logic groups
-------------------------

The sign-off's function and logic groups on the RTL and netlists of 013 (``--only function,logic``,
``--record``): design, size, bench, coverage, equiv, gatesim (24 items), crossings and mutants
passed, the mutants with survivors 28 and 105 only. ``structure`` failed one item::

    fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers":
      scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

The RTL ties ``scan_out`` low until the chains are stitched, and on 013 the buffer behind that tie
(``_4233_`` for ``scan_out[0]``) survives to the routed design with no load, on a net that keeps the
port's name, while ``buffer_ports`` gives the port a net of its own. The netlist then writes that
net as the port beside ``assign scan_out[0] = net80025``: two drivers. On 012e the dead buffer was
gone by the ECO and the port's net took its name. A rename of the port nets at the end of the ECO
was tried and renamed nothing, because the dead net holds the name; removing the dead buffers is
the next change. The item stands in ``signoff/pending``.

Own checks on 013
-----------------

All pass: floorplan and scan (19 items), equivalence of the routed netlist with the RTL (5,136
compare points), scan shift through all 16 chains (4,878 shift cycles), no unknown control output
after reset, hold buffers 0.73% of the cell area, and the drops above.

Not run on 013
--------------

DRC (about two hours) has not run on layout 013; it passed on 012e, and the layout has changed
since, so it is open until it runs. The placement, macros, grid, routing, antenna, power and ir
groups have not been run on 013 either, nor has the rtl check's retry finished when this was
written.
