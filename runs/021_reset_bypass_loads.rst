021 Extracted loads of the reset bypass muxes
=============================================

Run 019 simulated the bypass muxes into lumped loads of 1 and 50 fF and did not say whether those
cover the layout. We now read each mux's output net from the final netlist, take its wire
capacitance from the slow-corner SPEF of the last ECO stage and add the input capacitance of
every pin it drives from the slow Liberty. On layout 016 (``make reset-bypass``, commit 41a7d7a)
this gave:

====================================  ========  ====  ========  ========
Bypass mux                            Wire      Pins  Pin cap   Load
====================================  ========  ====  ========  ========
``g_coder_reset[0].u_reset``          1.7 fF    1     8.0 fF    9.7 fF
``g_coder_reset[1].u_reset``          0.4 fF    1     8.0 fF    8.4 fF
``u_coef_side_reset``                 2.9 fF    1     8.0 fF    10.9 fF
``u_core_reset``                      1.9 fF    2     11.0 fF   12.9 fF
``u_host_reset``                      13.8 fF   8     38.6 fF   52.4 fF
``u_rate_side_reset``                 1.5 fF    1     15.9 fF   17.4 fF
``u_tck_reset``                       1.0 fF    2     6.9 fF    8.0 fF
====================================  ========  ====  ========  ========

The host reset's mux drives its eight flops directly and its 52.4 fF lay just outside the 50 fF
that run 019 simulated. We added a 100 fF load, and the check now fails when an extracted load
lies outside the simulated range, before any simulation. With all three loads the masters'
worst dip is still 0.7% of the supply (slow corner, 0.02 ns, 1 fF), and 0.1% at 100 fF. The
NAND mux, the bad input, now fails 39 of its 60 cases, down to -0.040 V. The load check was seen
to fail on a copy of the SPEF with ten times the capacitance unit, where the host reset's load
came to 161.5 fF. ``make reset-bypass`` runs that copy every time and requires the failure.

The wire is still a lumped capacitance at the output. Its resistance would only slow the edge
the loads see, and the dip is largest at the smallest load, which is simulated.
