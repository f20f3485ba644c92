# Traces the scan chains of a placed or routed bte database (CHECK_DB) and holds them to the scan targets

source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc passes_through {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs and ports reached from a net through buffers and inverters only, each with the inverters passed
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "A" && [string match AND2* [[$inst getMaster] getName]]
                      && [source_port [[$inst findITerm B] getNet]] eq "scan_en"} {
                # the gate that holds scan_out at 0 while scan_en is 0
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] $inversions
                }
            } elseif {$pin eq "A" && [passes_through $inst]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]
                }
            }
        }
    }
    return $found
}

# Net of the port that a pin's net is buffered from, or NULL
proc source_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 512} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![passes_through [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# domains and enables
set domains {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set domains [$inst getName] [clock_domain $inst]
        lappend scan_flops $inst
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            fail "[$inst getName]/SE is not driven from scan_en"
        }
    } elseif {[string match ICG* $master]} {
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            fail "clock gate [$inst getName]/SE is not driven from scan_en"
        }
    }
}

# chains
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    $bterm getName
}]]
if {[llength $chain_ports] != $scan_chains} {
    fail "[llength $chain_ports] scan_in ports, the settings give $scan_chains chains"
}
set on_chain {}
set lengths {core {} ctrl {}}
set report [list "chain domain flops inversions last"]
foreach port $chain_ports {
    regexp {\[(\d+)\]} $port -> index
    set net [[$block findBTerm $port] getNet]
    set chain {}
    set inversions 0
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $index fans out to [llength $loads] scan inputs after [llength $chain] flops"
            break
        }
        lassign [lindex $loads 0] kind target passed
        incr inversions $passed
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            fail "[$target getName] is on chain $index and chain [dict get $on_chain [$target getName]]"
            break
        }
        dict set on_chain [$target getName] $index
        lappend chain $target
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $index stops at [$target getName], whose QN is on no net"
            break
        }
    }
    if {![llength $chain]} {
        fail "chain $index from $port reaches no scan flop"
        continue
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} {
        fail "chain $index from $port ends at $end"
    }
    set chain_domains [lsort -unique [lmap inst $chain { dict get $domains [$inst getName] }]]
    if {[llength $chain_domains] != 1} {
        fail "chain $index holds flops of [join $chain_domains { and }]"
    }
    set domain [lindex $chain_domains 0]
    dict lappend lengths $domain [llength $chain]
    if {[synchroniser_first_stage [lindex $chain end] $domains]} {
        fail "chain $index ends on the first synchroniser stage [[lindex $chain end] getName]"
    }
    lappend report "$index [join $chain_domains +] [llength $chain] $inversions [[lindex $chain end] getName]"
}
set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missed} {
    fail "$missed scan flops are on no chain"
}

# balance within each domain
dict for {domain counts} $lengths {
    if {![llength $counts]} continue
    set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
    puts [format "%s: %d chains of %s flops, mean %.0f" $domain [llength $counts] [join $counts {, }] $mean]
    if {[tcl::mathfunc::max {*}$counts] > 1.1 * $mean || [tcl::mathfunc::min {*}$counts] < 0.9 * $mean} {
        fail "$domain chains are not within 10% of their mean"
    }
}

set handle [open $reports/check_scan.txt w]
puts $handle [join $report \n]
close $handle
puts "chains: [llength $chain_ports] traced, [dict size $on_chain] of [llength $scan_flops] scan flops, see $reports/check_scan.txt"

if {$failures} {
    puts "check_scan: $failures failures"
    exit 1
}
puts "check_scan: all targets held"
