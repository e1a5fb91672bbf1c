# Hand-off views read back as the SoC reads them, at one corner (VIEW_CORNER), as the netlist or as
# the Liberty model (READ_AS) of one mode (VIEW_MODE)

set corner $::env(VIEW_CORNER)
set read_as $::env(READ_AS)
set views $::env(VIEWS_DIR)
set work $::env(READ_DIR)
set top $::env(TOP)
set_thread_count $::env(PNR_THREADS)

# The model may differ from the netlist by this much (ps) in clock latency and clock-to-output time.
set tolerance 10.0
# It may be more optimistic in setup or hold by no more than the margin that the integration notes
# ask the SoC to keep for the views.
set optimism 5.0

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc view {name} {
    set path $::views/$name
    if {![file isfile $path] || [file size $path] == 0} {
        fail "view $path is missing or empty"
    }
    return $path
}

proc table {name header rows} {
    set file [open $::work/$name w]
    puts $file [join $header \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

proc read_table {name} {
    if {![file isfile $::work/$name]} {
        fail "$::work/$name is missing: the netlist is read before the model"
    }
    set file [open $::work/$name]
    set rows [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    return [lmap row $rows { split $row \t }]
}

# The model's constraints leave out the port drive, which the SoC's constraints give.
proc drive {sdc} {
    set file [open $sdc]
    set lines [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $file]]
    close $file
    if {![llength $lines]} {
        fail "[file tail $sdc] sets no port drive"
    }
    return $lines
}

# Tables keep three decimals, so that a comparison is not decided by rounding.
proc ps {value} {
    expr {$value eq "" ? "-" : [format %.3f $value]}
}

# interface groups
# The scan ports carry paths in the shift mode only.
set groups {
    north_inputs  from {s_smp_tdata[*] s_smp_tvalid s_smp_tlast s_coef_tdata[*] s_coef_tvalid s_coef_tlast}
    north_outputs to   {s_smp_tready s_coef_tready}
    south_input   from {m_sym_tready}
    south_outputs to   {m_sym_tdata[*] m_sym_tuser[*] m_sym_tvalid m_sym_tlast}
    apb_inputs    from {paddr[*] psel penable pwrite pwdata[*]}
    apb_outputs   to   {prdata[*] pready pslverr irq}
    scan_inputs   from {scan_in[*]}
    scan_outputs  to   {scan_out[*]}
}

# scan groups
# scan_en carries a budget from each clock's reference register, and the paths that it launches on
# one clock into the other's registers are false, so it is timed launched and captured on one clock.
set scan_groups {
    scan_in_clk   from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    scan_in_pclk  from {scan_in[7]}
    scan_out_clk  to   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_out_pclk to   {scan_out[7]}
    scan_en_clk   clk  {scan_en}
    scan_en_pclk  pclk {scan_en}
}

# Worst slack of a group and, at outputs, the clock-to-output time: the latest data arrival for setup
# and the earliest for hold. The arrival at the port of worst slack would not do. The netlist credits
# each port with its own clock reconvergence pessimism against the reference register and the model
# can't, so the two views may find their worst slack at different ports.
proc group_timing {scene direction patterns side} {
    if {$direction eq "to"} {
        set ports [get_ports $patterns]
        set ends [find_timing_paths -to $ports -path_delay $side -scenes $scene \
            -group_path_count [llength $ports] -endpoint_path_count 1]
    } elseif {$direction eq "from"} {
        set ends [find_timing_paths -from [get_ports $patterns] -path_delay $side -scenes $scene \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set clock [get_clocks $direction]
        set ends [find_timing_paths -from $clock -through [get_ports $patterns] -to $clock -path_delay $side \
            -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        return {- -}
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    if {$direction ne "to"} {
        return [list [ps $slack] -]
    }
    set arrivals [lmap end $ends { get_property $end arrival }]
    set arrival [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
    return [list [ps $slack] [ps $arrival]]
}

proc interface_timing {scene groups} {
    set rows {}
    foreach {group direction patterns} $groups {
        set setup [group_timing $scene $direction $patterns max]
        set hold [group_timing $scene $direction $patterns min]
        if {([lindex $setup 0] eq "-") != ([lindex $hold 0] eq "-")} {
            fail "$scene $group is timed for one of setup and hold only"
        }
        lappend rows [list $scene $group {*}$setup {*}$hold]
    }
    return $rows
}

set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set timing_header {scene group setup_slack setup_arrival hold_slack hold_arrival}
set latency_header {clock shortest mean longest}

if {$read_as eq "netlist"} {
    # netlist with parasitics, both modes, and the shift mode as its model is written
    read_verilog [view $top.v]
    link_design $top

    # A name in the SDC that matches nothing is only a warning to the timer, so each pattern of a
    # query is tried alone while the constraints are read.
    set unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query watched_$query
        proc $query {args} [format {
            foreach pattern [lindex $args end] {
                if {![llength [watched_%1$s -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::unmatched "%1$s $pattern"
                }
            }
            watched_%1$s {*}$args
        } $query]
    }
    read_sdc -mode func [view ${top}_func.sdc]
    read_sdc -mode shift [view ${top}_shift.sdc]
    read_sdc -mode shift_model [view ${top}_shift_model.sdc]
    set_mode shift_model
    foreach line [drive [view ${top}_shift.sdc]] {
        eval $line
    }
    foreach query $queries {
        rename $query {}
        rename watched_$query $query
    }
    if {[llength $unmatched]} {
        fail "the SDC names what the netlist lacks: [join $unmatched {; }]"
    }
    define_scene func -mode func -liberty $libs
    define_scene shift -mode shift -liberty $libs
    define_scene shift_model -mode shift_model -liberty $libs
    read_spef [view ${top}_$corner.spef]

    # Every driver with a load must have its parasitics from the SPEF. Drivers left open (the adders'
    # spare outputs, unused macro outputs) have none and are only counted.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no count of annotated drivers"
    }
    set open_drivers 0
    foreach name [lrange [split $annotation \n] 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net]]} {
            incr open_drivers
            continue
        }
        fail "$name drives a load but has no parasitics in ${top}_$corner.spef"
    }
    puts "parasitics: $unannotated drivers without parasitics, $open_drivers of them open, $partial partly annotated"
    if {$partial > 0} {
        fail "$partial drivers partly annotated by ${top}_$corner.spef"
    }

    # tree derates
    # The derates are taken from the timer's own copy of the func constraints. Those on named cells
    # are left out, since they name only the macros, which no clock tree passes through.
    set_mode func
    write_sdc -digits 6 $work/netlist_${corner}_func.sdc
    set_mode shift_model
    set file [open $work/netlist_${corner}_func.sdc]
    set derate {early {} late {}}
    foreach line [regexp -all -inline -line {^set_timing_derate\s[^\[]*$} [read $file]] {
        if {"-data" in $line || "-cell_check" in $line} continue
        foreach side {early late} {
            if {"-$side" in $line} {
                dict lappend derate $side [lindex $line end]
            }
        }
    }
    close $file
    dict for {side factors} $derate {
        set factors [lsort -unique -real $factors]
        if {[llength $factors] > 1} {
            fail "the clock trees have $side derates of [join $factors {, }], which no one factor removes"
        }
        dict set derate $side [expr {[llength $factors] ? [lindex $factors 0] : 1.0}]
    }
    puts "clock tree derates: early [dict get $derate early], late [dict get $derate late]"

    # Clock latency of the registers, with the derates removed as in the model's tree paths. The
    # shortest is taken from the early arrivals and the longest from the late ones. A midway between
    # the two would not do, because the clock pins' capacitance ranges also part early from late.
    set rows {}
    foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
        set earliest {}
        set latest {}
        set middle {}
        foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            with_output_to_variable text [list report_arrival -scene func -digits 4 $pin]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                set early [expr {$early / [dict get $derate early]}]
                set late [expr {$late / [dict get $derate late]}]
                lappend earliest $early
                lappend latest $late
                lappend middle [expr {($early + $late) / 2}]
            }
        }
        if {![llength $middle]} {
            fail "$clock reaches no register"
        }
        lappend rows [list $clock [ps [tcl::mathfunc::min {*}$earliest]] \
            [ps [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]] [ps [tcl::mathfunc::max {*}$latest]]]
    }
    table netlist_${corner}_latency.tsv $latency_header $rows

    # Early and late arrival of each reference register that a budget counts from, in each mode, as
    # the timer sees it. The empty top starts its budgets there, so that a port sees the same arrival
    # in both views.
    set rows {}
    foreach {scene sdc} [list func ${top}_func.sdc shift ${top}_shift.sdc shift_model ${top}_shift_model.sdc] {
        set file [open [view $sdc]]
        set text [read $file]
        close $file
        set references [regexp -all -inline {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $text]
        if {![llength $references]} {
            fail "$sdc names no reference register"
        }
        foreach {- clock pin} $references {
            with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                fail "no arrival of $clock at $pin in $scene"
            }
            lappend rows [list $scene $pin [ps $early] [ps $late]]
        }
    }
    table netlist_${corner}_reference.tsv {scene pin early late} $rows

    table netlist_$corner.tsv $timing_header [concat [interface_timing func $groups] \
        [interface_timing shift $groups] [interface_timing shift_model $scan_groups]]
    exit
}

# empty top around the Liberty model
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
    fail "VIEW_MODE must be func or shift, not '$mode'"
}
set model [view ${top}_${mode}_$corner.lib]
read_liberty $model
read_lef [view $top.lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$top.lef holds no $top"
}

# abstract LEF
# North and south pins lie in the middle spans of their edges on the vertical pin layer, the west
# pins on the horizontal one. The supplies are on M9 only.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set sides {
    north {s_smp_* s_coef_*}
    south {m_sym_*}
    west  {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq scan_*}
}
set span [dict create north $::env(NORTH_PIN_SPAN) south $::env(SOUTH_PIN_SPAN) west $height]
set layer [dict create north $::env(PIN_LAYER_VER) south $::env(PIN_LAYER_VER) west $::env(PIN_LAYER_HOR)]
set counts {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    set layers [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "M9"} {
            fail "supply pin $name is on [join $layers {, }], not on M9 only"
        }
        dict incr counts supply
        continue
    }
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        fail "pin $name belongs to no edge"
    }
    if {$layers ne [dict get $layer $side]} {
        fail "pin $name is on [join $layers {, }], not on [dict get $layer $side]"
    }
    foreach box $shapes {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set at [dict get {north 0 south 0 west 1} $side]
        set along [lindex [list $x $y] $at]
        set across [lindex [list $y $x] $at]
        set edge_at [dict get [dict create north $height south 0.0 west 0.0] $side]
        set middle [expr {$at ? $height / 2 : $width / 2}]
        if {abs($across - $edge_at) > 0.1 || abs($along - $middle) > [dict get $span $side] / 2.0} {
            fail "pin $name at ($x, $y) is off its place on the $side edge"
        }
    }
    dict incr counts $side
}
puts "pins: [join [lmap {side count} $counts { set side "$count $side" }] {, }]"
if {![dict exists $counts supply] || [dict get $counts supply] != 2} {
    fail "the LEF has not both supply pins"
}

# The block routes its whole core on M1 to M7, and its supply straps on M8, so those layers must be
# closed to the SoC's wires everywhere more than 5 um inside the outline (sampled every 0.5 um). M9
# belongs to the SoC between the supply pins and carries no obstruction.
set closed {}
foreach obstruction [$master getObstructions] {
    dict lappend closed [[$obstruction getTechLayer] getName] \
        [lmap value [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] {
            expr {$value / double($dbu)}
        }]
}
if {[dict exists $closed M9]} {
    fail "the LEF has [llength [dict get $closed M9]] obstructions on M9"
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {![dict exists $closed $name]} {
        fail "the LEF has no obstruction on $name"
    }
    set open 0
    set samples 0
    for {set y 5.0} {$y <= $height - 5.0} {set y [expr {$y + 0.5}]} {
        set row [lsort -real -decreasing -index 2 [lmap box [dict get $closed $name] {
            lassign $box x1 y1 x2 y2
            if {$y < $y1 || $y > $y2} continue
            list $x1 $x2 [expr {$x2 - $x1}]
        }]]
        for {set x 5.0} {$x <= $width - 5.0} {set x [expr {$x + 0.5}]} {
            incr samples
            set inside 0
            foreach stretch $row {
                if {$x >= [lindex $stretch 0] && $x <= [lindex $stretch 1]} {
                    set inside 1
                    break
                }
            }
            incr open [expr {!$inside}]
        }
    }
    puts "obstruction $name: $open of $samples points open"
    if {$open} {
        fail "$name is open at $open of $samples points inside the block"
    }
}

# top netlist
set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    if {[dict exists $buses $name]} {
        set index [tcl::mathfunc::max $index [lindex [dict get $buses $name] 1]]
    }
    dict set buses $name [list [string tolower [$mterm getIoType]] $index]
}
set netlist [open $work/top.v w]
puts $netlist "module ${top}_top ("
puts $netlist [join [lmap name [dict keys $buses] { set name "    $name" }] ",\n"]
puts $netlist ");"
dict for {name entry} $buses {
    lassign $entry direction index
    puts $netlist "    $direction [expr {$index < 0 ? {} : "\[$index:0\] "}]$name;"
}
puts $netlist "    $top u_block ("
puts $netlist [join [lmap name [dict keys $buses] { set name "        .$name\($name\)" }] ",\n"]
puts $netlist "    );"
puts $netlist "endmodule"
close $netlist
read_verilog $work/top.v
link_design ${top}_top

# The top takes the clocks, case analysis, load, derates and port budgets that the model was written
# with, and the drive of the hand-off SDC, as the SoC's constraints would. Derates on named cells are
# left out, since the model holds none.
set constraints {}
proc record {command args} {
    lappend ::constraints [list $command {*}$args]
}
set reader [interp create]
foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                 set_propagated_clock set_timing_derate set_input_delay set_output_delay} {
    $reader alias $command record $command
}
foreach command {set_max_delay set_false_path group_path} {
    $reader alias $command list
}
foreach kind {ports clocks pins cells lib_cells} {
    $reader eval [list proc get_$kind {args} "list @get_$kind \$args"]
}
$reader eval {
    proc all_inputs {} { list @all_inputs {} }
    proc all_clocks {} { list @all_clocks {} }
}
if {[catch {$reader eval [list source [view ${top}_${mode}_model.sdc]]} message]} {
    fail "the top can't carry ${top}_${mode}_model.sdc: $message"
}
foreach line [drive [view ${top}_$mode.sdc]] {
    $reader eval $line
}
interp delete $reader

proc objects {word} {
    if {[llength $word] == 2 && [string match @* [lindex $word 0]]} {
        return [[string range [lindex $word 0] 1 end] {*}[lindex $word 1]]
    }
    return $word
}

proc constrain {constraint} {
    set words [lassign $constraint command]
    $command {*}[lmap word $words { objects $word }]
}

set_mode $mode
set budgets {}
set derates {}
foreach constraint $constraints {
    set command [lindex $constraint 0]
    if {$command in {set_input_delay set_output_delay}} {
        lappend budgets $constraint
    } elseif {$command eq "set_timing_derate"} {
        if {[string is double [lindex $constraint end]]} {
            lappend derates $constraint
        }
    } else {
        constrain $constraint
    }
}

# A budget that counts from a register inside the block counts, in the empty top, from that
# register's arrival in the netlist, since the model has no register to name. The block's timer takes
# the register's late arrival for an input's setup and its early one for hold (the reverse at
# outputs), and so does the top, so that each port sees the same arrival in both views and the
# comparison measures the model alone.
set netlist_scene [dict get {func func shift shift_model} $mode]
set reference {}
foreach row [read_table netlist_${corner}_reference.tsv] {
    lassign $row scene pin early late
    if {$scene eq $netlist_scene} {
        dict set reference $pin [dict create early $early late $late]
    }
}
set tree {}
set rows {}
foreach clock [lsort -unique [lmap constraint $budgets {
    set words [lrange $constraint 1 end]
    if {[lsearch -exact $words -reference_pin] < 0} continue
    lindex $words [lsearch -exact $words -clock]+1
}]] {
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> shortest longest]} {
        fail "the model gives no latency of $clock"
    }
    dict set tree $clock [list $shortest $longest]
    lappend rows [list $clock [ps $shortest] [ps [expr {($shortest + $longest) / 2}]] [ps $longest]]
}
table model_${mode}_${corner}_latency.tsv $latency_header $rows

foreach constraint $derates {
    constrain $constraint
}
set budget_clocks {}
foreach constraint $budgets {
    set words [lassign $constraint command]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        set pin [lindex [lindex $words $at+1] 1 0]
        if {![dict exists $reference $pin]} {
            fail "the netlist gives no arrival at $pin in $netlist_scene"
        }
        set words [lreplace $words $at $at+1]
        dict set budget_clocks [lindex $words [lsearch -exact $words -clock]+1] 1
        set late [expr {"-min" ni $words}]
        set sign 1
        if {$command eq "set_output_delay"} {
            set late [expr {!$late}]
            set sign -1
        }
        set shift [expr {$sign * [dict get $reference $pin [expr {$late ? "late" : "early"}]]}]
        set at [lsearch -regexp $words {^-?[0-9.]+$}]
        lset words $at [expr {[lindex $words $at] + $shift}]
    }
    constrain [list $command {*}$words]
}
define_scene $mode -mode $mode -liberty [concat $libs $model]

if {$mode eq "func"} {
    set model_timing [interface_timing func $groups]
} else {
    set model_timing [interface_timing shift $scan_groups]
}
table model_${mode}_$corner.tsv $timing_header $model_timing

# model against netlist
# A miss that the project's pending list names (read_views/MODE_CORNER/GROUP/ITEM) is printed as
# open with its reason. A listed item that agrees, or that names no comparison, is a miss itself.
# READ_VIEWS_KEY gives another first part, so that each speed grade's views have rows of their own.
set key_head [expr {[info exists ::env(READ_VIEWS_KEY)] && $::env(READ_VIEWS_KEY) ne "" ? $::env(READ_VIEWS_KEY) : "read_views"}]
set pending {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "tb/pending"}]
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach row [split [read $file] \n] {
        set key [lindex $row 0]
        if {[string match "$key_head/${mode}_$corner/*" $key]} {
            dict set pending $key [string trim [string range $row [string length $key] end]]
        }
    }
    close $file
}
set seen {}
set misses {}
set lines [list [format "%-14s %-14s %9s %9s %9s" "$mode $corner" item model netlist difference]]
proc compare {group item model netlist bound} {
    set key "$::key_head/${::mode}_${::corner}/$group/[string map {{ } _} $item]"
    lappend ::seen $key
    set listed [dict exists $::pending $key]
    if {$model eq "-" && $netlist eq "-"} return
    if {$model eq "-" || $netlist eq "-"} {
        lappend ::misses "$group $item: timed in one view only"
        return
    }
    set difference [expr {$model - $netlist}]
    lappend ::lines [format "%-14s %-14s %9.1f %9.1f %+9.1f" $group $item $model $netlist $difference]
    if {($bound eq "both" && abs($difference) > $::tolerance) || ($bound eq "optimistic" && $difference > $::optimism)} {
        if {$listed} {
            lappend ::lines "OPEN $key: differs by [format %+.3f $difference] ps (pending: [dict get $::pending $key])"
        } else {
            lappend ::misses "$group $item differs by [format %+.3f $difference] ps"
        }
    } elseif {$listed} {
        lappend ::misses "$key is listed as pending but agrees ([format %+.3f $difference] ps)"
    }
}
foreach row [read_table netlist_${corner}_latency.tsv] {
    lassign $row clock shortest mean longest
    if {![dict exists $budget_clocks $clock]} {
        lappend misses "$clock: no budget counts from it in the model"
        continue
    }
    lassign [dict get $tree $clock] model_shortest model_longest
    compare $clock "shortest tree" $model_shortest $shortest both
    compare $clock "longest tree" $model_longest $longest both
}
# The shift model is held to the netlist under the constraints that it was written with.
set compared 0
foreach row [read_table netlist_$corner.tsv] {
    lassign $row scene group setup_slack setup_arrival hold_slack hold_arrival
    if {$scene ne $netlist_scene} continue
    set match [lsearch -inline -index 1 $model_timing $group]
    if {$match eq ""} {
        fail "$group is in the netlist's table but not in the model's"
    }
    lassign $match - - model_setup_slack model_setup_arrival model_hold_slack model_hold_arrival
    compare $group "setup slack" $model_setup_slack $setup_slack optimistic
    compare $group "hold slack" $model_hold_slack $hold_slack optimistic
    compare $group "late arrival" $model_setup_arrival $setup_arrival both
    compare $group "early arrival" $model_hold_arrival $hold_arrival both
    incr compared
}
if {$compared != [llength $model_timing]} {
    fail "the netlist's table has $compared groups of $netlist_scene, the model's [llength $model_timing]"
}
set file [open $work/compare_${mode}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
foreach key [dict keys $pending] {
    if {$key ni $seen} {
        lappend misses "$key is listed as pending but names no comparison"
    }
}
if {[llength $misses]} {
    fail "$mode model against netlist at $corner: [join $misses {; }]"
}
