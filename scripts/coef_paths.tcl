# Coefficient buffer and s_coef_tready paths by name: setup at the slow corner, hold at the fast one

source scripts/read_layout.tcl

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]

proc worst_to {pins} {
    set worst ""
    foreach path_end [find_timing_paths -to $pins -path_delay $::path_delay -group_path_count 1000 \
                          -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
    }
    return $worst
}

proc report_worst {name pins} {
    if {![llength $pins]} {
        item 0 "$name $::check $::corner" "no such pin in the layout"
        return
    }
    set worst [worst_to $pins]
    if {$worst eq ""} {
        item 0 "$name $::check $::corner" "no timed path reaches [llength $pins] pins"
        return
    }
    set slack [get_property $worst slack]
    item [expr {$slack >= 0}] "$name $::check $::corner" [format "worst slack %.1f ps over %d pins, %s to %s, %s" \
        $slack [llength $pins] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] $::parasitics]
    puts [report_checks -to [get_property $worst endpoint] -path_delay $::path_delay -format full_clock_expanded \
        -fields {slew cap} -digits 1]
}

# each lane's register file: read address, read enable and, for the record, the write side
set files [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
if {[llength $files] != 4} {
    item 0 "register files" "[llength $files] register files in the layout, not 4"
}
foreach file $files {
    set name [get_full_name $file]
    regexp {g_lane\[(\d)\]} $name -> lane
    report_worst "lane $lane read address" [get_pins -quiet $name/raddr_in*]
    report_worst "lane $lane read enable" [get_pins -quiet $name/ren_in]
    report_worst "lane $lane write address" [get_pins -quiet $name/waddr_in*]
    report_worst "lane $lane write enable" [get_pins -quiet $name/wen_in]
}

# s_coef_tready: its register from the slot count, and from the register to the north pin
set ready_flops [get_cells -hierarchical -quiet -filter "full_name =~ *u_coef_ingress*s_coef_tready*"]
set ready_data {}
foreach flop $ready_flops {
    foreach pin [get_pins -quiet [get_full_name $flop]/D] { lappend ready_data $pin }
}
report_worst "s_coef_tready register" $ready_data
report_worst "s_coef_tready pin" [get_ports -quiet s_coef_tready]

puts "checks done"
