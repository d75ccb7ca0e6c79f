# Libraries, corners and parasitics shared by every stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set top mopti_htbc
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Slow and fast corners, macros in both. The SRAMs' Liberty comes from the PDK, because the
# platform's copy gives A_DOUT a capacitance limit of 6.4e-14 pF where 0.064 pF is meant.
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_views/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_views/lib/${master}_fast_1p32V_m55C.lib
}

proc read_physical_views {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::sram_masters { read_lef $::platform/lef/$master.lef }
}

proc read_stage {name} {
    read_db $::flow_dir/$name.odb
}

proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# The extraction reaches the timer only through a SPEF file, so it is written and read back.
# The rules give nominal wires, and sign-off times the slow corner with 12% more capacitance
# and the fast with 12% less, so each corner reads a copy with its capacitance unit scaled.
source flow/extraction.tcl

proc read_extracted_parasitics {spef} {
    extract_with_lef_cuts $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [file rootname $spef].$corner.spef
        exec sed "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $copy
        read_spef -corner $corner $copy
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

# Cells that the repairs must not pick: the clock gate without a test enable, the bus
# keeper, tristate drivers, latches and scan flops (only the scan insertion puts these in),
# and the one flop that the platform bars.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq_1 sg13g2_dlhr_1
    sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

set_thread_count $::env(THREADS)
