# Outline, macro and pin helpers

# Shorten or remove every row that reaches east of x0 and north of y0, up to the die's north-east corner
proc clip_rows {x0 y0} {
    set block [ord::get_db_block]
    set left [um $x0]
    set bottom [um $y0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box xMax] <= $left} continue
        set origin [$row getOrigin]
        set spacing [$row getSpacing]
        set count [expr {($left - [lindex $origin 0]) / $spacing}]
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$count > 0} {
            odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $spacing
        }
    }
}

# A hard placement blockage and an obstruction on every routing layer
proc block_area {box layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    lassign [lmap value $box { um $value }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    foreach name $layers {
        odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    }
    return $blockage
}

# Place a macro at {x y} in um with its signal pins on the M4 tracks. Snapping moves y by less than one track,
# toward the inside given by y_side (up or down).
proc place_macro_on_track {inst x y orient y_side} {
    set master [$inst getMaster]
    set height [dbu_to_um [$master getHeight]]
    # M4 tracks as the platform's make_tracks lays them
    set track_pitch 0.048
    set track_offset 0.012
    set pin_y ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set pin_y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
                    break
                }
            }
            if {$pin_y ne ""} break
        }
        if {$pin_y ne ""} break
    }
    if {$orient in {MX R180}} {
        set pin_y [expr {$height - $pin_y}]
    }
    set steps [expr {($y + $pin_y - $track_offset) / $track_pitch}]
    set steps [expr {$y_side eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    set y [expr {$steps * $track_pitch + $track_offset - $pin_y}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

# Pins of one interface along one edge in bit order, alternating between the given layers, each on a free track.
# The segment {x0 y0 x1 y1} lies on the boundary and inward names the block's side of it (east, west, north or
# south). Pins are spread evenly, and every pin stands beyond the one before, so the order holds across layers.
# A track is used only if the pin stays a wide-metal spacing clear of the segment's ends, where the notch's
# obstruction may start, and of every supply wire and via on its layer within the pin's depth. The straps
# are wide, so a pin one track from them broke spacing that the router cannot repair, and rail vias sit on
# some tracks.
proc place_edge_pins {pins segment inward layers} {
    global pin_depth
    set tech [ord::get_db_tech]
    lassign $segment x0 y0 x1 y1
    set vertical [expr {$x0 == $x1}]
    set start [expr {$vertical ? $y0 : $x0}]
    set end [expr {$vertical ? $y1 : $x1}]
    set edge [expr {$vertical ? $x0 : $y0}]
    set count [llength $pins]

    set free {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set grid [[ord::get_db_block] findTrackGrid $layer]
        set positions [if {$vertical} { $grid getGridY } else { $grid getGridX }]
        set width [dbu_to_um [$layer getWidth]]
        set clearance [expr {$width / 2 + [dbu_to_um [$layer getSpacing [$layer getMaxWidth] 0]]}]
        set blocked [supply_intervals $layer $vertical $edge]
        set tracks {}
        foreach position [lmap value $positions { dbu_to_um $value }] {
            if {$position < $start + $clearance || $position > $end - $clearance} continue
            set clear 1
            foreach interval $blocked {
                if {$position + $clearance > [lindex $interval 0] && $position - $clearance < [lindex $interval 1]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend tracks $position
            }
        }
        dict set free $name $tracks
        dict set next $name 0
    }

    set step [expr {($end - $start) / $count}]
    set last -1e9
    for {set index 0} {$index < $count} {incr index} {
        set name [lindex $layers [expr {$index % [llength $layers]}]]
        set tracks [dict get $free $name]
        set target [expr {$start + ($index + 0.25) * $step}]
        set first [dict get $next $name]
        while {$first < [llength $tracks] && [lindex $tracks $first] <= $last} {
            incr first
        }
        set slot $first
        while {$slot < [llength $tracks] && [lindex $tracks $slot] < $target} {
            incr slot
        }
        # Near the end of the edge the free tracks can all lie short of the target, so the next free one serves.
        if {$slot >= [llength $tracks]} {
            set slot $first
        }
        if {$slot >= [llength $tracks]} {
            utl::error FLW 20 "no free $name track left for [lindex $pins $index] on $segment"
        }
        set position [lindex $tracks $slot]
        dict set next $name [expr {$slot + 1}]
        set last $position
        set width [dbu_to_um [[$tech findLayer $name] getWidth]]
        switch $inward {
            east  { set center [list [expr {$edge + $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
            west  { set center [list [expr {$edge - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
            north { set center [list $position [expr {$edge + $pin_depth / 2}]]; set size [list $width $pin_depth] }
            south { set center [list $position [expr {$edge - $pin_depth / 2}]]; set size [list $width $pin_depth] }
        }
        place_pin -pin_name [lindex $pins $index] -layer $name -location $center -pin_size $size -placed_status
    }
}

# Spans along the edge of supply shapes on a layer, vias' metal included, that reach within the pin depth of
# the edge
proc supply_intervals {layer vertical edge} {
    global pin_depth supply_boxes
    if {![info exists supply_boxes]} {
        set supply_boxes {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} {
                        dict lappend supply_boxes [[$box getTechLayer] getName] \
                            [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { dbu_to_um $value }]
                        continue
                    }
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] via_x via_y
                    foreach shape [$via getBoxes] {
                        set shape_layer [$shape getTechLayer]
                        if {$shape_layer eq "NULL" || [$shape_layer getType] ne "ROUTING"} continue
                        dict lappend supply_boxes [$shape_layer getName] [lmap value [list \
                            [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
                            [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]] { dbu_to_um $value }]
                    }
                }
            }
        }
    }
    set reach [expr {$pin_depth + 0.2}]
    set intervals {}
    set name [$layer getName]
    if {![dict exists $supply_boxes $name]} {
        return {}
    }
    foreach box [dict get $supply_boxes $name] {
        lassign $box bx0 by0 bx1 by1
        if {$vertical} {
            if {$bx1 < $edge - $reach || $bx0 > $edge + $reach} continue
            lappend intervals [list $by0 $by1]
        } else {
            if {$by1 < $edge - $reach || $by0 > $edge + $reach} continue
            lappend intervals [list $bx0 $bx1]
        }
    }
    return $intervals
}

# Ports whose names match the patterns, pattern by pattern and in bit order within each
proc ports_matching {patterns} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach name $names {
            if {[string match $pattern $name] && $name ni $found} {
                lappend group $name
            }
        }
        lappend found {*}[lsort -command compare_bits $group]
    }
    return $found
}

proc compare_bits {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}
