012 Via resistance, streets between the slope table columns, and a clock ECO
============================================================================

Run 011 left sign-off's timing of layout 011j at -0.293 ns of setup (12 endpoints from one
slope table capture register into the truncation engine), -0.043 ns of hold in shift, one slew
and one capacitance miss, and clock port skew over the limit, while the ECO's own timing of
the same layout had read -0.00 ns.

The extraction
--------------

The flow and sign-off extract with the same rules file, and the totals of the failing net agreed
(0.670 and 0.673 pF), but its resistance did not: 1,961 ohm in the flow's SPEF and 2,802 ohm in
sign-off's. The platform's wire settings, read with every stage's constraints, put 2 ohm on each
via cut and stay in the database; the kit's technology LEF gives 20 ohm (22 on a contact), and
sign-off's extraction uses the LEF's values. The flow now sets the LEF's values on the cut layers
for its extraction and the estimates' values back after it. Timed the same way, layout 011j then
reads -0.37 ns where sign-off read -0.293 ns: the same path, 0.08 ns on the safe side.

With the true vias the routed design read -2.14 ns (-137 ns in all) before the ECO, and the ECO
left -0.50 ns (run 012a). A second ECO round on the extracted wires of the first gave -0.53 ns
(012c), and a lower price for area in the repair (``set_opt_config -area_per_period 20``) made it
stop early, at -0.81 ns and -54.6 ns in all (012b). The failing paths were the nets of run 011:

::

    Net net71635  (max_cap71635/X, sg13g2_buf_16 at 1691,1990 um)
      loads at 1720,1676 and 1719,1680 um, and at 1706,1975 um
      routed length 4,256 um, 0.76 pF, 0.88 ns of wire to u_slope_table._1379_/B1

The driver sits in the channel of slope buffer X and two loads in the channel of buffer Y,
350 um apart, with two rows of SRAMs between them. The SRAMs block Metal1 to Metal4 and the
columns stood 20 um apart, so the router took the net round the rows. Two clock branches crossed
the same rows and took 0.22 and 0.35 ns of wire, which left the registers below them up to 0.85 ns
after the mean arrival.

Streets
-------

The three columns of the slope tables now stand 60 um apart, and the 20 um strip between the
halos of each street is a placement blockage over the tables' height (``flow/floorplan.tcl``).
The die stays the frozen outline; the derived die grew to 3,651.52 x 2,285.32 um, within the 1%
check, and the starting utilization is 62.13%. Global routing of the same netlist:

==========  ======================  ======================
Run         Setup at global route   Overflow left by the
                                    incremental reroute
==========  ======================  ======================
011j        -2.39 ns, -234.9 ns     2,697 tracks
012d        -1.30 ns, -8.1 ns       1,680 tracks
==========  ======================  ======================

Both routed with no violation.

The clock ECO and the repair rounds
-----------------------------------

``flow/clock_eco.tcl``, sourced by the ECO, moves a leaf buffer whose input wire takes more than
0.1 ns to a nearer buffer of the same tree that switches about when its driver does, and upsizes
every buffer above a register later than the mean by 0.3 ns (0.35 in 012d). Moving branches
higher up moved hundreds of registers at once, and one such move made the capture of the failing
setup path 0.4 ns earlier, so only leaves move. On 012e two leaves moved and 192 buffers grew;
the latest register stayed at +0.52 ns from the mean, and those over +0.5 ns went from 54 to 23.
On 011j the same procedure took the latest from +0.85 to +0.46 ns.

The ECO lifts the constraints' cross-clock hold waiver for its hold repair, so that the crossings
that shift mode times as ordinary paths are repaired, and it repairs in three rounds, each on
the extracted wires of the round before. Run 012d repaired twice on the streets and left -0.02 ns
in the flow's constraints, but -0.05 ns (12 coefficient input registers) in func: the port
budgets count from the register nearest the clock's mean arrival, picked when the constraints are
read, and the ECO had read them before the wires. The ECO and the own timing report now read the
constraints after the wires and again whenever the tree or the wires change.

==========  ========================================  ==========  ==========  =======
Run         Change                                    Setup       Total       Hold
==========  ========================================  ==========  ==========  =======
012a        LEF via resistance, one round             -0.50 ns    -2.92 ns    +0.07
012b        two rounds, area_per_period 20            -0.81 ns    -54.60 ns   +0.11
012c        two rounds                                -0.53 ns    -6.82 ns    +0.11
012d        streets, clock ECO, two rounds            -0.02 ns    -0.06 ns    +0.08
012e        constraints after the wires, 3 rounds     +0.04 ns    0.00 ns     +0.09
==========  ========================================  ==========  ==========  =======

Figures are the ECO's own timing on its extraction at the slow (setup) and fast (hold) corner in
the flow's constraints. On 012e the own report of each mode gave +0.04 ns of setup in func,
capture and bist and +0.15 ns in shift, hold +0.09 ns (+0.02 ns in shift), no slew, capacitance
or fanout miss; the registers of clk are clocked at 2.426 ns on average, the latest +0.532 ns.
The rounds of 012e: -0.13, -0.01 and +0.04 ns.

Own checks on 012e
------------------

``make own-checks``: floorplan and scan 19 of 19 (16 chains of 2,310 to 2,311 flops, mean hop
16.7 um, 3 lockups), equivalence of the routed netlist with the RTL, scan shift through all 16
chains, no unknown control output after reset, hold-buffer area 1.05% of the cell area, and the
scan-shift drop 1.65% (VSS, slow corner) pass. The BIST drop fails at 2.25% (VDD) and 2.40% (VSS)
at the fast corner, now worst at the west edge beside the pool (x = 105 to 142 um), 750 um from
the nearest taps; on 011j it was 2.13% and 2.14% in the upper slope channel.

Sign-off on 012e
----------------

The sign-off ran on 012e in groups (``--only``, ``--record``), the decks apart from the timing:

================  ======  ======================================================================
Check             Result  Notes
================  ======  ======================================================================
parasitics        pass    3 corners
corners           pass    18 items
slack             pass    84 items; setup +0.049 ns (func slow, ``coef_data[225]`` into its
                          input register), hold +0.018 ns (shift fast, a scan lockup latch into
                          the ``tdo`` register)
electrical        pass    no slew, capacitance or fanout miss; worst slew at an SRAM data pin,
                          0.362 ns against 0.595
clocks            pass    port skew 0.303 ns in func (limit 0.5), 0.507 ns in shift (limit 0.6)
sdc               pass    44 items
constrained       pass    33 items
exceptions        pass    20 exceptions
lvs               pass    11 items, the SRAMs as the kit's black boxes
drc               pass    3 items, 7,657 s, the SRAMs as the kit's black boxes; the run notes
                          that density was not checked
design, size      pass
bench             pass    17 items
coverage          pass    lines 98.3%, branches 97.5%
structure, equiv  pass    equiv: every output, register, clock, reset and macro input proved
gatesim           pass    24 items, synthesized and final netlists
crossings         pass    14 items
mutants           pass    28 of 30 and 19 of 20 caught
rtl               open    5 of 6 items; the same 344 registers paired with the wrong RTL bits
                          (the check's fault, ``signoff/pending``)
placement         pass
antenna, grid     pass
macros, power     pass    power 359.3 mW
ir                pass    the func workload, fed at the five taps of each rail
routing           pass    6 items
lock              pass
goals             open    throughput 7.18 samples per cycle at two coders against 13.6
================  ======  ======================================================================

::

    PASS  slack        84 of 85 items passed   (the 85th: the pending row, since removed)
    PASS  clocks       44 of 45 items passed   (the same)
    port_skew/shift/slow_1p08V_125C/clk: 0.50683 ns (at most 0.6); 0 of 36874 port registers over
    setup/func/slow_1p08V_125C: 0.049129 ns (at least 0), coef_data[225] to u_coef_ingress.pin_beat_q[225]
    hold/shift/fast_1p32V_m40C: 0.017823 ns (at least 0), scan_lockup_2_1/Q to u_tap.tdo_q$_DFF_NN0_/SCD

With DRC every check of the sign-off has run to an end on 012e; the DRC run alone, with
``--record``, also reported that it had no figure to record, which is the record item's error
and not the deck's. The CI script ran on a fresh clone with an empty ``HOME`` beside the DRC and
passed in 44 min 26 s; its layout is byte for byte that of 012e (the same ``7_final.def``), and
its ``slack`` run gave the same +0.049 and +0.018 ns.
