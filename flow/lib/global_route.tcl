# Global route with the per-layer adjustments of the settings, then repair with routed parasitics

source $::env(FLOW_DIR)/lib/openroad.tcl

load_stage_corners 4_cts
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_placement

# Overflow stops the stage here, with the congestion map in the reports. The router writes a map only
# where it finds congestion, so an older one is removed first.
file delete -force {*}[glob -nocomplain $reports/5_1_congestion*.rpt]
pin_access
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/5_1_congestion.rpt -verbose

# repair with routed parasitics
estimate_parasitics -global_routing
report_corner_timing 5_1_routed
set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose

global_connect
save_stage 5_1_grt

estimate_parasitics -global_routing
report_corner_timing 5_1_grt
