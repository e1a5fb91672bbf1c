# Clock trees, then timing repair at both corners behind them

source flow/read_corners.tcl
source flow/timing_report.tcl
source flow/clock_derates.tcl
estimate_parasitics -placement

# port buffers
# A port that meets combinational logic gets a buffer of its own beside its pin, so the logic sees a
# known driver or load. Ports on registers, macros, buffers or inverters stay as they are, and the
# clocks have their trees.
proc plain_cell {iterm} {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq ""} { return 1 }
    foreach kind {is_buffer is_inverter is_sequential is_macro} {
        if {[get_property $cell $kind]} { return 1 }
    }
    return 0
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    if {[get_property [get_ports [$bterm getName]] clocks] ne ""} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![plain_cell $iterm]} { set logic 1 }
    }
    if {!$logic} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -location $location \
            -buffer_name port_buffer]
    } else {
        set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $::env(PORT_BUFFER_CELL) \
            -location $location -buffer_name port_buffer]
    }
    set_dont_touch $buffer
    incr port_buffers
}
puts "cts: $port_buffers ports got a buffer"
detailed_placement

set core [$block getCoreArea]
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# macro clock pins
# The tree builder would put the SRAMs on a tree of their own and clock them far from the registers.
# Their clock pins come off the net now and hang on the register tree once it stands.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}

# trunk
# The clock enters at the west edge. A chain of buffers carries it along the strip to a root in the
# middle, so the west and east halves of the tree start from the same point. The first buffer stands
# just east of the stream buffer at the west end, and the rest are spread evenly up to the root.
proc clear_of_macros {x y} {
    global macros halo
    foreach inst $macros {
        set box [$inst getBBox]
        if {$y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo &&
            $x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo} {
            set x [expr {[$box xMax] + 2 * $halo}]
        }
    }
    return $x
}

set port_box [[$block findBTerm clk] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set first_x [clear_of_macros [$core xMin] $trunk_y]
set spacing [expr {round($::env(CLOCK_TRUNK_SPACING) * $dbu)}]
set segments [expr {max(1, int(ceil(double($core_mid_x - $first_x) / $spacing)))}]
set step [expr {($core_mid_x - $first_x) / $segments}]

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set trunk_cells {}
set trunk_nets {}
set driver_net $clock_net
set loads [$clock_net getITerms]
for {set k 0} {$k <= $segments} {incr k} {
    if {$k == $segments} {
        set x $core_mid_x
        set y $core_mid_y
        set name clock_root
    } else {
        set x [clear_of_macros [expr {$first_x + $k * $step}] $trunk_y]
        set y $trunk_y
        set name clock_trunk_$k
    }
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $driver_net
    lappend trunk_cells $inst
    lappend trunk_nets $driver_net
}
set root_net $driver_net
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
foreach net [concat [list $clock_net] $trunk_nets] {
    $net setSigType CLOCK
}
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# The trunk nets between the port and the root are routed wide and spaced on the upper layers.
create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING_RULE)
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]

# trees behind the clock gates
# Each gate's tree is built first. The tree from the root then sees what lies behind every gate and
# starts the gated branches early by that much, which a single call over all nets would not do.
set gated_nets {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![clock_gate $inst]} continue
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend gated_nets [[$output getNet] getName]
        }
    }
}
set tree_options [list -buf_list $::env(CLOCK_TREE_CELLS) -max_skew $::env(CLOCK_MAX_SKEW) \
    -max_sink_slew $::env(CLOCK_SINK_SLEW) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)]
# The tree builder otherwise takes SLVT buffers where they are faster. They leak ten times as much as
# LVT, and 670 of them behind the clock gates were 60% of the standard cells' leakage at SS.
set_dont_use $::env(CLOCK_TREE_DONT_USE)
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options

# register tree from the root, and the APB clock's tree
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -clk_nets [list [$root_net getName] [$pclk_net getName]] {*}$tree_options
unset_dont_use $::env(CLOCK_TREE_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)

# macro clock pins back on the tree
# Each SRAM clock pin gets a buffer of its own just outside the halo, since the pin's 25 fF would slow
# a shared leaf. The SRAM models ask 50 ps of hold at every input, against the few ps of a register,
# while their inputs have setup slack to spare. So the SRAMs are clocked about CLOCK_MACRO_LEAD ps
# ahead of the registers, from higher in the ungated tree than the nearest leaf. A second buffer
# beside the upper net's driver carries the long wire, so that level keeps its timing.
set tree_nets {}
set nets [list [list $root_net 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    dict lappend tree_nets $depth $net
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set output [$inst findITerm Y]
        if {[[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend nets [list [$output getNet] [expr {$depth + 1}]]
    }
}
set macro_buffer [[ord::get_db] findMaster $::env(CLOCK_MACRO_CELL)]
set feed_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_FEED_CELL)]
proc place_feed {buffer feed} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $feed
    lassign [[[$feed getFirstOutput] getInst] getLocation] x y
    $buffer setLocation $x $y
}
set count 0
set macro_buffers {}
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $halo - [$macro_buffer getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $halo}]
    }
    set y [expr {min($pin_y, [$core yMax] - [$macro_buffer getHeight])}]
    set name clock_macro_$count
    incr count
    set inst [odb::dbInst_create $block $macro_buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $iterm connect $net

    set feed_buffer [odb::dbInst_create $block $feed_master ${name}_feed]
    $feed_buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_feed_out]
    $net setSigType CLOCK
    [$feed_buffer findITerm Y] connect $net
    [$inst findITerm A] connect $net
    place_feed $feed_buffer $root_net
    lappend macro_buffers $feed_buffer $iterm
}

# SRAM clock lead
# At each depth of the ungated tree the net whose driver stands nearest to the SRAM pin is tried as
# the feed. The feed wires are long and the router puts clock nets on the upper layers, so the choice is
# made with their wire values. With the stage's own M5 values, and the feed nets taken as signal nets,
# the east end's stream buffer came out 60 ps further ahead when routed.
# Arrivals are measured as the skew is signed off, each pin's early and late edge at SS without its
# derate. The feed kept is the one whose early edge lies nearest to CLOCK_MACRO_LEAD ps ahead of the
# registers' mean early edge, among those that keep the spread from the earliest early edge to the
# latest late edge within CLOCK_SKEW_AIM.
set ::clock_tree_built 1
read_functional_constraints
set_wire_rc -clock -layer $::env(CLOCK_LEAD_WIRE_LAYER)
estimate_parasitics -placement
set derates [clock_tree_derates]
# The SRAMs are registers to the timer too, so their clock pins are left out of the registers' edges.
set macro_pin_names [lmap iterm $macro_clock_pins {
    get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}]
set register_edges {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $macro_pin_names} continue
    set edges [derate_free_arrival $pin clk $derates slow]
    if {![llength $edges]} {
        error "cts: no clk arrival at [get_full_name $pin]"
    }
    lappend register_edges $edges
}
set mean [expr {[tcl::mathop::+ {*}[lmap edges $register_edges { lindex $edges 0 }]] / [llength $register_edges]}]
set register_earliest [tcl::mathfunc::min {*}[lmap edges $register_edges { lindex $edges 0 }]]
set register_latest [tcl::mathfunc::max {*}[lmap edges $register_edges { lindex $edges 1 }]]
set lead_report [open $::env(REPORT_DIR)/cts_macro_lead.rpt w]
puts $lead_report [format "registers at SS without derates: mean early edge %.1f ps, earliest %.1f ps, latest late edge %.1f ps" \
    $mean $register_earliest $register_latest]
puts $lead_report [format "lead aimed at %s ps, spread kept within %s ps" $::env(CLOCK_MACRO_LEAD) $::env(CLOCK_SKEW_AIM)]
foreach {buffer iterm} $macro_buffers {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best_error ""
    dict for {depth nets} $tree_nets {
        set nearest ""
        foreach net $nets {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }
        place_feed $buffer $nearest
        estimate_parasitics -placement
        lassign [derate_free_arrival $pin clk $derates slow] early late
        set lead [expr {$mean - $early}]
        set spread [expr {max($register_latest, $late) - min($register_earliest, $early)}]
        set error [expr {abs($lead - $::env(CLOCK_MACRO_LEAD))}]
        if {$spread > $::env(CLOCK_SKEW_AIM)} {
            set error [expr {1000.0 + $spread}]
        }
        if {$best_error eq "" || $error < $best_error} {
            set best_error $error
            set choice $nearest
            set chosen [format "depth %d, %s, lead %.1f ps, spread %.1f ps" $depth [$nearest getName] $lead $spread]
        }
    }
    place_feed $buffer $choice
    estimate_parasitics -placement
    puts $lead_report [format "%-52s %s" [get_full_name $pin] $chosen]
}
close $lead_report
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
detailed_placement

# timing behind the tree
# The port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_functional_constraints
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
clock_report $reports/cts_clock_before_repair.rpt
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

# The clock network stays as built. Repairs would otherwise size the gates and swap tree buffers to SLVT.
set clock_cells {}
set nets [list $clock_net $pclk_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set pin [get_pins -quiet [$inst getName]/[[$load getMTerm] getName]]
        if {[[$inst getMaster] isBlock] || ($pin ne "" && [get_property $pin is_register_clock])} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend clock_cells [$inst getName]
                lappend nets [$output getNet]
            }
        }
    }
}
set_dont_touch [get_cells $clock_cells]

# repair at both corners
# Setup is repaired at SS in the functional mode. Hold is repaired at both corners and in both
# modes, with a margin for the routed wires and the early derate.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# threshold recovery ahead of hold repair
# Cells with setup slack to spare move to higher thresholds before hold repair, so that the repair
# sees their longer delays and needs fewer delay cells. The routed stage repeats it on extracted wires.
source flow/thresholds.tcl
raise_thresholds $::env(CTS_THRESHOLD_MARGIN) $::env(THRESHOLD_STEPS) $reports/cts_thresholds.rpt

add_shift_mode
# The shift scenes come after the estimate and would be timed on pin loads alone, which made hold
# repair pad lane to reduction tree paths that met hold. So they get their own estimate.
estimate_parasitics -placement
source flow/hold_report.tcl
hold_paths $reports/cts_hold_paths.rpt $::env(CTS_HOLD_MARGIN)
repair_hold $::env(CTS_HOLD_MARGIN)
lower_thresholds $::env(CTS_THRESHOLD_MARGIN) $reports/cts_thresholds.rpt
hold_buffers $reports/cts_hold_buffers.txt
detailed_placement
check_placement -verbose -report_file_name $reports/cts_legality.rpt

estimate_parasitics -placement
timing_report cts

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
