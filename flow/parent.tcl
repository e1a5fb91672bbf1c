# Trial parent of the block from its abstract LEF alone (ABSTRACT_LEF into PARENT_DIR), routed

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set out $::env(PARENT_DIR)

set masters {}
foreach master [[lindex [$db getLibs] end] getMasters] {
    if {[$master getType] eq "BLOCK"} {
        lappend masters $master
    }
}
if {[llength $masters] != 1} {
    error "parent: [llength $masters] blocks in $::env(ABSTRACT_LEF), expected one"
}
set master [lindex $masters 0]
set top [$master getName]

# die
# The channel is a whole number of every routing pitch from M2 to M9 (2.88 um), so the block's pins
# stay on the parent's tracks.
set channel [expr {round(11.52 * $dbu)}]
set width [expr {[$master getWidth] + 2 * $channel}]
set height [expr {[$master getHeight] + 2 * $channel}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ${top}_parent]
$block setDieArea [odb::new_Rect 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# block
set instance [odb::dbInst_create $block $master u_block]
$instance setOrigin $channel $channel
$instance setPlacementStatus FIRM

# signal pins facing the block's own
set edges {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set net [odb::dbNet_create $block $name]
    [$instance findITerm $name] connect $net
    set port [odb::dbBTerm_create $net $name]
    $port setIoType [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            set x1 [expr {[$shape xMin] + $channel}]
            set y1 [expr {[$shape yMin] + $channel}]
            set x2 [expr {[$shape xMax] + $channel}]
            set y2 [expr {[$shape yMax] + $channel}]
            # on the die's edge nearest to the block's pin
            set distances [dict create \
                west [$shape xMin] east [expr {[$master getWidth] - [$shape xMax]}] \
                south [$shape yMin] north [expr {[$master getHeight] - [$shape yMax]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            switch $edge {
                west { lassign [list 0 [expr {$x2 - $x1}]] x1 x2 }
                east { lassign [list [expr {$width - ($x2 - $x1)}] $width] x1 x2 }
                south { lassign [list 0 [expr {$y2 - $y1}]] y1 y2 }
                north { lassign [list [expr {$height - ($y2 - $y1)}] $height] y1 y2 }
            }
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
            $pin setPlacementStatus FIRM
            dict incr edges $edge
        }
    }
}
puts "parent: signal pins [join [lmap {edge count} $edges { list $count $edge }] {, }]"

# supply straps
# Each of the block's M9 supply pins gets a strap of its own net, exactly as wide, from the die's
# south edge to its north edge.
foreach name {VDD VSS} type {POWER GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set iterm [$instance findITerm $name]
    $iterm connect $net
    $iterm setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set straps 0
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach shape [$mpin getGeometry] {
            set x1 [expr {[$shape xMin] + $channel}]
            set x2 [expr {[$shape xMax] + $channel}]
            odb::dbSBox_create $wire [$shape getTechLayer] $x1 0 $x2 $height STRIPE
            incr straps
        }
    }
    puts "parent: $straps $name straps"
}

write_def $out/parent_placed.def

# routing
set_routing_layers -signal $::env(SIGNAL_LAYERS)
# Overflow goes on to the detailed router, so that a pin it can't reach shows in its report.
global_route -guide_file $out/parent.guide -verbose -allow_congestion
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $out/parent_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
puts "parent: [detailed_route_num_drvs] violations after detailed route"

write_def $out/parent.def
