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
