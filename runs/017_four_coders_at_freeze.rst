017 Four coders on the frozen RTL
=================================

The throughput goal is set for four coders, and the layout is built with two. The figures that
ruled out four (runs 001 and 008) came from earlier forms of the RTL and from the synthesized cell
count, while the sign-off's size check counts cells with buffers and ties aside. So we synthesized
the RTL of commit a1d1c1c once more with ``NUM_CODERS`` at 4 (the parameter's default changed in a
scratch copy, nothing else) and ran the sign-off's ``size`` check alone on that netlist.

======================================  ==================  ==================
Figure                                  Two coders (016)    Four coders (017)
======================================  ==================  ==================
Synthesized cells                       195,306             372,917
Cells, buffers and ties aside           179,668             344,937
Size check (at most 330,000)            pass                fail
Registers                               36,984              69,383
Cell area (um2)                         4,818,883           7,693,870
Cells per coder                         87,531              87,530
Synthesis estimate of the worst path    -1.75 ns            -2.42 ns
======================================  ==================  ==================

The block's cell counts are the size check's figures (the two-coder ones from its run on 016), and
the count per coder, the area and the worst path come from the synthesis report. The check reported
``3.4494e+05 cells (at most 3.3e+05), buffers and ties aside``. The coders are 94% of the
four-coder netlist, and the rest of the block is about 22,800 cells, so each coder would have to
lose about 3,700 cells (4.3%) before four of them pass the size check. A coder's 16,036 flops and
17,093 AOI22 gates are 38% of its cells. Synthesis keeps the coder as one unit, so this netlist
does not show which of its parts hold them.

The size is not the only bar. On the two-coder die of 8.3 mm2 the DRC and LVS decks alone took
37 GB of the machine's 48 GB (run 011), and four coders at 62% starting utilization need about
13.8 mm2 (4,696 x 2,935 um in run 008). We did not lay out or sign off this netlist, and the
throughput goal stays open at the two-coder figure of 7.18 samples per cycle.

Bench groups again
------------------

Two later changes make the bench's ready checks judge the ``rst_n`` release that ends a scan test
phase (commits 3d79988 and 671a83b). The RTL is unchanged, so we ran the groups that read the bench
again on layout 016 at commit 671a83b, function and logic in one run and project and bench in
another. Every check with something to judge passed but the throughput goal, which stays open, and
the figures did not move.

::

    PASS  bench        17 of 17 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 499 s
            note: survivor 28 (all): rtl/sync_2ff.sv:12: u_mbist.u_start_sync.sync_q is never reset
            note: survivor 105 (control): rtl/ht_distortion.sv:255: ...
    PASS  rtl          6 of 6 items passed, 519 s
    PASS  gatesim      24 of 24 items passed, 585 s
    OPEN  goals        3 of 4 items passed, 0 s
    figures: bench_samples_per_cycle=7.18 bench_codeblock_cycles=291 bench_truncation_cycles=3501 bench_bist_cycles=2596
