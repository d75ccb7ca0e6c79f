# Extraction with the kit's via resistances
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

proc extract_with_lef_cuts {spef} {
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
        puts [format "extraction: %s at %.1f ohm" $name $ohms]
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    dict for {name ohms} $estimates { [$tech findLayer $name] setResistance $ohms }
    write_spef $spef
}
