# Spare cells, placed and fixed before detailed placement

# One line a cell: domain, cluster, instance, master, x, y and orientation, from scripts/spare_sites.py
set orientations {N R0 FS MX FN MY S R180}
set clusters {}
set file [open $::env(SPARE_SITES)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] domain cluster name master x y orient
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient [dict get $orientations $orient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    dict lappend clusters $cluster $inst
}
close $file

# Every input of a cluster is held by its own tie cell, and every output stays open. A fix takes an input
# off the tie net and an output onto its new net, in metal only.
dict for {cluster insts} $clusters {
    set tie [$block findInst ${cluster}_tie]
    if {$tie eq "NULL"} {
        error "spares: cluster $cluster has no tie cell"
    }
    set net [odb::dbNet_create $block ${cluster}_tie_net]
    [$tie getFirstOutput] connect $net
    foreach inst $insts {
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
}
global_connect

# Repair leaves the spares as they are. The flops are left out: the tree builder stops at a register kept
# untouched, though the tie net keeps them off every clock net.
set kept {}
foreach inst [concat {*}[dict values $clusters]] {
    if {![[$inst getMaster] isSequential]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap cluster [dict keys $clusters] { string cat $cluster _tie_net }]]
puts [format "spares: %d clusters, %d cells" [dict size $clusters] [llength [concat {*}[dict values $clusters]]]]
