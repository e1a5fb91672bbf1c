# Scan stitching by location, after global placement

source flow/read_design.tcl

set db [ord::get_db]
set core [$block getCoreArea]

# clock of each scan flop
# A flop's clock is traced back through clock gates and buffers to the port that drives it.
proc clock_port {net} {
    global clock_of
    if {[info exists clock_of($net)]} { return $clock_of($net) }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set port [clock_port [$input getNet]]
                }
            }
        }
    }
    set clock_of($net) $port
    return $port
}

# clock gate of each scan flop
# clock_branch names the first clock gate above a flop, or "root" for the ungated branch.
source flow/clock_report.tcl

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port [clock_port $clock_net]
    if {$port ni {clk pclk}} {
        error "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
    }
    set location [$inst getLocation]
    dict lappend flops $port [list [lindex $location 0] [lindex $location 1] $inst [clock_branch $clock_net]]
}

# chains
# The core flops are cut into SCAN_CORE_CHAINS slices of equal count from west to east, and the APB
# flops form a chain of their own. Within a chain the flops of one clock gate are threaded together,
# in bands of SCAN_BAND um alternately eastward and westward, so that a shift path crosses between
# branches of the tree only where one gate's flops end. Such a crossing adds the skew between the
# branches to the path's hold requirement, and each one needed a hold buffer.
set band [expr {round($::env(SCAN_BAND) * [$block getDefUnits])}]
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set slices $::env(SCAN_CORE_CHAINS)
set chains {}
for {set k 0} {$k < $slices} {incr k} {
    set from [expr {$k * [llength $core_flops] / $slices}]
    set to [expr {($k + 1) * [llength $core_flops] / $slices - 1}]
    dict set chains $k [lrange $core_flops $from $to]
}
dict set chains $::env(SCAN_APB_CHAIN) [dict get $flops pclk]

dict for {k members} $chains {
    set groups {}
    foreach member $members {
        dict lappend groups [lindex $member 3] $member
    }
    set centres {}
    dict for {branch group} $groups {
        set sum_x 0
        foreach member $group { incr sum_x [lindex $member 0] }
        lappend centres [list [expr {$sum_x / [llength $group]}] $branch]
    }
    set order {}
    set eastward 1
    foreach centre [lsort -integer -index 0 $centres] {
        set rows {}
        foreach member [dict get $groups [lindex $centre 1]] {
            lassign $member x y inst
            dict lappend rows [expr {$y / $band}] $member
        }
        foreach row [lsort -integer [dict keys $rows]] {
            set sorted [lsort -integer -index 0 [dict get $rows $row]]
            if {!$eastward} { set sorted [lreverse $sorted] }
            set eastward [expr {!$eastward}]
            lappend order {*}[lmap member $sorted { lindex $member 2 }]
        }
    }

    # A chain must not end on a synchronizer's first stage, whose output the scan-out port would then
    # carry into another domain's logic. Such a flop moves one place forward.
    set last [expr {[llength $order] - 1}]
    foreach pattern $::env(SCAN_SYNC_FIRST) {
        if {[string match $pattern [[lindex $order $last] getName]]} {
            set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
        }
    }
    dict set chains $k $order
}

# stitching
# scan_in and scan_out pass AND gates with scan_mode, so both stay at 0 in the functional mode.
set gate [$db findMaster $::env(SCAN_GATE_CELL)]
set scan_mode [[$block findBTerm scan_mode] getNet]
set port_x [expr {[$core xMin] + 1000}]

dict for {k order} $chains {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$k"]
        $in_port connect $in_net
    }
    set port_y [[$in_port getBBox] yMin]

    set in_gate [odb::dbInst_create $block $gate "scan_in_gate_$k"]
    [$in_gate findITerm A] connect $in_net
    [$in_gate findITerm B] connect $scan_mode
    set chain_net [odb::dbNet_create $block "scan_chain_${k}_in"]
    [$in_gate findITerm Y] connect $chain_net
    $in_gate setLocation $port_x $port_y
    $in_gate setPlacementStatus PLACED

    foreach flop $order {
        [$flop findITerm SI] connect $chain_net
        set chain_net [[$flop findITerm QN] getNet]
    }

    set out_port [$block findBTerm "scan_out\[$k\]"]
    set tie_net [$out_port getNet]
    set out_net [odb::dbNet_create $block "scan_out_${k}_gated"]
    $out_port connect $out_net
    set out_gate [odb::dbInst_create $block $gate "scan_out_gate_$k"]
    [$out_gate findITerm A] connect $chain_net
    [$out_gate findITerm B] connect $scan_mode
    [$out_gate findITerm Y] connect $out_net
    set port_y [[$out_port getBBox] yMin]
    $out_gate setLocation $port_x $port_y
    $out_gate setPlacementStatus PLACED

    # The RTL ties scan_out low. Its tie cell goes once nothing else reads it.
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set readers 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} { incr readers }
        }
        if {$readers == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
}

# scan_en tree
# scan_en is held by case analysis in both modes, so the repair steps leave it alone. Its tree is built
# here: leaf buffers for runs of SCAN_BUFFER_FANOUT flops along the chains, and levels above them until
# the port drives no more than that.
set buffer [$db findMaster $::env(SCAN_BUFFER_CELL)]
set scan_en [[$block findBTerm scan_en] getNet]
set loads {}
dict for {k order} $chains {
    foreach flop $order {
        set iterm [$flop findITerm SE]
        lappend loads $iterm
        set on_chain($iterm) 1
    }
}
foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal] && ![info exists on_chain($iterm)]} { lappend loads $iterm }
}
set fanout $::env(SCAN_BUFFER_FANOUT)
set level 0
set count 0
while {[llength $loads] > $fanout} {
    set drivers {}
    for {set i 0} {$i < [llength $loads]} {incr i $fanout} {
        set group [lrange $loads $i [expr {$i + $fanout - 1}]]
        set name "scan_en_buffer_${level}_[expr {$i / $fanout}]"
        set net [odb::dbNet_create $block "${name}_out"]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set inst [odb::dbInst_create $block $buffer $name]
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend drivers [$inst findITerm A]
        incr count
    }
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $drivers]
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_en
}
global_connect

# report
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
set chain_file [open $::env(STAGE_OUT).chains w]
set lengths {}
dict for {k order} $chains {
    set domain [expr {$k == $::env(SCAN_APB_CHAIN) ? "pclk" : "clk"}]
    set crossings 0
    set previous ""
    foreach flop $order {
        set branch [clock_branch [[$flop findITerm CLK] getNet]]
        if {$previous ne "" && $branch ne $previous} { incr crossings }
        set previous $branch
    }
    puts $report [format "chain %d  %-4s  %5d flops  %3d branch crossings  first %s  last %s" $k $domain \
        [llength $order] $crossings [[lindex $order 0] getName] [[lindex $order end] getName]]
    if {$domain eq "clk"} { lappend lengths [llength $order] }
    foreach flop $order {
        puts $chain_file "$k [$flop getName]"
    }
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
puts $report [format "core chains %d to %d flops, spread %.1f %% of the mean" [tcl::mathfunc::min {*}$lengths] \
    [tcl::mathfunc::max {*}$lengths] [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]]
puts $report "scan_en buffers $count in $level levels"
close $chain_file
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
