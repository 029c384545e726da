===========
Worst paths
===========

These are the worst setup paths at SS in functional mode and the worst hold
paths at FF of release 1.3's layout and of release 1.4's, each timed at the
base grade and at the fast grade. The endpoints, their order and their
slacks come from the sign-off command's own timing of each layout (its
``timing/MODE/CORNER/sta.tsv``, the worst path to each endpoint). The
largest steps come from ``make path-report`` on the same layout with the
sign-off run's SS parasitics, which times some AO33 and AO332 cells up to
10 ps slower than sign-off, so its slacks on those paths are lower.

Release 1.3
===========

The layout of run 26 (DEF sha256 09cae504), timed at the base grade by run
26 and at the fast grade by run 27.

Setup at SS, base grade
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 14

   * - #
     - Start
     - End
     - Slack (ps)
   * - 1
     - ``u_regs_fc.frames[3]``
     - ``u_regs_fc.frames[31]``
     - +39.2
   * - 2
     - ``u_regs_fc.frames[3]``
     - ``u_regs_fc.frames[30]``
     - +39.2
   * - 3
     - ``g_port[0].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.read_bank[2]``
     - +47.5
   * - 4
     - ``g_port[0].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.read_addr[1]``
     - +50.9
   * - 5
     - ``g_port[0].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.read_addr[2]``
     - +51.3

The first two are the increment carry of port 1's 32-bit frame counter, 15
cell levels from bit 3 to bits 30 and 31, whose largest steps are an OR5
(98.6 ps), an OR3 (63.1 ps), an AND4 (60.9 ps) and an AND3 (58.2 ps) of the
synthesized carry look-ahead. The next three run from port 0's write buffer
read pointer through the egress read sequencer's line-ready logic to the
bank and address registers of the next read, 15 to 17 levels of AO and OA
cells. The read sequencer is placed at about x = 53 um, next to the ingress
write buffers, so these paths are short (11 to 17 um between their ends) and
deep.

Setup at SS, fast grade
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 14

   * - #
     - Start
     - End
     - Slack (ps)
   * - 1
     - ``u_regs_fc.frames[3]``
     - ``u_regs_fc.frames[31]``
     - -43.8
   * - 2
     - ``u_regs_fc.frames[3]``
     - ``u_regs_fc.frames[30]``
     - -43.7
   * - 3
     - ``g_port[0].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.read_bank[2]``
     - -35.5
   * - 4
     - ``g_port[0].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.read_addr[1]``
     - -32.1
   * - 5
     - ``g_port[0].u_rx_port.rd_ptr_q[0]``
     - ``u_egress.read_addr[2]``
     - -31.7

The same paths in the same order, each 83.0 ps worse (85.561 ps less period
and 2.57 ps less uncertainty). 24 endpoints miss, by 414 ps in all: 19 in the
egress (the read sequencer and the page-number successor
``addr_high_next_q``), 4 in the counters of the fc_clk register bank and 1
from the egress formatter to the context pipeline's stale flags. Every one
is a path of 12 to 19 levels, which ``make slack-causes`` counts as logic
depth (runs/release-1.4.rst).

Hold at FF
----------

Hold does not depend on the grade. Both modes give the same five endpoints,
the write data inputs of SRAMs behind their hold buffers:

.. list-table::
   :header-rows: 1
   :widths: 4 38 38 12

   * - #
     - Start
     - End
     - Slack (ps)
   * - 1
     - ``g_pair[0].u_buf_pair.write_data_q[87]``
     - ``g_pair[0]...g_bank[0].u_sram.u_ram/wd_in[87]``
     - +3.0
   * - 2
     - ``g_pair[2].u_buf_pair.write_data_q[109]``
     - ``g_pair[2]...g_bank[0].u_sram.u_ram/wd_in[109]``
     - +3.9
   * - 3
     - ``g_pair[2].u_buf_pair.write_data_q[30]``
     - ``g_pair[2]...g_bank[0].u_sram.u_ram/wd_in[30]``
     - +3.9
   * - 4
     - ``g_pair[0].u_buf_pair.write_data_q[123]``
     - ``g_pair[0]...g_bank[0].u_sram.u_ram/wd_in[123]``
     - +3.9
   * - 5
     - ``g_pair[2].u_buf_pair.write_data_q[109]``
     - ``g_pair[2]...g_bank[1].u_sram.u_ram/wd_in[109]``
     - +4.1

The SRAM asks for 50 ps of hold, with the 10% derate of its typical-only
view, so every figure here is an estimate.

Release 1.4
===========

The layout of runs 32, 33 and 34 (DEF sha256 8f5e7cbe), timed at the fast
grade by run 32 and at both grades by run 33. The endpoints are the same at
both grades, and each base-grade slack is 83.0 ps larger.

Setup at SS
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 32 32 12 12

   * - #
     - Start
     - End
     - Fast (ps)
     - Base (ps)
   * - 1
     - ``g_port[0].u_rx_port.buf_valid_q[1]``
     - ``u_egress.seq_line_q[2][5]``
     - +46.8
     - +129.8
   * - 2
     - ``wc_ready``
     - ``u_egress.wc_addr[60]``
     - +51.6
     - +134.6
   * - 3
     - ``wc_ready``
     - ``u_egress.wc_addr[61]``
     - +51.6
     - +134.6
   * - 4
     - ``wc_ready``
     - ``u_egress.wc_addr[63]``
     - +51.7
     - +134.7
   * - 5
     - ``wc_ready``
     - ``u_egress.wc_addr[62]``
     - +51.9
     - +134.9

The worst path still runs from a port's write buffer into the egress read
sequencer, now from port 0's line-valid flags to the line register of the
next read, 17 levels whose largest steps are an AO221 (55.8 ps), an AO32
(52.5 ps), an AO332 (51.7 ps) and an OA33 (51.6 ps). The next are the write
cache address registers behind ``wc_ready``, which the east port's budget
limits. The frame counters and the page-number successor no longer appear:
``make path-report`` puts the next register paths inside the read sequencer
(``seq_line_q[0][5]`` to ``fifo_free_q[1]`` and ``seq_left_q``, +48.1 to
+50.9 ps in the project's session).

Hold at FF
----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 38 12

   * - #
     - Start
     - End
     - Slack (ps)
   * - 1
     - ``g_pair[0].u_buf_pair.write_data_q[12]``
     - ``g_pair[0]...g_bank[0].u_sram.u_ram/wd_in[12]``
     - +3.6
   * - 2
     - ``g_pair[2].u_buf_pair.write_data_q[67]``
     - ``g_pair[2]...g_bank[0].u_sram.u_ram/wd_in[67]``
     - +4.4
   * - 3
     - ``g_pair[2].u_buf_pair.write_data_q[67]``
     - ``g_pair[2]...g_bank[1].u_sram.u_ram/wd_in[67]``
     - +4.5
   * - 4
     - ``g_pair[0].u_buf_pair.write_data_q[19]``
     - ``g_pair[0]...g_bank[0].u_sram.u_ram/wd_in[19]``
     - +4.6
   * - 5
     - ``g_pair[1].u_buf_pair.write_addr_q[1]``
     - ``g_pair[1]...g_bank[0].u_sram.u_ram/addr_in[1]``
     - +4.8

Both modes give the same endpoints at FF, again SRAM inputs behind hold
buffers, so these figures are estimates too.
