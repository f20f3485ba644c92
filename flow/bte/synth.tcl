# Synthesis of bte with Yosys (yosys -c)

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/bte/setup.tcl
set build $::env(BUILD)

# cells and macros as black boxes
set liberty_args {}
foreach lib [cell_libs $main_flavour SS] {
    yosys read_liberty -lib -ignore_miss_func $lib
    lappend liberty_args -liberty $lib
}
foreach lib [macro_libs] {
    yosys read_liberty -lib $lib
}
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# RTL
set slang_args [list --top $design -G SPLIT_CONTEXTS=$split_contexts -D SYNTHESIS --ignore-assertions]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
yosys read_slang {*}$slang_args {*}$::env(RTL_FILES)
yosys setattr -unset init
yosys hierarchy -check -top $design

# generic synthesis, flat
yosys synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v -run :fine
yosys synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check
yosys opt -purge

# Name each flop after the register it holds, so equivalence can pair them.
yosys splitnets
yosys rename -wire t:*DFF*

yosys dfflibmap {*}$liberty_args {*}$dont_use_args
yosys opt

# Map the logic for delay at the core period, in LVT only; SLVT is left to the resizer. The script balances
# wide AND-OR trees (&if -g), which the default delay script leaves as chains.
yosys setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
yosys abc -script $::env(FLOW_DIR)/bte/abc.script -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge

yosys tee -o $build/reports/synth_check.txt check
yosys tee -o $build/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib [macro_libs] { list -liberty $lib }]]
yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
