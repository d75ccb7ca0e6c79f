Mopti-HTBC rate control
=======================

Rate control decides how much of each code-block goes into the codestream so that every window fits its byte budget. Four units take part. The slope unit takes each coder's lengths and distortions, turns the six candidates of a code-block into log-domain slopes on a convex hull, and writes one 144-bit entry into a slope buffer. The slope table holds two such buffers, X and Y, one window each. Once a window's buffer is complete and its budget has arrived, the truncation engine bisects a slope threshold against the budget and sends one decision per code-block on the ``dec_`` port. The budget ingress is a four-entry FIFO in front of the ``bud_`` port.

The reference model is the Python module ``htbc.rate_control``. It is bit-exact with the RTL for entries, thresholds and decisions, and the unit tests compare the two.

Candidates
----------

Each coder lane codes one cleanup plane and the SigProp and MagRef passes below it, so a lane gives three candidates: keep one, two or three passes. A code-block has six candidates in slot order ``n = 3 x lane + pass``, where slot ``n`` keeps ``pass + 1`` passes of its lane. Lengths are cumulative bytes (up to 4,095) and distortions cumulative, unweighted reductions (48 bits). Within a lane both never decrease, as the coders guarantee. The slope unit relies on the lengths being in order.

Because the slot says which lane and how many passes a candidate is, two candidates of equal length from the two lanes (262 bytes each, say) stay distinct, and the entry needs no lane bit.

Log2 approximation
~~~~~~~~~~~~~~~~~~

Slopes are formed in the log domain, with five fraction bits. For an unsigned value ``x`` with its leading one at bit ``e``, the approximation is

    lg(x) = 32 e + f

where ``f`` is the five bits below the leading one, ``x[e-1:e-5]``, with zeros below bit 0. ``lg(0)`` is 0, the same as ``lg(1)``. This is the straight-line interpolation between powers of two, truncated, so it never overstates the true logarithm and is monotonic in ``x``.

=============  ======  ===========  ==================
x              e       f            lg(x) / 32
=============  ======  ===========  ==================
1              0       0            0.0
3              1       16           1.5
1000           9       30           9.9375
4095           11      31           11.96875
2^48 - 1       47      31           47.96875
=============  ======  ===========  ==================

Slope code
~~~~~~~~~~

The slope of a hull segment that adds ``dL`` bytes and ``dD`` of distortion reduction, for a code-block of weight ``w``, has the code

    code = lg(dD) + lg(w) - lg(dL) + 384,   clamped to 1 .. 2047

The weight enters as a logarithm, so no multiplier is needed. The code has six integer and five fraction bits, and 0 is kept to mean "not on the hull".

The offset of 384 (12.0 in log2 units) puts the flattest possible segment at weight 1, a reduction of 1 over 4,095 bytes, at code 1. The steepest segment the ports can carry, 2^48 over 1 byte, lands at 1,919 for weight 1, which leaves 128 codes (a factor of 16 in weight) before the clamp at 2,047. A code clamps at the top only when ``w x dD / dL`` exceeds about 2^52, for example a weight of 2^16 with more than 2^36 of reduction per byte. Clamped codes are ordinary codes to the hull and the engine. Two segments that both clamp merge into one, which matters only for a budget that falls between them.

Convex hull
~~~~~~~~~~~

The hull is built over the points ``(L, D)`` of both lanes, starting from the origin ``(0, 0)``:

1. Order the candidates by length, and by slot on equal length.
2. Among candidates of equal length keep the one with the larger distortion, the lower slot if the distortions are equal too.
3. Walk the kept candidates in order with a stack of hull points that starts with the origin. A candidate whose distortion does not exceed that of the top point is skipped. Otherwise its code against the top point is formed. While the top point is not the origin and this code is at least the top point's own code, the top point is removed (its code becomes 0) and the code is formed again against the new top. Then the candidate is pushed with its code.

The codes along the hull therefore strictly decrease, and the lengths strictly increase. Candidates off the hull keep code 0. A weight of 0 puts nothing on the hull, so every code of the entry is 0 and the code-block is never kept.

Example, weight 64:

==========  ======  ======  ======  ======  ======  ======
Slot        0       1       2       3       4       5
==========  ======  ======  ======  ======  ======  ======
Length      100     262     400     262     300     500
Distortion  5000    9000    9500    12000   12800   20000
Code        757     0       0       750     0       739
==========  ======  ======  ======  ======  ======  ======

Slots 1 and 3 tie at 262 bytes, and slot 3 stays for its larger distortion. Slot 2 is skipped because slot 4, before it in length, already reduces more. Slot 4 first goes on the hull at 716, and slot 5 then removes it, since its code against slot 4 (742) is not lower.

Slope entry
~~~~~~~~~~~

=====================  ========================================================
Bits                   Contents
=====================  ========================================================
``[23n+10:23n]``       slope code of slot ``n`` (0 to 5), 0 when off the hull
``[23n+22:23n+11]``    length of slot ``n`` in bytes
``[139:138]``          subband
``[143:140]``          zero
=====================  ========================================================

Slope unit
----------

The slope unit serves the coders in round-robin order, starting after the coder last served, among those whose result can be taken. It raises ``result_ready`` of the chosen coder for one cycle, captures the result, and then works on it alone. Weight 0 goes straight to the write. Otherwise we walk the candidates as the hull rule says, merging the two lanes in length order (lane 0 first on equal length). A candidate whose length equals that of the top point pops that point. It can only get that far with the larger distortion, which is exactly the tie rule above.

Each step of the walk takes four cycles: the difference of distortions and lengths against the top point, the two logarithms, the sum and clamp, and the comparison with the top point's code, which pops, pushes or skips. A code-block takes six steps plus one for every pop, at most eleven. From the hand-off to the entry write it takes ``4s + 2`` cycles for ``s`` steps, 26 to 46, and the next hand-off can follow the write at once. At four coders a code-block arrives every 75 cycles on average and four arrive together at most every 256 cycles, so the unit keeps up with margin (4 x 47 = 188 cycles).

Windows and buffers
~~~~~~~~~~~~~~~~~~~

Window ``w`` always fills buffer ``w mod 2`` (X for even windows, Y for odd), because windows are numbered in turn and decided in order. A buffer is claimed for a window by its first result. The window announcements from the coefficient distributor give each window's number and code-block count, and may arrive before or after the window's results. A buffer is complete once as many entries have been written as its window's count. It then goes to the truncation engine and is freed when the window's last decision has left.

A result whose buffer still holds an older window cannot be taken. Its coder waits with ``result_ready`` low, and since the coders advance together that holds all of them. Every cycle in which a coder is held in this way gives a ``stall_cycle`` pulse, and the first cycle of each hold a ``slope_stall`` pulse. The hold loses nothing.

The block specification gives the window sizes at which two buffers keep full rate. Below them the coders are held. With windows of 512, 4 and 4 code-blocks, for example, the third window's results wait until the full window's decisions are out, about 3,100 cycles.

The announcement port takes one announcement per window number, and ``win_ready`` is low only while the next window number's previous announcement is still in use. At most four windows can be announced and not yet decided, so a fifth announcement waits. This happens with short windows whose budgets come late: with windows of one code-block and no budget, the coefficient port stops right after beat 1 of the sixth window (three windows live and two in the pool's halves, bench run ``truncation``). Nothing is lost.

Slope table
-----------

Each buffer is six ``sram_256x48`` banks. Banks 0 to 2 hold the even code-blocks and banks 3 to 5 the odd ones, both at address ``index / 2``, so one read returns the two entries of a pair. Word ``k`` (0 to 2) of an entry, bits ``[48k+47:48k]``, is in bank ``k`` or ``k + 3``.

=========  ==========  ==========  ============================
Bank       Buffer      Index       Entry bits
=========  ==========  ==========  ============================
X0 to X2   X           even        ``[47:0]``, ``[95:48]``, ``[143:96]``
X3 to X5   X           odd         ``[47:0]``, ``[95:48]``, ``[143:96]``
Y0 to Y5   Y           as for X    as for X
=========  ==========  ==========  ============================

The slope unit writes one buffer while the engine reads the other, so a bank never sees a read and a write in the same cycle. Address and enables come from registers in the requesting unit. Read data of a request in cycle ``n`` is in the wrapper's capture register, and on ``rd_data``, in cycle ``n + 2``. The BIST ports and the captured read data of all twelve banks are brought out as flat buses, bank ``k`` at ``[8k+7:8k]`` and ``[48k+47:48k]``, in the order X0 to X5, Y0 to Y5.

Truncation engine
-----------------

Algorithm
~~~~~~~~~

At a threshold ``T`` the chosen candidate of a code-block is its longest candidate with a code of at least ``T``, the lower slot on equal length, or nothing. The window's total is the sum of the chosen lengths, at most 512 x 4,095 and so below 2^21.

The engine starts a window once its buffer is complete and its budget ``B`` is at the head of the budget FIFO, and reads ``ITER_LIMIT`` (``L``) at that moment. A value of 0 counts as 1 and one above 11 as 11. Then:

1. ``T = 2048``, which keeps nothing.
2. For pass ``k = 0`` to ``L - 1``, the trial is ``T - 2^(10-k)``. When the total at the trial is at most ``B``, ``T`` becomes the trial.
3. A last pass sends one decision per code-block in index order at ``T``.

With ``L = 11`` the result is the lowest threshold that fits. In the example above, a budget of 300 bytes gives ``T = 740``, which keeps slot 3 (lane 1, one pass, 262 bytes). At 739 slot 5 would qualify and its 500 bytes would not fit.

Only entries from the slope unit reach the engine, and on the hull the lengths of one lane rise with the pass. The engine uses that: in each lane the longest qualifying candidate is the last qualifying pass, and one comparison between the lanes picks the longer.

Pipeline and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~

A pass reads one pair of entries per cycle. The pipeline behind the read is the two cycles of the SRAM, the slope comparison with the per-lane pick, the lane comparison, the pair sum and the 21-bit accumulation, after which the total is compared with the budget and the next trial formed. A pass over ``n`` code-blocks therefore takes ``ceil(n/2) + 8`` cycles. The decision pass reads one entry per cycle through the same stages into an eight-entry FIFO in front of the output register and takes ``n + 7`` cycles. The hand-over from the last entry write to the first pass adds three, so the engine needs

    T_rtl(n) = L x (ceil(n/2) + 8) + n + 10

cycles from a window's last entry to its last decision, with ``dec_ready`` high and the budget present. The block specification budgets ``T(n) = 11 x (n/2 + 16) + n + 32`` against a limit of 3,700, and for odd ``n`` we take ``n/2`` rounded up.

=====================================================  ==========  =========
Case (``ITER_LIMIT`` 11)                               Simulated   Budget
=====================================================  ==========  =========
512 code-blocks                                        3,426       3,536
1 code-block                                           110         220
1 code-block, queued behind a full window              3,380       3,700
=====================================================  ==========  =========

Windows are decided one after the other. A window whose buffer completes while the engine is busy waits, and its count includes the wait. Its last entry comes at least 256 cycles after the full window's, as the block specification explains.

Back-pressure
~~~~~~~~~~~~~

``dec_valid`` and ``dec_data`` come straight from registers, and ``dec_ready`` feeds only flops (the output register's load, the FIFO pointers and the window's end), because 45% of the period is outside the block. The decision pass issues a read only while a FIFO place is free for its result, counting reads in flight, so ``dec_ready`` may fall at any time without loss. A decision holds its place for six cycles from the read to the output register, so eight places keep one decision per cycle while ``dec_ready`` stays high. A decision that is not taken stays on the port unchanged.

Decision
~~~~~~~~

===========  ==========  ==================================================================
Bits         Field       Contents
===========  ==========  ==================================================================
``[8:0]``    index       code-block number within its window
``[10:9]``   window      window number
``[11]``     lane        lane of the chosen candidate, 0 when nothing is kept
``[13:12]``  passes      0 (keep nothing), 1, 2 or 3
``[25:14]``  length      length of the chosen candidate, 0 when nothing is kept
``[27:26]``  subband     from the entry
``[39:28]``  threshold   the window's ``T``, 1 to 2048
``[63:40]``  zero
===========  ==========  ==================================================================

Decisions leave in index order within a window and in window order. After the last decision of a window has been taken, the engine pulses ``window_done``, updates ``last_threshold``, advances ``next_window``, frees the buffer and pops the budget.

Budget ingress
--------------

Budgets are taken from the ``bud_`` port into a four-entry FIFO in window order. ``bud_ready`` comes from a flop, is low in reset and rises one cycle after it, and is high while the FIFO has room. The engine reads the head while it works on the window and pops it at the window's end, so a window whose budget has not arrived waits for it.

Ports
-----

``slope_unit`` (parameter ``NUM_CODERS``, 2 to 4). The ``result_`` buses hold coder ``c`` at the ``c``-th field.

=======================  ====  ===============  =========================================================
Signal                   Dir   Width            Meaning
=======================  ====  ===============  =========================================================
``result_valid``         in    NUM_CODERS       a coder offers its result
``result_ready``         out   NUM_CODERS       result taken, one cycle, from a flop
``result_index``         in    9 each           code-block number in its window
``result_window``        in    2 each           window number
``result_subband``       in    2 each           subband
``result_weight``        in    16 each          distortion weight
``result_plane0``        in    4 each           not used
``result_plane1``        in    4 each           not used
``result_length``        in    72 each          slot ``n`` at ``[12n+11:12n]``
``result_distortion``    in    288 each         slot ``n`` at ``[48n+47:48n]``
``win_valid``            in    1                a window announcement
``win_ready``            out   1                announcement taken
``win_number``           in    2                window number
``win_count``            in    10               code-blocks in the window, 1 to 512
``wr_en``                out   1                entry write, from a flop
``wr_buffer``            out   1                0 for X, 1 for Y
``wr_index``             out   9                code-block number
``wr_entry``             out   144              the entry
``buf_full``             out   2                buffer complete, per buffer
``buf_count``            out   20               code-blocks of each buffer's window, X at ``[9:0]``
``buf_release``          in    2                free the buffer, one cycle
``stall_cycle``          out   1                a coder was held in the last cycle
``slope_stall``          out   1                a hold began
=======================  ====  ===============  =========================================================

``slope_table``

=================  ====  =====  ==================================================================
Signal             Dir   Width  Meaning
=================  ====  =====  ==================================================================
``wr_en``          in    1      write an entry
``wr_buffer``      in    1      0 for X, 1 for Y
``wr_index``       in    9      code-block number
``wr_entry``       in    144    the entry
``rd_en``          in    1      read a pair
``rd_buffer``      in    1      0 for X, 1 for Y
``rd_addr``        in    8      pair address, ``index / 2``
``rd_data``        out   288    even entry at ``[143:0]``, odd at ``[287:144]``, two cycles later
``bist_en``        in    12     BIST port select, per bank
``bist_men``       in    12     per bank
``bist_wen``       in    12     per bank
``bist_ren``       in    12     per bank
``bist_addr``      in    96     per bank
``bist_din``       in    576    per bank
``bank_dout``      out   576    captured read data of every bank
=================  ====  =====  ==================================================================

``trunc_engine``

==================  ====  =====  =========================================================
Signal              Dir   Width  Meaning
==================  ====  =====  =========================================================
``buf_full``        in    2      from the slope unit
``buf_count``       in    20     from the slope unit
``buf_release``     out   2      the window's last decision has left
``budget_valid``    in    1      a budget is at the FIFO head
``budget_bytes``    in    32     the head
``budget_pop``      out   1      pop the head
``rd_en``           out   1      read a pair, from a flop
``rd_buffer``       out   1      from a flop
``rd_addr``         out   8      from flops
``rd_data``         in    288    read data
``dec_valid``       out   1      decision port, from a flop
``dec_ready``       in    1      into flops only
``dec_data``        out   64     from flops
``iter_limit``      in    4      read at the start of each window
==================  ====  =====  =========================================================

``budget_ingress``: ``bud_valid``, ``bud_ready`` and ``bud_bytes`` on the port side, ``budget_valid``, ``budget_bytes`` and ``budget_pop`` toward the engine.

Outputs to the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ======  =====  ============================================================
Signal               From    Width  Meaning
===================  ======  =====  ============================================================
``stall_cycle``      slope   1      one pulse per cycle in which a coder was held (``STALL_CYCLES``)
``slope_stall``      slope   1      start of a hold (``EVENTS.SLOPE_STALL``)
``window_done``      engine  1      pulse after a window's last decision
``last_threshold``   engine  12     ``T`` of the last decided window, 2048 from reset
``next_window``      engine  2      the next window to decide
``busy``             engine  1      a window is being truncated or its decisions are not all taken
===================  ======  =====  ============================================================

Reset and BIST
--------------

Every control register of the four units has an asynchronous reset on ``rst_n``. Reset empties the budget FIFO and frees both buffers, drops ``result_ready``, ``win_ready``, ``bud_ready`` and ``dec_valid``, and sets the next window to 0. The entries in the SRAMs are not cleared and need not be, since a buffer is read only after all its entries of the current window have been written. A memory BIST run holds these units in reset from its start to its end, so their SRAM ports stay idle while the BIST ports are in use.

Verification
------------

The unit test drives the four units with a behavioural model of the SRAM wrapper and models of the coders, the announcements, the budget port and a decision port with random back-pressure. It compares every entry, decision and threshold with the reference model on these windows:

* sizes of 1, 2, 3, 4, 48, 511 and 512 code-blocks;
* candidates from random and from few distinct values, so that lengths and distortions tie and the hull pops up to five times;
* equal lengths from the two lanes, zero lengths, extreme distortions, and weights 0, 1 and 65,535;
* budgets of 0, a few bytes, exactly a window total and one byte either side, and 2^32 - 1, with ``ITER_LIMIT`` 0, 1, 5, 11 and 15;
* ``dec_ready`` high 40% and 85% of the time;
* windows of 512, 4, 4 and 4 code-blocks with the coders at full rate, which must hold the coders;
* a full window at ``ITER_LIMIT`` 11 followed by a 1-code-block window, whose times must be at most 3,700 cycles;
* two and three coders.
