# Hold paths as the repair sees them, and where its buffers went (read by scripts/hold_classes.py)

# paths under the margin
# One path for each endpoint, with the clock paths written out, so that skew, pessimism removal and
# the library's hold time can be read for each.
proc hold_paths {file margin} {
    set out [open $file w]
    close $out
    foreach scene {fast shift_fast} {
        report_checks -path_delay min -scenes $scene -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1 -format full_clock_expanded -digits 2 >> $file
    }
}

# hold buffers
# One line for each buffer that the repair inserted, with the start and end of the worst hold path
# through it at FF in either mode.
proc pin_owner {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc hold_buffers {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} continue
        set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min \
            -scenes {fast shift_fast}] 0]
        if {$path_end eq ""} {
            puts $out [join [list $name [[$inst getMaster] getName] - -] "\t"]
            continue
        }
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        puts $out [join [list $name [[$inst getMaster] getName] \
            "[get_full_name $start] ([pin_owner $start])" "[get_full_name $end] ([pin_owner $end])"] "\t"]
    }
    close $out
}
