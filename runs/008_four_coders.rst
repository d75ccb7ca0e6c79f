008 Placement at four coders
============================

The coder's packers no longer hold a whole code-block's VLC bytes, because the two bytes that carry Scup now leave as their own sub-stream at the end of the cleanup pass. A coder fell from 159,783 to 87,447 cells, so the layout returns to the specification's four coders.

============================  ===================  ==================
Figure                        Run 005b (2 coders)  Run 008 (4 coders)
============================  ===================  ==================
Synthesized cells             340,796              372,574
Die (um)                      4,591 x 2,871        4,696 x 2,935
Starting utilization          62.0%                62.0%
func setup WNS (slow)         +0.187 ns            +0.298 ns
shift setup WNS (slow)        +0.711 ns            +0.454 ns
hold WNS (fast, no tree)      -0.256 ns            -0.268 ns
Scan chains                   16 x 4,256-4,257     16 x 4,335-4,336
Mean scan hop                 16.3 um              15.7 um
============================  ===================  ==================

The floorplan and scan check passed, and the early sign-off on the placed DEF gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing. Hold is unrepaired until the clock tree, which was not run. The design is still 13% over the cell ceiling of 330,000 and the die is about 2.5 times the plan's 5.2 mm2, so the packer FIFOs are the next RTL work.
