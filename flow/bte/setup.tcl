# bte settings by stage

# Each stage's stamp covers this file down to the next stage's heading, so a section serves its own stage
# and the later ones only.

set design bte
set flavours {LVT SLVT}
set main_flavour LVT

# timing
set timing_corner SS
set repair_corners {slow SS fast FF}

# synthesis
set clock_period 941.176
set split_contexts 4
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan: an L in a rectangular die, the notch at the north-east belonging to the next block
# The outline comes from the frozen RTL's synthesized area, 13,696.3 um2 (doc/plan.rst, Area and outline):
# at 46% the L needs 29,775 um2, so H = 136.42 um, rounded up to 506 rows of 0.27 um. W = 2H, and the
# notch takes 40% of the width and half the height.
set die_height 136.62
set die_width 273.24
set notch_x 163.944
set notch_y 68.31
# Rows stop this far below the notch, so the rail vias under it stay outside.
set notch_margin 0.3
set start_utilization 46.0
set macro_halo 1.5
set min_row_width 14.0
set tap_distance 25

# regions in um {x0 y0 x1 y1}; the translation tables' band starts 42 um (their height) below the top
set north_y0 [expr {$die_height - 42.0}]
set regions [list \
    west     [list 0 0 30 $north_y0] \
    rob      {30 0 100 56} \
    splitter [list 30 56 100 $north_y0] \
    north    [list 0 $north_y0 100 $die_height] \
    queues   [list 100 50 $notch_x $die_height] \
    mouth    [list 100 0 $notch_x 50] \
    arm      [list $notch_x 0 $die_width $notch_y]]

# pins
set pin_depth 0.5

# power grid
set strap_pitch 5.4

# placement
set place_density 0.60
set dont_use_placement {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICGx*DC*}
set routing_layers {M2 M7}
set clock_layers {M5 M7}
set layer_adjustment 0.25
set congestion_iterations 10
# Registers at the logic that each late change edits, and the window about them that keeps room for its cells
set eco_sites {
    page_compare {*u_context.read_page_end$* *u_context.packet_page_end$*}
    transmit_select {u_tx.out_valid$* u_tx.skid_valid$*}
}
set eco_window 20.0
set eco_site_padding 3
# Placed again under blockages of this density (%) over the window and a margin (um) about it, with the
# registers themselves held. The square then keeps about place_density + density - 100 percent: on base_22's
# global placement 20% left the transmit select's windows at 0.7%, 60% at 18.2% and 65% at 26.5%, against
# the mean of 35.6%, and the tree and its hold buffers took 65% to 33.7% against 40.6%.
set eco_site_density 65
set eco_site_margin 2.0

# scan
# Registers behind the divider gate are on ctrl_clk and get chains of their own.
set scan_chains 16
set divider_pattern *u_ctrl_clock_gate*
set scan_clock_step 20.0

# clock tree
set clock_rc_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves of 17 registers over 20 um gave clock-pin slews up to 89 ps at TT in base_01, against 60 ps.
set clock_cluster_size 10
set clock_cluster_diameter 14
# A leaf buffer farther than this from one of its registers (um) moves to their centre, and a leaf longer
# than the span is split.
set clock_leaf_reach 30
set clock_leaf_span 30
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_sram_buffer BUFx12_ASAP7_75t_L
set clock_sram_levels 1
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 25
set clock_balance_buffers 8
set port_skew_target 15
# A BUFx4 at the leaf driver's place gave its registers clock slews up to 93 ps at TT, so the delay buffer is
# strong and stands among its registers.
set clock_delay_buffer BUFx12_ASAP7_75t_L
set port_skew_rounds 3
set clock_branch_rounds 4
set clock_branch_quantile 0.9
set clock_branch_tolerance 12
set clock_leaf_tolerance 20
set setup_margin 5
set hold_margin 10
# Scan links between tree branches need most of the hold buffers.
set hold_buffer_percent 40
set hold_protect_margin 60

# routing
# M6 is the only horizontal layer of the tree (M5 to M7) and overflowed once it was built (353 of 408),
# while M7 stayed nearly empty, so the two keep less in reserve.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.2 M6 0.1 M7 0.1}
set route_iterations 64

# timing ECO
# The signal nets are routed again after the repair, so the margins cover the change of their wires. In
# base_01 the clock was routed again too and moved hold by up to 36 ps; a margin of 30 ps without that
# took 15,645 hold buffers.
set eco_setup_margin 20
set eco_hold_margin 12
# After routing again, 86 pins of base_01 were over the 320 ps slew limit at SS, up to 560 ps. With a margin
# of 20 ps, the reroute after base_03's second round still took 19 scan_en pins to 336 ps at FF, 36 ps past
# the 300 ps that the repair aimed at.
set eco_slew_margin 50
# Rounds of repair, extraction and a check of every corner and mode before the stage gives up. In base_20
# the second round's incremental route stopped on a pin without access point and at 216 markers, ran again
# with every signal net routed (setup -42.5 ps at SS), and the third ended at -1.3 ps after its swaps.
set eco_rounds 4
# After a round whose route leaves setup misses, the cells of each path at SS under swap_setup_margin (ps)
# are swapped to SLVT on the routed database (timing_swap.tcl), in up to swap_passes passes, and a swapped
# cell through whose output hold at FF is then under swap_hold_margin (ps) goes back to its former cell.
# On base_05's database, 127 swaps took setup at SS from -9.9 to +5.4 ps and left hold at FF at +2.5 ps.
set swap_setup_margin 5
set swap_hold_margin 2
set swap_passes 3
set access_retries 3
set clock_slew_corner TT
set clock_slew_limit 60
# In base_10 the global route took a rotator leaf of 8 registers over 105 um of wire instead of 45 um, up to
# y = 54 um and back, around a stretch with no horizontal room left (19.0 fF against 8.6 fF in base_07 on the
# same placement and tree), and its far register's clock pin stayed at 78 ps at TT through three rounds.
# New guides for that net came out the same, whatever the layers and adjustments. A register whose clock
# pin is within clock_split_margin (ps) of the limit, farther than clock_split_reach (um) from its leaf
# buffer, gets a clock_split_buffer of its own beside it in the next round.
set clock_split_margin 5
set clock_split_reach 8
set clock_split_buffer BUFx4_ASAP7_75t_L
# Sign-off holds each port register's clock within 5% of the period (47.06 ps) of the core_clk mean at SS.
# The tree aims at the leaves' means on estimated wires, and the rounds route clock nets again, so the
# routed database is measured after the last round and a register beyond the aim is mended, up to
# port_window_attempts times; doc/plan.rst derives the aim.
set port_window_limit 47.06
set port_window_aim 38
set port_window_attempts 3

# final
# Filler and decap cells come in each flavour, so that every gap matches its neighbours' implant.
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# floorplan check
set utilization_tolerance 3.0
set final_utilization_limit 70.0
set slvt_limit 35.0
set min_pin_channel 8.0
# Macros may stand past a region's edge by the core margin and the snap to the M4 tracks.
set region_tolerance 0.5
