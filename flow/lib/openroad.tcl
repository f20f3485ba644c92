# Helpers shared by the OpenROAD stages

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

proc read_physical_views {} {
    global tech_lef flavours
    read_lef $tech_lef
    foreach flavour $flavours {
        read_lef [cell_lef $flavour]
    }
    foreach lef [macro_lefs] {
        read_lef $lef
    }
}

# Standard cells first: their units (ps, fF) become the session's.
proc read_timing_views {corner} {
    global flavours platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach flavour $flavours {
        foreach lib [cell_libs $flavour $corner] {
            read_liberty $lib
        }
    }
    foreach lib [macro_libs] {
        read_liberty $lib
    }
}

proc load_stage {name} {
    global build timing_corner
    read_timing_views $timing_corner
    read_db $build/$name.odb
}

# Slow and fast corners in one session for repair after the tree. The SRAMs' typical view serves both.
proc load_stage_corners {name} {
    global build flavours platform_dir repair_corners
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $repair_corners]
    dict for {corner kit_corner} $repair_corners {
        foreach flavour $flavours {
            foreach lib [cell_libs $flavour $kit_corner] {
                read_liberty -corner $corner $lib
            }
        }
        foreach lib [macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build/$name.odb
}

# Clock wires are estimated on M5, where the tree is routed; the platform's figure is for M2.
proc set_clock_wire_rc {} {
    global clock_rc_layer
    set_wire_rc -clock -layer $clock_rc_layer
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Read the mode's SDC and stop on any STA warning, so that a name which matches nothing fails the stage.
proc read_constraints {mode} {
    global reports
    set ::bte_mode $mode
    set sdc [file normalize $::env(SDC_FILE)]
    utl::teeStringBegin
    set failed [catch { read_sdc $sdc } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $sdc in mode $mode: $message"
    }
    set warnings [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $log]
    if {[llength $warnings]} {
        utl::error FLW 2 "$sdc in mode $mode: [join $warnings {; }]"
    }
    set_wire_rc_for_estimates
}

# In repair scan_en is a free port rather than held at 0, so that its paths into every scan flop and clock
# gate get the hold repair that shift needs. Their setup belongs to the 5 ns shift clock and is left out,
# while the path through the scan_out gates keeps the functional budgets, which are tighter than shift's.
proc free_scan_enable {} {
    set port [get_ports scan_en]
    unset_case_analysis $port
    set_input_delay {*}$::core_outside -max 0 $port
    set_input_delay {*}$::core_outside -min 0 $port
    set_false_path -setup -from $port -to [get_pins -hierarchical */SE]
}

# Nets on paths with less than margin of setup slack are kept from hold repair, which then delays the short
# branch that needs it rather than a net that a critical path shares. In base_02 six hold buffers on the
# count RAM's write data cost its read-modify-write loop 150 ps.
proc protect_setup_paths {margin} {
    set ::protected_nets {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && $net ne "NULL"} {
                dict set ::protected_nets [get_full_name $net] $net
            }
        }
    }
    if {[dict size $::protected_nets]} {
        set_dont_touch [dict values $::protected_nets]
    }
    utl::info FLW 8 "[dict size $::protected_nets] nets on paths with under $margin ps of setup slack kept from hold repair"
}

proc release_setup_paths {} {
    if {[dict size $::protected_nets]} {
        unset_dont_touch [dict values $::protected_nets]
    }
}

# Registers at the logic that the late changes edit
proc late_change_registers {} {
    global eco_sites
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern [concat {*}[dict values $eco_sites]] {
            if {[string match $pattern [$inst getName]]} {
                lappend registers $inst
                break
            }
        }
    }
    return $registers
}

proc late_change_centers {} {
    return [lmap inst [late_change_registers] { inst_center $inst }]
}

# Movable cells whose centre lies within half (dbu) of one of the centres
proc cells_about {centers half} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE FIRM LOCKED COVER}} continue
        lassign [inst_center $inst] x y
        foreach center $centers {
            if {abs($x - [lindex $center 0]) <= $half && abs($y - [lindex $center 1]) <= $half} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Room for the late changes
# Global placement packs the logic about the late-change registers at the target density of the crowded
# east region: in base_05 the 20 um windows about them held 43.4% and 46.9% of standard cells after
# placement, against the block's mean of 35.6%, and wider padding in legalization moved them little. The
# cells in the windows (and a margin about them) are therefore placed again by an incremental global
# placement under partial placement blockages of eco_site_density percent, whose blocked part the global
# placer counts as fixed area, and the blockages are then removed.
proc spread_late_change_sites {} {
    global eco_window eco_site_margin eco_site_density place_density
    set block [ord::get_db_block]
    set centers [late_change_centers]
    set half [um [expr {$eco_window / 2.0 + $eco_site_margin}]]
    set blockages {}
    foreach center $centers {
        lassign $center x y
        set blockage [odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        $blockage setMaxDensity $eco_site_density
        lappend blockages $blockage
    }
    # The registers stay where global placement put them. Placed again with their neighbours, they followed
    # their loads out of the square cleared for them, and the floorplan check measures the windows about
    # their new places: in base_22 the transmit select's two went 14 and 39 um out, to windows at 29.8% and
    # 49.0% after placement.
    set registers [late_change_registers]
    foreach inst $registers {
        $inst setPlacementStatus FIRM
    }
    set cells [cells_about $centers $half]
    foreach inst $cells {
        $inst setPlacementStatus NONE
    }
    global_placement -incremental -density $place_density -pad_left 1 -pad_right 1
    foreach inst $registers {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    utl::info FLW 96 "[llength $cells] cells about [llength $centers] late-change registers placed again under blockages of $eco_site_density% density"
}

# Cells about the late-change registers get wider padding in every legalization, so that the room that
# spread_late_change_sites made stays.
proc pad_late_change_sites {} {
    global eco_window eco_site_padding
    set cells [cells_about [late_change_centers] [um [expr {$eco_window / 2.0}]]]
    foreach inst $cells {
        # set on the database instance: get_cells finds no name with escaped brackets
        dpl::set_padding_inst $inst $eco_site_padding $eco_site_padding
    }
    utl::info FLW 9 "[llength $cells] cells about the late-change registers padded by $eco_site_padding sites"
}

proc set_wire_rc_for_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# Unconstrained endpoints and check_setup findings stop CI.
proc check_constraints {mode} {
    global reports
    set file $reports/check_setup_$mode.txt
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set handle [open $file w]
    puts $handle $log
    close $handle
    if {[string trim $log] ne ""} {
        utl::error FLW 3 "check_setup in mode $mode is not clean, see $file"
    }
}

proc report_stage_timing {stage} {
    global reports
    set file $reports/${stage}_timing.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_clock_properties >> $file
    report_design_area >> $file
    puts [format {%s: wns %.1f ps tns %.1f ps hold %.1f ps} $stage [slack_ps [sta::worst_slack_cmd max]] \
        [slack_ps [sta::total_negative_slack_cmd max]] [slack_ps [sta::worst_slack_cmd min]]]
}

# Setup and hold slack at each corner of a session with several
proc report_corner_timing {stage} {
    global reports repair_corners
    set file $reports/${stage}_timing.txt
    set handle [open $file w]
    close $handle
    set summary $stage:
    foreach corner [dict keys $repair_corners] {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
        report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $file
        set scene [sta::find_scene $corner]
        set setup [slack_ps [sta::worst_slack_scene $scene max]]
        set hold [slack_ps [sta::worst_slack_scene $scene min]]
        set tns [slack_ps [sta::total_negative_slack_scene_cmd $scene max]]
        append summary [format { %s wns %.1f tns %.1f hold %.1f ps} $corner $setup $tns $hold]
    }
    report_clock_skew -digits 1 >> $file
    report_design_area >> $file
    puts $summary
}

proc slack_ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc macro_instances {{master ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getMaster]
        if {![$cell isBlock]} continue
        if {$master ne "" && [$cell getName] ne $master} continue
        dict set found [$inst getName] $inst
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every signal wire is removed, with those of the clock nets named in routed_clocks, and the block is
# routed globally again from new guides; the reports take name as their prefix.
proc route_all_signals {routed_clocks name} {
    global congestion_iterations reports
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] ne "CLOCK" || [dict exists $routed_clocks [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    pin_access
    # The global router may end with an overflow or two, which the detailed router clears or reports as
    # violations: base_07's hold round stopped on one overflow on M6 (GRT-0116) out of 3.8 million tracks.
    global_route -allow_congestion -congestion_iterations $congestion_iterations \
        -congestion_report_file $reports/${name}_congestion.rpt -verbose
}
