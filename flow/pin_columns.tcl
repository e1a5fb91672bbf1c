# Routing obstructions over the coefficient buffers' pin columns, on the layer above their pins
# Where a track of that layer runs over a register file's pin column, the router may enter the pins from
# it, and the 128-word file's pins stand only 0.144 um apart and 0.024 um from its supply strips, so such
# entries of neighbouring pins short. A grade that sets PIN_COLUMN_LAYER closes that layer over each
# column, so the pins are entered on their own layer. The power grid stage lays these obstructions (with
# add_obstructions of flow/slot_room.tcl) and the final stage removes exactly these.

# {layer xl yl xh yh} of each obstruction, in the block's database units
proc pin_column_boxes {block} {
    if {![info exists ::env(PIN_COLUMN_LAYER)] || $::env(PIN_COLUMN_LAYER) eq ""} {
        return {}
    }
    set layer [[ord::get_db_tech] findLayer $::env(PIN_COLUMN_LAYER)]
    set margin [expr {[$layer getPitch] / 2}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(COEF_BUFFER)} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        lappend boxes [list $::env(PIN_COLUMN_LAYER) [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
            [tcl::mathfunc::min {*}$ys] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [tcl::mathfunc::max {*}$ys]]
    }
    return $boxes
}
