015 Register pairing of the cleanup pass, and the last ECO under the shift mode
===============================================================================

From layout 011j to 014 the sign-off's ``rtl`` check reported 344 of 37,596 registers in the
cleanup passes with next states that differ from the RTL, while its own ``equiv`` check and the
project's equivalence proof of the same routed netlist passed. The row stood in
``signoff/pending`` as the tool's. Layout 015 removes the cause in the RTL, and layout 016 adds
an ECO stage for two misses that 015 showed.

The pairing
-----------

The check's log lists the registers (``rtl/points.txt``): 240 bits of ``s3_therm``, 16 more with
no RTL partner (``s3_therm[n][15]``), and every register whose next state depends on them
(``s4_therm_bound``, ``s4_eps``, the line buffer, ``s5_codeword`` and others). The check reads the
RTL with Yosys's SystemVerilog front end, which makes the unpacked array ``s3_therm``, declared
``logic [15:1] s3_therm [4]``, a memory. Mapping a memory to registers names its bits from 0, so
the RTL's bit ``[n][0]`` held level 1 where synthesis named that flop ``[n][1]``; each bit was
paired with its neighbour, and ``[n][15]`` with nothing. Reading the cleanup unit alone with the
same front end showed the array as a memory and ``s4_therm_bound``, a plain vector declared
``[15:1]``, keeping its offset.

The array now counts from 0 (commit b1c723f), which changes no logic: the bench passed all
twelve runs with the same four figures, the cleanup unit bench passed its 385 cases, and
synthesis gave the same 195,306 cells. The ``rtl`` check passed on the layouts of 015 and 016::

    PASS  rtl          6 of 6 items passed, 642 s
    registers: 37056 of 37056 registers' next states proved equal to the RTL

and the pending row was removed.

Layout 015
----------

The RTL change renames 240 flops, which is enough to change the placement. The flow ran from
synthesis to GDS in 10 minutes at eight threads.

========================================  ===============  ===============
Figure                                    014              015
========================================  ===============  ===============
overflow left by the incremental          71 tracks        399 tracks
reroute at global route
router violations, route and ECO          0, 0             0, 0
ECO's own setup and hold (flow SDC)       +0.01, +0.11 ns  +0.06, +0.11 ns
sign-off setup, func, slow                +0.007 ns        +0.090 ns
sign-off hold, worst mode, fast           +0.090 ns        +0.072 ns
BIST drop at 1.25x (worst rail)           1.98%            1.64%
shift drop at 1.25x (worst rail)          1.42%            1.39%
hold-buffer area                          1.13%            1.39%
========================================  ===============  ===============

The function group, the physical group (placement to ir, power 367.5 mW) and the bench group
passed, and so did the project's own checks. The timing group found two misses that earlier
layouts had passed:

* ``slack``: the recovery check of ``u_tap.test_mode_q`` from ``trst_n`` in shift at the slow
  corner, -0.051 ns. In shift, tck runs at 20 ns, and ``trst_n``, released against tck with 40%
  of the period outside, reaches the TAP's falling-edge registers half a period after the clock,
  which leaves 2 ns less the outside 8 ns. The flow's constraints run tck at its functional
  40 ns, so no stage saw the path tight. Its wire ran through two ``sg13g2_buf_1`` rebuffers.
* ``electrical``: one buffer drove 300.1 fF against its Liberty limit of 300 at the slow corner,
  in every mode; the ECO's own extraction had it within the limit.

DRC was started beside the timing group, and the out-of-memory handler stopped the timing group's
own process and, eight minutes later, one of the deck processes; DRC was stopped and the timing group run
again alone, so DRC did not complete on 015.

Layout 016: the last ECO under the shift mode
---------------------------------------------

A new stage, ``flow/eco_modes.tcl`` (``6_eco_modes``, commit 860dd91), starts from the ECO's
routed database, reads the shift mode's constraints alone, repairs the design rules with a
margin of 2% on capacitance and slew and then setup and recovery with a margin of 0.1 ns, and
routes the touched nets again. In the flow's extraction it resized 13 cells and put in 5 buffers::

    eco modes: shift constraints, before
    worst slack max -0.07
    eco modes: shift constraints, after
    worst slack max 0.13
    router drc: build/flow/6_eco_modes.drc.rpt: 0 violations

Before writing the stage, ``repair_timing`` was tried on the 015 database under the shift
constraints, to see that it repairs a recovery check: five resizes took the path from -0.067 to
+0.109 ns.

Sign-off on 016
---------------

Run in groups, each with ``--record``, and DRC last, alone:

* ``function,logic``: design, bench, size, coverage (lines 98.3%, branches 97.6%), structure,
  equiv, crossings, mutants (29 of 30 and 19 of 20 caught, survivors 28 and 105, mutant 4
  equivalent), ``rtl`` and gatesim (24 of 24) passed.
* ``timing,lvs``: parasitics, electrical, corners, slack (84 of 84), lvs, exceptions,
  constrained, clocks (44 of 44) and sdc passed.
* ``placement,macros,grid,routing,antenna,power,ir``: all passed; 367.5 mW for the func workload.
* ``project,bench``: lock and bench passed; ``goals`` is open on the throughput goal only.

Excerpts::

    PASS  slack        84 of 84 items passed, 1478 s
        recovery/shift/slow_1p08V_125C 0.1393 ns, trst_n to u_tap.ir_q[0]
        setup/func/slow_1p08V_125C 0.091097 ns, u_slope_table.g_bank[7].u_bank.dout[0] to u_mbist.g_bank[15]...
        hold/shift/fast_1p32V_m40C 0.071802 ns, scan_lockup_2_1/Q to u_tap.tdo_q
    PASS  electrical   37 of 37 items passed, 1470 s
    PASS  clocks       44 of 44 items passed, 3001 s
        port_skew/shift/slow_1p08V_125C/clk 0.408 ns (at most 0.6); func 0.284 ns (at most 0.5)
    PASS  lvs          11 of 11 items passed, 2361 s
    PASS  rtl          6 of 6 items passed, 642 s
    figures: period_ns=6.4 setup_slack_ns=0.091097 hold_slack_ns=0.071802 ...
    figures: die_area_um2=8.3201e+06 core_area_um2=8.0699e+06 cell_area_um2=4.111e+06 wire_length_um=1.3588e+07 power_mw=367.47

The setup margin at the slow corner is now 0.091 ns, where 014 had 0.007.

Own checks on 016
-----------------

All pass: floorplan and scan (19 items, mean hop 17.0 um, chains of 2,310 to 2,311), equivalence
of the routed netlist with the RTL (5,136 compare points), scan shift through all 16 chains (4,878
cycles), the reset check from an unknown state, hold buffers at 1.39% of the cell area, and the
drops at 1.25 times the load: BIST 1.64% (VDD, fast), scan shift 1.39% (VDD, fast).

DRC on 016
----------

DRC was started alone once every other group had ended, and passed in 2 h 28 min::

    PASS  drc          3 of 3 items passed, 8905 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Every sign-off check has now run on layout 016, and the only item that fails is the throughput
goal in ``signoff/pending``. The checks ran in groups, not as one whole run, so no single verdict
line covers them all.
