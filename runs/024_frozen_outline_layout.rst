024 Layout in the frozen outline
================================

Layout 023 had left four things open: the outline had been derived again for the mended RTL, the
project's static drop of the shift and BIST loads was over 2%, the scan hop from the host flops into
the falling-edge ``tdo`` register had no lockup latch, and the hand-off check of the slow Liberty
view failed. This run keeps the RTL of commit 658da46 and the flow of commit dd440cc, with the
changes below, and takes it to a routed, repaired GDS at eight threads (``make gds THREADS=8``,
14 minutes), with no router violation after routing and after both ECO stages.

Outline
-------

The floorplan builds the 3,646.72 x 2,281.54 um outline fixed at RTL freeze again, and only
reports the die that 62% would need (3,787.84 x 2,368.48 um). The starting utilization is 68.52%
(4,148,611 um2 of cells over 6,054,590 um2 of free core), listed in ``signoff/pending`` under
``floorplan-utilization``. The floorplan check reads that row, and fails if the row stands while
the item passes (seen with the frozen RTL's cell area, 62.13%).

========================================  ===================  ===================
Figure                                    Run 023              Run 024
========================================  ===================  ===================
Die                                       3,787.84 x 2,368.48  3,646.72 x 2,281.54
Starting utilization                      61.95%               68.52%
Utilization after the mode ECO            \-                   76.3%
Global-route overflow left (tracks)       \-                   2,048 (30 edges near the pool's
                                                               east edge, at y = 1,008 um)
Router violations (route, ECO, mode ECO)  0, 0, 0              0, 0, 0
Flow's worst setup and hold after ECOs    \-                   0.00 and +0.07 ns
========================================  ===================  ===================

The global router left 30 gcell edges over their tracks beside the pool, and detailed routing
routed them clean.

Static drop of the shift and BIST loads
---------------------------------------

The drop rose because the supply taps moved off the pool. The taps stood at a quarter of the die,
and the re-derived outline put the western pair at x = 960 and 980 um, 45 um east of the pool's
east edge (914.56 um). The pool's own Metal5 straps join TopMetal1 only on the straps above the
pool, and the rail straps stop 12 um short of it, so the pool's current and that of the input strip
west of it reached those taps only round the pool's ends. On 023 the whole west third sat at 17 to
26 mV of VSS drop in BIST, against 3 to 10 mV round the other taps.

In the frozen outline the quarter points fall on straps over the pool's east end (x = 860 and
880 um), and the BIST drop came to 1.99% (VSS), at the limit. The worst pins were clock buffers in
the input strip, whose current crosses the whole pool. The western taps now stand over the middle
of the pool (x = 460 and 480 um). The grid itself is unchanged, since ``make pdn`` wrote the same
database; only the taps file and the sign-off's supply sources moved.

=====================================  ============  ============  ============
Drop at 1.25 times the load, worst     023           024, taps at  024, taps over
rail and corner                                      W/4           the pool
=====================================  ============  ============  ============
Scan shift                             2.13%         1.58%         1.70% (VSS, fast)
BIST                                   2.82%         1.99%         1.72% (VDD, slow)
=====================================  ============  ============  ============

The check failed on 023 and passes on 024 with the taps of commit e05a581 (``make ir-drop``).

Scan lockups
------------

Every change of clock in a chain now gets a latch, gated by the launching flop's clock pin: open low
into a flop of the same edge, and open high into a flop of the other edge. The hop from
``u_host_bridge.command_address_q[4]`` into ``u_tap.tdo_q`` has a ``sg13g2_dlhrq_1`` open in the
high phase of ``host_clk``. Chain 2 has three lockups and shifts its 2,540 cells in 2,539 cycles,
which the chain file now states after the lockups (``chain 2 2540 3 2539``). The floorplan check
fails on the placement of commit 0bfb270 (layout 023's flow), whose hop from
``u_host_bridge.host_rdata_q[12]`` into ``u_tap.tdo_q`` has no latch, and on a copy of this layout's
DEF with the new latch's master swapped for the low-phase one. The shift check failed on a chain
file that gave chain 2 2,540 cycles. In every mode the timer reports the path into the new latch's
``D`` at 0 ns of slack with 0.93 ns borrowed from the open phase, as a latch path reads, and
sign-off's ``slack`` passes it.

Hand-off view
-------------

The view was right and the check compared unlike things. ``set_drive 0`` does not remove the SDC's
driving cell from the clock port in the timer, so the timer's arrival at ``strm_valid`` counted that
cell's delay (0.093 ns) and the 0.151 ns transition that it gives the clock port, while the
view was read at a zero transition, with no port arrival, and at 20 fF without the view's own pin
capacitance of 23 fF. The view is written without a driving cell, as the chip drives the pin with
its own. The check now reads the view at the transition that the timer gives the clock port, adds
that port's arrival, and takes the port's load plus the pin capacitance, as the chip would:

===================================  ==============  ==============
Layout 023, slow, ``strm_valid``     Rise            Fall
===================================  ==============  ==============
Timer (flow's extraction)            3.380 ns        3.337 ns
View as read before                  3.188 ns        3.149 ns
View read as the chip times it       3.386 ns        3.344 ns
===================================  ==============  ==============

Arrivals 5% late still fail the check.

Own checks on the layout
------------------------

=================================  ========================================================
Check                              Result
=================================  ========================================================
Floorplan and scan                 pass but the starting utilization, a listed miss: 16
                                   chains of 2,540 to 2,541, 3 lockups, 16.6 um
Router violations                  0, 0 and 0
Scan shift                         pass, 16 of 16 (chain 2 in 2,539 cycles for 2,540 cells)
Equivalence with the RTL           equivalent, 5,136 compare points
Reset X check                      pass
Hold-buffer area                   0.76%
Reset bypass                       worst dip 0.7%, loads 2.5 to 50.0 fF
Clock gate faults by scan          11 of 12 detected; the test enable of coder 1's gate
                                   stuck at 0 gives no differing bit, listed in
                                   ``signoff/pending`` under ``scan-capture``
Static drop, shift and BIST        pass: 1.70% and 1.72%
Hand-off view against the timer    pass: 0.69% on sign-off's parasitics (3.709 against
                                   3.683 ns rising)
=================================  ========================================================

Sign-off groups on the layout
-----------------------------

Each group ran with ``--only`` and its own output folder, DRC only beside groups of small memory.

=====================================  ==============================================================
Group                                  Result
=====================================  ==============================================================
function (design, bench, coverage,     pass; coverage 98.2% of lines and 97.5% of branches, mutants
mutants, gatesim)                      93.3% and 90.0% with survivors 16, 28, 101 and 103
logic (size, equiv, rtl, structure,    pass; frozen not applicable
crossings)
timing (parasitics, electrical,        slack fails only the recovery of ``rst_n`` in capture
corners, slack, exceptions,            (-2.32 ns slow on 4,850 endpoints, -0.015 ns typical on 8,
constrained, clocks, sdc)              pending); the rest passes: flop setup +0.126 ns (func, slow),
                                       hold +0.103 ns, removal +0.073 ns, clocks 44 of 44, sdc
                                       44 of 44
placement, macros, grid, routing,      pass; power 393.41 mW, wire length 14.19 m, drop 1.23% of VSS
antenna, power, ir
drc                                    pass, 3 of 3 in 8,934 s; the SRAMs as the kit's black boxes,
                                       density not checked
lvs                                    pass, 11 of 11 in 1,832 s
project and bench (lock, goals,        lock, bench, faults (6 of 6) and record pass; goals fails only
faults, record)                        the pending throughput goal (7.19 samples per cycle)
early run on the placed DEF            lock, exceptions, constrained and sdc pass
=====================================  ==============================================================

With that every sign-off check has been judged on this layout. The verdict of the groups together is
open: nothing fails outside ``signoff/pending``, which holds the throughput goal, the capture
recovery at two corners, the starting utilization and the clock gate fault.

The figures of ``runs/signoff.csv`` were renewed from these groups' reports, and the ``record``
check passed against them.
