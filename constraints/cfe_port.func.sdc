# cfe_port functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk -period 3200 [get_ports rx_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 64 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk}]

# Mode
# Hold the scan controls at 0, so the functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode with it, so each reset synchronizer is timed as in use.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
if {![info exists ::cfe_no_driver] || !$::cfe_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 4.0 [all_outputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Ingress, centre-aligned DDR against the rx_clk pin
set rx_inputs [get_ports {rx_data[*] rx_ctrl[*]}]
set_input_delay -clock rx_clk -max 1350 $rx_inputs
set_input_delay -clock rx_clk -min 250 $rx_inputs
set_input_delay -clock rx_clk -clock_fall -max 1350 -add_delay $rx_inputs
set_input_delay -clock rx_clk -clock_fall -min 250 -add_delay $rx_inputs

# Core ports, each beside a flop
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n time_ns[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cell_ready}]
set core_outputs [get_ports {cfg_ack cfg_rdata[*] desc_* cell_valid cell_data[*] cell_last cell_bytes[*] cell_status[*]}]
set_input_delay {*}$core_outside -max 450 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 450 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Asynchronous rx reset
# The pin only clears the rx reset synchronizer, so bound it by one rx period and drop its hold check.
set_max_delay 3200 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Ingress FIFO crossings
# Gray pointers and FIFO words between rx_clk and core_clk are bounded by the faster period, so a pointer never
# passes two words at once; hold does not apply between unrelated clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The read pointer and the core-side reset state can step every core cycle, so bound them by 941 ps too.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Scan ports, each in its chain's clock
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 1350 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside -max 1350 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[1]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1]}]
