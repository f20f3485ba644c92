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

# Chains are stitched by placement after global placement; set scan_chains in setup.tcl to enable it.
proc stitch_scan_chains {chains} {
    utl::error FLW 14 "scan stitching into $chains chains is not written yet"
}
