025 Clock gate faults after a flush load
========================================

On layouts 023 and 024 the clock gate check of run 020 detected eleven of its twelve faults. The
test enable of coder 1's gate stuck at 0 changed no known bit of the unloads, and the miss was
listed in ``signoff/pending`` with its cause unknown.

Cause
-----

We traced the gate pins and the gated clocks of both coders through the fault-free run and the
faulty one on the final netlist of 024. From the first shift cycle on, the enable of both coder
gates (``not dp_hold``) is unknown in most cycles. The first unload of the fault-free run holds
4,419 unknown bits. They are the flops that no reset clears, which the simulation starts unknown,
and the data they pass to others in the setup clocks before the test. Filling the twenty SRAM
models with known words left that count unchanged, so the SRAMs are not the source. These bits
pass the BIST hold flops in the first load, and ``dp_hold`` is then unknown. With the test enable
good, the gate is open in shift whatever its enable holds. With it stuck at 0, the latch takes the
unknown enable and the gate passes edges of unknown value, so the coder's flops load unknown
values instead of skipping a shift. Those bits count for nothing in the comparison, and coder 1's
unloads had no known bit that differed. Coder 0's gate has the same enable, and only 6 and 4 of
its bits came out known and different, so its detection on 024 was narrow as well.

A tester loads known bits into every flop before the first capture, and the chains are then free
of unknown bits. The bench now takes ``+flush``: after SCAN is loaded it shifts one load of the
first load's bits with the fault absent, and the fault stands from the next cycle, as before.
``make scan-capture`` runs the twelve faults both ways. The power-on runs keep the listed miss.
The flush runs list none, so every fault must be detected there.

Result
------

Final netlist of layout 024, flush runs, from the report of ``make scan-capture`` (commit
4770884). The columns count differing bits in the unload of the flush load and of each capture.

==================================  =====  ==========  ========  ========  =========
Pin                                 Stuck  Flush load  Load 0    Load 1    Result
==================================  =====  ==========  ========  ========  =========
``g_coder[0]`` ``GATE``             0      0           0         2,913     detected
``g_coder[0]`` ``GATE``             1      0           2,657     190       detected
``g_coder[0]`` ``SCE``              0      19,699      20,183    19,673    detected
``g_coder[0]`` ``SCE``              1      0           2,657     190       detected
``g_coder[1]`` ``GATE``             0      0           0         2,941     detected
``g_coder[1]`` ``GATE``             1      0           2,553     106       detected
``g_coder[1]`` ``SCE``              0      19,770      20,367    20,282    detected
``g_coder[1]`` ``SCE``              1      0           2,553     106       detected
``u_mbist`` ``GATE``                0      0           160       2         detected
``u_mbist`` ``GATE``                1      0           0         163       detected
``u_mbist`` ``SCE``                 0      10,053      12,836    11,856    detected
``u_mbist`` ``SCE``                 1      0           0         163       detected
==================================  =====  ==========  ========  ========  =========

A test enable stuck at 0 now stops its unit's shift in every cycle that the hold flops close the
gate, so about half of all unloaded bits differ. The enable faults and the test enables stuck at 1
keep every differing bit of their first differing capture in the gated unit. The fault-free flush
run unloads no unknown bit after the flush load, 48 after the first capture (SRAM read registers)
and none after the second. The power-on runs gave the same figures as on 024, with the one listed
miss.

The flush comparison was seen to fail on the fault-free run given as a fault ("not detected"), and
a flush run whose bench has no flush load stops the check ("run good did not finish"). The
thirteen flush simulations took 335 s at four threads, two at a time, and the power-on set
345 s.

Not covered: the rest of the block has no pattern generation or fault coverage figure, the
captures run with zero-delay cells, and from the power-on state the miss stays listed.
