# Delays the clock of one input register of a bte database with a built tree, for the expected-failure test
# of scripts/check_clocks.tcl

source $::env(FLOW_DIR)/lib/openroad.tcl
read_timing_views $timing_corner
read_db $::env(CHECK_DB)

# Four buffers in front of the clock pin of a register behind the acknowledgment inputs
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set register ""
foreach path [find_timing_paths -from [get_ports ack_*] -path_delay max -group_path_count 100] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[string match SDF* [get_property $cell ref_name]]} {
        set register [get_full_name $cell]
        break
    }
}
for {set index 0} {$index < 4} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $register/CLK] -buffer_name broken_clock_$index
}
detailed_placement
puts "skewed register: [string map {\\ {}} $register]"
write_db $::env(BROKEN_DB)
