# Liberty view of the block at one corner (VIEW_CORNER), and its abstract LEF with the slow view

# A session holds one corner only: with both loaded, the fast view would take the slow corner's
# clock-to-output times and hide hold misses at the level above.
set_thread_count $::env(PNR_THREADS)
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
    set libs $::env(SLOW_LIBS)
} else {
    set libs $::env(FAST_LIBS)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The constraints come without set_driving_cell, which would put the port's driver into every arc.
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_DIR)/${top}_$corner.lib
# The block routes its whole core on M1 to M7, so the abstract closes those layers and keeps the
# shapes of its wires only in a 2 um band along the edge, where the SoC's router reaches the pins.
if {$corner eq "slow"} {
    write_abstract_lef -edge_detail 2 $::env(VIEWS_DIR)/$top.lef
}
