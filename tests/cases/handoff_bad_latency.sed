# Latency left out of the late input delay of cell_ready, which is then the bare 450 ps of the original constraints
s/^set_input_delay [0-9.]* \(-clock \[get_clocks {core_clk}\] -max -add_delay \[get_ports {cell_ready}\]\)$/set_input_delay 450 \1/
