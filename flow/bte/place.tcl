# bte placement: global placement, port buffers and electrical repair, detailed placement, placed timing

source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

load_stage 2_floorplan
read_constraints func
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $layer_adjustment

# global placement
set_dont_use $dont_use_placement
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
# Placed again after the port buffers and the electrical repair instead (commit 86db543), the windows came
# out at 25.0% and 31.0% after placement and the tree, but setup at placement went from -76.8 to -231.2 ps
# and the first global route ended with 358 overflows on M6 (GRT-0116, base_09), so they are spread here,
# as in base_07.
spread_late_change_sites
save_stage 3_1_global

# scan chains
if {$scan_chains > 0} {
    stitch_scan_chains $scan_chains
}

# constants
# Synthesis leaves one tie cell of each kind for the whole block, so every load gets a tie of its own.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# ports and electrical repair
# Case analysis holds scan_en in func, and both buffer_ports and the resizer skip a constant net, so the
# hold is lifted while its port buffer and its thousands of loads are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4[cell_suffix $main_flavour]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The scan_out gates take scan_en from the port buffer, not from the end of its tree: deep in the tree the
# path from scan_en to scan_out took 2.5 ns at SS, where shift allows about 1 ns.
set enable_buffer [[lindex [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_root [[$enable_buffer findITerm Y] getNet]
foreach gate [get_cells scan_out_gate_*] {
    set input [[sta::sta_to_db_inst $gate] findITerm B]
    $input disconnect
    $input connect $enable_root
}
report_design_area

# detailed placement
set_placement_padding -global -left 1 -right 1
pad_late_change_sites
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added since the floorplan
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_place

# placed timing at SS, ideal clocks
estimate_parasitics -placement
report_stage_timing 3_place
check_constraints func

# routing congestion estimate
set_thread_count $::env(NUM_THREADS)
global_route -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $reports/3_place_congestion.rpt -verbose
