.. ============================================================================
.. plan.rst  Design specification with floorplan and clocking
.. ============================================================================

##################################
Opaline-MHFE design specification
##################################

Opaline-MHFE is the Ethernet front end of one 200GbE port of a shared NIC.
Four servers share the port, each behind its own PCIe Gen5 x8 controller, and
the chip carries two of these blocks, one for each port. The block is built in
ASAP7 as the top level ``mhfe_top`` with four copies of the hardened partition
``mhfe_host``, 46 SRAM macros and about 106,000 placed cells. The core clock
runs at 1.125 GHz, the four host clocks at 1.0 GHz and the management clock
at 250 MHz.

One 256-bit beat per core cycle in each direction gives 288 Gb/s, which holds
the 200GbE line rate with 64-byte frames. The ports, registers and all rules
seen at them are given in the interface specification. This document gives
the architecture, the budgets derived from it and the physical plan.


1 Units
=======

The design has two levels. Each unit below is one module or a small group of
modules, and every memory, clock gate and synchronizer is reached only through
a wrapper. The units and their jobs are listed in the following table.

===========  ====================  ==============  ==========================================
Level        Unit                  Clock           Job
===========  ====================  ==============  ==========================================
mhfe_host    ``dma_engine``        host_clk        Queue table, doorbells, deficit weighted
                                                   round robin, descriptor and frame reads,
                                                   completion steering, done reports
mhfe_host    ``desc_cache``        host_clk        Descriptor prefetch into one 256x128
                                                   SRAM, 256/TX_QUEUES entries a queue
mhfe_host    ``tx_frame_fifo``     host to core    4 KB frame store in four 128x64 two-clock
                                                   SRAMs, length FIFO, whole-frame release,
                                                   pulls
mhfe_host    ``rx_fifo``           core to host    2 KB store in four 64x64 two-clock SRAMs,
                                                   cut-through to the host, credits to the
                                                   top
mhfe_host    ``host_regs``         core to host    Queue and statistics registers behind a
                                                   toggle handshake crossing
mhfe_host    port registers        both            Host and core port registers, reset
                                                   synchronizers
mhfe_top     ``host_arbiter``      core_clk        Frame scheduling over four hosts and the
                                                   pause source, pulls, merge buffer, line
                                                   pacing
mhfe_top     ``mac_tx``            core_clk        Padding, FCS, pause frame bytes, PCS
                                                   output register
mhfe_top     ``mac_rx``            core_clk        Length and FCS checks, FCS strip, frame
                                                   status, receive counters
mhfe_top     ``classifier``        core_clk        Key hashes, two-way lookup in two 256x64
                                                   SRAMs, table access
mhfe_top     ``rx_buffer`` (x4)    core_clk        16 KB per host in two 256x256 SRAMs
                                                   banked by beat, two tag bits a beat,
                                                   commit or rewind, credits
mhfe_top     ``pause_ctl``         core_clk        Occupancy counts, XOFF and XON, pause
                                                   requests and refresh
mhfe_top     ``cfg_regs``          mgmt to core    Register port, level handshake crossing,
                                                   top registers, register bus to the
                                                   partitions
mhfe_top     bus stages            core_clk        Register stages on the long buses
===========  ====================  ==============  ==========================================

``TX_QUEUES`` (planned 8, allowed 4 to 16) is set in the package ``mhfe_pkg``
and is never overridden at an instance. The first synthesis set it to 4, the
value that brings the whole design nearest 106,000 cells (section 15).
Throughput does not depend on it.


2 Data flow
===========

2.1 Transmit
------------

A host rings a doorbell, and the DMA engine fetches descriptors into the
descriptor cache, selects a queue by deficit weighted round robin, checks the
descriptor's length and requests the frame. It issues the read only once the
transmit FIFO has room for the whole frame, and the completion beats of a
frame read are always taken. The FIFO records a frame in its length FIFO after
the frame's last beat. The core side thus sees whole frames only and knows each
length before it reads the frame. The largest frame of 2,048 bytes is half the
FIFO, which therefore holds one frame while the next is written.

The partition reports each frame and its length to ``host_arbiter``. The
arbiter schedules whole frames round robin over the hosts, pulls their beats
into a merge buffer of 8 beats, and sends them to ``mac_tx`` at the line rate
(section 6). ``mac_tx`` pads a short frame to 60 bytes, appends the FCS and
drives ``pcs_tx_``. Nothing after the arbiter has backpressure.

2.2 Receive
-----------

``mac_rx`` takes ``pcs_rx_`` beats, checks the length and the FCS, and strips
the FCS. Each beat waits in a hold register until the next one shows whether
it is the last to deliver. The classifier takes the key of a frame from its
first beat in ``mac_rx``'s port register, registers the key with both hash
indices, reads both ways of its table in the next cycle and registers the
host mask in the one after. The mask therefore comes a cycle after the first
beat leaves ``mac_rx`` and joins the beats at the second transport stage, and
the beats need no delay line (section 8). The beats are written into the
receive buffer of every host in the mask as they arrive. A frame is committed
at its end if it is good and is removed by rewinding the write pointer
otherwise.

A receive buffer stores no frame lengths. Each beat carries two tag bits, one
for the last beat of a frame and one for a short last beat, in flip-flop rows
with a clock gate for each row. A short last beat holds its byte count in its
own byte 31, which ``mac_rx`` has zeroed, and the buffer zeroes that byte
again as the beat leaves. A committed frame is at least 60 bytes long
without its FCS, so it takes at least two beats, and the 512 beats never hold
more than 256 committed frames. The beat limit is therefore also the frame
limit.

Each receive buffer sends committed frames to its partition's receive FIFO
against credits. The beats go to the partition straight from the bank
multiplexer of its two memories, whose read stands in for an output register.
The receive FIFO passes each word on to the host as soon as it is written, so
a frame is not held back until its last beat, and the host stream can have
cycles without a beat inside a frame. The occupancy of each receive buffer
drives the pause state of that host's priority.

2.3 Frame sizes
---------------

Transmit frames are 14 to 2,048 bytes long without FCS, padded to 60 bytes on
the wire. Receive frames are 64 to 2,052 bytes long with FCS. The full rules
are in section 1.4 of the interface specification.

2.4 Internal interfaces
-----------------------

The interfaces between units that different owners build are fixed by name.
The DMA engine writes the transmit FIFO through the signals in the following
table, all on host_clk.

=======================  ====  =====  ==============================================
Signal                   From  Width  Meaning
=======================  ====  =====  ==============================================
``tx_write_valid``       dma   1      Completion beat of a frame read, always taken
``tx_write_data``        dma   256    Raw completion data
``tx_write_first``       dma   1
``tx_write_last``        dma   1
``tx_write_bytes``       dma   6
``tx_write_done``        fifo  1      One pulse per frame, 1 or 2 cycles after its
                                      last beat
``tx_write_committed``   fifo  1      With done, 1 committed, 0 dropped by a flush
``tx_free_words``        fifo  8      Free words, 128 - (written - freed), 0
                                      while the write side flushes
``tx_write_flush``       fifo  1      Level, the write side is flushing
=======================  ====  =====  ==============================================

The DMA engine counts the words reserved by reads not yet written itself. The
FIFO zeroes the bytes past ``tx_write_bytes`` in a frame's last beat.
``rx_fifo`` gives ``host_regs`` one pulse of ``rx_host_frame`` on host_clk
for each frame delivered. ``host_regs`` learns the host domain's reset state
by synchronizing the host side's synchronized reset into core_clk.

The top's units meet on core_clk through the signal groups in the following
table.

==================  ==================  ==================================================
From                To                  Signals
==================  ==================  ==================================================
``rx_buffer`` n     ``pause_ctl``       ``rxbuf_write``, ``rxbuf_read``,
                                        ``rxbuf_discard``, ``rxbuf_discard_beats[9:0]``,
                                        ``rxbuf_commit``, ``rxbuf_release``
``pause_ctl``       ``host_arbiter``    ``pause_xoff[3:0]``, ``pause_request``, through
                                        two stages
``host_arbiter``    ``pause_ctl``       ``pause_taken``, through two stages
``host_arbiter``    ``mac_tx``          ``mrg_valid``, ``mrg_first``, ``mrg_last``,
                                        ``mrg_data[255:0]``, ``mrg_len[11:0]``,
                                        ``mrg_error``, ``mrg_pause``, ``mrg_xoff[3:0]``,
                                        through one stage
``cfg_regs``        units               ``cfg_*`` settings, ``cls_req_*`` table accesses
``classifier``      ``cfg_regs``        ``cls_ack_valid``, ``cls_ack_data[63:0]``
units               ``cfg_regs``        ``stat_*`` counters, ``rxbuf_beats``,
                                        ``pause_xoff``
==================  ==================  ==================================================

Each receive buffer registers its events, and ``pause_ctl`` registers them
again on arrival, folded into the signed change of each host's two counts,
because the buffers lie up to 250 um from it. The counts then update with one
addition and the compares in their own cycle.

``pause_ctl`` raises ``pause_request`` for a change of the state vector or
for a refresh that is due, holds it until ``pause_taken`` returns, and then
drops it for at least one cycle. It raises no request for an event while its
request is high. The arbiter takes the request only if it has seen the level
low since its last pause frame, which tells a new request from one whose
``pause_taken`` is still on its way. It also compares the state that it sees
with the state of the last pause frame that it formed and asks for a frame
itself while the two differ. A change that comes too late for one frame
thus gets the next, and no change is lost.

``mrg_len`` is valid on a frame's first beat, and ``mrg_xoff`` on the first
beat of a pause frame, whose bytes ``mac_tx`` forms itself.


3 Memories
==========

Each memory is a kit macro behind a project wrapper. The kit's models of the
two-clock register files have the wrong ports, and the project has its own
behavioural models for those two, checked against the Liberty pin list. The
memories are listed in the following table. The input count is the number of
data, address and enable pins that a register drives, without clocks.

====================  ==================  =====  ==============  ======  =====  =================
Wrapper               Macro               Count  Size (um)       Inputs  mW     Unit
====================  ==================  =====  ==============  ======  =====  =================
``sram_256x128``      fakeram_256x128     4      16.72 x 84.0    138     2.5    ``desc_cache``
``sram_2clk_128x64``  fakeregfile_128x64  16     8.36 x 33.6     80      1.5    ``tx_frame_fifo``
``sram_2clk_64x64``   fakeregfile_64x64   16     8.36 x 28.0     78      1.0    ``rx_fifo``
``sram_256x64``       fakeram_256x64      2      16.72 x 42.0    74      1.5    ``classifier``
``sram_256x256``      fakeram7_256x256    8      33.25 x 84.0    266     4.0    ``rx_buffer``
====================  ==================  =====  ==============  ======  =====  =================

The register files also have 64 write-mask pins each, which are tied high and
need no timing repair. All macro pins lie on one vertical edge on M4, so the
macros are placed in N or FN only, with the pin edge facing the logic that
uses them. The SRAM views have one typical corner and ask for about 50 ps of
hold at every corner. The figures that rest on them are estimates.

Each receive buffer serves one write stream and one read stream with two
single-port SRAMs by putting even beats in bank 0 and odd beats in bank 1.
When a beat for the buffer's host arrives for the bank that the read wants,
the write goes and the read waits one cycle, after which the two run out of
phase at one beat a cycle each. The read also waits for such a beat when it
is dropped for want of room, which keeps the full compare off the read
decision.

The classifier's SRAMs serve at most one lookup every two cycles in normal
traffic and take table accesses in the free cycles. A lookup is made only
for a first beat that is not also a last beat, carries no PCS error and does
not start a MAC control frame, and a broadcast needs none. Two lookups come
in consecutive cycles only when a first beat is followed at once by the next
frame's first beat, which ends the first frame as a PCS error. A table access
waits for at most 3 lookups and then takes the next cycle, and the lookup
that it displaces is taken as a miss.


4 Clocks and modes
==================

4.1 Clocks
----------

The block has six clock inputs, all asynchronous to each other. The clocks are
listed in the following table with the requirements' uncertainties and tree
targets.

=================  ================  =========  ==========  ==============  ================
Clock              Port              Frequency  Period      Setup / hold    Insertion / skew
                                                            uncertainty     (slow corner)
=================  ================  =========  ==========  ==============  ================
core_clk           ``core_clk``      1.125 GHz  0.8889 ns   25 / 10 ps      600 / 100 ps
host_clk0 to 3     ``host_clk0``     1.0 GHz    1.0 ns      30 / 10 ps      350 / 80 ps
                   to ``host_clk3``
mgmt_clk           ``mgmt_clk``      250 MHz    4.0 ns      100 / 10 ps     none stated
test_clk (shift)   all six           100 MHz    10.0 ns     100 / 10 ps     none stated
=================  ================  =========  ==========  ==============  ================

The core clock's insertion delay counts to every sink, the partitions' and
the macros' included.

4.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` the tester drives every
clock input, so the constraints of that mode define one clock, test_clk, on
all six ports, and ``scan_en`` and ``test_mode`` are held at 1.

Both modes are timed at the corners SS, TT and FF. At each corner every
session of the flow that times or repairs loads the same Liberty files as
the sign-off timer: the first issue of each of the kit's cell groups in the
three threshold flavors, the sequential groups from run-time copies in which
one line of the clock gate's arcs is blanked as the sign-off command does,
and the views of all five memory types. The kit's second issue of the RVT
SIMPLE group at FF is not read.

4.3 Crossings
-------------

Each bit that crosses between clocks goes through a two-flop synchronizer
wrapper. Buses cross either as Gray pointers or as data held stable under a
toggle or level handshake, and their paths are bounded to 700 ps with 150 ps
of skew between bits. The crossings are listed in the following table.

====================================  ==================  ======================================
Crossing                              Clocks              Form
====================================  ==================  ======================================
Transmit FIFO committed-word pointer  host to core        8-bit Gray pointer
Transmit FIFO freed-word pointer      core to host        8-bit Gray pointer
Receive FIFO written-word pointer     core to host        7-bit Gray pointer
Receive FIFO freed-word pointer       host to core        7-bit Gray pointer
FIFO reset handshakes                 both ways           One bit each way for each FIFO
Partition register access             core to host, back  Toggle with held address and data
Host reset state for ``host_regs``    host to core        One bit
Register port access                  mgmt to core, back  Level each way, four-phase, with
                                                          held address and data
Core reset state for ``cfg_regs``     core to mgmt        One bit
====================================  ==================  ======================================

The register port's handshake uses a level each way. The management side
raises its request with the access's fields held, the core side raises its
answer once the access is done, and each side lowers its level after it sees
the other's. The core side drops, without an answer, an access whose
request fell before the access was done, and the management side sends a
new request only after the last answer has fallen. A toggle would need both
sides to agree on its state, which a reset of one side alone breaks (design
review, row DR-27).


5 Resets
========

5.1 Reset structure
-------------------

Each domain has its own active-low reset pin, asynchronous at the pin and
synchronized in the domain by a two-flop wrapper whose output asserts at once
and releases after 2 edges. The logic uses the synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Output
registers are cleared synchronously, and no gate stands between a pin and its
flip-flop. ``test_mode`` bypasses the synchronizers, which stay out of the
scan chains.

Each level synchronizes the reset pins that it uses itself. The top has one
synchronizer for its own core logic and one for the management domain, and
each partition has one for its core side and one for its host side, so
``rst_core_n`` has five synchronizers whose releases can differ by a cycle.
The flush handshakes absorb that difference (section 5.3). Each synchronized
reset fans out to its whole level as an ordinary path of its clock, and the
raw pins reach only the synchronizers' clear pins. The bus stages have no
reset, because every source of a stage is cleared by the same reset and the
stages are empty two cycles later. ``cfg_regs`` and ``host_regs`` learn the
state of another domain's reset through a synchronizer of their own.

5.2 Each reset alone
--------------------

A domain in reset must be seen by every other domain that depends on it, and
that takes the watching domain one cycle to sample the synchronized reset and
two more to pass it through its synchronizer. The watchers of each reset and
the time they need are given in the following table.

================  ==========================================  ======================  ===============
Reset             Watched by                                  Time to be seen         Minimum
================  ==========================================  ======================  ===============
``rst_core_n``    Host sides of the FIFO handshakes           3 host cycles, 3 ns     32 ns
``rst_core_n``    Management side of ``cfg_regs``             3 mgmt cycles, 12 ns    32 ns
``rst_hostN_n``   Core sides of the FIFOs and ``host_regs``   3 core cycles, 2.7 ns   32 host cycles
``rst_hostN_n``   PCIe controller discarding reads            Integration             32 host cycles
``rst_mgmt_n``    Core side of ``cfg_regs``                   3 core cycles, 2.7 ns   8 mgmt cycles
================  ==========================================  ======================  ===============

A core reset shorter than 12 ns could pass unseen by the management side,
which would then wait for the acknowledge of an access that the core domain
has forgotten. The minimum of 32 ns is 8 management cycles, more than twice
that time.

The block itself needs only 3 ns of a host reset. The 32 host cycles also give
the PCIe controller its time to discard the host's outstanding reads and
queued completions. Without that discard, completions of reads issued before
the reset would be taken as answers to the engine's first new reads. The rule
is stated in section 7.2 of the interface specification and in the
integration notes.

A management reset clears the management side's request level at its first
edge, and the core side sees the level fall within 3 core cycles. It
finishes an access that it has already started, which takes at most about 66
core cycles (59 ns) for a partition that does not answer, because the
partition must not get a second request before the first one's acknowledge.
It then drops the result without an answer. The management side raises
``cfg_req_ready`` at the third edge after the pin rises, as after any reset,
and can take a request at once. It raises that request's level once the last
answer has fallen, and the core side starts it after the aborted access. The
reset lasts at least 32 ns, so the aborted access ends at most about 35 ns
after the pin rises. The first request after the reset is then acknowledged
at most about 24 management cycles after it was taken, within the bound of
32 for every request.

5.3 Resets together
-------------------

Resets may be asserted together from any state and released in any order.
Each domain clears its output registers at its first edge. The FIFOs of each
partition come up flushing, and each flush ends once both of its sides are out
of reset and the top has acknowledged it. The handshake takes about 10 core
cycles after the later of the two releases, and the synchronizers of the other
side's reset state add 3 cycles. Traffic can flow about 20 core cycles
after the last reset is released. The behaviour at the ports is given in
section 7 of the interface specification.

The register crossing of each partition takes its resets in any order from
release 1.2 on (reset-order ECO). Its request toggle has no reset, so that
a core reset never changes it, and the host side's answer toggle follows it
during the host reset and for one edge after, so that a host that leaves
reset before ``core_clk`` runs starts no access (design review, DR-61). A
toggle without reset stays unknown in four-state simulation from an unknown
start (DR-62).


6 Transmit scheduling and line pacing
=====================================

6.1 Pulls and the merge buffer
------------------------------

The arbiter keeps a queue of up to 8 reported lengths for each host and
selects whole frames round robin. It pulls a frame's ceil(L/32) data beats at
most one a cycle into a merge buffer of 8 beats. Every pull path has the same
fixed latency, from the arbiter's pull register through the bus stage, the
partition's 3 cycles and the return stage, and partition 2, which is close to
the arbiter, has the same stages beside the arbiter. The latency is a
constant in ``mhfe_top``, the sum of these stages and the arbiter's input
register, 6 cycles. The arbiter issues a pull only while
the pulls issued less the beats that have left the merge buffer are below 8,
so the buffer cannot overflow whatever the output waits for. With a pull
latency of 7 cycles or less the buffer keeps one beat a cycle flowing.

6.2 Line credit
---------------

The merge output sends at most one beat a cycle, which is a data beat from the
buffer, a generated beat that holds only pad or FCS bytes, or a pause beat. A
frame has ceil((max(L, 60) + 4) / 32) output beats, and the padding is counted
where the beats are scheduled. The credit C is kept in ninths of a byte and
is 0 after reset. A beat may leave only in a cycle in which C is not
negative, and it is charged when it leaves. In each cycle C gains 200, which
is the line's 200/9 bytes, loses the charge of the beat that leaves, if any,
and is then capped at 288, which is 32 bytes::

   C(next) = min(C + 200 - 9 * charge, 288)

A beat other than a frame's last is charged 32 bytes, and the last beat the
rest of the frame's wire length plus 20 bytes, that is
max(L, 60) + 24 - 32 * (beats - 1) bytes, between 21 and 52.

Charging each beat spaces the beats of a long frame at the line rate. Charging
the frame as a whole when it starts would let a 2,048-byte frame leave as 65
beats in 65 cycles, while the line takes about 1,444 bytes in that time, so the
PCS would need about 610 bytes of storage. The padding must be counted too. A
54-byte frame charged 54 + 4 + 20 = 78 bytes takes 84 bytes of line time, and a
stream of them would leave at about 215 Gb/s.

6.3 Burst bound
---------------

Let P = (288 - C) / 9 in bytes, where C is the credit. The update of section
6.2 gives P(next) = max(P - 200/9 + charge, 0), and a beat leaves only while
P is 32 or less. The backlog Q of an ideal line behind the port, in the form
given in section 4.6 of the interface specification, follows
Q(next) = max(Q - 200/9, 0) + charge. The two fall and grow alike while the
ideal line is busy. In a cycle in which the ideal line runs empty, Q
restarts from the charge of the beat while P keeps at least that charge less
200/9, so Q exceeds P by at most 200/9 bytes then, and no later cycle makes
the difference larger. When a beat leaves with Q at 200/9 or more, Q(next)
is therefore at most P plus the charge, and otherwise it is the charge
alone. The largest charge is 52 bytes, the last beat of a frame whose wire
length is a multiple of 32, so Q never exceeds 32 + 52 = 84 bytes, and the
PCS port never runs more than 84 bytes ahead of the line. The testbench's
workload run measures a largest lead of exactly 84 bytes. The charges of a
frame add up to its wire length plus 20 bytes, so a steady stream leaves at
exactly the line rate, and the pacing loses no throughput.

6.4 Pause insertion
-------------------

The arbiter wants a pause frame while a new request from ``pause_ctl`` is
high, or while the state that it sees differs from the state of its last pause
frame (section 2.4). It takes it at the first output cycle at a frame boundary
with the credit not negative. A frame boundary is a cycle in which no frame
has started at the merge output without finishing. Beats already pulled for
the next frame wait in the merge buffer while the two pause beats leave, and
later pulls wait equally. The first pause beat is charged 32 bytes and the
second 52, so its line time is paced like that of any frame. The frame carries
the state that the arbiter sees in the cycle in which it takes the pause.


7 Pause loop and buffer headroom
================================

7.1 Loop budget
---------------

The receive buffer's headroom is sized on the pause loop, which therefore has
a fixed latency. The beat count of each host's buffer updates and compares against its
thresholds in one core cycle, and a crossing must put the first beat of a
pause frame on ``pcs_tx_`` within 10 core cycles when no frame is in flight.
The budget is given in the following table.

=======  ==================================================================
Cycle    Step
=======  ==================================================================
0        Count update and threshold compare, state registered
1 to 2   Two transport stages to ``host_arbiter``
3        Pause request registered in the arbiter
4        Merge output cycle granted, first beat formed from the live state
5        Transport stage from the merge point to the east bay
6 to 8   ``mac_tx`` stages
9        PCS output register, ``pcs_tx_valid`` high
=======  ==================================================================

7.2 Headroom
------------

After a host's buffer crosses XOFF, frames keep arriving until the link
partner has received the pause frame, finished the frame it is sending and
the last of its bytes have reached the buffer. The time is made up as the
following table shows, in core cycles of 0.8889 ns.

==========================================================  ========  ==========
Part                                                        Basis     Cycles
==========================================================  ========  ==========
Own loop, crossing to the first pause beat                  Budget    10
Own frame in flight, 2,048 bytes, (2,052 + 20) / 22.22      Bytes     93.2
Pause frame on the line, 84 / 22.22                         Bytes     3.8
Cable of 10 m, 100 ns there and back                        Assumed   112.5
PCS and PMA latency of both ends, 200 ns in total           Assumed   225.0
Partner finishing a maximum frame, (2,052 + 20) / 22.22     Bytes     93.2
Receive pipeline, ``pcs_rx_`` to the count                  Bound     12
**Total**                                                             **549.8**
==========================================================  ========  ==========

The PCS and PMA latency is an assumption, and so is a partner that stops
after the frame it is sending once it has received the pause frame. The
receive pipeline bound of 12 cycles is a requirement on ``mac_rx``, the
classifier, the transport stages and the event path to the counter. The
design takes 7 of them. A beat on ``pcs_rx_`` in cycle 0 passes the port,
hold and output registers of ``mac_rx`` and the two transport stages and is
written in cycle 5. The buffer registers its event, ``pause_ctl`` registers it
again beside the counter, and the count takes it in cycle 7, which is cycle 0
of the loop. The 5 cycles to spare stay in the total. In 549.8 cycles the line
carries 12,217 bytes.

The buffer fills fastest with frames of 65 bytes after the FCS is stripped.
Each takes 3 beats for 89 bytes of line time, which is 0.75 beats a cycle.
In the headroom time at most 138 such frames arrive, in part or whole, which
is 414 beats. With 512 beats in the buffer, XOFF_BEATS may be at most 98, and
the default of 96 leaves 2 beats of margin.

The receive buffer stores no frame lengths and so has no frame limit of its
own. Every stored frame takes at least 2 beats, so 512 beats never hold more
than 256 frames, and the beat headroom above covers every mix of lengths.
The frame count F and its thresholds remain. Only the frame being read can
have a single beat left, so B is never below 2F - 1, and F reaches
XOFF_FRAMES only after B has reached 2 x XOFF_FRAMES - 1. With the reset
values of 96 and 64 frames, the frame thresholds therefore never decide the
state, and the beat count alone decides it. Software can set XOFF_FRAMES
below half of XOFF_BEATS to pause on the frame count first.

7.3 XON and refresh
-------------------

The XON thresholds of 64 beats and 64 frames are 32 below XOFF, so a host's
state changes at most once for every 32 beats that arrive or drain, and pause
frames for one host come at least about 43 cycles apart. With the reset
values the frame condition of XON always holds when the beat condition does
(section 7.2). Resuming
takes the same loop without the partner's frame, about 456 cycles, in which a
host that drains at its full rate of 0.89 beats a cycle would take about 406
beats. The buffer and the receive FIFO hold 128 beats at XON, and such a host
sees its receive stream pause after XON. A buffer large enough to avoid that
would need XON near 342 beats and XOFF near 374, about 790 beats in all, and
the requirements fix the buffer at 16 KB.

A pause quantum is 512 bit times, 2.88 core cycles at 200 Gb/s. The reset
PAUSE_QUANTA of 0xFFFF pauses the partner for 167.8 us. A refresh is due
every REFRESH_CYCLES cycles, 58.3 us at reset, and reaches the line at most
104 cycles later. The link latency is the same for every pause frame, so the
partner never resumes between refreshes while REFRESH_CYCLES + 104 stays below
2.88 x PAUSE_QUANTA.


8 Classifier hashes
===================

The two hash functions h0 and h1 and the table layout are defined in section
5.2 of the interface specification, with worked values. Two different hashes
spread the keys over the two ways, and two keys that collide in one way seldom
collide in the other. h0 is an XOR of 8 slices, three gate levels. h1 is a
CRC-8 over 60 bits, which is a fixed linear map from the 60 key bits to 8
index bits, each index bit the XOR of about 30 key bits.

The key register takes the key and both indices from the first beat in
``mac_rx``'s port register. The memories are read in the next cycle, and the
mask is registered in the cycle after, a cycle after the first beat leaves
``mac_rx``. The mask joins the beats at the second transport stage, which its
four bits reach in one cycle on M7, so the beats need no delay line and the
lookup adds nothing to the receive pipeline of section 7.2. The destination
and VLAN parts of the key are hashed apart, since both hashes are linear,
and the compare of bytes 12 and 13 with 0x8100 only selects the VLAN part's
indices, so it does not stand ahead of the hash trees.


9 Floorplan
===========

9.1 Outlines
------------

The outlines were fixed at RTL freeze, and the top's was made taller once,
after its first global routes (design review, row DR-35). The partition's
outline comes from the cell area of the first full synthesis, the macros
and the 53% utilization, at the width that the macro row and the south pin
field need. Its derivation is given in the following table.

=======================================  ==================================
Figure                                   Partition
=======================================  ==================================
Standard cells, first full synthesis     4,650 um2
Macros, one 256x128 and eight two-clock  3,464.4 um2
Core area at 53%                         15,310 um2
Core width, macro row and south pins     124.2 um
Core height, 457 rows of 0.27 um         123.39 um, core of 15,325 um2
Margin on each side                      1.08 um
**Die**                                  **126.36 x 125.55 um, 15,864 um2**
=======================================  ==================================

The placed cells with their taps took 4,627 um2 (run 21 at ``9_placed``),
which gives 52.8% in this core. The clock trees, the macro clock buffers
and the hold cells bring the routed layout to 54.8% (4,862 um2 of cells and
76 um2 of taps, run 42). The plan's
first estimate of 126 x 95 um took 0.13 um2 a cell and would have been too
small (design review, row DR-22).

The top stacks the partition row, the receive buffer memories and the spine
from south to north, and takes its width from the aspect of 2.5 to 1 that
the requirements ask for. The east bay beside the partition row takes what
is left of the width. The derivation is given in the following table.

=========================================  =====================================
Figure                                     Top
=========================================  =====================================
Margin, south                              1.08 um
Partitions                                 125.55 um
Gap to the receive buffer memories         6.21 um
Receive buffer memories (256x256)          84.0 um
Spine, bus stages and arbiter              43.17 um
Margin, north                              1.08 um
**Height**                                 **261.09 um, 967 rows**
**Width**, 2.5 times the height            **652.752 um**
Four partitions, three 10.152 um channels  535.896 um, from x = 1.296 um
East bay, PCS pins, MAC and classifier     115.56 um
**Die**                                    **652.752 x 261.090 um, 170,427 um2**
=========================================  =====================================

The spine's height is set by the east-west wires, not by its cells. The
partitions take M1 to M6 under them, so the top's east-west layers, M2, M4
and M6, pass only above the partition row, over the receive buffer memories
and through the spine. With the spine at 24.27 um, the first outline of
605.232 x 242.190 um, 2,518 nets had to cross the line x = 368.8 um beside
the arbiter, where the router counted 2,043 tracks (runs 18 and 19). At the
router's derated capacity of M2, M4 and M6, about 43 tracks for each micron
of height, the 475 missing tracks need about 11 um more. The spine was given
18.9 um more, about 800 tracks. On this outline the first global route had
0.7% of the die above capacity, at most 117% by host 3's north pins
(run 22).

The width is the multiple of 0.432 um, the step common to the sites and the
M5 tracks, nearest 2.5 times the height (652.725 um), which gives 2.50 to 1.
The extra width of the taller outline goes to the east bay. The channels of
10.152 um stay under the specification's 12 um. Each partition stands at a
multiple of 0.432 um, so that its pins fall on the top's tracks.

9.2 Partition
-------------

Host-side port registers sit behind the south pins and core-side ones behind
the north pins. The descriptor cache stands against the west edge in FN with
its pins facing east, next to the DMA engine. The eight two-clock SRAMs stand
in a row across the middle of the partition in facing pairs with a pin channel
between each pair, so that write-side logic lies on one side and read-side
logic on the other. Each macro keeps a halo for the hold buffers that its pins
need at the fast corner. The partition routes on M1 to M6 and has its supply
pins on M6.

9.3 Top
-------

The top is a rectangle 2.5 times as wide as tall. The four partitions stand in
a row along the south edge from the west, 10 um apart, with host 0 to the west.
East of host 3, the PCS pin field and an east bay hold the PCS port registers,
``mac_tx``, ``mac_rx`` and the classifier with its two SRAMs. Above each
partition its two receive buffer SRAMs face each other across a channel that
holds that host's ``rx_buffer`` logic. Above the SRAMs an east-west spine 43 um
tall holds the bus stages, ``pause_ctl`` and the arbiter at the middle, and
``cfg_regs`` at the west end, and carries the top's east-west wires. The top routes on M1 to M7, and M8 and M9 carry power only.

Placement regions hold each host's ``rx_buffer`` logic to its channel, and
the west bus stage, ``pause_ctl`` and the arbiter to their parts of the
spine (``flow/top/macros.tcl``). They hold the cells through global
placement only, and the placement stage removes them afterwards, because
the legalizer keeps every cell outside a region's group out of the region
and the tree builder and the repairs add cells that join no group (section
10.1).

The long 256-bit buses carry valid only, and no ready crosses more than one
register stage. One register stage is allowed for each 200 um of bus, which on
the first floorplan gives one stage on the buses from partitions 0, 1 and 3 to
the arbiter, one from the arbiter to ``mac_tx`` and two from the east bay to
the receive buffers of hosts 0 and 1, to be confirmed at placement. Hosts 2
and 3 get matching delay so that all hosts see a frame in the same cycle.

9.4 Pins
--------

The south edge holds, from west to east, the fields of host 0, host 1, host 2,
host 3 and the PCS, with ``host_clkN`` in the middle of host N's field. The
register port, ``mgmt_clk`` and ``rst_mgmt_n`` are on the west edge, and
``core_clk`` enters at the middle of the north edge with the scan pins. The
pin order is a committed file that the flow places pins from. The pin counts
are given in the following table.

====================  ======  ===========  ==================================
Field                 Pins    Edge length  Pitch
====================  ======  ===========  ==================================
Host N field          668     126 um       0.19 um, 4 M5 tracks a pin
PCS field             531     111 um       0.21 um, on M5
Register port         87      west edge    Ample
Partition north side  644     126 um       0.20 um
====================  ======  ===========  ==================================


9.5 Raw resets
--------------

The raw resets must reach every synchronizer's clear pin within 700 ps of
their pins, whatever the clocks (section 5.1). ``rst_core_n`` enters with
the scan pins on the north edge and runs to the four partitions' pins on
their north sides, up to 368 um away, and to the top's own synchronizer.
``rst_mgmt_n`` runs 153 um from the west edge to the management
synchronizer. Left to repair, the core reset became one chain of 16 small
buffers in the order of its Steiner tree and reached partition 0's pin
742 ps after its own pin (run 37).

The placement stage therefore builds a trunk for each raw reset of the top
before repair (``flow/reset_trunks.tcl``). A BUFx16f stands at the pin, and
each partition pin and the top's own cells get a string of BUFx12f cells
70 um apart along an L-shaped path, horizontal first. Repair leaves the
trunk alone, except for the last net of each string, which hold repair
pads in the shift mode, where the resets are plain test inputs. The core
reset then reaches partition 0's synchronizer with 326.5 ps to spare at SS
in flat timing (runs 46 and 47).

10 Clock trees
==============

10.1 Construction
-----------------

Both levels build their trees after placement, in the stage ``10_cts``,
with the settings in the following table. LVT buffers keep the insertion
short without adding to the SLVT share.

============================  ====================================================
Setting                       Value
============================  ====================================================
Tree buffers                  BUFx4, BUFx8 and BUFx12f, LVT
Root buffer                   BUFx16f, LVT
Skew bound of the builder     40 ps
Slew bound of the builder     35 ps
Sinks per leaf buffer         at most 24, within 40 um (25 um at the top)
Slew at register pins         at most 50 ps at the top
Clock gates                   sized by the tree (ICGx cells freed in ``10_cts``)
Routing layers of the trees   M4 and above
Wire estimate before routing  M5
Memory clock buffer           BUFx8, LVT, one per memory clock pin
Partition clock buffer        BUFx16f, LVT, one per partition ``core_clk`` pin
Memory advance                30 ps ahead of the clock's mean register arrival
Memory tap height             at most two levels above the leaf buffer
Partition advance             the partition's own latency, from its Liberty view
Second buffer by the pin      when the pin is more than 80 um from its tap
Taps on extracted wires       moved in ``14_eco`` when more than 6 ps off, top only
============================  ====================================================

The macro clock pins, those of the memories and at the top each
partition's ``core_clk`` pin, are taken off their nets before the trees are
built, because the builder would otherwise give every macro a tree of its
own, clocked far from its registers. Once the register trees stand, each macro clock pin is
hung back through a buffer of its own. The buffer's input goes on one of the
tree nets above the leaf buffer nearest the pin, from that leaf's input net
up to the root, and is moved up or down that chain of nets to the one at
which the pin's arrival comes nearest its target. The target is the mean
arrival at the registers of the pin's clock, less the advance. A memory is
clocked 30 ps ahead, which takes part of the hold need at its inputs. A
partition is clocked ahead by its own latency, the middle of the shortest
and longest clock tree paths of its Liberty view, so that its registers
and the top's see core_clk together. When the pin lies more than 80 um
from the tap, a second buffer goes beside the pin. Arrivals are read with
placement's wire estimates.

A memory's tap climbs at most two levels above its leaf
(``memory_tap_levels`` in ``flow/settings.tcl``), because the routed leaf
nets add 35 to 55 ps to the registers and little to a tap hung higher. The
classifier's second memory, tapped three levels up, was estimated 35.4 ps
ahead of the registers and stood 70 ps ahead once routed in run 32 and 85 ps
in run 35. In run 37 every memory tap stands one or two levels above its
leaf.

At the top, the functional ECO stage measures every tap again on the
extracted wires (``flow/clock_taps.tcl``). A tap more than 6 ps from its
target walks up or down the tree while the arrivals at the nets' loads say
that it comes closer, and its buffer then takes the smaller size of its
family that comes closest, which fits where the larger stood. The repair
that follows routes the moved nets again. There a partition's pin is aimed
by the longest clock tree path of the view, which ends nearest the
partition's registers as flat timing reads them: at SS they arrive 138.6
to 151.1 ps after the pin, against 133.4 ps for the view's longest path and
106.8 ps for the middle of its paths (run 37). The tree stage keeps the
middle, because the routed wires bring its pins near the longest; aimed at
the longest there, the pins came out 20 to 48 ps early (run 38). In run 46 (and run 47, the same layout)
the stage found 9 of the 14 taps more than 6 ps off, by up to 28.9 ps, and
moved or resized 8 of them.

The tree carries one buffer input in place of each macro pin and its wire.
Memory pins hung straight on the tree's nets loaded those nets and raised
the partition's host_clk skew to 130 ps and more (runs 15 and 16), and
buffers fed a fixed two levels above the registers came only 8 to 12 ps
ahead (run 17).

The tree may size the clock gates, which the other repairs must not add. A
gate drives its registers directly, and a small one gave them the slowest
edges of the tree. At the top this narrowed the register tree from 363 to
528 ps of latency to 322 to 412 ps (run 23). Moving late gates up the tree
(run 24) and the tree repair judged by skew (run 25) were tried and made
the top's tree worse.

The kit's hold delay cells HB1xp67 to HB4xp67 serve hold repair alone, and
the other repairs are barred from them. Setup and limit repair had taken
1,376 of them as slow buffers at the top in run 32, on 11 of its 20 worst
flat setup paths at SS. In run 37 every delay cell at both levels is a hold
buffer.

The top's placement regions (section 9.3) are removed once the cells are
placed, before the trees are built. The tree builder legalizes its own
buffers and keeps them out of any region, since they join no region's
group: with the regions in place, the leaves for the receive buffers'
registers stood in the row above the memories, 20 to 35 um from their
registers, whose pins then saw 71.7 ps of slew at TT, and the top's tree
had 1,328 leaves and 67.1 ps of the builder's own skew (run 31). Without
them it had 818 leaves and 32.7 ps (run 32), and the builder's own skew is
30.0 ps in run 37.

After the trees are built the constraints are read again, so that the port
delays count from the mean clock arrival at the port registers (section 4).
The setup repair that follows leaves the built trees as they are.

10.2 Core clock
---------------

core_clk enters the top at the middle of the north edge. The top's tree
reaches the four partitions' core_clk pins and the top's own sinks. Each
partition's pin is clocked earlier than the top's registers by the
partition's own latency from its Liberty view (section 10.1). At SS this
was 177.7 ps in the view of the top's trial runs and 125.0 ps in the view
of run 21, whose extracted core_clk tree measured 162.2 ps of insertion. In
the trial of run 23 the four pins came 152.5 to 176.2 ps ahead of the top's
registers. In run 42 the view gives 106.8 ps, the partition's extracted
core_clk tree measures 158.2 ps of insertion, and the tree stage placed the
four pins 94.9 to 109.6 ps ahead of the top's registers by placement's
wire estimates. On the extracted wires they stood 14.7 to 29.0 ps behind
the ECO stage's target, and once moved they arrive between 218.4 and
232.1 ps at SS. The top must be built again with each new view of the
partition. Flat timing across the hierarchy judges the 600 ps
insertion and 100 ps skew targets over every sink, partitions included.

10.3 Host clocks
----------------

Each host_clkN goes from its south pin straight into partition N, and its
tree is built inside the partition. The top adds only the wire from the pin
to the partition's clock pin, so the partition's figures are nearly those
of the whole clock.

10.4 Measured trees
-------------------

The trees as routed and extracted in run 46 (run 47 rebuilt the same layout), measured at SS in the
functional mode by the clock tree check, are given in the following table. The top's
figures are over every sink across the hierarchy, the partitions'
registers and memories included.

=========================================  ==================  ==================  =====================
Figure                                     Partition core_clk  Partition host_clk  Top core_clk
=========================================  ==================  ==================  =====================
Sinks                                      1,271               6,402               18,947
Insertion (ps)                             158.2               216.4               382.2
Skew over every sink (ps)                  60.2                68.8                87.1
Skew over the registers (ps)               12.6                46.7                58.5
Memory pins ahead of registers, mean (ps)  31.4                34.6                26.9
=========================================  ==================  ==================  =====================

The targets are 600 ps and 100 ps for core_clk across the hierarchy and
350 ps and 80 ps for host_clk. The skew over every sink includes the memory
pins' advance, which is asked for. The partition meets its targets, and
host_clk across the hierarchy reads 216.8 ps and 68.8 ps, since the top adds
only the wire to the partition's pin. The top's core_clk skew runs from a
memory clock pin of partition 0 (295.1 ps) to a transmit FIFO register of
partition 1 (382.2 ps). In run 42 it was 74.4 ps, from 307.0 to 381.4 ps,
and in run 37, before the taps were measured on the
extracted wires, it was 104.7 ps, from the classifier's first memory
(292.1 ps) to the same register (396.8 ps). The figures at TT and FF and in
the shift mode are given in the integration notes (section 3.2).

Up to run 31 the top's core_clk skew was 168.1 ps over every sink and
132.5 ps over its own registers, which leaf clusters of 25 um and a bound
of 50 ps on the register pins' slew did not close. The leaves that the
regions kept from their registers were the cause (section 10.1); run 32
read 98.2 ps and 58.4 ps.

10.5 Shift mode
---------------

In the shift mode the tester drives every clock pin. core_clk reaches the
partition's flip-flops through the top's tree, while host_clk arrives
locally. The partition's shift constraints therefore put ``core_clk`` on a
clock of its own, ``test_clk_core``, with a source latency of 250 ps at the
partition's pin, so that hold repair in the partition sees the difference.
The figure is the routed top's: in run 26 its tree clocked the partition's
core_clk registers at 408 ps at SS, of which the partition's own tree takes
about 160 ps. The plan's first figure, 400 ps, was the 600 ps target less a
200 ps tree. The top's flat timing in the shift mode checks the figure, with
each partition copy's two clock pins on generated copies of the test clock
and the partition's own shift exceptions applied to them.

At the top, ``mgmt_clk`` gets its own copy of the test clock,
``test_clk_mgmt``, because its short tree clocks the register port far
ahead of the core's registers, and each host clock pin gets one,
``test_clk_host0`` to ``test_clk_host3``, so that a partition's host, reset
and scan ports count from that partition's host_clk registers, as in the
partition's own shift constraints. On one test clock for all five pins they
counted from the core's registers, about 200 ps later, and missed output
hold by 70 ps.

The crossing bound of the shift mode starts at registers only. A reset port
carries the tester's budget of 2 ns and reaches a synchronizer's first stage
in the other copy of the clock, and keeps its own setup check against its
input delay instead.

In this mode only the scan chains cross between the two copies of the test
clock, through their lockup latch, so the functional D inputs of the
flip-flops are not timed between the copies at either level. Padding those
paths for shift-mode hold would break the functional crossing bounds.

The layout stages after the tree run in the order ``10_cts``,
``11_groute``, ``12_shift``, ``13_route``, ``14_eco``, ``15_eco_shift`` and
``final``. Shift-mode hold is repaired in ``12_shift``, after the global
route and its functional repair, because that repair sees the functional
mode only and took the shift padding out again when it came later (run 17).
The shift stage routes its padded nets globally before detailed route. On
the extracted wires, ``15_eco_shift`` pads the scan inputs at FF, and at the
top the raw resets too, to the routed margin. Both ECO stages read the
extracted wires before they source the constraints, so each port budget
counts from the reference register that the sign-off timer chooses
(design review, row DR-49). The shift stage repairs hold only, and leaves
the Liberty and SDC limits to the functional stage.


11 Scan
=======

Each partition has 8 chains and the top has 8, brought out as
``scan_in[39:0]`` and ``scan_out[39:0]`` with bits 7:0 for the top and bits
8N+15:8N+8 for partition N. The chains are stitched by location after the
first global placement. Within a chain the flip-flops are taken domain by
domain, along bands 5 um tall that run west to east and back, and the
ordered flip-flops are cut into 8 equal parts. Where a chain passes from one
domain to another it goes through a lockup latch, clocked by the launching
domain and open while that clock is low. No chain ends on a synchronizer's
first stage, and the synchronizers' first stages are left out of the chains
(39 flip-flops in the partition, 3 at the top). The reset synchronizers,
whose flip-flops have an asynchronous clear, stay out as well. Clock gates
take ``scan_en`` on their test enable.

The chains as stitched are given in the following table.

========================  ======  ==========  =================  ================================
Level                     Chains  Flip-flops  Chain length       Lockup latches
========================  ======  ==========  =================  ================================
``mhfe_host``, each of 4  8       7,612       951 or 952         1, chain 1, core_clk to host_clk
``mhfe_top``, own logic   8       13,985      1,748 or 1,749     1, chain 7, core_clk to mgmt_clk
**Block**                 **40**  **44,433**  **1,749 longest**  **5**
========================  ======  ==========  =================  ================================

The scan shift simulation traces every chain from its ``scan_in`` port
through the netlist and shifts a pattern through it. It passes on the routed
partition (run 21) and on the placed top with the partitions' placed
netlists, with no mismatched bit in 40 chains. The longest chain takes 1,749
shift cycles, about 17.5 us at 100 MHz.


12 Power
========

12.1 Estimate
-------------

The power of each level is estimated for the workload of 64-byte frames at
line rate in both directions. Macro power is taken at the requirements'
figures. Cell power takes 1.3 fJ a cycle for each clocked flip-flop with its
share of the clock tree, 1.0 fJ for each cell output transition, and an
activity of 0.15 transitions a cycle for logic and 0.01 for the clock-gated
length stores. These figures come from the kit's typical Liberty at 0.7 V and
are assumptions, and the result is an estimate. The estimate is given in the
following table.

==================================  ============  ============  ==============
Part                                Partition     Top own       Block
==================================  ============  ============  ==============
Macros                              12.5 mW       35.0 mW       85.0 mW
Clock of flip-flops and gates       8.6 mW        10.9 mW       45.3 mW
Logic transitions                   3.3 mW        5.6 mW        18.8 mW
**Total**                           **24.4 mW**   **51.5 mW**   **149.1 mW**
Area                                0.0159 mm2    0.1070 mm2    0.170 mm2
Density                             1.5 W/mm2     0.48 W/mm2    0.87 W/mm2
==================================  ============  ============  ==============

The macro figures are 2.5 + 4 x 1.5 + 4 x 1.0 mW for a partition and
8 x 4.0 + 2 x 1.5 mW for the top. The estimate was made before the first
synthesis, from 22,000 cells with 7,700 flip-flops in the partition and
43,800 cells with 17,900 flip-flops at the top. Synthesis gives 24,287 cells
with 7,655 flip-flops and 42,050 cells with 13,858 flip-flops (section 15),
and the estimate has not been redone from these counts. The areas are those
of the outlines in section 9.1, and the top's own area leaves out the four
partitions. Leakage at the typical corner is below 0.1 mW at each level.

12.2 Power grid
---------------

The grid of each level is given in the following table. Widths and pitches
are in um, and a pitch is that of one net, with the VDD and VSS straps of a
layer side by side. M1 and M2 run east to west, M5, M7 and M9 north to south,
and M6 and M8 east to west.

=====  ===============================  ===============================
Layer  Partition                        Top
=====  ===============================  ===============================
M1     0.018 rails on every row         0.018 rails on every row
M2     0.018 rails on every row         0.018 rails on every row
M5     0.120 at 2.7, and 0.120 at 1.35  0.120 at 10.8; 0.120 at 2.7
       across each macro                across each receive buffer and
                                        at 1.35 across each classifier
                                        memory
M6     0.288 at 5.4, the supply pins    0.288 at 10.8
M7     none                             0.544 at 10.8, and at 5.4 over
                                        each partition with a pair over
                                        its middle
M8     none                             1.9 at 6.25
M9     none                             1.9 at 6.25, the supply pins
=====  ===============================  ===============================

The macros' supply pins are M4 bars, which the M5 straps across each macro
reach. The partition's M6 straps are its supply pins, and the top's M7 straps
cross them. Sign-off feeds the partition over the whole of these pins, and so
leaves out the drop along an M6 strap between two M7 straps of its net,
which is about 0.2 mV at 10.8 um.

At the top the drop analysis takes a hardened block's current into the
middle of each of its supply pins, about 4.6 mA a pin for a partition. With
the cells' M7 straps 10.8 um apart over the partitions, the middle fell
between two pairs and the M6 pins alone dropped 36.7 mV there (run 26). Each
partition therefore takes M7 straps of its own, a macro grid at 5.4 um
whose pattern puts one VDD and VSS pair over the partition's middle. The
classifier's memories at the east edge took 15.0 mV, the most of any of the
top's own instances, at M5 straps 2.7 um apart, and take them 1.35 um apart
as in the partition; the receive buffers keep 2.7 um, for the buses that
pass over them on M5.

The top is fed through the chip's bumps. The bumps stand in rows 50 um apart,
and along a row they alternate between VDD and VSS every 25 um, so each rail
has a bump every 50 um in both directions and the two rails are offset by
25 um. Each bump is a 16 um pad. The array is centred on the die and holds as
many columns and rows as fit with every pad on the die, 26 columns and 5 rows
on the outline of 652.752 x 261.090 um, which gives 65 bumps a rail.

A pad feeds its rail wherever an M9 strap of that rail passes under it,
along the whole 16 um of the strap under the pad. The feed points that
sign-off is given stand along each such strap, a strap width apart from one
edge of the pad to the other, eight points a strap. A strap counts as under
the pad when its centre line is. The M8 and M9 straps are 1.9 um wide,
under the deck's 2 um, every 6.25 um in each net, a divisor of the bump
pitch, so every bump sees its straps in the same place; the offsets, 2.900
um on M8 and 1.850 um on M9, put three straps of each net under every bump
on both layers, and each rail has 1,560 points. The points are written from
the straps in the grid's DEF by ``flow/bump_sources.py`` into
``signoff/mhfe_top.bumps.toml``, which the top's sign-off configuration
includes. The script stops when a pad covers no M9 strap of its rail, or when
a point lies on no M9 wire of its rail.

Up to run 31 the straps were 1.6 um every 12.5 um and the points stood at
the M8 to M9 vias under each pad, two for a VDD bump and one for a VSS bump
on that outline; section 12.3 gives the drop that followed.

12.3 IR drop split
------------------

The drops of the two levels add, so the requirements' 3% is shared as 1.0% in
the partition and 2.0% at the top. At 0.7 V these are 7 mV and 14 mV. The
partition's current of about 35 mA enters its M6 straps at every M7 strap that
crosses it. Its own drop builds over a few microns of M6 and M5 and the
rails. The top carries the block's whole current of about 213 mA from 65 bumps
a rail through M9, M8 and M7, and over the partition row each bump feeds about
5.5 mA at 1.5 W/mm2. The longer path and the summed current take the larger
share. Sign-off's IR check at each level confirms the split with the sources as
planned.

The partition's first check, on run 17's layout, read 1.18% (8.26 mV) on VDD
against its 1.0%, worst at a memory clock buffer at (38.7, 105.0) um. Its M5
straps then stood 5.4 um apart, so a cell could draw its current along up to
2.7 um of the M1 and M2 rails. The M5 pairs now stand 2.7 um apart, which
halves that length, and the M6 straps and supply pins keep their 5.4 um
pitch. On run 21's layout the check read 0.51% (3.59 mV) on VDD and 0.42%
(2.92 mV) on VSS, and on run 30's 0.45%. On run 37's it reads 0.448%
(3.13 mV) on VDD and 0.385% (2.69 mV) on VSS, worst at a receive FIFO
memory.

At the top the drop analysis feeds each of a partition's 23 supply pins of
a net at the pin's middle, so all of a partition's current, 75.2 mW at the
sign-off workload, enters one line of M7 straps over its middle, which
carry it to the nearest M8 strap of its net. With M8 and M9 straps every
12.5 um in each net and a feed point at each M8 to M9 via under a pad, the
top's check read 3.85% on VDD and 4.68% on VSS at the partitions' middles
(run 31). Points along the straps under each pad alone left 3.78% and
4.27% on that layout. With the mesh of section 12.2 the check read 1.68%
on VDD and 1.59% on VSS in run 32, and reads 1.675% (11.7 mV) on VDD and
1.588% (11.1 mV) on VSS in runs 37 and 42, both at a partition's middle,
with each partition at the 75.16 mW of its own run.


13 Hold buffers
===============

The hold-buffer share of a level is the area of the cells that hold repair
inserted over the area of all standard cells, taps left out. The limits are
8% in each partition and 10% at the top. The hold-buffer script counts the
cells on the layout by the names that hold repair gives them, and the cells
that each stage's log reports. The counts of run 46 (and 47) are given in the
following table, with the areas in um2.

=====================  ===========  ===========
Stage                  Partition    Top
=====================  ===========  ===========
``10_cts``             1,341        3,269
``11_groute``          503          2,765
``12_shift``           790          475
``14_eco``             0            387, undone
``15_eco_shift``       5            0
On the layout          2,639        6,509
Area                   163.0        400.7
Share                  **3.35%**    **3.87%**
=====================  ===========  ===========

The routed partition has 4,862.2 um2 of standard cells and the top 10,360.4
um2. The top's functional ECO stage repaired hold and setup on the extracted
wires in one round, which lost setup (-85.9 ps) and was undone, so its 387
cells are not on the layout. Of the hold cells, 2,597 in the partition and
6,469 at the top are the delay cells HB1xp67 to HB4xp67, and 42 and 40 are
BUFx2 and BUFx4. In run 42 the top held 5,983 hold cells, 3.45%, and in run
37 7,355, 4.24%. Repair before routing works to a hold margin of 12 ps, and
repair on the extracted wires to 5 ps. The partition's shift-mode repair
served 251 endpoints that failed by up to 15.5 ps. In run 21 it served 30
endpoints that failed by up to 397 ps, when the shift mode clocked core_clk
400 ps late (section 10.5 gives the present figure). With the taps counted
in the area the shares are 3.30% and 3.72%. The routed partition held 3.55%
in run 21, 3.37% in run 17, with a margin of 8 ps and the shift repair ahead
of global route, and 5.24% in run 15, before the memory clock buffers of
section 10.1. Runs 30 and 32 held 2.60% and 3.60%.

The plan estimated the shares before any layout, from the SRAMs' hold need
of about 50 ps at every corner. A delay cell (HB1xp67, 0.058 um2) adds about
10 ps at the fast corner, so an SRAM input with no early clock would need
about 5 of them. The estimate took one cell for a quarter of the SRAM inputs
(770 in the partition and 2,276 at the top, counted from the macro widths),
one for a tenth of the scan links and one for 2% of the functional register
paths. It came to 1.4% in the partition and 1.3% at the top with a 40 ps
early tap, and 6.0% and 7.6% without the tap. The measured share is higher
mainly in the functional repair, which inserts 1,341 cells after the tree
and 503 after global route in run 37 where the estimate had 346, with a
12 ps margin and the memory taps about 30 ps early instead of 40 ps. The
shift-mode repair adds 790 cells against the estimate's 766 (106 in run
21).


14 Register map and reset values
================================

The registers of both levels, their addresses and reset values are in section
6 of the interface specification. The pause thresholds' reset values are
those derived in section 7.


15 Sizing
=========

15.1 Planned size and its causes
--------------------------------

The requirements estimate the block at about 106,000 placed cells, 22,000 in
each partition and 18,000 in the top's own logic. The architecture raised
the top to 23,300 for the receive buffers and the bus stages, 111,300 in all.
Neither figure has a share for the taps, the layout's buffers or the
inverters that the kit's flip-flop needs. The corrected planned size adds
the costs in the following table to the plan's unit figures, each at the
figure measured on the netlists of the frozen RTL and on the layouts of run
37. The counts are standard cells, with macros and partition
instances left out.

==========================================  =====  =======  =================================
Cost                                        Level  Cells    Measured on
==========================================  =====  =======  =================================
Merge buffer of 8 beats in the arbiter      top    2,064    synthesis, ``u_arbiter.g_merge``
(2,048 flip-flops, 8 clock gates)
Two tag bits a beat in the receive buffers  top    6,272    synthesis, ``u_buffer.g_group``
(4,096 flip-flops, 2,176 clock gates)
Full-beat CRC engines of ``mac_tx`` and     top    4,130    synthesis, ``u_crc`` (1,972 and
``mac_rx``                                                  2,158)
Bus stages beyond the plan's 2,000 cells    top    2,522    synthesis, 4,522 cells
An inverter behind a flip-flop's output     both   22,377   synthesis, 4 x 4,448 + 4,585
Tap cells                                   both   24,635   layouts, 4 x 2,616 + 14,171
Buffers and ties added by the layout        both   44,834   layouts, 4 x 5,532 + 22,706
**Total**                                          106,834
==========================================  =====  =======  =================================

The merge buffer holds the beats of pulled frames until their merge cycle
(section 6.1), and the plan's unit figures left it out. The tag bits mark
each beat of a receive buffer as a frame's last beat and short last beat,
in place of the 64-entry frame-length FIFO that the plan counted in its
7,000 cells (design review, row DR-20). That FIFO's share of the 7,000 was
never stated, so it is left in the corrected figure. Each CRC engine folds a
whole 256-bit beat into the checksum in one cycle.

The bus stages are eight 256-bit stages with 2,305 flip-flops and 2,217
inverters, where the plan counted six stages with their repeaters. Partition
2's frame path and the receive paths of hosts 2 and 3 take stages of their
own, so that each group of paths has one latency (section 9.3). The
stages' repeaters are among the layout's buffers.

The kit's scan flip-flop has an inverted output only, and synthesis keeps
each register in the polarity that the RTL gives it, so a flip-flop that
feeds no logic able to take the inversion is followed by an inverter. The
synthesized partition has 4,448 of them on its 7,653 flip-flops and the top
6,871 on 13,992, counted as inverters whose input is a flip-flop's output.
Those of the bus stages (2,217) and of the CRC engines (69) are counted in
their rows above, which leaves 4,585 at the top. A trial synthesis of the
partition that let registers hold their complement gave 24,239 cells with
5,229 such inverters, so the inverters come with the flip-flop and not with
the polarity rule. The trial was made on the frozen RTL and is not part of
the flow.

Each partition has 2,616 tap cells and the top 14,171, as the kit's tap
rule asks on their rows. The layout adds buffers and ties in the amounts
below (run 37).

=========================  ==========  ==========
Added by the layout        Partition   Top
=========================  ==========  ==========
Hold buffers               2,641       7,355
Repair buffers             978         12,625
Port buffers               611         326
Scan enable trees          533         1,058
Clock tree buffers         346         1,350
Tie cells, lockup latches  563         12
Removed by repair          -132        -12
Removed by the stitch      -8          -8
**Net**                    **5,532**   **22,706**
=========================  ==========  ==========

The partition's repair removed 132 inverters of the netlist, and the top's
12 buffers. At each level the scan stitch removed the 8 buffers through
which synthesis drove the constant ``scan_out`` bits. Runs 30 and 32 added
4,816 cells in the partition and 25,650 at the top.

15.2 Cells by unit and level
----------------------------

The planned, corrected and measured cells of each unit and level are given
in the following table. The corrected figure is the planned one with the
costs of section 15.1 that fall in the unit. The measured units come from
synthesis at the slow corner with ``TX_QUEUES`` at 4 on the RTL frozen at
commit ``bf59ed7``, counted by ``scripts/unit_cells.py`` in
``build/synth/<design>/units.txt`` less the macros. These are the netlists
of run 37, the same as those of runs 30 and 32, and the sign-off command
counts the same 24,251 and 42,294 cells. The partition is synthesized alone
and the top with the partitions as black boxes. The taps and the layout's
cells come from the routed layouts of run 37.

=========  ==========================  =======  =========  ========  =========
Level      Unit                        Planned  Corrected  Measured  Registers
=========  ==========================  =======  =========  ========  =========
mhfe_host  ``dma_engine``              7,000    8,513      8,137     1,896
mhfe_host  ``desc_cache``              2,500    2,768      838       291
mhfe_host  ``tx_frame_fifo``           3,500    4,252      5,008     2,199
mhfe_host  ``rx_fifo``                 2,500    2,833      1,590     748
mhfe_host  ``host_regs``               2,500    3,292      3,893     874
mhfe_host  port registers              4,000    4,790      4,785     1,647
mhfe_host  **synthesized**             22,000   26,448     24,251    7,655
mhfe_host  taps                        none     2,616      2,616
mhfe_host  layout's cells              none     5,532      5,532
mhfe_host  **routed**                  22,000   34,596     32,399
mhfe_top   ``host_arbiter``            2,500    5,448      6,998     3,016
mhfe_top   ``mac_tx``                  4,500    8,130      8,657     1,966
mhfe_top   ``mac_rx``                  3,000    5,913      5,527     1,187
mhfe_top   ``classifier``              2,000    2,125      952       192
mhfe_top   ``rx_buffer`` (x4)          7,000    13,720     12,405    4,580
mhfe_top   ``pause_ctl``               800      908        1,064     219
mhfe_top   ``cfg_regs``                1,500    2,017      2,053     523
mhfe_top   bus stages                  2,000    4,522      4,522     2,305
mhfe_top   reset synchronizers, other  none     90         116       4
mhfe_top   **synthesized**             23,300   42,873     42,294    13,992
mhfe_top   taps                        none     14,171     14,171
mhfe_top   layout's cells              none     22,706     22,706
mhfe_top   **routed**                  23,300   79,750     79,171
Block      **synthesized**             111,300  148,665    139,298   44,612
Block      **routed**                  111,300  218,134    208,767
=========  ==========================  =======  =========  ========  =========

The partition's port registers include the register bus's input registers
and its reset synchronizers. The measured units differ from the corrected
ones where the plan's own estimate was off. The descriptor cache, the
receive FIFO and the classifier came out well below it, and the receive
buffers by about the frame-length FIFO that the tags replaced. The
arbiter's scheduling and pull logic, the host registers and the transmit
FIFO's length store came out above it.

The placed layouts of run 37, before their clock trees, hold 26,793 standard
cells and 2,616 taps in the partition and 54,264 and 14,171 at the top,
186,071 cells in all, as in runs 30 and 32. The figures of 139,198
synthesized and 185,188 placed that this section gave before came from the
netlists of commit ``9461b71`` and the placed runs 3 and 8, and counted
macros and partition instances as cells.

15.3 Against the target
-----------------------

The requirements ask for about 106,000 placed cells, and the target is
missed. The design comes to 139,298 cells synthesized, 186,091 placed and
210,402 routed with taps (run 42), 31%, 76% and 98% above it. The corrected
planned size is 148,665 cells synthesized and 218,134 routed, counted on
the layouts of run 37. Run 41 has the same partition, and its top has 20
cells more at placement, where the raw reset trunks were built, and 1,635
more once routed. ``TX_QUEUES``
is at 4, the lowest value that the requirements allow. Trial syntheses put
the cost of one queue at about 1,350 cells a partition, and the first
synthesis, with 8 queues on earlier RTL, gave 28,609 cells for the partition
and 43,561 for the top, about 158,000 in all (run 00). No function was
removed and no cell was added to reach a figure. The miss is listed in
``signoff/pending`` under the project's key ``unit_cells``.

The locked cell figure of each level, 44,000 for the partition and 36,000 for
the top, is its planned size for the sign-off command. Its size check allows
1.5 times that figure in the synthesized netlist, 66,000 at the partition and
54,000 at the top, so both levels are inside it, the top with 42,294 cells
(design review, rows DR-11 and DR-20).
