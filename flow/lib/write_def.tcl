# DEF of a stage's database (STAGE) for the layout picture

source $::env(FLOW_DIR)/lib/openroad.tcl
read_db $build/$::env(STAGE).odb
write_def $build/$::env(STAGE)_picture.def
