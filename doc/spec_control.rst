Control and test
================

The control section holds everything that is not the coding datapath: the reset and clock wrappers, the register port and register file, the TAP controller and the memory BIST. It spans all three clock domains, and every signal that crosses between them goes through a ``sync_2ff`` or is held stable behind a synchronized flag. The ports and registers that it serves are specified in the interface document (sections Clocks and resets, Register port and TAP), which this section follows.

Wrappers
--------

Only three small modules instantiate synchronizer structures or library cells, so the layout and the crossing checks can find them by name.

================  ================================================================================
Module            Function
================  ================================================================================
``sync_2ff``      Two flops on the receiving clock, asynchronous reset to 0, no logic between them.
``reset_sync``    Asserts asynchronously and releases after two edges of its clock. In test mode the
                  output is the reset pin itself, and scan then controls the resets directly.
``cg_gate``       ``sg13g2_slgcp_1``. ``test_enable`` is driven by ``scan_en``, which opens the gates
                  during shift.
================  ================================================================================

The top has one ``reset_sync`` per domain (``core_rst_n``, ``host_side_rst_n`` and ``tck_rst_n``). The datapath units get their own reset, which is the core reset while no BIST run is active:

    datapath_rst_n = core_rst_n and (test_mode or not dp_hold)

``dp_hold`` comes from the BIST controller and is high from the edge at which the start request leaves its synchronizer until the run ends (see Memory BIST). ``datapath_rst_n`` does not reach the datapath flops directly. It feeds ``NUM_CODERS`` + 2 more ``reset_sync`` instances (four in the two-coder build), one for each coder (``g_coder_reset[k]``), one for the coefficient side (ingress, distributor, pool and crossbar) and one for the rate side (slope unit, slope table, budget ingress, truncation engine and stream egress). Each of these asserts at once and releases two ``clk`` edges later, close to its own flops, so that the release only has to cross one coder or one side within a period. The layout builds a balanced buffer tree on each of their outputs. The datapath therefore leaves reset two cycles after ``core_rst_n`` and two cycles after ``dp_hold`` falls, which only lengthens the idle time around a BIST run. In test mode every bypass passes its pin, so the reset pin alone drives the datapath reset, because the flops behind ``dp_hold`` are then scan flops like any other. The register file, the core side of the register port and the BIST controller use ``core_rst_n``, so a BIST run leaves the registers alone.

``datapath_rst_n`` is a gate of flops, so its glitches are bounded here. ``dp_hold`` is ``active_q or (start_sync and not start_seen_q)``, three flops of the BIST controller on the free clock. Outside test mode ``datapath_rst_n`` is high only while ``core_rst_n`` is high and ``dp_hold`` is low. A pulse that asserts it would need it high on both sides of a ``clk`` edge with an input changing at that edge. ``core_rst_n`` falls only asynchronously, and ``active_q`` is low on both sides, since a flop changes at most once an edge. Of the other two flops only one can change at such an edge, because ``start_seen_q`` copies ``start_sync`` one edge later and the TAP holds its request for at least a TCK period, several ``clk`` periods: either ``start_sync`` falls while ``start_seen_q`` stays high, or ``start_seen_q`` falls while ``start_sync`` stays low. The flop that stays holds the AND term at 0. Synthesis builds that term as one two-input cell on the two flops (a ``nand2b``, which a ``nand2`` joins with the inverted ``active_q``), so each flop reaches ``dp_hold`` along a single path, and a change that the other input masks cannot pass.

The pulses that can occur release ``datapath_rst_n`` while the datapath is held, and there are two kinds. Where one term of ``dp_hold`` rises at the edge at which the other falls, ``dp_hold`` may dip for a moment. This happens one edge after the request leaves its synchronizer, when ``active_q`` takes over from the start pulse, and when a new request leaves its synchronizer at the edge that ends a run. That pulse starts after the edge and ends well before the next one. It reaches only the two stages of the four datapath ``reset_sync`` instances, the datapath flops see only their outputs, and a first stage that the pulse catches in its removal time is cleared again when the pulse ends, a period before the second stage samples it. The second kind follows a core reset that ends with the start request still raised. The request leaves its synchronizer on the second edge after the reset, the same edge at which the datapath's reset stages release, so their outputs may rise and fall again just after that edge. Their release is timed as removal at the datapath flops, so no flop takes that edge as a release, and the reset is asserted again well before the next edge. The datapath flops therefore keep their reset state from the core reset into the run. In test mode ``test_mode`` holds the gate's OR input high, so changes of the ``dp_hold`` scan flops in shift and capture do not reach it, and the reset pin alone drives it. The release of ``datapath_rst_n`` at those stages is timed as a recovery path from the ``dp_hold`` flops (on layout 016, whose hold came from the run flag and the synchronized request, the sign-off's timing of ``func`` at the slow corner gave it 3.96 ns of recovery slack at each of the four first stages). ``test_mode`` itself comes from ``tck``, and every ``reset_sync`` output switches with it between its second stage and its pin. Outside reset both are high. The bypass is the kit's mux cell, whose inner node can only be pulled up through a data input's transistor, so with both inputs high it gives no pulse while its select changes (a transistor-level transient shows a dip of 0.7% of the supply at most, design review finding F2). ``test_mode`` changes only when SCAN is loaded or left, or by a TAP reset during SCAN. Functional state is still not kept across SCAN (see the Scan section of the interface), and every reset is applied after it.

Each coder runs on a clock of its own, ``coder_clk[k]``, from a ``cg_gate`` at the top (``g_coder[k].u_clock_gate``) whose enable is

.. code-block:: text

    coder_clock_enable = not dp_hold

A BIST run holds the coders in reset anyway, so their clocks stop for the run: the two coders hold 32,072 of the block's 36,984 flops, and their clock pins and clock tree were nearly half of the BIST load on the supply (about 200 mW of 451 mW at the fast corner after the clock tree of layout 012e, run 013). The gate closes on the clock after ``dp_hold`` rises, when the asserted reset has already cleared the coder, and opens on the first clock after ``dp_hold`` falls, two clocks before the coder's reset stage releases, so every coder flop sees clock edges in reset before its first active edge. ``scan_en`` opens the gate on its test-enable pin for shift. In capture the gate follows ``dp_hold``, whose three flops are loaded by scan like any other, so a pattern opens or closes it. ``test_mode`` stays out of the enable, because it comes from ``tck``, and a change of it in the middle of a run would reach the gate's latch at any point of the ``clk`` cycle. Outside a BIST run, and whenever ``dp_hold`` is low, the coders' clocks run on every edge, and nothing at the ports or registers differs from a free-running clock. The rest of the datapath, the register file, the register port's core side and the SRAMs that the run tests keep the free clock, and the BIST controller keeps its own gate (see Memory BIST).

Register port
-------------

``host_bridge`` carries one access at a time from ``host_clk`` to ``clk`` with a four-phase handshake on two levels, a request going in and an acknowledge coming back. The host side registers the command (``host_we``, ``host_addr[7:2]``, ``host_wdata``) in the same edge that raises the request, and keeps both until the acknowledge has come back low. The core side sees the request through a ``sync_2ff``, copies the command into its own registers, does the access on ``reg_file`` in the next cycle and raises its acknowledge together with the read data register. It drops the acknowledge once the synchronized request is low. The core's read data register changes only in an access, so it is stable while the acknowledge is high, and the host side captures it into ``host_rdata`` in the edge where the synchronized acknowledge is first taken. That capture is the only multi-bit crossing toward the host, and it is qualified by the acknowledge.

The host side runs four states. Where a state has two exits, the first row wins.

==========  =====================================================================  ==============================
State       Leaves when                                                            Then
==========  =====================================================================  ==============================
idle        ``host_req`` is high and the synchronized acknowledge is low            registers the command, request high
wait        ``host_req`` is low                                                     request low, to release
            the synchronized acknowledge and the core-ready flag are both high      captures read data, ``host_ack`` high
done        ``host_req`` is low                                                     ``host_ack`` and request low, to release
            the core-ready flag is low                                              ``host_ack`` low, back to wait
release     the synchronized acknowledge is low                                     idle
==========  =====================================================================  ==============================

``host_ack`` rises three to five ``host_clk`` edges after the edge that first samples ``host_req`` high, by the phase of ``clk``.

Core reset on the host side
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset reaches the host side only as data. A flop on ``clk`` (``core_up_q``), cleared by ``core_rst_n``, goes through a ``sync_2ff`` on ``host_clk`` and becomes the core-ready flag. The host side uses that flag only as a synchronous condition, so every host-side output changes on a ``host_clk`` edge even when the core reset falls at an arbitrary time. While the flag is low, an acknowledge is not taken and ``host_ack`` is held low, and an access in the done state returns to wait with its request still high. The core carries it out again once it leaves reset, which repeats a write that it had already done.

Because the flag is two host edges late, ``host_ack`` can still rise on the first or second ``host_clk`` edge after ``rst_n`` falls, for an access that the core completed before the reset. From the third edge on, ``host_ack`` stays low until the core reset has been released and seen. An edge at the same instant as the fall of ``rst_n`` may be taken on either side, so it is not counted. An access acknowledged in that window has taken effect before the reset, and the reset then returns the register to its reset value. The testbench checks this rule.

A host reset clears the request and the host state. The core side then sees the request low and drops its acknowledge. The 200 ns minimum of ``host_rst_n`` covers that round trip, so the host can start a new access right after the reset without meeting a stale acknowledge.

Register file
-------------

``reg_file`` holds the registers of the interface document, decoded on ``host_addr[7:2]``. Reads have no side effects. The rules that the interface leaves open are settled as follows:

* ``ITER_LIMIT`` clamps its field ``[3:0]`` and ignores the bits above it. A field of 0 stores 1 and a field of 12 to 15 stores 11, so 0xFFFFFFF7 stores 7 and 0x10 stores 1.
* ``EVENTS`` bits are set by one-cycle pulses from the datapath and from the BIST controller. A W1C write in the same cycle as a set leaves that bit set.
* ``STALL_CYCLES`` is 32 bits, counts the cycles in which the slope unit holds the coders, stops at 0xFFFFFFFF, and is cleared by any write, whatever the data. A count in the cycle of the write is lost.
* ``WINDOWS_DONE`` is a 32-bit count of ``window_done`` pulses and wraps.
* ``LAST_THRESHOLD`` is a copy that loads ``last_threshold`` with each ``window_done`` pulse, so it keeps its value while a BIST run holds the truncation engine in reset.
* ``STATUS`` is read straight from its sources: ``BUSY`` is the truncation engine's busy flag, ``BIST_RUNNING`` the BIST controller's running flag and ``[3:2]`` the engine's next window.
* ``CAPABILITY`` reads ``NUM_CODERS`` in ``[2:0]`` and 1 in ``[7:4]`` (0x12 with the two coders built, 0x14 with four).

TAP controller
--------------

``tap_ctrl`` is the 16-state TAP controller of IEEE Std 1149.1 (Standard Test Access Port and Boundary-Scan Architecture, section on the TAP controller) with a 4-bit instruction register. The state register, the instruction register and the ``test_mode`` flop are reset by ``trst_n`` directly, and also return to IDCODE and low in Test-Logic-Reset. With TMS low on the first TCK edge after ``trst_n`` rises, the controller goes to Run-Test/Idle on that edge. All other TAP flops (shift registers, ``tdo``, the BIST request and the synchronizers) use ``tck_rst_n``. They are first needed on the fourth edge after ``trst_n`` rises (the shortest path to Capture-DR), after the reset synchronizer has released.

=========  ==========  ===================================================================
Code       Register    Capture-DR loads
=========  ==========  ===================================================================
``0001``   32 bits     ``0x14854001``
``0011``   32 bits     the BIST status, see below
``0010``   1 bit       0 (bypass)
others     1 bit       0 (bypass)
=========  ==========  ===================================================================

Capture-IR loads ``0001``. The instruction and ``test_mode`` load on the falling TCK edge in Update-IR, as the standard asks. Shift registers shift on the rising edge, least significant bit first, and ``tdo`` is a flop on the falling edge that holds the shift register's bit 0 in Shift-DR and Shift-IR and 0 in every other state. The state, instruction and ``test_mode`` registers are named ``u_tap/state_q``, ``u_tap/ir_q`` and ``u_tap/test_mode_q`` for the scan flow, which keeps them out of the chains.

BIST start and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An MBIST instruction raises a request level on the rising TCK edge that leaves Update-IR. The BIST controller synchronizes it on ``clk``, starts a run on its rising edge unless a run is active, and returns the synchronized request as the acknowledge. The TAP drops the request once it sees the acknowledge, and does not raise a new one until the acknowledge is low again. A request that meets an active run is acknowledged and ignored. We use a level handshake instead of a toggle because a TAP reset clears the request flop, and a toggle cleared that way would look like a new start.

The status word is built in the TCK domain from two synchronized flags (``done`` and ``running``) and the result registers of the BIST controller:

===========  ================================================================
Bits         Content
===========  ================================================================
``[0]``      done, synchronized
``[1]``      fail, read only while done is high
``[6:2]``    lowest-numbered failing bank, read only while done is high
``[26:7]``   fail map, read only while done is high
``[27]``     running, synchronized
``[31:28]``  0
===========  ================================================================

The result registers load once, in the edge where ``done`` rises, and do not change until the next run ends. ``done`` falls when a run starts, more than 2,500 core clocks before the results change again. The TAP therefore reads the result fields only while its synchronized ``done`` is high, when they have been stable for at least one TCK period, and reads them as zero otherwise. The result registers have no reset. A core reset clears ``done`` and ``running``, so the status then reads 0. Both flags reach the TAP two to three TCK cycles after they change in ``clk``, so a Capture-DR right after the Update-IR that starts a run can still show the previous run's status.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all twenty SRAMs at once through their BIST ports, with a solid data background (all zeros or all ones). It covers 256 words with ten operations each, one operation per cycle, so the March itself takes 2,560 cycles.

=========  ==========  ========  ==========
Element    Direction   Ops       Cycles
=========  ==========  ========  ==========
M0         up          w0        256
M1         up          r0, w1    512
M2         up          r1, w0    512
M3         down        r0, w1    512
M4         down        r1, w0    512
M5         up          r0        256
=========  ==========  ========  ==========

A run goes through these phases. The cycle counts are at the sequencer, and the banks see each phase two cycles later.

=========  ======  ============  ===========================================================
Phase      Cycles  ``bist_en``   Purpose
=========  ======  ============  ===========================================================
enter      1       0             ``dp_hold`` is high from here, the functional ports go idle
open       2       1             no operation after ``bist_en`` rises
march      2,560   1             M0 to M5
close      2       1             no operation before ``bist_en`` falls
exit       4       0             the last compares land, then done, ``dp_hold`` low
=========  ======  ============  ===========================================================

``dp_hold`` is the OR of the active flag and the start pulse. The active flag (``active_q``) rises one cycle after the start request leaves its synchronizer, opens the controller's clock gate and falls with the last exit cycle. The start pulse is the synchronized request while the acknowledge flop (``start_seen_q``) is still low, and it covers the cycle before the active flag rises. ``dp_hold`` is therefore high for 2,571 cycles, from the edge at which the request leaves its synchronizer, and a run takes 2,571 core clocks from that edge to ``done``. The hold follows the controller alone and ends with the run whatever TCK does. The request itself is no term of it, because the TAP lowers the request only on a TCK edge after it has seen the acknowledge, and TCK may stop after Update-IR for any time. Because the start pulse counts, a request still raised when a core reset ends holds the datapath from that reset's end into the run it starts (see Wrappers), so the budget port cannot take a budget that the run would then drop. The SRAM datasheet asks for both ports to be idle for at least one cycle before and after ``A_BIST_EN`` changes. At every bank the functional port is idle from the enter phase on, because the datapath is in reset, and it stays idle for at least two cycles after ``bist_en`` has fallen, because the datapath leaves reset only two cycles after the end of the exit phase. The BIST port is idle in the open and close phases. A core reset clears ``bist_en`` and every other BIST control at once, and the datapath is then in reset too, so no port is active around that change.

The sequencer's operation goes through two broadcast stages. The first is shared, and the second is one register set per bank (``mbist_bank``), placed next to its SRAM. The wrapper registers ``A_DOUT``, so the read data of an operation that the sequencer issues in cycle ``c`` is seen at the bank in cycle ``c + 4``. A shared four-stage pipeline carries the compare enable and the expected value to that cycle. Each bank compares its read word against all zeros or all ones in its own compare register and folds the result into a sticky fail bit, which is cleared at the start of every run. At the end of the run the twenty fail bits become the fail map, their OR the fail bit and the lowest-numbered failing bank the first failing bank. All banks are tested in parallel, so lowest-numbered is the only order that can be defined.

=========  ===========================
Banks      SRAMs
=========  ===========================
0 to 3     pool A0 to A3
4 to 7     pool B0 to B3
8 to 13    slope buffer X0 to X5
14 to 19   slope buffer Y0 to Y5
=========  ===========================

Only the start handshake and the clock-gate enable run on the free clock. The enable flop rises with the start and falls with the last exit cycle, and everything else in the controller, the per-bank stages included, runs behind one ``cg_gate``. Between runs that part of the controller sees no clock edge.

Every run also gives a one-cycle ``dropped`` pulse at its start, which sets ``EVENTS.BIST_DROPPED`` whether or not work was in flight. A core reset abandons a run and clears its status. A TAP reset leaves a run going, but the next MBIST instruction after the run has ended starts a new run, so the status of a run that outlived a TAP reset can only be read by loading MBIST again before the run ends. The start request stays high until the TAP sees the acknowledge, two to three TCK cycles after Update-IR, or for as long as TCK stays stopped. A core reset that falls before the TAP's synchronizer has taken the acknowledge (about one TCK cycle after the edge that leaves Update-IR) finds the request still pending when the core leaves reset, and the run then starts after the reset. A later one abandons the run, and no run follows.

Module ports
------------

=================  ==========================================================================================
Module             Ports
=================  ==========================================================================================
``sync_2ff``       ``clk``, ``rst_n``, ``d``, ``q``
``reset_sync``     ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
``cg_gate``        ``clk``, ``enable``, ``test_enable``, ``gclk``
``host_bridge``    host side ``host_clk``, ``host_rst_n``, ``host_req``, ``host_we``, ``host_addr[7:0]``,
                   ``host_wdata[31:0]``, ``host_ack``, ``host_rdata[31:0]``, and core side ``clk``, ``rst_n``,
                   ``reg_write``, ``reg_address[5:0]``, ``reg_write_data[31:0]``, ``reg_read_data[31:0]``
``reg_file``       ``clk``, ``rst_n``, ``write_enable``, ``word_address[5:0]``, ``write_data[31:0]``,
                   ``read_data[31:0]``, the pulses ``first_mismatch``, ``index_mismatch``, ``window_long``,
                   ``slope_stall``, ``stall_cycle``, ``window_done`` and ``bist_dropped``, the levels ``busy``,
                   ``next_window[1:0]``, ``last_threshold[11:0]`` and ``bist_running``, the outputs ``enable``
                   and ``iter_limit[3:0]``, and the parameter ``NUM_CODERS``
``tap_ctrl``       ``tck``, ``trst_n``, ``rst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``bist_start``,
                   ``bist_start_ack``, ``bist_done``, ``bist_running``, ``bist_fail``, ``bist_first_bank[4:0]``,
                   ``bist_fail_map[19:0]``
``mbist_ctrl``     ``clk``, ``rst_n``, ``scan_en``, ``start_request``, ``start_ack``, ``running``, ``done``,
                   ``fail``, ``first_bank[4:0]``, ``fail_map[19:0]``, ``dp_hold``, ``dropped``, and for each group
                   (``pool_``, 8 banks of 64 bits, and ``slope_``, 12 banks of 48 bits) ``bist_en``, ``bist_men``,
                   ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din`` and the captured ``dout``
``mbist_bank``     ``clk``, ``rst_n``, the first-stage ``en``, ``men``, ``wen``, ``ren``, ``addr[7:0]`` and
                   ``data``, then ``clear``, ``compare``, ``expect_ones``, ``dout``, the bank's ``bist_*`` pins
                   and ``fail``, and the parameter ``WIDTH``
=================  ==========================================================================================

Verification
------------

The unit tests are run by ``tests/unit/control/run.sh`` in Verilator, with the PDK's SRAM models (``FUNCTIONAL``) and its ``sg13g2_slgcp_1`` model. The script lints every control module and the top with ``-Wall``, runs four testbenches and ends with a count of passed and failed steps. The unit testbenches start from a random state, and each applies its resets with an edge after power-on. The top starts from zeros, because several datapath assertions are not disabled in reset.

==================  ============================================================================================
Testbench           Checks
==================  ============================================================================================
``tb_tap``          IDCODE after ``trst_n`` and after five TMS-high cycles, TMS low on the first edge after
                    ``trst_n`` followed by IDCODE and SCAN (``test_mode`` follows), Capture-IR value, one-bit delay of
                    BYPASS and of an unused code, MBIST start and status against a stand-in, ``tdo`` changing only on
                    falling edges and low outside the shift states
``tb_registers``    Reset values, the register rules above, host_clk 20 ns and clk 6.4 ns, and ``rst_n`` asserted
                    for 200 ns at 90 points 3.2 ns apart across a read and a write (180 accesses, with the host
                    keeping ``host_req`` up for 0 to 3 edges after ``host_ack``): one ``host_ack``
                    per access, ``host_ack`` low from the third host edge of a reset until the core is back, host outputs
                    changing only on ``host_clk`` edges, read data stable under ``host_ack``, and the value read
                    or written matching whether the access finished before the reset or after it. Also the host
                    reset at 40 points across a write, alone and together with the core reset, each followed by an
                    access in the first host cycle after it.
``tb_mbist``        TAP, BIST controller and the twenty SRAM wrappers at clk 6.4 ns and tck 40 ns, with functional
                    reads on all banks whenever the datapath is out of reset. A passing run, a stuck bit in bank 13,
                    a single corrupted read in banks 6 (the last read of the run) and 17 (the first), one r1 read
                    in bank 0, the idle rule around each ``bist_en`` change, the closed clock gate between runs, a
                    core reset and a TAP reset in mid-run, and TCK stopped one cycle after Update-IR (a hold of
                    2,571 cycles, none while TCK stays stopped, one run)
``tb_top``          The top with all units: registers, IDCODE, a BIST run started in mid-traffic (ports held, idle
                    rule at all twenty banks, pass, ``EVENTS.BIST_DROPPED``, registers kept, traffic resuming with
                    window 0), a BIST run with TCK stopped after Update-IR (readies back within 8 clocks of its
                    end and high while TCK stays stopped), a core reset with that request still raised (readies low
                    through the run it starts), and SCAN raising ``test_mode``
==================  ============================================================================================

The single corrupted reads pin the compare alignment to the exact cycle. A compare one cycle early fails all runs, and one cycle late misses those faults.
