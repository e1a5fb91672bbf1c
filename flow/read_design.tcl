# Libraries, the previous stage's design and the constraints

set_thread_count $::env(PNR_THREADS)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design cranberry_sic
} else {
    read_db $::env(STAGE_IN)
}

# The scan swap replaces instances that the constraints name, so that stage reads none.
if {![info exists read_constraints] || $read_constraints} {
    read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
