# Breaks a copy of a stitched bte database for the expected-failure test of scripts/check_scan.tcl

source $::env(FLOW_DIR)/lib/openroad.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# First scan flop behind a port, through its input buffers
proc first_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [$iterm getInst]
            }
            if {$pin eq "A"} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no scan flop behind $port"
}

# The first flop of chain 1 is fed from the first flop of chain 0, so chain 0 forks and chain 1 is cut off.
set first_0 [first_flop "scan_in\[0\]"]
set first_1 [first_flop "scan_in\[1\]"]
set si [$first_1 findITerm SI]
$si disconnect
$si connect [[$first_0 findITerm QN] getNet]

# A flop of chain 2 moves to ctrl_clk.
set divider_net ""
foreach inst [$block getInsts] {
    if {[string match $divider_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set divider_net [[$inst findITerm GCLK] getNet]
    }
}
set first_2 [first_flop "scan_in\[2\]"]
set clock [$first_2 findITerm CLK]
$clock disconnect
$clock connect $divider_net

# A clock gate's test enable is tied off.
set tie [odb::dbNet_create $block broken_scan_tie]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set se [$inst findITerm SE]
        $se disconnect
        $se connect $tie
        break
    }
}

write_db $::env(BROKEN_DB)
