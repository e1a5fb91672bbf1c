# Worst setup (slow corner) or hold (fast corner) slack of the core clock's paths, by class
# (one session a corner, as scripts/read_layout.tcl takes it)

source scripts/read_layout.tcl

# Before the tree the clocks are ideal, as the flow's own reports at placement take them.
if {[info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL)} {
    foreach clock [all_clocks] { unset_propagated_clock $clock }
    set parasitics "$parasitics, ideal clocks"
}

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]

# A port's pin has no instance part in its name.
proc port_pin {pin} {
    expr {[string first / [get_full_name $pin]] < 0}
}

proc macro_pin {pin} {
    if {[port_pin $pin]} { return 0 }
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    expr {$cell ne "" && [get_name $cell] in [list $::env(STREAM_BUFFER) $::env(COEF_BUFFER)]}
}

proc clock_gate_pin {pin} {
    if {[port_pin $pin]} { return 0 }
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    expr {$cell ne "" && [get_property $cell is_clock_gate]}
}

# classes
# A path joins the first class that fits: a port at either end, the network group, an SRAM at either
# end, a clock gate's enable, both ends in one lane, and the rest of the core.
proc path_class {path_end} {
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    if {[port_pin $from] || [port_pin $to]} { return port }
    if {[$path_end path_group_name] eq "network"} { return network }
    if {[macro_pin $from]} { return sram_read }
    if {[macro_pin $to]} { return sram_input }
    if {[clock_gate_pin $to]} { return clock_gate }
    set from_name [get_full_name $from]
    set to_name [get_full_name $to]
    if {[regexp {^g_lane\[(\d)\]\.} $from_name -> a] && [regexp {^g_lane\[(\d)\]\.} $to_name -> b] && $a == $b} {
        return lane
    }
    return core
}

set stats {}
set total 0
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || [get_full_name $clock] ne "clk"} continue
    set start_clock [get_property $path_end startpoint_clock]
    if {$start_clock ne "" && [get_full_name $start_clock] ne "clk"} continue
    incr total
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    if {![dict exists $stats $class]} {
        dict set stats $class [list 0 0 1e9 ""]
    }
    lassign [dict get $stats $class] count failing worst example
    incr count
    if {$slack < 0} { incr failing }
    if {$slack < $worst} {
        set worst $slack
        set example "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
    dict set stats $class [list $count $failing $worst $example]
}

if {$total == 0} {
    item 0 "path classes $check $corner" "no clk path found"
} else {
    item 1 "path classes $check $corner" "$total clk endpoints in [dict size $stats] classes, $parasitics"
    foreach class {network lane sram_read sram_input clock_gate port core} {
        if {![dict exists $stats $class]} {
            puts [format "  %-11s no path" $class]
            continue
        }
        lassign [dict get $stats $class] count failing worst example
        puts [format "  %-11s %8.1f ps  %6d endpoints  %5d failing  %s" $class $worst $count $failing $example]
    }
}
puts "checks done $corner"
