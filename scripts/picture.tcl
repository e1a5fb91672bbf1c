# Layout picture from a DEF (DEF_FILE, IMAGE, IMAGE_WIDTH, the settings' LEF lists, and HIDE_LAYERS,
# HIDE_SUPPLIES, HEAT_MAP, with QT_QPA_PLATFORM=offscreen)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The rails and straps would hide the cells, so by default the metal layers are left out.
if {[info exists ::env(HIDE_LAYERS)]} {
    set hidden $::env(HIDE_LAYERS)
} else {
    set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(HIDE_SUPPLIES)] && $::env(HIDE_SUPPLIES)} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
# HEAT_MAP names one of the viewer's heat maps by its short and its shown name, such as
# 'RUDY:Estimated Congestion (RUDY)' at placement. It is computed before the picture is taken.
if {[info exists ::env(HEAT_MAP)] && $::env(HEAT_MAP) ne ""} {
    lassign [split $::env(HEAT_MAP) :] short shown
    gui::set_heatmap $short rebuild
    lappend options -display_option [list "Heat Maps/$shown" true]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
