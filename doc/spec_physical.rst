Floorplan and clocking
======================

Mopti-HTBC is laid out flat, as one level with the top ``mopti_htbc``, in IHP SG13G2. The twenty
SRAMs stand along the west and north edges, where the coefficient pool and the slope tables need
them, and the coders fill the middle and the east. Data enters on the west edge, and the coded
streams and decisions leave on the east edge. Register, TAP, scan and clock pins are on the south
edge.

This section derives the die from the measured area, places the SRAMs and pins, sizes the supply
grid, and lists the timing modes with every exception in the constraints. The figures are those of
the current layout run (``runs/``), which synthesized the RTL at ``NUM_CODERS`` = 2.

Die
---

The die is a 1.6:1 rectangle, wider than tall, with a 20 um margin all round for the supply ring.
At RTL freeze its core was sized to hold the standard cells at 62% of the area that the SRAMs and
their halos leave free:

    core area = SRAM area with halos + cell area / 0.62

The cell area is that of the synthesized netlist with every flop counted as its scan twin, because
the scan flops go in after the floorplan. The SRAM area is the union of the SRAMs' halo boxes, so the
narrow halos inside the channels and the rows there count as free. We solved
``(1.6 H - 40)(H - 40) = core area`` for the die height ``H`` and rounded the core up to whole sites
(0.48 um) and rows (3.78 um). The outline has been fixed since then. ``flow/floorplan.tcl`` still
derives the die from the present cells and reports it, but builds the frozen outline, so that RTL
changes after the freeze raise the starting utilization instead.

=============================================  ======================  ======================
Quantity                                       Frozen RTL              RTL of commit 658da46
=============================================  ======================  ======================
Cells after synthesis (``NUM_CODERS`` = 2)     195,366                 216,138
Flops, all but 9 swapped to scan flops         36,984                  40,658
Cell area with scan flops                      3,761,915 um2           4,148,611 um2
SRAM area with halos                           2,030,017 um2           2,030,017 um2
Core area                                      8,084,607 um2           8,084,607 um2
Die                                            3,646.72 x 2,281.54 um  3,646.72 x 2,281.54 um
Starting utilization                           62.1%                   68.5%
=============================================  ======================  ======================

The present RTL misses the 62% target. At 62% it would need a 3,787.84 x 2,368.48 um die, and the
miss is listed in ``signoff/pending`` (``floorplan-utilization``). The SRAM area counts the streets
between the slope table columns (below). Without them it was 2,007,013 um2, and the frozen RTL's
starting utilization 61.9%, on the same die.

The SRAM rows set a lower bound on the width. The input strip (110 um), the pool with its halos
(824.48 um), the crossbar column (95 um), three slope banks with their halos and the two streets
between them (1,949.44 um) and the margin give 2,998.92 um, which at 1.6:1 is a 3,000 x 1,875 um
die for a 110,000-cell design. The frozen RTL needed more area, so the die followed the cells and
the SRAMs keep their places against the west and north edges.

SRAMs and channels
------------------

Every SRAM is placed R0 or MX. Their pins are all on the bottom edge, so R0 faces them down and MX
faces them up, and the Metal5 straps of the grid run across their Metal4 supply stripes. Two SRAMs
whose pin edges face each other share a channel, 80 um wide in the pool and 160 um in the slope
tables. Their halos are 10 um on the pin edge, which leaves 60 um (140 um) of rows for the read
capture registers, the write pipeline and the BIST compare logic. Six slope banks face each slope
channel, and their nets can only leave it along its length. With 80 um the global router found
some 1,900 nets for 1,440 tracks at the channel's west mouth, and with 120 um 1,080 nets for 810
tracks. Since the rows of a channel count as free, the wider channels leave the die as it was.
Every other edge keeps a 20 um halo. Neighbouring pool SRAMs stand 20 um apart so that their halos
meet, and the three columns of the slope tables stand 60 um apart: the SRAMs block Metal1 to
Metal4, so a net from the X channel to the Y channel has to cross two rows, and with the columns
20 um apart such nets went round the rows' ends (4.3 mm of wire for two pins 350 um apart, 1.2 ns
at the slow corner, and two clock branches up to 0.35 ns late). The 20 um strip between the halos
of a street is a placement blockage over the whole height of the slope tables, so the street
carries wires only. At global route the streets took the worst setup path from -2.39 to -1.30 ns
and the total from -235 to -8.1 ns (``runs/012_via_resistance_streets_and_clock_eco.rst``). No
row runs under an SRAM or its halo.

==============  ===========================  ============================================================
Block           Size with halos              Arrangement
==============  ===========================  ============================================================
Pool            824.48 x 1,370.24 um         Eight 256x64 banks in four pairs, A_j (R0) above B_j (MX),
                                             pair 0 at the bottom. Placed at x = 110 um, centred in height.
Slope tables    1,949.44 x 855.12 um         Twelve 256x48 banks in four rows of three columns 60 um
                                             apart. Buffer X takes the top two rows and Y the two below,
                                             banks 0 to 2 of each in the upper row (R0) and 3 to 5 in the
                                             lower (MX). Placed against the north edge at x = 1,029.48 um.
==============  ===========================  ============================================================

The SRAMs' Liberty comes from the PDK's own copy, since the platform's copy gives ``A_DOUT`` a
capacitance limit of 6.4e-14 pF where 0.064 pF is meant (64 fF, about 350 um of wire).

The flow finds the SRAMs by their cell and reads the bank from the generate index of the wrapper
(``g_bank[k]``). Pool banks 0 to 3 are A0 to A3 and 4 to 7 are B0 to B3. Slope banks 0 to 5 are X0
to X5 and 6 to 11 are Y0 to Y5.

The SRAM's clock-to-output takes 5.15 to 5.40 ns of the 6.4 ns period at the slow corner. Each read
capture register is therefore put by the flow in the channel row nearest its ``A_DOUT`` pin before
global placement, and held there until the rest is placed. With that the worst read path met setup
with 0.30 ns to spare at placement, where it had missed by 1.33 ns when the placer chose.

The units are not fenced, except the TAP and its reset synchronizer, which are held in a strip
100 um tall over their pins on the south edge. Fencing the coders in columns was tried and made
timing far worse, because the placer kept every unfenced cell, their repair buffers included, out
of the fences (``runs/009_two_coders_to_gds.rst``).

The description below is of the last four-coder placement. In the last run the timing-driven placer put the coefficient ingress in
the west strip, the pool's registers in its channels, the crossbar and distributor beside the pool,
the slope unit, the truncation engine and the slope-table logic under the slope tables, and the
stream egress and the budget FIFO toward the east edge. The two coders spread over the rest and
overlap in the middle. The TAP ended above the pool, about 2.2 mm from its pins on the south edge,
and the register port's logic next to its pins.

Pins
----

Pins are on Metal3 on the west and east edges and on Metal2 on the south edge. The north edge has
none.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Edge
     - Ports
     - Place
   * - West
     - ``coef_data``
     - Quad ``j`` level with channel ``j`` of the pool, the channel that carries it to banks A_j and B_j.
   * - West
     - ``coef_valid``, ``coef_first``, ``coef_desc``, ``coef_ready``
     - Between channels 1 and 2.
   * - East
     - ``dec_*``, ``bud_*``
     - In the 200 um below the slope tables, beside the truncation engine.
   * - East
     - ``strm_*``
     - 320 um further down.
   * - South
     - ``clk``, ``host_clk``, ``tck``, ``rst_n``
     - Within 20 um of the middle.
   * - South
     - ``host_*``, ``host_rst_n``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - Below the pool.
   * - South
     - ``scan_en``
     - Beside the TAP pins (see Scan).
   * - South
     - ``scan_in[k]``, ``scan_out[k]``
     - Below the sixteenth of the die that chain ``k`` covers.

Supply grid
-----------

Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip, and the block puts nothing there.

============  ============================================  ==========
Layer         Shapes                                        Coverage
============  ============================================  ==========
Metal1        0.44 um rails along the rows
Metal5        5 um straps along the rails, a VDD and VSS    33%
              pair every 30.24 um, stopping 12 um short of
              each SRAM
TopMetal1     10 um VDD and VSS straps up, every 100 um     20%
Metal5        7 um straps every 20 um over each pool SRAM
              and 4 um over each slope SRAM, across their
              Metal4 stripes
Ring          5 um on Metal5 (sides across) and TopMetal1
              (sides up), 2 um from the core
============  ============================================  ==========

The rails join TopMetal1 through stacked vias where the straps cross them, and the Metal5 straps
along the rails merge with those stacks; the SRAMs' Metal5 straps join TopMetal1 at every crossing. The SRAMs' ``VDD!`` and ``VDDARRAY!`` both go to VDD and ``VSS!`` to
VSS. The TopMetal1 straps are the block's supply pins.

The supply enters at five taps per rail. Three stand at half and three quarters of the die's
width, and the two western ones over the middle of the pool. The pool's Metal5 straps join
TopMetal1 only on the straps above it, and the rail straps stop short of it, so the current of the
pool and of the input strip west of it crosses the pool on the pool's own straps; the western taps
stand over its middle to keep that path short. Each VDD tap is on the VDD strap nearest its point
and its VSS tap on the VSS strap beside it, at the same height. Sign-off's drop analysis
feeds the grid at these points only (``power.sources``).

=================  ===================  ===================
Point              VDD tap (um)         VSS tap (um)
=================  ===================  ===================
(pool, H/4)        480.16, 570.38       460.16, 570.38
(3W/4, H/4)        2,780.16, 570.38     2,760.16, 570.38
(W/2, H/2)         1,780.16, 1,140.77   1,760.16, 1,140.77
(pool, 3H/4)       480.16, 1,711.15     460.16, 1,711.15
(3W/4, 3H/4)       2,780.16, 1,711.15   2,760.16, 1,711.15
=================  ===================  ===================

``flow/pdn.tcl`` writes these to ``2_pdn.taps``, and the floorplan check compares them with the
sign-off's ``power.sources``. On layout 024 the project's own static drop at 1.25 times the load,
fed at these taps, is 1.70% under scan shift (VSS, fast corner) and 1.72% under BIST (VDD, slow
corner), both within the 2% limit. Sign-off's ``ir`` check of the func workload passed on 024
(1.23% of VSS at the workload's power, against its 1.6%).

Scan
----

The flow swaps every flop for its scan twin after the floorplan, but for the TAP's state,
instruction and ``test_mode`` registers, which stay plain. After the first global placement it
stitches sixteen chains by location. The core-clock flops are taken in a snake over 25 um columns
from west to east, up one column and down the next. The host and TAP flops join as one block where
the snake passes nearest to them, and the order is cut into sixteen equal chains. A cut never falls
inside that block, so every chain starts and ends on a core flop, and a cut that would end a chain on
a synchronizer's first stage moves back. No change of domain follows a synchronizer's first stage
either, because a scan hop loads it outside scan. Where the clock changes between two flops, a
lockup latch sits in the hop, gated by the launching flop's clock pin, on which that flop launches
at the rising edge, with ``RESET_B`` tied high. Into a flop of the same edge it opens in the low
phase (``sg13g2_dllrq_1``), and into one of the other edge in the high phase (``sg13g2_dlhrq_1``).
Either way the bit keeps half a period of setup and of hold across the two trees. Chain 2 crosses
three times: from ``clk`` to ``host_clk``, from a host flop into the falling-edge ``tdo`` register
of ``tck``, and from ``tck`` back to ``clk``. The bit crosses from a rising-edge flop into the
``tdo`` register within the cycle, so chain 2 shifts in one cycle fewer than it has cells, and the
shift simulation counts each chain's cycles from the clock edges of its cells.

==============================  ===================================
Figure                          Value
==============================  ===================================
Scan flops                      40,649
Chain length                    2,540 to 2,541
Shift cycles                    as the chain's length, but 2,539 for chain 2 (2,540 cells)
Lockup latches                  3, all in chain 2
Mean hop between scan flops     16.6 um
==============================  ===================================

The figures are those of layout 024. The chain order and lengths are written to
``build/flow/3_place.chains`` and handed off in ``handoff/scan_chains.txt``, one line per chain
(number, cells, lockups, shift cycles) followed by its cells from ``scan_in`` to ``scan_out``. ``scan_en`` gets a
buffer tree from the design-rule repair (fan-out 8). Its pin stands beside the TAP pins, because in
shift the falling-edge ``tdo`` register takes ``scan_en`` half a period after the shift clock, which
leaves only about 1 ns inside the block.

Clocking
--------

The three clocks enter near the middle of the south edge, so the tree of ``clk`` reaches the west and
east port registers alike. Port budgets count from the mean clock arrival at the block's registers.
The SRAM clock pins are scheduled about 0.4 ns ahead of their capture registers by the clock tree
stage. Each SRAM's clock pins move three buffers up their branch, and a buffer of their own (8x
drive) stands beside them, so the long branch drives one input per SRAM and the pins see a sharp
edge. Where a branch would then drive more than eight inputs, the SRAM buffers on it share one more
buffer. That gives the read paths more room and saves hold buffers at the SRAM inputs. Hung straight
on the branch, the pins saw edges of up to 1.2 ns at the typical corner against the SRAM's 0.48 ns
limit, and two branches drove 14 and 10 inputs.

Sign-off limits each port register's clock arrival to 0.5 ns from the mean (0.6 ns in shift, where
every flop is a port register). The tree builder takes no such limit without breaking global
routing (run 011i), so the ECO on the routed layout corrects the tree (``flow/clock_eco.tcl``): a
leaf buffer whose input wire takes more than 0.1 ns moves to a nearer buffer of the same tree that
switches about when its driver does, and every buffer above a register later than the mean by
0.3 ns is upsized (the largest buffer above, the next size at the leaf). On layout 012e sign-off
measured 0.303 ns in func and 0.507 ns in shift.

Modes
-----

Each mode has its own SDC in ``constraints/``, built from shared files for the clocks, the ports, the
crossings, the resets and the design rules. The layout flow uses ``constraints/flow.sdc``, which has
the functional clocks and leaves ``scan_en`` and ``test_mode`` free, so that repair also sees the
shift paths and the clock gates' test enables.

=========  =================================  =============================================================
Mode       Clocks                             Held by case analysis
=========  =================================  =============================================================
func       clk 6.4, host_clk 20, tck 40 ns,   ``test_mode`` = 0, ``scan_en`` = 0
           asynchronous
shift      all three at 20 ns, in phase,      ``test_mode`` = 1, with ``scan_en`` an input at 40% of the
           timed together                     clock
capture    as func                            ``test_mode`` = 1, ``scan_en`` = 0
bist       as func                            ``test_mode`` = 0, ``scan_en`` = 0, the twenty BIST enables = 1
=========  =================================  =============================================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Cells and nets are derated by 5%
early and late. Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF, and the
fan-out limit is 8. The port budgets are shares of the port's clock outside the block: 65% for
``coef_*``, 45% for ``strm_*``, ``dec_*`` and ``bud_*``, 50% of ``host_clk`` for ``host_*``, and 40%
for the TAP pins on ``tck`` and the scan pins on ``clk``. ``trst_n`` is timed against ``tck`` in
every mode. In shift and capture, where ``test_mode`` bypasses ``reset_sync``, ``rst_n`` and
``host_rst_n`` are timed the same way, ``rst_n`` against ``clk`` with 40% outside and ``host_rst_n``
against ``host_clk`` with the register port's 50%.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Exception
     - Modes
     - Reason
   * - Case analysis on ``u_tap.test_mode_q``, ``scan_en`` and the twenty BIST enables
     - all
     - Selects the mode, as in the table of modes.
   * - ``set_max_delay 6.4 -ignore_clock_latency`` and ``set_false_path -hold`` from clk to host_clk,
       host_clk to clk, clk to tck, tck to clk and host_clk to tck
     - func, capture, bist
     - Every path between two clocks ends in a two-stage synchronizer or carries data held stable behind
       a synchronized request, so only a bound of one core period is kept. From host_clk to tck the only
       path is the scan hop into the falling-edge ``tdo`` register.
   * - The same bound from ``rst_n`` and ``host_rst_n``
     - func, bist
     - Asserted asynchronously and released through ``reset_sync``, so they have no input delay.
   * - ``set_max_delay 5.6`` from the second stage of each reset synchronizer
     - flow only
     - Each tree must release its flops within a core period, a recovery check in func and bist. The
       repairs work on the trees as this bound, which leaves 0.8 ns for the recovery time, the
       uncertainty and the clock spread, and on the recovery checks alone left the coders' trees
       up to 1.3 ns over the period.
   * - ``set_max_delay 13.5`` from ``scan_en``
     - flow only
     - ``scan_en`` is held low in every mode but shift, so the flow bounds it as shift does rather than at
       40% of clk.
   * - ``set_max_delay`` 5.1 from ``scan_en`` and 18.5 from ``trst_n`` to ``u_tap.tdo_q``
     - flow only
     - The functional clocks of the flow's SDC do not show the half period that shift leaves these paths.

The BIST enable is the second broadcast stage of each bank (``u_mbist.g_bank[k]...u_bank.en_q``),
which drives that bank's ``A_BIST_EN``, so mode ``bist`` holds all twenty at 1.

RTL freeze
----------

The RTL was frozen at commit c525f51 with ``NUM_CODERS`` = 2, and later RTL changes need a reason
from a report, a review or a failing test. The BIST hold of review finding D4 (commit 3886d63), the
coders' clock gates (commit 7eaa318, run 013), the renamed ``s3_therm`` array (commit b1c723f,
run 015) and the mends of commit 658da46 (coder time at high coded rates, live windows, the BIST
hold with TCK stopped) all keep the frozen outline. The last of these added 10.6% of cells, which
raised the starting utilization to 68.5% (see Die).

The supply taps follow the outline and the pool (see Supply grid). The floorplan check fails if
the sign-off configuration's supply sources differ from those that ``flow/pdn.tcl`` writes.
