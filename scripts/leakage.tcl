# Leakage at SS of a layout database with the workload's activity
# (STAGE_IN, SPEF_SLOW, SDC_FILE, ACTIVITY_FILE, REPORT_DIR, PLATFORM_DIR, SLOW_LIBS)

source [file join [file dirname [info script]] power_inputs.tcl]
require_inputs leakage {STAGE_IN SPEF_SLOW SDC_FILE ACTIVITY_FILE REPORT_DIR PLATFORM_DIR SLOW_LIBS} \
    {STAGE_IN SPEF_SLOW SDC_FILE ACTIVITY_FILE}
read_power_libraries leakage SS

# database and parasitics
read_db $::env(STAGE_IN)
read_spef $::env(SPEF_SLOW)

# constraints
# Behind the tree the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# activity
# The activity file sets each pin through the timer's inner setters, with densities per second. Where
# the session lacks them, they are made here from set_power_activity, whose densities go per ns.
set_cmd_units -time ns
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins [list $pin] -density [expr {$density * 1e-9}] -duty $duty
    }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports [list $port] -density [expr {$density * 1e-9}] -duty $duty
    }
}
namespace eval ::so {}
source $::env(ACTIVITY_FILE)

# An activity file of another netlist leaves most of its pins unmatched, and the cells at their
# default state. The output ports and clock ports are the only entries that may stay unused.
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {user\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
}
set entries [array size ::so::activity]
if {$annotated < 0.99 * $entries} {
    error "leakage: only $annotated of the $entries pins in $::env(ACTIVITY_FILE) were found in the design"
}

# leakage per instance
# Taps, fillers and decaps have no Liberty and no leakage. Any other cell without one stops the run,
# since its leakage would be missing from the totals.
set table [open $::env(REPORT_DIR)/leakage_ss_instances.tsv w]
puts $table "instance\tcell\tvt\tleakage_w"
set totals [dict create total 0.0 cells 0.0 sram 0.0 LVT 0.0 SLVT 0.0 RVT 0.0]
set counts [dict create total 0 cells 0 sram 0 LVT 0 SLVT 0 RVT 0]
set missing {}
set block [ord::get_db_block]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    }
    if {[$inst liberty_cell] eq "NULL"} {
        lappend missing $cell
        continue
    }
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $cell -> flavour]} {
        set vt [dict get {L LVT SL SLVT R RVT} $flavour]
        set keys [list total cells $vt]
    } elseif {[[[$block findInst [string map {\\ {}} [get_full_name $inst]]] getMaster] isBlock]} {
        set vt SRAM
        set keys {total sram}
    } else {
        error "leakage: $cell ([get_full_name $inst]) is neither a kit cell nor a macro"
    }
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t$cell\t$vt\t$leakage"
    foreach key $keys {
        dict set totals $key [expr {[dict get $totals $key] + $leakage}]
        dict incr counts $key
    }
}
close $table
if {[llength $missing]} {
    error "leakage: no Liberty for [lsort -unique $missing]"
}

# summary
set summary [open $::env(REPORT_DIR)/leakage_ss.tsv w]
puts $summary "part\tinstances\tleakage_mw"
foreach {key label} {total total cells "standard cells" sram "SRAM models" LVT LVT SLVT SLVT RVT RVT} {
    set line [format "%s\t%d\t%.6f" $label [dict get $counts $key] [expr {[dict get $totals $key] * 1e3}]]
    puts $summary $line
    puts "leakage SS: $line"
}
close $summary
