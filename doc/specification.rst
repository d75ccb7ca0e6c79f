Mopti-HTBC block specification
==============================

Mopti-HTBC is the HTJ2K block coder of a 2160p contribution encoder. It codes quantized 32x32 code-blocks with the high-throughput block coder of ITU-T T.814 | ISO/IEC 15444-15 and chooses, per window of up to 512 code-blocks, how much of each code-block to keep so that the window fits a byte budget. It is built in IHP SG13G2 and runs at 156.25 MHz, the word clock of the 10GBASE-R port that carries the encoder's output.

The ports and registers are specified in the interface document (``doc/interface.rst``), the coding passes in the coding specification (``doc/coding.rst``) and the slope and truncation rules in the rate-control specification (``doc/rate_control.rst``). This document covers the units, the budgets that size them, clocking, test, and the floorplan (``doc/spec_physical.rst`` gives the derivation of the layout).

Data flow
---------

A code-block comes in on the west port as 64 beats of four quads. The input distributor writes it into one half of a ping-pong coefficient pool, one slot per coder, while the coders drain the other half. When a half is full, all coders start together, each on its own slot, and take one quad per cycle through a rotating crossbar. Each coder runs two lanes in lockstep, one per candidate cleanup plane. A lane produces the cleanup, SigProp and MagRef passes, their five sub-streams (MagSgn, MEL, VLC, SigProp, MagRef), and a length and a distortion estimate for each pass. The sub-streams leave at once through the stream egress on the east port. The lengths and distortions go to the slope unit, which forms log-domain slopes and a convex hull over the six candidates and writes one entry per code-block into a double-buffered slope table. Once a window is complete and its budget has arrived, the truncation engine bisects a slope threshold against the budget and emits one decision per code-block.

No code-block is ever held whole after coding. The frame-store writer keeps every sub-stream and uses the decisions to pick what goes into the codestream.

Units
-----

====================  ==========  ==================================================================
Unit                  Clock       Function
====================  ==========  ==================================================================
``coef_ingress``      clk         Capture flops at the west pins and a two-entry skid buffer, so ``coef_ready`` comes from a flop.
``coef_distributor``  clk         Frames beats into code-blocks, numbers code-blocks and windows, writes beat ``b`` of slot ``s`` to bank ``j`` at ``s*64 + b``, keeps the descriptors, announces each closed window to the slope unit.
``coef_pool``         clk         Eight 256x64 banks, half A (A0 to A3) and half B (B0 to B3). A half is filled or drained, never both.
``coef_crossbar``     clk         Starts a round on a full half once all coders are idle. Coder ``c`` reads quad ``t - c`` at cycle ``t`` from bank ``(t - c) mod 4``.
``ht_coder``          clk         Two ``ht_lane`` and two ``byte_packer``. One per slot, ``NUM_CODERS`` in all.
``ht_lane``           clk         Cleanup at plane ``p`` one quad per cycle, SigProp and MagRef at ``p - 1`` one line-pair behind, distortion and length per pass.
``byte_packer``       clk         Five sub-streams to bytes with the standard's stuffing and termination, in chunks of up to 16 bytes.
``stream_egress``     clk         Round-robin merge of the ``2 x NUM_CODERS`` packers onto the ``strm_`` port.
``slope_unit``        clk         Slopes, convex hull and the slope-table entry of each code-block. Owns the two slope buffers.
``slope_table``       clk         Twelve 256x48 banks, buffer X (X0 to X5) and buffer Y (Y0 to Y5).
``trunc_engine``      clk         Bisection of the threshold against the window's budget, then the decisions.
``budget_ingress``    clk         Four-entry FIFO of window budgets.
``host_bridge``       host_clk    Four-phase register port, carried into the core domain by synchronized levels.
                      and clk
``reg_file``          clk         Control, status, event and count registers.
``tap_ctrl``          tck         IEEE 1149.1 TAP with IDCODE, BYPASS, SCAN and MBIST.
``mbist_ctrl``        clk         March C- on all twenty SRAMs in parallel through their BIST ports.
====================  ==========  ==================================================================

The sizing parameter is ``NUM_CODERS`` (default 2, range 2 to 4). The block is built with two coders: at four it synthesizes to about 372,000 cells, more than the sign-off can run on one machine, and two coders still keep 2160p60 4:2:2 (see Coder time). Every half of the pool keeps four banks at any ``NUM_CODERS``, because a beat writes four quads, and holds ``NUM_CODERS`` code-blocks in slots 0 up. SRAMs, clock gates, synchronizers and reset synchronizers stand behind the wrappers ``sram_256x64``, ``sram_256x48``, ``cg_gate`` (on ``sg13g2_slgcp_1``), ``sync_2ff`` and ``reset_sync``.

Windows and halves
~~~~~~~~~~~~~~~~~~

The code-block that closes a window also closes its half, so the next window starts in slot 0 of the other half and a half never holds two windows. A window of one code-block therefore uses one round of the coders by itself. Windows are numbered 0 to 3 in turn from reset, and the number travels with every code-block into its stream tags and its decision. Up to three windows can be live at once (one in truncation, one waiting for it and one in the coders), so two bits tell them apart. The coefficient crossbar keeps to that bound: it counts the windows from their first round to their last decision, and the first round of a fourth window waits.

Stalls in the crossbar
~~~~~~~~~~~~~~~~~~~~~~

Bank 0 serves a different coder every cycle, so in one cycle its capture register holds coder 0's quad, its read data is coder 1's and its address is coder 2's. (That is at four coders. At two, a bank's pipeline holds coder 0's read, coder 1's and an idle slot, and the same rule applies.) A stall therefore cannot simply freeze the crossbar: the capture register, which has no enable because the read path has only about 0.5 ns to spare, would load coder 1's word into coder 0's slot. Instead a stall stops the rotation counter and the addresses first, and every read carries an advance bit and its coder number down the read pipeline with its data. A coder advances only on a quad whose advance bit is set. Up to three reads are in flight when a coder raises ``coder_hold``, so each coder keeps room for three more quads.

Slope entries and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slope entry holds the six candidates of a code-block in a fixed slot order (slot ``n = 3 x lane + pass``), each with an 11-bit slope code and a 12-bit cumulative length, and the code-block's subband. The slot says which lane and how many passes a candidate is, so no lane bit is stored, and two candidates of equal length from the two lanes (262 bytes each, say) remain distinct. Six times 23 bits and the subband fill 140 of the entry's 144 bits.

The cleanup plane of each lane is not in the entry. It travels in the tag of that lane's sub-streams instead, and the frame-store writer looks it up by window, code-block and lane. Keeping the two planes of every code-block until its decision would take 512 x 8 bits per buffer, which is either thousands of flops or two more SRAMs.

Budgets
-------

Coder time
~~~~~~~~~~

A code-block is 256 quads, one per cycle, and a coder may take at most 300 cycles per code-block. The last stripe's refinement (32 stripe columns at two per cycle, 16 cycles) and the termination of the five sub-streams end before the distortion totals settle, and a coder raises ``coder_idle`` 24 cycles after its last quad. A round of S code-blocks then takes 260 + (S - 1) + 24 cycles from one ``block_start`` to the next, 285 at two coders and 287 at four (bench runs ``test=workload`` and ``test=rates``). Four coders therefore code at least 4 x 1024 / 300 = 13.65 samples per cycle, and 14.27 at 287 cycles a round. 2160p60 4:4:4 needs 3840 x 2160 x 3 x 60 / 156.25 MHz = 9.55 samples per cycle, and two coders (6.8) keep 2160p60 4:2:2 (6.4). The block as built has two coders, so it meets 4:2:2 and misses the 13.6 samples per cycle of four. The input port brings 16 samples per cycle, so it never limits.

A round never mixes windows, so a window of ``n`` code-blocks takes ``ceil(n / 2)`` rounds at two coders, and a window with an odd count codes its last round with one coder idle. At 300 cycles a round such a window runs at 6.83 x n / (n + 1) samples per cycle, which keeps the 6.4 of 2160p60 4:2:2 only from n = 15 up. The built block therefore keeps 4:2:2 for windows with an even count of code-blocks and for odd counts of 15 or more.

The 300 cycles hold while the stream port keeps up. It carries one chunk of up to 16 bytes per cycle. A code-block at b coded bits per sample over both lanes makes 128 b bytes, in 8 b full chunks and up to twelve partial ones (five sub-streams and the VLC head in each lane), so a round stays within 300 cycles up to about 8 bits per sample at four coders and about 17.5 at the two built. Below those rates the packers keep coding while a lane waits for the port, and the rounds stay at 285 and 287 cycles (bench runs ``test=rates``, case ``rates_high`` at two coders and ``rates_low`` at four). A lane's MagSgn stuffer makes at most four bytes per cycle, so a lane above about 8 MagSgn bits per sample also stalls the coders. Full-scale code-blocks at low planes (5 to 6 kB over both lanes) exceed both limits, and then a code-block takes longer than 300 cycles but nothing is lost. The sustained workload uses coefficients at realistic rates, and a full-scale case checks that the stalls lose nothing.

Truncation
~~~~~~~~~~

The 11-bit slope code is resolved by 11 bisection passes, so ``ITER_LIMIT`` runs 1 to 11. A pass over ``n`` code-blocks reads two entries per cycle and takes ``n/2`` cycles plus at most 16 cycles of pipeline, and the decisions leave at one per cycle, so

    T(n) = 11 x (n/2 + 16) + n + 32

For ``n = 512`` that is 3,536 cycles against the 3,700 allowed, with ``dec_ready`` high. Because a window closes its half, the next window's last entry comes at least 256 cycles after the previous one's, so a window queued behind a full one ends within 3,536 - 256 + T(n) cycles of its own last entry, which is 3,500 for ``n = 1``.

Two slope buffers keep full rate while each window after a window of ``n`` code-blocks holds at least ``T(n) / 75`` code-blocks (48 after a full window), since four coders deliver a code-block every 75 cycles. Two coders deliver one every 150 cycles, so there the bound is ``T(n) / 150`` (24 after a full window). A shorter window makes the slope unit hold the coders' hand-off until a buffer is free. The hold is counted in ``STALL_CYCLES`` and loses nothing.

Memory BIST
~~~~~~~~~~~

Every SRAM is 256 words deep, so March C- (10 operations per word) takes 2,560 cycles on all twenty in parallel. The idle cycles around ``A_BIST_EN`` changes and the pipeline bring it to about 2,600 cycles against the 5,000 allowed.

SRAM read path
~~~~~~~~~~~~~~

The SRAM clock-to-output time is 5.15 to 5.40 ns at the slow corner. With 3% uncertainty (0.19 ns) and 5% OCV only about 0.5 ns is left, so read data goes straight into a capture register in the channel right below the pin edge, with no logic between. ``A_DOUT`` drives at most 64 fF, about 350 um of wire, which the 80 um channels keep well inside. The SRAM clock pins are scheduled about 0.4 ns ahead of their capture registers. Setup at the SRAM inputs is negative and hold there is up to 1.05 ns at the slow corner, so the early clock also saves hold buffers. The bit-mask pins are tied high, because every write is a whole word, and ``A_DLY`` is tied high as the datasheet asks.

Ports
~~~~~

Port budgets count from the mean clock arrival at the block's registers, because the chip balances its tree to that point. Port registers must therefore sit within the sign-off skew window of the mean, and the clock pins stand near the middle of the south edge so that the tree reaches the west and east edges alike. On the west port, with 4.16 ns of input delay, about 2 ns remain for the input buffer, the wire and the capture flop, so no logic stands before the capture flops and ``coef_ready`` comes from a flop.

Clocks, resets and modes
------------------------

The three clocks (``clk`` 6.4 ns, ``host_clk`` 20 ns, ``tck`` 40 ns) are mutually asynchronous. The interface document gives the resets, their minimum lengths and what a reset of each domain alone does. Two rules shape the RTL:

* The core reset reaches the host side only through a ``sync_2ff`` on ``host_clk`` and acts there as a synchronous control. It clears the returning acknowledge and holds ``host_ack`` low. An asynchronous clear on the host side would make ``host_ack`` fall inside the setup window of the host and of the bridge's own request logic, neither of which is in reset, and the host could take an access as complete while the bridge repeats it.
* The TAP controller's state register, instruction register and ``test_mode`` flop are reset by ``trst_n`` directly, so the TAP follows TMS from the first TCK edge after ``trst_n`` rises, as the chip's own TAP does.

A memory BIST run holds the datapath in reset from its start to its end. Work in flight is dropped and ``EVENTS.BIST_DROPPED`` tells the host. The coders' clocks stop behind a clock gate each for the run, which removes most of the run's load on the supply; the control specification gives the gate's enable. The hold also keeps every functional SRAM port idle around each ``A_BIST_EN`` change, as the datasheet requires.

=========  ==========================================  ===================================================
Mode       Clocks                                      Held by case analysis
=========  ==========================================  ===================================================
func       clk 6.4, host_clk 20, tck 40, asynchronous  ``test_mode`` = 0, ``scan_en`` = 0
shift      all three at 20 ns, in phase                ``test_mode`` = 1 (``scan_en`` is timed as an input)
capture    clk 6.4, host_clk 20, tck 40, asynchronous  ``test_mode`` = 1, ``scan_en`` = 0
bist       clk 6.4, host_clk 20, tck 40, asynchronous  ``test_mode`` = 0, ``scan_en`` = 0, BIST enable = 1
=========  ==========================================  ===================================================

In test mode the reset synchronizers are bypassed by their reset pins and the clock gates are opened by ``scan_en`` on their test-enable pin.

Test
----

Every flop except the TAP controller's state, instruction and ``test_mode`` registers is a scan flop. The 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``, one ``scan_en``) are stitched by location after the first global placement, balanced within 1%, with an average hop under 30 um. A lockup latch sits at every change of clock domain in a chain. The host and TCK flops share one chain with core flops, and no chain ends on a synchronizer's first stage.

The BIST enable reaches every bank's ``A_BIST_EN``, and ``A_BIST_CLK`` is tied to the bank's ``A_CLK``, so the functional and BIST ports are timed against one clock. The BIST address, controls and data background are broadcast through two pipeline stages, and every bank has its own compare register and sticky fail bit. The status is read through the TAP.

Floorplan
---------

The die is a 1.6:1 rectangle, wider than tall, sized from the first synthesis at 62% starting utilization (standard-cell area with scan flops over the core less the SRAMs and their halos). Every SRAM is placed R0 or MX, so that the Metal5 straps cross its Metal4 supply stripes. Facing pin edges share an 80 um channel with narrow halos on the pin side, which leaves at least 60 um of rows for the capture registers, write pipeline and BIST compare logic. Elsewhere macros keep 20 um halos. Data flows west to east: the input strip and the pool on the west, the crossbar column beside it, the slope tables along the north edge, the coders below them, and the engine and egress at the east end. The physical specification gives the region sizes from the synthesized area.

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, with a Metal5 and TopMetal1 core ring. TopMetal2 belongs to the chip. The supply enters at the five TopMetal1 taps per rail, two over the middle of the coefficient pool at H/4 and 3H/4 and three at (3W/4, H/4), (W/2, H/2) and (3W/4, 3H/4), as the physical specification's tap table gives them.

The static drop limit is 2% at 1.25 times the highest of three loads (full-rate coding, scan shift, BIST on all twenty SRAMs), which is 1.6% (19 mV) at the load itself. BIST alone draws about 20 x 72.6 uW/MHz x 156.25 MHz = 227 mW in the SRAMs. The chip's own grid above this block takes its own share of the 2%, so the chip integration notes state the block's measured drop.

RTL freeze
----------

The RTL is frozen at commit c525f51, with ``NUM_CODERS`` = 2. Later RTL changes need a reason from a report, a review or a failing test. Three changes have followed: the BIST hold of review finding D4 (commit 3886d63); the coders' clock gates (commit 7eaa318), for the BIST load's static drop, which the project's drop check had measured at 2.40% against 2% (run 013); and the cleanup pass's ``s3_therm`` array counted from bit 0 (commit b1c723f), a renaming with no change of logic, for the sign-off's ``rtl`` check, which had paired 344 registers with the wrong RTL bits (run 015). The physical specification (section RTL freeze) gives the standard-cell area, the die and the five supply taps that follow from it.
