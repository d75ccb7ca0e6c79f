019 The reset bypass muxes while test_mode changes
==================================================

Design review finding F2 asks whether a reset synchronizer's bypass mux can pulse low when
``test_mode`` changes while both of its data inputs are high, which is the normal state of every
domain when SCAN is loaded. The zero-delay bench cannot show such a pulse, so this run simulates
the mux cells themselves with the kit's transistor models (``make reset-bypass`` on layout 016,
commit d06c82d).

The final netlist has seven bypass instances on two masters, ``sg13g2_mux2_1`` (three) and
``sg13g2_mux2_2`` (four, after repair). Each master was simulated with both data inputs tied high
while the select rose and fell, at the five transistor corners (slow at 1.08 V and 125 C, typical
at 1.2 V and 25 C, fast at 1.32 V and -40 C, and both skewed corners), with select slews of 0.02,
0.2, 1 and 2 ns and loads of 1 and 50 fF. The check fails on a dip of more than 10% of the supply.

As a bad input, the same check ran on a mux of three NAND gates with a loaded select inverter,
which has the textbook hazard when the select falls. It failed 34 of its 40 cases:

==============  ==========  ======================  ===========================
Mux             Cases       Worst case              Lowest output
==============  ==========  ======================  ===========================
sg13g2_mux2_1   40 pass     slow, 0.02 ns, 1 fF     1.072 V of 1.08 V (0.7%)
sg13g2_mux2_2   40 pass     slow, 0.02 ns, 1 fF     1.074 V of 1.08 V (0.6%)
NAND mux        34 fail     slow, 1 ns, 1 fF        -0.039 V of 1.08 V
==============  ==========  ======================  ===========================

The kit's mux is one complex gate with an output inverter. Each pull-up path of its inner node runs
through the transistor of a data input, so with both inputs high the inner node cannot rise, and a
change of the select only leaves it floating for a moment at ground. The small dip is the select's
edge coupled through the gate capacitance at the fastest slew.

Decision
--------

F2 is closed as a pass: loading or leaving SCAN gives no pulse on a reset that is high on both
sides. The interface still keeps no functional state across SCAN, and its Scan section and the
block specification now give the reason without the pulse. Not simulated: the wire and buffer tree
behind each mux (only a lumped load), and a select that changes while a reset pin or synchronizer
is low, where the switch is wanted.
