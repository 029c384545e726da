[tasks]
read_after_write
halves_exact
no_load_while_valid
egress_rules
port_rules
watch_rules
queue_rules
slot_count
slot_in_egress
slot_retiring
window_rules
ring_rules
ring_chain_0
ring_frame_0
ring_slot_0
ring_chain_1
ring_frame_1
ring_slot_1
ring_chain_2
ring_frame_2
ring_slot_2
ring_chain_3
ring_frame_3
ring_slot_3
ring_chain_4
ring_frame_4
ring_slot_4
ring_chain_5
ring_frame_5
ring_slot_5
ring_chain_6
ring_frame_6
ring_slot_6
ring_chain_7
ring_frame_7
ring_slot_7
ring_chain_8
ring_frame_8
ring_slot_8
ring_chain_9
ring_frame_9
ring_slot_9
ring_chain_10
ring_frame_10
ring_slot_10
ring_chain_11
ring_frame_11
ring_slot_11
pipe_rules
pair_rules

[options]
mode prove
depth 2
multiclock off
timeout 1800

[engines]
smtbmc yices

[script]
read_verilog -formal fcxw_cells.v
read_slang -DONE_CLOCK --allow-hierarchical-const --top fcxw_read_top fcx_cfg_pkg.sv fcx_clock_gate.sv fcx_buf_arbiter.sv fcx_buf_pair.sv fcx_egress.sv fcxw_read_top.sv
prep -top fcxw_read_top
memory_map
setundef -zero
flatten
opt_clean
# Flops behind clock gates become enable flops, so that a step is a cycle.
write_rtlil gated.il
exec -- python3 gates_to_enables.py gated.il enabled.il
design -reset
read_rtlil enabled.il
# Each task keeps its group of rules and assumes every other rule in the cycle before.
write_rtlil whole.il
read_after_write: exec -- python3 split_induction.py whole.il split.il 'read_after_write'
halves_exact: exec -- python3 split_induction.py whole.il split.il 'halves_exact'
no_load_while_valid: exec -- python3 split_induction.py whole.il split.il 'no_load_while_valid'
egress_rules: exec -- python3 split_induction.py whole.il split.il 'no_overwrite|no_collision|bypass_hit|one_read'
port_rules: exec -- python3 split_induction.py whole.il split.il 'grant_is_head|buffer_|frame_owns_slot|queued_busy'
watch_rules: exec -- python3 split_induction.py whole.il split.il 'watch_'
queue_rules: exec -- python3 split_induction.py whole.il split.il 'queue_'
slot_count: exec -- python3 split_induction.py whole.il split.il 'slot_count'
slot_in_egress: exec -- python3 split_induction.py whole.il split.il 'slot_in_egress'
slot_retiring: exec -- python3 split_induction.py whole.il split.il 'slot_retiring'
window_rules: exec -- python3 split_induction.py whole.il split.il 'window_|formatter_'
ring_rules: exec -- python3 split_induction.py whole.il split.il 'ring_tag|ring_read_one_hot|ring_free|ring_tags_in_range|ring_meets_window'
ring_chain_0: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[0\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_0: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[0\]\.ring_frame_(live|bound|last)'
ring_slot_0: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[0\]\.ring_frame_slot'
ring_chain_1: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[1\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_1: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[1\]\.ring_frame_(live|bound|last)'
ring_slot_1: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[1\]\.ring_frame_slot'
ring_chain_2: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[2\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_2: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[2\]\.ring_frame_(live|bound|last)'
ring_slot_2: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[2\]\.ring_frame_slot'
ring_chain_3: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[3\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_3: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[3\]\.ring_frame_(live|bound|last)'
ring_slot_3: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[3\]\.ring_frame_slot'
ring_chain_4: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[4\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_4: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[4\]\.ring_frame_(live|bound|last)'
ring_slot_4: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[4\]\.ring_frame_slot'
ring_chain_5: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[5\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_5: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[5\]\.ring_frame_(live|bound|last)'
ring_slot_5: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[5\]\.ring_frame_slot'
ring_chain_6: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[6\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_6: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[6\]\.ring_frame_(live|bound|last)'
ring_slot_6: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[6\]\.ring_frame_slot'
ring_chain_7: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[7\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_7: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[7\]\.ring_frame_(live|bound|last)'
ring_slot_7: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[7\]\.ring_frame_slot'
ring_chain_8: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[8\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_8: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[8\]\.ring_frame_(live|bound|last)'
ring_slot_8: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[8\]\.ring_frame_slot'
ring_chain_9: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[9\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_9: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[9\]\.ring_frame_(live|bound|last)'
ring_slot_9: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[9\]\.ring_frame_slot'
ring_chain_10: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[10\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_10: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[10\]\.ring_frame_(live|bound|last)'
ring_slot_10: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[10\]\.ring_frame_slot'
ring_chain_11: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[11\]\.ring_(reserved|valid|first|next|to_window|ahead)'
ring_frame_11: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[11\]\.ring_frame_(live|bound|last)'
ring_slot_11: exec -- python3 split_induction.py whole.il split.il 'g_ring_rules\[11\]\.ring_frame_slot'
pipe_rules: exec -- python3 split_induction.py whole.il split.il 'pipe_'
pair_rules: exec -- python3 split_induction.py whole.il split.il 'pair_|read_spacing|request_'
design -reset
read_rtlil split.il

[files]
../rtl/fcxw/fcx_cfg_pkg.sv
../rtl/fcx_clock_gate.sv
../rtl/fcx_buf_arbiter.sv
../rtl/fcx_buf_pair.sv
../rtl/fcx_egress.sv
fcxw_cells.v
fcxw_read_top.sv
gates_to_enables.py
split_induction.py
