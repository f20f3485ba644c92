# Threshold-voltage swaps on the routed and extracted timing ECO database (5_3_eco), in place.
# Every full round of the timing ECO routes the signal nets again, and that route moves the slack of the
# paths that it repaired: in base_05 the repair ended each round at +20 ps at SS, and the route after it
# left -49.7, -12.2 and -9.9 ps. A cell swapped to its SLVT twin keeps its footprint and its pins (the kit's
# LVT and SLVT views differ in their implant layers only), so the routed wires stay as they are, and the
# slack measured on the extracted parasitics is the slack that sign-off sees.
#
# Two sessions, each with one corner loaded as sign-off times it (in a session with both corners, the
# timer's figures after a cell swap were wrong by a nanosecond):
#   SWAP_STEP=setup, at the setup corner: the cells of each path under swap_setup_margin are swapped, and
#       the swapped cells are listed in 5_3_swapped.txt;
#   SWAP_STEP=hold, at the hold corner: a listed cell through whose output hold slack is under
#       swap_hold_margin goes back to its former cell.

source $::env(FLOW_DIR)/lib/openroad.tcl

set step $::env(SWAP_STEP)
set corner [dict get {setup SS hold FF} $step]
read_timing_views $corner
read_db $build/5_3_eco.odb
read_spef $build/5_3_eco.spef
set ::clock_tree_built 1
read_constraints func
set list_file $build/5_3_swapped.txt

# SLVT twin of a cell, or "" where it has none or is SLVT already
proc slvt_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        return ""
    }
    set twin [get_lib_cells -quiet */${stem}SL]
    if {$twin eq ""} {
        return ""
    }
    return [get_name [lindex $twin 0]]
}

# worst slack (ps) of a kind (max, min) through a cell's outputs
proc cell_slack {cell kind} {
    set worst 1e6
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {$step eq "setup"} {
    set before [slack_ps [sta::worst_slack_cmd max]]
    set swapped {}
    for {set pass 1} {$pass <= $swap_passes} {incr pass} {
        # The paths are read into names first, since a swap frees the timer's path objects.
        set names {}
        foreach path [find_timing_paths -path_delay max -slack_max $swap_setup_margin -group_path_count 1000 \
                -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} continue
                # A path's end at an output port has no pin in odb, though get_cells gives its driver there.
                set db_pin [sta::sta_to_db_pin $pin]
                if {$db_pin eq "NULL"} continue
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                set inst [sta::sta_to_db_inst $cell]
                set master [[$inst getMaster] getName]
                # Registers, clock gates and the tree keep their cells, so that the clock arrivals stay.
                set net [$db_pin getNet]
                if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp {^(S?DF|DHL|DLL|ICG)} $master]
                    || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [slvt_twin $master] eq ""} continue
                dict set names [get_full_name $cell] $master
            }
        }
        if {![dict size $names]} break
        dict for {name master} $names {
            replace_cell [sta::get_instance_error instance $name] [slvt_twin $master]
            dict set swapped $name $master
        }
        utl::info FLW 91 [format "swap pass %d: %d cells swapped, setup %.1f ps at %s" $pass [dict size $names] \
            [slack_ps [sta::worst_slack_cmd max]] $corner]
    }
    set handle [open $list_file w]
    dict for {name master} $swapped {
        puts $handle [list $name $master]
    }
    close $handle
    save_stage 5_3_eco
    puts [format "5_3_swap setup: %d cells swapped to SLVT, setup %.1f ps before and %.1f ps after at %s" \
        [dict size $swapped] $before [slack_ps [sta::worst_slack_cmd max]] $corner]
    exit
}

set before [slack_ps [sta::worst_slack_cmd min]]
set reverted 0
set handle [open $list_file]
set lines [split [read -nonewline $handle] \n]
close $handle
foreach line $lines {
    lassign $line name master
    set cell [sta::get_instance_error instance $name]
    if {[cell_slack $cell min] < $swap_hold_margin} {
        replace_cell $cell $master
        incr reverted
    }
}
save_stage 5_3_eco
puts [format "5_3_swap hold: %d of %d swapped cells back to their former cells, hold %.1f ps before and %.1f ps after at %s" \
    $reverted [llength $lines] $before [slack_ps [sta::worst_slack_cmd min]] $corner]
