[tasks]
fcx
fcxw

[options]
mode prove
depth 12
multiclock off
timeout 300

[engines]
smtbmc yices

[script]
read_verilog -formal fcxw_cells.v
read_slang --top slot_free_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_rx_port.sv fcx_slot_mgr.sv slot_free_top.sv
prep -top slot_free_top
memory_map
setundef -zero
flatten
# The port's own buffer checks rest on the arbiter, which is left out.
chformal -assert -remove n:*.u_rx_port.*
opt_clean
# Flops behind clock gates become enable flops, so that a step is a cycle.
write_rtlil gated.il
exec -- python3 gates_to_enables.py gated.il enabled.il
design -reset
read_rtlil enabled.il

[files]
fcx: ../rtl/fcx_cfg_pkg.sv
fcxw: ../rtl/fcxw/fcx_cfg_pkg.sv
../rtl/fcx_clock_gate.sv
../rtl/fcx_rx_port.sv
../rtl/fcx_slot_mgr.sv
fcxw_cells.v
slot_free_top.sv
gates_to_enables.py
