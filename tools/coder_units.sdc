# Constraints of one coder synthesized alone (tools/synth_coder_units.tcl): the core clock of
# the block, and port budgets of a third of the period each way, since the coder's ports meet
# registers of the units around it.
create_clock -name clk -period 6.4 [get_ports clk]
set_input_delay 2.1 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.1 -clock clk [all_outputs]
