# One round (ECO_ROUND) of the timing ECO on the routed database, in two sessions (ECO_MODE). The func session
# repairs design rules, setup and hold on extracted parasitics; the shift session repairs hold in shift, where
# ctrl_clk follows core_clk, then legalizes the new cells and routes the signal nets again.

source $::env(FLOW_DIR)/lib/openroad.tcl

set round $::env(ECO_ROUND)
set mode $::env(ECO_MODE)
set input [expr {$round == 1 ? "5_2_route" : "5_3_eco"}]
load_stage_corners [expr {$mode eq "func" ? $input : "5_3_func"}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_placement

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
    save_stage 5_3_func
    exit
}

if {$mode eq "func"} {
    report_corner_timing 5_3_round_$round
    free_scan_enable

    # cells as they were, for legalization in the shift session
    set handle [open $build/5_3_before.txt w]
    foreach inst [$block getInsts] {
        puts $handle [list [$inst getName] [[$inst getMaster] getName]]
    }
    close $handle

    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

    # hold buffers on failing setup paths
    # An earlier stage's hold buffers on a net that a setup path shares cost that path their delay (in
    # base_03, two at the ack_data port and one at the count RAM's write data, 145 ps). They come out here,
    # and hold repair below puts what the short paths need on their own branches.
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

    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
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
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
if {[llength $protected]} {
    unset_dont_touch $protected
}
set before {}
foreach line [split [read -nonewline [open $build/5_3_before.txt]] \n] {
    dict set before [lindex $line 0] [lindex $line 1]
}

# Only new and resized cells move in legalization. A cell swapped to another threshold voltage keeps its
# footprint, so it stays where it is.
proc same_footprint {master other} {
    return [expr {[regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} $other ""]}]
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
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Routing again
# Incremental routing of the changed nets in a fresh session left the router without guides for the others
# (2.5 million markers after its first pass), and in a later round stopped on pins without access points
# (DRT-1231) and left markers, so in every round each signal wire is removed and the block is routed again
# from new guides. The clock nets keep their wires: routed again in base_01, they moved the port registers'
# latency by up to 64 ps and the clock-pin slew to 89 ps. A clock net that reaches a resized register is
# routed again as well, since its pin has moved.
set moved_clocks {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set moved_clocks [$net getName] 1
        }
    }
}
utl::info FLW 61 "timing ECO round $round: [llength $changed] new or resized cells, [dict size $moved_clocks] clock nets routed again"
route_all_signals $moved_clocks 5_3

# The router can stop on a pin that it finds no access point for, on a net that was not touched (DRT-1231).
# That net's wires are removed as well and the route is started again.
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= $access_retries || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name pin]} {
        utl::error FLW 63 "detailed route in round $round of the timing ECO failed: $message"
    }
    set net [[[$block findInst $name] findITerm $pin] getNet]
    utl::info FLW 64 "no access point on $name/$pin, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_stage 5_3_eco
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/5_3_route_drc.rpt]]]]
puts "5_3_eco round $round: $violations violations"
if {$violations} {
    utl::error FLW 62 "detailed route in round $round of the timing ECO left $violations violations, see $reports/5_3_route_drc.rpt"
}
