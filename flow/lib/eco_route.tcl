# Routing and placement steps of the ECOs on a routed database: extraction in a session of its own,
# new guides for changed nets, the detailed route with its retries, open nets, legalization of new cells

# Extraction runs in a session of its own, because it drops the router's patches from the database.
proc extract_stage {stage} {
    global build repair_corners
    set ::env(STAGE) $stage
    exec openroad -exit -no_init -threads $::env(NUM_THREADS) $::env(FLOW_DIR)/lib/extract.tcl \
        >& $build/logs/${stage}_extract.log
    foreach corner [dict keys $repair_corners] {
        read_spef -corner $corner $build/$stage.spef
    }
}

# Nets lose their wires and get new guides: the global router learns of a net only through its pins'
# callbacks, so their pins are taken off and put back while its incremental session is open. The global
# router keeps the congestion report's file name from its last call as a pointer into that call's argument,
# so a call without -congestion_report_file wrote its markers to freed memory's text: bte_huge on base_07d
# stopped on "Unable to open clkbuf_0_.../Y to write markers" (ODB-0269) here. Every call names its file.
proc renew_guides {nets stage} {
    global reports
    global_route -start_incremental
    refresh_nets $nets
    global_route -end_incremental -congestion_report_file $reports/${stage}_guides_congestion.rpt
}

# Inside an open incremental session: the nets lose their wires, and their pins are taken off and put back.
# The session must be open when a net is made: in base_10's first round with the incremental route, the
# 2,994 nets that the func session's repair and the shift session's hold repair had made before it opened
# got no guide and stayed without a wire (the 58 of a hold repair on base_10's final database were routed).
proc refresh_nets {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# The global router keeps the congestion report's file name as a pointer into the Tcl value that named it,
# and a later call without -congestion_report_file used the freed text: bte_huge on base_07d stopped twice
# on "Unable to open clkbuf_0_.../Y to write markers" (ODB-0269) at the first global-router call of the
# open nets' new guides, though that call's own end named its file. The name is therefore held in a
# variable that lives as long as the session and handed to the router before each incremental session
# that follows another call.
set held_congestion_report ""
proc hold_congestion_report {name} {
    global reports held_congestion_report
    set held_congestion_report $reports/${name}_congestion.rpt
    grt::set_congestion_report_file $held_congestion_report
}

# The router can stop on a pin that it finds no access point for (DRT-1231), on a net that the ECO did not
# touch. That net is routed again from new guides and the route starts again, and a route that ends with
# markers runs once more from where it stopped. Without new guides the net kept 224 markers in bte_fair.
proc route_changes {stage} {
    global reports route_iterations access_retries
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
        file delete $reports/${stage}_drc.rpt
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
        } message]
        set log [utl::teeStringEnd]
        set violations -1
        if {!$failed} {
            set handle [open $reports/${stage}_drc.rpt]
            set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
            close $handle
            puts "$stage: $violations violations"
            if {!$violations} break
        }
        if {$attempt >= $access_retries} {
            utl::error FLW 77 "detailed route of the ECO failed after [expr {$attempt + 1}] attempts: [expr {$failed ? $message : "$violations violations, see $reports/${stage}_drc.rpt"}]"
        }
        if {$failed} {
            if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name pin]} {
                utl::error FLW 78 "detailed route of the ECO failed: $message"
            }
            # The net gets new guides too: its pins are taken off and put back while the global router's
            # incremental session is open, as for the repaired nets.
            set net [[[$block findInst $name] findITerm $pin] getNet]
            utl::info FLW 79 "no access point on $name/$pin, routing [$net getName] again"
            renew_guides [list $net] $stage
        }
    }
}

# Open nets are routed again from new guides, then extracted and checked again. A net that the repair
# created stayed open through three such reroutes in base_07's bte_fair (net21831, no wire at all, from a
# design-rule buffer to the change's eco_fair_u8), so the second attempt routes every signal net again, as
# the ECO's first route does, which has left no net open so far. A net still open then stops the ECO.
proc close_open_nets {stage} {
    for {set attempt 0} {1} {incr attempt} {
        set nets [open_nets]
        if {![llength $nets]} return
        set names [lmap net $nets { $net getName }]
        if {$attempt >= 2} {
            utl::error FLW 93 "$stage: [llength $nets] nets still open after $attempt reroutes: [join $names {, }]"
        }
        if {$attempt == 0} {
            utl::info FLW 94 "$stage: [llength $nets] nets open, routed again: [join $names {, }]"
            # A stop of the new guides or of their route leaves the next attempt, which routes every
            # signal net.
            if {[catch {renew_guides $nets $stage; route_changes $stage} message]} {
                utl::warn FLW 102 "$stage: the route of the open nets stopped: $message"
                continue
            }
        } else {
            utl::info FLW 98 "$stage: [llength $nets] nets still open, every signal net routed again: [join $names {, }]"
            route_all_signals {} $stage
            route_changes $stage
        }
        save_stage $stage
        extract_stage $stage
    }
}

# legalize with the kept cells locked
proc legalize_new_cells {keep} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# Hold repair that may stop (RSZ-3009) where a net has no load that it may buffer, every load being held
# (bte_huge, at shift_nonzero's output): what it repaired up to there stays, and the checks after the route
# judge hold.
proc repair_hold_caught {} {
    global eco_hold_margin hold_buffer_percent
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
        utl::warn FLW 97 "hold repair stopped: $message"
    }
}

# Signal nets on the pins of the instances, by name
proc signal_nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Registers that ports reach or leave from, scan_en and the resets aside, by database name; the same set
# as scripts/check_clocks.tcl reports, which is sign-off's
proc port_registers {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input" *] {
        if {[get_full_name $port] ni {core_clk core_rst_n ctrl_rst_n scan_en}} {
            lappend inputs $port
        }
    }
    # A search frees the paths of the one before, so each list is read before the next search.
    set registers {}
    foreach side {endpoint startpoint} {
        if {$side eq "endpoint"} {
            set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 4 -unique_paths_to_endpoint]
        }
        foreach path $paths {
            set cell [get_cells -quiet -of_objects [get_property $path $side]]
            if {$cell ne ""} {
                dict set registers [[sta::sta_to_db_inst $cell] getName] 1
            }
        }
    }
    return $registers
}

# Registers whose clock pin came within clock_split_margin of the clock-pin slew limit at the last check
# (the lists that timing_check.tcl writes for a stage), farther than clock_split_reach from their leaf's
# driver, get a clock_split_buffer of their own at their centre, one for each leaf. The leaf's route to the
# new buffer may keep its detour; the registers' own wire is short. It returns the new buffers.
# Port registers keep their leaf: sign-off holds their clock within 5% of the period of the mean arrival,
# and in base_21 the buffer's 39.5 ps took six m_axi_rdata registers 53.9 ps late at SS.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_slow_clock_leaves {stage tag} {
    global build clock_split_reach clock_split_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $clock_split_buffer]
    if {$master eq "NULL"} {
        utl::error FLW 113 "no cell $clock_split_buffer in the libraries read"
    }
    set far {}
    foreach mode {func shift} {
        set file $build/${stage}_clock_slew_$mode.txt
        if {![file exists $file]} {
            utl::error FLW 111 "$file is missing; the checks of $stage write it"
        }
        set handle [open $file]
        set lines [split [read -nonewline $handle] \n]
        close $handle
        foreach line $lines {
            lassign $line net_name inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                utl::error FLW 112 "clock pin $inst_name/$pin_name of $file not found"
            }
            set iterm [$inst findITerm $pin_name]
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} continue
            lassign [inst_centre $inst] x y
            lassign [inst_centre [$driver getInst]] driver_x driver_y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
            if {$distance > $clock_split_reach} {
                dict set far [$net getName] [$iterm getId] $iterm
            }
        }
    }
    if {[dict size $far]} {
        set ports [port_registers]
        set kept 0
        dict for {net_name iterms} $far {
            dict for {id iterm} $iterms {
                if {[dict exists $ports [[$iterm getInst] getName]]} {
                    dict unset far $net_name $id
                    incr kept
                }
            }
            if {![dict size [dict get $far $net_name]]} {
                dict unset far $net_name
            }
        }
        utl::info FLW 120 "$kept clock pins of port registers near the clock-pin slew limit kept on their leaves"
    }
    set buffers {}
    dict for {net_name iterms} $far {
        set net [$block findNet $net_name]
        set xs {}
        set ys {}
        foreach iterm [dict values $iterms] {
            lassign [inst_centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set index [llength $buffers]
        set buffer [odb::dbInst_create $block $master ${tag}_clock_split_$index]
        set new_net [odb::dbNet_create $block ${tag}_clock_split_net_$index]
        $new_net setSigType CLOCK
        foreach iterm [dict values $iterms] {
            $iterm disconnect
            $iterm connect $new_net
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $new_net
            }
        }
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 114 "[dict size $iterms] clock pins of $net_name near the clock-pin slew limit moved to [$buffer getName]"
        lappend buffers $buffer
    }
    return $buffers
}

# Nets with a pin over its slew limit at the loaded corners, by name
proc slew_violators {} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set log [utl::teeStringEnd]
    set nets {}
    foreach line [split $log \n] {
        if {[string first VIOLATED $line] < 0} continue
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            utl::error FLW 108 "unparsed line of report_check_types: $line"
        }
        # The report gives STA's names, in which odb's escaped brackets are bare (line_data[453]$_DFF_P_/SI),
        # so the pin is found through STA. base_23's second round stopped on such a name.
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 1} {
            set net [[sta::sta_to_db_pin $pins] getNet]
        } elseif {[llength $pins] == 0 && [$block findBTerm $name] ne "NULL"} {
            set net [[$block findBTerm $name] getNet]
        } else {
            utl::error FLW 107 "report_check_types names $name, which is neither a pin nor a port"
        }
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# The strongest cell of a master's kind: the same name but for the drive, the same threshold and the same
# pins, outside the placement's dont_use list. Empty if the master is the strongest already.
proc stronger_twin {master} {
    global dont_use_placement
    set name [$master getName]
    if {![regexp {^(.*)x(\d+)(_ASAP7_75t_\w+)$} $name -> stem drive suffix]} {
        return ""
    }
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set best ""
    set best_drive $drive
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {[string first ${stem}x $other_name] != 0 || ![string match *$suffix $other_name]} continue
            set other_drive [string range $other_name [string length ${stem}x] end-[string length $suffix]]
            if {![string is digit -strict $other_drive] || $other_drive <= $best_drive} continue
            if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
            set barred 0
            foreach pattern $dont_use_placement {
                if {[string match $pattern $other_name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                set best $other
                set best_drive $other_drive
            }
        }
    }
    return $best
}

# The drivers of nets over their slew limit on the loaded parasitics take their stronger twin; clock gates
# and drivers that are the strongest of their kind already are left, with a warning. It returns the number
# of drivers swapped.
proc upsize_slew_drivers {stage} {
    set upsized 0
    dict for {name net} [slew_violators] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set inst [$driver getInst]
        set former [[$inst getMaster] getName]
        set twin [stronger_twin [$inst getMaster]]
        if {$twin eq "" || [string match ICG* $former]} {
            utl::warn FLW 119 "$stage: $name over its slew limit, driven by $former, which has no stronger twin"
            continue
        }
        $inst swapMaster $twin
        incr upsized
        utl::info FLW 118 "$stage: $name over its slew limit: [$inst getName] from $former to [$twin getName]"
    }
    return $upsized
}
