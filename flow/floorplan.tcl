# Floorplan of the strip

source flow/read_design.tcl

# starting area
# Plain flops are counted at the size of the scan flops that replace them after the floorplan, so the
# starting utilization is that of the netlist which placement receives, with the tap cells added below.
set scan_area {}
foreach pair $::env(SCAN_SWAP) {
    lassign [split $pair :] plain scan
    set scan_master [[ord::get_db] findMaster $scan]
    dict set scan_area $plain [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_area [$master getName]]} {
        set swapped 1
        foreach pattern $::env(SCAN_KEEP_OUT) {
            if {[string match $pattern [$inst getName]]} { set swapped 0 }
        }
        if {$swapped} { set area [dict get $scan_area [$master getName]] }
    }
    set cell_area [expr {$cell_area + $area}]
}

set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set margin $::env(CORE_MARGIN)

# outline
# A layout in release 1.2's slot takes that abstract's die, whatever its netlist's own area. A layout with
# a slot of its own is sized from its netlist: CORE_ASPECT wide to tall at CORE_UTILIZATION, with the tap
# cells that its rows will take, on whole rows and sites.
if {$::env(ABSTRACT_PINS) ne ""} {
    source $::env(ABSTRACT_PINS)
    lassign $abstract_die die_width die_height
    set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
    set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
    set height [expr {$rows * $row_height}]
    set width [expr {$sites * $site_width}]
    if {abs($height + 2 * $margin - $die_height) > 1e-6 || abs($width + 2 * $margin - $die_width) > 1e-6} {
        error "floorplan: die $die_width x $die_height of the abstract is not rows and sites inside a $margin um margin"
    }
    puts [format "floorplan: die %.3f x %.3f um and %d signal pins from %s" $die_width $die_height \
        [expr {[llength $abstract_pins] / 2}] $::env(RELEASED_ABSTRACT)]
} else {
    set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
    set aspect $::env(CORE_ASPECT)
    set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
    set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
    set height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
    set taps [expr {$height / $row_height * ($aspect * $height / $::env(TAP_DISTANCE) + 2)}]
    set height [expr {sqrt(($cell_area + $taps * $tap_area + $macro_area) / $utilization / $aspect)}]
    set rows [expr {int(round($height / $row_height))}]
    set height [expr {$rows * $row_height}]
    set sites [expr {int(round($aspect * $height / $site_width))}]
    set width [expr {$sites * $site_width}]
    puts [format "floorplan: core %.3f x %.3f um from %.1f um2 of cells, %.1f um2 of macros and about %.0f taps" \
        $width $height $cell_area $macro_area $taps]
}

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros by lane
set stream_buffers {}
set coef_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $::env(STREAM_BUFFER) $::env(COEF_BUFFER)]} continue
    if {![regexp {lane\D*(\d+)} [$inst getName] -> lane]} {
        error "floorplan: no lane number in macro [$inst getName]"
    }
    if {$master eq $::env(STREAM_BUFFER)} {
        dict set stream_buffers $lane $inst
    } else {
        dict set coef_buffers $lane $inst
    }
}
if {[lsort [dict keys $stream_buffers]] ne {0 1 2 3} || [lsort [dict keys $coef_buffers]] ne {0 1 2 3}} {
    error "floorplan: expected one stream buffer and one coefficient buffer in each of lanes 0 to 3"
}

# Lanes 0 and 1 keep their stream buffer on the west side of the lane and lanes 2 and 3 on the east side,
# so every datapath lies between its stream buffer's pins and its coefficient buffer's pins, and the
# middle is left to the ingresses, reduction tree, slicer, sequencer and output FIFO. The stream buffers
# stand on the core's south edge, so the rows that a taller core has above them make one band along the
# north edge, under the stream pins.
# A stream buffer region is the macro and a halo on each side. The rest of the width goes to the middle
# by MIDDLE_SHARE and to the four lanes in equal parts.
set halo $::env(MACRO_HALO)
set stream_master [[dict get $stream_buffers 0] getMaster]
set stream_height [expr {[$stream_master getHeight] / double($dbu)}]
set stream_width [expr {[$stream_master getWidth] / double($dbu)}]
set coef_width [expr {[[[dict get $coef_buffers 0] getMaster] getWidth] / double($dbu)}]
set stream_region [expr {$stream_width + 2 * $halo}]
set cell_width [expr {$width - 4 * $stream_region}]
set middle [expr {$::env(MIDDLE_SHARE) * $cell_width}]
set lane_width [expr {($cell_width - $middle) / 4.0}]
set stream_y $core_ly
# A grade may hold the coefficient buffers above a given y, so that the grid's straps over their supply
# strips begin no lower than a released layout's did.
set coef_y $core_ly
if {[info exists ::env(COEF_BUFFER_MIN_Y)] && $::env(COEF_BUFFER_MIN_Y) ne ""} {
    set coef_y [expr {max($core_ly, $::env(COEF_BUFFER_MIN_Y))}]
}

set x $core_lx
set place {}
lappend place [list [dict get $stream_buffers 0] [expr {$x + $halo}] $stream_y MY]
set x [expr {$x + $stream_region + $lane_width}]
lappend place [list [dict get $coef_buffers 0] [expr {$x - $halo - $coef_width}] $coef_y R0]
lappend place [list [dict get $stream_buffers 1] [expr {$x + $halo}] $stream_y MY]
set x [expr {$x + $stream_region + $lane_width}]
lappend place [list [dict get $coef_buffers 1] [expr {$x - $halo - $coef_width}] $coef_y R0]
set x [expr {$x + $middle}]
lappend place [list [dict get $coef_buffers 2] [expr {$x + $halo}] $coef_y MY]
set x [expr {$x + $lane_width}]
lappend place [list [dict get $stream_buffers 2] [expr {$x + $halo}] $stream_y R0]
set x [expr {$x + $stream_region}]
lappend place [list [dict get $coef_buffers 3] [expr {$x + $halo}] $coef_y MY]
set x [expr {$x + $lane_width}]
lappend place [list [dict get $stream_buffers 3] [expr {$x + $halo}] $stream_y R0]

# The macros' pins are on M4, and the router reaches a pin only where an M4 track runs through it.
# Each macro is moved up to the first y that puts its pins on the track grid.
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_HOR)]
set track_ys [[$block findTrackGrid $pin_layer] getGridY]
set snapped {}
foreach item $place {
    lassign $item inst x y orient
    set offset ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $pin_layer} {
                    set offset [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {$offset ne ""} break
    }
    set y_dbu [expr {round($y * $dbu)}]
    foreach track $track_ys {
        if {$track - $offset >= $y_dbu} {
            set y_dbu [expr {$track - $offset}]
            break
        }
    }
    lappend snapped [list $inst $x [expr {$y_dbu / double($dbu)}] $orient]
}
set place $snapped

foreach item $place {
    lassign $item inst x y orient
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.4f $y]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# macro rules
# Every macro stands upright (R0 or MY, since the kit's fins run one way), inside the core and clear of the others.
set macros [concat [dict values $stream_buffers] [dict values $coef_buffers]]
set core [$block getCoreArea]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "[$inst getName] is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}

# keep-outs
# A channel narrower than MIN_CHANNEL between macros, or between a macro and the core edge, would hold
# rows too short for a tap cell, so it is blocked whole. This also blocks the rows at the stream buffers' ends.
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set channels {}
foreach box $boxes {
    lassign $box lx ly ux uy
    if {$lx > $core_lx && $lx - $core_lx < $::env(MIN_CHANNEL)} { lappend channels [list $core_lx $ly $lx $uy] }
    if {$ux < $core_ux && $core_ux - $ux < $::env(MIN_CHANNEL)} { lappend channels [list $ux $ly $core_ux $uy] }
    set wide_lx [expr {max($core_lx, $lx - $halo)}]
    set wide_ux [expr {min($core_ux, $ux + $halo)}]
    if {$ly > $core_ly && $ly - $core_ly < $::env(MIN_CHANNEL)} { lappend channels [list $wide_lx $core_ly $wide_ux $ly] }
    if {$uy < $core_uy && $core_uy - $uy < $::env(MIN_CHANNEL)} { lappend channels [list $wide_lx $uy $wide_ux $core_uy] }
    foreach other $boxes {
        lassign $other olx oly oux ouy
        set gap [expr {$olx - $ux}]
        if {$gap > 0 && $gap < $::env(MIN_CHANNEL) && $oly < $uy && $ouy > $ly} {
            lappend channels [list $ux [expr {max($ly, $oly)}] $olx [expr {min($uy, $ouy)}]]
        }
        set gap [expr {$oly - $uy}]
        if {$gap > 0 && $gap < $::env(MIN_CHANNEL) && $olx < $ux && $oux > $lx} {
            lappend channels [list [expr {max($lx, $olx)}] $uy [expr {min($ux, $oux)}] $oly]
        }
    }
}
foreach channel $channels {
    create_blockage -region $channel
}

# halos, rows and taps
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(TAP_CELL)} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# pins
# In release 1.2's slot every pin stands where the abstract has it, and no pin that it lacks. Otherwise
# the streams enter in the middle of the north edge and the symbols leave in the middle of the south
# edge, each bus in bit order. The west edge's pins stay above the stream buffer at the west end, so that
# their wires and the clock trunk run in the north band instead of over that buffer.
set own [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {$::env(ABSTRACT_PINS) ne ""} {
    if {[lsort $own] ne [lsort [dict keys $abstract_pins]]} {
        error "floorplan: the netlist's ports and the abstract's signal pins differ"
    }
    dict for {name shape} $abstract_pins {
        lassign $shape layer lx ly ux uy
        place_pin -pin_name $name -layer $layer -location [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]] \
            -pin_size [list [expr {$ux - $lx}] [expr {$uy - $ly}]] -placed_status
    }
} else {
    proc bit_order {names} {
        lsort -command {apply {{a b} {
            regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
            regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
            if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
            expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
        }}} $names
    }
    # pins at an even pitch from one end of the span to the other, each on the nearest track of its
    # layer, against the edge at the given coordinate
    proc place_in_order {names layer_name from to edge} {
        global block dbu
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set depth 0.084
        set width [expr {[$layer getWidth] / double($dbu)}]
        set pitch [expr {($to - $from) / [llength $names]}]
        set index 0
        foreach name $names {
            set target [expr {round(($from + ($index + 0.5) * $pitch) * $dbu)}]
            set nearest [lindex $tracks 0]
            foreach track $tracks {
                if {abs($track - $target) < abs($nearest - $target)} { set nearest $track }
            }
            set along [expr {$nearest / double($dbu)}]
            set across [expr {$edge == 0 ? $depth / 2 : $edge - $depth / 2}]
            if {$vertical} {
                place_pin -pin_name $name -layer $layer_name -location [list $along $across] \
                    -pin_size [list $width $depth] -placed_status
            } else {
                place_pin -pin_name $name -layer $layer_name -location [list $across $along] \
                    -pin_size [list $depth $width] -placed_status
            }
            incr index
        }
    }
    set north {}
    set south {}
    set west {}
    foreach name $own {
        if {[string match s_smp_* $name] || [string match s_coef_* $name]} {
            lappend north $name
        } elseif {[string match m_sym_* $name]} {
            lappend south $name
        } else {
            lappend west $name
        }
    }
    set north [concat [bit_order [lsearch -all -inline $north s_smp_*]] [bit_order [lsearch -all -inline $north s_coef_*]]]
    set south [bit_order $south]
    set center [expr {($core_lx + $core_ux) / 2}]
    set west_from $core_ly
    foreach item $place {
        lassign $item inst
        set box [$inst getBBox]
        if {[$box xMin] / double($dbu) - $core_lx < $::env(MIN_CHANNEL)} {
            set west_from [expr {max($west_from, [$box yMax] / double($dbu) + $halo)}]
        }
    }
    set die_uy [expr {$core_uy + $margin}]
    set north_from [expr {$center - $::env(NORTH_PIN_SPAN) / 2.0}]
    set south_from [expr {$center - $::env(SOUTH_PIN_SPAN) / 2.0}]
    place_in_order $north $::env(PIN_LAYER_VER) $north_from [expr {$north_from + $::env(NORTH_PIN_SPAN)}] $die_uy
    place_in_order $south $::env(PIN_LAYER_VER) $south_from [expr {$south_from + $::env(SOUTH_PIN_SPAN)}] 0
    place_in_order [bit_order $west] $::env(PIN_LAYER_HOR) $west_from $core_uy 0
}

# sizes
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "die          %.3f x %.3f um" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
puts $report [format "core         %.3f x %.3f um (%d rows of %d sites)" $width $height $rows $sites]
puts $report [format "cell area    %.1f um2" $cell_area]
puts $report [format "macro area   %.1f um2" $macro_area]
puts $report [format "utilization  %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
foreach item $place {
    lassign $item inst
    set box [$inst getBBox]
    puts $report [format "macro        %-40s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach channel $channels {
    puts $report [format "blockage     %.3f %.3f %.3f %.3f" {*}$channel]
}
puts $report "illegal macros: [llength $illegal]"
foreach finding $illegal {
    puts $report "  $finding"
}
close $report
if {[llength $illegal]} {
    error "floorplan: [llength $illegal] illegal macros, see floorplan.rpt"
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
