# Hold ECO on the routed timing ECO database (5_3_eco), in place, for the few hold misses that the full rounds
# leave. A full round routes every signal net again from new global routes, which moved slack by tens of
# picoseconds in base_07 (a hold-only round took hold at FF from -4.4 to +9.4 ps and setup at SS from +5.3
# to -53.3 ps). Here only the nets of the failing endpoints get hold buffers, the new cells are legalized
# with every other cell locked, and only their nets are routed again, incrementally.
#
# Two steps (HOLD_STEP):
#   list, at FF alone as sign-off times it: the endpoints that miss hold in func go to
#       5_3_hold_endpoints.txt (shift timed the same endpoint in base_07);
#   fix, with the slow and fast corners: hold repair on those endpoints' nets alone, legalization, the
#       incremental route and a check for open nets.

source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/open_nets.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

set list_file $build/5_3_hold_endpoints.txt

if {$::env(HOLD_STEP) eq "list"} {
    read_timing_views FF
    read_db $build/5_3_eco.odb
    read_spef $build/5_3_eco.spef
    set ::clock_tree_built 1
    set endpoints {}
    read_constraints func
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    set handle [open $list_file w]
    puts $handle [join [dict keys $endpoints] \n]
    close $handle
    puts "5_3_hold list: [dict size $endpoints] endpoints miss hold at FF"
    exit
}

load_stage_corners 5_3_eco
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $build/5_3_eco.spef
}
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_placement
set block [ord::get_db_block]

set handle [open $list_file]
set names [split [read -nonewline $handle] \n]
close $handle
set free {}
foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 99 "hold endpoint $name not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set free [$net getName] $net
}
set kept {}
foreach inst [$block getInsts] {
    dict set kept [$inst getName] 1
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
hold_congestion_report 5_3_hold_start
global_route -start_incremental
repair_hold_caught
foreach net $held {
    $net setDoNotTouch 0
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} {
        lappend added $inst
    }
}
utl::info FLW 101 "hold ECO: [dict size $free] endpoint nets, [llength $added] cells added"
# The global padding of every other legalization, which the revisions' placement check holds the base's
# cells to. The late-change windows' wider padding is left out: set before the other cells are locked, it
# fell on 7,522 placed cells, which the placement check then failed (DPL-0033).
set_placement_padding -global -left 1 -right 1
legalize_new_cells $kept
set touched [signal_nets_of $added]
refresh_nets [dict values $touched]
hold_congestion_report 5_3_hold_guides
global_route -end_incremental -congestion_report_file $::held_congestion_report
route_changes 5_3_hold
save_stage 5_3_eco
extract_stage 5_3_eco
hold_congestion_report 5_3_hold_open
close_open_nets 5_3_eco
report_corner_timing 5_3_hold
puts "5_3_hold: [llength $added] hold buffers on [dict size $free] endpoint nets, [dict size $touched] nets routed again"
