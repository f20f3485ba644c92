# Port registers' clock arrival on the timing ECO's routed database (PORT_WINDOW_STEP: measure or mend)

source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/open_nets.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

set step $::env(PORT_WINDOW_STEP)
set attempt $::env(PORT_WINDOW_ATTEMPT)
load_stage 5_3_eco
read_spef $build/5_3_eco.spef
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# arrivals at SS, as sign-off measures them
# Each register's clock pin counts midway between its early and late arrival, against the mean of every
# core_clk register, as scripts/check_clocks.tcl reports and sign-off's clocks check judges.
proc pin_arrival {inst} {
    set pin [get_pins "[$inst getName]/CLK"]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        utl::error FLW 130 "[$inst getName]/CLK has no clock arrival"
    }
    return [expr {($early + $late) / 2}]
}

proc window_offsets {} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [clock_domain $inst] eq "core"} {
            set sum [expr {$sum + [pin_arrival $inst]}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    set offsets {}
    foreach name [dict keys [port_registers]] {
        set inst [$block findInst $name]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [clock_domain $inst] ne "core"} continue
        dict set offsets $name [expr {[pin_arrival $inst] - $mean}]
    }
    return [list $mean $offsets]
}

lassign [window_offsets] mean offsets
set worst 0.0
set worst_name ""
set outside {}
dict for {name offset} $offsets {
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
    }
    if {abs($offset) > $port_window_aim} {
        dict set outside $name $offset
    }
}
set summary [format "attempt %d: %d port registers, core_clk mean %.1f ps, worst %s at %+.1f ps, %d outside %.1f ps" \
    $attempt [dict size $offsets] $mean $worst_name $worst [dict size $outside] $port_window_aim]
set handle [open $reports/5_3_port_window.txt a]
puts $handle $summary
dict for {name offset} $outside {
    puts $handle [format "  %-50s %+7.1f ps" $name $offset]
}
close $handle
utl::info FLW 131 $summary

if {![dict size $outside]} {
    exit 0
}
if {$step eq "measure"} {
    if {abs($worst) > $port_window_limit} {
        utl::error FLW 132 [format "%s is %.1f ps from the core_clk mean at SS, outside the window of %.1f ps" \
            $worst_name $worst $port_window_limit]
    }
    utl::warn FLW 133 "[dict size $outside] port registers outside the aim of $port_window_aim ps, inside the window"
    exit 0
}

# mend
# A late register takes its clock from the net above its leaf buffer, one buffer earlier, and an early one
# gets a delay buffer in front of its clock pin. Every net is made inside the global router's incremental
# session, so that the changed clock nets alone get new guides and are routed again.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set kept {}
foreach inst [$block getInsts] {
    dict set kept [$inst getName] 1
}
hold_congestion_report 5_3_port_start
global_route -start_incremental

set touched {}
set raised 0
set delayed 0
dict for {name offset} $outside {
    set iterm [[$block findInst $name] findITerm CLK]
    set leaf [$iterm getNet]
    dict set touched [$leaf getName] $leaf
    if {$offset > 0} {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            utl::warn FLW 134 "$name is late but its leaf is not driven by a buffer"
            continue
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        $iterm disconnect
        $iterm connect $feed
        dict set touched [$feed getName] $feed
        incr raised
    } else {
        set master [[ord::get_db] findMaster $clock_balance_buffer]
        set buffer [odb::dbInst_create $block $master clkbuf_port_window_${attempt}_$delayed]
        set net [odb::dbNet_create $block clknet_port_window_${attempt}_$delayed]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        set location [[$iterm getInst] getLocation]
        $buffer setLocation [expr {[lindex $location 0] - [$master getWidth]}] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        dict set touched [$net getName] $net
        incr delayed
    }
}
utl::info FLW 135 "port window, attempt $attempt: $raised late registers fed from above their leaf, $delayed early ones delayed"
if {$raised + $delayed == 0} {
    exit 0
}
set_placement_padding -global -left 1 -right 1
legalize_new_cells $kept
refresh_nets [dict values $touched]
hold_congestion_report 5_3_port_guides
global_route -end_incremental -congestion_report_file $::held_congestion_report
route_changes 5_3_port_route
save_stage 5_3_eco

# extraction in a session of its own, as extract_stage does for the multi-corner sessions
proc extract_saved {} {
    global build
    set ::env(STAGE) 5_3_eco
    exec openroad -exit -no_init -threads $::env(NUM_THREADS) $::env(FLOW_DIR)/lib/extract.tcl \
        >& $build/logs/5_3_port_extract.log
    read_spef $build/5_3_eco.spef
}

extract_saved
set open [open_nets]
if {[llength $open]} {
    utl::info FLW 136 "[llength $open] nets open after the port window's route, routed again"
    renew_guides $open 5_3_port
    route_changes 5_3_port_route
    save_stage 5_3_eco
    extract_saved
    if {[llength [open_nets]]} {
        utl::error FLW 137 "[llength [open_nets]] nets still open after the port window's route"
    }
}
close [open $build/5_3_port_window.mended w]
