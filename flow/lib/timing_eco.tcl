# Timing ECO on the routed database: repair on extracted parasitics, then route the changed nets again

source $::env(FLOW_DIR)/lib/openroad.tcl

load_stage_corners 5_2_route
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_placement

# extracted parasitics
# They come from extract.tcl in a session before this one, since extraction drops the router's patches from
# the clock wiring that this stage keeps. The SDC comes after them, because the port budgets count from the
# clock arrivals that they give.
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $build/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints func
report_corner_timing 5_3_routed
free_scan_enable

# repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Only new and resized cells move in legalization. A cell swapped to another threshold voltage keeps its
# footprint, so it stays where it is.
proc same_footprint {master other} {
    return [expr {[regsub {_ASAP7_75t_S?L$} $master ""] eq [regsub {_ASAP7_75t_S?L$} $other ""]}]
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock]} continue
    if {[dict exists $before $name] && [same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Routing again
# Incremental routing of the changed nets in a fresh session left the router without guides for the others
# (2.5 million markers after its first pass), so every signal wire is removed and the block is routed again
# from new guides. The clock nets keep their wires: routed again in base_01, they moved the port registers'
# latency by up to 64 ps and the clock-pin slew to 89 ps.
# A clock net that reaches a resized register is routed again as well, since its pin has moved.
set moved_clocks {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set moved_clocks [$net getName] 1
        }
    }
}
utl::info FLW 61 "timing ECO: [llength $changed] new or resized cells, [dict size $moved_clocks] clock nets routed again"
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] ne "CLOCK" || [dict exists $moved_clocks [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
pin_access
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/5_3_congestion.rpt -verbose
detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
save_stage 5_3_eco
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/5_3_route_drc.rpt]]]]
puts "5_3_eco: $violations violations"
if {$violations} {
    utl::error FLW 62 "detailed route after the timing ECO left $violations violations, see $reports/5_3_route_drc.rpt"
}
