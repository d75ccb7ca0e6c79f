Mopti-HTBC coding
=================

Each lane codes a 32x32 code-block with the HTJ2K block coder of ITU-T T.814 | ISO/IEC 15444-15: the HT cleanup pass at the lane's plane p, then HT SigProp and HT MagRef at plane p-1. This document gives the exact rules we implement, including every choice that the standard leaves to the encoder, so that the models in ``model/htbc`` and the RTL can be checked bit for bit.

Cleanup pass
------------

The cleanup encoder turns the 256 quads of a code-block into three bit sequences, MagSgn, MEL and VLC, each in the order the decoder consumes it. Bytes, bit-stuffing, the fusion of the last MEL and VLC bytes and Scup belong to the packer. All clause numbers below are those of ITU-T T.814 | ISO/IEC 15444-15, and its clause 7.3 (HT cleanup decoding) is the reference for everything we do not restate.

Samples and quads
~~~~~~~~~~~~~~~~~

A sample word carries the sign in bit 15 and the magnitude in bits 14:0. At plane p the coded magnitude is mu = magnitude >> p, and the sample is significant when mu is not zero. A significant sample has

* the exponent E = bit length of (2 mu - 1), which is the smallest E with mu <= 2^(E-1) (so mu = 1 gives 1, mu = 2 gives 2, mu = 3 and 4 give 3),
* the MagSgn value v = 2 (mu - 1) + s, where s is the sign bit. Note that v < 2^E.

An insignificant sample has E = 0 and sends nothing, so a negative zero and any sign below the plane are never seen.

Quads are visited in raster order, sixteen to a line-pair. The first line-pair is the initial one and uses the initial tables and rules, and the other fifteen use the non-initial ones. Within a quad the samples are numbered n = 0 to 3 in the quad scan order (row 0 column 0, row 1 column 0, row 0 column 1, row 1 column 1). The significance pattern rho has bit n set when sample n is significant, and E_max is the largest E of the quad. Quads 2j and 2j+1 of a line-pair form pair j.

Context
~~~~~~~

The context c_q of a quad (clause 7.3.5) is built from significance bits of samples already coded. Neighbours outside the code-block count as insignificant. For the quad at rows 2y and 2y+1 and columns 2x and 2x+1, with sigma(r, c) the significance of a sample:

=================  =============================================================================
Line-pair          c_q
=================  =============================================================================
initial (y = 0)    (sigma(0, 2x-2) | sigma(1, 2x-2)) + 2 sigma(0, 2x-1) + 4 sigma(1, 2x-1)
non-initial        (sigma(2y-1, 2x-1) | sigma(2y-1, 2x)) + 2 (sigma(2y, 2x-1) | sigma(2y+1, 2x-1))
                   + 4 (sigma(2y-1, 2x+1) | sigma(2y-1, 2x+2))
=================  =============================================================================

In the initial line-pair the context therefore comes from the left quad only, its left column merged into one bit.

MEL symbols
~~~~~~~~~~~

A quad with c_q = 0 sends the MEL symbol 1 when rho is not zero and 0 otherwise, and has a CxtVLC codeword only in the first case. A quad in any other context always has a codeword, also when rho is zero. In the initial line-pair a pair whose two quads both have u_off = 1 (see below) sends one more MEL symbol, 1 when both u values exceed 2. The MEL symbols of a pair are coded in this order: the symbol of quad 2j, the symbol of quad 2j+1, then the pair's symbol.

The MEL coder of clause 7.3.3 holds a state k (0 to 12, 0 at the start of the code-block) and a run count (0 at the start). With E_MEL(k) taken from this table,

=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
k          0   1   2   3   4   5   6   7   8   9   10  11  12
E_MEL(k)   0   0   0   1   1   1   2   2   2   3   3   4   5
=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

a symbol 0 adds one to the run. When the run reaches 2^E_MEL(k), the bit 1 is sent, the run returns to 0 and k rises by one (at most 12). A symbol 1 sends the bit 0 followed by the E_MEL(k) bits of the run, most significant first, then clears the run and lowers k by one (at least 0).

At the end of the code-block a run that is not zero is closed with one more bit 1, which the decoder reads as a full run past the last quad. This bit is the last bit of our MEL sequence, and the model reports it as ``mel_flush``. The packer adds nothing further to MEL.

Exponent bound and u
~~~~~~~~~~~~~~~~~~~~

The exponent bound follows clause 7.3.7. In the initial line-pair kappa = 1. In a non-initial line-pair, a quad with at most one significant sample has kappa = 1, and any other quad has

    kappa = max(1, E_above - 1),

where E_above is the largest E of the four samples of row 2y-1 at columns 2x-1 to 2x+2 (zero outside the code-block). The quad's bound is U = max(E_max, kappa), its residual is u = U - kappa, and u_off = 1 when u > 0. With 15-bit magnitudes E <= 16, so u <= 15 and the U-VLC extension never occurs.

CxtVLC codeword
~~~~~~~~~~~~~~~

The codeword is taken from the CxtVLC table of Annex C, the initial one in the first line-pair and the non-initial one elsewhere. A row of the table gives c_q, rho, u_off, the EMB patterns e_k and e_1, and the codeword with its length. A sample n in e_k has a known bit at position U-1 of v, equal to bit n of e_1, and sends one MagSgn bit less.

The standard allows any row whose known bits are true. We choose as follows:

* u_off = 0: the one row with this c_q and rho and u_off = 0 (its e_k is 0).
* u_off = 1: let eps be the set of samples with E = E_max. Because U = E_max >= 2, these are exactly the samples whose bit U-1 is 1. Among the rows with this c_q, rho and u_off = 1 and with (eps AND e_k) = e_1, we take the row with the smallest (length - popcount(e_k)), which is the fewest VLC and MagSgn bits together. A tie goes to the shorter codeword, and then to the row that comes first in the standard's table.

Every combination of c_q, rho and eps has such a row. The selection is tabulated in ``model/htbc/ht_tables.py`` and generated from there into ``rtl/ht_vlc_table.sv``.

U-VLC
~~~~~

A residual u >= 1 is coded with a prefix, a suffix and, for u >= 33, an extension (clause 7.3.4). Bits are listed in the order they are sent.

==========  ======  ================================  ======================
u           prefix  suffix                            extension
==========  ======  ================================  ======================
1           1       none                              none
2           01      none                              none
3, 4        001     u - 3 in 1 bit                    none
5 to 32     000     u - 5 in 5 bits                   none
33 to 74    000     28 + ((u - 33) mod 4) in 5 bits   (u - 33) / 4 in 4 bits
==========  ======  ================================  ======================

Suffix and extension values are sent least significant bit first. A pair sends, after its two CxtVLC codewords, the prefixes of its coded residuals, then their suffixes, then their extensions, quad 2j before quad 2j+1 in each group. Which residuals are coded, and how:

================================================  ===========================================
Case                                              Residuals coded
================================================  ===========================================
non-initial, or initial with one u_off = 1        u of each quad with u_off = 1
initial, both u_off = 1, both u > 2 (MEL 1)       u_0 - 2 and u_1 - 2
initial, both u_off = 1, u_0 > 2, u_1 <= 2        u_0, then u_1 - 1 as a single bit in
(MEL 0)                                           place of the second prefix
initial, both u_off = 1, u_0 <= 2 (MEL 0)         u_0 and u_1
================================================  ===========================================

MagSgn bits
~~~~~~~~~~~

Each significant sample sends m = U - (bit n of e_k) bits of v, least significant first, samples in the order n = 0 to 3 and quads in raster order (clause 7.3.8). When bit n of e_k is set, the bit that is not sent is bit U-1 of v, equal to bit n of e_1.

Bit sequences
~~~~~~~~~~~~~

MagSgn and MEL bits are produced quad by quad and VLC bits pair by pair, as above. The largest amounts are 64 MagSgn bits per quad (four samples of 16 bits), 30 VLC bits per pair (two codewords of 7, two prefixes of 3, two suffixes of 5) and 6 MEL bits per quad (1 + E_MEL(12)). A quad never brings two MEL symbols: a pair symbol needs both quads significant, and then the second quad's context is not 0. The last quad sends either its symbol's bits or the closing bit, so it also stays within 6.

The model is ``encode_cleanup(samples, plane)`` in ``model/htbc/cleanup.py``. It returns

================  ===============================================================
Key               Value
================  ===============================================================
``magsgn``        MagSgn bits, first consumed first
``mel``           MEL bits, first consumed first, ending with the closing bit
``vlc``           VLC bits, first consumed first
``mel_flush``     True when the last MEL bit is the bit that closes a run
``mel_state``     MEL state k after the last symbol
``magsgn_quads``  the MagSgn bits of each of the 256 quads
``mel_quads``     the MEL bits of each quad, the pair's symbol with quad 2j+1
``vlc_pairs``     the VLC bits of each of the 128 pairs
================  ===============================================================

Example
~~~~~~~

Take plane 0 and the first pair of a code-block with these samples (a leading minus is the sign bit), everything else zero:

==========  ==========  ==========  ==========  ==========
            column 0    column 1    column 2    column 3
==========  ==========  ==========  ==========  ==========
row 0       5           1           -6          9
row 1       0           -3          7           12
==========  ==========  ==========  ==========  ==========

Quad 0 has rho = 0xD, E = (4, 0, 1, 3), U = 4 and u = 3, and quad 1 has rho = 0xF, E = (4, 4, 5, 5), U = 5 and u = 4. Quad 0 is in context 0 and sends the MEL symbol 1, which is the bit 0 at k = 0. Its eps is 0x1, and the chosen row is (0, 0xD, 1, 0x1, 0x1, 0x27, 7). Quad 1 is in context 7 with eps = 0xC, and the chosen row is (7, 0xF, 1, 0xF, 0xC, 0x16, 6), so each of its samples sends 4 MagSgn bits. Both u exceed 2, so the pair's MEL symbol is 1 (the bit 0), and the residuals 1 and 2 are sent as the prefixes 1 and 01. The VLC bits of the pair are

    1110010 011010 1 01

and the MagSgn bits of quad 1 are 1101 0011 0000 0110.

Hardware
~~~~~~~~

``ht_cleanup`` takes one quad per cycle and is fully pipelined, with no back-pressure. The MEL coder, the left neighbour's significance, the first quad of a pair and the line buffer are its only state that spans quads. The line buffer holds, for the last 17 quads, the significance and exponents of their lower row, in flops.

=================  ===  =====  ===================================================================
Port               Dir  Width  Meaning
=================  ===  =====  ===================================================================
``clk``            in   1      core clock
``rst_n``          in   1      asynchronous reset, active low
``start``          in   1      pulse in the cycle of the block's first quad or in any cycle before
                               it, after the previous block's last quad
``plane``          in   4      cleanup plane, sampled with every quad
``quad_valid``     in   1      a quad this cycle
``quad_data``      in   64     the quad, sample n at [16n+15:16n]
``magsgn_valid``   out  1      a quad's MagSgn bits, once per quad (count may be 0)
``magsgn_bits``    out  64     bit 0 consumed first
``magsgn_count``   out  7      0 to 64
``mel_valid``      out  1      a quad's MEL bits, once per quad (count may be 0)
``mel_bits``       out  8      bit 0 consumed first (bits 7:6 are always zero)
``mel_count``      out  4      0 to 6
``vlc_valid``      out  1      a pair's VLC bits, once per pair (count may be 0)
``vlc_bits``       out  32     bit 0 consumed first
``vlc_count``      out  6      0 to 30
``done``           out  1      with the outputs of the block's last quad
``mel_flush``      out  1      with ``done``: the last MEL word is the closing bit alone
=================  ===  =====  ===================================================================

The pipeline has seven register stages:

=====  ==================================================================================
Stage  Work that ends in its registers
=====  ==================================================================================
1      input quad, plane and quad index
2      mu = magnitude >> p and significance
3      v and the exponents as 16-bit thermometer codes (bit i set when E > i)
4      context, kappa, U, u_off and eps, with the line buffer read and written here
5      CxtVLC table lookup, u, and the MEL coder
6      MagSgn bits of samples 0-1 and 2-3, the pair's codewords and U-VLC fields
7      output words
=====  ==================================================================================

Thermometer codes turn the maximum of exponents into an OR and kappa into a shift, which keeps stage 4 short.

A quad given with ``quad_valid`` in cycle n has its MagSgn and MEL words in cycle n + 7, and the pair's VLC word comes in the same cycle as the MEL and MagSgn words of the pair's second quad. ``done`` is high in the cycle that carries the words of quad 255, so the last bits of a code-block arrive together with it. A new block may start right behind the last quad of the previous one. Bits above the count are zero.

Refinement passes
-----------------

A lane at plane p also codes plane p-1 with the HT SigProp pass (clause 7.4) and the HT MagRef pass (clause 7.5). At p = 0 both passes are empty. Both visit the samples in stripe order. The code-block is cut into eight stripes of four rows, a stripe is visited column by column from the left, and a column from its top row down. The vertically causal mode is not used (bit 3 of the code-block style is 0).

Which samples are coded
~~~~~~~~~~~~~~~~~~~~~~~

A sample is significant after the cleanup pass when (m >> p) is not zero. MagRef codes every such sample. SigProp codes every other sample that has a significant neighbour among its eight neighbours, where neighbours outside the code-block never count. A neighbour counts when it is significant after the cleanup pass, or when SigProp has already made it significant. Only a neighbour earlier in the scan can have been made significant: the sample above in the same column, the three in the column to the left and, for the top row of a stripe, the bottom row of the stripe above. The top row of the next stripe is seen with its cleanup significance only.

Bits
~~~~

Every coded sample sends bit p-1 of its magnitude. A SigProp sample whose bit is 1 becomes significant and also sends its sign, 1 for negative. SigProp works on groups of four columns of a stripe (columns 4g to 4g+3, 16 samples). It sends the magnitude bits of the group's coded samples in scan order, then the signs of the samples that became significant in the group, in the same order. MagRef sends magnitude bits only.

Example
~~~~~~~

Take p = 2 with only three non-zero magnitudes in the first stripe: 9 at (row 1, column 1), -3 at (2, 2) and 2 at (3, 3). Only (1, 1) is significant after the cleanup pass, so MagRef sends one bit, bit 1 of 9, which is 0. In the first group SigProp codes rows 0 to 2 of column 0, rows 0 and 2 of column 1, all of column 2 and rows 1 to 3 of column 3. Sample (3, 1) is not coded, because its neighbour (2, 2) comes later in the scan, but (3, 2) and column 3 are coded because (2, 2) became significant before them. The group sends 000 00 0010 001 and then the signs 1 and 0. Since (3, 3) became significant, row 4 is coded at columns 2 to 4 in the next stripe. The whole pass sends 19 bits, which pack to the bytes 80 18 00.

Byte streams
------------

The five bit sequences become bytes with the standard's bit-stuffing, which keeps every 0xFF from being followed by a byte above 0x8F, so no marker code can appear inside a segment. The table gives the rules of clauses 7.1.2 to 7.1.6. A bit goes to the lowest free position of its byte except in MEL, which fills bytes from the top.

=========  ======================================  ==========  =========================================================  ============================
Stream     Grows                                   Bit order   A byte carries seven bits and a zero MSB when              Past its end the decoder reads
=========  ======================================  ==========  =========================================================  ============================
MagSgn     forward from the segment's first byte   LSB first   the byte before it is 0xFF                                 one 0xFF byte
MEL        forward from byte Pcup                  MSB first   the byte before it is 0xFF                                 0xFF
VLC        backward from byte Lcup-2               LSB first   the byte after it is above 0x8F and its seven low bits     nothing, all its bits are in
                                                               are ones
SigProp    forward from the segment's first byte   LSB first   the byte before it is 0xFF                                 zeros
MagRef     backward from the segment's last byte   LSB first   as VLC, with a 0xFF taken to follow the segment            zeros
=========  ======================================  ==========  =========================================================  ============================

Each sub-stream is kept in the order its bytes are made, so VLC and MagRef start with the byte that ends their segment. The open byte at the end of a sub-stream is closed as follows.

* MagSgn fills the open byte with ones and drops it when it becomes 0xFF, since the decoder reads a 0xFF there anyway. A MagSgn that ends right after a 0xFF byte gets one more byte, 0x7F, so that the segment never has 0xFF in front of the first MEL byte. The bits 1 0 1 give FD, eight ones give FF 7F, and sixteen ones also give FF 7F.
* SigProp fills the open byte with zeros. A SigProp that ends right after 0xFF gets a 0x00 byte, so eight ones give FF 00.
* MagRef fills the open byte with zeros and sends it if it holds any bit. Seven ones make a whole first byte, 7F, because of the 0xFF taken to follow the segment.
* MEL and VLC are closed together, as below.

MEL and VLC termination
~~~~~~~~~~~~~~~~~~~~~~~

The last two bytes of the cleanup segment hold Scup = 16 Dcup[Lcup-1] + (Dcup[Lcup-2] AND 0x0F), the number of bytes of MEL and VLC together, with 2 <= Scup <= min(Lcup, 4079) (clause 7.1.1). Both decoders read these twelve bits as ones. VLC byte 0 is the segment's last byte and VLC byte 1 the one before it, so we make byte 0 as 0xFF and start byte 1 with four ones in its low nibble. The first VLC bits then go to bits 4 to 7 of byte 1 under the same stuffing rule that the decoder applies (three bits when bits 4 to 6 are all ones), and Scup is written into both bytes at the end. VLC therefore has at least two bytes.

At the end MEL has an open byte whose top bits are taken (including a stuffed MSB after 0xFF), and VLC has an open byte whose low bits are taken. When both have taken bits, the two sets do not overlap, the VLC byte is not byte 1 and the OR of the two bytes is not 0xFF, the OR ends MEL and VLC gets no further byte. Otherwise MEL gets its open byte, with zeros below, if any of its bits are taken, and VLC gets its open byte, with zeros above, if any of its bits are taken or it is byte 1. The OR may not be 0xFF because the VLC byte after it could be above 0x8F. Byte 1 is never fused, so the Scup nibble stays out of MEL. The MEL sequence from the cleanup pass already ends with the bit that closes an open run, so the packer adds no MEL bits.

For example, take the MEL bits 1 0 1 and the VLC bits 1101 0011 1001 0. Byte 1 takes 1101 and becomes BF. Byte 2 takes the next eight bits, 9C, because its low seven bits are not all ones. One VLC bit (0) is left open in the low bit, and MEL's open byte is A0 with its top three bits taken, so the two fuse into A0. Scup is 1 + 3 = 4, and without MagSgn the cleanup segment is A0 9C B4 00.

Segments and lengths
--------------------

The frame-store writer forms the segments from the sub-streams as the table shows. Lengths are cumulative bytes over both segments, and each is reported as a 12-bit count that saturates at 4095. A lane never reaches that: MagSgn is at most 16 bits for each of 1024 samples at seven bits or more per byte, and all five sub-streams together stay under 3.5 kB.

=======  ===========================  ==========================  ===============================
Passes   Cleanup segment              Refinement segment          Length
=======  ===========================  ==========================  ===============================
1        MagSgn, MEL, VLC reversed    none                        L0 = MagSgn + MEL + VLC
2        MagSgn, MEL, VLC reversed    SigProp                     L1 = L0 + SigProp
3        MagSgn, MEL, VLC reversed    SigProp, MagRef reversed    L2 = L1 + MagRef
=======  ===========================  ==========================  ===============================

SigProp and MagRef are never fused, so the SigProp bytes are the same with and without MagRef, and the lengths never decrease. At p = 0 both refinement sub-streams are empty and L0 = L1 = L2. SigProp can also be empty at a higher plane, for instance when every sample is significant after the cleanup pass. Its candidate then has L1 = L0 and D1 = D0 and adds nothing over the cleanup pass.

``layout_segments(streams, passes)`` in ``model/htbc/lane.py`` gives the two segments, and ``code_lane(samples, plane)`` gives the sub-streams in the order made, the three lengths and the three distortions.

Distortion estimate
-------------------

Each lane estimates the distortion removed after one, two and three passes, without a multiplier. For a magnitude m > 0 let e = floor(log2 m) and let f be the four bits below the leading one, padded with zeros when e < 4. Then S(m) = (16 + f)^2 << 2e and R(p) = 21 << 2p. With the lane's cleanup plane p,

* the cleanup pass adds S(m) - R(p) for every sample with (m >> p) != 0,
* SigProp adds S(m) - R(p-1) for every sample it codes whose bit p-1 is 1,
* MagRef adds R(p) - R(p-1) for every sample significant after the cleanup pass.

D0 is the cleanup sum, D1 = D0 plus the SigProp sum and D2 = D1 plus the MagRef sum. They are 48-bit unsigned values without the weight, which the slope unit applies in the log domain. At p = 0, D1 = D2 = D0. For example, m = 13 at p = 2 has e = 3 and f = 10, so S(13) = 26^2 << 6 = 43264 and the sample adds 43264 - 336 = 42928 to D0. A sample with m = 3 that SigProp makes significant at p = 2 adds 2304 - 84 = 2220, and MagRef adds 336 - 84 = 252 for every significant sample.

In hardware the cleanup sum is kept as the sum of S(m) and a count N of significant samples, so D0 = sum - (21 N << 2p). Every sample that SigProp makes significant has e = p-1, so its (16 + f)^2 - 21 is summed unshifted and shifted by 2(p-1) once at the end. The MagRef term is 63 N << 2(p-1). Every wide sum is built from 12-bit segments whose carries move up one segment per cycle.

The unit's results are taken one cycle after both sums are exact. Count the cycle in which the cleanup pass presents its 256th quad with ``quad_valid`` as cycle Q, and the cycle in which ``refine_done`` is high as cycle R. ``distortion_valid`` rises exactly in cycle max(Q + 22, R + 14), with the three distortions valid from that cycle, and both stay until the next ``start``.

Refinement and packer hardware
------------------------------

``ht_refine`` writes each quad into a ring of three line-pair buffers, line-pair L in buffer L mod 3, with seven bits per sample (significance, bit p-1, sign and the four fraction bits for the distortion). Pair j of stripe s (columns 2j and 2j+1) is worked once the quad that holds column min(2j+2, 31) of the next stripe's first row has been written, which is quad 32s + 32 + min(j+1, 15). The last stripe waits for quad 240 + min(j+1, 15) of its own bottom line-pair. The stripe's last pair is read before the first quad of the line-pair three below arrives, so the ring is never overwritten too early. A pair goes through four stages: read, membership, compaction and assembly. The membership stage carries the new significance of the right column into the next pair and keeps the bottom row of the stripe, with what SigProp added, for the stripe below. Per cycle it gives up to 24 SigProp bits (the pair's magnitude bits, and on the second pair of a group the group's signs) and up to 8 MagRef bits. ``done`` comes with the last pair's bits, or after the 256th quad at p = 0.

``byte_packer`` puts each sub-stream's fields into a field FIFO, from which a stuffer makes bytes. The stuffer appends fields to a bit window and takes up to a fixed number of bytes from it per cycle. A byte that decides the size of the next one (0xFF forward, above 0x8F backward) ends the cycle's group, so only the first byte of a cycle can be a seven-bit one and the window moves by one of a few fixed amounts. A field is loaded while the window has room for it behind the bits it holds, and the window is at least a field and one byte more than a cycle takes, so that a run of full 8-bit MagRef fields still loads one field every cycle. The bytes go into a ring of 16-byte slots. The oldest slot is offered as the chunk, and bytes go on into the slots behind it while the chunk waits for the stream port.

At the end of a block the stuffer closes the open byte, reports the sub-stream's length and starts the next block in the slot after the last chunk, so neither the lengths nor the next block wait for the port. A block closes only after the last chunk of the block before it has left, so a ring never holds two block ends. The VLC head (Scup in VLC bytes 0 and 1) waits in a register of its own, and the next block's MEL and VLC termination waits until it has left.

The arbiter sends one chunk per cycle to the packer's output register, zeroes unused bytes and gives every chunk its tag. A stuffer that cannot go on (its ring is full, or its block cannot close) is served first, then one with bytes behind its front chunk, then any other, in round-robin order within each rank. Every eighth chunk is chosen by plain round robin with a pointer of its own, so no source waits longer than 48 chunks.

=========  ==========  ==========  ========  ===============  ===========  ==========
Stream     Field bits  Field FIFO  Held at   Bytes per cycle  Window bits  Ring slots
=========  ==========  ==========  ========  ===============  ===========  ==========
MagSgn     64          17          4 fields  4                128          3
MEL        8           16          4 fields  1                24           2
VLC        32          10          4 fields  2                64           2
SigProp    24          10          6 fields  2                48           2
MagRef     8           10          6 fields  1                24           2
=========  ==========  ==========  ========  ===============  ===========  ==========

Every FIFO has one more entry in its head register. Empty fields are not written, but the end of a block always is. ``coder_hold`` rises when the MagSgn, MEL or VLC FIFO holds four fields, and the refinement passes are held at six. A cleanup field is written nine cycles after its quad enters the quad port (input register, seven cleanup stages and the write), the hold takes a cycle to register, and up to four more quads arrive from the cycle it is up, so thirteen quads' fields (seven pairs' for VLC) can follow the fourth. The refinement passes stop issuing pairs while a SigProp or MagRef FIFO holds six fields or more, and up to six pairs are then still in flight, which fills the FIFO exactly. MagSgn, the widest sub-stream, has a third ring slot. At four coders the stream port serves each lane once every eight cycles while all lanes send, and the third slot keeps a dense MagSgn stream making bytes through those waits.

``ht_coder`` registers the quad port once and feeds both lanes. A block is finished when both packers have their three lengths and both lanes their distortions. The result register then takes them and ``coder_idle`` rises, so the next block can start while the result waits for ``result_ready``.

==========================  ====  ======  ==============================================================
Port                        Dir   Width   Meaning
==========================  ====  ======  ==============================================================
``block_start``             in    1       pulse before the first quad, while ``coder_idle`` is high
``block_index`` and others  in    --      index 9, window 2, subband 2, weight 16, plane0 4, plane1 4
``quad_advance``            in    1       a quad this cycle, raster order, gaps allowed
``quad_data``               in    64      the quad
``coder_hold``              out   1       stop the quads; up to three more may still come
``coder_idle``              out   1       a new ``block_start`` may be given
``result_valid``            out   1       lengths and distortions of the last finished block
``result_ready``            in    1       result taken when both are high
``result_length``           out   72      candidate n = 3 lane + pass at [12n+11:12n]
``result_distortion``       out   288     candidate n at [48n+47:48n]
``chunk_valid``             out   2       lane l offers a chunk
``chunk_ready``             in    2       lane l's chunk is taken
``chunk_data``              out   256     lane l at [128l+127:128l], byte 0 at the bottom
``chunk_count``             out   10      lane l at [5l+4:5l], 0 to 16
``chunk_tag``               out   38      lane l at [19l+18:19l], as the stream port's tag
``chunk_last``              out   2       the last chunk of its sub-stream
==========================  ====  ======  ==============================================================

From ``block_start`` to ``result_valid`` a block takes 280 cycles with ``chunk_ready`` high and no gaps, for Laplacian coefficients from about 5 up to 18 coded bits per sample over both lanes (the ``sustained`` and ``highrate`` cases of ``tests/unit/coder/run.py``, which fail a block that takes more than 300 cycles). The lengths are ready first, and the last of those cycles go to the distortion totals, which settle through 12-bit segments. A full-scale block (every magnitude 0x7FFF at planes 0 and 1) takes about 1030 cycles even with ``chunk_ready`` high, because its MagSgn bytes alternate between 0xFF and 0x7F and a stuffer takes at most two such bytes per cycle. Nothing is lost in that case, and the bench checks it under long stalls of ``chunk_ready``.
