# Spread of the core clock's arrival over its registers and the macros' clock pins, at one corner

source scripts/read_layout.tcl
source flow/clock_derates.tcl

set limit_ps $::env(CLOCK_SKEW_LIMIT)

# sinks
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] register
}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] macro
        }
    }
}

# arrivals
# Each edge is taken without its own derate, and the spread runs from the earliest early edge to the
# latest late edge.
set derates [clock_tree_derates]
puts [format "clock tree derates: early %g, late %g" [dict get $derates early] [dict get $derates late]]
set arrivals {}
set unclocked {}
dict for {name kind} $sinks {
    set edges [derate_free_arrival [get_pins $name] clk $derates]
    if {![llength $edges]} {
        lappend unclocked $name
        continue
    }
    lappend arrivals [list {*}$edges $name $kind]
}

set registers [dict size [dict filter $sinks value register]]
set macro_pins [dict size [dict filter $sinks value macro]]
if {$registers == 0} {
    item 0 "clock skew $corner" "no register is clocked by clk"
} elseif {$macro_pins == 0 || $macro_pins < $macro_count} {
    item 0 "clock skew $corner" "$macro_pins clock pins on $macro_count macros"
} elseif {[llength $unclocked]} {
    item 0 "clock skew $corner" "[llength $unclocked] clock pins without a clk arrival, first [lindex $unclocked 0]"
} else {
    lassign [lindex [lsort -real -index 0 $arrivals] 0] earliest - earliest_pin
    lassign [lindex [lsort -real -index 1 $arrivals] end] - latest latest_pin
    set macro_early {}
    set macro_late {}
    foreach entry $arrivals {
        lassign $entry early late - kind
        if {$kind ne "macro"} continue
        lappend macro_early $early
        lappend macro_late $late
    }
    set spread [expr {$latest - $earliest}]
    item [expr {$spread <= $limit_ps}] "clock skew $corner" [format \
        "%.1f ps over %d register and %d macro clock pins (%.1f ps at %s to %.1f ps at %s, macros %.1f to %.1f ps), %s, limit %.0f ps" \
        $spread $registers $macro_pins $earliest $earliest_pin $latest $latest_pin \
        [tcl::mathfunc::min {*}$macro_early] [tcl::mathfunc::max {*}$macro_late] $parasitics $limit_ps]
}

puts "checks done $corner"
