# Liberty view of the block in one mode (VIEW_MODE, func or shift) at one corner (VIEW_CORNER)

# A session holds one corner only: with both loaded, the fast view would take the slow corner's
# clock-to-output times and hide hold misses at the level above.
set_thread_count $::env(PNR_THREADS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
if {$mode ni {func shift}} {
    error "VIEW_MODE must be func or shift, not '$mode'"
}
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
set name ${top}_${mode}_$corner
write_timing_model -library_name $name -cell_name $top $::env(VIEWS_DIR)/$name.lib
