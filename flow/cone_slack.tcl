# Worst setup slack through each pin of the fan-in cones where a patch's terms may join (its points),
# on the base's final layout with its extraction

set ::clock_tree_built 1
source flow/read_corners.tcl
add_shift_mode
read_spef $::env(STAGE_SPEF)

set out [open $::env(CONE_SLACK) w]
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
    if {[lindex $line 0] ne "point"} continue
    lassign [split [lindex $line 2] /] register pin
    set cells [get_cells -quiet [string map {[ \\[ ] \\]} $register]\$*]
    if {[llength $cells] != 1} { error "cone_slack: [llength $cells] cells hold register $register" }
    set end [get_pins -of_objects $cells -filter "name == $pin"]
    foreach item [get_fanin -to $end -flat -levels 8 -trace_arcs all] {
        puts $out [format "%s\t%.1f" [get_full_name $item] [get_property $item slack_max]]
    }
}
close $patch
close $out
