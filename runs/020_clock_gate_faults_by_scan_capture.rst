020 Stuck-at faults on the clock gates, by scan capture
=======================================================

Design review finding E3 says that while ``test_mode`` forced the coders' clock gates open, a
stuck-at fault on their enable could not be tested. Since E2 the enable is ``not dp_hold`` alone,
and ``dp_hold`` comes from the BIST controller's ``running_q`` and the last stage of its start
synchronizer, both scan flops, so a scan load can set the enable either way. We run no pattern
generation, so this run checks the claim directly on the final netlist of layout 016
(``make scan-capture``). It takes the BIST controller's own gate as well, whose enable is its
``active_q`` flop, so every clock gate of the block is in.

Method
------

The netlist is copied with each pin of the three gates, the enable ``GATE`` and the test enable
``SCE``, fed by a wire of its own that the bench can hold at 0 or 1. That gives six sites and
twelve faults. The bench loads SCAN through the TAP and then runs two scan loads of 2,311 cycles,
each followed by one edge of all three clocks with ``scan_en`` low, and a last unload. The first
load clears the two hold flops and sets ``active_q``, so every gate must be open at its capture.
The second sets ``running_q`` and clears ``active_q``, so every gate must be closed. Every other
bit is pseudo-random. Thirteen four-state simulations with zero-delay cells ran, one without a
fault and one for each fault, all from the same random register state with the SRAMs' contents
unknown. Each fault stands from the first shift cycle, so both runs enter the test in the same
state.

The comparison counts the unloaded bits that are 0 in one run and 1 in the other and maps each
back to its flop through the chains file. In the fault-free run the bench saw all three enables at
1 before the first capture and at 0 before the second, with the test enables at 0.

Result
------

Commit 2f8ef65 ran the two coder gates and gave the same figures for them, except 86 instead of
62 differing bits in the last unload of coder 1's enable stuck at 0. Commit b82f473 added the BIST
controller's gate, whose load sets ``active_q``, and gave:

==================================  =====  ===============  ========  ========  =========
Pin                                 Stuck  Before the test  Load 0    Load 1    Result
==================================  =====  ===============  ========  ========  =========
``g_coder[0]`` ``GATE``             0      0                3,237     49        detected
``g_coder[0]`` ``GATE``             1      0                0         2,940     detected
``g_coder[0]`` ``SCE``              0      1,094            0         0         detected
``g_coder[0]`` ``SCE``              1      0                0         2,940     detected
``g_coder[1]`` ``GATE``             0      0                2,638     62        detected
``g_coder[1]`` ``GATE``             1      0                0         2,880     detected
``g_coder[1]`` ``SCE``              0      1,281            1         1         detected
``g_coder[1]`` ``SCE``              1      0                0         2,880     detected
``u_mbist`` ``GATE``                0      0                157       27        detected
``u_mbist`` ``GATE``                1      0                0         174       detected
``u_mbist`` ``SCE``                 0      4,894            455       7         detected
``u_mbist`` ``SCE``                 1      0                0         174       detected
==================================  =====  ===============  ========  ========  =========

The columns count differing bits in the unload of the state before the test and of each capture.
An enable stuck at 0 shows at the first capture, and stuck at 1 at the second, and so does a test
enable stuck at 1. In each of these the first capture that differs has every differing bit in a
flop of the gated unit. The later differences of an enable stuck at 0 (49, 62 and 27 bits) are all
SRAM read registers, because the second load's shift writes the SRAMs from chain bits that already
differ.

A test enable stuck at 0 stops its unit's clock in shift whenever the bits passing the enable's
flops close the gate, so it garbles the first unload, and its differences spread along the chains. For the coders, the
unknown SRAM data that then passes the hold flops leaves the coder's later bits unknown rather
than different (28,321 known bits of the fault-free run came out unknown in coder 1's first unload
alone), and the two later differences are SRAM read registers.

The comparison was seen to fail on two bad inputs: the fault-free run given as a fault ("not
detected"), and the first fault's run credited to coder 1's gate ("differences outside the gated
unit"). The thirteen simulations took 214 s at four threads, two at a time.

Decision
--------

E3 is covered: both stuck-at faults of each gate's enable are detected by a scan load and capture,
and so are the test enables'. Not covered: the rest of the block, for which no pattern generation
or fault coverage figure exists, and the timing of the capture (zero-delay cells).
