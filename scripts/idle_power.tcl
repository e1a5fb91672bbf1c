# Power at TT of a layout database with the activity of an idle simulation
# (IDLE_DB, IDLE_SPEF, IDLE_VCD, IDLE_SCOPE, SDC_FILE, PLATFORM_DIR, SLOW_LIBS, REPORT_DIR, and IDLE_MACRO_MW)

source [file join [file dirname [info script]] power_inputs.tcl]
require_inputs "idle power" {IDLE_DB IDLE_SPEF IDLE_VCD IDLE_SCOPE SDC_FILE PLATFORM_DIR SLOW_LIBS REPORT_DIR} \
    {IDLE_DB IDLE_SPEF IDLE_VCD SDC_FILE}
suppress_message STA 1212
read_power_libraries "idle power" TT

# database and parasitics
# The kit has one set of wire values, so the slow extraction is also the typical one.
read_db $::env(IDLE_DB)
read_spef $::env(IDLE_SPEF)

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# activity
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)

# Pins are counted as sign-off counts them: every signal pin on a net, of every cell with a Liberty view.
# The pins of the free-running clock trees take their activity from the clock definitions whatever the
# file says, so they count as not annotated (about 1% here).
set pins 0
set annotated 0
set left [open $::env(REPORT_DIR)/idle_unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "vcd"} {
            incr annotated
        } else {
            puts $left [get_full_name $pin]
        }
    }
}
close $left
if {$pins == 0} {
    error "idle power: no cell pins in $::env(IDLE_DB)"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "idle power: %d of %d cell pins annotated from the activity file (%.2f%%)" $annotated $pins $share]
if {$share < 95.0} {
    error [format "idle power: only %.2f%% of the cell pins have an activity from %s, at least 95%% needed" \
        $share $::env(IDLE_VCD)]
}

# groups
# Registers are the timer's registers. A cell whose output carries a clock belongs to the clock network,
# which takes the clock gates and the tree's buffers and inverters.
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
set block [ord::get_db_block]
set groups {total logic clock register combinational macro}
foreach group $groups {
    foreach part {internal switching leakage total} {
        dict set power $group $part 0.0
    }
    dict set count $group 0
}
set table [open $::env(REPORT_DIR)/idle_instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set group combinational
    if {[[[$block findInst [string map {\\ {}} $name]] getMaster] isBlock]} {
        set group macro
    } else {
        foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
            if {[llength [get_property $pin clocks]]} {
                set group clock
                break
            }
        }
        if {$group ne "clock" && [dict exists $registers $name]} {
            set group register
        }
    }
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} $name] $cell $group {*}$values] \t]
    set keys [list total $group]
    if {$group ne "macro"} {
        lappend keys logic
    }
    foreach key $keys {
        foreach part {internal switching leakage total} value $values {
            dict set power $key $part [expr {[dict get $power $key $part] + $value}]
        }
        dict incr count $key
    }
}
close $table

# Sign-off adds a fixed power to each SRAM instance on top of its Liberty view (IDLE_MACRO_MW, pairs of
# macro name and mW). It is not logic power.
set macro_fixed 0.0
if {[info exists ::env(IDLE_MACRO_MW)]} {
    foreach {macro mw} $::env(IDLE_MACRO_MW) {
        set instances [llength [get_cells -quiet -filter "ref_name == $macro" *]]
        if {$instances == 0} {
            error "idle power: IDLE_MACRO_MW names $macro, which has no instance"
        }
        set macro_fixed [expr {$macro_fixed + $instances * $mw}]
    }
}

# summary
report_power -digits 4 > $::env(REPORT_DIR)/idle_report_power.rpt
set summary [open $::env(REPORT_DIR)/idle_power.tsv w]
puts $summary "group\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach group $groups {
    set line [list $group [dict get $count $group]]
    foreach part {internal switching leakage total} {
        lappend line [format %.4f [expr {[dict get $power $group $part] * 1e3}]]
    }
    puts $summary [join $line \t]
    puts "idle power: [join $line \t]"
}
set total_mw [expr {[dict get $power total total] * 1e3 + $macro_fixed}]
puts $summary [join [list "macro fixed" "" "" "" "" [format %.4f $macro_fixed]] \t]
puts $summary [join [list "total with macro fixed" "" "" "" "" [format %.4f $total_mw]] \t]
close $summary
puts [format "idle power: macro fixed %.4f mW, total with it %.4f mW" $macro_fixed $total_mw]
puts [format "idle power: logic %.4f mW (clock %.4f, registers %.4f, combinational %.4f)" \
    [expr {[dict get $power logic total] * 1e3}] [expr {[dict get $power clock total] * 1e3}] \
    [expr {[dict get $power register total] * 1e3}] [expr {[dict get $power combinational total] * 1e3}]]
