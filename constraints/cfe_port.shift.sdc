# cfe_port scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 64 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk}]

# Mode
# Hold the scan controls at 1, so only shift paths are timed.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode with it, so each reset synchronizer is timed as in test.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
if {![info exists ::cfe_no_driver] || !$::cfe_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 4.0 [all_outputs]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# rx domain ports
# Shift budgets count from the registers' mean clock arrival, as the functional ones of the core ports do.
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_data[*] rx_ctrl[*] scan_in[0]}]
set_input_delay {*}$rx_outside -max 5000 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]

# Ingress data into the falling-edge capture flops
# While scan_en is high every capture flop loads its scan input, so a half-cycle path from rx_data or rx_ctrl to a
# falling-edge flop carries nothing. The scan shift simulation drives random data on these pins through the shift
# and checks every bit read out of the chain, which would fail if a D input were loaded.
set_false_path -setup -from [get_ports {rx_data[*] rx_ctrl[*]}] -fall_to [get_clocks rx_clk]

# Asynchronous rx reset
# With test_mode high the pin drives the rx registers' resets directly, so it is bounded by one shift period and
# its removal check is dropped, as in the functional mode.
set_input_delay {*}$rx_outside -max 5000 [get_ports rx_rst_n]
set_input_delay {*}$rx_outside -min 0 [get_ports rx_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Core domain ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n time_ns[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cell_ready scan_in[1]}]
set core_outputs [get_ports {cfg_ack cfg_rdata[*] desc_* cell_valid cell_data[*] cell_last cell_bytes[*] cell_status[*] scan_out[1]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Chain clocks
# Scan chains are built per clock domain, so no shift path crosses between rx_clk and core_clk; the crossings that
# remain are functional synchronizer inputs, bounded as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
