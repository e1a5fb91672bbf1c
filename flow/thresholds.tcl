# Threshold recovery: each cell at the highest threshold that the paths through it allow
#
# A cell moves one step at a time, SLVT to LVT and LVT to RVT, in passes from the largest slack down.
# A pass moves every cell whose worst setup slack clears the margin by the pass's step, then takes the
# move back on each path that the margin no longer covers, and on each net that then breaks a slew or
# capacitance limit. The layouts of the three flavours differ only in their implant layers, so a move
# needs no new placement or routing. Clock network cells, clock gates and cells kept untouched stay.

proc raised_threshold {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

proc threshold_candidates {} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        set name [$master getName]
        if {[string match ICG* $name] || [string match TAP* $name] || [string match FILL* $name] ||
            [string match DECAP* $name]} continue
        set kept 0
        foreach pattern $::env(THRESHOLD_KEEP) {
            if {[string match $pattern $name]} { set kept 1 }
        }
        if {$kept} continue
        set raised [raised_threshold $name]
        if {$raised eq "" || [get_lib_cells -quiet */$raised] eq ""} continue
        set pins {}
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} {
                if {[$iterm isOutputSignal]} { set clock 1 }
                continue
            }
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
        if {$clock || ![llength $pins]} continue
        lappend candidates [list [$inst getName] $raised $pins]
    }
    return $candidates
}

# A register's own setup time changes with its threshold, so its data pins count as well as its outputs.
proc cell_slack {pins} {
    set worst ""
    foreach name $pins {
        set slack [get_property [get_pins $name] slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc swap_cell {name master} {
    set cell [get_cells $name]
    replace_cell $cell $master
    if {[get_property $cell ref_name] ne $master} {
        error "thresholds: $name did not become $master"
    }
}

# Nets that break a slew or capacitance limit, by their drivers' instance names
proc electrical_drivers {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set drivers {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_property $driver instance]]
            if {$inst ne "NULL"} { lappend drivers [$inst getName] }
        }
    }
    close $channel
    return [lsort -unique $drivers]
}

# Cells on the worst path to each endpoint under the margin, in path order, each once
proc cells_under_margin {margin} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            if {$inst ne "NULL"} { dict set cells [$inst getName] $inst }
        }
    }
    return [dict values $cells]
}

# Paths that later repairs pushed under the margin get their RVT cells back at LVT, round by round.
proc lower_thresholds {margin report_file} {
    set report [open $report_file a]
    set lowered 0
    for {set round 0} {$round < 20} {incr round} {
        set changed 0
        foreach inst [cells_under_margin $margin] {
            if {[$inst isDoNotTouch]} continue
            set name [[$inst getMaster] getName]
            if {[lsearch -exact $::env(HOLD_DELAY_CELLS) $name] >= 0} continue
            if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} continue
            swap_cell [$inst getName] ${base}_ASAP7_75t_L
            incr changed
        }
        incr lowered $changed
        if {!$changed} break
    }
    puts $report [format "lowered %d cells from RVT to LVT on paths under %s ps; setup %.1f ps, hold %.1f ps" \
        $lowered $margin [worst_slack -max] [worst_slack -min]]
    close $report
}

proc raise_thresholds {margin steps report_file} {
    set report [open $report_file w]
    puts $report [format "start  setup %.1f ps, hold %.1f ps, margin %s ps" [worst_slack -max] [worst_slack -min] $margin]
    set taken_back [dict create]
    set total 0

    foreach step $steps {
        set moved [dict create]
        foreach candidate [threshold_candidates] {
            lassign $candidate name raised pins
            if {[dict exists $taken_back $name] && [dict get $taken_back $name] >= 2} continue
            set slack [cell_slack $pins]
            if {$slack eq "" || $slack < $margin + $step} continue
            dict set moved $name [get_property [get_cells $name] ref_name]
            swap_cell $name $raised
        }
        set count [dict size $moved]

        # moves taken back on the paths that now miss the margin
        set rounds 0
        set back 0
        while {$rounds < 40} {
            incr rounds
            set reverted 0
            foreach inst [cells_under_margin $margin] {
                set name [$inst getName]
                if {![dict exists $moved $name]} continue
                swap_cell $name [dict get $moved $name]
                dict unset moved $name
                dict incr taken_back $name
                incr reverted
            }
            incr back $reverted
            if {!$reverted} break
        }

        # and on the nets that break a limit
        foreach name [electrical_drivers $report_file.electrical] {
            if {![dict exists $moved $name]} continue
            swap_cell $name [dict get $moved $name]
            dict unset moved $name
            dict incr taken_back $name
            incr back
        }
        incr total [dict size $moved]
        puts $report [format "step %4s ps  moved %6d  taken back %6d  kept %6d  setup %.1f ps" $step $count $back \
            [dict size $moved] [worst_slack -max]]
        flush $report
    }

    set after [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr after [[$inst getMaster] getName]
    }
    set flavours {}
    foreach flavour {SL L R} {
        set cells 0
        dict for {master count} $after {
            if {[string match *_ASAP7_75t_$flavour $master] && ![string match FILL* $master] &&
                ![string match DECAP* $master] && ![string match TAP* $master]} { incr cells $count }
        }
        lappend flavours "$flavour $cells"
    }
    puts $report [format "end    setup %.1f ps, hold %.1f ps, %d moves kept; cells by threshold: %s" \
        [worst_slack -max] [worst_slack -min] $total [join $flavours ", "]]
    close $report
    if {[worst_slack -max] < $margin} {
        puts "thresholds: setup [worst_slack -max] ps is under the margin of $margin ps, from paths that no move touched"
    }
}
