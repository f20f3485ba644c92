# bte settings by stage

set design bte
set flavours {LVT SLVT}
set main_flavour LVT

# synthesis
set clock_period 941.176
set split_contexts 4
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# scan
# The 16 chains are stitched by placement once that step exists; 0 leaves SI on each flop's own QN.
set scan_chains 0

# floorplan: an L in a rectangular die, the notch at the north-east belonging to the next block
set die_width 280.0
set die_height 140.0
set notch_x 168.0
set notch_y 70.0
# Rows stop this far below the notch, so the rail vias under it stay outside.
set notch_margin 0.3
set start_utilization 46.0
set macro_halo 1.5
set min_row_width 14.0
set tap_distance 25

# regions in um {x0 y0 x1 y1}
set regions {
    west     {0 0 30 98}
    rob      {30 0 100 56}
    splitter {30 56 100 98}
    north    {0 98 100 140}
    queues   {100 50 168 140}
    mouth    {100 0 168 50}
    arm      {168 0 280 70}
}

# pins
set pin_depth 0.5

# power grid
set strap_pitch 5.4

# placement
set place_density 0.60
set dont_use_placement {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICGx*DC*}
set routing_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25
set congestion_iterations 10

# timing
set timing_corner SS

# floorplan check
set utilization_tolerance 3.0
set slvt_limit 35.0
set min_pin_channel 8.0
# Macros may stand past a region's edge by the core margin and the snap to the M4 tracks.
set region_tolerance 0.5
