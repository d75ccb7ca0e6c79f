Datapath
--------

The datapath moves coefficients from the west port into the pool, from the pool into the coders, and the coders' chunks out of the east port. It is made of five units and the two SRAM wrappers. ``coef_ingress`` captures the west port, ``coef_distributor`` frames the beats into code-blocks and writes them into one half of ``coef_pool``, ``coef_crossbar`` feeds a full half to the coders, and ``stream_egress`` merges the packers onto the ``strm_`` port. Every unit is kept as small as the behaviour allows, because the coders take most of the block's area.

Every unit takes the synchronized core reset ``rst_n``. Control flops are reset asynchronously, and the wide data registers (beat buffers, write data, read data, descriptors) have no reset. In reset, every valid, ready, enable and pulse that leaves a unit is low.

SRAM wrappers
~~~~~~~~~~~~~

``sram_256x64`` and ``sram_256x48`` wrap the 256-word single-port macros of the PDK. The bit masks (``A_BM``, ``A_BIST_BM``) and ``A_DLY`` are tied high, and ``A_BIST_CLK`` is the same ``clk`` as ``A_CLK``. ``A_DOUT`` goes straight into a capture register inside the wrapper, which loads on every clock and has no enable, because the macro's clock-to-output leaves only about 0.5 ns of the cycle.

The user drives the address and enables from flops. If they are set in cycle ``n``, the macro reads at the end of ``n``, the capture register loads at the end of ``n + 1``, and ``dout`` holds the word in cycle ``n + 2``. A write in cycle ``n`` is visible to a read in cycle ``n + 1``.

===============  ====  =====  ===================================================
Port             Dir   Width  Meaning
===============  ====  =====  ===================================================
``clk``          in    1      clock of both macro ports and the capture register
``men``          in    1      memory enable
``wen``          in    1      write enable (whole word)
``ren``          in    1      read enable
``addr``         in    8      word address
``din``          in    W      write data (W is 64 or 48)
``dout``         out   W      read data, two cycles after the address
``bist_en``      in    1      selects the BIST port
``bist_men``     in    1      BIST memory enable
``bist_wen``     in    1      BIST write enable
``bist_ren``     in    1      BIST read enable
``bist_addr``    in    8      BIST address
``bist_din``     in    W      BIST write data
===============  ====  =====  ===================================================

Coefficient ingress
~~~~~~~~~~~~~~~~~~~

The pins ``coef_valid``, ``coef_first``, ``coef_data`` and ``coef_desc[35:0]`` go into plain flops with no logic in front, and ``coef_ready`` is a flop. A copy of ``coef_ready`` is delayed by one cycle, so a beat in the capture flops counts as taken when it was offered while ``coef_ready`` was high. A taken beat then goes into a two-entry buffer, or straight on to the distributor when the buffer is empty and the distributor is ready, so the port runs at one beat per cycle.

The ready flop cannot look at ``coef_valid``, which arrives too late, so it assumes that the beat offered in the current cycle is taken. ``coef_ready`` is high in the next cycle only if the buffer can then hold that beat and one more:

    ``coef_ready(n + 1) = F(n + 1) + coef_ready(n) <= 1``

where ``F(n + 1)`` is the buffer fill after the edge. The buffer never holds more than two beats, and the unit's assertion checks this.

The ingress also counts beats at the port, and that count is where ``CTRL.ENABLE`` acts. When the next beat could be beat 0 of a code-block and ``enable`` is low, ``coef_ready`` is held low. The first beat of a code-block is therefore taken only if ``enable`` was high in the cycle before, and a code-block that has started is always taken whole. While ``enable`` is low the port stops at a code-block boundary exactly, with no beat of the next code-block in the buffer. When ``enable`` falls in the cycle before beat 0 arrives, ``coef_ready`` may drop for one cycle inside the code-block, and the port then carries on to the code-block's end.

``coef_ready`` rises in the first cycle after reset while ``enable`` is high. The reserved descriptor bits ``[39:36]`` are not captured.

==================  ====  =====  ====================================================
Port                Dir   Width  Meaning
==================  ====  =====  ====================================================
``enable``          in    1      ``CTRL.ENABLE``
``coef_*``          both         the west port, as in the interface document
``beat_valid``      out   1      a beat is offered to the distributor
``beat_ready``      in    1      the distributor takes it
``beat_first``      out   1      ``coef_first`` of the beat
``beat_data``       out   256    ``coef_data`` of the beat
``beat_desc``       out   36     ``coef_desc[35:0]`` of the beat
==================  ====  =====  ====================================================

Coefficient distributor
~~~~~~~~~~~~~~~~~~~~~~~

The distributor counts beats from reset, and every 64 beats are a code-block. The count alone governs the framing, so a wrong ``coef_first`` or descriptor index is reported and has no other effect. The descriptor is read on the beat the count calls beat 0, and the descriptors of other beats are ignored.

Code-blocks are numbered within their window, 0 up, and windows 0 to 3 in turn from reset. A window closes at the code-block whose descriptor has ``close`` set, or at its 512th code-block. The events are registered one-cycle pulses to the register file:

=====================  ===================================================================
Event                  Pulses when
=====================  ===================================================================
``first_mismatch``     a beat is taken whose ``coef_first`` does not match the count
``index_mismatch``     beat 0 is taken and its descriptor index is not the code-block's number
``window_long``        beat 0 of a window's 512th code-block is taken without ``close`` set
=====================  ===================================================================

A window of exactly 512 code-blocks whose last descriptor has ``close`` set is legal and gives no ``window_long``.

The pool has two halves, A and B, of ``NUM_CODERS`` slots each, one slot per coder. Beat ``b`` of the code-block in slot ``s`` writes its quad ``j`` to bank ``j`` of the filling half at address ``64s + b``. Because beat ``b`` carries quads ``4b`` to ``4b + 3`` of the code-block, quad ``q`` lies in bank ``q mod 4`` at address ``64s + q/4``. Slots fill from 0 up. A half is closed by the last beat of its last slot, or by the last beat of a code-block that closes its window, so a half never holds two windows and the next window always starts in slot 0 of the other half. For example, at ``NUM_CODERS`` = 4 a window of five code-blocks fills half A and then slot 0 of half B, and the next window starts in half A again.

A closed half is full until the crossbar releases it. The halves fill in turn, A first after reset. The distributor stops taking beats while the half it would fill next is full, and it never writes a half that the crossbar is reading. ``beat_ready`` is a flop, computed from the next state.

For each half the distributor keeps the window number, the number of the code-block in slot 0, the last slot used, and the subband, weight and two planes of every slot. The crossbar copies them when it starts the half. The window announcement is a register, loaded when the last beat of a window is written (the SRAM write follows one cycle later). It holds ``win_number`` and ``win_count`` (1 to 512) until ``win_ready``. If the next window's last beat comes while the announcement still waits, that beat is held back.

==================  ====  ========  ===================================================
Port                Dir   Width     Meaning
==================  ====  ========  ===================================================
``beat_*``          both            from the ingress
``wr_valid``        out   1         write a beat into the pool
``wr_half``         out   1         half written (0 is A)
``wr_addr``         out   8         ``64s + b``
``wr_data``         out   256       the beat, quad ``j`` for bank ``j``
``half_full``       out   2         half closed and not yet released, one bit a half
``half_release``    in    2         one-cycle pulse from the crossbar, one bit a half
``half_window``     out   4         window number of each half (half ``h`` at ``[2h+1:2h]``)
``half_index``      out   18        number of the code-block in slot 0 (``[9h+8:9h]``)
``half_last``       out   4         last slot used (``[2h+1:2h]``)
``slot_desc``       out   52N       entry ``e = hN + s`` at ``[26e+25:26e]``, holding
                                    ``{plane1, plane0, weight, subband}``
``win_valid``       out   1         window announcement to the slope unit
``win_ready``       in    1         announcement taken
``win_number``      out   2         window number
``win_count``       out   10        code-blocks in the window
``first_mismatch``  out   1         event pulse
``index_mismatch``  out   1         event pulse
``window_long``     out   1         event pulse
==================  ====  ========  ===================================================

N stands for ``NUM_CODERS``.

Coefficient pool
~~~~~~~~~~~~~~~~

The pool is eight ``sram_256x64`` banks, ``g_bank[0]`` to ``g_bank[3]`` for A0 to A3 and ``g_bank[4]`` to ``g_bank[7]`` for B0 to B3, each with its macro at ``u_sram.u_macro``. Each bank has its own registered enables and address, loaded from the write port when its half is written and from the read port otherwise. The write data of column ``k`` has one register, which drives both Ak and Bk, so these two banks should stand next to each other with the register between them. An assertion checks that no cycle writes and reads the same half.

The BIST ports of all eight banks are passed through without registers, one bit or field per bank in bank order (bank ``n`` at ``bist_addr[8n+7:8n]`` and ``bist_din[64n+63:64n]``). The captured read data of all eight banks leaves on ``dout``, bank ``n`` at ``[64n+63:64n]``, for the crossbar and for the BIST compare. The pool is held in reset during a BIST run, which keeps every functional enable low.

===============  ====  =====  ===================================================
Port             Dir   Width  Meaning
===============  ====  =====  ===================================================
``wr_*``         in           write port, from the distributor
``rd_half``      in    1      half read
``rd_en``        in    4      read bank ``k`` of that half
``rd_addr``      in    32     address for bank ``k`` at ``[8k+7:8k]``
``dout``         out   512    captured read data of all eight banks
``bist_en``      in    8      per bank
``bist_men``     in    8      per bank
``bist_wen``     in    8      per bank
``bist_ren``     in    8      per bank
``bist_addr``    in    64     per bank
``bist_din``     in    512    per bank
===============  ====  =====  ===================================================

Coefficient crossbar
~~~~~~~~~~~~~~~~~~~~

The crossbar drains the halves in the order they were filled. A round starts when the next half is full, every coder shows ``coder_idle``, and no read of the previous round is still in flight. At the start the crossbar loads each used coder's descriptor into its output registers and pulses ``block_start`` for the coders that have a slot in the half. Coder ``c`` gets slot ``c``, with ``block_index`` equal to the number of slot 0 plus ``c``. The descriptor stays unchanged until that coder's next ``block_start``.

The first round of a window, the one whose slot 0 holds code-block 0, also needs fewer than three live windows. The crossbar counts a window from its first round to the ``window_done`` pulse that the truncation engine gives after the window's last decision, in a two-bit counter that the datapath reset clears. ``coder_idle`` alone is not enough, because a coder is idle again once its result register has taken the finished block, and that result may still wait for a slope buffer that an older window holds. With ``dec_ready`` low, windows of 4, 1, 1, 1 and 1 code-blocks would otherwise reach four live windows, the fourth coded behind the third's waiting result. Later rounds of a window start as before. The count holds a round back only while three windows are live, which needs the oldest window's decisions to wait (``dec_ready`` low or a late budget) or windows shorter than the block specification asks for full rate, so it costs nothing at full rate.

The round is counted in steps ``t``, from 0 to ``S + 254`` for a half of ``S`` slots. At step ``t`` coder ``c`` reads quad ``t - c``, when that is 0 to 255, from bank ``(t - c) mod 4`` at address ``64c + (t - c)/4``. The four reads of a step therefore go to four different banks. The first steps at ``NUM_CODERS`` = 4 are:

======  ==============  ==============  ==============  ==============
Step    Bank 0          Bank 1          Bank 2          Bank 3
======  ==============  ==============  ==============  ==============
0       coder 0, q 0
1       coder 1, q 0    coder 0, q 1
2       coder 2, q 0    coder 1, q 1    coder 0, q 2
3       coder 3, q 0    coder 2, q 1    coder 1, q 2    coder 0, q 3
4       coder 0, q 4    coder 3, q 1    coder 2, q 2    coder 1, q 3
======  ==============  ==============  ==============  ==============

A read issued in step cycle ``t`` goes through four registers before the coder sees it:

=========  ============================================================
Cycle      Read of step ``t``
=========  ============================================================
``t``      the crossbar decides the read, the pool registers its address
``t + 1``  the macro reads at the end of the cycle
``t + 2``  the capture register in the wrapper loads at the end
``t + 3``  the crossbar selects the bank for each coder and registers it
``t + 4``  the coder sees ``quad_advance`` and ``quad_data``
=========  ============================================================

The step counter starts in the cycle of ``block_start``, so coder ``c`` sees its first quad ``4 + c`` cycles after ``block_start``. ``quad_data`` is only meaningful with ``quad_advance``.

Any coder's ``coder_hold`` stops the step counter and the reads in the same cycle, while the reads already issued carry on. Each read carries its own advance bit per coder and its bank number down the pipeline, and ``quad_advance`` follows that bit alone. This is what keeps a stall safe. Bank 0 serves a different coder in every step, so if the rotation stopped while reads were in flight and the capture registers were read again by the current rotation, a coder would receive another coder's quad. With the bits in the pipeline, if ``coder_hold`` is high in cycle ``h``, a coder receives at most three more quads, in cycles ``h + 1`` to ``h + 3``. A quad may also arrive in cycle ``h`` itself, since it was issued before the hold. The hold is the OR of all coders' holds, so every coder stops together and the stagger between coders never changes.

The half is released with a one-cycle ``half_release`` pulse after the read of the round's last step is issued. The distributor may then write it again, and its first write reaches the macro two cycles after the last read.

The round period is set by the coders. If every coder raises ``coder_idle`` ``E`` cycles after the cycle of its last ``quad_advance``, a half of ``S`` slots takes ``260 + (S - 1) + E`` cycles from one ``block_start`` to the next, of which four are the read pipeline and one is the start. At ``NUM_CODERS`` = 4 with full halves this is ``263 + E`` cycles for 4,096 samples, so the 13.6 samples per cycle of the coder budget need ``E`` of at most 38. A coder that raises ``coder_idle`` as soon as it can take the next block, even while its last passes are still being terminated, shortens the round by the same amount. The distributor fills a half in ``64 S`` cycles, which is shorter than any round, so the west port never limits.

==================  ====  =====  ====================================================
Port                Dir   Width  Meaning
==================  ====  =====  ====================================================
``half_*``          both         from the distributor, ``half_release`` to it
``slot_desc``       in    52N    from the distributor
``rd_half``         out   1      half read, to the pool
``rd_en``           out   4      per bank, to the pool
``rd_addr``         out   32     per bank, to the pool
``pool_dout``       in    512    captured read data of all banks
``block_start``     out   N      one-cycle pulse per coder
``block_index``     out   9N     coder ``c`` at ``[9c+8:9c]``
``block_window``    out   2N     coder ``c`` at ``[2c+1:2c]``
``block_subband``   out   2N
``block_weight``    out   16N
``block_plane0``    out   4N
``block_plane1``    out   4N
``quad_advance``    out   N      registered, one bit per coder
``quad_data``       out   64N    registered, coder ``c`` at ``[64c+63:64c]``
``coder_hold``      in    N
``coder_idle``      in    N
``window_done``     in    1      pulse after a window's last decision, from the engine
==================  ====  =====  ====================================================

``coder_idle`` feeds the start decision, which loads the descriptor registers in the same cycle, and ``coder_hold`` feeds the step counter and the pool addresses. Both should come from flops in the coders. ``window_done`` comes from a flop in the engine and feeds only the window count. Assertions check that ``block_start`` only reaches an idle coder and that ``window_done`` never comes with the count at 0.

Stream egress
~~~~~~~~~~~~~

The egress merges the ``2 x NUM_CODERS`` chunk sources onto the ``strm_`` port. Source ``i = 2c + l`` is lane ``l`` of coder ``c``, so the coders' chunk buses concatenate in coder order. A one-hot grant register selects one source, and ``chunk_ready`` is high only for the granted source and only while the skid entry is empty, so it comes straight from flops. After every cycle with room, the grant moves to the next requesting source above the current one, wrapping round, or stays put if none requests. When every source requests, each is served once every ``2 x NUM_CODERS`` cycles and the port carries one chunk per cycle. A lane that waits for its turn goes on coding, because each of its stuffers holds two or three chunks and reports its lengths before they leave (coding specification, Refinement and packer hardware).

The outputs come from a register with one skid entry behind it. The skid entry follows the granted chunk while it is empty and holds it once the output register is full and ``strm_ready`` is low, so ``strm_ready`` only steers the output register and a few control flops. Chunks of one source leave in the order they were taken, so the chunks of a sub-stream stay in byte order. Fields pass through unchanged.

==================  ====  =====  ====================================================
Port                Dir   Width  Meaning
==================  ====  =====  ====================================================
``chunk_valid``     in    2N     source ``i`` at bit ``i``
``chunk_ready``     out   2N
``chunk_data``      in    256N   source ``i`` at ``[128i+127:128i]``
``chunk_count``     in    10N    source ``i`` at ``[5i+4:5i]``
``chunk_tag``       in    38N    source ``i`` at ``[19i+18:19i]``
``chunk_last``      in    2N
``strm_*``          both         the east port, as in the interface document
==================  ====  =====  ====================================================

Size and timing
~~~~~~~~~~~~~~~

A first synthesis of the five units at ``NUM_CODERS`` = 4 and the slow corner gave these sizes:

=====================  =======  =====  ============================================
Unit                   Cells    Flops  Largest parts
=====================  =======  =====  ============================================
``coef_ingress``       3,316    890    capture flops and two buffer entries, 293 bits each
``coef_distributor``   974      274    descriptors of both halves
``coef_pool``          1,120    846    capture registers (512), write data (256), eight SRAMs
``coef_crossbar``      2,672    448    quad output registers (256), descriptors (148)
``stream_egress``      2,068    317    output register and skid entry, 153 bits each
Total                  10,150   2,775
=====================  =======  =====  ============================================

The long paths of the datapath all end in registers next to their loads. The pool registers every SRAM input beside the macros, the crossbar registers every output to the coders, and the ingress and egress meet the pin budgets of the interface document with flops at the pins. The tightest paths inside the units are fan-outs of one enable onto a wide register: ``beat_ready`` onto the ingress buffer (293 bits), the round start onto the descriptor registers (148 bits) and ``strm_ready`` onto the egress output register (153 bits). The synthesis met 6.4 ns with about 0.15 ns to spare in its layout estimate, with 40% of the cycle left outside each internal port for the wires and the far unit.

Unit tests
~~~~~~~~~~

The unit benches are in ``tests/unit/datapath`` and run under Verilator with the PDK's SRAM models, through ``run.sh``. The pool path bench drives ingress, distributor, pool and crossbar with random gaps on the west port, random ``coder_hold``, random ``win_ready``, spells of ``enable`` low, and a ``window_done`` pulse for each window up to about 3,000 cycles after its last code-block is done. Behavioural coders check that each one receives exactly the 256 quads of its code-block, in order, with the right descriptor held to the end, and no more than three quads after a hold. The bench also checks that at most three windows are live, from the first round to ``window_done``, and that the count does reach three. The windows are 1, 3, 4, 5, 512, 2, 512 (without ``close``), 7, 1, 1 and 6 code-blocks long, with one wrong index and two wrong ``coef_first`` beats, at ``NUM_CODERS`` 2, 3 and 4. The window bench drives the crossbar alone and starts first rounds in the very cycle of another window's ``window_done``, at least six times a run, and checks from the ports that a first round starts at once below three live windows and is held at three until a window is decided. The egress bench checks that every chunk arrives once and in order under random ``strm_ready``, that the port runs at one chunk per cycle when every source requests, and that no source waits more than one turn. Each bench is run once with a deliberately wrong expectation and must fail.
