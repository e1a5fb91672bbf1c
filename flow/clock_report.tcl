# Clock arrival report of the core clock at both corners (clock_report FILE)

source flow/clock_derates.tcl

# Each sink's early and late rising edge is taken without its own derate. A midway between the two would
# keep part of the derates, because the clock pins' capacitance ranges also part early from late. Minima
# and the lower ends of ranges come from the early edges, maxima, the skew and the upper ends from the
# late ones. The mean is that of each register's midpoint between its two. Registers are grouped by the
# clock gate above them, so an unbalanced branch shows by name.

proc clock_gate {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_clock_gate]}
}

proc clock_branch {net} {
    global branch_of
    if {[info exists branch_of($net)]} { return $branch_of($net) }
    set branch_of($net) root
    set branch root
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[clock_gate $inst]} {
            set branch [$inst getName]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set branch [clock_branch [$input getNet]]
                }
            }
        }
    }
    set branch_of($net) $branch
    return $branch
}

proc port_registers {} {
    set pins {}
    set inputs [get_ports -quiet {s_smp_* s_coef_* m_sym_tready}]
    set outputs [get_ports -quiet {s_smp_tready s_coef_tready m_sym_tdata* m_sym_tuser* m_sym_tvalid m_sym_tlast}]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set pins [get_full_name [get_property $path_end endpoint]] 1
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set pins [get_full_name [get_property $path_end startpoint]] 1
    }
    set clocks {}
    foreach name [dict keys $pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        if {$clock_pin ne ""} { dict set clocks [get_full_name $clock_pin] 1 }
    }
    return [dict keys $clocks]
}

proc clock_report {file} {
    set block [ord::get_db_block]
    set registers {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            if {[$master isBlock]} {
                if {![get_property $pin is_clock]} continue
            } elseif {![get_property $pin is_register_clock]} {
                continue
            }
            if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} continue
            if {[$master isBlock]} {
                lappend macros [list $pin [clock_branch [$iterm getNet]]]
            } else {
                lappend registers [list $pin [clock_branch [$iterm getNet]]]
            }
        }
    }
    set port_pins [port_registers]

    set out [open $file w]
    puts $out [format "core clock: %d registers, %d macro clock pins, %d port registers" \
        [llength $registers] [llength $macros] [llength $port_pins]]
    set derates [clock_tree_derates]
    puts $out [format "derates removed: early %g, late %g" [dict get $derates early] [dict get $derates late]]
    foreach scene {slow fast} {
        set arrival {}
        set groups {}
        foreach item [concat $registers $macros] {
            lassign $item pin branch
            set edges [derate_free_arrival $pin clk $derates $scene]
            if {![llength $edges]} continue
            dict set arrival [get_full_name $pin] $edges
            dict lappend groups $branch $edges
        }
        set early_times {}
        set late_times {}
        set middles {}
        foreach item $registers {
            set name [get_full_name [lindex $item 0]]
            if {![dict exists $arrival $name]} continue
            lassign [dict get $arrival $name] early late
            lappend early_times $early
            lappend late_times $late
            lappend middles [expr {($early + $late) / 2.0}]
        }
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        set all_early [lmap edges [dict values $arrival] { lindex $edges 0 }]
        set all_late [lmap edges [dict values $arrival] { lindex $edges 1 }]
        puts $out ""
        puts $out "corner $scene"
        puts $out [format "  registers     mean %.1f  min %.1f  max %.1f ps" $mean \
            [tcl::mathfunc::min {*}$early_times] [tcl::mathfunc::max {*}$late_times]]
        puts $out [format "  skew          %.1f ps over registers and macro clock pins" \
            [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]
        set worst 0.0
        set worst_pin ""
        foreach name $port_pins {
            if {![dict exists $arrival $name]} continue
            foreach time [dict get $arrival $name] {
                set offset [expr {$time - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin $name
                }
            }
        }
        puts $out [format "  port registers worst %+.1f ps from the mean (%s)" $worst $worst_pin]
        foreach item $macros {
            set name [get_full_name [lindex $item 0]]
            lassign [dict get $arrival $name] early late
            puts $out [format "  macro         %+6.1f .. %+6.1f ps  %s" \
                [expr {$early - $mean}] [expr {$late - $mean}] $name]
        }
        foreach branch [lsort [dict keys $groups]] {
            set edges [dict get $groups $branch]
            set early [tcl::mathfunc::min {*}[lmap pair $edges { lindex $pair 0 }]]
            set late [tcl::mathfunc::max {*}[lmap pair $edges { lindex $pair 1 }]]
            puts $out [format "  branch        %+6.1f .. %+6.1f ps  %5d sinks  %s" \
                [expr {$early - $mean}] [expr {$late - $mean}] [llength $edges] $branch]
        }
    }

    # clock pin slew, the worst over both corners
    set worst 0.0
    set worst_pin ""
    foreach item [concat $registers $macros] {
        set pin [lindex $item 0]
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $out ""
    puts $out [format "clock pin slew worst %.1f ps (%s)" $worst $worst_pin]
    close $out
}
