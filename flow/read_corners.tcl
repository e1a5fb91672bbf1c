# Libraries at both corners, the previous stage's database and the constraints

set_thread_count $::env(PNR_THREADS)

# SS takes setup and FF takes hold. The macros have only their typical view, which both corners read,
# and the constraints derate it by 10%. The kit has one set of wire values, so both corners share it.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Behind the tree the port budgets count from the mean clock arrival, so the stage sets
# ::clock_tree_built before it reads the constraints.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# functional constraints, with an SRAM hold guard band
# Sign-off's extraction put an SRAM clock pin up to 6 ps later at FF than the flow's own, so the SRAM
# inputs' hold is repaired and reported against a larger uncertainty than the constraints give. Each
# stage that reads the constraints again does it here, so the guard band goes with them.
proc read_functional_constraints {} {
    read_sdc -mode func $::env(SDC_FILE)
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend pins $pin }
        }
    }
    if {[llength $pins]} {
        set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $pins
    }
}
read_functional_constraints
set_dont_use $::env(DONT_USE_CELLS)

# hold repair
# The kit's delay cells are barred with the other weak cells, but a hold miss is mended with fewer of
# them than of buffers, so they are freed for hold repair alone.
set ::hold_repair_options {}

proc repair_hold {margin} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Hooks of the layout tool, where it has options beyond OpenROAD's for the procedures above
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# The shift mode joins for hold repair and reports. Its setup at 10 ns needs no repair.
proc add_shift_mode {} {
    read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
