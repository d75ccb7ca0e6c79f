009 Two coders, clock trees, routing and the GDS
================================================

At four coders the block synthesizes to 372,574 cells. The sign-off command fits this machine up
to about 150,000 cells at 130 nm, and its IHP run took 31 GB at 145,000, so a full sign-off of the
four-coder layout would not have fitted in 48 GB. The specification accepts two to four coders,
and two keep 2160p60 4:2:2, so ``NUM_CODERS`` is now 2 (195,366 cells, under the 330,000 that the
size check allows). The throughput target of 13.6 samples per cycle is then missed (7.18).

The first clock tree on the four-coder placement (run 009a) showed four causes of slack that
placement had hidden, each fixed before the next run:

* The datapath reset reached about 69,000 flops from one BIST flop through some 45 buffers and
  missed recovery by 1.54 ns. Each coder and each side of the datapath now has its own
  ``reset_sync``. Repair then still buffered each of their nets as a chain along its sinks
  (6 ns inside one coder), so placement builds a balanced tree on each of them
  (``flow/reset_tree.tcl``), and the worst recovery path met.
* Fencing the four coders in columns (run 009b) made things far worse (-17 ns): the placer kept
  every unfenced cell, the repair buffers of the coders' nets included, out of the fences. The
  fences were taken out again.
* ``host_clk`` and ``tck`` reached their registers 2 ns before ``clk``. In shift mode the three
  clocks run in phase, so the falling-edge ``tdo`` register missed ``scan_en`` by 1.09 ns. Their
  ports now get buffers up to the core tree's mean latency (14 and 13 buffers).
* The TAP had been placed 2 mm from its pins, and ``trst_n`` missed its bound into ``tdo`` by
  0.41 ns. The TAP is now fenced over its pins.

On the two-coder layout the refinement pass's hold fault showed in the bench (see the
verification document, Results), and the RTL fix went in before this run.

The Metal5 straps of the supply grid, which pdngen drew in a grid of their own, shorted the via
stacks of the other net and doubled the TopMetal1 vias of their own: the first detailed route
(run 009c) ended with 58,937 violations, every one on a supply net. Drawn by the grid stage along
rails of their own net, 5 um every 30.24 um, and stopped 12 um short of each SRAM, they leave the
router with no violation (run 009d).

The last run (009d) went from the placement to the GDS in 7 minutes 43 seconds on 8 threads.

================================  ==========================  ==========================
Figure                            Run 008 (four coders)       Run 009d (two coders)
================================  ==========================  ==========================
Synthesized cells                 372,574                     195,366
Die (um)                          4,696 x 2,935               3,646.72 x 2,281.54
Starting utilization              62.0%                       61.9%
Scan chains                       16 x 4,335-4,336            16 x 2,310-2,311, 3 lockups
Mean scan hop                     15.7 um                     16.5 um
clk tree latency (slow)           none                        1.50 to 2.33 ns, 86 ps slew
Setup WNS after the tree          none                        -0.21 ns (one path)
Setup WNS / TNS at global route   none                        -1.68 ns / -95.5 ns
Router violations                 none                        0
================================  ==========================  ==========================

Global routing still left 78 gcell edges over capacity, near the crossbar between the pool and the
slope tables. The Metal5 straps take a third of that layer, and setup at global route was 0.5 ns
worse than in run 009c with a tenth (-1.15 ns).
