# Hand-off views of the final database, one corner (VIEW_CORNER) or one mode (VIEW_MODE) a session

source $::env(FLOW_DIR)/lib/openroad.tcl

set views $build/views
file mkdir $views
set ::clock_tree_built 1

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
    write_sdc -no_timestamp $views/${design}_$mode.sdc
} else {
    # One corner only: with several loaded, every model gets the slow corner's clock-to-output.
    set corner $::env(VIEW_CORNER)
    read_timing_views $corner
    read_db $build/6_final.odb

    # abstract
    if {$corner eq $timing_corner} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }

    # The final stage extracts with the kit's one rule set, so its SPEF serves every corner.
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
    set handle [file tempfile undriven $build/${design}_undriven.sdc]
    puts -nonewline $handle $constraints
    close $handle
    set ::env(SDC_FILE) $undriven
    read_constraints func
    file delete $undriven

    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}
