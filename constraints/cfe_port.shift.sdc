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
set rx_inputs [get_ports {rx_rst_n rx_data[*] rx_ctrl[*] scan_in[0]}]
set_input_delay -clock rx_clk -max 5000 $rx_inputs
set_input_delay -clock rx_clk -min 0 $rx_inputs
set_output_delay -clock rx_clk -max 5000 [get_ports {scan_out[0]}]
set_output_delay -clock rx_clk -min 0 [get_ports {scan_out[0]}]

# Core domain ports
set core_inputs [get_ports {core_rst_n time_ns[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cell_ready scan_in[1]}]
set core_outputs [get_ports {cfg_ack cfg_rdata[*] desc_* cell_valid cell_data[*] cell_last cell_bytes[*] cell_status[*] scan_out[1]}]
set_input_delay -clock core_clk -max 5000 $core_inputs
set_input_delay -clock core_clk -min 0 $core_inputs
set_output_delay -clock core_clk -max 5000 $core_outputs
set_output_delay -clock core_clk -min 0 $core_outputs

# Chain clocks
# Scan chains are built per clock domain, so no shift path crosses between rx_clk and core_clk; the crossings that
# remain are functional synchronizer inputs, bounded as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
