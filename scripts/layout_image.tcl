# Picture of a layout from its DEF
# Run as openroad -gui -exit with DEF and IMAGE set. With QT_QPA_PLATFORM=offscreen it needs no display.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(DEF)

# A placed layout shows its cell density in 50 um bins, since single cells are below a pixel.
# A routed one (VIEW=routed) shows its signal wires on Metal2 to Metal5 and the SRAMs, with the
# rails and the TopMetal1 straps left out so that the wiring shows through.
if {[info exists ::env(VIEW)] && $::env(VIEW) eq "routed"} {
    foreach layer {Metal1 TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
} else {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_heatmap Placement GridX 50
    gui::set_heatmap Placement GridY 50
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# The window has no size offscreen, so the area is given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width [expr {[info exists ::env(VIEW)] && $::env(VIEW) eq "routed" ? 1200 : 720}] $::env(IMAGE)
