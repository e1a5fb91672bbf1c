# Functional patch on the routed start database
# The patch from scripts/eco_patch.py adds the new and changed logic. Its cells are placed beside the cells
# they connect to and legalized with every start cell locked, the gates that no longer drive anything are
# removed, and only the nets whose pins changed are routed again.

set ::clock_tree_built 1
source flow/read_corners.tcl
add_shift_mode
set reports $::env(REPORT_DIR)
set db [ord::get_db]
set report [open $reports/patch.rpt w]

# start cells, for the figures
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# patch commands
set ::eco_new {}
set ::eco_touched {}
set ::eco_clock {}
set ::eco_scan {}
set ::eco_ties 0

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch names $name, which the database lacks" }
    return $inst
}

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
}

proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no master $master for $name" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    lappend ::eco_new $inst
}

# A constant gets a tie cell of its own at each pin, which is then placed beside it.
proc eco_net {where name} {
    set block [ord::get_db_block]
    switch $where {
        start {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "patch names net $name, which the database lacks" }
        }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        const {
            incr ::eco_ties
            set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            eco_cell eco_tie_$::eco_ties $master
            set tie [lindex $::eco_new end]
            set net [odb::dbNet_create $block eco_tie_net_$::eco_ties]
            [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
        }
    }
    eco_touch $net
    return $net
}

proc eco_pin {inst_name pin where net_name} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
    $iterm connect [eco_net $where $net_name]
}

proc eco_reconnect {inst_name pin where net_name} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $where $net_name]
}

proc eco_clock {name neighbours} { lappend ::eco_clock $name $neighbours }
set ::eco_band {}
proc eco_band {name} { dict set ::eco_band $name 1 }
proc eco_scan {name neighbours} { lappend ::eco_scan $name $neighbours }

# dead logic
# A gate whose outputs reach no pin any more after the patch is removed, and so on back through its cone.
# Gates that drove nothing in the start already are no part of the change and stay.
proc drives_something {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal] && [$other getInst] ne $inst} { return 1 }
        }
    }
    return 0
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} { return 0 }
    if {![llength [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? 1 : [continue]} }]]} { return 0 }
    return [expr {![drives_something $inst]}]
}

set dead_in_start {}
foreach inst [$block getInsts] {
    if {[removable $inst]} { dict set dead_in_start [$inst getName] 1 }
}


source $::env(ECO_PATCH)
puts $report "patch: [llength $::eco_new] cells created, [dict size $::eco_touched] nets touched"

# placement
# Each new cell starts at the mean place of the cells it connects to, over nets of up to 32 pins, so that
# clock and other wide nets don't pull it; new cells take part through their own places, found in turn.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set known {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set known [$inst getName] [inst_center $inst] }
}
for {set round 0} {$round < 12} {incr round} {
    set found {}
    foreach inst $::eco_new {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name eq [$inst getName] || ![dict exists $known $name]} continue
                lassign [dict get $known $name] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set found [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
    set known [dict merge $known $found]
}
# A new gate that drives a start register's data pin starts at that register, so that the long wire
# lies ahead of the gate and the register's pin sees a sharp edge.
foreach inst $::eco_new {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set sink [$other getInst]
            if {[$other getMTerm] ne "NULL" && [[$other getMTerm] getName] eq "D" && [$sink isPlaced]
                && [lsearch -exact $::eco_new $sink] < 0} {
                dict set known [$inst getName] [inst_center $sink]
            }
        }
    }
}
foreach inst $::eco_new {
    if {![dict exists $known [$inst getName]]} { error "no place found for [$inst getName]" }
    lassign [dict get $known [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# clocks and scan of the new cells, from their nearest neighbours
# Neighbours whose nets on the given pins lie in the abstract's edge band are passed over, since those
# nets would be routed again.
proc nearest {inst names pins} {
    lassign [inst_center $inst] x y
    set best ""
    set best_distance 0
    foreach name $names {
        set neighbour [eco_inst $name]
        set in_band 0
        foreach pin $pins {
            set net [[$neighbour findITerm $pin] getNet]
            if {$net ne "NULL" && [dict exists $::eco_band [$net getName]]} { set in_band 1 }
        }
        if {$in_band} continue
        lassign [inst_center $neighbour] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "every neighbour of [$inst getName] has a net in the abstract's band" }
    return [eco_inst $best]
}

foreach {name neighbours} $::eco_clock {
    set inst [eco_inst $name]
    set pins [expr {[string match ICG* [[$inst getMaster] getName]] ? {CLK SE} : {CLK}}]
    set neighbour [nearest $inst $neighbours $pins]
    foreach pin $pins {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    puts $report "clock   $name from the net of [$neighbour getName]"
}

# A start gate drives its registers through a leaf buffer of the tree, which sets their arrival near the
# other registers'. A new gate sits on the same clock net as a start gate, so it gets a leaf buffer too:
# without one its registers came 49 ps ahead of the mean arrival, over the port registers' bound.
set leaf_master [[ord::get_db] findMaster [lindex $::env(CLOCK_TREE_CELLS) 0]]
set leaf_count 0
foreach inst $::eco_new {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    incr leaf_count
    set buffer [odb::dbInst_create $block $leaf_master eco_clkbuf_leaf_$leaf_count]
    set leaf [odb::dbNet_create $block eco_clknet_leaf_$leaf_count]
    $leaf setSigType CLOCK
    $gated setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    lassign [inst_center $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_new $buffer
    eco_touch $leaf
    puts $report "clock   [$buffer getName] drives the [llength $sinks] registers behind [$inst getName]"
}

set chain_edits [open $::env(ECO_CHAIN_EDITS) w]
foreach {name neighbours} $::eco_scan {
    set flop [eco_inst $name]
    set next [nearest $flop $neighbours {SI SE}]
    set scan_in [[$next findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    [$flop findITerm SI] connect $scan_in
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    foreach net [list $scan_in $output [[$next findITerm SE] getNet]] { eco_touch $net }
    puts $chain_edits "$name [$next getName]"
}
close $chain_edits

set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        if {[dict exists $dead_in_start [$inst getName]] || ![removable $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { eco_touch $net }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweep 1
    }
}
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset ::eco_touched $name
        odb::dbNet_destroy $net
    }
}
puts $report "dead logic: [llength $removed] cells removed; [dict size $dead_in_start] cells that drove nothing in the start kept"
foreach name $removed { puts $report "removed $name" }

# legalization with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

set moved 0
foreach inst $::eco_new {
    set net_moved 0
}
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [dict get $start_cells $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} { incr moved }
}
puts $report "start cells moved or resized: $moved"

# routing of the touched nets, and of every net on a new cell
foreach inst $::eco_new {
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
}
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "nets routed again: [dict size $::eco_touched]"
foreach name [dict keys $::eco_touched] {
    if {[dict exists $::eco_band $name]} { puts $report "band net routed again: $name" }
}
global_route -end_incremental
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/patch_drc.rpt -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
puts $report "router violations [detailed_route_num_drvs]"
puts $report "antenna violations [check_antennas -report_file $reports/patch_antennas.rpt]"
close $report
check_placement -verbose -report_file_name $reports/patch_legality.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef

source flow/timing_report.tcl
timing_report patch
