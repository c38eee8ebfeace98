# cfe_port settings with rx_clk planned on the north edge
source flow/cfe_port.tcl
set south_pins {
  rx_rst_n
  rx_data[0:7] rx_ctrl[0]
  rx_ctrl[1] rx_data[8:15]
}
lappend north_pins rx_clk
