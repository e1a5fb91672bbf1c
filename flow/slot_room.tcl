# Routing obstructions over the room that the released abstract leaves the SoC's router (the slot)
# SLOT_OBSTRUCTIONS names the list that scripts/slot.py writes, as layer and box in nm. The power grid stage
# lays them, the metal-only change lays them again on the base's final database, and the final stage
# removes exactly these.

# {layer xl yl xh yh} of each obstruction, in the block's database units
# A layout with a slot of its own (SLOT_OBSTRUCTIONS empty) has none.
proc slot_boxes {block} {
    if {$::env(SLOT_OBSTRUCTIONS) eq ""} {
        return {}
    }
    source $::env(SLOT_OBSTRUCTIONS)
    set to_dbu [expr {[$block getDefUnits] * 0.001}]
    set boxes {}
    foreach obstruction $slot_obstructions {
        lassign $obstruction layer lx ly ux uy
        lappend boxes [list $layer {*}[lmap value [list $lx $ly $ux $uy] { expr {round($value * $to_dbu)} }]]
    }
    return $boxes
}

# lays routing obstructions of {layer xl yl xh yh} boxes on the block, and returns how many
proc add_obstructions {block boxes} {
    set tech [ord::get_db_tech]
    foreach box $boxes {
        lassign $box layer xl yl xh yh
        odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh
    }
    return [llength $boxes]
}

# lays the slot's obstructions on the block, and returns how many
proc add_slot_obstructions {block} {
    return [add_obstructions $block [slot_boxes $block]]
}
