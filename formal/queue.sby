[tasks]
prove_depth1 depth1 prove
prove_depth2 depth2 prove
prove_depth3 depth3 prove
cover_depth1 depth1 cover
cover_depth2 depth2 cover
cover_depth3 depth3 cover

[options]
prove: mode prove
cover: mode cover
cover: depth 24
multiclock on
timeout 120

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -formal lookup_clocks.v
depth1: read_slang -DQUEUE_DEPTH=1 --top queue_top lookup_cells.sv fcx_clock_gate.sv fcx_ctx_queue.sv queue_top.sv
depth2: read_slang -DQUEUE_DEPTH=2 --top queue_top lookup_cells.sv fcx_clock_gate.sv fcx_ctx_queue.sv queue_top.sv
depth3: read_slang -DQUEUE_DEPTH=3 --top queue_top lookup_cells.sv fcx_clock_gate.sv fcx_ctx_queue.sv queue_top.sv
chformal -assert -remove */u_queue.*
prep -top queue_top

[files]
../rtl/fcx_clock_gate.sv
../rtl/fcx_ctx_queue.sv
lookup_clocks.v
lookup_cells.sv
queue_top.sv
