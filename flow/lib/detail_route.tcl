# Detailed route, antenna check

source $::env(FLOW_DIR)/lib/openroad.tcl

load_stage 5_1_grt
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_maze.log \
    -droute_end_iter $route_iterations -verbose 1

# ASAP7's LEF has no antenna rules, so this finds nothing by construction; it runs to keep the step.
check_antennas -report_file $reports/5_2_antennas.rpt

save_stage 5_2_route
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/5_2_route_drc.rpt]]]]
puts "5_2_route: $violations violations"
if {$violations} {
    utl::error FLW 50 "detailed route left $violations violations, see $reports/5_2_route_drc.rpt"
}
