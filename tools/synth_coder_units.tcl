# Cells of one coder by sub-unit, for sizing work on the coder: gatesyn tools/synth_coder_units.tcl OUT_DIR FILE...
# The coder is synthesized alone, with the same libraries, rules and register policy as
# tools/synth.tcl, but with the borders of its sub-units kept so that each one's cells are counted.
# Its netlist is not used by the flow.
lassign $argv out
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_keep_hierarchy {ht_lane ht_cleanup ht_refine ht_distortion ht_vlc_table ht_mel_encoder ht_uvlc
    byte_packer byte_stuffer sync_fifo}

read_rtl -top ht_coder {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_cell_usage > $out/cells_by_module.txt
report_design_area > $out/area.txt
