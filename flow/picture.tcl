# Picture of a stage from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture is drawn in a session without a window, as the image is taken from the layout view.
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend layers "gui::set_display_controls {Layers/[$layer getName]} visible [expr {[$layer getName] in $::env(PICTURE_LAYERS)}]"
    }
}
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area [list -area $::env(PICTURE_AREA)]
}
gui::show "[join $layers {; }]; save_image -resolution $::env(PICTURE_RESOLUTION) $area $::env(PICTURE_PNG)" false
