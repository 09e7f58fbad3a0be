.. ============================================================================
.. interface.rst  Ports, registers and port behaviour of the front end
.. ============================================================================

##########################################
Opaline-MHFE interface specification
##########################################

Opaline-MHFE is the Ethernet front end of one 200GbE port that four hosts
share. Each host reaches the block through its own PCIe controller with a
transmit DMA path and a receive stream. The block sends and receives frames on
one 256-bit PCS port on the core clock and is configured through a register
port on the management clock. The top level is ``mhfe_top``, and it contains
four copies of the hardened partition ``mhfe_host``, one for each host.

This document gives what is seen at the ports of both levels and at the
registers. Wherever two requests can meet on one address or resource, it gives
the outcome or states that the order is free. The architecture, the budgets
and the floorplan are in the design plan.


1 Conventions
=============

1.1 Beats and byte order
------------------------

The data streams carry 256-bit beats. Byte 0 of a frame is the first byte
of the destination MAC address, and it is carried in ``data[7:0]`` of the
frame's first beat. Byte k of a beat is carried in ``data[8k+7:8k]``. Fields
of more than one byte are big-endian on the wire as usual, so EtherType 0x8808
has 0x88 in byte 12 and 0x08 in byte 13.

The ``bytes`` field of a beat gives the number of valid bytes, 1 to 32, with
32 coded as 6'd32. Every beat of a frame except the last carries 32 bytes.
The invalid bytes of a last beat are zero on every output that the block
drives. On inputs they are ignored.

1.2 Streams
-----------

A stream with a ready signal transfers a beat at each rising edge at which
valid and ready are both 1. A valid beat is never withdrawn, and its fields
stay stable until it is taken. A sender may raise valid without waiting for
ready, and a receiver may raise ready without waiting for valid. While valid
is 0 the other fields carry no meaning to the receiver.

On the outbound host streams (``req``, ``rx`` and ``done``) the block holds
the other fields while valid is 0, and changes them only together with a new
beat. This holds from the end of the host domain's synchronized reset
(section 7.1). The reset itself may clear ``rx_first`` and ``rx_last``.

A stream without a ready signal (the PCS ports and the core-side ports of the
partition) transfers a beat at each rising edge at which valid is 1. The
beats of one frame may have cycles with valid at 0 between them. Frames never
interleave on any stream.

1.3 Cycles
----------

A cycle is one period of the clock named for the port. A signal is "in cycle
t" when it is sampled at the rising edge that ends cycle t.

1.4 Frame lengths
-----------------

The frame length L counts the bytes of a frame without its FCS, from the
destination MAC address to the end of the payload or pad. The block accepts
the lengths given in the following table.

======================  =========================  ==================================
Direction               Length                     Limits
======================  =========================  ==================================
Transmit, descriptor    L                          14 to 2048
Transmit, on the wire   max(L, 60) + 4             64 to 2052
Receive, on the wire     wire length with FCS       64 to 2052
Receive, to the host    wire length - 4            60 to 2048
======================  =========================  ==================================

The line carries 20 bytes of preamble and interframe gap for every frame in
addition to its wire length. The 200GbE line rate at the core clock is
200e9 / 8 / 1.125e9 = 200/9 bytes, about 22.22 bytes, per core cycle.


2 Top-level ports
=================

2.1 Clocks, resets and scan
---------------------------

The clocks, resets and scan pins of ``mhfe_top`` are listed in the table
below. All resets are active low and asynchronous at the pins. Each is
synchronized in its own domain by two flip-flops and used synchronously by the
logic.

=======================  ===  =====  ==========================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ==========================================
``core_clk``             in   1      Core clock, 1.125 GHz
``host_clkN``            in   1      Host N clock (N = 0 to 3), 1.0 GHz, from
                                     host N's PCIe controller
``mgmt_clk``             in   1      Register port clock, 250 MHz
``rst_core_n``           in   1      Core domain reset
``rst_hostN_n``          in   1      Host N domain reset
``rst_mgmt_n``           in   1      Register port reset
``scan_in``              in   40     Scan chain inputs
``scan_out``             out  40     Scan chain outputs
``scan_en``              in   1      Scan shift enable
``test_mode``            in   1      Test mode, bypasses the reset
                                     synchronizers
=======================  ===  =====  ==========================================

The six clocks are asynchronous to each other. Scan bits 7:0 belong to the
top's own chains and bits 8N+15:8N+8 to partition N. The chains are stitched
after placement, and ``scan_out`` is 0 in the RTL. In functional operation
``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1 each reset pin
drives its synchronized reset directly.

2.2 Host ports
--------------

Each host N (N = 0 to 3) has the ports in the following table, all on
``host_clkN``. Directions are seen from the block. They pass straight through
the top to partition N's ``host_`` ports of the same names.

=======================  ===  =====  ==========================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ==========================================
``hostN_req_valid``      out  1      Read request to host memory
``hostN_req_ready``      in   1
``hostN_req_addr``       out  64     Byte address
``hostN_req_len``        out  12     Length in bytes, 1 to 2048
``hostN_req_tag``        out  5      Tag of the request
``hostN_cpl_valid``      in   1      Completion beat
``hostN_cpl_ready``      out  1      Registered
``hostN_cpl_data``       in   256    Completion data
``hostN_cpl_first``      in   1      First beat of a completion
``hostN_cpl_last``       in   1      Last beat of a completion
``hostN_cpl_bytes``      in   6      Valid bytes in the beat
``hostN_cpl_tag``        in   5      Tag of the request it answers
``hostN_rx_valid``       out  1      Received frame beat to the host
``hostN_rx_ready``       in   1
``hostN_rx_data``        out  256
``hostN_rx_first``       out  1      First beat of a frame
``hostN_rx_last``        out  1      Last beat of a frame
``hostN_rx_bytes``       out  6      Valid bytes in the beat
``hostN_db_valid``       in   1      Doorbell
``hostN_db_ready``       out  1      Registered
``hostN_db_queue``       in   4      Queue number
``hostN_db_index``       in   16     New producer index, absolute, modulo 2^16
``hostN_done_valid``     out  1      Transmit done report
``hostN_done_ready``     in   1
``hostN_done_queue``     out  4      Queue number
``hostN_done_index``     out  16     Consumer index after this descriptor
``hostN_done_status``    out  2      Status of the descriptor (section 4.5)
=======================  ===  =====  ==========================================

A completion is all the beats that answer one request. Its data starts in
byte lane 0 of its first beat whatever the address, and its beats carry
exactly the requested number of bytes, 32 in every beat but the last.
Completions return in request order. The block relies on these rules and on
the integration rule for host resets in section 7.2.

The ready outputs of the inbound streams (``cpl``, ``db``) are registered.
``hostN_db_ready`` stays 1 out of reset. ``hostN_cpl_ready`` stays 1 out of
reset except after a completion beat of a descriptor read that carries two
descriptors, which the block takes in two cycles. The outbound streams
(``req``, ``rx``, ``done``) accept backpressure in any cycle without losing or
repeating a beat, and can send one beat in every cycle while ready stays 1.

2.3 PCS ports
-------------

The PCS ports run on ``core_clk`` and have no ready. Their signals are listed
in the following table.

=====================  ===  =====  ============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ============================================
``pcs_tx_valid``       out  1      Transmit beat
``pcs_tx_first``       out  1      First beat of a frame
``pcs_tx_last``        out  1      Last beat of a frame
``pcs_tx_data``        out  256    Frame bytes with FCS
``pcs_tx_bytes``       out  6      Valid bytes in the beat
``pcs_rx_valid``       in   1      Receive beat
``pcs_rx_first``       in   1      First beat of a frame
``pcs_rx_last``        in   1      Last beat of a frame
``pcs_rx_error``       in   1      PCS error on this beat
``pcs_rx_data``        in   256    Frame bytes with FCS
``pcs_rx_bytes``       in   6      Valid bytes in the beat
=====================  ===  =====  ============================================

The transmit frame format and the pacing of ``pcs_tx_`` are given in sections
4.6 and 4.7. A receive frame carries its FCS. An error on any beat of a
receive frame marks the whole frame bad.

2.4 Register port
-----------------

The register port runs on ``mgmt_clk``. Its signals are listed in the
following table.

=====================  ===  =====  ============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ============================================
``cfg_req_valid``      in   1      Request
``cfg_req_ready``      out  1      Registered
``cfg_req_write``      in   1      1 for a write, 0 for a read
``cfg_req_addr``       in   16     Byte address, bits 1:0 ignored
``cfg_req_wdata``      in   32     Write data
``cfg_ack_valid``      out  1      Acknowledge, a one-cycle pulse
``cfg_ack_rdata``      out  32     Read data, 0 on writes and on errors
``cfg_ack_error``      out  1      The access failed
=====================  ===  =====  ============================================

A request is taken in a cycle in which ``cfg_req_valid`` and ``cfg_req_ready``
are both 1. While no access is in flight, ``cfg_req_ready`` is 1 in every
other cycle. One access is in flight at a time, and ``cfg_req_ready`` is 0
from the cycle after a request is taken through the cycle of its acknowledge,
and 1 in the cycle after it.
Every request taken gets exactly one acknowledge, at most 32 ``mgmt_clk``
cycles after it was taken, unless ``rst_mgmt_n`` aborts it. ``cfg_ack_error``
is 1 for an unmapped address, for a partition that is in reset or does not
answer, and for any access while the core domain is in reset.


3 Partition ports
=================

3.1 Port list
-------------

The partition ``mhfe_host`` has the clocks ``core_clk`` and ``host_clk``, the
raw reset pins ``rst_core_n`` and ``rst_host_n`` (synchronized inside),
``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and ``test_mode``. Its host
side ports ``host_req_``, ``host_cpl_``, ``host_rx_``, ``host_db_`` and
``host_done_`` are exactly those of section 2.2 without the host number, on
``host_clk``.

The core-side ports in the following table run on ``core_clk``. Every output
comes from a flip-flop and every input goes into a flip-flop.

==========================  ===  =====  =======================================
Port                        Dir  Width  Meaning
==========================  ===  =====  =======================================
``tx_frame_valid``          out  1      One whole frame is committed in the
                                        transmit FIFO
``tx_frame_len``            out  12     Its length L, 14 to 2048
``tx_frame_flush``          out  1      Level, the transmit FIFO is flushing
``tx_frame_data_valid``     out  1      A pulled beat
``tx_frame_data``           out  256    Frame bytes, zero past L
``tx_frame_data_error``     out  1      The beat could not be supplied, data 0
``tx_pull_valid``           in   1      Pull one beat of the frame at the head
``tx_pull_flush_ack``       in   1      Level, the flush is acknowledged
``rx_frame_valid``          in   1      Received beat for this host
``rx_frame_data``           in   256
``rx_frame_first``          in   1
``rx_frame_last``           in   1
``rx_frame_bytes``          in   6
``rx_frame_flush_ack``      in   1      Level, the flush is acknowledged
``rx_credit_count``         out  3      Beats freed in the receive FIFO in
                                        this cycle, 0 to 4
``rx_credit_flush``         out  1      Level, the receive FIFO is flushing
``reg_req_valid``           in   1      Register request, a one-cycle pulse
``reg_req_write``           in   1
``reg_req_addr``            in   12     Byte address within the partition
``reg_req_wdata``           in   32
``reg_ack_valid``           out  1      Acknowledge, a one-cycle pulse
``reg_ack_rdata``           out  32
``reg_ack_error``           out  1
==========================  ===  =====  =======================================

3.2 Transmit frame report and pull
----------------------------------

The partition reports each frame with one pulse of ``tx_frame_valid`` and its
length on ``tx_frame_len``, once the frame's last beat is in the transmit
FIFO. Frames are reported in the order in which they were written, at most
one every two core cycles.

The arbiter pulls the beats of the reported frames in the reported order, at
most one beat a cycle, and exactly ceil(L/32) beats for each frame. A pull
with ``tx_pull_valid`` in cycle t gives ``tx_frame_data_valid`` in cycle t+3
at the partition's pins. This latency is fixed. The partition supplies no
beat that was not pulled.

At most 8 frames are reported and not yet started, where a frame is started
when its first beat is pulled. The partition counts this from the pulls it
sees and holds back further reports. No credit signal is needed.

3.3 Receive frames and credits
------------------------------

The receive buffer sends a host's committed frames on ``rx_frame_``, one beat
for each credit it holds. It holds no credit after ``rst_core_n`` and takes
64, one for each word of the partition's receive FIFO, when the start-up
flush ends (section 3.4). The partition returns ``rx_credit_count`` credits
in each cycle, one for each beat that its host side has freed. Outside a
flush, the sum of the credits held by the buffer, the beats and credits in
flight between the two, and the words in use in the receive FIFO is always
64.

The top drives ``rx_frame_data`` and ``rx_frame_bytes`` straight from the
receive buffer's memories through their bank multiplexer, without a
register, and the other ``rx_frame_`` signals from flip-flops. The receive
FIFO passes each word on to the host side as soon as it is written, without
waiting for the frame's last beat.

3.4 Flush handshakes
--------------------

A FIFO of the partition flushes while either of its sides is in reset, and
once after ``rst_core_n`` ends. The two FIFOs use the same handshake, and the
transmit one runs as follows.

1. The partition raises ``tx_frame_flush``. While it is high it reports no
   frame and answers each pull with ``tx_frame_data_error`` at 1 and data 0.
2. The arbiter starts no new frame of this host. It pulls the rest of a frame
   that it has already started, which then leaves ``pcs_tx_`` with an
   inverted FCS, and it drops the host's other reported frames.
3. The arbiter raises ``tx_pull_flush_ack`` and holds it while
   ``tx_frame_flush`` is high.
4. Once it has seen ``tx_pull_flush_ack`` and both of its sides are out of
   reset, the partition empties the FIFO and clears its report count, then
   lowers ``tx_frame_flush``.
5. The arbiter lowers ``tx_pull_flush_ack`` in the cycle after it sees
   ``tx_frame_flush`` low.

A new transmit flush does not start while ``tx_pull_flush_ack`` is still high.

The receive FIFO raises ``rx_credit_flush`` and drops every ``rx_frame_``
beat while it is high. The receive buffer stops sending to this host, drops
the rest of a frame it had started to send by moving past it in its store,
and raises ``rx_frame_flush_ack``. The partition ends the flush as in step 4.
When ``rx_credit_flush`` falls, the receive buffer sets this host's credit to
64 and lowers the acknowledge. Frames committed in the receive buffer are kept
and are sent after the flush. After a flush the receive FIFO's write side
drops beats until the next first beat.

Both sides come up flushing after ``rst_core_n``, and the handshake runs
once at start-up.

3.5 Register bus
----------------

The top sends a register request to a partition as a one-cycle pulse of
``reg_req_valid`` with its fields, and sends no second request to that
partition before the first has its ``reg_ack_valid``. The core side of the
partition carries the request into ``host_clk`` by a toggle handshake. With
``reg_req_valid`` in cycle t at the partition's pins, it acknowledges in
cycle t+2 at the earliest and in cycle t+61 at the latest, as the following
table shows.

==========================================  ===================================
Condition                                   Acknowledge
==========================================  ===================================
Host domain in reset                        In cycle t+2, error
Crossing busy (see below)                   In cycle t+2, error
Host domain answers by cycle t+60           In the next cycle, the answer,
                                            error if unmapped
No answer by cycle t+60                     In cycle t+61, error, crossing
                                            busy
==========================================  ===================================

The core side learns of the host domain's reset by synchronizing the host
side's synchronized reset. While the crossing is busy, a late answer clears
the busy state and is discarded. A host reset also clears it. In the
partition of release 1.2 the request toggle and the request's fields have
no reset, so a core reset changes neither: an access on its way at
``rst_core_n`` is carried out once or not at all, whole, its answer is
discarded, and the crossing stays busy until that answer has arrived
(section 7.1). In releases 1.0 and
1.1 the core reset clears the request toggle, so the host side can carry out
the last access once more, whole, and a repeated write writes the same
value again.


4 Transmit
==========

4.1 Queues and doorbells
------------------------

Each host has TX_QUEUES transmit queues, 4 in this design. TX_QUEUES is a
design parameter between 4 and 16, and the figures below that depend on it are
given in its terms. A queue is a ring of 2^RING_LOG2 descriptors (RING_LOG2 4
to 15) at a base address that is 16-byte aligned. RING_LOG2 values below 4 act
as 4. The queue's registers are given in section 6.3. The producer index and
the consumer index are 16-bit absolute indices, modulo 2^16, and descriptor i
of a queue is at address base + 16 * (i mod 2^RING_LOG2).

A doorbell (queue q, index p) sets the producer index of queue q to p. It is
ignored and counted in DB_ERRORS when q is TX_QUEUES or more, when queue q is
disabled, or when (p - consumer) mod 2^16 exceeds the ring size. The driver
must write descriptors to memory before the doorbell that covers them, and it
must never move a producer index backwards. A queue whose producer index
moves backwards behaves in an undefined way until it is disabled and enabled
again. Other queues are not affected.

4.2 Descriptors and their fetch
-------------------------------

A descriptor is 16 bytes, little-endian. The layout is given in the following
table.

========  ================================================
Bytes     Field
========  ================================================
0 to 7    Frame address in host memory
8 to 9    Frame length L
10 to 15  Ignored
========  ================================================

The engine reads descriptors between the consumer and the producer index in
reads of 1 to 8 descriptors (16 to 128 bytes) that do not cross the end of the
ring. Each queue has 256/TX_QUEUES descriptors of cache space (64), so a
queue never has more than that many descriptors fetched and not yet counted
in Q_CONS. Q_CONS counts a done report up to three reports before the host
takes it from the done port. A fetch reads only descriptors below a producer
index that was set before the fetch was issued.
The size of each fetch and the order of fetches between queues are free.

4.3 Selection and frame reads
-----------------------------

The engine selects descriptors by deficit weighted round robin over the
queues that have a fetched descriptor. Each queue has a deficit counter. When
a queue's turn comes, its deficit grows by its weight (Q_WEIGHT, bytes), and
the queue sends descriptors in ring order while the next one's L is no more
than the deficit, taking L from the deficit for each. The turn then passes to
the next queue with a fetched descriptor, in ascending queue order. A queue
that has no fetched descriptor left loses its deficit. With the reset weight
of 2048 every turn sends at least one frame.

A descriptor with L below 14 or above 2048 is skipped without a read and is
reported with status 1. It takes nothing from the deficit. For any other
descriptor the engine issues one read of L bytes at the frame address once the
transmit FIFO has room for ceil(L/32) beats, and it reserves that room when it
issues the read. While the transmit FIFO flushes, the engine issues no new
frame read, and requests already held in the port and the engine still leave.
Whether descriptor fetches continue meanwhile is free.

Frame reads and descriptor reads share the request port. When both wait for
it, the engine issues them in turns, so neither kind issues twice in a row
while the other waits. Up to three requests can be held in the port and the
engine while ``req_ready`` is 0, and they leave first.

4.4 Completions and tags
------------------------

Descriptor reads and frame reads share the 32 tags, and a tag is not reused
while its read is outstanding. A completion answers the oldest outstanding
read. A completion whose tag is not that of the oldest outstanding read, or
that arrives with no read outstanding, is dropped and counted once in
CPL_ERRORS.

4.5 Done reports
----------------

Every descriptor gets one done report, with the status values in the
following table. The reports of one queue come in ring order, and
``done_index`` is the index of the descriptor plus 1, modulo 2^16.

======  =======================================================================
Status  Meaning
======  =======================================================================
0       The frame's last beat was written and committed to the transmit FIFO
1       Length error, skipped without a read
2       Aborted, because a flush of the transmit FIFO dropped the frame while it
        was being read or written
======  =======================================================================

A frame read that is outstanding when the transmit FIFO starts to flush gets
status 2, unless its first completion beat arrives after the flush has ended.
That frame is then written and reported as any other. Status 0 does not
promise that the frame leaves the block. A frame committed to the transmit
FIFO is dropped without a further report when the FIFO flushes before the
frame has been sent.

4.6 Host scheduling and line pacing
-----------------------------------

The arbiter takes whole frames from the four hosts in round robin order.
After a frame of host n, the next frame comes from the first of hosts n+1,
n+2, n+3, n (modulo 4) that has a reported frame, so with all four hosts busy
their frames alternate in the order 0, 1, 2, 3. The frames of one host leave
``pcs_tx_`` in the order of that host's status-0 done reports, with gaps for
frames dropped by a flush.

A frame leaves as ceil((max(L, 60) + 4) / 32) beats. Each beat is charged to
the line when it leaves. A beat other than the last is charged 32 bytes, and
the last beat is charged the rest of the frame's wire length plus 20 bytes,
that is max(L, 60) + 24 - 32 * (beats - 1), between 21 and 52 bytes. The
charges of a frame thus add up to its wire length plus 20, and a steady stream
of frames of any length leaves at exactly the line rate.

The bound on how far ``pcs_tx_`` runs ahead of the line is stated with the
backlog Q of an ideal line behind the port. In every cycle, Q first falls by
200/9 bytes, but not below 0, and then grows by the charge of the beat on
``pcs_tx_`` in that cycle, if any. Q starts at 0 after reset. Q never exceeds
84 bytes, which is the 32-byte credit limit of the arbiter plus the largest
charge of one beat, 52 bytes. A PCS that stores 84 bytes beyond its line does
not overflow.

4.7 Frame format on the PCS transmit port
-----------------------------------------

A transmitted frame is the L bytes read from host memory, padded with zero
bytes to 60 bytes when L is below 60, and followed by its FCS. The FCS is the
IEEE 802.3 CRC-32 of all the bytes before it, sent least significant byte
first, as ``zlib.crc32`` computes it. ``pcs_tx_first`` marks the first beat
and ``pcs_tx_last`` the last, whose ``pcs_tx_bytes`` is
max(L, 60) + 4 - 32 * (beats - 1).

A frame of a host whose transmit FIFO flushed after the frame had started
still leaves at its full length. The beats that could not be supplied carry
zero bytes, and the frame's FCS is the bitwise inverse of the CRC of the bytes
sent, and the receiver drops it.

4.8 Pause frames
----------------

The block sends IEEE 802.1Qbb priority flow control frames, with L = 60 and
the bytes given in the following table.

========  ======================================================================
Bytes     Field
========  ======================================================================
0 to 5    01-80-C2-00-00-01
6 to 11   Station MAC address (MAC_ADDR_HI, MAC_ADDR_LO)
12 to 13  0x8808
14 to 15  Opcode 0x0101
16 to 17  Class-enable vector, byte 16 bits 15:8 (always 0), byte 17 bits 7:0
18 to 33  time[0] to time[7], 16 bits each, big-endian
34 to 59  Zero
========  ======================================================================

Host n uses priority HOST_PRIO[n]. Bit p of the class-enable vector is set
for every priority p that some host uses. time[p] is PAUSE_QUANTA for a
priority that some host using it has in XOFF, and 0 for a priority in XON or
unused. Every pause frame carries the state of all four hosts as it stands
when the frame is formed. A pause frame leaves as two beats of 32 bytes and
is charged 32 and 52 bytes.

For example, with station MAC 02-00-00-00-00-01, the reset HOST_PRIO and
hosts 1 and 3 in XOFF, the two beats on ``pcs_tx_`` hold the following bytes,
byte 0 first::

   beat 0  0180c200000102000000000188080101000f0000ffff0000ffff000000000000
   beat 1  00000000000000000000000000000000000000000000000000000000735167d3

A pause frame is requested when the four-host XOFF state vector changes, and
every REFRESH_CYCLES core cycles while any host is in XOFF. The rules that
decide XOFF and XON are in section 5.4. A request is served at the first
frame boundary, so a pause frame never splits a frame on ``pcs_tx_``. When a
state change is followed by another before the pause frame is formed, one
frame carries the newer state, so an XON can replace an XOFF that was never
sent. A change after the frame was formed requests a further frame.

The first beat of a pause frame is on ``pcs_tx_`` within 10 core cycles of
the threshold crossing that requested it when no frame is in flight, and a
frame is in flight from the cycle it is scheduled at the merge point until
its line time ends. Otherwise it follows the frame in flight, after at most a
further 94 cycles. The crossing happens in the cycle in which the count takes
the beat that crosses the threshold, two cycles after the receive buffer
writes it. The count takes that beat at most 12 core cycles after the
``pcs_rx_`` beat that follows it in the frame, or after the frame's last beat
when none follows it. So, seen at the ports,
the first beat of the pause frame comes at most 21 cycles after that
``pcs_rx_`` beat when no frame is in flight.

While some host stays in XOFF and the state does not change, a refresh is
requested every REFRESH_CYCLES cycles, counted from the previous request of
either kind. A refresh frame follows its request with the same latency as a
frame for a crossing. A state change counts as a request one cycle after the
crossing, so on an idle line the first refresh frame comes REFRESH_CYCLES + 1
cycles after the frame of the change, and later refresh frames exactly
REFRESH_CYCLES cycles apart. Each may come up to 94 cycles later when a frame
is in flight. With the reset values the refresh period
of 65536 cycles (58.3 us) is about a third of the pause time of 0xFFFF quanta
(167.8 us).

Received MAC control frames are not acted on. They are counted and dropped
(section 5.1).


5 Receive
=========

5.1 Frame checks and counters
-----------------------------

A frame on ``pcs_rx_`` starts with a beat that has ``pcs_rx_first`` and ends
with a beat that has ``pcs_rx_last``. Each frame is counted in exactly one of
the counters in the following table, in the order of precedence given.

==========  ================  ===================================================
Precedence  Counter           Frame
==========  ================  ===================================================
1           RX_PCS_ERRORS     ``pcs_rx_error`` on any beat, or ended by a first
                              beat while it was open
2           RX_RUNTS          Wire length below 64
3           RX_OVERSIZE       Wire length above 2052
4           RX_FCS_ERRORS     Bad FCS
5           RX_MAC_CONTROL    EtherType 0x8808 in bytes 12 and 13
6           RX_FRAMES         Every other frame, which is good
==========  ================  ===================================================

A beat that has no open frame and no ``pcs_rx_first`` is dropped and counted
in RX_PCS_ERRORS, once for each such beat. Only frames counted in RX_FRAMES
go on to classification. The FCS is stripped. A delivered frame is thus 4 bytes
shorter than on the wire, and a last beat that held only FCS bytes is not
delivered.

5.2 Classification
------------------

The key of a frame is {VLAN ID[11:0], DA[47:0]}, 60 bits. DA[47:40] is byte 0
of the frame and DA[7:0] byte 5. A frame is tagged when bytes 12 and 13 are
0x8100, and its VLAN ID is then the low 12 bits of bytes 14 and 15. The VLAN
ID of an untagged frame is 0.

The table has two ways of 256 entries. The key's entry in way 0 is at index
h0 and in way 1 at index h1, defined as follows.

* h0 is the XOR of the key's 8-bit slices, key[7:0] ^ key[15:8] ^ ... ^
  key[55:48] ^ {4'b0, key[59:56]}.
* h1 is the CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), start value 0, no
  reflection and no final XOR, over the 60 key bits from key[59] down to
  key[0].

The following table gives three keys with their indices.

=====================  =======  ===================  ====  ====
DA                     VLAN ID  Key                  h0    h1
=====================  =======  ===================  ====  ====
02-00-00-00-00-01      0        0x000020000000001    0x03  0x55
00-11-22-33-44-55      5        0x005001122334455    0x14  0xE7
01-80-C2-00-00-01      0xFFF    0xFFF0180C2000001    0xB2  0x9A
=====================  =======  ===================  ====  ====

An entry is 64 bits, {mask[3:0], vlan[11:0], mac[47:0]}, and is valid when
its mask is not 0. A way hits when its entry is valid and its mac and vlan
equal the frame's DA and VLAN ID. Way 0 wins when both hit. The frame goes to
every host whose bit is set in the hit entry's mask. A frame whose DA is
all ones goes to all four hosts without a lookup. A frame that misses in both
ways is counted in RX_CLASS_MISS and goes to the hosts in DEFAULT_MASK. With
the reset DEFAULT_MASK of 0 it is dropped.

The table is held in SRAM and is not cleared by any reset. Software must
write all 512 entries before it relies on the classification.

5.3 Receive buffer and delivery
-------------------------------

Each host has a receive buffer of 512 beats in the top and a receive FIFO of
64 beats in its partition. A committed frame is at least 60 bytes long, two
beats, so the buffer never holds more than 256 committed frames and has no
frame limit of its own. The beats of a frame are written into the buffer of
every host in its mask as they arrive. At the frame's end the frame is
committed if it was good, and otherwise its beats are removed. Every beat of a
frame is written before the frame's result is known, its last beat included,
so a bad frame needs room as a good one does, and B counts its beats until it
is removed.

A frame is dropped for one host when one of its beats would overwrite data
of that host's buffer not yet sent. Its beats already written are removed,
and it is counted in that host's RX_FULL_DROPS if it is otherwise good. The
same frame is still delivered to the other hosts in its mask.

Each host receives its committed frames in the order in which they arrived, on
``hostN_rx_``, with first, last and bytes as in section 1.1. A frame's beats
are sent to the partition against credits (section 3.3), and the receive
FIFO passes them on to the host as they come, so ``hostN_rx_valid`` can be 0
between two beats of one frame. Every frame delivered with its last beat is
counted in the partition's RX_HOST_FRAMES.

The host stream has no error flag, and a frame is not cut short with a last
beat. When a flush of the receive FIFO cuts short a frame that the host has
started to receive, that frame ends without a last beat, and the next beat on
``hostN_rx_`` is the first beat of a new frame. The host must drop a frame
that a first beat interrupts. This happens only after ``rst_core_n``, because
a host reset also resets the host's own receiver. After ``rst_core_n`` takes
effect, the host side passes on words of the receive FIFO for at most 3
``host_clkN`` cycles, and a beat already offered on ``hostN_rx_`` stays until
it is taken.

5.4 Occupancy and pause state
-----------------------------

For each host the top keeps the beat count B (0 to 512) and the frame count F
(0 to 256) of its receive buffer. In one cycle B adds the beat written,
subtracts the beat sent to the partition or passed over in a flush and
subtracts the beats of a frame that is removed, and F adds a committed frame
and subtracts a frame whose last beat was sent or passed over. Both are
compared with their thresholds in the same cycle. With the reset thresholds
the frame condition never decides the state, because B is never below
2F - 1 (design plan, section 7.2).

A host goes to XOFF when B >= XOFF_BEATS or F >= XOFF_FRAMES, and back to XON
when B <= XON_BEATS and F <= XON_FRAMES. In between it keeps its state. The
state of each host is in PAUSE_STATE, and B is in RXBUF_BEATS[N]. The XON
thresholds must be below the XOFF thresholds.


6 Registers
===========

6.1 Access rules
----------------

Registers are 32 bits wide at byte addresses on ``cfg_req_addr``. The map is
divided as the following table shows.

=====================  ===============================================
Addresses              Region
=====================  ===============================================
0x0000 to 0x0FFF       Top registers, core domain
0x1000 + 0x1000 * N    Partition N (N = 0 to 3), 4 KB each, host domain
0x5000 to 0xFFFF       Unmapped
=====================  ===============================================

Every address that the tables of sections 6.2 and 6.3 do not list is
unmapped, and an access to an unmapped address is acknowledged with an error.
A write to a read-only register is ignored without an error. Bits that a
register does not hold read as 0 and ignore writes. Counters are 32 bits wide,
wrap, reset to 0 and are read-only. A counter read while it counts returns its
value in some cycle between the request and the acknowledge.

A register write takes effect before its acknowledge. Traffic in the cycles
between request and acknowledge may see the old or the new value. A write
that ``rst_mgmt_n`` aborts may or may not take effect.

6.2 Top registers
-----------------

The top registers are listed in the following table.

=========  ==================  ======  ===========  ==============================
Address    Name                Access  Reset        Content
=========  ==================  ======  ===========  ==============================
0x000      ID                  RO      0x4D484645   "MHFE"
0x004      MAC_ADDR_LO         RW      0            Station MAC byte 2 in bits
                                                    31:24 to byte 5 in bits 7:0
0x008      MAC_ADDR_HI         RW      0            Byte 0 in bits 15:8, byte 1
                                                    in bits 7:0
0x00C      PAUSE_QUANTA        RW      0xFFFF       Bits 15:0, pause time in
                                                    quanta of 512 bit times
0x010      REFRESH_CYCLES      RW      0x10000      Bits 23:0, core cycles, at
                                                    least 128
0x014      HOST_PRIO           RW      0x3210       Bits 4n+2:4n, priority of
                                                    host n
0x018      XOFF_BEATS          RW      96           Bits 9:0
0x01C      XON_BEATS           RW      64           Bits 9:0
0x020      XOFF_FRAMES         RW      96           Bits 8:0
0x024      XON_FRAMES          RW      64           Bits 8:0
0x028      DEFAULT_MASK        RW      0            Bits 3:0, hosts for a
                                                    classifier miss
0x02C      PAUSE_STATE         RO      0            Bit n, host n in XOFF
0x040      CLS_CTRL            RW      0            Section 6.4
0x044      CLS_DATA_LO         RW      0            mac[31:0]
0x048      CLS_DATA_HI         RW      0            {mask[3:0], vlan[11:0],
                                                    mac[47:32]}
0x100      TX_FRAMES           RO      0            Frames sent on ``pcs_tx_``,
                                                    pause frames excluded
0x104      TX_PAUSE_FRAMES     RO      0            Pause frames sent
0x108      RX_FRAMES           RO      0            Good frames received
0x10C      RX_FCS_ERRORS       RO      0            Section 5.1
0x110      RX_RUNTS            RO      0            Section 5.1
0x114      RX_OVERSIZE         RO      0            Section 5.1
0x118      RX_PCS_ERRORS       RO      0            Section 5.1
0x11C      RX_CLASS_MISS       RO      0            Section 5.2
0x120      RX_MAC_CONTROL      RO      0            Section 5.1
0x130+4N   RX_FULL_DROPS[N]    RO      0            Section 5.3
0x140+4N   RXBUF_BEATS[N]      RO      0            Bits 9:0, beat count B
=========  ==================  ======  ===========  ==============================

TX_FRAMES counts each frame at its last beat, including frames sent with an
inverted FCS.

6.3 Partition registers
-----------------------

The partition registers are in the host domain. Their addresses are relative
to the partition's base and are listed in the following table, where q is the
queue number, 0 to TX_QUEUES - 1.

=============  ================  ======  ===========  ==================================
Address        Name              Access  Reset        Content
=============  ================  ======  ===========  ==================================
0x000          HOST_ID           RO      0x484F5354   "HOST"
0x004          DB_ERRORS         RO      0            Doorbells ignored
0x008          CPL_ERRORS        RO      0            Completions dropped
0x00C          RX_HOST_FRAMES    RO      0            Frames delivered on ``host_rx_``
0x100+0x20q    Q_BASE_LO         RW      0            Ring base bits 31:0
0x104+0x20q    Q_BASE_HI         RW      0            Ring base bits 63:32
0x108+0x20q    Q_CTRL            RW      0x400        Bit 0 enable, bits 11:8 RING_LOG2
0x10C+0x20q    Q_WEIGHT          RW      2048         Bits 15:0, bytes per turn
0x110+0x20q    Q_PROD            RO      0            Bits 15:0, producer index
0x114+0x20q    Q_CONS            RO      0            Bits 15:0, consumer index
0x118+0x20q    Q_FRAMES          RO      0            Descriptors with status 0
0x11C+0x20q    Q_ERRORS          RO      0            Descriptors with status 1 or 2
=============  ================  ======  ===========  ==================================

Queue registers exist for q below TX_QUEUES, 0x100 to 0x17C in this design.
Bits 3:0 of Q_BASE_LO are ignored by the engine and read back as written.
RING_LOG2 holds 0 to 15 and reads back as written, and a value below 4 acts
as 4. The consumer index advances with each done report.

While a queue is enabled, writes to its Q_BASE_LO and Q_BASE_HI are ignored,
and a write to its Q_CTRL changes only the enable bit. A write of 0 to the
enable bit disables the queue. It then fetches and selects no further
descriptor. Descriptors that it selected before are still read and reported,
as are the reads it has issued. Besides the three requests that can be held
in the port and the engine (section 4.3), up to four selected descriptors can
be waiting for transmit FIFO room or the request port. Descriptors fetched
but not selected are dropped without a report. Once no read of the queue is
outstanding and every descriptor selected before has its done report, its
producer and consumer indices are reset to 0. Q_WEIGHT may be written at any
time and is used from the queue's next turn.

6.4 Classifier table access
---------------------------

The table is written and read through CLS_CTRL, CLS_DATA_LO and CLS_DATA_HI.
The fields of CLS_CTRL are given in the following table.

======  =========================================================
Bits    Field
======  =========================================================
31      Write strobe, reads as 0
30      Read strobe, reads as 0
16      Way
7:0     Index
======  =========================================================

A write to CLS_CTRL with bit 31 set writes {CLS_DATA_HI, CLS_DATA_LO} into
the entry at the given way and index. A write with bit 30 set and bit 31
clear reads that entry into CLS_DATA_HI and CLS_DATA_LO. In both cases the
acknowledge waits until the table access is complete, at most 8 core cycles
after the request reaches the core domain. Lookups have priority, and a table
access uses a cycle in which no lookup is made, but it waits for at most 3
lookups and then takes the cycle of the next. A lookup is made for a first
beat that is not also a last beat, carries no PCS error and does not start a
MAC control frame, unless the frame's DA is all ones. Lookups therefore come
in consecutive cycles only when first beats come in consecutive cycles on
``pcs_rx_``, each ending the frame before it as a PCS error. A frame whose
lookup a table access displaces is classified as a miss (section 5.2). It
goes to the hosts in DEFAULT_MASK and is counted in RX_CLASS_MISS if it is
good.

A frame whose first beat is on ``pcs_rx_`` after the acknowledge of a table
write is classified with the new entry. A frame whose first beat came earlier
may be classified with either entry.


7 Resets
========

7.1 Each reset alone
--------------------

The minimum length of each reset and its effect alone are given in the
following table.

===============  ========================  ====================================
Reset            Minimum length            Alone it
===============  ========================  ====================================
``rst_core_n``   32 ns (32 ``host_clk``    Resets the top and the core sides of
                 cycles)                   the partitions. The FIFOs flush. The
                                           DMA engines abort frames being
                                           written (status 2) and read no frame
                                           until the FIFOs restart.
                                           ``pcs_tx_`` is idle, and a frame
                                           on it ends without its last beat
                                           (section 7.3). Register accesses
                                           are acknowledged with an error.
``rst_hostN_n``  32 ``host_clkN`` cycles   Resets partition N's host side and
                                           its registers. Its FIFOs flush
                                           (section 3.4). A frame of host N
                                           already started on ``pcs_tx_``
                                           leaves with an inverted FCS. The
                                           rest of a frame being sent to host N
                                           is dropped.
``rst_mgmt_n``   8 ``mgmt_clk`` cycles     Aborts an access in flight, which
                 (32 ns)                   gets no acknowledge. Registers in
                                           other domains keep their values.
===============  ========================  ====================================

No port accepts a transfer while the logic behind it is in reset. A reset
takes effect at the first rising edge of its domain's clock after the pin
falls, because the synchronizer asserts at once, and a transfer completed at
that edge is discarded. From then on every inbound ready output and every
outbound valid output of the domain is 0 until the synchronized reset ends.
The synchronized reset ends 2 edges after the pin rises, and the ready
outputs rise within 8 cycles after that. An access that the host offers in
the first cycle after the pin rises is taken as soon as ready is 1.
``cfg_req_ready`` rises at the third edge after ``rst_mgmt_n`` rises. A
request taken then waits in the block until the core domain has finished an
access that the reset aborted, and it is still acknowledged within the 32
cycles of section 2.4.

Resets may be asserted together and released in any order. The block comes up
with both FIFOs of each partition flushing, and each flush ends once both of
its sides are out of reset. The minimum lengths count cycles of a running
clock. A host whose clock has stopped must hold ``rst_hostN_n`` low until the
clock has run for 32 cycles.

A host whose clock has not run since power-up, with ``rst_hostN_n`` low as
required, leaves both FIFOs of partition N flushing for as long as its clock
stays stopped. This holds from the end of ``rst_core_n`` on, and whatever the
arbiter and the receive buffer do with the acknowledges. What the other ports
see meanwhile is given in the following table.

=========================  ===================================================
Port or function           While host N's clock has not run
=========================  ===================================================
``tx_frame_``              ``tx_frame_flush`` is 1 and no frame is reported.
                           Each pull is answered with ``tx_frame_data_error``
                           at 1 and data 0.
Host arbiter               Sees host N as flushing (section 3.4), starts no
                           frame of host N and pulls none.
``rx_credit_``             ``rx_credit_flush`` is 1 and ``rx_credit_count`` is
                           0. Every ``rx_frame_`` beat is dropped.
Receive buffer             Sends nothing to host N. Frames classified to host N
                           are kept (section 3.4), and host N's pause state
                           follows their occupancy (section 5.4).
Register port              Accesses to partition N are acknowledged only with
                           an error and read data 0.
=========================  ===================================================

Once the clock starts, ``rst_hostN_n`` stays low for at least 32 of its cycles.
The host side then leaves reset, the handshake of section 3.4 runs, and both
FIFOs restart empty once both of their sides are out of reset. Host N then
works as after a host reset alone.

This behaviour holds for partitions that carry the stopped-host ECO, the
partitions of releases 1.1 and 1.2. The partition of release 1.0 lacks it. Its core
side can end the start-up flush on the power-up values of the host side's
handshake registers and Gray pointers, so ``tx_frame_flush`` and
``rx_credit_flush`` can fall while host N is still in reset. The partition
case is proved by ``make proof-stopped-host`` and shown to fail on the
release 1.0 RTL by ``make proof-stopped-host-unpatched``. The start of a
late host is run by the testbench's ``reset_each`` on the patched RTL
(``make eco-bench``), in which hosts 1 and 3 come up with their clocks
stopped and are then started (design review, row DR-60). At the top, the
testbench's ``stopped_host`` run keeps host 1 or 3 stopped under line-rate
traffic and checks the table above and the restart, on release 1.2's RTL
(``make eco-reset-stopped-host``) and at gate level (``make
eco-reset-stopped-host-gates``, design review, row DR-64).

Resets may be released in any order at power-up, and a host's may rise
before ``core_clk`` has run. Each host's reset follows its own server and
PCIe controller, not the core clock. Register accesses across the
partition's crossing then behave as follows, whatever the power-up values of
the registers that have no reset:

* A host side that leaves reset, before or after the core side and whether
  or not ``core_clk`` has run, carries out no register access that the
  register port did not send. While ``rst_hostN_n`` is low, and for one
  ``host_clkN`` edge after its synchronized reset ends, the host side takes
  the core side's request toggle as it stands as its reference. A host
  whose clock has stopped must still hold ``rst_hostN_n`` low for 32 cycles
  of the running clock, as above; the host side starts no unsent access
  even if the pin rises before ``host_clkN`` starts.
* A core reset alone, while a host runs, starts no access, with an access in
  flight or not and with the request and answer toggles at either value. The
  request toggle has no reset and keeps its value through the core reset.
  An access on its way at the core reset is carried out once or not at all,
  and its answer is discarded. Until that answer arrives, the core side acknowledges
  each access to the partition with an error and read data 0, as it does
  for a host in reset.
* The core side acknowledges without an error only an access that the host
  side carried out and answered.

This behaviour holds for partitions that carry the reset-order ECO, which is
the partition of release 1.2. It is proved by ``make proof-reset-order``.
The partitions of releases 1.0 and 1.1 lack it. Their core reset clears the
request toggle, so a host side that left reset while the toggle held a
power-up value of 1, before ``core_clk`` had run, takes the core reset's
change as a request. It then carries out one access with the power-up values
of the request's fields, which no software sent, and its answer is
discarded. ``make proof-reset-order-unpatched`` shows this on the release 1.1
RTL (design review, row DR-61).

7.2 Host resets and the PCIe controller
---------------------------------------

While ``rst_hostN_n`` is low, the PCIe controller of host N must discard
host N's outstanding reads and the completions it holds for them, and it must
have done so when the reset rises. Completions for reads issued before the
reset never reach the block after it.

7.3 Core reset during a transmit frame
--------------------------------------

When ``rst_core_n`` falls while a frame is leaving on ``pcs_tx_``, the frame
ends without its last beat. The beat that the port shows at the edge where
the reset takes effect (section 7.1) is taken by the PCS as usual and is the
last beat of that frame. From that edge ``pcs_tx_valid``, ``pcs_tx_first``,
``pcs_tx_last`` and ``pcs_tx_bytes`` are 0, and they stay 0 while the core
domain is in reset. ``pcs_tx_data`` is not cleared and carries no meaning
while valid is 0. No beat with ``pcs_tx_last`` at 1 and no FCS follow for the
cut frame, and the block never sends it again. The next beat on the port
comes after the reset has ended and is the first beat of a new frame, with
``pcs_tx_first`` at 1. A pause frame on the port is cut in the same way.

The PCS must end the cut frame towards the line as a frame in error, so that
the link partner drops it, and must take the next first beat as the start of
a new frame. Valid can be 0 between beats of one frame (section 1.2), so the
PCS can tell a cut frame only by ``rst_core_n`` itself or by a first beat
that arrives while the frame is still open. The bound of section 4.6 holds across the
reset, because the port is idle for at least the 32 ns of the reset, and Q
falls from its largest value to 0 in 4 cycles.


8 Requests that meet
====================

The following table gives, for each place where two requests can meet on one
address or resource, the outcome or that the order is free.

============================================  =================================
Requests                                      Outcome
============================================  =================================
Classifier table write and a lookup of the    The frame sees the new entry when
same entry                                    its first beat came after the
                                              write's acknowledge, and either
                                              entry otherwise (section 6.4)
Classifier table access and lookups           Lookups go first, but an access
                                              waits for at most 3. The
                                              lookup it then displaces is a
                                              miss. The access completes
                                              within 8 cycles.
Doorbell and a descriptor fetch of the same   The fetch covers only the
queue                                         producer index set before it was
                                              issued. A doorbell in the cycle
                                              of the fetch decision may or may
                                              not be included. Later
                                              descriptors come in a later fetch.
Doorbells and fetches of different queues     Order free
Frame read and descriptor read waiting for    Issued in turns (section 4.3)
the request port
Write to Q_BASE or Q_CTRL of an enabled       Ignored, except the enable bit of
queue                                         Q_CTRL
Queue disabled with reads outstanding         Issued reads and descriptors
                                              selected before the disable are
                                              read and reported. Descriptors
                                              fetched and not selected are
                                              dropped. Indices reset after the
                                              last report (section 6.3).
Q_WEIGHT write during traffic                 Used from the queue's next turn
Counter read while counting                   The count in some cycle between
                                              request and acknowledge
Configuration write during traffic            Traffic between request and
                                              acknowledge sees either value.
                                              Traffic after the acknowledge
                                              sees the new value.
Register access to a partition in reset or    Error acknowledge. Accesses to
not answering                                 other partitions and the top go
                                              on.
Partition access and ``rst_core_n``           Release 1.2: an access on its
                                              way is carried out once or not
                                              at all, and none is started.
                                              Releases 1.0 and 1.1: the host
                                              side may carry out the last
                                              access once more, whole.
Register request taken while the core side    The request waits, and the
finishes an access that ``rst_mgmt_n``        aborted access ends without an
aborted                                       acknowledge. The request is
                                              acknowledged within 32 cycles.
Pause request and a frame at the merge point  The pause frame waits for the
                                              frame boundary and never splits
                                              a frame.
XON after an XOFF that was not sent           One pause frame with the newer
                                              state. The XOFF is never sent.
State change after a pause frame was formed   A further pause frame
Frames of two or more hosts                   Round robin by whole frames
Receive buffer write and read of the same     A beat for the host goes first,
bank in one cycle                             also when it is dropped for want
                                              of room, and the read waits one
                                              cycle. Nothing is lost.
Receive frame for several hosts, one buffer   Dropped for that host only, and
full                                          counted there if it is otherwise
                                              good
Flush and a transmit frame being pulled       The frame leaves in full with an
                                              inverted FCS
Flush and a receive frame being sent to the   The rest of the frame is dropped.
partition                                     The host sees no last beat for
                                              it (section 5.3).
Transfer at the edge where a reset takes      Discarded
effect
Write aborted by ``rst_mgmt_n``               May or may not take effect
============================================  =================================
