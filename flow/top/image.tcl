# Layout picture of the top

read_db $::env(IMAGE_ODB)
gui::show "" false

# Hide the supply mesh so that the cells show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
}

# Highlight the standard cells, which the viewer draws only as outlines
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { gui::highlight_inst [$inst getName] 2 }
}

# Save the whole die
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1600 $::env(IMAGE_FILE)
exit
