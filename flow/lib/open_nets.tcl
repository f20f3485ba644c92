# Open nets of a routed database whose extracted parasitics the session has read

# Nets that the route left open, from the extracted parasitics: a driver whose net has loads but no or
# partial parasitics. In bte_fair_04 the route after the repair reported no marker and left two nets
# between the change's gates and the repair's buffers open (a pin on M1 that its wire did not reach).
proc open_nets {} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set log [utl::teeStringEnd]
    set found {}
    foreach line [split $log \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        } elseif {[$block findBTerm $name] ne "NULL"} {
            set net [[$block findBTerm $name] getNet]
        } else {
            utl::error FLW 92 "report_parasitic_annotation names $name, which is neither a pin nor a port"
        }
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set found [$net getName] $net
        }
    }
    return [dict values $found]
}
