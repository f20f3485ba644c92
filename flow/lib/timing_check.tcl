# Timing of a routed stage (STAGE) at one corner (CORNER) in one mode (MODE), from its extracted SPEF, with
# only that corner loaded as sign-off times it. It fails on any setup, hold, slew, capacitance or clock-pin
# slew miss.

source $::env(FLOW_DIR)/lib/openroad.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)
read_timing_views $corner
read_db $build/$stage.odb
read_spef $build/$stage.spef
set ::clock_tree_built 1

set misses 0
set file $reports/${stage}_check_${corner}_$mode.txt
set handle [open $file w]
close $handle
read_constraints $mode
set setup [slack_ps [sta::worst_slack_cmd max]]
set hold [slack_ps [sta::worst_slack_cmd min]]
set setup_tns [slack_ps [sta::total_negative_slack_cmd max]]
set hold_tns [slack_ps [sta::total_negative_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]

# clock pins of registers and macros
# At the clock-pin slew corner, the register clock pins over the limit less clock_split_margin go to a list
# (net and pin), for the timing ECO's next round to give the far ones a clock buffer of their own.
set clock_slew 0.0
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew ne "" && $slew > $clock_slew} {
            set clock_slew $slew
        }
        if {$slew ne "" && $slew > $clock_slew_limit - $clock_split_margin} {
            set db_pin [sta::sta_to_db_pin $pin]
            if {![[$db_pin getInst] isBlock]} {
                dict set slow_clock_pins [list [[$db_pin getNet] getName] [[$db_pin getInst] getName] \
                    [[$db_pin getMTerm] getName]] 1
            }
        }
    }
}
if {$corner eq $clock_slew_corner} {
    set handle [open $build/${stage}_clock_slew_$mode.txt w]
    puts -nonewline $handle [join [lmap entry [dict keys $slow_clock_pins] {string cat $entry \n}] ""]
    close $handle
}

set line [format "timing_check %s %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew and %d capacitance misses, clock-pin slew %.1f ps" \
    $stage $corner $mode $setup $setup_tns $hold $hold_tns $slews $caps $clock_slew]
puts $line
report_checks -path_delay max -group_path_count 3 -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
if {$setup < 0 || $hold < 0 || $slews || $caps} {
    incr misses
}
if {$corner eq $clock_slew_corner && $clock_slew > $clock_slew_limit} {
    incr misses
}
if {$misses} {
    utl::error FLW 70 "$stage misses timing at $corner in $mode, see $file"
}
