# Hand-off views of the final database, one corner (VIEW_CORNER) or one mode (VIEW_MODE) a session, and the
# LEF's read-back check (VIEW_LEF)

source $::env(FLOW_DIR)/lib/openroad.tcl

set views $build/views
file mkdir $views
set ::clock_tree_built 1

# Replace every layer's obstruction in an abstract LEF by the L, and add the L as an OVERLAP obstruction.
proc write_outline_lef {abstract lef} {
    global die_width die_height notch_x notch_y
    set handle [open $abstract]
    set text [read $handle]
    close $handle

    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text match body]} {
        utl::error FLW 61 "$abstract has no obstruction section"
    }
    set layers [regexp -all -inline -line {^    LAYER (\S+) ;$} [string range $text {*}$body]]
    # the full-width lower arm and the part west of the notch
    set rects "     RECT  0 0 $die_width $notch_y ;\n     RECT  0 $notch_y $notch_x $die_height ;"
    set obstructions "\n  OBS\n    LAYER OVERLAP ;\n$rects\n"
    foreach {line layer} $layers {
        append obstructions "    LAYER $layer ;\n$rects\n"
    }
    append obstructions "  END\n"

    set handle [open $lef w]
    puts -nonewline $handle [string replace $text {*}$match $obstructions]
    close $handle
}

if {[info exists ::env(VIEW_MODE)]} {
    # Port budgets count from a register near the mean clock arrival, so each mode is resolved at the slow
    # and fast corners together, as the final stage reads it. Unlike the timing models, the written
    # constraints keep their driving cells.
    set mode $::env(VIEW_MODE)
    load_stage_corners 6_final
    foreach corner [dict keys $repair_corners] {
        read_spef -corner $corner $build/6_final.spef
    }
    read_constraints $mode
    set sdc $views/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc

    # An integrator reads the constraints without this repository or the kit's install.
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    foreach pattern {{^[ \t]*source\M} {\$env} {\$::env} {/opt/} {/work/} {/var/} {/home/} {/tmp/} {\.tcl\M}} {
        if {[regexp -line -- "^.*(?:$pattern).*\$" $text line]} {
            utl::error FLW 62 "$sdc does not stand alone: $line"
        }
    }
} elseif {[info exists ::env(VIEW_CORNER)]} {
    # One corner only: with several loaded, every model gets the slow corner's clock-to-output.
    set corner $::env(VIEW_CORNER)
    read_timing_views $corner
    read_db $build/6_final.odb

    # abstract with the L outline
    if {$corner eq $timing_corner} {
        set abstract [file tempfile abstract $build/${design}_abstract.lef]
        close $abstract
        write_abstract_lef -bloat_occupied_layers $abstract
        write_outline_lef $abstract $views/$design.lef
        file delete $abstract
    }

    # The final stage extracted with the kit's one rule set, so its SPEF is every corner's.
    read_spef $build/6_final.spef

    # write_timing_model adds the clock port's driving cell to every arc, and no later command removes a
    # driving cell, so the model reads the constraints without set_driving_cell.
    set handle [open $::env(SDC_FILE)]
    set constraints [read $handle]
    close $handle
    regsub -all -line {^\s*set_driving_cell\s[^\n]*[^\\\n]$} $constraints "" constraints
    if {[regexp -line {^[^#]*set_driving_cell} $constraints]} {
        utl::error FLW 60 "a set_driving_cell in $::env(SDC_FILE) spans lines and can't be left out of the timing model"
    }

    # write_timing_model gives arcs only to a clock defined on a port, and ctrl_clk is generated on the
    # divider's output. The model therefore leaves ctrl_clk out and times the AXI4-Lite ports on core_clk,
    # which reaches the control registers through the divider gate. ctrl_clk declared on the port as well
    # doubled every arc and lost the clock tree's.
    set edits [regsub {\n\s*create_generated_clock -name ctrl_clk\s[^\n]*\\\n[^\n]*} $constraints "" constraints]
    incr edits [regsub -all {\[at_mean_arrival ctrl_clk\]} $constraints {[at_mean_arrival core_clk]} constraints]
    if {$edits != 2 || [regexp -line {^[^#]*ctrl_clk} $constraints line]} {
        utl::error FLW 65 "$::env(SDC_FILE) defines or uses ctrl_clk in a way that the timing model does not expect"
    }

    set handle [file tempfile model $build/${design}_model.sdc]
    puts -nonewline $handle $constraints
    close $handle
    set ::env(SDC_FILE) $model
    read_constraints func
    file delete $model

    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

    # Every port has arcs, unless it is a supply, an input that no cell reads or constant in func.
    set handle [open $views/${design}_$corner.lib]
    set model [read $handle]
    close $handle
    set timed {}
    foreach block [lrange [split [string map {pin(\" \x01} $model] \x01] 1 end] {
        if {[string first timing() $block] >= 0} {
            dict set timed [string range $block 0 [string first \" $block]-1] 1
        }
    }
    set untimed {}
    set faults {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[dict exists $timed $name] || [$bterm getSigType] in {POWER GROUND}} continue
        set value [sta::pin_sim_logic_value [sta::find_pin $name]]
        if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
            lappend untimed "$name read by no cell"
        } elseif {$value in {0 1}} {
            lappend untimed "$name constant $value"
        } else {
            lappend faults $name
        }
    }
    set handle [open $reports/views_${corner}_untimed.txt w]
    puts $handle [join $untimed \n]
    close $handle
    if {[llength $faults]} {
        utl::error FLW 66 "[llength $faults] ports have no arcs in the $corner model: [lrange $faults 0 9]"
    }
    puts "views_$corner: [dict size $timed] ports with arcs, [llength $untimed] without, in $reports/views_${corner}_untimed.txt"
} elseif {[info exists ::env(VIEW_LEF)]} {
    # Read the LEF back on its own and hold it to the L: no pin and no obstruction in the notch, and an
    # OVERLAP outline that covers the L exactly. The kit's technology LEF leaves its OVERLAP layer commented
    # out, so the layer is created here before the block is read.
    set lef $::env(VIEW_LEF)
    read_lef $tech_lef
    odb::dbTechLayer_create [[ord::get_db] getTech] OVERLAP OVERLAP
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        utl::error FLW 63 "$lef has no macro $design"
    }

    # database units, since no block is loaded
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach name {die_width die_height notch_x notch_y} {
        set ${name}_dbu [expr {round([set $name] * $units)}]
    }

    set faults {}
    if {[$master getWidth] != $die_width_dbu || [$master getHeight] != $die_height_dbu} {
        lappend faults "SIZE is [expr {[$master getWidth] / double($units)}] by [expr {[$master getHeight] / double($units)}] um, not the L's bounding box"
    }

    # A shape that only touches the notch's edges is outside it.
    proc in_notch {box} {
        global notch_x_dbu notch_y_dbu
        return [expr {[$box xMax] > $notch_x_dbu && [$box yMax] > $notch_y_dbu}]
    }

    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[in_notch $box]} {
                    lappend faults "pin [$mterm getName] on [[$box getTechLayer] getName] lies in the notch"
                }
            }
        }
    }

    set outline 0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[in_notch $box]} {
            lappend faults "obstruction on $layer lies in the notch"
        }
        if {$layer ne "OVERLAP"} continue
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width_dbu || [$box yMax] > $die_height_dbu} {
            lappend faults "an OVERLAP rectangle lies outside the bounding box"
        }
        incr outline [expr {[$box getDX] * [$box getDY]}]
    }
    set area [expr {$die_width_dbu * $notch_y_dbu + $notch_x_dbu * ($die_height_dbu - $notch_y_dbu)}]
    if {$outline != $area} {
        set scale [expr {double($units) * $units}]
        lappend faults [format "the OVERLAP obstruction covers %.1f um2, not the L's %.1f um2" [expr {$outline / $scale}] [expr {$area / $scale}]]
    }

    foreach fault [lsort -unique $faults] {
        puts "FAIL $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 64 "$lef: [llength [lsort -unique $faults]] faults against the L outline"
    }
    puts "check_lef: $lef has the L outline, with [llength [$master getMTerms]] pins and the notch free"
}
