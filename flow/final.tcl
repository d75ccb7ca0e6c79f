# Stage 7: extraction, the final netlist and timing of the routed design in every mode

source flow/setup.tcl
read_stage 6_eco_modes
write_verilog $flow_dir/7_final.v
write_stage 7_final
