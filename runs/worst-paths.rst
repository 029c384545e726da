===========
Worst paths
===========

These are the worst paths of the final layout, that of runs 7 and 8, whose
DEF files are identical. The tables come from ``make path-report`` on the
layout of run 7 (``build/fcx/final/fcx.def`` with the flow's SPEF), which
keeps one path for each endpoint. The sign-off command extracts its own
parasitics, so its slacks differ by a few picoseconds. Its own reports of
run 7 (``timing/func/SS/setup.rpt`` and the hold reports at FF) name the
same endpoints, and its figures are given beside them.

Setup at SS, functional mode
============================

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 14 11 11

   * - #
     - Start
     - End
     - Class
     - Slack (ps)
     - Sign-off (ps)
   * - 1
     - ``u_egress.addr_high_q[0]``
     - ``u_egress.addr_high_next_q[50]``
     - fc_clk to fc_clk
     - +37.2
     - +44.5
   * - 2
     - ``g_port[1].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.seq_left_q[3]``
     - fc_clk to fc_clk
     - +42.6
     -
   * - 3
     - ``g_port[1].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.seq_line_q[1][6]``
     - fc_clk to fc_clk
     - +44.8
     -
   * - 4
     - ``g_port[1].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.seq_line_q[2][3]``
     - fc_clk to fc_clk
     - +45.4
     -
   * - 5
     - ``g_port[1].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.seq_active_q``
     - fc_clk to fc_clk
     - +45.6
     -

The critical path is the carry of the egress host-address increment. The
register holds the high address bits inverted (the scan flop's QN), and the
carry into bit 50 is the OR of the lower inverted bits, which synthesis built
as a chain of twelve OR gates ahead of the sum's XOR. From the sign-off
report::

     4    2.4646    0.0515    0.1049    0.3891 v u_egress.addr_high_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     3    2.1640    0.0219    0.0517    0.4408 v _52021_/Y (OR2x2_ASAP7_75t_R)
     5    3.5773    0.0354    0.0665    0.5073 v _52025_/Y (OR3x2_ASAP7_75t_R)
     ...
     2    1.9115    0.0338    0.0643    1.0237 v _52120_/Y (OR5x1_ASAP7_75t_L)
     1    1.5260    0.0280    0.0578    1.0815 v _52130_/Y (OR3x1_ASAP7_75t_R)
     1    0.6813    0.0286    0.0423    1.1238 v _52131_/Y (XOR2x1_ASAP7_75t_R)
                                        0.0445   slack (MET)

What limits it is logic depth, not wire. The path stays inside the egress,
and after the register's 105 ps its thirteen gates take 735 ps, nearly
nine tenths of the data path. If the margin were needed, the first thing to try is a
parallel-prefix form of that carry (four levels of OR5 and OR3 in place of
twelve), which synthesis can be asked for without an RTL change, and then
SLVT on the chain, which has room under the 35% limit (1.82% now).

Paths 2 to 5 run from port 1's write-buffer read pointer in the west strip
to the egress read sequencer in the east third. This is the check that a line
has left its port's write buffer before it is read (design review finding
DR-2), and it crosses most of the die's width through AO332 and OA332 gates.
What limits it is the wire of about 150 um and three complex gates. The next
step would be to place the sequencer's compare next to the ingress and send
one registered result east. That costs a cycle of frame latency, of which the
budget leaves one (8 of 9 cycles measured), and needs an RTL change after
the freeze, so it was not made.

Hold at FF
==========

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 17 11

   * - #
     - Mode
     - Start
     - End
     - Class
     - Slack (ps)
   * - 1
     - func
     - ``u_ctx_pipe.u_bank_pipe1.d_arg[0]``
     - ``u_ctx_pipe.u_bank_pipe1.d_arg[2]/SI``
     - fc_clk2 to fc_clk2
     - +11.3
   * - 2
     - func
     - ``u_ctx_pipe.u_account_queue.g_entry[1].entry_data[5]``
     - ``u_ctx_pipe.op_q_seq_id[1]/SI``
     - fc_clk to fc_clk
     - +12.3
   * - 3
     - func
     - ``u_ctx_pipe.g_lookup[0].u_queue.head_valid``
     - ``g_port[0].u_rx_port.in_data_q[24]/SI``
     - fc_clk to fc_clk
     - +12.3
   * - 4
     - func
     - ``u_ctx_pipe.u_account_queue.g_entry[2].entry_data[13]``
     - ``u_ctx_pipe.u_account_queue.head_data[0]/SI``
     - fc_clk to fc_clk
     - +12.4
   * - 5
     - func
     - ``u_egress.look_room_q[3]``
     - ``u_egress.look_room_q[9]/SI``
     - fc_clk to fc_clk
     - +12.4
   * - 1 to 5
     - shift
     - the same five pairs
     - the same five SI pins
     - scan shift
     - +11.3 to +12.4

The sign-off command read +11.0 ps for the first pair and +11.8 to +12.2 ps
for the next ones. Each of these paths is a scan flop's QN wired straight to
the SI pin of its neighbour in the chain, with no cell between them::

    1. slack 11.3 ps, class other: fc_clk2 to fc_clk2
       from u_ctx_pipe.u_bank_pipe1.d_arg[0]$_DFF_P_/QN
       to   u_ctx_pipe.u_bank_pipe1.d_arg[2]$_DFF_P_/SI
       data leaves at 185.7 ps and arrives at 185.9 ps, required at 174.6 ps, 2 points

Functional mode times the scan inputs as well, so the same pairs lead both
modes. What sets the slack is the hold repair's margin: the flow aims at
10 ps at every corner (5 ps in the ECO), and these paths met it with the
flop's own clock-to-output, so no buffer was added. If more margin were
needed, the repair margin would be raised for shift hold only, since these
paths carry no functional data, and the buffers would stay outside the SRAM
channels as the flow places them now. The hold-buffer share (4.95% of
standard-cell area) leaves room for that under the 9% limit.

The functional data paths are further from their limit: the worst at FF is
+18.1 ps at the SRAM pins, +31.9 ps from fc_clk2 to fc_clk and +34.3 ps from
fc_clk to fc_clk2 (hold report of run 7).
