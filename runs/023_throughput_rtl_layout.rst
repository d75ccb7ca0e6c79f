023 Layout of the throughput, live-window and BIST-hold RTL
===========================================================

The RTL of commit 658da46 mends three defects: coders that took up to 412 cycles a code-block at
high coded rates, a fourth window that entered the coders with ``dec_ready`` held low, and a BIST
hold that outlasted the run while TCK was stopped. The flow of commit dd440cc took it to a routed,
repaired GDS at eight threads (``make gds THREADS=8``), with no router violation.

RTL and testbench
-----------------

=============================================  =======================  =======================
Figure                                         Commit 88b3d4c           Commit 658da46
=============================================  =======================  =======================
Round, 5 to 8 bits a sample, four coders        401 cycles, 10.71 s/c    287 cycles, 14.27 s/c
Round, 9 to 16 bits a sample, two coders        408 cycles, 5.20 s/c     285 cycles, 7.19 s/c
Workload, two coders                           291 cycles, 7.18 s/c     285 cycles, 7.19 s/c
Live windows with ``dec_ready`` low             4                        3
Readies after an MBIST run with TCK stopped    low until TCK runs       high 2,574 clocks on
Synthesized cells, two coders                  195,346                  216,138
Synthesized cells, four coders                 372,574 (run 008)        414,686
One coder alone (``make coder-units``)         88,929                   100,223
=============================================  =======================  =======================

The round figures are the longest rounds of ``make bench-rates`` (runs ``rates_low`` at four
coders and ``rates_high`` at two) and of the ``workload`` run; every run of the testbench passes
on commit 658da46. The sign-off's ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and
``faults`` checks passed on the RTL (``--only lock,design,bench,coverage,mutants,faults``), with
mutant survivors 16, 28, 101 and 103 (see the testbench document).

Outline and reset trees
-----------------------

The cell area grew from 3,761,915 to 4,149,239 um2 (40,658 flops), and the derived die moved
3.9% from the frozen outline, more than the floorplan's 1% allows. The outline is now
3,787.84 x 2,368.48 um at 62.0%, and the sign-off configuration's supply taps moved with it.

The first route of the new RTL ended at -1.09 ns after the timing ECO, on 1,062 recovery
endpoints of the coders' reset trees (``u_refine.magref_count`` of coder 0 was the worst). The
trees had been 1.3 ns over the period from placement on, and the timing repair stopped there,
reporting that further steps gained less than they cost. Two placements tried the causes apart, on the netlist of
that run:

===============================================  ====================  ==========
Placement                                        Worst slack, placed   Area
===============================================  ====================  ==========
Flow of commit d718cf7                           -1.25 ns              5.52 mm2
Trees of large buffers with repeaters            +0.26 ns              5.88 mm2
Bound of 5.6 ns from each synchronizer           +0.26 ns              5.89 mm2
===============================================  ====================  ==========

Both are in the flow of commit dd440cc. With the bound alone the routed flow ended at -0.43 ns on
647 endpoints, and with both at -0.14 ns on 11 after the timing ECO, and +0.10 ns after the mode
ECO under the shift constraints.

Own checks on the layout
------------------------

=================================  ========================================================
Check                              Result
=================================  ========================================================
Floorplan and scan                 pass: 16 chains of 2,540 to 2,541, 2 lockups, 16.5 um
Scan shift                         pass, 16 of 16 (chain 2 in one cycle fewer than its cells)
Equivalence with the RTL           equivalent, 5,136 compare points
Reset X check                      pass
Hold-buffer area                   1.06%
Reset bypass                       worst dip 0.7%, loads 2.9 to 14.3 fF
Clock gate faults by scan          11 of 12 detected; the test enable of coder 1's gate
                                   stuck at 0 gives no differing bit and is a listed miss
Static drop, shift and BIST        fail: 2.13% (VSS) in shift and 2.82% (VSS) in BIST at
                                   the fast corner, over 2%
=================================  ========================================================

The drop was 1.39% and 1.64% on layout 016. Its worst pins are clock buffers near the west edge,
700 um from the nearest tap, and the cause was not found in this run. The sign-off's ``ir``
check of the func workload is the one that binds (see the README).

Sign-off groups on the layout
-----------------------------

=====================================  ==============================================================
Group                                  Result
=====================================  ==============================================================
timing                                 slack fails only the recovery of ``rst_n`` in capture
                                       (-2.46 ns slow, -0.21 ns typical, now pending); setup +0.013 ns,
                                       hold +0.111 ns, removal +0.083 ns; clocks, electrical,
                                       parasitics, corners, constrained and exceptions pass
sdc                                    failed: ``host_rst_n`` at 40% against the locked 50% of
                                       ``host_*``, and no port entry for ``rst_n``; mended by
                                       commit 7f2245f, after which the mode ECO gives the same DEF and
                                       the early run's ``sdc`` passes 44 of 44
placement, macros, grid, routing,      pass; power 393.38 mW, wire length 14.4 m
antenna, power, ir
drc                                    stopped by the out-of-memory handler (its own process, 8 GB,
                                       with the timing and physical groups and the hand-off views
                                       beside it), not judged
size, structure, equiv, crossings      pass
rtl, lvs                               stopped before they finished, to keep memory for ``sdc``
gatesim, goals, record                 not run on this layout
=====================================  ==============================================================

The hand-off check (``make handoff-check``) fails on this layout: the slow view's ``clk`` to
``strm_valid`` arc reads 3.188 ns rise and 3.149 ns fall against 3.371 and 3.328 ns from the timer
on sign-off's parasitics, 5.4% below, where the trial layout of run 022 gave 2.1%. Reading the
table at the port's load plus the pin's own 23 fF closes only 0.6% of it. The cause was not found,
and the port stands as a listed miss in ``tests/cases/handoff/misses.txt``.
