# clocks
# the tester shifts every chain on clk, and the clock mux hands the configuration registers to it
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift mode
# test_mode high selects clk in the clock mux and passes the resets around their synchronisers
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan inputs of the flops and holds the clock gates open
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they take 10% at every corner
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port, scan chains included
# cfg_clk is an ordinary input here, since the clock mux has deselected it
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max 2500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
