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
#
# The platform's wire settings put 2 ohm on each via cut for the estimates, and they stay in
# the database; the kit's technology LEF gives 20 ohm (22 on a contact). Extracted with 2 ohm,
# a 760 fF net read 0.3 ns faster than sign-off's extraction of the same layout, so the cut
# layers take the LEF's values for the extraction and the estimates' values again after it.
proc lef_cut_resistances {lef} {
    set values {}
    set layer ""
    set in_layer 0
    set fh [open $lef]
    while {[gets $fh line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
            set in_layer 1
        } elseif {$in_layer && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$in_layer && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {$in_layer && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set in_layer 0
        }
    }
    close $fh
    if {[dict size $values] == 0} { error "no cut layer resistance found in $lef" }
    return $values
}

proc read_extracted_parasitics {spef} {
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    set tech [ord::get_db_tech]
    set estimates {}
    dict for {name ohms} [lef_cut_resistances $::platform/lef/sg13g2_tech.lef] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "cut layer $name of the LEF is not in the database" }
        dict set estimates $name [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    dict for {name ohms} $estimates { [$tech findLayer $name] setResistance $ohms }
    write_spef $spef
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
