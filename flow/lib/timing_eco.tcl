# One round (ECO_ROUND) of the timing ECO on the routed database, in two sessions (ECO_MODE). The func session
# repairs design rules, setup and hold on extracted parasitics; the shift session repairs hold in shift, where
# ctrl_clk follows core_clk, then legalizes the new cells, routes the nets that the round changed and
# extracts.

source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/open_nets.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

set round $::env(ECO_ROUND)
set mode $::env(ECO_MODE)
# The first round routes every signal net again, the later ones only the nets that they changed (below).
# ECO_FULL=1 routes every signal net in any round (eco_rounds.sh, when a round routed incrementally fails).
set incremental [expr {$round > 1 && !([info exists ::env(ECO_FULL)] && $::env(ECO_FULL) eq "1")}]
set input [expr {$round == 1 ? "5_2_route" : "5_3_eco"}]
load_stage_corners [expr {$mode eq "func" ? $input : "5_3_func"}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_placement

# A net's pins by name, sorted, to find the nets whose pins the repairs changed
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

# extracted parasitics
# They come from extract.tcl in a session before this one, since extraction drops the router's patches from
# the clock wiring that this stage keeps. The SDC comes after them, because the port budgets count from the
# clock arrivals that they give. Nets that the func session split keep the estimate of their new parts.
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $build/$input.spef
}
set ::clock_tree_built 1
read_constraints $mode
set block [ord::get_db_block]

# Only new and resized cells move in legalization, with every other cell locked; they stay locked until
# the router's incremental session has ended, which legalizes the block once more (in base_10's first
# incremental round, that legalization without the padding moved cells of the func session's database, and
# the shift session's placement check then failed on 1,864 paddings). A cell swapped to another threshold
# voltage keeps its footprint, so it stays where it is. It returns the new and resized cells.
proc same_footprint {master other} {
    return [expr {[regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} $other ""]}]
}
proc legalize_changed {} {
    global build
    set block [ord::get_db_block]
    set before {}
    foreach line [split [read -nonewline [open $build/5_3_before.txt]] \n] {
        dict set before [lindex $line 0] [lindex $line 1]
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst isBlock]} continue
        if {[dict exists $before $name] && [same_footprint [dict get $before $name] [[$inst getMaster] getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    pad_late_change_sites
    detailed_placement
    check_placement -verbose
    return $changed
}
proc unlock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Hold repair with the nets of paths near a setup miss kept out, which the shift session keeps out too, and
# the end of the func session
proc repair_hold_and_save {} {
    global build hold_protect_margin eco_hold_margin hold_buffer_percent
    protect_setup_paths $hold_protect_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    set handle [open $build/5_3_protected.txt w]
    puts $handle [join [dict keys $::protected_nets] \n]
    close $handle
    release_setup_paths
    legalize_changed
    if {$::incremental} {
        hold_congestion_report 5_3_func
        global_route -end_incremental -congestion_report_file $::held_congestion_report
    }
    unlock_cells
    check_placement -verbose
    save_stage 5_3_func
    exit
}

if {$mode eq "func"} {
    report_corner_timing 5_3_round_$round
    free_scan_enable

    # cells as they were, for legalization in the shift session, and each net's pins, for its route
    set handle [open $build/5_3_before.txt w]
    foreach inst [$block getInsts] {
        puts $handle [list [$inst getName] [[$inst getMaster] getName]]
    }
    close $handle
    set handle [open $build/5_3_nets_before.txt w]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            puts $handle [list [$net getName] [net_pins $net]]
        }
    }
    close $handle

    # hold buffers on failing setup paths
    # An earlier stage's hold buffers on a net that a setup path shares cost that path their delay (in
    # base_03, two at the ack_data port and one at the count RAM's write data, 145 ps). They come out here,
    # and hold repair below puts what the short paths need on their own branches. They come out before the
    # router's incremental session opens: inside it, the removal stopped with GRT-0703 (no segment at the
    # pin position) in a second round on base_10's final database.
    set hold_buffers {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || ![string match hold* [get_full_name $cell]]} continue
            if {[string match BUF* [get_property $cell ref_name]]} {
                dict set hold_buffers [get_full_name $cell] 1
            }
        }
    }
    utl::info FLW 66 "[dict size $hold_buffers] hold buffers on failing setup paths removed"
    if {[dict size $hold_buffers]} {
        remove_buffers {*}[dict keys $hold_buffers]
    }

    # Every net that this session makes is made inside the global router's incremental session, whose end
    # gives it guides, so that the shift session can route it again. In it, setup is repaired by threshold
    # and size alone, as in the revision ECO. A swapped pin has no node in the extracted wires, so its wire
    # delay drops out of the estimate: in base_23's fourth round two swaps took the rob slices' clock-gate
    # enables from -51.9 to +21.0 ps as the resizer saw them (the OR3 behind a 97 um wire from 155.5 to
    # 54.7 ps), and the route gave -43.5 ps. Without swaps the resizer went on to buffering, which reads
    # global routes that the routed database has only in part, and stopped on RSZ-0074.
    set setup_options {}
    if {$incremental} {
        hold_congestion_report 5_3_func_start
        global_route -start_incremental
        set setup_options {-sequence vt_swap,sizeup}
    }
    split_slow_clock_leaves $input eco_$round

    # The margin covers the change of every wire in the first round's full route. A round routed
    # incrementally keeps the wires that it does not touch, and with the margin its repair rebuilt scan_en
    # nets that met the limit: in a third round on base_10's final database, a BUFx24 that it put on 62
    # scan-enable pins reached 359 ps at FF once routed, and 40 pins missed the limit. It repairs only misses.
    set slew_margin [expr {$incremental ? 0 : $eco_slew_margin}]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    # The session has no estimate of the wires (EST-0027), so the resizer sees a miss on the extracted wires
    # but cannot buffer it: in base_20's third round it found two (RSZ-0034) and left both, the transmit
    # line registers' QN nets _10382_ and _10650_ (SDFHx2, three and four loads, 367.2 and 354.7 ps at SS),
    # and the round ended with them. A net still over its limit gets the strongest driver of its kind,
    # registers included, which the next route and checks judge; a fourth round with this step on base_20's
    # database took both SDFHx2 to SDFHx4 and ended clean (runs/base_20.rst).
    upsize_slew_drivers 5_3_round_$round

    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$setup_options
    repair_hold_and_save
}

# shift-mode hold
# The nets that func setup protected stay out of reach here too, since shift's 5 ns clock sees no setup risk.
set protected {}
set names [split [read -nonewline [open $build/5_3_protected.txt]] \n]
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        set net [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    }
    if {$net ne ""} {
        lappend protected $net
    }
}
utl::info FLW 65 "[llength $protected] of [llength $names] nets kept from hold repair in func found again"
if {[llength $protected]} {
    set_dont_touch $protected
}
if {$incremental} {
    hold_congestion_report 5_3_shift_start
    global_route -start_incremental
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
if {[llength $protected]} {
    unset_dont_touch $protected
}
set changed [legalize_changed]

# Routing again
# From the second round on, only the nets that the round changed lose their wires and are routed again from
# new guides, inside the global router's incremental session, and every other wire stays as extracted. In
# base_10 each round removed every signal wire and routed the block again; the three routes took setup at
# SS to -58.5, -42.1 and -48.0 ps after repairs that had aimed at +20 ps, so the rounds did not converge.
# The first round changes thousands of cells, and routed incrementally on base_10's route (3,458 cells,
# 6,482 nets) it stopped at 1,482 markers that 40 iterations did not reduce, so it still removes every
# signal wire and routes the block again, with the clock nets that it touched. Changed are the nets
# whose pins differ from those before the round (new buffers, removed hold buffers, the registers that got a
# clock buffer of their own), and the nets of new, resized and moved cells (a clock net that reaches a
# resized register among them).
set touched {}
set before_pins {}
foreach line [split [read -nonewline [open $build/5_3_nets_before.txt]] \n] {
    dict set before_pins [lindex $line 0] [lindex $line 1]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set pin_changes [dict size $touched]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
if {$incremental} {
    utl::info FLW 61 "timing ECO round $round: [llength $changed] new or resized cells; [dict size $touched] nets routed again, $pin_changes of them with changed pins"
    refresh_nets [dict values $touched]
    hold_congestion_report 5_3_guides
    global_route -end_incremental -congestion_report_file $::held_congestion_report
} else {
    unlock_cells
    set clock_nets {}
    dict for {name net} $touched {
        if {[$net getSigType] eq "CLOCK"} {
            dict set clock_nets $name 1
        }
    }
    utl::info FLW 61 "timing ECO round $round: [llength $changed] new or resized cells; every signal net and [dict size $clock_nets] clock nets routed again"
    route_all_signals $clock_nets 5_3
}
unlock_cells
check_placement -verbose
route_changes 5_3_eco_route
save_stage 5_3_eco
extract_stage 5_3_eco
hold_congestion_report 5_3_eco_open
close_open_nets 5_3_eco
