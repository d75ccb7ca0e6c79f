018 The whole sign-off at six cores
===================================

The whole sign-off had been stopped once by the out-of-memory handler, at the sign-off's default
core count on layout 011j (run 011), and its checks have run in groups since. This run tried it
again in one piece, with fewer tool sessions at a time, on layout 016, which make found up to date
at commit 748827b::

    signoff run signoff/mopti_htbc.toml -j 6 --record --out build/signoff/whole

Nothing else ran on the machine (15 cores, 47 GiB). A memory guard of our own read the free memory
every 15 seconds and stopped the run's process group below 2.4 GiB of free memory, so that the
out-of-memory handler would not pick a process itself.

The sign-off's own process grew steadily while the checks ran, and the decks came on top of it:

==========  ============  ================  =============================================
Minute      Free memory   Run's processes   Largest three (GiB)
==========  ============  ================  =============================================
0.8         34.0 GiB      11.4 GiB          yosys 2.2, yosys 1.9, yosys 1.9
4.8         27.1 GiB      19.5 GiB          sign-off 13.3, openroad 1.8, verilator 1.1
11.8        18.4 GiB      27.9 GiB          sign-off 18.4, openroad 3.6, cc1plus 1.9
15.8        17.7 GiB      28.9 GiB          sign-off 19.4, openroad 3.6, openroad 3.6
17.8        16.5 GiB      30.1 GiB          sign-off 22.0, klayout 2.9, klayout 2.8
19.8        7.4 GiB       39.6 GiB          sign-off 19.6, klayout 7.2, magic 3.7
20.6        0.9 GiB       46.1 GiB          sign-off 19.6, klayout 7.6, klayout 5.9 (stopped)
==========  ============  ================  =============================================

Free memory is the kernel's available memory, and the run's processes are the sum of the resident
sets of its session, which counts common pages more than once (the machine has 47 GiB). Two DRC
sessions ran in process groups of their own and outlived the stop; they were ended by their process
ids.

Before the stop these checks had passed, with the same item counts as in the group runs on 016:
lock, design, size, bench (17 items), structure, antenna, equiv (6), coverage, grid, placement,
macros (11) and crossings (14); frozen and rebuilt had nothing to judge. The DRC rule sets and the
LVS extraction had started, and the other checks (timing, rtl, mutants and gatesim among them) had
not ended.

Decision
--------

At six cores the whole sign-off does not fit in 47 GiB either: its own process holds about 20 GiB by
the time the decks start, as in run 011, and the decks took 20 GiB more beside it within four
minutes of starting. The rule sets took 13.6 core-hours in the DRC group on 016, the longest 2 h 15
min on one core; at two or three cores they alone would take an estimated 4.5 to 7 hours, with the
sign-off's process and two or three rule sets still near 40 GiB together. The checks therefore keep
running in groups (``make signoff``), each group on its own and DRC alone, and the README says so.
No check's result changes: every check that ended here passed, as it does in its group.
