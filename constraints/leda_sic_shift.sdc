# Leda-SIC scan shift mode

set_units -time ps -capacitance fF

# Stop on a query that matches nothing
proc leda_cells {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "leda_sic_shift.sdc: no cell matches $pattern"
  }
  return $cells
}

proc leda_ports {pattern} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "leda_sic_shift.sdc: no port matches $pattern"
  }
  return $ports
}

# Clocks
# Both clocks shift at 100 MHz from the tester.
create_clock -name clk -period 10000 [leda_ports clk]
create_clock -name cfg_clk -period 10000 [leda_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en asserted so every flop shifts and every clock gate is open
set_case_analysis 1 [leda_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the fakeram macros by 10% because they have only a typical view
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Clock-path slew limit of both clocks at every corner (specification,
# Clocks and test, Release 1.1 tree, Clock-path slew limit): sign-off allows
# 60 ps at a register clock pin at TT, and the tree's cells are 1.27 to 1.48
# times slower at SS, where the clock tree is built to it
set_max_transition 60 -clock_path [get_clocks {clk cfg_clk}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Ports of the clk domain
set core_inputs [leda_ports {grid_valid grid_last grid_data[*] chan_valid chan_last chan_data[*] dec_valid dec_last dec_data[*] llr_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [leda_ports {grid_ready chan_ready dec_ready llr_valid llr_last llr_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports of the cfg_clk domain
set config_inputs [leda_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set config_outputs [leda_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$config -max 4000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 4000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# Register port crossings
# The request level and the acknowledge level each pass a two-flop sync_cell.
# The address, write data and read data are held by the four-phase handshake
# while the synchronized level is sampled, so each crossing needs only a bound
# of one core period on its wire and no hold check.
set request_level [leda_cells u_reg_port.req_level*]
set request_first [leda_cells u_reg_file.u_req_sync.stage1*]
set request_held [leda_cells {u_reg_port.req_write* u_reg_port.req_addr* u_reg_port.req_wdata*}]
set request_taken [leda_cells {u_reg_file.access_write* u_reg_file.access_addr* u_reg_file.access_wdata*}]
set acknowledge_level [leda_cells u_reg_file.core_ack*]
set acknowledge_first [leda_cells u_reg_port.u_ack_sync.stage1*]
set read_held [leda_cells u_reg_file.core_rdata*]
set read_taken [leda_cells u_reg_port.reg_rdata*]

# Bound the request level into its synchronizer, because the clocks are
# asynchronous
set_max_delay 1000 -ignore_clock_latency -from $request_level -to $request_first
# Drop the hold check on the request level, because its capture is asynchronous
set_false_path -hold -from $request_level -to $request_first

# Bound the held address and write data into the core, because the core
# samples them only behind the synchronized request
set_max_delay 1000 -ignore_clock_latency -from $request_held -to $request_taken
# Drop the hold check on the held address and write data, because they stay
# stable while the core samples them
set_false_path -hold -from $request_held -to $request_taken

# Bound the acknowledge level into its synchronizer, because the clocks are
# asynchronous
set_max_delay 1000 -ignore_clock_latency -from $acknowledge_level -to $acknowledge_first
# Drop the hold check on the acknowledge level, because its capture is asynchronous
set_false_path -hold -from $acknowledge_level -to $acknowledge_first

# Bound the held read data into the register port, because the port samples
# it only behind the synchronized acknowledge
set_max_delay 1000 -ignore_clock_latency -from $read_held -to $read_taken
# Drop the hold check on the held read data, because it stays stable while
# the register port samples it
set_false_path -hold -from $read_held -to $read_taken

# Asynchronous resets
# Each reset pin feeds only the first stage of its own sync_cell. The input
# delay of zero only marks the pin as timed, and the bound below replaces it.
set_input_delay {*}$core 0 [leda_ports rst_n]
set_input_delay {*}$config 0 [leda_ports cfg_rst_n]
# Bound rst_n into its synchronizer, because it is asserted and released
# asynchronously
set_max_delay 1000 -ignore_clock_latency -from [leda_ports rst_n]
# Drop the hold check on rst_n, because its capture is asynchronous
set_false_path -hold -from [leda_ports rst_n]
# Bound cfg_rst_n into its synchronizer, because it is asserted and released
# asynchronously
set_max_delay 1000 -ignore_clock_latency -from [leda_ports cfg_rst_n]
# Drop the hold check on cfg_rst_n, because its capture is asynchronous
set_false_path -hold -from [leda_ports cfg_rst_n]
