# Timing ECO on the routed database: sizing and buffering of what still fails, with incremental routing

set ::clock_tree_built 1
source flow/read_corners.tcl
add_shift_mode
set reports $::env(REPORT_DIR)

proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene [sta::scenes] { worst_slack -min -scene [$scene name] }]
}

# The routed stage's extraction serves the first look. Extracting here would drop the router's patches
# from the database that this stage writes.
read_spef [file rootname $::env(STAGE_IN)].spef
set setup_before [worst_slack -max -scene slow]
set hold_before [worst_hold]
set report [open $reports/eco_round.rpt w]
puts $report [format "before  setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# A round runs only where setup misses its margin at SS or hold misses its margin at either corner.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set round [expr {$setup_before < $setup_margin || $hold_before < $hold_margin}]
if {$round} {
    # cells as routed
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    # After a functional patch the patch's own nets may break the slew and load limits, which
    # repair_timing leaves alone.
    if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
        puts $report "slew limits missed before: [sta::max_slew_violation_count], loads: [sta::max_capacitance_violation_count]"
        repair_design
    }
    if {$setup_before < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    repair_hold $hold_margin

    # Only new and resized cells may move, so the rest of the routing stays.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # The wires of every net on a new, resized or moved cell are routed again.
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
        -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    puts $report [format "round   %d cells new or resized, %d nets routed again" [llength $changed] [dict size $nets]]
    puts $report "router violations  [detailed_route_num_drvs]"

    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(STAGE_OUT).spef
    read_spef $::env(STAGE_OUT).spef
    puts $report [format "after   setup %.1f ps, hold %.1f ps" [worst_slack -max -scene slow] [worst_hold]]
} else {
    puts $report "no round: both margins are met"
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
    file copy -force [file rootname $::env(STAGE_IN)].spef $::env(STAGE_OUT).spef
}

puts $report "antenna violations [check_antennas -report_file $reports/eco_antennas.rpt]"
close $report
check_placement -verbose -report_file_name $reports/eco_legality.rpt

source flow/timing_report.tcl
timing_report eco
