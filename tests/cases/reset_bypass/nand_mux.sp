* two-level NAND mux with a slow select inverter, a mux that glitches low when both inputs are high
.subckt nand_mux2 X A0 A1 S VDD VSS
Xinvert select_b S VDD VSS sg13g2_inv_1
Cslow select_b VSS 10f
Xpick0 pick0_b A0 select_b VDD VSS sg13g2_nand2_1
Xpick1 pick1_b A1 S VDD VSS sg13g2_nand2_1
Xmerge X pick0_b pick1_b VDD VSS sg13g2_nand2_1
.ends
