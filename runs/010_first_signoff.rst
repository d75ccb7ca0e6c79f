010 First whole sign-off and the ECO
====================================

The whole sign-off (``signoff run signoff/mopti_htbc.toml``) was started on the routed layout of
run 009d before the ECO stage existed. About 20 minutes in, the machine's out-of-memory handler
killed the sign-off process itself (20 GB resident), while four of the DRC deck's extra rule sets,
Magic and twelve timing sessions ran beside a timing repair of the project's own (6 GB). The
checks that had ended by then:

==============  =======  ================================================================
Check           Result   Notes
==============  =======  ================================================================
lock            pass
design          fail     the bench read ``dut.NUM_CODERS`` inside the design; since fixed
bench           pass     12 runs, 17 items
size            pass     195,366 cells
placement       pass
structure       fail     24 constant outputs (``dec_data[63:40]``, zero by the decision
                         format) and 33 unread inputs not yet listed under ``[[allow]]``
antenna         pass
mutants         error    the bench did not build on the mutated netlists (same cause)
equiv           pass     compared with ``scan_en`` at 0, scan outputs left out
gatesim         error    the bench did not build on the netlists (same cause)
coverage        pass
grid            pass
crossings       pass     the reset crossing that failed before now has its multiplexer
==============  =======  ================================================================

Timing, power, IR drop, DRC and LVS had not ended. The DRC deck's first extra rule set was still
running after 85 minutes on one core. The bench now takes the coder count as a plusarg.

The ECO stage then repaired timing on the routed database with extracted parasitics. The
project's own timing report on the result (``make timing TIMING_STAGE=7_final``, both corners
in one session):

==========================  ==================  ==================
Figure                      Before the ECO      After the ECO
==========================  ==================  ==================
Setup WNS, slow corner      -0.99 ns            +0.352 ns (func), +0.517 ns (shift)
Setup TNS                   -7.33 ns            0
Hold WNS, fast corner       -0.17 ns            -0.061 ns (func), -0.240 ns (shift)
Router violations           0                   0
Hold-buffer area            1.54%               1.11%
==========================  ==================  ==================

The own checks on the repaired layout: floorplan and scan check 19 of 19, scan shift simulation
16 of 16 chains, reset X check passed, the routed and synthesized netlists proved equal to the
RTL, IR drop of the shift load 1.72% and of the BIST load 2.72% against 2%. The BIST drop is worst
at the west edge, about 800 um from the nearest supply tap, where the eight pool SRAMs draw.

A second sign-off run, without the DRC and LVS decks (``--only function,logic,timing,layout,
project``), was started on the repaired layout with nothing else running beside it.

Run 010b, on the repaired layout, had passed by the time of this record: lock, design, bench,
size, coverage, equiv, antenna, gatesim (24 items, the bench on the synthesized and routed
netlists), mutants (two survivors, 26 and 28, both in the BIST controller), placement, grid,
macros, parasitics and corners. It failed structure (the allow entries above), rtl (344 line-buffer
registers of the cleanup passes whose next state the check cannot match, while the equivalence
proof passes), electrical and slack::

    fail setup/func/slow_1p08V_125C: -2.0915 ns, u_slope_table.g_bank[10].u_bank.dout[2] to
         u_trunc_engine.lane_len[0][0][8]; 314 of 76425 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.80161 ns, u_mbist.g_bank[9].g_slope.u_bank.addr_q[3] to
         u_slope_table.g_bank[1].u_bank.u_macro/A_BIST_ADDR[3]; 5 of 76413 endpoints miss
    fail slew/func/slow_1p08V_125C: 336 pins over; worst u_slope_table._1727_/A2 4.929 ns
    fail capacitance/func/slow_1p08V_125C: 183 pins over; worst load_slew69380/X 723.6 fF

The project's own report on the same layout gave +0.35 ns setup, so the ECO's repair did not see
what the sign-off's extraction (maximum RC) sees around the slope tables, where global routing
had its worst overflow. The remaining checks (crossings, routing, clocks, power, IR and the SDC
checks) had not ended when this record was written.
