# Timing, network group, size and clock reports of a stage at both corners (timing_report STAGE)

source flow/clock_report.tcl

# The network group's longest net is taken over the worst path to each of its endpoints. A net with
# wires is measured along them, and an unrouted one by the half perimeter of its pins.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list [expr {[$wire getLength] / double([[ord::get_db_block] getDefUnits])}] routed]
    }
    set box [$net getTermBBox]
    return [list [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDefUnits])}] "half perimeter"]
}

proc network_summary {scene} {
    set paths [find_timing_paths -path_group network -path_delay max -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} { return "no paths" }
    set longest 0
    set longest_net ""
    set kind ""
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            if {[sta::is_clock $pin]} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net eq "NULL"} continue
            lassign [net_length $net] length how
            if {$length > $longest} {
                set longest $length
                set kind $how
                set longest_net [$net getName]
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    append longest_net " from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
                }
            }
        }
    }
    set worst [tcl::mathfunc::min {*}[lmap path_end $paths { get_property $path_end slack }]]
    return [format "slack %.1f ps, longest net %s (%.1f um, %s)" $worst $longest_net $longest $kind]
}

proc timing_report {stage} {
    set reports $::env(REPORT_DIR)
    set block [ord::get_db_block]

    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $reports/${stage}_hold.rpt
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {$scene eq "fast"} continue
        report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 >> $reports/${stage}_hold.rpt
    }
    foreach scene {slow fast} {
        report_checks -path_delay max -path_group network -scenes $scene -group_path_count 5 \
            -fields {fanout cap slew} -digits 1 >> $reports/${stage}_network.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

    set summary [open $reports/${stage}_summary.rpt w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts $summary [format "setup %-10s worst slack %7.1f ps, tns %9.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts $summary [format "hold  %-10s worst slack %7.1f ps, tns %9.1f ps" $scene \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    foreach scene {slow fast} {
        puts $summary [format "network %-4s %s" $scene [network_summary $scene]]
    }

    set cells 0
    set slvt 0
    set rvt 0
    set area 0.0
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match *_R [$master getName]]} { incr rvt }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts $summary [format "cells       %d, %.1f um2 without macros, taps and fill" $cells $area]
    puts $summary [format "slvt        %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "rvt         %d cells, %.1f %%" $rvt [expr {100.0 * $rvt / $cells}]]
    close $summary

    clock_report $reports/${stage}_clock.rpt
}
