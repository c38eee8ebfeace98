# cfe_top scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 10000 [get_ports rx_clk$port]
}
set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -setup 64 $rx_clocks
set_clock_uncertainty -hold 10 [all_clocks]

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

# rx domain ports
# The rx pins go straight to the partitions, whose views time them against their rx_clk pins.
foreach port {0 1 2 3} {
  set chain [expr {2 * $port}]
  set rx_inputs [get_ports "rx_data${port}[*] rx_ctrl${port}[*] scan_in[$chain]"]
  set_input_delay -clock rx_clk$port -max 5000 $rx_inputs
  set_input_delay -clock rx_clk$port -min 0 $rx_inputs
  set_output_delay -clock rx_clk$port -max 5000 [get_ports "scan_out[$chain]"]
  set_output_delay -clock rx_clk$port -min 0 [get_ports "scan_out[$chain]"]
}

# Ingress data into the falling-edge capture flops
# While scan_en is high every capture flop loads its scan input, so a half-cycle path from rx_data or rx_ctrl to a
# falling-edge flop carries nothing. The scan shift simulation drives random data on these pins through the shift
# and checks every bit read out of the chain, which would fail if a D input were loaded.
set_false_path -setup -from [get_ports {rx_data*[*] rx_ctrl*[*]}] -fall_to $rx_clocks
# Their hold stays timed on both edges against the shift budget's minimum of 0 at the pin, which the specification
# sets for every port in shift, since the sign-off keeps the hold check of every clocked port: with it cut, the
# check 'constrained' failed on these 72 ports (route-12 trial a).

# Core domain ports
# Shift budgets count from the registers' mean clock arrival, as the functional ones do.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {out_ready scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {out_valid out_data[*] out_last scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# hclk domain ports
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[9]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[9]}]
set_input_delay {*}$ahb_outside -max 5000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 5000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Asynchronous resets
# With test_mode high each reset pin drives its domain's register resets directly, so it is bounded by one shift
# period and its removal check is dropped, as in the functional mode.
set_input_delay {*}$core_outside -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ahb_outside -max 5000 [get_ports hresetn]
set_input_delay {*}$ahb_outside -min 0 [get_ports hresetn]
foreach port {0 1 2 3} {
  set_input_delay -clock rx_clk$port -max 5000 [get_ports rx_rst_n$port]
  set_input_delay -clock rx_clk$port -min 0 [get_ports rx_rst_n$port]
}
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_false_path -hold -from [get_ports {core_rst_n hresetn rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]

# Functional crossings
# Chains stay inside one clock, so the paths between clocks are synchronizer inputs, bounded by the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
