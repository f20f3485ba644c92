# Scan flop swap and the chain hook

# Every DFF[HL]QN becomes the SDF[HL] of the same drive. Both give QN = !D with SE low, so the function holds.
# SI is tied to the flop's own QN until the chains are stitched, which keeps a scan flop's SI from floating
# without a tie cell for every flop.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} continue
        set scan_master [$db findMaster SDF${edge}x${drive}${suffix}]
        if {$scan_master eq "NULL"} {
            utl::error FLW 10 "no scan flop for $master_name"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        [$scan_inst findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
    utl::info FLW 11 "$swapped flops swapped for scan flops"
    check_non_scan_flops
    return $swapped
}

# Only the reset synchronisers may keep plain flops: those with an asynchronous pin on a reset port.
proc check_non_scan_flops {} {
    set block [ord::get_db_block]
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF} $master_name]} continue
        set on_reset 0
        foreach pin {RESETN SETN} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[string match *rst_n [$bterm getName]]} {
                    set on_reset 1
                }
            }
        }
        if {!$on_reset} {
            utl::error FLW 12 "[$inst getName] ($master_name) is no scan flop and no reset synchroniser stage"
        }
        incr kept
    }
    utl::info FLW 13 "$kept reset synchroniser flops kept without scan"
}

# Clock domain of a register: ctrl where its clock passes the divider gate, else core. Buffers, inverters and
# clock gates on the way back to the port are walked through, so this holds before and after the tree.
proc clock_domain {inst} {
    global divider_pattern
    set net [[$inst findITerm [clock_pin $inst]] getNet]
    set domain core
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[string match $divider_pattern [$source getName]]} {
            set domain ctrl
        }
        set net "NULL"
        foreach pin {CLK A} {
            set input [$source findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return $domain
}

proc clock_pin {inst} {
    foreach pin {CLK clk} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return $pin
        }
    }
    return ""
}

# A first synchroniser stage takes its D straight from a register of the other domain.
proc synchroniser_first_stage {inst domains} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {![dict exists $domains [$source getName]]} {
        return 0
    }
    return [expr {[dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]}]
}

# Split a list of {x y inst} into parts of near equal count, cutting the longer side of the group's
# bounding box each time, so that every chain gets a compact area.
proc bisect_flops {flops parts} {
    if {$parts == 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops { lindex $flop 0 }]
    set ys [lmap flop $flops { lindex $flop 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $flops]
    set first [expr {$parts / 2}]
    set cut [expr {round(double([llength $flops]) * $first / $parts)}]
    return [concat [bisect_flops [lrange $sorted 0 $cut-1] $first] \
        [bisect_flops [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Nearest-neighbour order through one chain's flops, from the one nearest the start point. A step to a flop
# on another clock net counts clock_step um more, so that the chain leaves each gated branch once and takes
# few hold buffers between branches of the tree.
proc order_flops {flops start clock_step} {
    lassign $start x y
    set net ""
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            lassign $flop fx fy - fnet
            set distance [expr {abs($fx - $x) + abs($fy - $y) + ($fnet eq $net ? 0 : $clock_step)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order [lindex $flop 2]
        lassign $flop x y - net
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Take a port off its net, and remove the buffer or tie that drove the net if nothing else is left on it.
proc release_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
        if {[llength $loads]} break
        set driver [net_driver $net]
        set next "NULL"
        if {$driver ne "NULL"} {
            set source [$driver getInst]
            set input [$source findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $source
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the scan flops into chains by placement, after global placement. Chains keep to one clock domain,
# and each domain gets chains in proportion to its flops. SDFH has only QN, so every stage inverts: a bit
# shifted in at scan_in comes out at scan_out inverted once for each flop of the chain.
proc stitch_scan_chains {chains} {
    global reports scan_clock_step main_flavour
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm scan_en] getNet]

    set domains {}
    set flops {core {} ctrl {}}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set domain [clock_domain $inst]
        dict set domains [$inst getName] $domain
        dict lappend flops $domain [list {*}[inst_center $inst] $inst [[$inst findITerm CLK] getNet]]
    }
    set core_count [llength [dict get $flops core]]
    set ctrl_count [llength [dict get $flops ctrl]]
    if {$ctrl_count == 0 || $core_count == 0} {
        utl::error FLW 14 "scan flops by domain: $core_count on core_clk, $ctrl_count on ctrl_clk"
    }

    # Chains for ctrl_clk in proportion to its flops, at least one
    set ctrl_chains [expr {max(1, round(double($chains) * $ctrl_count / ($core_count + $ctrl_count)))}]
    set chain_counts [list core [expr {$chains - $ctrl_chains}] ctrl $ctrl_chains]

    set groups {}
    foreach domain {core ctrl} {
        foreach group [bisect_flops [dict get $flops $domain] [dict get $chain_counts $domain]] {
            set xs [lmap flop $group { lindex $flop 0 }]
            lappend groups [list [expr {[tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]}] $domain $group]
        }
    }

    # Ports in order along the north edge go to the areas from west to east.
    set lengths {core {} ctrl {}}
    set handle [open $reports/scan_chains.txt w]
    puts $handle "chain domain flops inversions first last"
    foreach group [lsort -integer -index 0 $groups] index [lsearch -all $groups *] {
        lassign $group - domain members
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set in_box [$scan_in getBBox]
        set start [list [expr {([$in_box xMin] + [$in_box xMax]) / 2}] [$in_box yMin]]
        set order [order_flops $members $start [um $scan_clock_step]]

        # A chain never ends on a first synchroniser stage.
        set last [llength $order]
        while {[incr last -1] >= 0 && [synchroniser_first_stage [lindex $order $last] $domains]} {}
        if {$last < 0} {
            utl::error FLW 19 "chain $index holds only first synchroniser stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [$scan_in getNet]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                $qn connect $previous
            }
            if {[[$inst findITerm SE] getNet] ne $enable_net} {
                utl::error FLW 15 "[$inst getName]/SE is not on scan_en"
            }
        }
        # scan_out passes the chain only while scan_en is 1. The last flop has no reset, so in functional mode,
        # where scan_en is 0, the gate holds the port at 0 as the RTL does, from reset on. The gate stands at
        # its port, where the top of the scan_en tree passes (see place.tcl).
        release_port $scan_out
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2[cell_suffix $main_flavour]] "scan_out_gate_$index"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable_net
        set gated [odb::dbNet_create $block "scan_out_gated_$index"]
        [$gate findITerm Y] connect $gated
        $scan_out connect $gated
        set pin_box [$scan_out getBBox]
        $gate setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [um $::row_height]}]
        $gate setPlacementStatus PLACED
        dict lappend lengths $domain [llength $order]
        puts $handle "$index $domain [llength $order] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
    close $handle

    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $enable_net} {
            utl::error FLW 16 "clock gate [$inst getName] has SE off scan_en"
        }
    }
    # Balance: within each domain every chain lies within 10% of the domain's mean. A domain with few flops
    # gets a short chain, which costs no shift cycles.
    utl::info FLW 17 "$chains scan chains: [dict get $chain_counts core] on core_clk of [join [dict get $lengths core] {, }] flops, [dict get $chain_counts ctrl] on ctrl_clk of [join [dict get $lengths ctrl] {, }]"
    foreach domain {core ctrl} {
        set counts [dict get $lengths $domain]
        set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
        if {[tcl::mathfunc::max {*}$counts] > 1.1 * $mean || [tcl::mathfunc::min {*}$counts] < 0.9 * $mean} {
            utl::error FLW 18 "$domain scan chains of [join $counts {, }] flops are not within 10% of their mean"
        }
    }
}
