[tasks]
write
reach
write_find
tie_find
reads_bmc
reads_find
two_ahead

[options]
write: mode prove
write: depth 12
reach: mode cover
reach: depth 30
write_find: mode bmc
write_find: depth 40
tie_find: mode bmc
tie_find: depth 40
reads_bmc: mode bmc
reads_bmc: depth 24
reads_find: mode bmc
reads_find: depth 40
two_ahead: mode bmc
two_ahead: depth 56
multiclock on
timeout 300
reads_bmc: timeout 600
two_ahead: timeout 900

[engines]
write: smtbmc yices
reach: smtbmc yices
write_find: abc bmc3
tie_find: abc bmc3
reads_bmc: abc bmc3
reads_find: abc bmc3
two_ahead: abc bmc3

[script]
read_verilog -formal fcxw_cells.v
write: read_slang --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcxw_top.sv
write_find: read_slang -DRULES_ONLY --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcxw_top.sv
tie_find: read_slang --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcxw_top.sv
reach: read_slang -DREACH --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcxw_top.sv
two_ahead: read_slang -DRULES_ONLY -DTWO_AHEAD --top fcxw_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcx_egress.sv fcxw_top.sv
reads_bmc: read_slang --allow-hierarchical-const --top fcxw_read_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcx_egress.sv fcxw_read_top.sv
reads_find: read_slang --allow-hierarchical-const --top fcxw_read_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcx_egress.sv fcxw_read_top.sv
reach: prep -top fcxw_top
write: prep -top fcxw_top
write_find: prep -top fcxw_top
tie_find: prep -top fcxw_top
two_ahead: prep -top fcxw_top
reads_bmc: prep -top fcxw_read_top
reads_find: prep -top fcxw_read_top
# The witness tools cannot map a free input made from an undefined value, so
# every array becomes registers and undefined constants become 0.
memory_map
setundef -zero
# A mutant search keeps only the property that its mutant must break.
write_find: flatten
write_find: script keep.ys
tie_find: flatten
tie_find: script keep.ys
reads_find: flatten
reads_find: script keep.ys

[files]
../rtl/fcxw/fcx_cfg_pkg.sv
../rtl/fcx_clock_gate.sv
../rtl/fcx_rx_port.sv
../rtl/fcx_buf_arbiter.sv
../rtl/fcx_buf_pair.sv
../rtl/fcx_egress.sv
fcxw_cells.v
fcxw_top.sv
fcxw_read_top.sv
write_find: keep.ys
tie_find: keep.ys
reads_find: keep.ys
