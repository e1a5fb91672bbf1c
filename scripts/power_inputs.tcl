# Inputs of the power sessions: their settings and files, and one corner's Liberty with the SRAM models

proc require_inputs {who names files} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$who: $name is not set"
        }
    }
    foreach name $files {
        if {![file isfile $::env($name)]} {
            error "$who: $name names no file: $::env($name)"
        }
    }
    file mkdir $::env(REPORT_DIR)
}

# Every threshold is read, RVT too, so that a netlist that starts to use one needs no change here. The
# SRAM models have a typical view only, which the flow's slow list carries for both corners.
proc read_power_libraries {who corner} {
    set libs {}
    foreach vt {LVT SLVT RVT} {
        set found [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
        if {![llength $found]} {
            error "$who: no $vt Liberty at $corner in $::env(PLATFORM_DIR)/lib/NLDM"
        }
        lappend libs {*}$found
    }
    set macro_libs {}
    foreach lib $::env(SLOW_LIBS) {
        if {![string match asap7sc7p5t_* [file tail $lib]]} {
            lappend macro_libs $lib
        }
    }
    if {![llength $macro_libs]} {
        error "$who: SLOW_LIBS names no macro Liberty"
    }
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
}
