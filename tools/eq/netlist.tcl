# Placed netlist for the equivalence job, without the scan outputs that the RTL ties low

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
# a layout database, or a netlist patched outside the layout
if {[file extension $::env(EQ_LAYOUT)] eq ".v"} {
    read_verilog $::env(EQ_LAYOUT)
    link_design cranberry_sic
} else {
    read_db $::env(EQ_LAYOUT)
}

set block [ord::get_db_block]

# A metal-only change's spare flops take their registers' names, which the equivalence tool pairs by.
if {[info exists ::env(EQ_RENAME)] && $::env(EQ_RENAME) ne ""} {
    set renames [open $::env(EQ_RENAME)]
    foreach line [split [string trim [read $renames]] "\n"] {
        lassign [split $line "\t"] spare register
        set inst [$block findInst $spare]
        if {$inst eq "NULL"} { error "netlist: no cell $spare to rename" }
        $inst rename $register
    }
    close $renames
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQ_NETLIST)
