# Functional ECO of a revision on the base's final database (ECO_BASE) from its netlist edits (ECO_EDITS), in
# two steps (ECO_STEP) with the base's threshold swaps (timing_swap.tcl) between them:
#   edit (the default): the netlist edits, placement, route, repair of the change's paths and its route,
#       saved as 5_3_eco with its parasitics, as the base's timing ECO leaves its database;
#   final: fill, the final database and netlist, the scan chains traced, extracted timing, open nets and
#       the figures against the base.
# The swaps run in sessions of their own: swapped by repair_timing in the routed session of bte_huge on
# base_07d, 64 nets that touch swapped cells lost their whole wire (signoff's lvs: 64 opens), since that
# session's global router still followed the netlist.

package require json
source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/open_nets.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [odb_name $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 71 "net $name is neither in the base nor among the new nets"
    }
    return $net
}

proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [odb_name $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 72 "instance $name is not in the base"
    }
    return $inst
}

# The base's names keep the bus brackets escaped, as its netlist was read, so new names follow suit.
proc odb_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 73 "no cell $name in the libraries read"
    }
    return $master
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 74 "[[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch_net $old
        $iterm disconnect
    }
    if {[$iterm isOutputSignal] && [net_driver $net] ne "NULL"} {
        utl::error FLW 75 "[$net getName] would get a second driver at [$inst getName]/$pin"
    }
    $iterm connect $net
    touch_net $net
    if {$pin ni {CLK SE}} {
        lappend ::changed_pins [list [$inst getName] $pin]
    }
}

proc touch_net {net} {
    dict set ::eco_nets [$net getName] 1
}

# The scan pin that follows a net in its chain (a flop's SI or a scan_out gate's A), found through hold
# buffers, and the pin where the chain can be cut: that scan pin, or the input of a buffer chain that feeds
# nothing else.
proc scan_successor {net {depth 0}} {
    if {$depth > 100} {
        return {}
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI" || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
            return [list $iterm $iterm]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend buffers $iterm
        }
    }
    foreach iterm $buffers {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next eq "NULL"} continue
        set found [scan_successor $next [expr {$depth + 1}]]
        if {![llength $found]} continue
        if {[llength [$next getITerms]] == 2 && [llength [$next getBTerms]] == 0} {
            return [list $iterm [lindex $found 1]]
        }
        return $found
    }
    return {}
}

# chain flops in shift order
proc trace_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set found [scan_successor $net]
        if {![llength $found]} {
            utl::error FLW 76 "scan chain $index ends after [llength $flops] flops without its scan_out gate"
        }
        set inst [[lindex $found 1] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            return $flops
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
}

proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [inst_center [$iterm getInst]]
    }
    return [list $x $y]
}

# get_property gives slack in the user's units (ps), not seconds
proc worst_eco_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set start_time [clock seconds]
set handle [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $handle]]
close $handle
set revision [dict get $edits revision]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "edit"}]
if {$step ni {edit final}} {
    utl::error FLW 106 "ECO_STEP must be edit or final, not $step"
}

if {$step eq "edit"} {

# base database
# It is read in place: the shared loader takes its folder from build, which then turns to the revision's.
set revision_build $build
set build $::env(ECO_BASE)
load_stage_corners 6_final
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $build/6_final.spef
}
set build $revision_build
file mkdir $build/logs
set ::clock_tree_built 1
read_constraints func
report_corner_timing ${revision}_base

set block [ord::get_db_block]
set base_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_placement
global_route -start_incremental

# netlist edits
set eco_nets {}
set changed_pins {}
foreach name [dict get $edits new_nets] {
    odb::dbNet_create $block [odb_name $name]
}

set new_cells {}
foreach cell [dict get $edits new_cells] {
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [odb_name [dict get $cell name]]]
    dict for {pin net} [dict get $cell connections] {
        connect_pin $inst $pin [find_net $net]
    }
    lappend new_cells $inst
}

# New flops become the scan flop of the base's kind, join their clock_like flop's leaf and scan enable,
# and follow it in its chain.
set new_flops {}
foreach flop [dict get $edits new_flops] {
    set name [dict get $flop name]
    set master [dict get $flop master]
    if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        utl::error FLW 78 "new flop $name: $master has no scan twin"
    }
    set neighbour [find_instance [dict get $flop clock_like]]
    if {![string match SDF* [[$neighbour getMaster] getName]]} {
        utl::error FLW 79 "clock_like [$neighbour getName] of $name is no scan flop"
    }
    set inst [odb::dbInst_create $block [find_master SDF${edge}x${drive}${suffix}] [odb_name $name]]
    dict for {pin net} [dict get $flop connections] {
        connect_pin $inst $pin [find_net $net]
    }
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        connect_pin $inst QN [odb::dbNet_create $block "scan_q_[$inst getName]"]
    }
    connect_pin $inst CLK [[$neighbour findITerm CLK] getNet]
    connect_pin $inst SE [[$neighbour findITerm SE] getNet]

    set link [[$neighbour findITerm QN] getNet]
    set successor [scan_successor $link]
    if {![llength $successor]} {
        utl::error FLW 80 "no scan successor after [$neighbour getName]"
    }
    set cut [lindex $successor 0]
    connect_pin [$cut getInst] [[$cut getMTerm] getName] [[$inst findITerm QN] getNet]
    connect_pin $inst SI $link
    lappend new_flops [list $inst $neighbour]
}

foreach change [dict get $edits reconnect] {
    connect_pin [find_instance [dict get $change instance]] [dict get $change pin] [find_net [dict get $change net]]
}

# Removed cells must have lost every load, except other removed cells.
set removed [lmap name [dict get $edits remove_cells] { find_instance $name }]
set removed_names [lmap inst $removed { $inst getName }]
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        touch_net $net
        if {![$iterm isOutputSignal]} continue
        if {[llength [$net getBTerms]]} {
            utl::error FLW 81 "removed cell [$inst getName] drives a port"
        }
        foreach load [$net getITerms] {
            if {[[$load getInst] getName] ni $removed_names} {
                utl::error FLW 82 "removed cell [$inst getName] still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
    }
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset eco_nets $name
    }
}

# placement
# A new cell starts at the centre of the placed pins that it connects to, a new flop on its clock_like
# flop. Cells that connect only to other new cells wait for a later pass.
foreach pair $new_flops {
    lassign $pair inst neighbour
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
}
set unplaced $new_cells
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
                lassign [pin_center $other] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        utl::error FLW 83 "new cells [join [lmap inst $waiting { $inst getName }] {, }] connect to nothing placed"
    }
    set unplaced $waiting
}
set_placement_padding -global -left 1 -right 1
legalize_new_cells $base_cells

# routing
foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/${revision}_congestion.rpt

# Routed incrementally, the touched nets left 227 markers in bte_fair and 1,026 in bte_huge that the router
# did not clear, so every signal wire but the untouched clock nets' is removed and the block is routed again
# in detail. New guides for every net (a full global route) moved the base's own nets: in bte_fair_16 two of
# them, the transmit line registers' line_data[354] and [352] into three loads each, went from 214.1 and
# 159.9 ps at SS to 361.0 and 357.6 ps, over the 320 ps limit. The detailed route therefore follows the
# guides that the database holds, the base's own for the nets that the edits left and the incremental
# global route's for the touched ones; a probe of the base's timing ECO routed so on base_15 and met every
# corner (runs/base_15.rst). A net with pins on two or more cells but no guide gets new guides first.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] ne "CLOCK" || [dict exists $eco_nets [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $net
    }
}
utl::info FLW 115 "$removed signal wires removed, [llength $unguided] nets without a guide given new ones"
hold_congestion_report ${revision}_route_guides
if {[llength $unguided]} {
    renew_guides $unguided ${revision}_route
}
route_changes ${revision}_route
save_stage 6_1_eco_route
extract_stage 6_1_eco_route
hold_congestion_report 6_1_eco_route_guides
close_open_nets 6_1_eco_route
report_corner_timing ${revision}_routed

# repair of the new paths
# Setup and hold are judged, in the base's timing ECO margins, only through the pins that the edits
# connected (a new flop's clock and scan enable aside) and the drivers of their nets. Every other cell and
# net is dont_touch, so the repair stays on the ECO's paths, except for the design-rule repair of the base's
# nets and the resizing of base cells on the change's failing paths below.
set eco_pins {}
set eco_insts {}
set eco_signal_nets {}
foreach changed $changed_pins {
    lassign $changed name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set pin [sta::find_pin $name/$pin_name]
    if {$pin ne "NULL"} {
        lappend eco_pins $pin
    }
    dict set eco_insts $name 1
    set net [[$inst findITerm $pin_name] getNet]
    dict set eco_signal_nets [$net getName] 1
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set driver_name [[$driver getInst] getName]
        dict set eco_insts $driver_name 1
        set pin [sta::find_pin $driver_name/[[$driver getMTerm] getName]]
        if {$pin ne "NULL"} {
            lappend eco_pins $pin
        }
    }
}
free_scan_enable
set setup_before [worst_eco_slack $eco_pins slack_max]
set hold_before [worst_eco_slack $eco_pins slack_min]
puts [format "%s paths: setup %.1f ps, hold %.1f ps" $revision $setup_before $hold_before]
set repaired {}
set masters {}
set held {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $eco_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {![dict exists $eco_signal_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
# The resizer stops (RSZ-3006) when it cannot put a buffer before a load that is dont_touch, which a net of
# the change can reach in the base (bte_huge), so the base's cells are free in both design-rule repairs.
foreach object $held {
    if {[string match *dbInst* $object]} {
        $object setDoNotTouch 0
    }
}
# The repairs run inside the global router's incremental session, which must be open when a net is
# created for the router to learn of it: opened after them, it gave no guide to three nets of the repair's
# new buffers in bte_huge_07j (net21838, net21839, net21842) and one in bte_fair_07i (net21833), which
# stayed without a wire through a reroute from new guides until every signal net was routed again.
hold_congestion_report ${revision}_repair_start
global_route -start_incremental
# The global router's calls in this session leave the resizer estimating changed nets on its routes, which
# hold only the nets that it routed here: in bte_huge_16b the repair warned of missing routes on the
# change's nets (EST-0026) and saw +13.0 ps where the route gave -26.4 ps, and the design-rule repair below
# stopped on a base net whose route reached 2 of its 16 pins (RSZ-0074). Changed nets are therefore
# estimated on Steiner trees, as in the base's timing ECO, while every other net keeps its extracted
# parasitics.
est::set_parasitics_src placement
# The base's timing ECO repairs with a margin of eco_slew_margin (50%) since it routes every signal net
# again afterwards. Here only the repaired nets are routed again, from guides near their present wires, and
# the design-rule step below repairs every net on the routed wires, so the margin is smaller: at 50% the
# repair in bte_huge_16 put eight of its 14 buffers on four of the change's nets at 158 to 178 ps, half the
# limit, which took the revision to 152 cells added against the 150 allowed.
set revision_slew_margin 20
repair_design -slew_margin $revision_slew_margin -cap_margin $revision_slew_margin
# Every signal net was routed again, and in bte_fair 14 pins of base nets came out over the slew limit
# at SS and 31 at FF (up to 348 ps). The base's nets are therefore repaired too, without margin, so that
# the changed cells stay few.
foreach object $held {
    $object setDoNotTouch 0
}
repair_design
# The resizer's buffering and unbuffering moves read global routes, which a routed database gives it
# only in part (RSZ-0074, or a crash in getPinGridPositions), so setup is repaired by sizing alone. A
# resized cell is taken off its nets and put back, which a dont_touch net refuses (ODB-0372: a pin swap in
# bte_huge_04, a threshold swap in a later trial), so only the cells are held here; sizing adds nothing to
# a net, and the nets are held again for the hold repair.
foreach object $held {
    if {[string match *dbInst* $object]} {
        $object setDoNotTouch 1
    }
}
if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "vt_swap,sizeup"
}
# Setup paths of the base move too: the change's new gate in bte_fair sat on a path whose placement
# buffers (BUFx2 into 23 fF) left 37.8 ps missing at SS, and the reroute took the rotator's flush into its
# window slices to -18.8 ps. The cells of every path that still fails may then change threshold or size in
# place, but not buffer.
if {[slack_ps [sta::worst_slack_cmd max]] < 0} {
    set path_insts {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
            if {[string match ICG* [[$inst getMaster] getName]] || [dict exists $eco_insts [$inst getName]]} continue
            dict set path_insts [$inst getName] $inst
        }
    }
    dict for {name inst} $path_insts {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $net setDoNotTouch 0
            }
        }
    }
    utl::info FLW 85 "[dict size $path_insts] cells on failing setup paths may be resized"
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "vt_swap,sizeup"
}
foreach object $held {
    $object setDoNotTouch 1
}
if {$hold_before < $eco_hold_margin} {
    repair_hold_caught
}
foreach object $held {
    $object setDoNotTouch 0
}

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        dict set unchanged $name 1
    } else {
        lappend repaired $inst
    }
}
puts "$revision repair: [llength $repaired] cells new or resized"
if {[llength $repaired]} {
    # The global router learns of a changed net only through its pins' callbacks, so every pin of such a
    # net is taken off and put back in the incremental session.
    legalize_new_cells $unchanged
    set rerouted [signal_nets_of $repaired]
    dict for {name net} $rerouted {
        touch_net $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -congestion_report_file $reports/${revision}_repair_congestion.rpt
    hold_congestion_report ${revision}_repair_guides
    route_changes ${revision}_repair
    save_stage 6_2_eco_repair
    extract_stage 6_2_eco_repair
    hold_congestion_report 6_2_eco_repair_guides
    close_open_nets 6_2_eco_repair
    report_corner_timing ${revision}_repaired
    puts [format "%s paths repaired: setup %.1f ps, hold %.1f ps" $revision [worst_eco_slack $eco_pins slack_max] \
        [worst_eco_slack $eco_pins slack_min]]
} else {
    global_route -end_incremental -congestion_report_file $reports/${revision}_repair_congestion.rpt
}
set routed [expr {[llength $repaired] ? "6_2_eco_repair" : "6_1_eco_route"}]

# design rules on the routed wires
# The routes can take a net over its slew limit: in bte_huge_07k the 28 loads of net3924 saw up to
# 339.5 ps at FF against Liberty's 320 ps, and its driver's SLVT twin still gave 337.3 ps, so the wire sets
# it. The design-rule repair therefore runs again on the extracted parasitics of the last route, inside an
# incremental session of the global router, and its new and resized cells are legalized and their nets
# routed as the repair's were.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
hold_congestion_report ${revision}_rules_start
global_route -start_incremental
est::set_parasitics_src placement
repair_design
# On the extracted wires the resizer found net3924's miss and left it (RSZ-0034, nothing inserted). A net
# still over its limit that drives a buffer among its loads hands that buffer the loads nearer to it than
# to the net's driver, which adds no cell (bte_huge's change alone adds 138 of the 150 allowed); without such
# a buffer, a buffer of the driver's kind takes the half of its loads farthest from the driver, placed at
# their centre. A net of fewer than four loads has no half worth a cell: its driver takes the strongest cell
# of its kind instead, registers included (the resizer left line_data[354]'s SDFHx2 in bte_fair_16, 361.0 ps
# at SS into three loads), and a net whose driver is the strongest already is split only from two loads on.
set split 0
set rebalanced {}
set upsized 0
dict for {name net} [slew_violators] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set load_count [expr {[llength [$net getITerms]] - 1}]
    if {$load_count < 4} {
        set inst [$driver getInst]
        set former [[$inst getMaster] getName]
        set twin [stronger_twin [$inst getMaster]]
        if {$twin ne "" && ![string match ICG* $former]} {
            $inst swapMaster $twin
            incr upsized
            utl::info FLW 116 "$name over its slew limit into $load_count loads: [$inst getName] from $former to [$twin getName]"
            continue
        }
        if {$load_count < 2} {
            utl::warn FLW 117 "$name over its slew limit into $load_count load, driven by the strongest $former: left to the final step"
            continue
        }
    }
    lassign [pin_center $driver] dx dy
    set loads {}
    set helper ""
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [$iterm isOutputSignal]} continue
        lassign [pin_center $iterm] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$helper eq "" && [regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set helper $inst
        }
    }
    if {$helper ne ""} {
        lassign [inst_center $helper] hx hy
        set branch [[$helper findITerm Y] getNet]
        set moved 0
        foreach load $loads {
            lassign $load distance iterm x y
            if {[$iterm getInst] eq $helper || abs($x - $hx) + abs($y - $hy) >= $distance} continue
            $iterm disconnect
            $iterm connect $branch
            incr moved
        }
        if {$moved} {
            dict set rebalanced $name $net
            dict set rebalanced [$branch getName] $branch
            utl::info FLW 110 "$name over its slew limit: $moved of [llength $loads] loads moved to [$helper getName]'s net [$branch getName]"
            continue
        }
    }
    set master [[$driver getInst] getMaster]
    set master [$master getName]
    if {![regexp {^BUF} $master]} {
        set master BUFx4f[string range $master [string first _ASAP7 $master] end]
    }
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set buffer [odb::dbInst_create $block [find_master $master] slew_buffer_$split]
    set branch [odb::dbNet_create $block slew_net_$split]
    set xs 0
    set ys 0
    foreach load $far {
        lassign $load distance iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr xs $x
        incr ys $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]
    $buffer setPlacementStatus PLACED
    touch_net $branch
    utl::info FLW 109 "$name over its slew limit: [llength $far] of [llength $loads] loads behind [$buffer getName] ($master)"
    incr split
}
set kept {}
set ruled {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        dict set kept $name 1
    } else {
        lappend ruled $inst
    }
}
puts "$revision design rules: [llength $ruled] cells new or resized ($upsized drivers of small nets among them) and [dict size $rebalanced] nets rebalanced on the routed wires"
if {[llength $ruled] || [dict size $rebalanced]} {
    legalize_new_cells $kept
    dict for {name net} [dict merge [signal_nets_of $ruled] $rebalanced] {
        touch_net $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -congestion_report_file $reports/${revision}_rules_congestion.rpt
    hold_congestion_report ${revision}_rules_guides
    route_changes ${revision}_rules
    save_stage 6_3_eco_rules
    extract_stage 6_3_eco_rules
    hold_congestion_report 6_3_eco_rules_guides
    close_open_nets 6_3_eco_rules
    report_corner_timing ${revision}_rules
    set routed 6_3_eco_rules
} else {
    global_route -end_incremental -congestion_report_file $reports/${revision}_rules_congestion.rpt
}

# The last routed stage, with its parasitics, is the database that the swaps take.
file copy -force $build/$routed.odb $build/5_3_eco.odb
file copy -force $build/$routed.spef $build/5_3_eco.spef
set handle [open $build/eco_nets.txt w]
puts $handle [join [dict keys $eco_nets] \n]
close $handle
puts "$revision edits: [llength $repaired] cells new or resized, [dict size $eco_nets] nets rerouted, [expr {[clock seconds] - $start_time}] s"
exit
}

# final step
load_stage_corners 5_3_eco
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $build/5_3_eco.spef
}
set ::clock_tree_built 1
read_constraints func
report_corner_timing ${revision}_swapped
set block [ord::get_db_block]

# slew on the routed wires
# The change's route can lengthen a base net's wire: in bte_huge_07k the 28 loads of net3924, a placement
# buffer's net that sign-off had passed in the base, saw up to 339.5 ps at FF against Liberty's 320 ps. The
# driver of each pin over its limit at the loaded corners swaps to its SLVT twin, which keeps footprint,
# pins and wires; a register, clock gate, clock net or port driver keeps its cell.
set slew_nets [slew_violators]
set slew_swaps 0
dict for {name net} $slew_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(S?DF|DHL|DLL|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slew_swaps
}
puts "$revision slew: [dict size $slew_nets] nets over the slew limit, $slew_swaps drivers swapped to SLVT, [dict size [slew_violators]] nets over after"
if {$slew_swaps} {
    report_corner_timing ${revision}_slew
}

# fill and outputs
filler_placement [concat {*}[lmap flavour $flavours { lmap cell $fill_cells { string cat $cell [cell_suffix $flavour] } }]]
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# scan chain report
# The chains are traced again through the edited netlist, and every scan flop must be on one.
set handle [open $::env(ECO_BASE)/reports/scan_chains.txt]
set lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $reports/scan_chains.txt w]
puts $handle [lindex $lines 0]
set on_chains 0
foreach line [lrange $lines 1 end] {
    lassign $line chain domain
    set flops [trace_chain $chain]
    incr on_chains [llength $flops]
    puts $handle [join [list $chain $domain [llength $flops] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]]
}
close $handle
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { string match SDF* [[$inst getMaster] getName] }] 1]]
if {$on_chains != $scan_flops} {
    utl::error FLW 84 "$on_chains flops on the scan chains, $scan_flops scan flops in the design"
}

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $build/6_final.spef
}
report_corner_timing 6_final
set nets [open_nets]
if {[llength $nets]} {
    utl::error FLW 95 "6_final: [llength $nets] nets open: [join [lmap net $nets { $net getName }] {, }]"
}

# figures
# The base's cells from its own database, read beside the revision's
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)/6_final.odb
set base_cells {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set handle [open $build/eco_nets.txt]
set rerouted [llength [split [string trim [read $handle]] \n]]
close $handle
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    incr kept
    lassign [dict get $base_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
puts "$revision: $added cells added, $resized resized, $moved moved, [expr {[dict size $base_cells] - $kept}] removed, $rerouted nets rerouted"
