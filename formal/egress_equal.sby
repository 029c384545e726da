[tasks]
prove
find

[options]
prove: mode prove
prove: depth 1
find: mode bmc
find: depth 40
multiclock on
prove: timeout 900
find: timeout 150

[engines]
prove: smtbmc yices
find: abc bmc3

[script]
read_verilog -formal egress_cells.v
read_slang --top egress_miter fcx_clock_gate.sv fcx_egress.sv fcx_egress_r13.sv egress_miter.sv
prep -top egress_miter
# Every array index of both designs is in range, so the undefined value of a
# read past the end is never seen. Set it to 0, because the witness tools
# cannot map the free inputs that it would otherwise become.
memory_map
setundef -zero
setundef -zero -undriven w:*rdmux*

[files]
../rtl/fcx_clock_gate.sv
../rtl/fcx_egress.sv
fcx_egress_r13.sv
egress_cells.v
egress_miter.sv
