# bte floorplan: outline, scan flops, notch, macros, taps, power grid and pins

source $::env(FLOW_DIR)/lib/openroad.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_physical_views
read_timing_views $timing_corner
read_verilog $build/1_synth.v
link_design $design
read_constraints func

# outline
# A row of margin at the south and north keeps the outer rails and their vias inside the die.
set core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core_top [dbu_to_um [[$block getCoreArea] yMax]]
set core_bottom [dbu_to_um [[$block getCoreArea] yMin]]

# scan flops
swap_scan_flops scan_en

# notch
# The die is drawn as a rectangle, so the next block's notch is blocked for placement and on every routing layer.
set notch [list $notch_x $notch_y $die_width $die_height]
block_area $notch {M1 M2 M3 M4 M5 M6 M7}
clip_rows $notch_x [expr {$notch_y - $notch_margin}]

# macros
# Reorder buffer: eight 1R1W slices in two abutted rows of four on the south edge. Within a row the macros
# stand in pairs whose pin edges face one channel, and the two middle macros stand back to back.
lassign [dict get $regions rob] rob_x0 rob_y0 rob_x1 rob_y1
lassign [master_size fakeregfile_64x64] rob_width rob_height
set rob_slices [macro_instances fakeregfile_64x64]
set rob_channel [expr {($rob_x1 - $rob_x0 - 4 * $rob_width) / 2}]
set rob_columns [list \
    [list $rob_x0 MY] \
    [list [expr {$rob_x0 + $rob_width + $rob_channel}] R0] \
    [list [expr {$rob_x0 + 2 * $rob_width + $rob_channel}] MY] \
    [list [expr {$rob_x1 - $rob_width}] R0]]
set rob_tops [lrepeat 4 [expr {max($rob_y0, $core_bottom)}]]
foreach slice $rob_slices index [lsearch -all $rob_slices *] {
    set column [expr {$index % 4}]
    lassign [lindex $rob_columns $column] x orient
    place_macro_on_track $slice $x [lindex $rob_tops $column] $orient up
    lset rob_tops $column [dbu_to_um [[$slice getBBox] yMax]]
}

# Translation table: two 256x64 macros flush with the north edge, facing one channel that opens toward the
# splitter below; the registers take the band east of them.
lassign [dict get $regions north] north_x0 north_y0 north_x1 north_y1
lassign [master_size fakeram_256x64] table_width table_height
set table_x 20.0
set table_channel 14.0
foreach table [macro_instances fakeram_256x64] orient {MY R0} {
    place_macro_on_track $table $table_x [expr {min($north_y1, $core_top) - $table_height}] $orient down
    set table_x [expr {$table_x + $table_width + $table_channel}]
}

# Descriptor queues: two 256x128 macros flush with the north edge, facing one channel, with the intake logic
# between them and the descriptor pins on the notch.
# The pair is placed from the notch, so that the rows between it and the notch stay wider than min_row_width:
# narrower rows are cut, and the descriptor pins' buffers then found no row within reach. That leaves the
# pair about 7 um back from the region's west edge. Flush at x = 100, the west macro and the east reorder
# buffer column closed the splitter off from the mouth, and every crossing went over the macros on M6.
lassign [dict get $regions queues] queue_x0 queue_y0 queue_x1 queue_y1
lassign [master_size fakeram_256x128] queue_width queue_height
set queue_channel 8.4
set intake_rows [expr {$min_row_width + 1.0}]
set queue_x [expr {$notch_x - $macro_halo - $intake_rows - 2 * $queue_width - $queue_channel}]
foreach queue [macro_instances fakeram_256x128] orient {MY R0} {
    place_macro_on_track $queue $queue_x [expr {min($queue_y1, $core_top) - $queue_height}] $orient down
    set queue_x [expr {$queue_x + $queue_width + $queue_channel}]
}

# Tracker: the count regfile and the completion ring flush with the arm's north edge in its east half, facing
# one channel, with the completion pins west of them and the transmit logic east.
# They start 54 um from the east edge, which leaves the transmit logic a band of about 22 um.
set tracker_x [expr {$die_width - 54.0}]
set cmpl_x1 [expr {$tracker_x - 2.0}]
set tracker_channel 15.0
foreach master {fakeregfile_128x64 fakeram7_256x34} orient {MY R0} {
    set inst [macro_instances $master]
    lassign [master_size $master] width height
    place_macro_on_track $inst $tracker_x [expr {$notch_y - $height}] $orient down
    set tracker_x [expr {$tracker_x + $width + $tracker_channel}]
}

foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
    set halo [um $macro_halo]
    $inst setHalo $halo $halo $halo $halo 0
}

# taps
# Rows narrower than min_row_width beside a macro would get no tap, so they are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
tapcell -distance $tap_distance -tapcell_master TAPCELL[cell_suffix $main_flavour] \
    -endcap_master TAPCELL[cell_suffix $main_flavour] -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $min_row_width

# power grid
source $::env(FLOW_DIR)/$design/pdn.tcl

# pins
# Vertical edges take M4 and M6 and horizontal edges M5, each group in bit order along its edge.
place_edge_pins [ports_matching {m_axi_ar* m_axi_r*}] [list 0 1.0 0 [expr {$die_height - 1.0}]] east {M4 M6}
place_edge_pins [ports_matching {tx_valid tx_ready tx_header* tx_payload* ack_*}] [list $die_width 0 $die_width $notch_y] west {M4 M6}
place_edge_pins [ports_matching {desc_*}] [list $notch_x $notch_y $notch_x $die_height] west {M4 M6}
place_edge_pins [ports_matching {cmpl_*}] [list $notch_x $notch_y $cmpl_x1 $notch_y] south {M5}
set register_span 40.0
set north_middle [expr {$notch_x / 2}]
place_edge_pins [ports_matching {s_axil_*}] [list [expr {$north_middle - $register_span / 2}] $die_height [expr {$north_middle + $register_span / 2}] $die_height] south {M5}
place_edge_pins [ports_matching {scan_en scan_in* core_clk core_rst_n ctrl_rst_n ctrl_phase}] [list 30.0 $die_height [expr {$north_middle - $register_span / 2 - 1}] $die_height] south {M5}
place_edge_pins [ports_matching {scan_out*}] [list [expr {$north_middle + $register_span / 2 + 1}] $die_height 130.0 $die_height] south {M5}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_floorplan
report_design_area
