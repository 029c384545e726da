[tasks]
bmc
cover

[options]
bmc: mode bmc
bmc: depth 8
cover: mode cover
cover: depth 4

[engines]
smtbmc

[script]
read_verilog -formal -sv fcx_regs_fc.sv
read_verilog -formal -sv credit_overrun_props.sv
prep -top credit_overrun_props

[files]
fcx_regs_fc.sv ../../rtl/fcx_regs_fc.sv
credit_overrun_props.sv
