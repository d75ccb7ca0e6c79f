run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
001_first_synthesis,synth,-,-,-,-,-,7343490,uncommitted
002_flow_on_a_stand_in,place,-,-,-,-,-,1934357,uncommitted
003_sram_read_paths,place,-1.334,-162.964,-0.258,-,-,8618269,uncommitted
003_sram_read_paths,place,0.088,0.000,-0.275,-,-,8640996,uncommitted
004_shift_enable,place,-0.123,-0.863,-0.261,-,-,8643148,uncommitted
005_placement_at_two_coders,place,-0.101,-0.945,-0.264,-,-,8657498,uncommitted
005_placement_at_two_coders,place,0.187,0.000,-0.256,-,-,8554899,uncommitted
005_placement_at_two_coders,place,0.197,0.000,-0.253,-,-,8551350,uncommitted
006_crossings,place,0.170,0.000,-0.269,-,-,8554934,uncommitted
007_sram_liberty,place,-1.055,-371.193,-0.251,-,-,8562445,uncommitted
007_sram_liberty,place,0.302,0.000,-0.262,-,-,8554014,uncommitted
008_four_coders,place,0.298,0.000,-0.268,-,-,8923582,042728b
009a_tree_at_four_coders,cts,-1.540,-1594.900,0.100,-,-,9110273,026ce2d
009b_coder_fences,place,-17.184,-70705.000,-,-,-,-,uncommitted
009c_pdngen_rail_straps,route,-,-,-,-,58937,-,uncommitted
009d_two_coders,route,-1.680,-95.450,-1.930,78,0,5708489,8d59322
010_eco,eco,0.352,0.000,-0.061,-,0,-,c9a37e3
011a_signoff_timing_of_010,signoff,-2.092,-,-0.802,-,0,-,ba49ad8
011b_slope_channel_80,grt,-,-,-,fail,-,-,uncommitted
011c_slope_channel_120,grt,-,-,-,fail,-,-,uncommitted
011d_channel_density_limit,grt,-,-,-,fail,-,-,uncommitted
011e_channel_120_grt_adjustments,grt,-,-,-,fail,-,-,uncommitted
011f_slope_channel_160,signoff,-0.413,-5.017,-0.044,2697,0,5673819,uncommitted
011g_wide_slope_straps,eco,-0.880,-1.630,0.110,4753,0,-,uncommitted
011h_port_buffers_at_placement,grt,-,-,-,fail,-,-,uncommitted
011i_clock_skew_limit,grt,-,-,-,fail,-,-,uncommitted
011j_port_buffers_at_eco,eco,-0.060,-0.060,0.070,3332,0,5686924,f5142b0
012a_lef_via_resistance,eco,-0.500,-2.920,0.070,2697,0,-,uncommitted
012b_area_per_period_20,eco,-0.810,-54.600,0.110,2697,0,-,uncommitted
012c_two_rounds,eco,-0.530,-6.820,0.110,2697,0,-,uncommitted
012d_slope_streets,eco,-0.020,-0.060,0.080,1680,0,5698263,uncommitted
012e_constraints_after_wires,signoff,0.049,0.000,0.018,1680,0,5697947,52b8b8d
013_coder_clock_gates,signoff,0.045,0.000,0.053,1262,0,5687536,adbb334
014_scan_out_drivers,signoff,0.007,0.000,0.090,71,0,5682414,e0dc21a
015_register_pairing,signoff,-0.051,-0.051,0.072,399,0,5706580,b1c723f
016_mode_eco,signoff,0.091,0.000,0.072,399,0,5706616,860dd91
017_four_coders_at_freeze,synth,-,-,-,-,-,7693870,uncommitted
018_whole_signoff_six_cores,signoff,-,-,-,-,-,-,748827b
019_reset_bypass_transient,own,-,-,-,-,-,-,d06c82d
020_clock_gate_faults_by_scan_capture,own,-,-,-,-,-,-,b82f473
021_reset_bypass_loads,own,-,-,-,-,-,-,41a7d7a
022_handoff_extraction_lockups_and_test_resets,signoff,-,-,-,-,-,-,d718cf7
023_throughput_rtl_layout,signoff,0.013,-,0.083,-,0,6116397,dd440cc
024_frozen_outline_layout,signoff,0.126,-,0.073,2048,0,6107889,e05a581
025_clock_gate_faults_after_a_flush_load,own,-,-,-,-,-,-,4770884
