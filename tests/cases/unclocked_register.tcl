# Takes the clock off one input register of a bte database with a built tree, for the expected-failure test
# of scripts/check_clocks.tcl

source $::env(FLOW_DIR)/lib/openroad.tcl
read_timing_views $timing_corner
read_db $::env(CHECK_DB)

set register ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match *u_tracker.update_in_flight* [$inst getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "no u_tracker.update_in_flight register found"
}
[$register findITerm CLK] disconnect
puts "unclocked register: [$register getName]"
write_db $::env(BROKEN_DB)
