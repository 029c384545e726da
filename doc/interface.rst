=========================
Okeechobee-FCX interface
=========================

The ``fcx`` block is the receive exchange engine for one port pair of a
64GFC storage front-end controller. It takes CRC-checked FC-2 frames from two
MAC ports, keeps the FCP_DATA frames of target write exchanges, checks each of
them against its exchange context and writes the payload to the write cache as
128-bit beats at host addresses. Completions and errors leave through an event
queue, and you set up contexts and read status over a daisy-chained register
ring.

This document describes what you see at the pins and in the registers. It is
written so that a testbench can check the block from its pins alone. The
internal structure is described in the specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Use
   * - ``fc_clk``
     - 941.176 ps
     - Both receive ports, R_RDY requests and egress. 1.0625 GHz.
   * - ``fc_clk2``
     - 1882.352 ps
     - Event port and the context pipeline. Every rising edge of ``fc_clk2``
       coincides with a rising edge of ``fc_clk`` at the pins, on every other
       ``fc_clk`` edge.
   * - ``ring_clk``
     - 10 ns
     - Register ring. Asynchronous to the other clocks.
   * - ``scan_clk``
     - 10 ns
     - Scan shift only.

Every clock must run while its reset is asserted, because every flop other
than the reset synchronizers is reset synchronously.

Ports
=====

Every output comes from a flop, except ``scan_out``. Every input other than
the clocks, the resets and the scan controls goes first into a flop of its own
clock, except ``wc_ready`` and ``evt_ready``, which act only on the load
enables of their output registers in the same cycle. The prefix of a port gives its interface and its edge of the block.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fc_clk``
     - in
     - 1
     -
     - Fast clock
   * - ``fc_clk2``
     - in
     - 1
     -
     - Half-rate clock, edge-aligned with ``fc_clk``
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock
   * - ``fc_rst_n``
     - in
     - 1
     - async
     - Reset of the ``fc_clk`` domain, active low
   * - ``fc2_rst_n``
     - in
     - 1
     - async
     - Reset of the ``fc_clk2`` domain, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Reset of the ``ring_clk`` domain, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for every domain. Hold at 0 in functional
       operation.
   * - ``scan_en``
     - in
     - 1
     - static
     - Shift enable and clock-gate test enable. Hold at 0 in functional
       operation.
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - Scan chain outputs. Constant 0 in the RTL. The chains are stitched in
       layout.
   * - ``rx0_valid``
     - in
     - 1
     - ``fc_clk``
     - Port 0 word valid
   * - ``rx0_start``
     - in
     - 1
     - ``fc_clk``
     - First word of a frame
   * - ``rx0_end``
     - in
     - 1
     - ``fc_clk``
     - Last word of a frame
   * - ``rx0_data``
     - in
     - 64
     - ``fc_clk``
     - Frame word
   * - ``rx0_byte_en``
     - in
     - 8
     - ``fc_clk``
     - Valid byte lanes of the word
   * - ``rx0_error``
     - in
     - 1
     - ``fc_clk``
     - MAC error, sampled with ``rx0_end``
   * - ``rx0_rrdy_req``
     - out
     - 1
     - ``fc_clk``
     - One credit returned to the MAC in each cycle in which it is high
   * - ``rx1_*``
     -
     -
     - ``fc_clk``
     - Port 1, the same seven ports as port 0
   * - ``wc_valid``
     - out
     - 1
     - ``fc_clk``
     - Beat valid
   * - ``wc_ready``
     - in
     - 1
     - ``fc_clk``
     - Write cache takes the beat
   * - ``wc_addr``
     - out
     - 64
     - ``fc_clk``
     - Host byte address of byte lane 0, 16-byte aligned (bits 3:0 are 0)
   * - ``wc_data``
     - out
     - 128
     - ``fc_clk``
     - Lane L in bits 8L+7:8L, written to host address ``wc_addr`` + L
   * - ``wc_byte_en``
     - out
     - 16
     - ``fc_clk``
     - Lanes to be written
   * - ``evt_valid``
     - out
     - 1
     - ``fc_clk2``
     - Event valid
   * - ``evt_ready``
     - in
     - 1
     - ``fc_clk2``
     - Exchange processor takes the event
   * - ``evt_data``
     - out
     - 64
     - ``fc_clk2``
     - Event word
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring byte valid from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring byte valid to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte to the next node

Both handshakes (``wc_*`` and ``evt_*``) follow the usual valid and ready
rule. A transfer takes place at a rising edge at which valid and ready are
both high. Once valid is high, it stays high and the data stay unchanged until
the transfer, except when the domain enters reset. Ready may change at any
time and has no effect while valid is low.

Receive stream
==============

Words and byte order
--------------------

Each port carries one frame at a time as 64-bit words. The MAC has already
removed SOF, CRC and EOF, so byte 0 of a frame is the first byte of its
header. Byte i of a frame is in word i div 8, in lane i mod 8 (bits
8(i mod 8)+7 to 8(i mod 8) of ``rxN_data``).

* ``rxN_valid`` qualifies every word. A frame may have idle cycles (valid
  low) between its words.
* ``rxN_start`` is high on word 0 and ``rxN_end`` on the last word. A frame
  of one word has both.
* ``rxN_byte_en`` is 0xFF on every word but the last. On the last word it is
  a run of ones from lane 0 (0x01, 0x03 and so on up to 0xFF).
* ``rxN_error`` is read only on the word with ``rxN_end``.

The MAC must end every frame with ``rxN_end`` before it starts the next one,
and the next frame may start in the following cycle. A start inside a frame
is not allowed, and its outcome is free until ``fc_rst_n``. A word without
``rxN_start`` outside a frame is ignored.

Header
------

Multi-byte fields are big endian in byte order. For example byte 18 holds
bits 15:8 of RX_ID.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bytes
     - Field
     - Use in the block
   * - 0
     - R_CTL
     - Filter
   * - 1 to 3
     - D_ID
     - Not used
   * - 4
     - CS_CTL
     - Not used
   * - 5 to 7
     - S_ID
     - Not used
   * - 8
     - TYPE
     - Filter
   * - 9 to 11
     - F_CTL
     - Filter (bits 23 and 3) and fill bytes (bits 1:0). Byte 9 holds bits
       23:16.
   * - 12
     - SEQ_ID
     - Stored in the context by ACCOUNT
   * - 13
     - DF_CTL
     - Filter
   * - 14 to 15
     - SEQ_CNT
     - Not used
   * - 16 to 17
     - OX_ID
     - Not used
   * - 18 to 19
     - RX_ID
     - Selects the context
   * - 20 to 23
     - Parameter
     - Relative offset (RO) of the first payload byte

The data field starts at byte 24. Its length is the frame length minus 24.
The payload length is the data field length minus the fill bytes of F_CTL
bits 1:0, and 0 if that difference is negative.

Classification
--------------

Every frame is classified at its last word by the first rule that applies.
The counters named here are registers of the ``fc_clk`` domain. A frame that
starts while its port has no free slot is not classified by these rules. It
is dropped and counted in NOT_KEPT alone, whatever its length (see `Slots and
credits`_).

1. The port's PORT_ENABLE bit was 0 when the frame's first word arrived. The
   frame is dropped and counted in NOT_KEPT.
2. The frame has fewer than 24 bytes. It is dropped and counted in RUNT.
3. ``rxN_error`` is high. The frame is discarded with a PORT_ERROR event of
   code 1 and counted in DISCARDS. Its header is not trusted, so no context is
   read or written, whatever the header says.
4. The frame is not an FCP_DATA frame of a target write exchange. It is
   dropped and counted in NOT_KEPT. A kept frame has R_CTL = 0x01,
   TYPE = 0x08, F_CTL bit 23 (exchange context) = 0, F_CTL bit 3 (relative
   offset present) = 1 and DF_CTL = 0x00.
5. The payload length is 0. The frame is dropped and counted in EMPTY. No
   context is changed.
6. Otherwise the frame is kept. It is checked against its context (see
   `Error codes`_) and is then either delivered on ``wc_*`` and counted in
   FRAMES, or discarded and counted in DISCARDS. A discard raises an event,
   except in the cases given under `Abort`_ and `Resets`_.

Dropped frames raise no event. Discarded and dropped frames write nothing to
the host.

Slots and credits
-----------------

Each port has eight slots of 2,048 bytes, which are its eight buffer-to-buffer
credits. After reset every slot is free, and the MAC may have eight frames
outstanding on each port. A frame takes a slot with its first word. Its slot
is freed as follows, and each freed slot returns exactly one credit on
``rxN_rrdy_req`` (see `R_RDY`_).

* A delivered frame frees its slot when its last beat is accepted on
  ``wc_*``.
* A dropped or discarded frame frees its slot once its last word has
  arrived, its context lookup (if the frame issued one) has returned, and its
  error event (if it raises one) has been taken into the context pipeline.
  No latency is specified for this case. A full event queue can hold the slot
  for as long as the queue stays full.

A frame that starts while its port has no free slot breaks the credit rule.
It is dropped, counted in NOT_KEPT and returns no credit. It also sets the
port's CREDIT_OVERRUN bit in SLOTS_FREE, whatever PORT_ENABLE holds, so that
you can tell a link partner that overruns its credit from a disabled port
(see `Credit overrun`_).

Egress
======

Beats
-----

A delivered frame leaves as a run of beats at consecutive 16-byte host
addresses, in ascending order. Payload byte j (j = 0 for the first byte of
the data field) goes to host address A + j, where A = host_addr + RO, summed
modulo 2\ :sup:`64`, and host_addr is the context's host address. The first
beat has ``wc_addr`` = A rounded down to a multiple of 16. ``wc_byte_en`` is
high exactly on the lanes that carry payload bytes, so the first and last
beats can be partial. Fill bytes are never written. Lanes whose byte enable is
low carry no defined data.

The beats of one frame are never interleaved with those of another frame.
``wc_valid`` may be low for some cycles between two beats of a frame.

Order of frames
---------------

Frames of both ports leave through one queue, in the order in which their
last words arrived at the pins. When both ports end a frame in the same cycle,
port 0's frame goes first. Within a port, frames therefore leave in arrival
order. The frame at the head of the queue waits until its context lookup has
returned, and the frames behind it wait too. A discarded frame leaves the
queue without a beat.

Start of egress
---------------

A frame has started egress when its first beat has been presented on
``wc_*``. A frame that has started egress is always delivered in full, unless
``fc_rst_n`` cuts it off. Before that point, an error, a reset of the
``fc_clk2`` domain or an ABORT can still discard it, and then no beat of it
appears. A frame starts egress only when the context pipeline can take its
ACCOUNT, so a long-full event queue stops egress at the next frame boundary
(see `Events`_).

Latency
-------

Count ``fc_clk`` cycles from the cycle in which ``rxN_valid`` and
``rxN_end`` of a kept frame are high at the pins (cycle 0). Its first beat is
valid at the pins (``wc_valid`` high) in cycle 9 at the latest. This holds for
every payload length from 1 byte to 2,048 bytes, on both ports, when there is
no contention, that is, when the frame is the only frame in the block from its
first word until its first beat, ``wc_ready`` is high, and no ring command
(ARM, READ, ABORT) is running.

With ``wc_ready`` held high and both ports sending full-size frames back to
back against credit, the block delivers at least 108.8 Gbit/s of payload, the
rate of both links together.

Context word
============

There is one context for each RX_ID from 0 to 511. RX_ID bit 0 selects one of
two context banks and bits 8:1 the word in that bank.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - host_addr
     - Host byte address of relative offset 0
   * - 87:64
     - burst_len
     - Bytes expected in the exchange
   * - 111:88
     - bytes_rcvd
     - Bytes counted so far
   * - 112
     - valid
     - The context is armed
   * - 113
     - port
     - Port (0 or 1) that the exchange belongs to
   * - 114
     - error
     - Sticky error flag
   * - 115
     - complete
     - bytes_rcvd has reached burst_len
   * - 123:116
     - seq_id
     - SEQ_ID of the last frame counted by ACCOUNT
   * - 127:124
     -
     - Stored as written, 0 after the sweep

After a reset of the ``fc_clk2`` domain the block writes the all-zero word to
every context, which leaves all 512 contexts invalid.

Context operations
==================

Frames and ring commands act on contexts through six operations. Operations
on one context take effect one after another, in the order in which they
enter the context pipeline, and each sees the full effect of every earlier
one. Outside resets, no operation is lost or applied twice.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Operation
     - Issued by
     - Effect
   * - LOOKUP
     - A kept frame, when bytes 16 to 23 of its header arrive
     - Reads the context and checks it (codes 3, 4, 5, 8 and 9). Changes
       nothing.
   * - ACCOUNT
     - A delivered frame, after its last beat is accepted
     - See `Counting`_
   * - ERROR
     - A frame discarded with code 3, 4, 5, 7, 8 or 9
     - Raises an ERROR event. Codes 4, 5 and 7 also set the error flag, even
       on a context that is no longer valid.
   * - ARM
     - Ring command
     - Writes the whole word from CTX_DATA, valid bit as given
   * - READ
     - Ring command
     - Copies the whole word to CTX_DATA
   * - ABORT
     - Ring command
     - Clears the valid bit and leaves the other fields. See `Abort`_.

A PORT_ERROR (codes 1 and 2) raises its event and touches no context.

Error codes
-----------

A kept frame that fails a check is discarded with the lowest code that
applies to it.

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 16 20

   * - Code
     - Name
     - Condition
     - Event kind
     - Error flag
   * - 1
     - MAC error
     - ``rxN_error`` with the last word
     - PORT_ERROR
     - not touched
   * - 2
     - unknown RX_ID
     - RX_ID above 511
     - PORT_ERROR
     - not touched
   * - 3
     - not armed
     - valid is 0 at LOOKUP
     - ERROR
     - unchanged
   * - 4
     - port mismatch
     - port differs from the frame's port at LOOKUP
     - ERROR
     - set
   * - 5
     - offset
     - RO of 2\ :sup:`24` or more, RO not below burst_len at LOOKUP, or
       RO + payload length above burst_len
     - ERROR
     - set
   * - 6
     - overrun
     - bytes_rcvd + payload length above burst_len at ACCOUNT
     - ERROR
     - set
   * - 7
     - too long
     - data field longer than 2,048 bytes
     - ERROR
     - set
   * - 8
     - after completion
     - complete is 1 at LOOKUP
     - ERROR
     - unchanged
   * - 9
     - context in error
     - error is 1 at LOOKUP
     - ERROR
     - unchanged

Code 7 is judged on the data field, before fill bytes are taken off, because
the slot holds 2,048 bytes. A frame of 2,112 bytes of data never spills into
another slot. Code 6 is the only code raised for a frame that has been
delivered (see `Counting`_).

A frame from the wrong port (code 4) sets the error flag, so every later
frame of that exchange from either port is discarded too (code 4 on the wrong
port, code 9 on the right one).

Counting
--------

The block keeps no record of which bytes of an exchange have arrived. It
checks each frame's offset against burst_len and counts bytes, so frames may
arrive in any order. ACCOUNT acts as follows, by the first rule that applies.

1. valid is 0. The ACCOUNT is dropped and counted in ACCOUNT_DROPS. No event
   is raised.
2. error is 1. Nothing changes and no event is raised.
3. bytes_rcvd + payload length is above burst_len. The error flag is set,
   bytes_rcvd is left as it was and an ERROR event of code 6 is raised.
4. Otherwise the payload length is added to bytes_rcvd and seq_id is
   written. If bytes_rcvd now equals burst_len, complete is set and a
   COMPLETE event is raised. The context stays valid.

A duplicate frame (one whose bytes have already been counted) is delivered
again to the same host addresses and counted again. It is caught only when it
pushes the count over burst_len (code 6). If it brings the count to exactly
burst_len before the last new bytes have arrived, COMPLETE is raised early.
You must rely on the initiator not to send duplicates within an exchange.

A frame whose LOOKUP sees complete = 1 is discarded with code 8. A frame whose
LOOKUP came before the completing ACCOUNT is delivered, and its own ACCOUNT
then finds bytes_rcvd = burst_len and raises code 6.

Abort
-----

ABORT ends an exchange so that you can arm its RX_ID again. It runs as
follows.

1. The context's valid bit is cleared, and CTX_STATUS shows the command
   finished.
2. Every kept frame of that RX_ID that holds a slot and has not started
   egress is discarded without an event and counted in DISCARDS, and returns
   its credit. This includes frames whose LOOKUP result is still on its way,
   even when that LOOKUP came after the ABORT. A frame that rules 1 to 5 of
   `Classification`_ drop or discard at its last word is counted, and raises
   its PORT_ERROR event, as that rule says. A frame whose ERROR operation has
   already left its slot keeps it: its event, and its flag where its code
   sets one, come before ABORTED.
3. Frames of that RX_ID that had started egress are delivered in full. Their
   ACCOUNTs are dropped and counted in ACCOUNT_DROPS.
4. Once no frame of that RX_ID is in egress, the ABORTED event is raised. It
   comes after every event raised by the frames that the ABORT ended. A
   frame that holds a slot but whose header bytes 16 to 23 have not arrived
   holds the event back until they show its RX_ID.

From the pins, the ABORT runs from the WRITE to CTX_CMD until the READ of
CTX_STATUS that shows it finished. A frame of that RX_ID that was in the
block when the ABORT was written, and whose first beat appears on ``wc_*``
while the ABORT runs, is either delivered (with its ACCOUNT dropped) or
discarded without an event, and which of the two is free. A frame whose
first beat has not appeared on ``wc_*`` when CTX_STATUS shows the ABORT
finished is discarded. A frame whose first word arrives while the ABORT runs
is discarded silently or with code 3. A frame whose first word arrives after
CTX_STATUS has shown the ABORT finished is discarded with code 3 until you
arm the RX_ID again.

One ABORT runs at a time. An ABORT written while an earlier ABORT waits for
its ABORTED event stays busy until that event is raised.

After the ABORTED event nothing of the old exchange changes the context, so
you can arm the RX_ID again. An ABORT of a context that is not valid runs the
same way and also ends with an ABORTED event.

ARM writes the word as given and does not wait for frames in flight. You must
arm an RX_ID only while it is invalid, that is, after the sweep that follows a
reset of the ``fc_clk2`` domain or after its ABORTED event. If you arm a valid
context, frames whose LOOKUP came before the ARM keep the old host address,
and their ACCOUNTs are applied to the new word. The block cannot tell a late
frame of an old exchange from a frame of the new one, so the initiator of the
old exchange must have stopped sending before you arm its RX_ID again.

Events
======

Events leave on ``evt_*`` in the order in which they were raised. The queue
holds EVQ_DEPTH events. EVQ_DEPTH is fixed at synthesis between 8 and 32 (this
block has 32), so a testbench must not depend on its value. EVQ_COUNT shows how
many entries are in use.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63:60
     - Kind: 1 COMPLETE, 2 ERROR, 3 ABORTED, 4 PORT_ERROR
   * - 59:56
     - Error code (see `Error codes`_), 0 for COMPLETE and ABORTED
   * - 55
     - Port. The port of the frame for COMPLETE, ERROR and PORT_ERROR, and the
       context's port field for ABORTED.
   * - 54:48
     - 0
   * - 47:32
     - RX_ID. All 16 bits of the header for PORT_ERROR.
   * - 31:24
     - 0
   * - 23:0
     - bytes_rcvd of the context after the operation, 0 for PORT_ERROR

The order of events of different exchanges is free. For one exchange, each
COMPLETE or ERROR event of code 6 follows the ACCOUNT that raised it, and the
ABORTED event follows every event of the frames that the ABORT ended.

Outside resets no event is ever dropped. When the queue is full because
``evt_ready`` stays low, the block behaves as follows.

* ACCOUNT, ERROR and PORT_ERROR operations wait for a free entry.
* LOOKUP, ARM, READ and ABORT go on, so ring commands finish and frames are
  checked.
* A frame starts egress only when the context pipeline has room for its
  ACCOUNT. Delivery stops within a few frames, and the slots of frames that
  cannot be delivered or discarded stay taken.
* With its slots taken, the MAC gets no credit and stops sending.

When ``evt_ready`` rises again, everything resumes without loss.

R_RDY
=====

Each cycle in which ``rxN_rrdy_req`` is high returns one credit of port N.
Credits of one port that become free in the same cycle, or while earlier
credits are still waiting, are returned in consecutive cycles, so
``rxN_rrdy_req`` can stay high for several cycles in a row. The two ports
return their credits independently.

When a delivered frame's last beat is accepted in cycle 0 and no earlier
credit of its port is waiting, ``rxN_rrdy_req`` is high in cycle 5 at the
latest. Each credit of the same port waiting ahead of it adds one cycle.

Register ring
=============

Packets
-------

The ring carries packets of 8 bytes. ``ring_*_valid`` is high on every byte
of a packet. Packets may follow one another with or without idle cycles
between them, and the node frames them by counting bytes from its reset. A
packet with an idle cycle inside it is not allowed. Its outcome, and that of
every later packet until ``ring_rst_n``, is free.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - Hop count
   * - 1
     - Command. Bit 7 is 0 for a request and 1 for a response.
   * - 2 to 3
     - Register byte address, byte 2 holding bits 15:8
   * - 4 to 7
     - Data, byte 4 holding bits 31:24

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Command
     - Meaning
   * - 0x01
     - READ request
   * - 0x02
     - WRITE request
   * - 0x81
     - READ response, data holds the register value
   * - 0x82
     - WRITE response, data 0
   * - 0xC1, 0xC2
     - Error response to a READ or WRITE. The register's domain was in reset.
       Data 0.
   * - 0xC3
     - Error response. The address is not mapped, or the request carried
       another command. Data 0.

Rules
-----

* A request with a hop count above 0 is passed on with the hop count less
  one. A response is passed on unchanged. A byte that is on ``ring_in_*`` in
  ring_clk cycle n is on ``ring_out_*`` in cycle n + 2.
* A request with hop count 0 is for this node. It is not passed on. The node
  carries it out and sends a response in its place, with hop count 0 and the
  request's address. The response is one unbroken packet, and its first byte
  is on ``ring_out_*`` at most 12 ring_clk cycles after the request's last
  byte was on ``ring_in_*``.
* A WRITE response is sent after the write has taken effect in the register's
  domain.
* At most one request may be outstanding on the ring. The controller waits for
  the response before it sends the next request. A packet whose first byte
  arrives while the node is carrying out a request for itself, from that
  request's first byte until two ring_clk cycles before the last byte of its
  response, is dropped and counted in RING_DROPS. A later packet is passed on
  after the response.
* While the ``ring_clk`` domain is in reset, ``ring_out_valid`` is 0 and
  nothing is passed on.

Addresses 0x0000 to 0x00FF belong to the ``fc_clk`` domain and 0x0100 to
0x01FF to the ``fc_clk2`` domain. A request whose last byte arrives while its
address's domain is in reset ends with 0xC1 or 0xC2, whether the address is
mapped or not. A request that is running when that domain enters reset ends
either normally or with the error response, and a WRITE that ends with the
error response may or may not have taken effect. The node learns the state of
the other domains through two-flop synchronizers, so a request whose last
byte arrives within 3 ring_clk cycles after the domain leaves reset can also
end either way. Such a request that ends with the error response has not
taken effect. A request with another command is answered 0xC3, whatever the
state of the domains. The node never ends a request on a time-out.

Registers
=========

All registers are 32 bits wide at byte addresses that are multiples of 4. A
READ of a write-only register returns 0, and a WRITE to a read-only register
is answered normally and changes nothing. Every address that is not in the
tables below answers 0xC3. Counters wrap. Each register is reset by the reset
of the domain that it lives in.

``fc_clk`` domain
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x46435831
     - Block identifier
   * - 0x0004
     - PORT_ENABLE
     - RW
     - 0x3
     - Bit p enables port p. A change applies from the next frame whose first
       word arrives after the WRITE response. A disabled port drops every
       frame and still returns its credits. Bits 31:2 read 0.
   * - 0x0010, 0x0014
     - FRAMES_0, FRAMES_1
     - RO
     - 0
     - Frames delivered on port 0 and port 1
   * - 0x0018, 0x001C
     - NOT_KEPT_0, NOT_KEPT_1
     - RO
     - 0
     - Frames dropped as not kept, by PORT_ENABLE or for lack of a slot
   * - 0x0020, 0x0024
     - DISCARDS_0, DISCARDS_1
     - RO
     - 0
     - Frames discarded with an error code, or by a reset of the ``fc_clk2``
       domain, or by an ABORT
   * - 0x0028, 0x002C
     - EMPTY_RUNT_0, EMPTY_RUNT_1
     - RO
     - 0
     - Bits 15:0 count empty frames, bits 31:16 runts
   * - 0x0030
     - SLOTS_FREE
     - RO, W1C
     - 0x80000808
     - Bits 3:0 free slots of port 0 and bits 11:8 free slots of port 1,
       both read only. Bit 16 + p is CREDIT_OVERRUN_p, cleared by writing 1
       to it. Bit 31 reads 1. Every other bit reads 0.

Credit overrun
--------------

CREDIT_OVERRUN_p (SLOTS_FREE bit 16 + p) records that a frame started on
port p while the port had no free slot. The bit is set whether PORT_ENABLE
has the port enabled or not, and a frame that PORT_ENABLE drops while the port
has a free slot does not set it. NOT_KEPT_p counts both kinds of dropped frame
as before, so the bit tells you which kind of drop happened. The bit stays set
until you clear it, and only a WRITE to 0x0030 with bit 16 + p at 1, or
``fc_rst_n``, clears it. A WRITE to 0x0030 changes nothing else, so writing 0
leaves both bits as they are, and writing 0x00030000 clears both.

The bit flags frames that found every slot taken. A link partner that sends
without credit while slots are still free is not flagged, for example after
``fc_rst_n`` and before login, or while freed slots still have credits
waiting on ``rxN_rrdy_req``. A partner that keeps to its credit never sets
the bit.

Timing is counted in ``fc_clk`` cycles. A register access acts on the
register in one ``fc_clk`` cycle, its access cycle, which lies between the
request's last byte on ``ring_in_*`` and the first byte of its response. A
READ returns the register as it stands in its access cycle, and a WRITE
changes it from the next cycle on. A READ and a WRITE of 0x0030 whose request
packets are sent alike, at the same point of ``ring_clk`` against
``fc_clk``, have their access cycles at the same offset from their requests.
The request reaches ``fc_clk`` through a two-flop synchronizer, so on silicon
that offset can differ by one cycle where the request lands in the first
flop's resolution window. The cycles below are exact only relative to one
another.

* A frame whose first word is at the pins in cycle c sets the bit from cycle
  c + 2. A READ whose access cycle is c + 1 or earlier does not see it, and
  a READ whose access cycle is c + 2 or later does.
* A WRITE with access cycle n that clears the bit leaves it 0 from cycle
  n + 1, for every frame whose first word was at the pins in cycle n - 2 or
  earlier.
* If the set and the clear fall in one cycle, the bit stays set, so no
  overrun is lost. This is the frame whose first word is at the pins in cycle
  n - 1. Later frames set the bit again in the usual way.

So a WRITE that clears CREDIT_OVERRUN_p clears exactly the overruns that a
READ sent alike would have returned, and every later overrun leaves the bit
set. The first frame offset that a READ misses is also the first one that the
clearing WRITE leaves set. The pins show only this relation. The rule that a
set wins over a clear in the same cycle is the one that produces it in the
block, and the specification gives it.

Inputs are ignored while the ``fc_clk`` domain is in reset, and every slot is
free when it leaves reset, so no frame sets the bit in the reset's last cycle,
and the bit stays 0 at least until eight frames have taken slots on the port.
SLOTS_FREE reads 0x80000808 after every ``fc_rst_n`` until then, after a
shift-mode phase and its resets too.

Bit 31 of a READ of 0x0030 that is answered with 0x81 tells parts apart: it
reads 1 on parts that have the CREDIT_OVERRUN bits (release 1.2 on), and 0 on
earlier parts, where bits 31:12 all read 0 and a WRITE to 0x0030 changes
nothing. An error response carries data 0 and tells nothing.

``fc_clk2`` domain
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0100
     - CTX_CMD
     - WO
     -
     - Bits 1:0 command (1 ARM, 2 READ, 3 ABORT), bits 24:16 RX_ID. A WRITE
       starts the command. A WRITE with command 0 does nothing, busy or not,
       and leaves the refused bit as it is. Other bits are ignored.
   * - 0x0104
     - CTX_STATUS
     - RO
     - 0
     - Bit 0 busy (a command is posted and not finished), bit 1 sweeping,
       bit 2 refused
   * - 0x0110 to 0x011C
     - CTX_DATA_0 to CTX_DATA_3
     - RW
     - 0
     - Context word, CTX_DATA_0 holding bits 31:0. ARM writes it to the
       context, READ fills it.
   * - 0x0120
     - EVQ_COUNT
     - RO
     - 0
     - Event queue entries in use, whether reserved or holding an event.
       The event presented on ``evt_*`` counts until it is taken.
   * - 0x0124
     - ACCOUNT_DROPS
     - RO
     - 0
     - ACCOUNTs dropped because the context was not valid

``ring_clk`` domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0200
     - RING_DROPS
     - RO
     - 0
     - Packets dropped because they arrived while the node was answering.
       Answered by the node itself, whatever the state of the other
       domains.

Context commands
----------------

A context command is posted and then polled. You write CTX_DATA (for ARM),
then CTX_CMD, and read CTX_STATUS until busy is 0. A READ leaves the word in
CTX_DATA. A WRITE to CTX_CMD while busy is 1 is refused. The command is
ignored and the refused bit is set. The next accepted CTX_CMD clears it. A
command written during the sweep after a reset runs when the sweep ends. A
command waits while LOOKUPs and event operations keep its bank busy, so it
has no bound while frames flood that bank.

While busy is 1, the outcome of a WRITE to CTX_DATA is free. A running ARM
may write the old or the new value, and a running READ may overwrite it.

Ring commands and frames act on one context bank through one pipeline. A
READ returns the word as left by every operation that entered the pipeline
before it, and none after it, so it never shows part of an ACCOUNT. A
LOOKUP that waits in the same cycle as a ring command on the same bank goes
first.

Resets
======

Each domain has its own active-low reset. A reset is asserted asynchronously
and released through a synchronizer in its domain. Each reset must be held
low for at least 50 ns, with its clock running. This covers the slowest
observer of every reset, including the ring node's view of the other domains.
The resets can be asserted and released in any order and at any time.

The logic of a domain enters reset within three rising edges of its clock
after the reset input falls. Transfers at those edges may or may not take
place. From then until release every valid output of the domain is low, its
credit output is low and its inputs are ignored, so a port never takes a
transfer while the logic behind it is in reset.

The logic leaves reset on the fourth or fifth rising edge of its clock after
the reset input rises, the fifth when the first synchronizer flop resolves
late. Count the first rising edge after the reset input rises as edge 1. A
transfer offered at the pins at edge 6 or later is taken, and one offered
before edge 4 is ignored. At edges 4 and 5 the outcome is free.

``fc_rst_n`` alone
------------------

* ``rxN_*`` inputs are ignored. After release each port waits for a word
  with ``rxN_start``.
* ``wc_valid`` is low. A beat that was waiting on ``wc_*`` is withdrawn, and a
  frame cut off during egress is not finished.
* Every slot becomes free, and no credit is returned for slots freed by the
  reset. Credits still waiting to be returned are dropped. The link's credit
  is set again by login.
* LOOKUPs, ACCOUNTs and error events that the ``fc_clk`` domain had sent and
  that have not entered the context pipeline are dropped. Bytes delivered
  before the reset whose ACCOUNT was dropped are never counted.
* Events already in the event queue are kept, contexts are kept, and the
  ``fc_clk`` registers return to their reset values.
* An ABORT that is running when the reset comes still ends with its ABORTED
  event. An ABORT written while the domain is in reset waits, with
  CTX_STATUS busy, until the domain has left reset.

``fc2_rst_n`` alone
-------------------

* The event queue empties and ``evt_valid`` is low. Events that were queued or
  on their way are lost. A running context command is abandoned, and the
  ``fc_clk2`` registers return to their reset values.
* After release the block writes the all-zero word to every context. The
  sweep takes 256 ``fc_clk2`` cycles from the cycle in which the domain
  leaves reset, and CTX_STATUS shows sweeping meanwhile. Context commands
  wait until it ends.
* Kept frames whose header arrived before the sweep has ended, and that have
  not started egress, are discarded without an event and counted in
  DISCARDS. Each returns its credit. This includes frames whose lookup had
  already returned, so that no frame is delivered with a context from before
  the reset. A frame that rules 1 to 5 of `Classification`_ drop or discard
  at its last word is counted by that rule, and raises its PORT_ERROR event
  if that word comes after the sweep has ended.
* A frame whose first beat appears on ``wc_*`` within 10 ``fc_clk`` cycles
  after ``fc2_rst_n`` falls may be delivered or discarded, and the choice is
  free. After that window no frame starts egress until the sweep has ended.
* A frame that had started egress is delivered in full, and its ACCOUNT is
  dropped. ACCOUNTs dropped by the reset are not counted in ACCOUNT_DROPS.
* While the domain is in reset or sweeping, no event of any kind is raised.
  Frames that would raise one are discarded silently and counted in DISCARDS.
* Frames whose header arrives after CTX_STATUS has shown sweeping = 0 are
  handled normally. All contexts are then invalid until you arm them.

``ring_rst_n`` alone
--------------------

* ``ring_out_valid`` is 0 and nothing is passed on. Packets that arrive are
  lost.
* A request that was running is abandoned. A WRITE may or may not have taken
  effect, and a posted context command still runs.
* The register domains see the ring domain's reset and return their half of
  each handshake to idle, so the first request after release is served
  normally.
* Frames, contexts and events are not affected.

Scan
----

In shift mode (``scan_mode`` and ``scan_en`` high) ``scan_clk`` clocks every
flop. The contents of every flop and SRAM are undefined afterwards. You must
assert all three resets after shift mode, with ``scan_mode`` and ``scan_en``
low.

Where requests meet
===================

Wherever two requests can meet on one address or resource, the outcome is the
one given here, or the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both ports on one exchange
     - A frame from the port that is not the context's port is discarded with
       code 4, which sets the error flag. Later frames from either port are
       discarded (code 4 or 9).
   * - Two LOOKUPs on one context bank in one ``fc_clk2`` cycle
     - Both are queued and both are served, in arrival order for each port.
       When both ports have a LOOKUP waiting for the same bank, port 0's goes
       first. LOOKUPs on different banks go side by
       side. The order of service changes only latency, never the egress
       order.
   * - LOOKUP and ring command on one bank in one cycle
     - The LOOKUP goes first. From the pins the order is free. The frame sees
       either the old or the new word, and never part of one.
   * - ARM against frames in flight
     - Frames whose LOOKUP came before the ARM use the old word, those after
       it the new word. ACCOUNTs entering after the ARM apply to the new
       word (see `Abort`_).
   * - ABORT against frames in flight
     - As in `Abort`_. A frame that has not started egress is discarded
       silently, a started one is delivered and its ACCOUNT dropped, and a
       frame that arrives after the ABORT has finished gets code 3. ABORTED
       comes last.
   * - READ against ACCOUNT of one context
     - The READ returns the word either before or after the ACCOUNT, by
       which of the two entered the context pipeline first. From the pins the
       order is free, and the word is never torn.
   * - ACCOUNT against ERROR, or two ACCOUNTs, of one context
     - Applied one after the other, in pipeline order. No update is lost.
   * - LOOKUP against the completing ACCOUNT
     - The frame is discarded with code 8, or delivered and then counted as
       an overrun with code 6. The order is free.
   * - Frames of both ports ending in one cycle
     - Port 0's frame leaves first.
   * - Frames of one port
     - Leave in arrival order.
   * - Slots of one port freed in one cycle
     - One credit per cycle, on consecutive cycles.
   * - A credit overrun and a WRITE that clears its CREDIT_OVERRUN bit in
       one cycle
     - The bit stays set (see `Credit overrun`_).
   * - Overruns on both ports in one cycle
     - Both bits are set.
   * - Packets arriving while the node answers
     - Dropped and counted in RING_DROPS, or passed on after the response
       when the first byte comes in its last two cycles (see `Rules`_).
   * - Event queue full
     - No event is lost. Egress and then credit stop, and ring commands go on
       (see `Events`_).
   * - Duplicate frames
     - Delivered and counted again. Caught only as an overrun (code 6).
   * - Payload length 0
     - Dropped and counted in EMPTY, credit returned, no event.
   * - Frames after completion
     - Discarded with code 8.
   * - Events of different exchanges
     - The order is free.
   * - WRITE to CTX_DATA while a command runs
     - The order is free.
   * - Reset of one domain during a transfer to another
     - As in `Resets`_. Every frame is either delivered in full or
       discarded with exactly one credit returned, except frames cut off by
       ``fc_rst_n``.
