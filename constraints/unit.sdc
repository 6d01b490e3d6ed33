# Unit synthesis: one module of termite_woc synthesized as its own top (ps, fF)

# Fabric clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation, as on the block
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets
# In the block every input of the scheduler and the ordering engine is driven by a register of
# another unit and every output is read by one, over a wire that may cross the core. Each side of
# such a path gets 200 ps: a launching register's clock-to-output at SS is about 80 ps, and the rest
# covers the wire and the capturing register's setup.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 2 [all_outputs]
set_input_delay -clock clk -max 200 $data_inputs
set_input_delay -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max 200 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
