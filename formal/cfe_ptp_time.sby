[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 8

[engines]
smtbmc z3

[script]
read_verilog -sv -formal cfe_ptp_time.sv
read_verilog -sv -formal cfe_ptp_time_props.sv
prep -top cfe_ptp_time_props

[files]
rtl/cfe_ptp_time.sv
formal/cfe_ptp_time_props.sv
