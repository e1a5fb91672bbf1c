# scan_en tree against its budget in the shift mode, at one corner

source scripts/read_layout.tcl

# scan_en as data
# The shift mode holds scan_en at 1, so its tree is never timed there. Here the case analysis is
# lifted, and the port gets the west edge's 4.5 ns budget against each shift clock at its mean
# arrival, as the scan inputs have it. The tester drives scan_en with both clocks, so the budget
# against one clock does not bound the flops of the other.
set budget_ps 4500
if {[info exists ::env(CHECK_SCAN_EN_BUDGET)]} {
    set budget_ps $::env(CHECK_SCAN_EN_BUDGET)
}
set scan_en [get_ports scan_en]
unset_case_analysis $scan_en
foreach edge [list $::core_edge $::apb_edge] {
    set_input_delay {*}$edge -max $budget_ps $scan_en -add_delay
    set_input_delay {*}$edge -min 0 $scan_en -add_delay
}
set_false_path -from [get_clocks clk] -through $scan_en -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through $scan_en -to [get_clocks clk]

# loads
# Every scan flop's SE and every clock gate's test enable must be reached and checked. The spare cells'
# are tied low until a fix joins them to the tree (specification, section Spare cells and metal changes).
set loads {}
set spares 0
foreach pin [get_pins -hierarchical */SE] {
    if {[get_property $pin direction] ne "input"} continue
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        incr spares
        continue
    }
    lappend loads $pin
}
set unchecked 0
set latest 0.0
set latest_pin ""
set slowest 0.0
set slowest_pin ""
foreach pin $loads {
    set path_end [lindex [find_timing_paths -from $scan_en -to $pin -path_delay max] 0]
    if {$path_end eq ""} {
        incr unchecked
        continue
    }
    set start [[$path_end path] start_path]
    set arrival [expr {([$path_end data_arrival_time] - [$start arrival]) * 1e12}]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
}
item [expr {[llength $loads] > 0 && $unchecked == 0}] "scan_en loads $corner" \
    "[llength $loads] SE pins, $unchecked without a timed path from scan_en, $spares of spare cells left out"

# slack
set setup [lindex [find_timing_paths -from $scan_en -path_delay max] 0]
set hold [lindex [find_timing_paths -from $scan_en -path_delay min] 0]
if {$setup eq "" || $hold eq ""} {
    item 0 "scan_en slack $corner" "no timed path from scan_en"
} else {
    set setup_slack [get_property $setup slack]
    set hold_slack [get_property $hold slack]
    item [expr {$setup_slack >= 0 && $hold_slack >= 0}] "scan_en slack $corner" [format \
        "setup %.1f ps at %s, hold %.1f ps at %s, with %.1f ns input budget" \
        $setup_slack [get_full_name [get_property $setup endpoint]] \
        $hold_slack [get_full_name [get_property $hold endpoint]] [expr {$budget_ps / 1000.0}]]
}
puts [format "scan_en tree $corner: latest arrival %.1f ps after the port at %s, slowest transition %.1f ps at %s" \
    $latest $latest_pin $slowest $slowest_pin]

puts "checks done $corner"
