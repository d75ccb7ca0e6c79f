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

The coder by sub-unit
---------------------

``make coder-units`` synthesizes one coder of the same RTL (unchanged since commit a1d1c1c) alone,
with the same libraries, rules and register policy as the flow's synthesis but with the borders of
its sub-units kept, and counts its cells by sub-unit. The coder alone comes to 88,929 cells and
16,044 flops, against 87,531 inside the block, where synthesis crosses the sub-units' borders::

    unit                   instances    cells   flops own cells  share
    ht_coder                       1    88929   16044      1579 100.0%
      byte_packer                  2    46370    7802      4638  52.1%
        byte_stuffer              10    20959    2402     20959  23.6%
        sync_fifo                 10    20773    4710     20773  23.4%
      ht_lane                      2    40980    7740        90  46.1%
        ht_cleanup                 2    13560    2064      7936  15.2%
          ht_mel_encoder           2      382      56       382   0.4%
          ht_uvlc                  2      202       0       202   0.2%
          ht_vlc_table             2     5040       0      5040   5.7%
        ht_distortion              2    10918    2134     10918  12.3%
        ht_refine                  2    16412    3534     16412  18.5%

The two byte packers are half of the coder. Their ten field FIFOs hold their entries in flops,
20,773 cells in all, and the MagSgn FIFO of each packer, 17 entries of 72 bits, is 5,881 cells of
them. The field FIFOs' depths follow from the quads in flight when a packer raises its hold (the
packer's own comment derives them), so a smaller packer means a shorter hold path or a FIFO built
otherwise, not merely fewer entries. The sizes are synthesis figures of the coder alone: no
smaller coder was built or laid out.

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
