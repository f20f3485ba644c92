# Fill, supplies, the final database and its views, then extracted timing at each corner

source $::env(FLOW_DIR)/lib/openroad.tcl

load_stage_corners 5_3_eco
filler_placement [concat {*}[lmap flavour $flavours { lmap cell $fill_cells { string cat $cell [cell_suffix $flavour] } }]]
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints func
report_corner_timing 6_final
