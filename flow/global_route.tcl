# Global route, the stream buffers' pin access, and repair on the routed estimates

set ::clock_tree_built 1
source flow/read_corners.tcl
set reports $::env(REPORT_DIR)

# layers
# The upper levels of the clock tree, the trunk among them, keep to the upper signal layers. Leaf nets
# of the tree reach the registers on the signal layers.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# macro pins
# The stream buffers stand upright, so their M4 pins face the lane across the halo. Every signal pin
# that drives or reads a net must be met by a guide on its own layer, and a track of that layer must
# run through it, or the router finds no way in. Outputs that nothing reads (the coefficient buffers'
# unused upper word) have no route.
proc unreached_pins {masters} {
    set block [ord::get_db_block]
    set unreached {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            set guided 0
            set on_track 0
            foreach geometry [$iterm getGeometries] {
                lassign $geometry tech_layer pin_box
                foreach guide [$net getGuides] {
                    if {[$guide getLayer] ne $tech_layer} continue
                    set box [$guide getBox]
                    if {[$box xMin] <= [$pin_box xMax] && [$box xMax] >= [$pin_box xMin] &&
                        [$box yMin] <= [$pin_box yMax] && [$box yMax] >= [$pin_box yMin]} {
                        set guided 1
                    }
                }
                set grid [$block findTrackGrid $tech_layer]
                if {[$tech_layer getDirection] eq "HORIZONTAL"} {
                    set tracks [$grid getGridY]
                    lassign [list [$pin_box yMin] [$pin_box yMax]] low high
                } else {
                    set tracks [$grid getGridX]
                    lassign [list [$pin_box xMin] [$pin_box xMax]] low high
                }
                foreach track $tracks {
                    if {$track >= $low && $track <= $high} {
                        set on_track 1
                        break
                    }
                }
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {!$guided} { lappend unreached "$name (no guide)" }
            if {!$on_track} { lappend unreached "$name (no track)" }
        }
    }
    return $unreached
}

set unreached [unreached_pins [list $::env(STREAM_BUFFER) $::env(COEF_BUFFER)]]
set report [open $reports/global_route_pins.rpt w]
puts $report "macro pins not reached: [llength $unreached]"
foreach name $unreached {
    puts $report "  $name"
}
close $report
if {[llength $unreached]} {
    error "global_route: [llength $unreached] macro pins are not reached, see global_route_pins.rpt"
}

# repair on the routed estimates
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_before_repair.rpt
report_worst_slack -min >> $reports/global_route_before_repair.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
add_shift_mode
# The shift scenes get wires as in the cts stage.
estimate_parasitics -global_routing
source flow/hold_report.tcl
hold_paths $reports/global_route_hold_paths.rpt $::env(GRT_HOLD_MARGIN)
repair_hold $::env(GRT_HOLD_MARGIN)
hold_buffers $reports/global_route_hold_buffers.txt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_after_repair.rpt
check_placement -verbose -report_file_name $reports/global_route_legality.rpt

estimate_parasitics -global_routing
source flow/timing_report.tcl
timing_report global_route

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_guides $::env(STAGE_OUT).guide
