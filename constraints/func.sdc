# core clock period in ps, one variable for both speed grades: 833.3 for the fast grade (1200 MHz)
# and 937.5 for the standard grade (1066.7 MHz). Every session that reads these constraints sets it.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "constraints: CORE_PERIOD_PS is not set (833.3 for the fast grade, 937.5 for the standard grade)"
}
set core_period $::env(CORE_PERIOD_PS)

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
# test_mode low keeps cfg_clk on the configuration registers through the clock mux
set_case_analysis 0 [get_ports test_mode]
# scan_en low leaves the clock gates to their enables and selects the data pins of the scan flops
set_case_analysis 0 [get_ports scan_en]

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
set config [at_mean_arrival cfg_clk]

# memory port, east
set inputs [get_ports -filter "direction == input" m_axi_*]
set outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 470 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 470 $outputs
set_output_delay {*}$core -min 0 $outputs

# vertex request and position return, west
set inputs [get_ports -filter "direction == input" {vreq_* pret_*}]
set outputs [get_ports -filter "direction == output" {vreq_* pret_*}]
set_input_delay {*}$core -max 375 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 375 $outputs
set_output_delay {*}$core -min 0 $outputs

# draw descriptor, south
set inputs [get_ports -filter "direction == input" draw_*]
set outputs [get_ports -filter "direction == output" draw_*]
set_input_delay {*}$core -max 420 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 420 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan ports
# they carry nothing in this mode, and take the same quarter of the period as in shift
set inputs [get_ports scan_in*]
set outputs [get_ports scan_out*]
set_input_delay {*}$core -max 234 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 234 $outputs
set_output_delay {*}$core -min 0 $outputs

# register port, south
set inputs [get_ports -filter "direction == input" reg_*]
set outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$config -max 2000 $inputs
set_input_delay {*}$config -min 0 $inputs
set_output_delay {*}$config -max 2000 $outputs
set_output_delay {*}$config -min 0 $outputs

# crossings between clk and cfg_clk
# the request and acknowledge levels pass two-flop synchronisers, and address, data and direction
# are held while the level is up, so each path is bounded by one core period and needs no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# resets
# rst_n and cfg_rst_n are asynchronous and reach only the clear pins of their reset synchronisers,
# so they are bounded like the crossings
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
