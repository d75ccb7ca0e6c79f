022 Hand-off extraction, scan lockups by edge and the resets in scan
=====================================================================

These runs took the RTL of commit 88b3d4c through the flow of commits 524c0fb, 4eee134 and
d718cf7 at eight threads, to try the three flow changes before the RTL changes of run 023.
Sign-off's ``timing`` group ran on each layout on its own (``--only timing``).

Hand-off extraction
-------------------

The hand-off views had been extracted from ``7_final.odb`` with the 2-ohm via cuts that the
platform's wire settings leave in the database. They are now extracted with the technology LEF's
values, as the flow and sign-off extract. ``make handoff-check`` times ``clk`` to ``strm_valid`` in
``func`` at the slow corner on the SPEF that sign-off's timing group wrote, without derates and
with the clock ports undriven, as the views are written, and compares the slow view's arc at the
port's 20 fF.

==========================================  ==========  ==========  ==========
View                                        Rise        Fall        Off
==========================================  ==========  ==========  ==========
Timer on sign-off's slow SPEF               4.469 ns    4.274 ns
View extracted with the LEF's cuts          4.377 ns    4.184 ns    2.1%
View extracted with the 2-ohm cuts          4.130 ns    3.939 ns    7.8%
==========================================  ==========  ==========  ==========

With the 5% late derate of the mode files the timer gives 4.69 ns, and the flow's own
extraction of the same layout 4.70 ns, so the flow extracts as sign-off does. The 2.1% that
remains between a view and the timer at the same load was not traced; the check's tolerance of
3% lies between it and the 7.8% of the old views, and arrivals made 3% late must fail it.

Lockups
-------

The hop from ``u_host_reset.sync_q`` (``host_clk``, rising) into ``u_tap.tdo_q`` (``tck``, falling)
now has no latch, so chain 2 holds two lockups. The shift mode's own constraints now also drive a
hold repair in the mode ECO. On the first layout the stage read +0.03 ns of hold in shift before
its repairs and +0.10 ns after them, and sign-off's ``timing`` passed hold in all four modes.

Resets in scan
--------------

With ``rst_n`` timed against ``clk`` in capture at 40% outside, sign-off found the recovery of the
datapath flops 2.58 ns short at the slow corner on the flow of commit 88b3d4c (4,433 of 4,718
endpoints), and 0.16 ns at the typical corner. The reset reaches a datapath flop through the core
reset's bypass mux, the datapath reset's gate, a second bypass mux and a tree of about 40 buffers,
5.8 ns at the slow corner, where capture leaves about 3.4 ns.

=============================================  ===========================  ====================
Attempt                                        Capture recovery, slow       Functional setup
=============================================  ===========================  ====================
Flow as before (placed, ideal clocks)          -2.15 ns                     met at sign-off
Trees of large buffers with repeaters every    -2.21 ns                     not routed
500 um and halving above 400 um (placed)
Flow bound of 3.0 ns from both resets          +0.004 ns placed, -0.99 ns   -1.34 ns at sign-off
(routed, sign-off)                             at sign-off (1,826 miss)     (truncation engine)
=============================================  ===========================  ====================

The trees of large buffers gained nothing at placement, because the repairs resize and chain them
again. The bound met capture at placement, but after the clock tree the repairs could not hold it
and the flow no longer converged on the functional paths (-1.45 ns after its ECO). Neither is in
the flow. The recovery of ``rst_n`` in capture at the slow and typical corners stands in
``signoff/pending`` as a miss. Removal in shift and capture, and everything of ``host_rst_n``,
passed.

Not checked here: the other sign-off groups on these layouts, which were trials only.
