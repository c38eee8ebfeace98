# A port that the partition does not have
set_false_path -hold -from [get_ports {cell_ready_n}]
