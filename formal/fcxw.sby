[tasks]
write
reach
reads
write_find

[options]
write: mode prove
write: depth 12
reach: mode cover
reach: depth 30
reads: mode bmc
reads: depth 36
write_find: mode bmc
write_find: depth 40
multiclock on
timeout 300

[engines]
write: smtbmc yices
reach: smtbmc yices
reads: abc bmc3
write_find: abc bmc3

[script]
read_verilog -formal fcxw_cells.v
write: read_slang --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcxw_top.sv
write_find: read_slang -DRULES_ONLY --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcxw_top.sv
reach: read_slang -DREACH --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcxw_top.sv
reads: read_slang -DREADS --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcx_egress.sv fcxw_top.sv
prep -top fcxw_top
# The witness tools cannot map a free input made from an undefined value, so
# every array becomes registers and undefined constants become 0.
memory_map
setundef -zero

[files]
../rtl/fcxw/fcx_cfg_pkg.sv
../rtl/fcx_clock_gate.sv
../rtl/fcx_rx_port.sv
../rtl/fcx_buf_arbiter.sv
../rtl/fcx_buf_pair.sv
../rtl/fcx_egress.sv
fcxw_cells.v
fcxw_top.sv
