# Metal-only change on the base's final database
# The pin edits of scripts/eco_patch.py rewire spare cells and cut base nets. No cell is added, moved,
# sized or removed: only the nets whose pins changed lose their wires and are routed again.

set ::clock_tree_built 1
source flow/read_corners.tcl
add_shift_mode
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# base cells, to hold them to after the change
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# room of the released abstract
# The slot's routing obstructions guided the base's router and guide this one, and the final stage removes
# them again.
source flow/slot_room.tcl
add_slot_obstructions $block

global_route -start_incremental

# pin edits
set ::eco_touched {}
set ::eco_spares {}
proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
}

# A used spare and its tie net were kept untouched by every stage, so they are freed before the edit.
proc eco_connect {inst_name pin where net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal_eco: the base has no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: $inst_name has no pin $pin" }
    set net [$block findNet $net_name]
    if {$where eq "new" && $net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    if {$net eq "NULL"} { error "metal_eco: the base has no net $net_name" }
    if {[string match spare_* $inst_name]} {
        $inst setDoNotTouch 0
        dict set ::eco_spares $inst_name 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}
source $::env(ECO_EDITS)

# A new flop's clock joins a leaf net, which is a clock net for the router and the timer alike.
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { $net setSigType CLOCK }
    }
}

set rerouted 0
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

global_route -end_incremental
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/metal_eco_drc.rpt -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/metal_eco_antennas.rpt]

# The base cells must be exactly as they were.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $now} { lappend changed $name }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    lappend changed "cell count [llength [$block getInsts]] against [dict size $base_cells]"
}

set report [open $reports/metal_eco.rpt w]
puts $report "spares used       [dict size $::eco_spares]"
puts $report "nets touched      [dict size $::eco_touched]"
puts $report "wires removed     $rerouted"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "base cells changed [llength $changed]"
foreach name [lsort [dict keys $::eco_touched]] { puts $report "  net $name" }
close $report
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
if {[llength $changed]} {
    error "metal_eco: base cells changed: [lrange $changed 0 9]"
}
if {$violations} {
    error "metal_eco: $violations router violations, see metal_eco_drc.rpt"
}

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
source flow/timing_report.tcl
timing_report metal_eco
