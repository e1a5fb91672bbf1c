# Global placement, timing driven

source flow/read_design.tcl

# lane regions
# With LANE_REGIONS set, each lane's logic is held beside its stream buffer: from the buffer's pin edge to
# the far side of the lane's coefficient buffer, and no higher than the stream buffer. Left free, the 2:1
# box's placement pulled lane 3's regeneration multiply across lane 2's stream buffer towards the middle.
# The placer keeps every other cell out of a region, so a region takes the lane's named cells and the
# unnamed logic between them: each group of unnamed cells that touches the registers of that one lane
# and no other named cell.
proc lane_members {} {
    global block
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![$master isBlock]} continue
        set name [$inst getName]
        if {[regexp {^g_lane\\\[(\d+)\\\]\.} $name -> lane]} {
            set unit($inst) $lane
        } elseif {[$master isBlock] || [$master isSequential] || ![regexp {^_\d+_$} $name]} {
            set unit($inst) other
        } else {
            set reach($inst) {}
            lappend logic $inst
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $logic {
            set found $reach($inst)
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[info exists unit($neighbour)]} {
                        set labels [list $unit($neighbour)]
                    } elseif {[info exists reach($neighbour)]} {
                        set labels $reach($neighbour)
                    } else {
                        continue
                    }
                    foreach label $labels {
                        if {$label ni $found} { lappend found $label }
                    }
                }
            }
            if {[llength $found] != [llength $reach($inst)]} {
                set reach($inst) $found
                set changed 1
            }
        }
    }
    set members {}
    foreach {inst lane} [array get unit] {
        if {$lane ne "other" && ![[$inst getMaster] isBlock]} { dict lappend members $lane $inst }
    }
    foreach inst $logic {
        if {[llength $reach($inst)] == 1 && $reach($inst) ne "other"} { dict lappend members $reach($inst) $inst }
    }
    return $members
}

proc lane_regions {} {
    global block dbu
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp {lane\D*(\d+)} [$inst getName] -> lane]} continue
        dict set buffers $lane [[$inst getMaster] getName] $inst
    }
    set members [lane_members]
    dict for {lane macros} $buffers {
        set stream [dict get $macros $::env(STREAM_BUFFER)]
        set stream_box [$stream getBBox]
        set coef_box [[dict get $macros $::env(COEF_BUFFER)] getBBox]
        if {[$stream getOrient] eq "MY"} {
            set lx [expr {[$stream_box xMax] + $halo}]
            set ux [expr {[$coef_box xMax] + $halo}]
        } else {
            set lx [expr {[$coef_box xMin] - $halo}]
            set ux [expr {[$stream_box xMin] - $halo}]
        }
        set region [odb::dbRegion_create $block lane_$lane]
        set top [expr {[info exists ::env(LANE_REGION_TOP)] && $::env(LANE_REGION_TOP) eq "core" ? [$core yMax] : [$stream_box yMax]}]
        odb::dbBox_create $region $lx [$core yMin] $ux $top
        foreach inst [dict get $members $lane] {
            $region addInst $inst
        }
        puts [format "global_place: lane %d region %.3f to %.3f um, %d cells" $lane \
            [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}] [llength [dict get $members $lane]]]
    }
}
if {$::env(LANE_REGIONS)} {
    lane_regions
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > $::env(REPORT_DIR)/global_place_checks.rpt
report_worst_slack -max > $::env(REPORT_DIR)/global_place_slack.rpt
report_tns >> $::env(REPORT_DIR)/global_place_slack.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
