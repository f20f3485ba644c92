# Holds a floorplanned or placed bte database (CHECK_DB) to the floorplan and scan targets of its settings

source $::env(FLOW_DIR)/lib/openroad.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
set listed 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# A miss that signoff/pending lists under KEY with exactly this FIGURE is reported but does not fail the
# check, so that work can land with it. Any other figure fails as usual.
proc listed_miss {key figure} {
    if {![file exists signoff/pending]} {
        return 0
    }
    set handle [open signoff/pending]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {[string match "$key *" $line] && [string first $figure $line] >= 0} {
            return 1
        }
    }
    return 0
}

proc box_um {box} {
    return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# Positive overlap area between two boxes {x0 y0 x1 y1}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc inside {inner outer tolerance} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$ix0 >= $ox0 - $tolerance && $iy0 >= $oy0 - $tolerance && $ix1 <= $ox1 + $tolerance && $iy1 <= $oy1 + $tolerance}]
}

set notch [list $notch_x $notch_y $die_width $die_height]
set die [box_um [$block getDieArea]]
if {$die ne [list 0.0 0.0 $die_width $die_height]} {
    fail "die is $die, the settings give $die_width x $die_height"
}

# utilization over the L
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set cell_area 0.0
set counts {logic 0 slvt 0 scan 0 plain 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    dict incr counts logic
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match SDF* $name]} { dict incr counts scan }
    if {[string match DFF* $name]} { dict incr counts plain }
    if {[regexp {^DFF[HL]QN} $name]} {
        fail "[$inst getName] ($name) was not swapped for a scan flop"
    }
}
set utilization [expr {100.0 * $cell_area / $l_area}]
# The start is held to the plan's utilization; the tree, repair and hold buffers add to it later, up to a
# ceiling for routing.
set final [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
if {$final} {
    puts [format "utilization over the L: %.1f%% (%.0f of %.0f um2), at most %.0f%%" $utilization $cell_area $l_area $final_utilization_limit]
    if {$utilization > $final_utilization_limit} {
        fail [format "utilization %.1f%% is over %.0f%%" $utilization $final_utilization_limit]
    }
} else {
    # The starting utilization is the synthesized area over the L, before scan flops, taps and buffers.
    set stat [file join [file dirname $::env(CHECK_DB)] reports synth_stat.txt]
    set synth_area ""
    if {[file exists $stat]} {
        set handle [open $stat]
        regexp {Chip area for module '\\bte': ([0-9.]+)} [read $handle] -> synth_area
        close $handle
    }
    if {$synth_area eq ""} {
        fail "no synthesized area in $stat"
    } else {
        set start [expr {100.0 * $synth_area / $l_area}]
        puts [format "utilization over the L at the start: %.1f%% (%.0f of %.0f um2 synthesized), target %.0f%%" $start $synth_area $l_area $start_utilization]
        if {abs($start - $start_utilization) > $utilization_tolerance} {
            set message [format "starting utilization %.1f%% is more than %.0f points from %.0f%%" $start $utilization_tolerance $start_utilization]
            if {[listed_miss start_utilization [format "%.1f%%" $start]]} {
                puts "MISS: $message, listed in signoff/pending as start_utilization"
                incr listed
            } else {
                fail $message
            }
        }
    }
    puts [format "utilization over the L with scan flops, taps and buffers: %.1f%% (%.0f um2)" $utilization $cell_area]
}

# supply pins
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$floating > 10} {
    fail "$floating supply pins in all are on no net"
}

# scan and threshold voltage
set logic [dict get $counts logic]
set slvt_share [expr {$logic ? 100.0 * [dict get $counts slvt] / $logic : 0}]
puts [format "cells %d, scan flops %d, plain flops %d, SLVT %.1f%%" $logic [dict get $counts scan] [dict get $counts plain] $slvt_share]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_limit]
}

# notch
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $notch]} {
        fail "instance [$inst getName] lies in the notch"
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $notch]} {
        fail "row [$row getName] reaches into the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps [box_um $box] $notch]} {
                fail "supply shape of [$net getName] on [[$box getTechLayer] getName] lies in the notch"
                break
            }
        }
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [inside $notch [box_um [$blockage getBBox]] 0]} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    fail "the notch has no hard placement blockage"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[inside $notch [box_um $box] 0]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked_layers} {
        fail "the notch is not blocked on $layer"
    }
}

# macros
set macro_plan {
    fakeregfile_64x64  {8 rob}
    fakeram_256x64     {2 north}
    fakeram_256x128    {2 queues}
    fakeregfile_128x64 {1 arm}
    fakeram7_256x34    {1 arm}
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_plan $master]} {
        fail "macro [$inst getName] of $master is not in the plan"
        continue
    }
    dict lappend macros $master $inst
}
set macro_boxes {}
dict for {master plan} $macro_plan {
    lassign $plan expected region
    set found [expr {[dict exists $macros $master] ? [dict get $macros $master] : {}}]
    if {[llength $found] != $expected} {
        fail "[llength $found] $master macros, the plan has $expected"
    }
    foreach inst $found {
        set name [$inst getName]
        set box [box_um [$inst getBBox]]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY MX R180}} {
            fail "macro $name has orientation $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {![inside $box [dict get $regions $region] $region_tolerance]} {
            fail "macro $name at $box lies outside its region $region [dict get $regions $region]"
        }
        lassign $box x0 y0 x1 y1
        if {$x0 < $notch_x && $x1 > $notch_x && $y0 < $notch_y} {
            fail "macro $name stands across the mouth at x = $notch_x"
        }
        if {![inside $box $die 0] || [overlaps $box $notch]} {
            fail "macro $name at $box is outside the L"
        }
        set grid [$tech getManufacturingGrid]
        lassign [$inst getOrigin] origin_x origin_y
        if {$origin_x % $grid || $origin_y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        # The signal pins are on the master's west edge, so the channel lies west in R0 and MX, east otherwise.
        if {$orient in {R0 MX}} {
            set channel [list [expr {$x0 - $min_pin_channel}] $y0 $x0 $y1]
        } else {
            set channel [list $x1 $y0 [expr {$x1 + $min_pin_channel}] $y1]
        }
        if {![inside $channel $die 0] || [overlaps $channel $notch]} {
            fail "macro $name has less than $min_pin_channel um in front of its pins"
        }
        dict set macro_boxes $name [list $box $channel]
    }
}
dict for {name boxes} $macro_boxes {
    dict for {other other_boxes} $macro_boxes {
        if {$name eq $other} continue
        if {[overlaps [lindex $boxes 0] [lindex $other_boxes 0]]} {
            fail "macros $name and $other overlap"
        }
        if {[overlaps [lindex $boxes 1] [lindex $other_boxes 0]]} {
            fail "macro $other stands in the pin channel of $name"
        }
    }
}
puts "macros: [dict size $macro_boxes] placed"

# pins: side, layers and bit order by interface
set pin_plan [list \
    {m_axi_*}                                           [list 0 0 0 $die_height] {M4 M6} \
    {tx_* ack_*}                                        [list $die_width 0 $die_width $notch_y] {M4 M6} \
    {desc_*}                                            [list $notch_x $notch_y $notch_x $die_height] {M4 M6} \
    {cmpl_*}                                            [list $notch_x $notch_y $die_width $notch_y] {M5} \
    {s_axil_* core_clk core_rst_n ctrl_rst_n ctrl_phase scan_*} [list 0 $die_height $notch_x $die_height] {M5}]
set positions {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {patterns segment layers} $pin_plan {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned [list $segment $layers]
                break
            }
        }
        if {$planned ne ""} break
    }
    if {$planned eq ""} {
        fail "port $name has no planned edge"
        continue
    }
    lassign $planned segment layers
    lassign $segment sx0 sy0 sx1 sy1
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [box_um $box] x0 y0 x1 y1
            if {$layer ni $layers} {
                fail "port $name is on $layer, its edge takes $layers"
            }
            if {$sx0 == $sx1} {
                set on_edge [expr {$x0 <= $sx0 && $x1 >= $sx0 && $y0 >= $sy0 && $y1 <= $sy1}]
                set along [expr {($y0 + $y1) / 2}]
            } else {
                set on_edge [expr {$y0 <= $sy0 && $y1 >= $sy0 && $x0 >= $sx0 && $x1 <= $sx1}]
                set along [expr {($x0 + $x1) / 2}]
            }
            if {!$on_edge} {
                fail "port $name at {$x0 $y0 $x1 $y1} is not on its edge $segment"
            }
        }
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict set positions $bus $bit $along
    }
}
dict for {bus bits} $positions {
    set ordered [lmap bit [lsort -integer [dict keys $bits]] { dict get $bits $bit }]
    set rising [lsort -real $ordered]
    if {$ordered ne $rising && $ordered ne [lreverse $rising]} {
        fail "bus $bus is not in bit order along its edge"
    }
}
puts "pins: [llength [$block getBTerms]] ports checked"

# routing layers
foreach {setting layers} [list routing_layers $routing_layers clock_layers $clock_layers] {
    foreach layer $layers {
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
            fail "$setting uses $layer, above M7"
        }
    }
}
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
                dict set high_layers [$layer getName] supply
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        dict set high_layers [$layer getName] obstruction
    }
}
# room for the late changes
# Each late change places its own cells in free sites next to the final database's logic, so the
# standard-cell density in a window about that logic must not be above the block's mean there. It is judged
# on the final database only, since placement, the tree and repair all change it.
proc window_density {x y half} {
    set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set area [expr {4.0 * $half * $half}]
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set box [box_um [$inst getBBox]]
        if {![overlaps $box $window]} continue
        lassign $box x0 y0 x1 y1
        set overlap [expr {(min($x1, [lindex $window 2]) - max($x0, [lindex $window 0])) * (min($y1, [lindex $window 3]) - max($y0, [lindex $window 1]))}]
        if {[[$inst getMaster] isBlock]} {
            set area [expr {$area - $overlap}]
        } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
            set used [expr {$used + $overlap}]
        }
    }
    return [expr {$area > 0 ? 100.0 * $used / $area : 0.0}]
}
set macro_area 0.0
set standard_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set standard_area [expr {$standard_area + $area}]
    }
}
set mean_density [expr {100.0 * $standard_area / ($l_area - $macro_area)}]
dict for {site patterns} [expr {$final ? $eco_sites : {}}] {
    set densities {}
    foreach pattern $patterns {
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            lassign [inst_center $inst] x y
            lappend densities [window_density [dbu_to_um $x] [dbu_to_um $y] [expr {$eco_window / 2.0}]]
        }
    }
    if {![llength $densities]} {
        fail "no cell of the late-change site $site matches $patterns"
        continue
    }
    set density [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]
    puts [format "late-change site %s: %.1f%% standard-cell density in %.0f um windows about %d cells, block mean %.1f%%" \
        $site $density $eco_window [llength $densities] $mean_density]
    if {$density > $mean_density} {
        fail [format "late-change site %s is at %.1f%% density, above the block mean of %.1f%%" $site $density $mean_density]
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                dict set high_layers [[$box getTechLayer] getName] pin
            }
        }
    }
}
dict for {layer kind} $high_layers {
    fail "$kind shapes on $layer, above M7"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
if {$listed} {
    puts "check_floorplan: $listed target missed as listed in signoff/pending, the others held"
} else {
    puts "check_floorplan: all targets held"
}
