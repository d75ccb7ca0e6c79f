Verification
============

The top-level testbench (``mopti_htbc_tb``) drives Mopti-HTBC only at its ports and checks it against the interface specification and the reference model. It instantiates the block once as ``dut`` with its default parameters and never looks inside it, so that the same bench can run on the RTL and on the synthesized and routed netlists. Its expectations come from the specifications and the reference model alone, never from the RTL.

Structure
---------

The three clocks run with unrelated phases: ``clk`` at the ``+period_ns`` plusarg (6.4 ns by default), ``host_clk`` at 20 ns and ``tck`` at 40 ns. Every input changes on the falling edge of its own clock and every output is sampled one picosecond later, so the sampled values are exactly those the next rising edge takes. A transfer is counted when valid and ready are both high in that sample. The TAP is the exception, as its ``tdo`` changes on the falling edge: ``tms`` and ``tdi`` change on the falling edge and ``tdo`` is sampled on the rising one.

==========================  ===================================================================================
File                        Contents
==========================  ===================================================================================
``tb/mopti_htbc_tb.sv``     clocks, resets, the coefficient, budget, stream and decision ports, scoreboards and runs
``tb/tb_host_master.sv``    four-phase register master, with the ``host_ack`` checks around resets
``tb/tb_tap_master.sv``     IEEE 1149.1 master and a state tracker that checks the idle level of ``tdo``
``tb/htbc_tb_pkg.sv``       register map, instruction codes and error reporting
``tb/models/``              behavioural models of the two SRAM macros, with an optional stuck-at or coupling fault
==========================  ===================================================================================

Traffic comes from the cases in ``tests/cases``, which the block model writes (the test case format is described beside them). A case holds the distinct code-blocks, the descriptors in the order sent, the budgets, every expected decision and, for each code-block and plane, the six sub-streams of a lane. Long windows reuse a few distinct code-blocks, so all cases together take well under a megabyte.

The testbench frames windows itself, as the block must: code-blocks are numbered 0 up in each window, and a window closes at the close bit or at its 512th code-block. From that it knows the tag of every sub-stream it expects. Chunks may interleave freely, so the stream scoreboard follows each tag separately and checks every byte in order, the plane in the tag, the count rule (0 only with ``strm_last``), zeros in unused bytes and exactly one last chunk per sub-stream. A chunk for a tag that is not open, or any output while no work is in flight, is an error.

A window is live from its first chunk to its last decision, and at most three windows may be live at once (the interface allows one waiting at the decision port, one queued and one in the coders). A chunk of a window taken while the window three places before it still has a decision to come is therefore an error.

Every decision is compared in full with the model, in order. Some rules are also checked without the model, so that a fault shared by model and RTL still shows: index order within a window, the window number, one threshold per window between 1 and 2048, reserved bits at zero, no length without passes, nothing kept at weight 0, and kept lengths that sum to at most the window's budget.

Window numbers run on from one case to the next until a core reset or a BIST run restarts them at 0, and the testbench shifts the model's window numbers to match. ``WINDOWS_DONE``, ``LAST_THRESHOLD`` and ``STATUS[3:2]`` are checked after each case from the decisions seen.

While ``rst_n`` is low, ``coef_ready``, ``bud_ready``, ``strm_valid`` and ``dec_valid`` must all be low, and after its release ``coef_ready`` and ``bud_ready`` must rise within 8 core clocks. The testbench also holds them to the exact edge. The core reset passes the two stages of its synchronizer and then the two stages of the datapath's own release, and both ready flops rise in the first cycle after that, so both must rise on the fifth rising ``clk`` edge after ``rst_n`` rises. For the same reason a BIST run holds both readies low for exactly 2,574 core clocks (the 2,571 cycles of ``dp_hold``, counted from the synchronized start request, and three of release). The one exception to the 8-clock rule is a core reset that ends with a BIST start pending: the readies then first rise on the 2,578th ``clk`` edge after ``rst_n`` rises (two synchronizer stages for the reset, two for the start request, then the hold). ``host_ack`` must be low while ``host_rst_n`` is low and from three and a half host clocks after ``rst_n`` falls (the core reset reaches the host side through a two-stage synchronizer) until ``rst_n`` rises. ``host_ack`` may change only on a rising edge of ``host_clk``, and ``tdo`` must be low outside Shift-IR and Shift-DR and while ``trst_n`` is low. Outputs are judged only from 100 ns after the power-on reset has been asserted, because the netlist runs start from random states.

Runs
----

Each run is selected by ``+test=NAME`` and ends with one line, ``BENCH PASS`` or ``BENCH FAIL``. Every mismatch is also reported with ``$error``. Every run carries ``+verilator+error+limit+1000``, so that the simulator reports every mismatch instead of stopping at the first one, and the run then stops by itself after 100 errors. A watchdog ends a run after 5 ms of simulated time (``+watchdog_us`` changes it).

===================  ===================================================================  ==========================================
Run                  What it checks                                                       Rule or review case
===================  ===================================================================  ==========================================
``workload``         128 realistic code-blocks in four windows of 32 with both ready      throughput and coder time (R11), tags
                     inputs high; every byte and decision; the count registers. Prints    carry plane and window (S2, S4)
                     ``samples_per_cycle`` and ``codeblock_cycles``.
``truncation``       windows of 512, 1 and 4 code-blocks at ``ITER_LIMIT`` 11, then 512   R6, R7, window of 512 without a close
                     (closed by the count), 4 and 4. Prints ``truncation_cycles``.        bit, ``STALL_CYCLES`` write, window
                     Checks no loss, ``STALL_CYCLES`` non-zero and cleared by a write,    announcements, three live windows
                     ``SLOPE_STALL`` and ``WINDOW_LONG`` set and cleared one at a time.
                     Then the window of one code-block is sent eight times with the
                     budgets held back. Two windows fill the slope buffers and the
                     result of the third waits in the coder. Three windows are then
                     live, so the next two wait in the pool and the port must stop
                     right after the second beat of the sixth window (the ingress
                     buffer holds two beats). All eight decisions follow once the
                     budgets come.
``bist``             MBIST through the TAP, status while running and after,               BIST time, R9 (datapath usable after)
                     ``STATUS.BIST_RUNNING``, registers kept, ``coef_ready`` and
                     ``bud_ready`` low for exactly 2,574 core clocks, a second MBIST
                     load in mid-run that must not restart it, and a case coded after
                     the run. Prints ``bist_cycles``.
``bist_fault``       a stuck-at cell planted in one SRAM model (``+sram_fault``); fail,   failing bank readable through the TAP
                     first failing bank and fail map must name exactly that bank
                     (``+fault_bank``)
``tap``              IDCODE with TMS low on the first edge after ``trst_n``, SCAN         R8, IEEE 1149.1 reset and BYPASS
                     loaded, five TMS-high cycles from Shift-DR and Shift-IR, BYPASS
                     and every unassigned code as a one-bit register, Capture-IR
                     pattern, an IDCODE scan and a BYPASS load through Pause-DR and
                     Pause-IR, an IR scan without a shift (loads IDCODE) and a DR
                     scan without one, ``trst_n`` in mid-scan and with SCAN loaded
``registers``        reset value and access type of every register, ``ITER_LIMIT``        register map, R10, S1
                     clamps, address bits [1:0] ignored, unmapped addresses, ``EVENTS``
                     write-one-to-clear, ``rst_n`` in each of 14 host cycles of a write
                     and of a read
``backpressure``     random stalls of up to 1,500 cycles on ``strm_ready`` and 2,500 on   R4, R11, S3, no loss under stalls
                     ``dec_ready``, budgets up to 3,000 cycles late, gaps on
                     ``coef_valid``, and full-scale code-blocks (every magnitude 0x7FFF
                     at planes 0 and 1) that overrun the stream port; ``ITER_LIMIT`` 4.   three live windows with ``dec_ready``
                     Then a core reset with ``dec_ready`` held low and every budget       low
                     offered at once, and windows of 4, 1, 1, 1 and 1 code-blocks of
                     case ``truncation``. The fourth window may send no chunk before
                     the first window's last decision has been taken, and everything
                     must arrive once ``dec_ready`` is released.
``malformed``        ``coef_first`` moved and doubled, wrong and repeated indices,        R5, framing and event rules
                     weight 0, planes 0 and 15, equal planes on both lanes (equal
                     lengths), reserved bits set, budgets of 0 and of everything,
                     ``CTRL.ENABLE`` cleared inside and between code-blocks
``resets``           each reset alone in mid-traffic, transfers and accesses in the       reset rules of the interface, R10, S1,
                     first cycle after each reset, all resets together at 200 ns,         BIST start pending through a core reset
                     ``host_rst_n`` and all resets in each of 12 host cycles of a write,  (D4)
                     ``trst_n`` and ``rst_n`` during a BIST run, and ``rst_n`` applied
                     just after the MBIST load. In that last case the readies stay low
                     from the release until the run's hold ends and rise on the
                     2,578th ``clk`` edge after ``rst_n`` (two stages each for the
                     reset and the start request, then the 2,574 clocks of the hold),
                     BIST passes, and the case offered from the release is coded
                     after the run. Last, TCK stops low one cycle after the Update-IR     BIST with TCK stopped
                     that loads MBIST and stays stopped for 6,000 core clocks.
                     ``STATUS.BIST_RUNNING`` must fall, and the readies must be high
                     again within 2,581 core clocks of Update-IR (half a TCK period
                     to the request, up to three edges through its synchronizer, then
                     the 2,574 clocks of the hold), low for exactly 2,574, and stay
                     high while TCK is stopped. BIST passes once TCK runs again.
``bist_midtraffic``  MBIST loaded in the middle of a code-block and in the middle of a    R9
                     window's decisions: nothing of that work follows, ``BIST_DROPPED``
                     is set, BIST passes and a case codes correctly from window 0
``extremes``         the ``extremes`` case with ``strm_ready`` high 40 % of the time      S2, S4, R4, coder tables, rate control
                     and stalls of up to 300 cycles, ``dec_ready`` high 60 %, gaps on      at the extremes
                     ``coef_valid``: every byte and decision, the count registers
``bist_coupling``    a coupling fault in pool bank B1 (``+sram_fault_aggressor``) with    March C- order, failing bank readable
                     its victim below the aggressor, which only the descending element    through the TAP
                     M3 finds; BIST must name exactly bank 5
===================  ===================================================================  ==========================================

The ``extremes`` run takes its ready levels from ``+strm_ready_percent``, ``+strm_stall_permille``, ``+dec_ready_percent`` and ``+coef_gap_percent`` where given, which helps to narrow a failure down to one port.

Runs at other coder counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs ``tb/runs.txt`` on the block as built, with two coders, and may not override a parameter. The runs that need four coders, or the high-rate cases, are listed in ``tb/runs_rates.txt`` instead, one a line with the coder count first. For a count other than the top's default, ``tb/run.sh`` builds the testbench from a copy of the RTL in its build folder whose top has that ``NUM_CODERS``, and it passes the count to the bench as ``+num_coders``.

=========================  ======  ===================================================================
Run                        Coders  What it checks
=========================  ======  ===================================================================
``rates``, ``rates_low``   4       64 code-blocks in two windows of 32 at 5 to 8 coded bits per sample
                                   over both lanes, sent back to back with ``coef_valid`` high
                                   throughout, both ready inputs high, every budget offered at once
                                   and ``CTRL`` and ``ITER_LIMIT`` at their reset values. Every byte
                                   and decision, the count registers, a longest round of at most 300
                                   cycles and at least 13.65 samples per cycle (4 x 1024 / 300).
``rates``, ``rates_high``  2       the same at 9 to 16 bits per sample, with at most 300 cycles a
                                   round and at least 6.83 samples per cycle
``backpressure``           4       the run of the sign-off list, with its ``dec_ready`` phase
=========================  ======  ===================================================================

The block specification gives a coder at most 300 cycles per code-block while the stream port keeps up, which it does up to about 8 coded bits per sample over both lanes at four coders and 17.5 at two. The realistic cases code near 2 bits per sample, far below those limits, and the two rate cases sit just below them. ``tb/rate_cases.py`` writes them from the block model into the build folder when a list names run ``rates``, in the format of ``tests/cases``. Each has 16 distinct code-blocks of the workload's kind, and each is sent at the pair of planes whose rate lies in the case's band and is nearest a target drawn in it. ``rates_low`` then codes at 5.2 to 7.6 bits per sample (mean 6.6) and ``rates_high`` at 10.3 to 15.1 (mean 13.1). The run takes the case from ``+case`` and its folder from ``+extra_cases``, and the figures are those of the workload.

Extreme cases
~~~~~~~~~~~~~

The realistic code-blocks of the other cases leave much of the coder unused, so the ``extremes`` case is built for reach instead:

* A code-block with one significant sample in each quad below the first row, at exponents of 1 to 16, so that u runs up to 15 at plane 0 (the exponent bound of a lone sample is 1). It is sent four times at planes 0 and 1 and four times at planes 1 and 0, so both lanes of every coder code it at both planes.
* 64 code-blocks that sweep the CxtVLC table. The generator picks each quad's significance and its eps pattern so that the (first row, context, rho, eps) key is one not met before, and in the first row it steers the next quad's context toward keys still open. Magnitudes of 1 and 2 at plane 1 keep the exponent bound at 1 or 2, so every eps pattern can be reached. Together with the incidental keys of plane 0 they meet 1,245 of the 1,295 keys. They go in windows of 6, 5 and 7 in turn, so the last half of a window holds 3, 2 or 1 code-blocks.
* The full-scale code-block of the ``backpressure`` case at planes 0 to 15.
* Windows of two full-scale and two large-u code-blocks with weights from 3 to 40,000, one for each hull point of those four. The budget is the total kept one above that point's slope code, so the threshold must come out exactly one above it. Their distortion steps reach bit 43, so a wrong bit anywhere in the logarithm of a large value changes a threshold.
* Four windows of four code-blocks, each with sparse noise below its plane and one sample of u = 0 just above it, placed where its lane closes with only the first VLC byte made and the last MEL byte has room beside it. The generator draws positions until it has 16 (about one in fifteen qualifies), and the close alternates between the lanes, so each lane of each coder sees it four times. Without them no top-level run checks whether the MEL and VLC closing bytes stay apart in that case.

Figures
-------

The testbench cannot see inside the block, so each figure is taken at the ports in a way that can only overstate it.

``samples_per_cycle`` and ``codeblock_cycles`` come from the first beat of each half of the pool (one code-block per coder) in the workload. Once the pool is full, the coefficient port is held back until a half is free again, so in steady state the halves start one round of the coders apart. We skip the first three halves and the last two, and take the samples of the whole rounds in between over their time, and the longest round as ``codeblock_cycles``. A round contains the coder's own time plus the start of the round and the stagger of the coders, so it bounds the coder time from above.

``truncation_cycles`` is measured from a lower bound of the window's last slope entry to its last decision. A coder takes at most one quad per cycle and needs 16 cycles for the last stripe's refinement after its 256 quads, and a round starts only once its half is full and all coders are idle. So the round of a half starts no earlier than one cycle after its last beat and no earlier than 272 cycles after the previous round's bound, and the last slope entry comes no earlier than 272 cycles after that. The last half of the full window is sent only once every earlier sub-stream has left, so that its round starts right after its last beat and the bound stays close. The figure is the longest over the windows of 512, 1 and 4 code-blocks. It overstates the true figure by the coder's tail beyond 16 cycles and, for the windows queued behind the full one, by the difference between the real and the bounded round length.

``bist_cycles`` counts core clocks from the falling TCK edge of Update-IR that loads MBIST to the Capture-DR edge of the first one-bit scan that reads done. The scans repeat about every 6 TCK periods, so the figure is up to about 40 core clocks high.

Running
-------

``tb/run.sh`` builds the testbench with the RTL and the SRAM models into ``build/tb`` (``TB_BUILD`` moves it), runs every line of ``tb/runs.txt`` from the project root with ``+period_ns=6.4`` appended, and prints each run's last line, wall time and figures. It exits non-zero if any run lacks ``BENCH PASS``. ``--runs LIST`` takes another run list, such as ``tb/runs_rates.txt``, and ``--rtl FOLDER`` another copy of the RTL. The clock gate cell comes from the PDK's standard-cell models. The file list of the testbench is ``tb/files.txt``.

The SRAM models in ``tb/models`` replace the PDK's models in every run. A run with ``+sram_fault=TEXT`` plants a stuck-at cell in every SRAM instance whose hierarchical name contains ``TEXT`` (escape characters and case ignored), at address ``+sram_fault_addr`` (default 90), bit ``+sram_fault_bit`` (default 3) and value ``+sram_fault_value`` (default 1). With ``+sram_fault_aggressor=ADDR`` the fault is a coupling fault instead: a write that takes bit ``+sram_fault_bit`` of the aggressor word from 0 to 1 also sets the same bit of the victim word at ``+sram_fault_addr`` to the fault value. Each model that takes the fault says so in the log.

The models also report a read and a write of the same macro in one cycle as an error. The macro allows it (as a write-through), but the block never does it. The pool never writes a half that a coder reads, and the slope unit writes only the buffer that the truncation engine does not read. A read enable that is stuck on, or follows the wrong half or buffer, is caught this way even when no output uses the extra read.

Readings of the specification
-----------------------------

Where the interface specification leaves room, the testbench takes these readings:

* ``ITER_LIMIT`` clamps the written field ``[3:0]``, so a write of 0xFFFFFFF7 stores 7.
* Bits of a register outside its fields read as zero, so ``CAPABILITY`` reads 0x10 plus the number of coders (0x14 at four coders and 0x12 at two). The testbench expects the block's default of two coders, or the count given with ``+num_coders=N`` for another build, and checks the register against it at the start of every run that sends traffic. The same number gives the size of a half of the pool when the testbench bounds the coder rounds.
* A register access acknowledged before a core reset is complete, and the reset clears the register (a repeated write is also accepted). An access acknowledged after the reset was carried out after it.
* ``WINDOWS_DONE`` and ``LAST_THRESHOLD`` keep their values through a BIST run, as the register file does, while the window number restarts at 0.
* ``EVENTS.BIST_DROPPED`` is checked only for runs that meet work in flight.
* Outputs taken within 12 core clocks of the Update-IR that starts a BIST run still belong to ordinary traffic, because the start crosses from TCK into the core.
* ``EVENTS.WINDOW_LONG`` is expected only for a 512th code-block without a close bit.
* The interface states the limit of three live windows for ``dec_ready`` held low, and the block specification for the block in general, so the testbench checks it in every run, with late and held budgets too.
* The 300 cycles of a coder are checked as the longest round seen at the ports. A round also holds its own start and the coders' stagger, so the check is stricter than the coder's own time by those few cycles.

Results
-------

Results of the last full run with ``tb/run.sh`` at commit 671a83b (two coders, the RTL of commit b1c723f), with this bench. The figures are the same as on the RTL of commit 3886d63.

===================  ======  ============================================================
Run                  Result  Figures and notes
===================  ======  ============================================================
``workload``         pass    ``samples_per_cycle`` 7.18, ``codeblock_cycles`` 291
``truncation``       pass    ``truncation_cycles`` 3,501 (the windows of 1 and 4 code-blocks are lower)
``bist``             pass    ``bist_cycles`` 2,596, readies low for 2,574 core clocks
``bist_fault``       pass    bank 10 (X2) named, fail map 0x00400
``tap``              pass
``registers``        pass    ``CAPABILITY`` 0x12
``backpressure``     pass
``malformed``        pass
``resets``           pass
``bist_midtraffic``  pass
``extremes``         pass
``bist_coupling``    pass    bank 5 (B1) named, fail map 0x00020
===================  ======  ============================================================

All twelve runs take about 8 s of wall time together on the RTL. With ``NUM_CODERS`` at four (an earlier form of this bench that read the count from the instance), all twelve runs also passed (``samples_per_cycle`` 14.14, ``codeblock_cycles`` 297, ``truncation_cycles`` 3,567). The top-level bench is not run on a netlist by the project: a build of the flat synthesized netlist with the simulator had not finished after 25 minutes. The netlists are covered by the sign-off's own gate simulation, the equivalence proofs and the scan shift, clock gate fault (``make scan-capture``, runs 020 and 025) and reset X simulations instead.

The sign-off's mutants check draws 30 mutants of the whole design and 20 of its control logic. On the RTL of commit 3886d63 it caught 28 and 19, with mutant 4 proved equivalent. Run ``truncation`` now ends with eight one-code-block windows whose budgets are held back, which killed two mutants of the window announcements (103 and 106) that had survived. Three survived there, and each stays listed here as a weakness of the bench. On the RTL of commit 7eaa318, with the coders' clock gates, and again on that of commit b1c723f (run 015: 29 of 30 and 19 of 20 caught, mutant 4 equivalent), the check passed with survivors 28 and 105; mutant 26 did not survive that draw, and the bench has no check of it:

* 26 (commit 3886d63), the BIST clock gate's test enable inverted. In functional operation the gate is then always open, and the BIST logic stands still while its start flag is low, so nothing changes at the ports, and the bench cannot see it. The clock-gate monitor below fails on it.
* 28, the last stage of the BIST start synchronizer without a reset. The controller's reset is the synchronized core reset, which stays low for at least two clock edges after ``rst_n`` rises, and those edges clear the stage while everything it drives is still in reset. It is equivalent in functional operation.

On the RTL of commit 658da46, with the live-window count and the new byte stuffers, the check passed again (``--only lock,design,bench,coverage,mutants,faults``, run 023, and with the function group on layout 024) with survivors 16, 28, 101 and 103. Mutant 103 is the former 105 and 28 is unchanged. The two new ones each fail a unit bench written for them now, and 101 also fails the ``extremes`` run, whose case now holds such code-blocks. With those cases the check passed again on the same RTL (``--only lock,design,bench,coverage,mutants,faults`` at commit afa8303: 28 of 30 and 19 of 20 caught, mutant 4 equivalent, survivors 16, 28 and 103):

* 16, ``!window_done`` stuck at 1 in the crossbar's live-window count. The count then rises when a window's first round starts in the very cycle of another window's ``window_done``, and the decrement is lost. Each such coincidence leaves the count one too high, so after three the coders would wait for a window that is not there. No top-level run makes the two events meet in one cycle. The crossbar bench ``tb_window`` (``tests/unit/datapath``) drives the crossbar alone, starts first rounds in the cycle of a ``window_done`` on purpose (16 to 36 times a run, and it fails below 6), and checks from the ports that a first round starts at once below three live windows and is held at three. With the mutant planted, all nine of its runs (two to four coders, three seeds) fail with "first round of window 4 held at a live count of 1" or the like, and the other 51 steps of the datapath tests still pass.
* 101, ``made == 1`` read as ``made == 0`` in the byte stuffer's ``tail_second``. The VLC stuffer's byte count starts at 1, so with the mutant ``tail_second`` never rises for the VLC stream, and the MEL and VLC closing bytes may fuse while the VLC stream's second byte is still open. A lane closes with only the first VLC byte made when its VLC stream holds 0 or 3 bits. With 0 bits the last MEL byte meets it as 0xFF, where nothing fuses, so only a single significant quad with a 3-bit codeword shows the mutant, and only where the MEL stream's last byte has room (69 of the 1,024 single-sample positions of a 32 x 32 code-block, none in the first line-pair). The coder bench's ``shortvlc`` case (``tests/unit/coder``) draws sparse code-blocks until every kind of close is seen (29 of 68 lanes close with only the first VLC byte made on seed 1, 9 of them with room for the MEL bits) and fails on it, with the six other cases passing. The top-level ``extremes`` run fails on it too (32 stream bytes and 6 decisions wrong on the 16 lanes placed for it), and the sign-off's mutants check now counts it caught by that run. The bench's ``--rtl`` folder was at first not used for the modules it names, so a copy with the mutant planted had run the unchanged byte stuffer. It now takes each of them from the first folder that holds it and prints the replacement.
* 105 (103 on commit 658da46), the distortion unit's ``cleanup_ready`` of coder 0, lane 0, set by the start. The results are then taken as soon as the refinement side is done, without waiting for the cleanup sums. In the whole block the refinement pass raises its done three cycles after the last quad at plane 0, and the results are then taken five cycles early but still after the sums have settled, so every value the bench compares is the same (2,902 results over the twelve runs, compared one by one on a scratch copy; only ``codeblock_cycles`` moves, 290 against 291). No value at the ports changes, and the Mopti-HTBC interface leaves the order and timing of the chunks free, so no top-level check can judge the one cycle it gains. The unit bench ``tb_distortion`` (``tests/unit/datapath``) drives the unit alone, with the refinement done from long before to long after the last quad, and fails on it (1,188 errors on seed 1). It also checks that ``distortion_valid`` rises exactly in the cycle that the coding passes document gives (22 cycles after the last cleanup quad or 14 after ``refine_done``, whichever is later) and that the results hold until the next start. Copies of the RTL with either age threshold of ``settled`` lowered by one cycle fail it (835 and 237 errors on seed 1), as does a copy that drops ``distortion_valid`` once both ages reach 15; the bench without the latency check passed the first two.

The ``extremes`` run first failed on the RTL. Under ``strm_ready`` back-pressure the SigProp and MagRef sub-streams of lane 1 of one or two code-blocks lost or doubled a bit from some byte on. The refinement pass held the coefficient quads only six quads before the next line-pair overwrote the stripe in use, which is less than the latency of the hold itself. At two coders the existing ``backpressure`` run failed the same way. Both pass since the hold comes four quads after the pass's need.

Every check was seen to fail once. Bad case files (a flipped stream byte, a wrong byte count, a flipped decision bit, a missing file), a wrong ``+fault_bank``, a run without a planted fault and a short watchdog each give ``BENCH FAIL``. So do RTL copies with one planted fault each: a wrong IDCODE, a wrong ``ITER_LIMIT`` reset value, a budget comparison with 300 bytes of slack (the budget sum check fires), ``tdo`` high outside the shift states, ``coef_ready`` high in reset, ``host_ack`` raised during the core reset, ``host_ack`` falling with ``host_req`` between clock edges, ``CTRL.ENABLE`` ignored, and ``coef_ready`` never rising after reset. A TAP that goes from Exit2-DR back to Pause-DR fails the Pause-DR scan, and a March C- with every element ascending fails ``bist_coupling`` while ``bist_fault`` still passes. Of the mutants of the sign-off, a read enable of pool bank B3 stuck on and a slope-table read select stuck on the Y buffer fail on the read-and-write check of the SRAM models, a core reset synchronizer that releases one cycle early fails the ready edge check, one bit of the leading-one chain of the distortion logarithm fails the threshold of an ``extremes`` window, and one bit of the U-VLC suffix fails the VLC bytes of the large-u code-block. The ready edge and BIST hold checks also failed against a top without the datapath's release stage (edge 3, 2,570 clocks).

The checks of three live windows, of the coder time at high rates and of a BIST run with TCK stopped fail on the RTL of commit 88b3d4c. Run ``truncation`` reports "window 3 sent a chunk before the last decision of window 0 was taken (4 windows live)" and a port that took 6 code-blocks and 1 beat with the budgets held back, run ``backpressure`` gives the same chunk message in its ``dec_ready`` phase at two and at four coders, and run ``resets`` reports "with TCK stopped after Update-IR, coef_ready 0 and bud_ready 0 2581 core clocks after Update-IR". ``rates_low`` at four coders runs at 10.71 samples per cycle with rounds of up to 401 cycles, and ``rates_high`` at two at 5.20 with rounds of up to 408. Their other checks were each seen to fail on a bad input: a BIST controller that holds one cycle longer ("coef_ready was low for 2575 core clocks" in the TCK phase, as in run ``bist``), the budgets held back in the ``dec_ready`` phase ("no decision was offered while dec_ready was held low"), a core reset while TCK is stopped ("fell again after the run"), and run ``rates`` with a case made at ``ITER_LIMIT`` 4 or without ``+extra_cases``.

Six bugs that the design reviews described are planted again, one at a time, by the sign-off's ``faults`` check (the patches are in ``tests/cases/faults``). On the RTL of commit b228cfb five fail the bench: the window number cleared from every ``strm_`` tag ("unexpected chunk: window 0") and the cleanup plane cleared from every tag ("tag plane 0, descriptor plane 7") in run ``workload``, crossbar reads that go on through a coder's hold in run ``workload`` (a wrong VLC byte of code-block 22), ``host_ack`` cleared by ``rst_n`` at once in run ``registers`` ("host_ack changed 14.26 ns after a host_clk rising edge"), and a BIST run that no longer holds the datapath in run ``bist`` (the readies low for 53 core clocks instead of 2,574). The sixth, ``host_ack`` left high through a core reset while ``host_req`` is held (review finding R10), passes the bench, because the bench's host drops ``host_req`` as soon as it sees the acknowledge, so no core reset ever finds the bridge acknowledging for more than one host clock. This is a weakness of the bench. The control unit test, whose host keeps ``host_req`` up for a few edges after the acknowledge, fails on it ("host_ack high at ..., 3 host edges into a core reset"), and the sign-off runs that test for this fault. A first choice for R10, the host side acknowledging without the core-up level, turned out to be no fault at the ports: the core reset clears the acknowledge and the core-up level at once, and both cross through two-stage synchronizers, so a synchronized acknowledge never arrives without the core-up level. It is not listed.

Clock gates
-----------

The bench stays at the block's ports, since the sign-off's design check does not allow a bench to reach inside the block, so the clock gates are checked by a monitor bound into the top and into the BIST controller (``tests/unit/gates``). It is built with the unchanged bench and judges every rising edge of ``clk`` at each gate against the enable its latch held while ``clk`` was low. ``run.sh`` runs ``bist``, ``tap`` and ``workload`` with it and checks the counts against the control specification: in ``bist`` each coder gate holds exactly 2,571 edges for each of the run's two BIST holds and the BIST gate passes edges only during the runs, in ``tap`` the gates open for the 40 cycles of ``scan_en`` with SCAN loaded, on an idle block and over coders held by a BIST run, and in ``workload`` the coder gates never close. ``run.sh --mutants`` applies five mutations to a copy of the RTL (the coders' enable tied to 1 or to ``not scan_en``, their test enable tied to 0, the BIST gate's test enable inverted as in mutant 26, and its enable tied to 1), and every one fails the monitor. Both run in CI; the check takes about 35 s and the mutants about 3 minutes.

On a netlist, ``scan_en`` shifts every flop, so from the first rise of ``scan_en`` with SCAN loaded until ``rst_n``, ``host_rst_n`` and ``trst_n`` have each been pulsed and released, the bench runs a test phase. The TAP master tracks the instruction it has loaded, the output readies stay high, transfers are ignored and the port, host, ``tdo`` and SRAM-model checks are suspended. The scoreboards then restart as after power-on, and case ``short`` is judged in full. The check that the readies rise within 8 clocks also covers the last ``rst_n`` release of a test phase, whichever of the three resets is released last. Its count starts at that release while judging is still off, and a late ready is reported when the test phase ends, or at the eighth clock if judging has resumed by then. The exact ready-edge check judges that release as well. When judging is still off at the end of its edge count, a wrong edge is held and reported when the test phase ends, and it is dropped if ``rst_n`` falls again before then, because an earlier release can come while ``scan_en`` still scrambles the flops. With a copy of the RTL in which ``bud_ready`` reaches the port 12 clocks after each ``rst_n`` release once ``scan_en`` has been high, run ``tap`` reports "bud_ready still low 8 core clocks after rst_n rose at the end of the test phase" at both of its test-phase ends. With ``bud_ready`` on edge 6 instead, which is within 8 clocks, and a copy of the bench that releases ``trst_n`` about 100 clocks after ``rst_n``, run ``tap`` reports "expected edge 5 (judged at the end of the test phase)" at both test-phase ends.

Run ``tap`` also covers review finding D8 at the ports: after SCAN with ``scan_en`` raised, the three resets at their minimum length are applied and case ``short`` codes correctly. The RTL has no chains, so a 0 shifted into a release stage is not reproduced there. On the netlist, the project's reset check starts from an unknown state, which holds any value a shift can leave, and the three resets at their minimum length leave every control output at its idle level.

