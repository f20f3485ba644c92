# Extracted parasitics of a routed stage (STAGE) into its SPEF, in a session of its own, because extraction
# drops the router's patches from the database that it runs on

source $::env(FLOW_DIR)/lib/openroad.tcl

load_stage $::env(STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
