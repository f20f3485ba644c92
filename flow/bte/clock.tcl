# bte clock tree: one core_clk tree from its north pin on M5 to M7, the SRAMs on the register tree, then repair at SS and FF

source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

load_stage_corners 3_place
read_constraints func
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_clock_wire_rc
set_dont_use $dont_use_placement

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked them well apart from the registers, so
# their clock pins leave the tree until it is built and then hang on the register tree beside their leaves.
set sram_clocks {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm $net]
        $iterm disconnect
    }
}
utl::info FLW 31 "[llength $sram_clocks] SRAM clock pins taken off the tree"

# clock gates
# The RTL's wrapper gives ICGx1, whose output slew on a gated branch's trunk reached 143 ps against the
# 60 ps limit, so every gate is resized before the tree is built.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# tree
# The tree builder balances a gated branch only through paths of the root's clock, and finds none to
# registers of a generated clock, which left ctrl_clk 360 ps behind core_clk. The divided clock is therefore
# removed while the tree is built, so that the ctrl_clk registers count as core_clk sinks behind the divider
# gate; the SDC defines it again afterwards.
# Dummy loads are left out: the tree builder hung them on leaves for balance, and the leaf split below,
# which takes registers only, then passed over a tracker entry leaf of 15 registers at 76.7 ps (base_03).
delete_generated_clock [get_clocks ctrl_clk]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Register clock pins on a net, and the leaf nets among clock nets
proc leaf_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [$master getName]]} {
            return {}
        }
        lappend pins $iterm
    }
    return $pins
}

proc buffered_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[llength [leaf_registers $net]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

# registers on branch nets
# A branch net that drives leaf buffers also reached registers of its own across up to 45 um, whose clock
# pins saw up to 77 ps of slew at TT (the splitter's context branches). Those registers get a leaf buffer of
# their own at their centre, which the split below then divides like any other leaf.
set isolated 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
            lappend registers $iterm
        } else {
            incr others
        }
    }
    if {![llength $registers] || !$others} continue
    set buffer [odb::dbInst_create [ord::get_db_block] [[$driver getInst] getMaster] clkbuf_regs_$isolated]
    set leaf [odb::dbNet_create [ord::get_db_block] clknet_regs_$isolated]
    $leaf setSigType CLOCK
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $registers { lindex [inst_center [$iterm getInst]] 0 }]] / [llength $registers])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $registers { lindex [inst_center [$iterm getInst]] 1 }]] / [llength $registers])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr isolated
}
utl::info FLW 86 "$isolated branch nets' registers put behind leaf buffers of their own"

# leaf split
# Gated branches came with leaves of up to 19 registers whatever the cluster size, and their clock pins saw
# 70 ps of slew at TT against 60 ps. A leaf over the cluster size is split in two across its longer side,
# the second half driven by a copy of its buffer. A leaf longer than clock_leaf_span is split as well: in
# base_05 a rotator window slice leaf of 5 registers over 44 um was the last one over 60 ps (69.7 ps).
set block [ord::get_db_block]
set index 0
set pending [buffered_leaves]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set pins [leaf_registers $net]
    if {[llength $pins] < 2} continue
    set xs [lmap iterm $pins { lindex [inst_center [$iterm getInst]] 0 }]
    set ys [lmap iterm $pins { lindex [inst_center [$iterm getInst]] 1 }]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $pins] <= $clock_cluster_size && $span <= [um $clock_leaf_span]} continue
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set pins [lsort -command [list apply {{axis a b} {
        expr {[lindex [inst_center [$a getInst]] $axis] - [lindex [inst_center [$b getInst]] $axis]}
    }} $axis] $pins]
    set half [lrange $pins [expr {[llength $pins] / 2}] end]

    set driver [[net_driver $net] getInst]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
    set split [odb::dbNet_create $block clknet_split_$index]
    $split setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split
    foreach iterm $half {
        $iterm disconnect
        $iterm connect $split
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $half { lindex [inst_center [$iterm getInst]] 0 }]] / [llength $half])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $half { lindex [inst_center [$iterm getInst]] 1 }]] / [llength $half])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend pending $net $split
    incr index
}
utl::info FLW 38 "$index clock leaves split"

# leaf buffers among their registers
# The tree builder left some leaf buffers up to 70 um from their registers (the tracker's accept_clk
# leaves, 66 ps of clock-pin slew at TT before routing). Such a buffer moves to the centre of its
# registers, so that the long wire is on its input, where the slew is not limited.
set moved 0
foreach net [buffered_leaves] {
    set driver [[net_driver $net] getInst]
    lassign [inst_center $driver] driver_x driver_y
    set xs {}
    set ys {}
    set reach 0
    foreach iterm [leaf_registers $net] {
        lassign [inst_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$reach <= [um $clock_leaf_reach]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
}
utl::info FLW 87 "$moved leaf buffers moved among their registers"

# A leaf behind a delay buffer of its own, placed among its registers
proc delay_leaf {leaf name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] $name]
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    set centers {}
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend centers [inst_center [$iterm getInst]]
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    set x [expr {round([tcl::mathop::+ {*}[lmap center $centers { lindex $center 0 }]] / [llength $centers])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap center $centers { lindex $center 1 }]] / [llength $centers])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# A clock pin behind a delay buffer of its own, placed beside its cell
proc delay_pin {iterm name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_balance_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    set location [[$iterm getInst] getLocation]
    $buffer setLocation [expr {[lindex $location 0] - [$master getWidth]}] [lindex $location 1]
    $buffer setPlacementStatus PLACED
}

# Mean late arrival over register clock pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc branch_registers {net} {
    set pending [list $net]
    set pins {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# A clock input fed from the net above its buffer, one buffer earlier
proc feed_from_above {iterm} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $feed
    return 1
}

# gated branches
# The tree builder hangs each clock gate on the root's tree wherever its registers lie, so that whole gated
# branches reached their registers from 348 to 459 ps at SS in base_02, and hold repair paid for the spread.
# Early gates get delay buffers in front of their clock pins, and early leaves a delay buffer of their own,
# until each lies within tolerance of a target near the latest branches. Feeding late branches from higher up
# the tree in every round moved the load on the upper nets and did not settle, so that is done only once.
set_propagated_clock [all_clocks]
set_clock_wire_rc
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match $divider_pattern [$inst getName]]} {
        lappend gates $inst
    }
}
set core_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [clock_domain $inst] eq "core"} {
        lappend core_registers [$inst findITerm CLK]
    }
}
estimate_parasitics -placement
set branch_means {}
foreach gate $gates {
    set pins [branch_registers [[$gate findITerm GCLK] getNet]]
    if {[llength $pins]} {
        dict set branch_means $gate [mean_arrival $pins]
    }
}
set target [lindex [lsort -real [dict values $branch_means]] [expr {int([dict size $branch_means] * $clock_branch_quantile)}]]

# Gates later than the target are fed from one level higher up the tree, once, which mostly takes out a
# delay buffer that the tree builder put in front of them.
set raised 0
dict for {gate mean} $branch_means {
    if {$mean - $target > $clock_branch_tolerance} {
        incr raised [feed_from_above [$gate findITerm CLK]]
    }
}
estimate_parasitics -placement
utl::info FLW 40 [format "%d late gates fed from higher up, target %.1f ps" $raised $target]
for {set round 0} {$round < $clock_branch_rounds} {incr round} {
    set early 0
    foreach gate $gates {
        set pins [branch_registers [[$gate findITerm GCLK] getNet]]
        if {![llength $pins]} continue
        set offset [expr {$target - [mean_arrival $pins]}]
        if {$offset > $clock_branch_tolerance} {
            set count [expr {max(1, int($offset / $clock_balance_step))}]
            for {set step 0} {$step < $count} {incr step} {
                delay_pin [$gate findITerm CLK] clkbuf_gate_${round}_${early}_$step
            }
            incr early
        }
    }

    # leaves of the ungated tree and inside large gated branches
    estimate_parasitics -placement
    set delayed 0
    foreach leaf [buffered_leaves] {
        set pins [leaf_registers $leaf]
        if {[clock_domain [[lindex $pins 0] getInst]] ne "core"} continue
        if {$target - [mean_arrival $pins] > $clock_leaf_tolerance} {
            delay_leaf $leaf clkbuf_leaf_delay_${round}_$delayed
            incr delayed
        }
    }
    estimate_parasitics -placement
    utl::info FLW 39 [format "branch balance, round %d, target %.1f ps, core_clk mean %.1f ps: %d gates and %d leaves delayed" \
        $round $target [mean_arrival $core_registers] $early $delayed]
    if {$early + $delayed == 0} break
}

# ctrl_clk branch
# The divider gate hangs on the macro branch of the tree, which is shallower than the register branch, so
# ctrl_clk reached its registers early. Delay buffers go in front of the gate until both domains' registers
# see the same mean latency at the slow corner, because paths between the domains are timed as core_clk paths.
set_propagated_clock [all_clocks]
set_clock_wire_rc
estimate_parasitics -placement
set divider [lindex [get_cells -filter "ref_name =~ ICG*" $divider_pattern] 0]
proc mean_latencies {} {
    set sums {core 0.0 ctrl 0.0}
    set counts {core 0 ctrl 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set domain [clock_domain $inst]
        dict set sums $domain [expr {[dict get $sums $domain] + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
        dict incr counts $domain
    }
    return [list [expr {[dict get $sums core] / [dict get $counts core]}] [expr {[dict get $sums ctrl] / [dict get $counts ctrl]}]]
}
set index 0
lassign [mean_latencies] core_latency ctrl_latency
while {$ctrl_latency < $core_latency - $clock_balance_step / 2 && $index < $clock_balance_buffers} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins [get_full_name $divider]/CLK] \
        -buffer_name clkbuf_divider_$index
    incr index
    estimate_parasitics -placement
    lassign [mean_latencies] core_latency ctrl_latency
}
utl::info FLW 34 [format "%d buffers ahead of the divider, mean latency core_clk %.1f ps, ctrl_clk %.1f ps" \
    $index $core_latency $ctrl_latency]
if {$ctrl_latency < $core_latency - $clock_balance_step} {
    utl::error FLW 35 [format "ctrl_clk stays %.1f ps ahead of core_clk" [expr {$core_latency - $ctrl_latency}]]
}
if {$ctrl_latency > $core_latency + $clock_balance_step} {
    utl::error FLW 36 [format "ctrl_clk reaches its registers %.1f ps after core_clk" [expr {$ctrl_latency - $core_latency}]]
}

# Clock nets reached from a net through clock buffers only, with the register pins that each drives
proc clock_leaves {root} {
    set pending [list $root]
    set leaves {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM gets a clock buffer of its own in front of its clock pins, fed from the tree a few levels above
# the nearest register leaf. The SRAM then clocks a little before its registers, which eases the SRAMs'
# 50 ps hold at their inputs and the setup of their slow outputs.
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster $clock_sram_buffer]
set index 0
foreach inst [macro_instances] {
    set pins {}
    foreach entry $sram_clocks {
        lassign $entry iterm root
        if {[$iterm getInst] eq $inst} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} continue
    lassign [[lindex $pins 0] getAvgXY] - x y
    set best ""
    set best_distance inf
    foreach leaf [clock_leaves $root] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} continue
        lassign [inst_center [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 32 "no register leaf on [$root getName] for [$inst getName]"
    }
    set feed [$best getNet]
    for {set level 0} {$level < $clock_sram_levels} {incr level} {
        set input [[[net_driver $feed] getInst] findITerm A]
        if {$input eq "NULL"} break
        set feed [$input getNet]
    }

    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lassign [inst_center $inst] center_x
    set step [um 1.0]
    $buffer setLocation [expr {$x < $center_x ? $x - $step - [$sram_buffer getWidth] : $x + $step}] $y
    $buffer setPlacementStatus PLACED
    incr index
}
utl::info FLW 33 "$index SRAM clock buffers on the register tree"

# timing after the tree
# The SDC is read again with propagated clocks, so that the port budgets count from the built tree.
set ::clock_tree_built 1
read_constraints func
set_clock_wire_rc
# port registers
# The port budgets count from the mean clock arrival, so registers at the ports must see the clock within
# port_skew_target of it. An early leaf gets a delay buffer on its whole net, and a late leaf buffer is fed
# from one level higher up the tree.
estimate_parasitics -placement
set port_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {core_clk core_rst_n ctrl_rst_n scan_en}} {
        lappend port_inputs $port
    }
}
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000] {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] getName] 1
}
set block [ord::get_db_block]
for {set round 0} {$round < $port_skew_rounds} {incr round} {
    lassign [mean_latencies] core_latency ctrl_latency
    set leaves {}
    foreach name [dict keys $port_registers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set latency [get_property [get_pins "$name/CLK"] arrival_max_rise]
        set mean [expr {[clock_domain $inst] eq "ctrl" ? $ctrl_latency : $core_latency}]
        dict lappend leaves [[$inst findITerm CLK] getNet] [expr {$latency - $mean}]
    }
    set early 0
    set late 0
    dict for {leaf offsets} $leaves {
        set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {$offset < -$port_skew_target} {
            delay_leaf $leaf clkbuf_port_${round}_$early
            incr early
        } elseif {$offset > $port_skew_target} {
            incr late [feed_from_above [[$driver getInst] findITerm A]]
        }
    }
    utl::info FLW 37 "port leaves, round $round: $early delayed, $late fed from higher up"
    if {$early + $late == 0} break
    estimate_parasitics -placement
}
save_stage 4_1_tree
estimate_parasitics -placement
report_corner_timing 4_1_tree

free_scan_enable
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
protect_setup_paths $hold_protect_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
release_setup_paths

# detailed placement
set_placement_padding -global -left 1 -right 1
pad_late_change_sites
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 4_cts

estimate_parasitics -placement
report_corner_timing 4_cts
check_constraints func
