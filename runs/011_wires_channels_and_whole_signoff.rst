011 Extracted wires in the ECO, wider slope channels and the whole sign-off
===========================================================================

Sign-off's timing of the run 010 layout, run again on a fresh build (011a), gave the same
figures as before: -2.09 ns of setup from the slope tables into the truncation engine, -0.80 ns
of hold at the slope tables' BIST address pins, 336 slew and 183 capacitance misses. The project's
own report on the same database had said +0.35 ns. Reading one of the failing nets in the flow
showed the cause::

    Net net69379
     Pin capacitance: 0.01-0.01
     Wire capacitance: 0.00

The router's ``extract_parasitics`` does not hand its result to the timer. The ECO had repaired a
design with no wires, and the own reports of runs 009 and 010 timed it so too. Every extraction of
the flow now goes through a SPEF file. Sign-off reads the same rules but sets the capacitance unit
of its SPEF to 1.12 pF at the slow corner and 0.88 pF at the fast, so the flow reads copies scaled
the same way.

Two more causes showed at the SRAMs. The clock tree stage had moved each SRAM's clock pins three
buffers up the branch, onto buffers that already drove up to eight others over long wires. The pins
saw edges of up to 1.23 ns at the typical corner against the SRAM's 0.48 ns limit, the SRAM's hold
requirement grew with the edge (the -0.80 ns above), and two buffers drove 14 and 10 inputs. Each
SRAM now has a buffer of its own beside its clock pins, hung where the pins were.

Global routing and the slope channels
-------------------------------------

With the BIST change of the RTL (review D4) the placement moved a little, and global routing of the
same floorplan failed where it had passed before (011b)::

    [WARNING GRT-1285] 1904 nets must cross the edge of the area from (136.8, 1591.2) to
    (2865.6, 1785.6) um, but at these settings the router counts 1441 tracks across it

The area is the lower channel of the slope tables, which six banks face. Its nets can leave only
along the channel. Of the 1,307 nets that crossed its edge, 1,283 had no SRAM pin inside it: the
placer had filled the channel's rows with coder logic (262 nets), slope table logic (399), slope
unit, truncation engine and BIST logic. The runs that followed, each judged at global route:

====  ===================================================================  =======================================
Run   Change                                                               Global route
====  ===================================================================  =======================================
011c  slope channels 120 um instead of 80 (the die is unchanged)           1,299 nets for 801 tracks, peak 150%
011d  011c, and the slope channels held to 30% of cells                    2,897 nets for 1,775 tracks, peak 851%
011e  011c, and 0.5 and 0.3 of Metal2 and Metal3 kept back, not 0.65, 0.5  1,084 nets for 807 tracks
011f  slope channels 160 um, and the adjustments of 011e                   passed, 2,697 tracks over after repair
011h  011f, and port buffers put in at placement                           1,487 nets for 1,132 tracks
011i  011f, and a skew limit of 0.4 ns on the clock tree                   1,770 nets for 1,132 tracks
====  ===================================================================  =======================================

Holding the channels to a share of cells (011d, and 50% in a later run) pushed the logic that
serves the banks against the block's lower edge, where 3,700 nets then had to enter. Placement
driven by routability changed nothing on 011h. The block routes with 160 um channels and at
placement as it stands, so the port buffers go in at the ECO stage beside their pins (011j).
A change that moves the placement, or the tree's buffers, can still tip the lower slope channel
over, and this is the first thing to look at after any RTL change.

Detailed routing ended with no violation on 011f and 011j, in the route and the ECO stage. The
global route after the repairs at global route had 2,697 (011f) and, after the ECO, 3,332 (011j)
tracks of overflow, which detailed routing cleared.

Timing of 011f in sign-off
--------------------------

Sign-off's timing of 011f, whose ECO had read unscaled wires, against run 010:

==============================  ===========================  ===========================
Figure                          Run 010 (011a)               Run 011f
==============================  ===========================  ===========================
Setup, func, slow               -2.092 ns, 314 endpoints      -0.413 ns, 36 endpoints
Hold, worst                     -0.802 ns (func, slow)        -0.044 ns (shift, fast)
Slew misses                     336                           5 (slope unit and table)
Capacitance misses              183                           18 to 21
Fanout misses                   2 clock buffers               none
Ports without a buffer          not reported                  207
Port skew (clocks)              not reported                  0.58 ns func, 0.82 ns shift
==============================  ===========================  ===========================

The remaining setup paths were a slope table read into the truncation engine and four logic paths
near 6.4 ns. 011j reads the scaled wires in its ECO, which then reported -0.06 ns of setup on one
endpoint and +0.07 ns of hold, and puts a buffer on each port.

The port skew check holds every register on a port path to 0.5 ns (func) or 0.6 ns (shift, where
``scan_en`` reaches every flop) of the mean clock arrival. The latest registers arrive through
branches of 14 and 15 levels with single wires of up to 0.46 ns. A skew limit on the tree builder
(011i) broke global routing, so the tree is as before.

Supply drop
-----------

The own check's drop of the BIST load at 1.25 times its power, against 2%:

====  ===================================================================  =================
Try   Grid                                                                 BIST drop
====  ===================================================================  =================
1     Metal1 rails and TopMetal1 straps (run 009)                           3.4%
2     Metal5 straps along the rails, 33% of Metal5 (run 009d)               2.72%, pool west
3     the pool SRAMs' Metal5 straps 7 um in 20 um, not 4 (011f, 011j)       2.13%, slope tables
4     the slope tables' straps 7 um too (011g)                              2.14%, and 0.9 ns of setup lost
====  ===================================================================  =================

The third is kept. The drop is now worst in the upper slope channel, about 600 um from the
nearest tap, and the fourth try took routing room over the slope tables that the timing needed.
The target stays open with 2.13%.

Own checks on 011j
------------------

The floorplan and scan check passed 19 of 19 (the die is the frozen 3,646.72 x 2,281.54 um,
starting utilization 61.89%, 16 chains of 2,310 and 2,311 flops, a mean hop of 16.6 um), the routed
netlist was proved equal to the RTL, the scan shift simulation passed all 16 chains, the reset X
check passed, the hold buffers take 0.98% of the cell area, and the shift load drops 1.61%. The
BIST load drops 2.13% (VDD) and 2.14% (VSS), over the 2% limit.

The whole sign-off
------------------

The whole sign-off then ran on 011j with nothing else beside it (``signoff run
signoff/mopti_htbc.toml --record``). After 20 minutes the machine's out-of-memory handler stopped
the sign-off's own process at 21 GB, while four DRC rule sets, the LVS extraction and the timing
sessions ran under it::

    Out of memory: Killed process 17913 (python3) total-vm:25834284kB, anon-rss:21310900kB

By then these had passed: lock, design, bench (17 items), size, placement, structure (with the
reserved port bits listed), antenna, grid, equiv, coverage, mutants, gatesim (24 items), macros
and power. The mutants check names three survivors (26 and 28 in the BIST controller, 105 in the
distortion unit), which the testbench document lists with their reasons.

The checks left were then run in groups. The DRC and LVS decks alone took 37 GB (the sign-off's
process 10 GB, four DRC rule sets of 2.6 to 8.4 GB, the LVS extraction 5 GB). A timing group
started beside them took the machine to 1 GB free and was stopped, and an rtl and crossings group
beside them was stopped by a memory guard at 2.3 GB free.

LVS passed on 011j (12 items, 1,671 s), with the two SRAM masters taken as the kit's black boxes. Crossings passed (14 items), and rtl proved the outputs, clocks,
resets and macro inputs but again paired 344 registers of the cleanup pass with the wrong RTL bits
(``signoff/pending``, rtl:registers).

The timing group (``--only timing --record``) then ran on 011j once the decks had room beside it:

==============  ======  ===========================================================================
Check           Result  Notes
==============  ======  ===========================================================================
parasitics      pass    3 corners; the rules are nominal, max and min RC are 1.12 and 0.88 times C
corners         pass    18 items
sdc             pass    44 items
constrained     pass    33 items
exceptions      pass    20 exceptions, 19,152 excepted endpoints
slack           open    setup -0.293 ns func slow (12 endpoints), hold -0.043 ns shift fast (3)
electrical      open    1 slew and 1 capacitance miss at the slow corner in each mode; ports buffered
clocks          open    port skew 0.575 ns in func (limit 0.5), 0.813 ns in shift (limit 0.6)
==============  ======  ===========================================================================

::

    fail setup/func/slow_1p08V_125C: -0.29318 ns (at least 0), u_slope_table.g_bank[4].u_bank.dout[0]$_DFF_P_/Q
         to u_trunc_engine.lane_len[0][0][0]$_DFF_P_/D; 12 of 76425 endpoints miss, by 0.8669 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.042573 ns (at least 0), u_host_bridge.request_q$_DFFE_PN0P_/Q to
         u_host_bridge.u_request_sync.meta_q$_DFF_PN0_/D; 3 of 113399 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_slope_unit._07182_/A2 2.969 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer56081/X 601.8 fF (at most 600)
    fail port_skew/func/slow_1p08V_125C/clk: 0.57526 ns (at most 0.5), u_trunc_engine.release_q[0]$_DFF_PN0_/CLK
         at 3.042, mean 2.467; 1 of 698 port registers over
    fail port_skew/shift/slow_1p08V_125C/clk: 0.81344 ns (at most 0.6), g_coder[1]...u_cleanup.s1_plane[2]$_DFF_P_/CLK
         at 3.28, mean 2.467; 7 of 36874 port registers over

All twelve failing setup endpoints start at one capture register of a slope table, whose output
buffer drives 760 fF at the slow corner. The ECO had read the same wires scaled the same way and
reported -0.00 ns, so its extraction and sign-off's still differ on this net by about 0.3 ns; the
next ECO should read sign-off's own SPEF. The hold misses are the host-side request into the core
synchronizer in shift, where all clocks run in phase.

DRC then passed on 011j (8,661 s; the main rule set in its front, back and wells parts and all six
extra rule sets without a violation, the SRAMs as the kit's black boxes). DRC and LVS have now run
to an end for the first time, both clean.

Routing (6 items) and ir (the func workload with the five taps of each rail as sources) passed,
and the bench with the goals ran again for the figures: three goals pass and the throughput goal
stays open at 7.18 samples per cycle. With that every check of the sign-off has run to an end on
011j, in groups rather than in one run:

==========  ===============================================================================
Result      Checks
==========  ===============================================================================
pass        lock, design, bench, size, placement, structure, antenna, grid, equiv, coverage,
            mutants, gatesim, macros, power, crossings, routing, ir, drc, lvs, parasitics,
            corners, sdc, constrained, exceptions
open        slack, electrical, clocks, goals (throughput), rtl (the check's pairing fault)
N/A         frozen, rebuilt, levels, faults (nothing listed to judge)
==========  ===============================================================================

``runs/signoff.csv`` holds the figures these runs recorded.
