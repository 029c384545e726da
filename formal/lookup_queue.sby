[tasks]
prove_port0 port0 prove
prove_port1 port1 prove
below_port0 port0 below
below_port1 port1 below
reach

[options]
prove: mode prove
below: mode prove
reach: mode prove
multiclock on
timeout 240
vcd_sim on

[engines]
prove: abc pdr
below: abc pdr
reach: abc --keep-going pdr

[script]
read_verilog -formal lookup_clocks.v
prove_port0: read_slang -DCHECK_PORT0 --top lookup_top lookup_cells.sv fcx_clock_gate.sv fcx_sram_256x128.sv fcx_ctx_queue.sv fcx_ctx_bank.sv fcx_ctx_pipe.sv fcx_rx_port.sv lookup_bound.sv lookup_top.sv
prove_port1: read_slang -DCHECK_PORT1 --top lookup_top lookup_cells.sv fcx_clock_gate.sv fcx_sram_256x128.sv fcx_ctx_queue.sv fcx_ctx_bank.sv fcx_ctx_pipe.sv fcx_rx_port.sv lookup_bound.sv lookup_top.sv
below_port0: read_slang -DCHECK_PORT0 -DBELOW_BOUND --top lookup_top lookup_cells.sv fcx_clock_gate.sv fcx_sram_256x128.sv fcx_ctx_queue.sv fcx_ctx_bank.sv fcx_ctx_pipe.sv fcx_rx_port.sv lookup_bound.sv lookup_top.sv
below_port1: read_slang -DCHECK_PORT1 -DBELOW_BOUND --top lookup_top lookup_cells.sv fcx_clock_gate.sv fcx_sram_256x128.sv fcx_ctx_queue.sv fcx_ctx_bank.sv fcx_ctx_pipe.sv fcx_rx_port.sv lookup_bound.sv lookup_top.sv
reach: read_slang -DREACH --top lookup_top lookup_cells.sv fcx_clock_gate.sv fcx_sram_256x128.sv fcx_ctx_queue.sv fcx_ctx_bank.sv fcx_ctx_pipe.sv fcx_rx_port.sv lookup_bound.sv lookup_top.sv
select -set lookup_checks */*u_lookup_bound* */*g_lookup*u_queue.no_overflow
chformal -assert -remove t:$check @lookup_checks %d
prep -top lookup_top

[files]
../rtl/fcx_clock_gate.sv
../rtl/fcx_sram_256x128.sv
../rtl/fcx_ctx_queue.sv
../rtl/fcx_ctx_bank.sv
../rtl/fcx_ctx_pipe.sv
../rtl/fcx_rx_port.sv
lookup_clocks.v
lookup_cells.sv
lookup_bound.sv
lookup_top.sv
