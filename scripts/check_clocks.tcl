# Clock latency and skew of core_clk and ctrl_clk at one corner (CORNER: SS, FF or TT) on a database with a
# built tree (CHECK_DB), with the port registers' spread about the mean. It measures and writes them; the
# port-register limit is judged by sign-off's clocks check, so this fails only where a register has no clock.

source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
set corner $::env(CORNER)
read_timing_views $corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

set ::clock_tree_built 1
read_constraints func

# Routed wires are extracted, placed ones estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # The timer takes extracted parasitics only from a SPEF: without this the wires had no delay, and the
    # mean core_clk latency at SS read 243 ps where sign-off measured 409 ps.
    write_spef $build/check_clocks_$corner.spef
    read_spef $build/check_clocks_$corner.spef
} else {
    set_clock_wire_rc
    estimate_parasitics -placement
}

# Latency of each register's clock pin, midway between early and late, as the port budgets count it
set latencies {core {} ctrl {}}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} {
        fail "[$inst getName]/CLK has no clock arrival"
        continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "[$inst getName]/CLK has no clock arrival"
        continue
    }
    dict set latencies [clock_domain $inst] [string map {\\ ""} [$inst getName]] [expr {($early + $late) / 2}]
}

# Registers that ports reach or leave from, scan_en and the resets aside
set port_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {core_clk core_rst_n ctrl_rst_n scan_en}} {
        lappend port_inputs $port
    }
}
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [string map {\\ ""} [get_full_name [get_cells -of_objects [get_property $path endpoint]]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    dict set port_registers [string map {\\ ""} [get_full_name [get_cells -of_objects [get_property $path startpoint]]]] 1
}

set lines [list "corner $corner, [file tail $::env(CHECK_DB)]"]
lappend lines [format "%-9s %9s %9s %9s %9s %9s %9s %6s  %s" clock registers min_ps mean_ps max_ps skew_ps port_ps ports worst_port]
foreach {domain clock} {core core_clk ctrl ctrl_clk} {
    set values [dict values [dict get $latencies $domain]]
    if {![llength $values]} {
        fail "no registers on $clock"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set spread 0.0
    set count 0
    set worst ""
    dict for {name latency} [dict get $latencies $domain] {
        if {![dict exists $port_registers $name]} continue
        incr count
        if {abs($latency - $mean) > $spread} {
            set spread [expr {abs($latency - $mean)}]
            set worst $name
        }
    }
    lappend lines [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %6d  %s" $clock [llength $values] $minimum $mean $maximum \
        [expr {$maximum - $minimum}] $spread $count $worst]
}

set handle [open $::env(CLOCK_REPORT) a]
puts $handle [join $lines \n]
puts $handle ""
close $handle
puts [join $lines \n]

if {$failures} {
    puts "check_clocks: $failures failures at $corner"
    exit 1
}
puts "check_clocks: $corner held"
