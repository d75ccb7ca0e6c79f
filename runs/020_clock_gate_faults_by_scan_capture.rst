020 Stuck-at faults on the coders' clock gates, by scan capture
==============================================================

Design review finding E3 says that while ``test_mode`` forced the coders' clock gates open, a
stuck-at fault on their enable could not be tested. Since E2 the enable is ``not dp_hold`` alone,
and ``dp_hold`` comes from the BIST controller's ``running_q`` and the last stage of its start
synchronizer, both scan flops, so the enable can be set either way by a scan load. No pattern
generation runs in the project, so this run checks the claim directly on the final netlist of
layout 016 (``make scan-capture``, commit 2f8ef65).

Method
------

The netlist is copied with each pin of the two coder gates, the enable ``GATE`` and the test
enable ``SCE``, fed by a wire of its own, which the bench can hold at 0 or 1; that is four sites
and eight faults. The bench loads SCAN through the TAP and then runs two scan loads of 2,311
cycles, each followed by one edge of all three clocks with ``scan_en`` low, and a last unload.
The first load clears the two hold flops, so the gates must be open at its capture; the second
sets ``running_q``, so they must be closed. Every other bit is pseudo-random. Nine four-state
simulations with zero-delay cells ran, one without a fault and one for each fault, all from the
same random register state, with the SRAMs' contents unknown; each fault stands from the first
shift cycle, so both runs enter the test in the same state.

The comparison counts the unloaded bits that are 0 in one run and 1 in the other, and maps each
back to its flop through the chains file. In the fault-free run the bench saw both enables at 1
before the first capture and at 0 before the second, with both test enables at 0.

Result
------

==================================  =====  ===============  ========  ========  =========
Pin                                 Stuck  Before the test  Load 0    Load 1    Result
==================================  =====  ===============  ========  ========  =========
``g_coder[0]`` ``GATE``             0      0                3,237     49        detected
``g_coder[0]`` ``GATE``             1      0                0         2,940     detected
``g_coder[0]`` ``SCE``              0      1,094            0         0         detected
``g_coder[0]`` ``SCE``              1      0                0         2,940     detected
``g_coder[1]`` ``GATE``             0      0                2,638     86        detected
``g_coder[1]`` ``GATE``             1      0                0         2,880     detected
``g_coder[1]`` ``SCE``              0      1,281            1         1         detected
``g_coder[1]`` ``SCE``              1      0                0         2,880     detected
==================================  =====  ===============  ========  ========  =========

The columns count differing bits in the unload of the state before the test and of each capture.
The enable stuck at 0 shows at the first capture, and stuck at 1 at the second; the test enable
stuck at 1 shows at the second. In each of these the first capture that differs has every
differing bit in a flop of the gated coder. The later differences of the enable stuck at 0 (49
and 86 bits) lie in SRAM read registers: the second load's shift writes the SRAMs from chain bits
that already differ. The test enable stuck at 0 stops the coder's clock in shift whenever the
shifted hold bits are set, so it garbles the first unload, and the unknown SRAM data that then
passes the hold flops leaves the coder's later bits unknown rather than different (25,781 and
28,321 known bits of the fault-free run came out unknown in the first unload alone); the two later
differences of coder 1's are SRAM read registers.

The comparison was seen to fail on two bad inputs: the fault-free run given as a fault ("not
detected"), and the first fault's run credited to the other coder's gate ("differences outside
the gated coder"). The simulations took 115 s at four threads, two at a time.

Decision
--------

E3 is covered: both stuck-at faults of each coder gate's enable are detected by a scan load and
capture. Not covered: the rest of the block, for which no pattern generation or fault coverage
figure exists; the BIST controller's own clock gate; timing of the capture (zero-delay cells).
