# One corner of a layout database for the project's own timing checks
# (CHECK_DB, CHECK_CORNER slow or fast, CHECK_SDC, CHECK_WORK, and CHECK_SPEF if parasitics are given)

proc item {ok name figure} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $figure"
}

set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
    error "CHECK_CORNER must be slow or fast, not '$corner'"
}

# libraries and database
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# constraints
# Behind the tree the port budgets count from the mean clock arrival, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics
set routed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "parasitics from [file tail $::env(CHECK_SPEF)]"
} elseif {$routed_nets > 0} {
    # The timer sees an extraction only once it has been written out and read back.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(CHECK_WORK)/$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}
