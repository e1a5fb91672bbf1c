# Setup slack of the registers that each class of metal fix would touch
# (one session a corner, as scripts/read_layout.tcl takes it)

source scripts/read_layout.tcl

# register groups, as name patterns of string match
set groups {
    "lane 0 write-back word"        {g_lane\[0\].u_lane.writeback_word*}
    "lane 3 write-back word"        {g_lane\[3\].u_lane.writeback_word*}
    "lane 3 regeneration word"      {g_lane\[3\].u_lane.regen_word*}
    "register read (read_hold)"     {u_apb_bridge.read_hold*}
    "APB read data (prdata, pclk)"  {u_apb_bridge.prdata*}
    "interrupt status"              {u_sequencer.irq_status*}
    "interrupt to pclk (core_irq)"  {u_sequencer.core_irq*}
    "COMBINE.shift"                 {u_sequencer.combine_shift*}
    "segment counter"               {u_sequencer.segment_count*}
    "saturation running count"      {u_sym_egress.sat_running*}
}

set registers [get_cells -quiet [all_registers -cells]]
set names [lmap cell $registers { get_full_name $cell }]
set missing {}
puts [format "%-32s %9s %10s  %s" group registers "slack ps" "worst endpoint"]
foreach {group pattern} $groups {
    set pins {}
    foreach name $names cell $registers {
        if {[string match $pattern $name]} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {![get_property $pin is_clock]} { lappend pins $pin }
            }
        }
    }
    if {![llength $pins]} {
        lappend missing "$group (no register)"
        continue
    }
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend missing "$group (no timed path)"
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts [format "%-32s %9d %10.1f  %s" $group [llength [lsort -unique [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]]] \
        $slack [get_full_name [get_property $end endpoint]]]
}
item [expr {![llength $missing]}] "fix room $corner" \
    [expr {[llength $missing] ? "not timed: [join $missing {, }]" : "every group timed, $parasitics"}]
puts "checks done $corner"
