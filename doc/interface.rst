Mopti-HTBC interface
====================

Mopti-HTBC takes quantized 32x32 code-blocks from the wavelet engine on its west edge, codes each one at two candidate cleanup planes with the HTJ2K block coder, and sends the coded sub-streams and one truncation decision per code-block to the frame-store writer on its east edge. The frame-store writer keeps the sub-streams that the decisions name and lays them out as the codestream's code-block segments. Registers sit on a request/acknowledge port on the host clock, and production test uses the scan ports and a TAP of its own.

This document gives what is seen at the ports and registers. The coding itself is in the coding specification (``doc/coding.rst``), and the units behind the ports in the block specification (``doc/specification.rst``).

Clocks and resets
-----------------

=============  ============  ========  ============================================
Clock          Port          Period    Logic
=============  ============  ========  ============================================
core           ``clk``       6.4 ns    datapath, register file, memory BIST
host           ``host_clk``  20 ns     host side of the register port
test           ``tck``       40 ns     TAP controller
=============  ============  ========  ============================================

The three clocks are mutually asynchronous. Each has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer on its own clock. The TAP controller's state, instruction and ``test_mode`` registers are the exception: ``trst_n`` clears them directly and its release is timed against ``tck`` like any TAP input.

===============  ===========================================================================  ==============
Reset            What it clears                                                               Minimum length
===============  ===========================================================================  ==============
``rst_n``        every core-domain register: pool, coders, slope tables' control, truncation   200 ns
                 engine, egress, register file, memory BIST; the core side of the register
                 port. SRAM contents are not cleared.
``host_rst_n``   the host side of the register port                                           200 ns
``trst_n``       the TAP controller (instruction register to IDCODE, ``test_mode`` low)        200 ns
===============  ===========================================================================  ==============

200 ns is ten host clocks, five TCK periods and 31 core clocks. It covers every synchronizer on the way (two stages of the receiving clock, and the core reset's path into the host domain) and the register port's four-phase handshake, so each reset may be applied alone or together with the others, at any point of a transfer.

While a domain is in reset no port that it serves accepts or offers a transfer:

* ``rst_n`` low holds ``coef_ready``, ``bud_ready``, ``strm_valid`` and ``dec_valid`` low, and ``host_ack`` low.
* ``host_rst_n`` low holds ``host_ack`` low and ignores ``host_req``.
* ``trst_n`` low holds ``tdo`` at its idle level (low).

After ``rst_n`` is released, ``coef_ready`` and ``bud_ready`` rise within 8 core clocks. A transfer may be offered in the first cycle after any reset ends. It waits for the ready as usual.

A reset of one domain alone has these effects on the others:

* Core reset alone. Work in flight is dropped, the window number restarts at 0, and the registers return to their reset values. The host side sees the core reset only through a two-stage synchronizer on ``host_clk``, so every host-side signal changes on ``host_clk``, and ``host_ack`` is held low from the third ``host_clk`` edge after ``rst_n`` falls until the core is out of reset. An access acknowledged before that edge was carried out before the reset: its read data are valid, because they are held in a host-side register loaded from core data that no reset clears, and a write is undone by the reset rather than repeated, unless ``host_req`` is still high once the core is out of reset. The access is then carried out again and ``host_ack`` rises again. An access whose acknowledge has not reached the host by then is held, and carried out once the core is out of reset. A write that the core had already done but not yet acknowledged is therefore done again after the reset. A memory BIST run in progress is abandoned and its status cleared.
* Host reset alone. The core keeps running. An access in flight when ``host_rst_n`` falls may or may not take effect, so the host must repeat it after the reset. The core side of the port returns to idle once it sees the request drop.
* TAP reset alone. The instruction register returns to IDCODE and ``test_mode`` falls. A memory BIST run in progress runs to its end, and its status stays readable.

A core reset and a BIST run restart the whole datapath, and the neighbours must restart with it. The chip applies ``rst_n`` to the block together with the resets of the wavelet engine's output stage, the budget source and the frame-store writer, and loads the MBIST instruction only while those are held idle. After either, the block expects window 0 to begin with a fresh code-block and a fresh budget, and the writer must drop every sub-stream that has no decision. Because the wavelet engine may still be in the middle of a code-block when the core reset ends, the block also realigns its own framing (see the coefficient port).

Coefficient port (west)
-----------------------

====================  ====  ===========  =====================================================
Signal                Dir   Width        Meaning
====================  ====  ===========  =====================================================
``coef_valid``        in    1            a beat is offered
``coef_ready``        out   1            the beat is taken when valid and ready are both high
``coef_first``        in    1            first beat of a code-block
``coef_data``         in    256          four quads, quad ``j`` at ``[64j+63:64j]``
``coef_desc``         in    40           descriptor, read on the first beat of a code-block
====================  ====  ===========  =====================================================

A code-block is exactly 64 beats. Beat ``b`` carries quads ``4(b mod 4)`` to ``4(b mod 4)+3`` of line-pair ``b/4``, and quad ``k`` of a line-pair covers rows ``2L`` and ``2L+1`` and columns ``2k`` and ``2k+1``. Within a quad, samples are at ``[15:0]`` (row 0, column 0), ``[31:16]`` (row 1, column 0), ``[47:32]`` (row 0, column 1) and ``[63:48]`` (row 1, column 1). A sample is 16-bit sign-magnitude, bit 15 the sign. A negative zero is coded as zero.

The beat count governs the framing. The block takes the descriptor from every 64th beat and checks ``coef_first`` against the count. A mismatch sets ``EVENTS.FIRST_MISMATCH`` and changes nothing else. The one exception is the first code-block after a core reset or a BIST run: the block takes and discards beats until one arrives with ``coef_first`` high, sets ``EVENTS.FIRST_MISMATCH`` if it discarded any, and counts from that beat.

===========  ========  ==========================================================================
Bits         Field     Meaning
===========  ========  ==========================================================================
``[1:0]``    subband   passed to the decision
``[10:2]``   index     expected position of the code-block in its window (0 up)
``[26:11]``  weight    distortion weight, unsigned. Weight 0 keeps nothing of the code-block.
``[30:27]``  plane0    cleanup plane of lane 0, 0 to 15
``[34:31]``  plane1    cleanup plane of lane 1, 0 to 15
``[35]``     close     this code-block closes its window
``[39:36]``  reserved  ignored
===========  ========  ==========================================================================

The block numbers the code-blocks of a window itself, 0 up in arrival order, and uses that number everywhere. A descriptor index that differs from it sets ``EVENTS.INDEX_MISMATCH``. A window closes at the code-block whose close bit is set, or at its 512th code-block, which also sets ``EVENTS.WINDOW_LONG``. Windows are numbered 0 to 3 in turn from reset.

A lane coding at plane ``p`` codes the cleanup pass at ``p`` and the SigProp and MagRef passes at ``p - 1``. At plane 0 the two refinement passes are empty, and at plane 15 every sample is insignificant.

Coded-stream port (east)
------------------------

===============  ====  =====  ===============================================================
Signal           Dir   Width  Meaning
===============  ====  =====  ===============================================================
``strm_valid``   out   1      a chunk is offered
``strm_ready``   in    1      the chunk is taken when valid and ready are both high
``strm_data``    out   128    up to 16 bytes of one sub-stream, the first at ``[7:0]``
``strm_count``   out   5      number of valid bytes, 0 to 16 (0 only with ``strm_last``)
``strm_tag``     out   19     which sub-stream the bytes belong to
``strm_last``    out   1      the last chunk of that sub-stream
===============  ====  =====  ===============================================================

===========  ==========  ===================================================================
Tag bits     Field       Meaning
===========  ==========  ===================================================================
``[8:0]``    index       code-block number within its window
``[10:9]``   window      window number, 0 to 3 in turn from reset
``[11]``     lane        0 or 1
``[14:12]``  sub-stream  0 MagSgn, 1 MEL, 2 VLC, 3 SigProp, 4 MagRef, 5 VLC head
``[18:15]``  plane       the lane's cleanup plane
===========  ==========  ===================================================================
 
Every lane of every code-block sends all six sub-streams, each ended by exactly one chunk with ``strm_last`` high. The VLC head holds the first two VLC bytes made, which carry Scup, so it can only leave once the cleanup pass has ended. The VLC sub-stream holds the VLC bytes from the third on, and they leave as they are made. An empty sub-stream is one chunk of count 0 with ``strm_last`` high. The chunks of one sub-stream leave in byte order, and each sub-stream's bytes leave in the order they are made. The chunks of different sub-streams, lanes and code-blocks interleave in an order that is free. Unused bytes of ``strm_data`` are zero.

The frame-store writer forms each code-block's segments from the sub-streams of the lane and pass count that its decision names. The cleanup segment is MagSgn, then MEL, then the VLC bytes reversed, then the VLC head reversed. The refinement segment is SigProp, then the MagRef bytes reversed. The coding specification gives the exact forms for one, two and three passes.

The writer must take chunks without waiting for decisions. A window's decisions depend on all its code-blocks being coded, and a stalled stream port stalls the coders, so a writer that waits for decisions deadlocks the block. ``strm_ready`` may otherwise be held low for any time. Nothing is lost, and the coders wait. A chunk that is not taken stays on the port unchanged.

Decision port (east)
--------------------

==============  ====  =====  ===============================================
Signal          Dir   Width  Meaning
==============  ====  =====  ===============================================
``dec_valid``   out   1      a decision is offered
``dec_ready``   in    1      taken when valid and ready are both high
``dec_data``    out   64     the decision
==============  ====  =====  ===============================================

===========  ==========  ==================================================================
Bits         Field       Meaning
===========  ==========  ==================================================================
``[8:0]``    index       code-block number within its window
``[10:9]``   window      window number
``[11]``     lane        the lane whose sub-streams are kept
``[13:12]``  passes      0 (keep nothing), 1 (cleanup), 2 (plus SigProp), 3 (plus MagRef)
``[25:14]``  length      bytes kept, the sum of the kept segments
``[27:26]``  subband     from the descriptor
``[39:28]``  threshold   the window's slope threshold, 1 to 2048
``[63:40]``  reserved    zero
===========  ==========  ==================================================================

One decision leaves per code-block, in index order within a window and in window order. The cleanup plane of the kept lane is in the tag of that lane's sub-streams, so the decision does not repeat it. The lengths of the kept code-blocks of a window sum to at most the window's budget.

Budget port (east)
------------------

==============  ====  =====  ===============================================
Signal          Dir   Width  Meaning
==============  ====  =====  ===============================================
``bud_valid``   in    1      a budget is offered
``bud_ready``   out   1      taken when valid and ready are both high
``bud_bytes``   in    32     byte budget of the next window
==============  ====  =====  ===============================================

Budgets are taken in window order, up to four ahead. The truncation of a window starts when its last slope entry is written and its budget has been taken, so a late budget delays that window's decisions by the same time. A slope buffer is freed only once the last decision read from it has been taken on the decision port, so holding ``dec_ready`` low stops the coders before a third window can enter them. At most three windows are then live between a window's first chunk and its last decision (one waiting at the decision port, one queued and one in the coders), which two bits of window number tell apart.

Truncation
----------

Each code-block has six candidates, three per lane (one, two and three passes), each with a cumulative length and a log-domain distortion-length slope on an 11-bit code (1 to 2047, with 0 meaning not on the convex hull). The block specification gives the slope and hull rules. At a threshold ``T`` the chosen candidate of a code-block is its longest hull candidate with slope at least ``T``, or nothing. The window's total is the sum of the chosen lengths.

The engine starts with ``T = 2048``, which keeps nothing and always fits. Pass ``k`` (``k = 0`` up) tries ``T - 2^(10-k)`` and keeps it when the total fits the budget. It stops after ``ITER_LIMIT`` passes, so the last feasible threshold is kept, and then emits the decisions at that threshold. With ``ITER_LIMIT`` at 11 the result is the lowest feasible threshold. From a window's last slope entry to its last decision takes at most 3,700 core clocks while ``dec_ready`` is high (the block specification derives 3,536 for 512 code-blocks).

Register port (south)
---------------------

=================  ====  =====  ===================================================
Signal             Dir   Width  Meaning
=================  ====  =====  ===================================================
``host_req``       in    1      access requested (level)
``host_we``        in    1      1 for a write
``host_addr``      in    8      byte address, bits ``[1:0]`` ignored
``host_wdata``     in    32     write data
``host_ack``       out   1      access done (level)
``host_rdata``     out   32     read data, valid while ``host_ack`` is high
=================  ====  =====  ===================================================

An access is a four-phase handshake on ``host_clk``. The host raises ``host_req`` with ``host_we``, ``host_addr`` and ``host_wdata`` stable, the block raises ``host_ack`` once the access is done, the host lowers ``host_req``, and the block lowers ``host_ack``. The host raises ``host_req`` again only after ``host_ack`` is low. One access is in flight at a time. ``host_ack`` rises at most five ``host_clk`` edges after the edge that first samples ``host_req`` high.

=========  ==================  ====  =======  ===============================================================
Address    Register            Type  Reset    Fields
=========  ==================  ====  =======  ===============================================================
``0x00``   ``CTRL``            RW    0x1      ``[0]`` ENABLE. While 0, no new code-block is taken (``coef_ready`` falls after the current one).
``0x04``   ``ITER_LIMIT``      RW    11       ``[3:0]`` bisection passes. A write of 0 stores 1, and one above 11 stores 11.
``0x08``   ``STATUS``          RO    0        ``[0]`` BUSY (a window is being truncated or its decisions are not all taken), ``[1]`` BIST_RUNNING, ``[3:2]`` next window to decide
``0x0C``   ``EVENTS``          W1C   0        ``[0]`` FIRST_MISMATCH, ``[1]`` INDEX_MISMATCH, ``[2]`` WINDOW_LONG, ``[3]`` BIST_DROPPED, ``[4]`` SLOPE_STALL
``0x10``   ``CAPABILITY``      RO    --       ``[2:0]`` number of coders, ``[7:4]`` version (1)
``0x14``   ``STALL_CYCLES``    RW    0        cycles the slope unit held the coders, saturating. Any write clears it.
``0x18``   ``WINDOWS_DONE``    RO    0        windows whose last decision has left, wrapping
``0x1C``   ``LAST_THRESHOLD``  RO    2048     ``[11:0]`` threshold of the last decided window
=========  ==================  ====  =======  ===============================================================

Other addresses read as zero and ignore writes. Bits outside a register's fields read as zero. ``ITER_LIMIT`` is read once per window, when its truncation starts, so a write during a window's truncation applies from the next window on. Where a write and a hardware update meet in one cycle, the hardware wins for ``EVENTS`` (a bit set in that cycle stays set) and the write wins for ``STALL_CYCLES`` (the count of that cycle is lost).

TAP (south)
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tdo`` changes on the falling edge of ``tck`` and is low outside Shift-IR and Shift-DR. Five TCK cycles with ``tms`` high reach Test-Logic-Reset from any state, as does ``trst_n``.

=========  ============  ===========  ============================================================
Code       Instruction   Data reg     Effect
=========  ============  ===========  ============================================================
``0001``   IDCODE        32 bits      reads ``0x14854001``. Selected on reset.
``1111``   BYPASS        1 bit        
``0010``   SCAN          1 bit        ``test_mode`` is high while SCAN is the current instruction
``0011``   MBIST         32 bits      Update-IR starts a memory BIST run (unless one is running), and the data register reads its status
other      BYPASS        1 bit        
=========  ============  ===========  ============================================================

The IDCODE's manufacturer field is left at zero for the chip to set. The instruction register captures ``0001`` in Capture-IR.

===========  ==================================================================
MBIST bits   Meaning
===========  ==================================================================
``[0]``      done: the last run has ended
``[1]``      fail: some bank failed in the last run
``[6:2]``    first failing bank, valid with fail
``[26:7]``   fail map, one bit per bank
``[27]``     running
``[31:28]``  zero
===========  ==================================================================

Banks are numbered 0 to 3 for pool half A (A0 to A3), 4 to 7 for half B, 8 to 13 for slope buffer X (X0 to X5) and 14 to 19 for buffer Y. A run applies March C- to every SRAM at once through its BIST port and takes about 2,600 core clocks. The datapath is held in reset from the core clock edge at which the start request leaves its synchronizer until two core clocks after the run's end, so work in flight is dropped, ``EVENTS.BIST_DROPPED`` is set and the window number restarts at 0. The register file keeps its values. A start request that is still raised when a core reset ends starts a run at once, and the datapath stays in reset from the end of the core reset through that run, so no budget or coefficient is taken in between. The status is carried to ``tck`` through synchronizers, so it should be read once a few TCK cycles have passed after done.

Scan ports (south)
------------------

==================  ====  =====  ===========================================================
Signal              Dir   Width  Meaning
==================  ====  =====  ===========================================================
``scan_en``         in    1      shift enable of all 16 chains
``scan_in``         in    16     chain inputs
``scan_out``        out   16     chain outputs
==================  ====  =====  ===========================================================

Scan works while SCAN is the TAP's instruction (``test_mode`` high). Then the reset synchronizers are bypassed by their reset pins and the clock gates are opened by ``scan_en``. Shift runs all three clocks at 50 MHz in phase. The chain order, lengths and shift cycles are a hand-off file of the layout, and chain 2 shifts in one cycle fewer than it has cells. When SCAN ends, the synchronizers hold whatever was shifted into them, so all three resets must be applied for their minimum lengths before normal operation. Functional state is not kept across SCAN. Loading SCAN switches each reset from its synchronizer to its pin. With both high the bypass mux gives no pulse (design review, finding F2), but a domain whose synchronizer is still releasing is released at once.
