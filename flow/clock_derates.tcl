# Clock arrivals without the derates

# The early and late derates of the clock trees, as a dict {early FACTOR late FACTOR}
# They are read from the timer's own copy of the constraints of the current mode. Data-only and check
# derates are skipped, and so are those on named cells, since they name only the macros, which no clock
# tree passes through.
proc clock_tree_derates {} {
    set channel [file tempfile path clock_derates.sdc]
    close $channel
    write_sdc -digits 6 $path
    set file [open $path]
    set text [read $file]
    close $file
    file delete $path

    set derates {early {} late {}}
    foreach line [regexp -all -inline -line {^set_timing_derate\s[^\[]*$} $text] {
        if {"-data" in $line || "-cell_check" in $line} continue
        foreach side {early late} {
            if {"-$side" in $line} {
                dict lappend derates $side [lindex $line end]
            }
        }
    }
    dict for {side factors} $derates {
        set factors [lsort -unique -real $factors]
        if {[llength $factors] > 1} {
            error "the clock trees have $side derates of [join $factors {, }], which no one factor removes"
        }
        dict set derates $side [expr {[llength $factors] ? [lindex $factors 0] : 1.0}]
    }
    return $derates
}

# Early and late rising arrival of a clock at a pin, each divided by its own derate; empty if the clock's
# rising edge does not reach the pin. The scene is named where a session has several. The arrivals are
# read at 12 digits, so the text adds no rounding of its own: they agree with the pins' arrival
# properties within 1e-6 ps, the timer's own precision.
proc derate_free_arrival {pin clock derates {scene ""}} {
    set options [list -digits 12]
    if {$scene ne ""} {
        lappend options -scene $scene
    }
    with_output_to_variable text [list report_arrival {*}$options $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    list [expr {$early / [dict get $derates early]}] [expr {$late / [dict get $derates late]}]
}
