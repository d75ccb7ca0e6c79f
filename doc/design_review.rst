Design review
=============

The plan was reviewed against the requirements before design work started, by readers who had no part in it and were given only the requirements and the plan. A second reading of the plan followed, and the changes it brought were reviewed the same way. Each finding below names its failing case, its severity, the fix in the design (or why there is none) and the test or run that covers it. The status column says whether that test or run has been done on the current design and what it gave.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 20 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Die sized from the bare SRAM area (1.60 mm2). With halos and channels the SRAMs take 2.15 mm2, so 2.0 mm2 of cells would sit at 71%.
     - high
     - Utilization counts cells over the core less the SRAMs and their halos. The die is derived from the SRAM footprints with channels and halos and redrawn from the first synthesis.
     - ``scripts/check_floorplan.py`` on the placed design (utilization 62%, outline 1.6:1)
     - see README status
   * - R2
     - 40 um channels with 20 um halos left no rows, so read capture registers sat up to 794 um from ``A_DOUT``.
     - high
     - 80 um channels between facing pin edges with narrow halos on the pin side, at least 60 um of rows.
     - sign-off ``timing`` (SRAM read paths at slow) and ``electrical`` (``A_DOUT`` capacitance)
     - pass on 016: setup +0.091 ns at the slow corner, no capacitance miss
   * - R3
     - Slope banks turned R90 left 166 tracks for 181 nets at each channel mouth, and their Metal4 stripes ran parallel to the Metal5 straps.
     - high
     - Every SRAM R0 or MX. Slope tables as four rows of three banks along the north edge, X rows and Y rows each facing one channel.
     - global route overflow; sign-off ``grid`` and ``macros``; ``scripts/check_floorplan.py`` (orientation)
     - pass on 016: the incremental global route left 399 tracks of overflow, which detailed routing cleared with no violation; ``grid``, ``macros`` and the floorplan check passed
   * - R4
     - With whole-segment packing, a packer with small FIFOs fills by quad 32 and deadlocks all coders.
     - high
     - Five tagged sub-streams leave in the order made. Only the fusable last MEL/VLC bytes and the first VLC bytes wait.
     - bench run ``backpressure`` (full-scale code-block); ``tests/decode`` (independent decoder on the writer's layout)
     - see ``doc/verification.rst``
   * - R5
     - Equal candidate lengths from both lanes (262 bytes each) left the decision unable to name the lane.
     - medium
     - Candidates stand in a fixed slot order (lane and pass by slot), so equal lengths stay distinct.
     - bench run ``malformed`` (equal lengths); ``tests/unit/rate_control``
     - see ``doc/verification.rst``
   * - R6
     - A short window behind a full one ended 3,751 cycles after its last entry. Windows sharing a half gave two coders one tag.
     - medium
     - A window's closing code-block closes its half (at most 3,500 cycles for a one-code-block window).
     - bench run ``truncation`` (``truncation_cycles``)
     - see README status
   * - R7
     - After a full window and a short one, the next window found no free slope buffer for about 2,900 cycles.
     - medium
     - The slope unit holds the coders' hand-off while no buffer is free, and the specification states the window sizes that keep full rate.
     - bench run ``truncation`` (512, 4, 4 windows, ``STALL_CYCLES``)
     - see ``doc/verification.rst``
   * - R8
     - ``trst_n`` through a two-flop synchronizer left the TAP in Test-Logic-Reset for two TCK edges.
     - high
     - State, instruction and ``test_mode`` registers reset by ``trst_n`` directly.
     - bench run ``tap`` (TMS 0 on the first edge after ``trst_n``)
     - see ``doc/verification.rst``
   * - R9
     - BIST started in mid-traffic overwrote the pool and slope tables while the datapath ran on.
     - high
     - A BIST run holds the datapath in reset and sets ``EVENTS.BIST_DROPPED``.
     - bench run ``bist_midtraffic``; sign-off ``faults`` with the hold taken out (``bist_without_hold``)
     - the planted fault fails bench run ``bist``; see ``doc/verification.rst``
   * - R10
     - A core reset during an acknowledge let ``host_ack`` rise 15 ns into the reset.
     - medium
     - The core reset reaches the host side, clears the returning acknowledge and holds ``host_ack`` low (now through ``sync_2ff``, see S1).
     - bench run ``registers`` (``rst_n`` in each cycle of a handshake); ``tests/unit/control``; sign-off ``faults`` with ``host_ack`` left high through a core reset (``host_ack_held_in_reset``)
     - the planted fault fails ``tests/unit/control`` but not the bench, whose host never holds ``host_req`` after an acknowledge (listed in ``doc/verification.rst``)
   * - R11
     - Full-scale code-blocks at low planes need 5 to 6 kB, which the stream port cannot carry in 300 cycles.
     - medium
     - The 300 cycles hold below about 8 coded bits per sample over both lanes, and higher rates stall without loss.
     - bench runs ``workload`` (``codeblock_cycles``) and ``backpressure``
     - see README status
   * - R12
     - Below four coders the pool's striping lost quad 3 or left a slot uncoded.
     - low
     - Every half keeps four banks at any ``NUM_CODERS``.
     - ``tests/unit/datapath`` at ``NUM_CODERS`` 2, 3 and 4
     - see ``doc/verification.rst``
   * - R13
     - With ``scan_en`` held in every mode, its buffer tree and the clock gates' test enables were never timed.
     - medium
     - In ``shift`` only ``test_mode`` is held.
     - sign-off ``timing`` in ``shift``
     - pass on 016: sign-off ``slack`` passed in ``shift`` (hold +0.072 ns)
   * - R14
     - The stock straps give about 40 mV at 1.25 times the BIST load against 24 mV.
     - medium
     - About 20% TopMetal1 and 10% Metal5 coverage, sized from the drop map.
     - sign-off ``ir`` and the project's own drop runs for scan shift and BIST
     - pass on 024: ``ir`` passed; BIST 1.72%, scan shift 1.70% against 2%, with the western taps over the middle of the pool
   * - R15
     - The ``coef_ready`` budget seemed to miss by 0.23 ns once the tree's delay was added.
     - none
     - Not a fault: port budgets count from the mean clock arrival at the block's registers.
     - sign-off ``sdc`` and ``clocks``
     - pass on 016: ``sdc`` and ``clocks`` passed, 0.284 ns from the mean in ``func``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 20 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The core reset cleared ``host_ack`` asynchronously while the host side kept running, so ``host_ack`` could fall inside the host's setup window and the bridge could repeat an access that the host took as done.
     - medium
     - The core reset crosses to ``host_clk`` through ``sync_2ff`` and acts only as a synchronous control there. The minimum reset length (200 ns) covers the synchronizer.
     - ``tests/unit/control`` (host outputs change only on ``host_clk``); bench run ``registers``; sign-off ``crossings``; sign-off ``faults`` with the old behaviour planted (``host_ack_reset_clear``)
     - the planted fault fails bench run ``registers`` ("host_ack changed 14.26 ns after a host_clk rising edge"); see ``doc/verification.rst``
   * - S2
     - The 144-bit slope entry had no room for the two cleanup planes that each decision had to name, so the engine could not tell plane 5 from plane 7.
     - medium
     - The plane travels in the stream tag of each lane's sub-streams and leaves the decision. Candidates stand in fixed slots, which frees room for the subband.
     - bench run ``workload`` (tags checked against the model); ``tests/decode``; sign-off ``faults`` with the plane cleared from every tag (``tag_plane_zero``)
     - the planted fault fails bench run ``workload`` ("tag plane 0, descriptor plane 7"); see ``doc/verification.rst``
   * - S3
     - Holding the bank addresses in a stall did not hold the read data, so the capture register loaded another coder's quad.
     - high
     - The addresses stop first and an advance bit travels with each read. Coders keep room for three reads in flight.
     - ``tests/unit/datapath`` (random ``coder_hold``, quad order assertion); bench run ``backpressure``; sign-off ``faults`` with reads that go on through a stall (``read_during_stall``)
     - the planted fault fails bench run ``workload`` (a wrong VLC byte); see ``doc/verification.rst``
   * - S4
     - Stream tags did not name the window, so a beat of window W+1 with index 2 could be filed under window W.
     - medium
     - A 2-bit window number, counted from reset, travels in every tag and decision.
     - bench runs ``truncation`` and ``workload`` (tags and decisions carry the window); sign-off ``faults`` with the window cleared from every tag (``tag_window_zero``)
     - the planted fault fails bench run ``workload`` ("unexpected chunk: window 0"); see ``doc/verification.rst``

Review of the changes
---------------------

The changes S1 to S4, the canonical slot order of the slope entry and the beat-count framing were reviewed by a reader given only the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 20 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A core read finishes 3 ns before ``rst_n`` falls. The acknowledge is already in the host-side synchronizer, so ``host_ack`` rises one ``host_clk`` later, 18 ns into the reset, and the host takes read data that the reset has cleared (or a write that the reset undoes).
     - medium
     - The read data cross through a host-side holding register loaded from core data that has no reset. The interface states that ``host_ack`` is held low from the third ``host_clk`` edge after ``rst_n`` falls, and that an access acknowledged before it was carried out before the reset.
     - bench run ``registers`` (``rst_n`` in each cycle of a handshake); ``tests/unit/control``; sign-off ``faults`` with ``host_ack`` left high through a core reset (``host_ack_held_in_reset``)
     - the planted fault fails ``tests/unit/control`` but not the bench, whose host never holds ``host_req`` after an acknowledge (listed in ``doc/verification.rst``)
   * - C2
     - ``rst_n`` falls after beat 19 of a code-block. The wavelet engine still holds beat 20, the block counts it as beat 0, and every later code-block, descriptor and window is misframed, since a ``coef_first`` mismatch only sets a flag.
     - high
     - After a core reset or a BIST run the block discards beats until one has ``coef_first`` high, and counts from there.
     - bench run ``resets`` (core reset in mid code-block)
     - see ``doc/verification.rst``
   * - C3
     - After a core reset the budget FIFO's early budgets are lost, so every later window is truncated against the budget of another, and the writer appends new window-0 chunks to stale partial sub-streams.
     - medium
     - Integration rule: ``rst_n`` is applied together with the resets of the wavelet engine's output stage, the budget source and the frame-store writer, and the MBIST instruction is loaded only while they are idle.
     - ``doc/integration.rst``; bench runs ``resets`` and ``bist_midtraffic`` restart their neighbours as the rule says
     - see ``doc/verification.rst``
   * - C4
     - With ``dec_ready`` held low, a slope buffer freed when its entries enter the engine's pipeline lets a fifth window into the coders, whose tags alias window 0 while window 0's decision still waits.
     - medium
     - A slope buffer is freed only when the last decision read from it has been taken on the port.
     - bench run ``backpressure`` (long ``dec_ready`` stalls); ``tests/unit/rate_control``
     - see ``doc/verification.rst``

The reader also found that the crossbar can deliver one quad in the cycle that ``coder_hold`` rises and three after it, so the coders keep room for four. The changes to the slope entry, the stall handling and the truncation timing held (the worst queued window is one of ``NUM_CODERS`` code-blocks, 3,514 cycles).

Left open by the plan and settled in the specifications: the reset minimum lengths (200 ns for each reset), repeated or out-of-order descriptor indices (the block numbers code-blocks itself and flags a mismatch), windows over 512 code-blocks (closed at 512 and flagged), cleanup planes 0 and 15 (empty refinement passes, and nothing significant), a TAP or core reset during a BIST run (the run continues, or is abandoned), the log-slope offset for small weights (``doc/rate_control.rst``), and the frame-store writer's handling of ``strm_ready`` (it must not wait for decisions).

Review of the two-coder build
-----------------------------

The build at two coders, the release stages of the datapath reset and the earlier refinement hold were reviewed by a reader given only the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 20 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - Two coders may still exceed what the sign-off fits on one machine (about 150,000 cells at 130 nm), since each coder is far larger than planned.
     - high
     - None in this pass. The two-coder build measures 195,366 cells; the whole sign-off was run on it (``runs/010_first_signoff.rst``).
     - synthesis (``build/synth/units.txt``), the sign-off run
     - run, see the record
   * - D2
     - Two coders give 6.83 samples per cycle against the 6.37 of 4:2:2. A window with an odd count codes its last round with one coder idle, so odd windows under 15 code-blocks fall below 4:2:2, and a refinement hold stalls both coders.
     - medium
     - Not fixed in the design. The specification (Coder time) now states the condition: the built block keeps 4:2:2 for windows with an even count of code-blocks and for odd counts of 15 or more.
     - bench run ``workload`` (7.18 samples per cycle at realistic rates); the odd-window figure is derived, not measured
     - specified; the throughput goal stays open
   * - D3
     - If the refinement hold's trail were counted from the cleanup, the hold could stop the cleanup before the line-pair the pass waits for, a deadlock.
     - medium
     - The trail counts from the pass's own need (the stripe and pair it works on), not from the cleanup.
     - bench runs ``extremes`` and ``backpressure`` (SigProp and MagRef packers held mid-stripe), at two and four coders
     - pass
   * - D4
     - A BIST start pending through a core reset raises ``dp_hold`` a few cycles after the datapath leaves reset, so the budget port can take one budget that the BIST run then drops, and every later window is truncated against the next one.
     - medium
     - The start request holds the datapath from the edge at which it leaves its synchronizer until the controller's run state takes over, so after a core reset with a start pending the readies stay low into the run.
     - bench run ``resets`` (a core reset right after the MBIST Update-IR, with budgets and coefficients offered from its end: readies first rise on ``clk`` edge 2,578, the BIST passes and the case codes after the run; on the earlier RTL the readies rose on edge 5)
     - fixed
   * - D5
     - The count of the new reset synchronizers was written for four coders.
     - low
     - The control specification gives ``NUM_CODERS`` + 2.
     - reading
     - fixed
   * - D6
     - Statements sized for four coders (the stall threshold of the stream port, the crossbar stall example, the end of the BIST hold) would lead a test to the wrong value.
     - low
     - Rewritten for the two coders built.
     - reading; bench run ``bist`` (readies low for 2,574 clocks since D4)
     - fixed
   * - D7
     - The timing of the new reset paths was not stated.
     - low
     - Their release is timed as recovery and removal on ``clk``. The path from the BIST hold through a bypass input exists only with ``test_mode`` free, and the flow's constraints give it a false path with its reason.
     - sign-off checks ``crossings`` and ``slack``
     - see ``runs/010_first_signoff.rst``
   * - D8
     - Leaving test mode with a 0 shifted into a release stage resets its unit alone for a cycle or two.
     - low
     - ``rst_n`` must be applied for its minimum length after SCAN ends, as for the three domain synchronizers.
     - bench run ``tap`` (SCAN with ``scan_en`` high on an idle block and over a BIST run, then the three resets at 200 ns and case ``short``); the project's reset check on the routed netlist of 014 (from an unknown state, which holds any value a shift leaves, the three resets at 200 ns leave every control output at its idle level). The RTL has no chains, so a 0 in a release stage is not shifted in at RTL.
     - rule specified, run

Review of the coders' clock gates
---------------------------------

The clock gates on the coders were reviewed by a reader given only the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 20 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The claimed saving was not shown against the three loads by one method, and the SRAM figure of the plan (227 mW) differs from the load's.
     - medium
     - The drop check prices all three corners from the Liberty (210 mW in the SRAMs at the fast corner, below the datasheet estimate of the plan); the func load is sign-off's ``ir``.
     - project's drop check on 012e and 013 (``runs/013_coder_clock_gates.rst``)
     - run: BIST 1.69%, shift 1.51% on 013
   * - E2
     - ``test_mode`` in the enable comes from ``tck``, so SCAN loaded during a BIST run would change the enable anywhere in the ``clk`` cycle.
     - medium
     - The enable is ``not dp_hold`` alone; ``scan_en`` opens the gate for shift.
     - reading; sign-off ``crossings`` (passed on 016)
     - fixed
   * - E3
     - With ``test_mode`` forcing the enable, a stuck-at fault on the enable could not be tested.
     - low
     - Removed with E2: ``dp_hold`` comes from scan flops.
     - ``make scan-capture``: two scan loads that open the BIST controller's gate and close the coders', then the other way round, each followed by one capture clock, on the final netlist, once without a fault and once with each pin of the three gates (both coders' and the BIST controller's) stuck at 0 and at 1 (run 020), from the power-on state and again after a flush load (run 025); no pattern generation for the rest of the block
     - pass on 024 after a flush load: all twelve faults detected, and each enable fault and test enable stuck at 1 with every differing bit of its first differing capture in the gated unit (run 025). From the power-on state the test enable of coder 1's gate stuck at 0 gives only unknown bits, a miss listed in ``signoff/pending`` under ``scan-capture``
   * - E4
     - Each coder tree starts behind its gate, and the skew against the free branches may cost hold, port budgets or port skew.
     - medium
     - None in the design; the tree and repairs of the flow.
     - sign-off ``slack`` and ``clocks`` on 013 and 014
     - pass on 014: port skew 0.487 ns in shift, hold +0.090 ns (0.613 ns on 013, where four BIST stages sat 580 um from their branch's nearest buffer)
   * - E5
     - No test shows the gates closing and opening.
     - medium
     - A monitor bound into the top and the BIST controller judges every ``clk`` edge at each gate against the enable its latch held, over the bench's runs ``bist``, ``tap`` and ``workload``; the bench itself stays at the ports. Run ``tap`` raises ``scan_en`` over held coders.
     - ``tests/unit/gates`` (each coder gate holds exactly 2,571 edges a BIST hold; five mutations of the gates fail it)
     - pass
   * - E6
     - The freeze statement and a flop count in the specification were out of date.
     - low
     - Corrected.
     - reading
     - fixed


Findings from the synthesis log
-------------------------------

Two cases came from reading the synthesis warnings about registers whose reset comes from other registers (``tools/log_excerpts.rst``, layout 016).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 20 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - ``datapath_rst_n`` is a gate of the core reset's second stage, the three ``dp_hold`` flops and ``test_mode``. If a ``clk`` edge could make it pulse low, every datapath flop would be reset in the middle of work.
     - high
     - None needed: an asserting pulse would need ``dp_hold`` low on both sides of an edge with an input changing at it, and of its flops only the start pulse's two could then change, one at a time, with the one that stays holding the term at 0. Its only possible pulses release it for a moment while the datapath is held, which reaches only the stages of the release synchronizers (block specification, Control and test, Wrappers). Its release is timed as a recovery path.
     - reasoning in the block specification; sign-off ``slack`` (recovery from the run flag to the four first stages)
     - pass on 016: 3.96 ns of recovery slack in ``func`` at the slow corner
   * - F2
     - Every reset synchronizer's bypass mux switches on ``test_mode`` from ``tck``. With both of its inputs high, the mux may give a short low pulse while the select changes, and so reset a domain when SCAN is loaded.
     - low
     - None needed in the design. The kit's mux is one complex gate whose every pull-up path runs through a data input's transistor, so with both data inputs high its inner node cannot rise while the select changes. The interface (Scan) still keeps no functional state across SCAN, as every reset is required after it anyway.
     - ``make reset-bypass``: a transistor-level transient of each bypass mux master of the final netlist at five transistor corners, four select slews (0.02 to 2 ns) and three loads (1, 50 and 100 fF, which must hold every mux's extracted load), and of a two-level NAND mux, which the check must fail (runs 019 and 021)
     - pass on 016: worst dip 0.7% of the supply against a limit of 10%, extracted loads 8.0 to 52.4 fF; the NAND mux failed 39 of its 60 cases, down to 0 V
