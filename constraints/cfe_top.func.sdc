# cfe_top functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 3200 [get_ports rx_clk$port]
}
set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -setup 64 $rx_clocks
set_clock_uncertainty -hold 10 [all_clocks]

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
# The SRAM models have a typical view only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
# Each partition's timing view has one clock-to-output table for early and late paths, taken from the early path
# so that hold across the boundary is timed as flat. Its late paths are longer than that table times the late
# derate, since the kit's input pins carry a capacitance range whose high end late paths read. The views therefore
# get a stronger late derate, which their writer checks to stay at or over every late path (flow/view_model.tcl).
# Flat, the partitions are hierarchical and this selects nothing.
set partition_views [get_cells -quiet -filter "ref_name == cfe_port && is_hierarchical == 0" *]
if {[llength $partition_views]} {
  set_timing_derate -cell_delay -late 1.16 $partition_views
}

# Ingress, centre-aligned DDR against each rx_clk pin
foreach port {0 1 2 3} {
  set rx_inputs [get_ports "rx_data${port}[*] rx_ctrl${port}[*]"]
  set_input_delay -clock rx_clk$port -max 1350 $rx_inputs
  set_input_delay -clock rx_clk$port -min 250 $rx_inputs
  set_input_delay -clock rx_clk$port -clock_fall -max 1350 -add_delay $rx_inputs
  set_input_delay -clock rx_clk$port -clock_fall -min 250 -add_delay $rx_inputs
}

# Merged output
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 380 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set out_ports [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_outside -max 425 $out_ports
set_output_delay {*}$core_outside -min 0 $out_ports

# AHB-Lite
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$ahb_outside -max 1350 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1250 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Asynchronous resets
# Each reset pin only clears its reset synchronizer, so bound it by one period of that domain and drop its hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The hclk reset synchronizer is cleared by hresetn alone, bounded by one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
# Each rx reset passes straight to its partition, which synchronizes it in rx_clk.
set_max_delay 3200 -ignore_clock_latency -from [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_false_path -hold -from [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]

# Register bridge crossings
# Requests, held data and the core reset state reach hclk through synchronizers, so bound each path by the
# destination period, and drop hold between the unrelated clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge, read data and interrupt state are held until hclk has sampled them, within one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Scan ports, each in its chain's clock
foreach port {0 1 2 3} {
  set chain [expr {2 * $port}]
  set_input_delay -clock rx_clk$port -max 1350 [get_ports "scan_in[$chain]"]
  set_input_delay -clock rx_clk$port -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay -clock rx_clk$port -max 1350 [get_ports "scan_out[$chain]"]
  set_output_delay -clock rx_clk$port -min 0 [get_ports "scan_out[$chain]"]
}
set core_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 450 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 450 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ahb_outside -max 1350 [get_ports {scan_in[9]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ahb_outside -max 1250 [get_ports {scan_out[9]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[9]}]
