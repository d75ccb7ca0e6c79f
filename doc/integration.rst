Integration notes
=================

Mopti-HTBC is delivered as a hardened block with its GDS, LEF abstract, Liberty timing views, netlist, SPEF and SDC. This note lists what the chip must provide and respect around it. The ports themselves are specified in the interface document.

Neighbours
----------

The wavelet engine drives the coefficient port on the west edge. Its rounding logic drives ``coef_data`` directly across a channel, so the block budgets 65% of the period outside and captures the port in flops right behind the pins. ``coef_ready`` comes from a flop.

The frame-store writer takes the ``strm_`` and ``dec_`` ports on the east edge and lays out each code-block from the sub-streams that its decision names. It must accept stream chunks without waiting for decisions. A window's decisions need all of its code-blocks coded, and a stalled stream port stalls the coders, so a writer that waits for decisions deadlocks the block. The writer keys sub-streams by window number, code-block index and lane, and at most three windows are live between a window's first chunk and its last decision.

The budget source feeds ``bud_bytes`` on the east edge, one budget per window in window order. A window whose budget is late has its decisions delayed by the same time, and the 3,700-cycle figure assumes that the budget is present when the window's last code-block is coded.

Resets
------

``rst_n``, ``host_rst_n`` and ``trst_n`` must each be held low for at least 200 ns. A core reset and a memory BIST run restart the whole datapath, including the window numbering and the budget FIFO. The chip must therefore apply ``rst_n`` together with the resets of the wavelet engine's output stage, the budget source and the frame-store writer, and load the MBIST instruction only while those are held idle. After either, the block expects window 0 to begin with a fresh code-block and a fresh budget, and the writer must drop every sub-stream that has no decision. If the wavelet engine is still in the middle of a code-block when the reset ends, the block discards beats until the next ``coef_first``.

Clocks
------

``clk`` is the 156.25 MHz word clock of the 10GBASE-R port. ``host_clk`` (50 MHz) and ``tck`` (25 MHz) are asynchronous to it and to each other. The block's port budgets count from the mean clock arrival at its own registers, so the chip's tree should be balanced to the insertion delay given in the Liberty views. The clock pins stand near the middle of the south edge.

Test
----

The block's TAP is chained behind the chip's own. Its instruction register is four bits long and its codes are in the interface document. Loading SCAN raises ``test_mode``, which bypasses the reset synchronizers and lets ``scan_en`` open the clock gates. Shift runs all three clocks at 50 MHz in phase. The 16 scan chains, their order, lengths and shift cycles are in the hand-off file that the layout writes. Each chain shifts in as many cycles as it has cells, except chain 2, whose 2,540 cells shift in 2,539 cycles, because its bit passes from a host flop into the falling-edge ``tdo`` register within the cycle.

Memory BIST is started by loading MBIST and its status is read through the same data register. A run takes about 2,600 core clocks.

Power
-----

The block has a Metal5 and TopMetal1 grid. The chip's TopMetal2 straps must land on the five TopMetal1 taps per rail, two over the middle of the coefficient pool at H/4 and 3H/4 and three at (3W/4, H/4), (W/2, H/2) and (3W/4, 3H/4), as the physical specification's tap table gives them. The block's own static drop is held to 1.6% at its highest load, and the chip's grid above it adds to that, so the chip's budget must allow for both. TopMetal2 is left free over the block.
