# Termite-WOC constraints, functional and scan shift modes (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "termite_woc.sdc: unknown mode $mode"
}

# Fabric clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Mode selection
if {$mode eq "shift"} {
  # Shift mode holds scan_en high, so the scan flops take SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode holds scan_en low, so scan muxes and the gates' test enables are out of the paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups by edge
set west_inputs [get_ports -filter "direction == input" {gpu0_* gpu1_*}]
set west_outputs [get_ports -filter "direction == output" {gpu0_* gpu1_* fence0_* fence1_*}]
set east_inputs [get_ports -filter "direction == input" {link0_* link1_* host0_* host1_*}]
set east_outputs [get_ports -filter "direction == output" {link0_* link1_*}]
set north_inputs [get_ports -filter "direction == input" {ahb_* scan_* rst_n}]
set north_outputs [get_ports -filter "direction == output" {ahb_* scan_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 $west_outputs
set_load 10 $east_outputs
set_load 10 $north_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

set_input_delay {*}$outside -max 450 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

set_input_delay {*}$outside -max 550 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Asynchronous reset
# rst_n is asserted and released with no relation to clk and is synchronized in the block, so its
# paths get a bound on the whole wire to the synchronizer in place of a setup check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any early arrival, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
