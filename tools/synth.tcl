# Synthesis of cranberry_sic (gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..)

lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
# LVT comes first, so flops and clock cells are LVT. SLVT logic is allowed where a path needs it.
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/$::env(COEF_BUFFER).lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/$::env(COEF_BUFFER).lef

# cells kept out
# DFFHQx4 and the negative-edge, set/reset and latch cells have no scan twin. Scan flops come in at layout.
# The smallest drive strengths crowd the M1 pins.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
    *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
}

# registers as written
# The sign-off RTL check pairs registers by name, so none may be merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# reset synchronizers kept whole
# Their scan bypass must stay a gate of its own: merged into the flops' reset logic, it lets rst_n reach
# every core flop structurally, although scan_mode = 0 masks it.
set_keep_hierarchy -ports reset_sync

# build defines of the grade's design description, such as the coefficient buffers' depth
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top cranberry_sic {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Synthesis times paths 5% later than layout does, to leave room for the wires and repairs to come.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# clock gates
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/checks.rpt
write_netlist -flat $out_dir/cranberry_sic.v

# threshold voltage mix
set cells 0
set slvt 0
set usage [open $out_dir/cell_usage.rpt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|SL)$} $line -> count flavour]} {
        incr cells $count
        if {$flavour eq "SL"} { incr slvt $count }
    }
}
close $usage
set summary [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary
set report [open $out_dir/vt_share.rpt w]
puts $report $summary
close $report
