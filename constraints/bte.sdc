# bte constraints, modes func and shift (ps, fF)

if {![info exists ::bte_mode]} {
    set ::bte_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$::bte_mode ni {func shift}} {
    error "bte.sdc: unknown mode $::bte_mode"
}

# core_clk
set ::core_period [dict get {func 941.176 shift 5000.0} $::bte_mode]
create_clock -name core_clk -period $::core_period [get_ports core_clk]

# ctrl_clk
if {$::bte_mode eq "func"} {
    set ::divider [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_ctrl_clock_gate*]
    if {[llength $::divider] != 1} {
        error "bte.sdc: expected one ICG cell under *u_ctrl_clock_gate*, found [llength $::divider]"
    }
    # The divider's clock gate passes every second core_clk pulse, so its output is ctrl_clk at half the rate.
    create_generated_clock -name ctrl_clk -source [get_ports core_clk] -master_clock core_clk \
        -edges {1 2 5} [get_pins [get_full_name $::divider]/GCLK]
}
# In shift, scan_en opens every gate and the divider passes each core_clk pulse, so its registers run on
# core_clk itself and no clock is created there.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
if {$::bte_mode eq "func"} {
    # scan_en is 0 in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}
# In shift scan_en stays free with a port budget, because OpenSTA passes no edge through an ICG whose SE is
# held at 1 and would leave every gated register untimed.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take 10%.
foreach ::master {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$::master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$::master]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set ::core_outside [at_mean_arrival core_clk]

# Inputs and outputs of one interface get the same budget on each side.
proc bte_port_budget {outside delay patterns} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

if {$::bte_mode eq "func"} {
    # AXI4 read master
    bte_port_budget $::core_outside 470 m_axi_*

    # transmit and acknowledgment
    bte_port_budget $::core_outside 375 {tx_* ack_*}

    # descriptors and completions
    bte_port_budget $::core_outside 330 {desc_* cmpl_*}

    # AXI4-Lite registers, on ctrl_clk
    set ::ctrl_outside [at_mean_arrival ctrl_clk]
    bte_port_budget $::ctrl_outside 1030 s_axil_*

    # phase and scan, 40% of the core period
    bte_port_budget $::core_outside [expr {ceil(0.4 * $::core_period * 10) / 10}] {scan_in* scan_out* ctrl_phase}
} else {
    # every port but the clock and resets, 40% of the shift period
    bte_port_budget $::core_outside [expr {0.4 * $::core_period}] {m_axi_* tx_* ack_* desc_* cmpl_* s_axil_* scan_* ctrl_phase}
}

# resets
# core_rst_n and ctrl_rst_n reach only the asynchronous pins of their two-flop synchronisers, which release
# the reset on a clock edge, so no edge is checked from the ports. The assertion keeps a bound of one core
# cycle so that every synchroniser clears within a cycle of the port.
set_max_delay -ignore_clock_latency $::core_period -from [get_ports {core_rst_n ctrl_rst_n}]
# The same asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
