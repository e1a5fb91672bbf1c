# Detailed placement and repair

source flow/read_design.tcl
source flow/spares.tcl

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORT_DIR)/place_legality.rpt

# timing at the slow corner, ideal clocks
set reports $::env(REPORT_DIR)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -path_group network -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $reports/place_network.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay times, such as the first flops of the reset
# synchronizers. An endpoint counts as unconstrained here only if it has no slack.
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [lrange [split $listing \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { lappend unconstrained $name }
}
set report [open $reports/place_unconstrained.rpt w]
puts $report "unconstrained endpoints: [llength $unconstrained]"
foreach name $unconstrained {
    puts $report "  $name"
}
close $report

set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup       worst slack %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold        worst slack %.1f ps, tns %.1f ps" [worst_slack -min] [total_negative_slack -min]]

# network group
# The longest data net on the worst path to each endpoint of the group, by the half perimeter of its pins.
set longest 0
set longest_net ""
set network_paths [find_timing_paths -path_group network -path_delay max -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $network_paths {
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL"} continue
        set box [$net getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
        if {$length > $longest} {
            set longest $length
            set driver [$net getFirstOutput]
            set longest_net [$net getName]
            if {$driver ne "NULL"} {
                append longest_net " from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
            }
        }
    }
}
if {[llength $network_paths]} {
    puts $summary [format "network     slack %.1f ps, longest net %s (%.1f um)" \
        [get_property [lindex $network_paths 0] slack] $longest_net $longest]
} else {
    puts $summary "network     no paths"
}

# size
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary [format "cells       %d, %.1f um2 without macros and taps" $cells $area]
puts $summary [format "slvt        %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

check_power_grid -net VDD -error_file $reports/place_vdd.rpt
check_power_grid -net VSS -error_file $reports/place_vss.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
