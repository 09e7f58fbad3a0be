.. ============================================================================
.. integration.rst  What the chip must provide to the front end
.. ============================================================================

######################################
Opaline-MHFE integration notes
######################################

Opaline-MHFE is the front end of one 200GbE port that four hosts share, and
the chip carries two of them, one for each port. Each block is the top level
``mhfe_top`` with four copies of the hardened partition ``mhfe_host`` in a
row along its south edge, and it sits above its four PCIe controllers and its
PCS. These notes give what the chip must provide and what it may rely on.
The ports and their rules are in the interface specification, and the
hand-off files in the hand-off notes.

The figures below come from run 46 (``runs/README.rst``), in which one
``make signoff`` from a clean checkout of commit ``e4e0345`` built both
levels from synthesis to GDS, ran the sign-off command on each and ran the
project's own checks on the routed layouts. Figures marked run 42 or
earlier are of layouts that run 46 repeats: the partition's up to its
shift ECO stage, and the top's pins, floorplan and scan chains. Each figure names its run, so
that it can be renewed after a rebuild. A figure marked as an estimate rests
on the SRAMs' views, which have a typical corner only, or on the partition's
abstract views.


1 Outlines
==========

Both outlines were fixed at RTL freeze and are set in the floorplan settings
(``flow/host/settings.tcl``, ``flow/top/settings.tcl``). The sign-off
configurations hold each die area to them. The outlines are given in the
following table.

=========  ======================  ===========  ==========  =================
Level      Die (um)                Area (um2)   Routing     Supply pins
=========  ======================  ===========  ==========  =================
mhfe_host  126.360 x 125.550       15,864       M1 to M6    M6 straps
mhfe_top   652.752 x 261.090       170,427      M1 to M7    M9 straps (bumps)
=========  ======================  ===========  ==========  =================

Each level has a core margin of 1.080 um on every side. The top is 2.50 times
as wide as tall. M8 and M9 carry only the top's power. The four partitions
stand in orientation N at the positions in the following table, with
channels of 10.152 um between them.

===========  =========  ==================
Instance     Host       Lower left (um)
===========  =========  ==================
``u_host0``  host 0     (1.296, 1.080)
``u_host1``  host 1     (137.808, 1.080)
``u_host2``  host 2     (274.320, 1.080)
``u_host3``  host 3     (410.832, 1.080)
===========  =========  ==================

East of host 3, the east bay holds the PCS port registers, the MAC and the
classifier with its two memories. The receive buffer memories stand above the
partition row, and the spine with the arbiter runs along the north.


2 Pins
======

2.1 Fields
----------

The pin order is the committed file ``pins/mhfe_top.pins``, which
``pins/make_pins.py`` writes and ``flow/pins.tcl`` places. The fields on the
south edge follow the PCIe controllers and the PCS below the block, host 0
at the west end. The fields as placed in run 42 are given in the following
table, with each span measured along its edge from the die's lower left
corner and the pitch as the span over the gaps between its pins.

==========  =====  =====  ==================  =====  ==========
Field       Edge   Layer  Span (um)           Pins   Pitch (um)
==========  =====  =====  ==================  =====  ==========
host 0      south  M5     3.372 to 125.580    668    0.183
host 1      south  M5     139.884 to 262.092  668    0.183
host 2      south  M5     276.396 to 398.604  668    0.183
host 3      south  M5     412.908 to 535.116  668    0.183
PCS         south  M5     540.108 to 650.892  531    0.209
register    west   M4     110.700 to 231.276  87     1.402
test        north  M5     263.100 to 342.156  84     0.952
==========  =====  =====  ==================  =====  ==========

Each pin is a rectangle of the layer's width, 0.300 um deep from the die
edge. Each pin of a host field stands at the x of the partition pin that it
feeds, so the wire between them runs straight north over the 1.080 um
between the die edge and the partition.

2.2 Order within a field
------------------------

Within each field the pins run west to east on the south and north edges and
south to north on the west edge. A bus runs from bit 0 upwards. The order of
the groups is given in the following table.

==========  ===================================================================
Field       Groups in order
==========  ===================================================================
host N      ``hostN_db_`` (valid, ready, queue, index), ``hostN_done_``
            (valid, ready, queue, index, status), ``hostN_req_`` (valid,
            ready, addr, len, tag), ``hostN_cpl_`` (valid, ready, first, last,
            bytes, tag, data), ``hostN_rx_`` (data, bytes, first, last, valid,
            ready), ``rst_hostN_n``
PCS         ``pcs_tx_`` (valid, first, last, bytes, data), ``pcs_rx_`` (data,
            bytes, valid, first, last, error)
register    ``cfg_req_`` (valid, ready, write, addr, wdata), ``cfg_ack_``
            (valid, error, rdata), ``rst_mgmt_n``
test        ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``rst_core_n``,
            ``scan_out[39:0]``
==========  ===================================================================

Each clock pin stands in the middle of its field. ``host_clkN`` lies
between ``hostN_cpl_data[188]`` and ``[189]``, ``mgmt_clk`` between
``cfg_req_wdata[23]`` and ``[24]``, and ``core_clk`` between
``scan_in[38]`` and ``scan_in[39]``. In run 42 they stand at the positions in
the following table.

=============  =====  =====  ==============
Pin            Edge   Layer  Position (um)
=============  =====  =====  ==============
``host_clk0``  south  M5     x = 64.380
``host_clk1``  south  M5     x = 200.892
``host_clk2``  south  M5     x = 337.404
``host_clk3``  south  M5     x = 473.916
``mgmt_clk``   west   M4     y = 170.988
``core_clk``   north  M5     x = 302.124
=============  =====  =====  ==============

The partition's pins are given in ``pins/mhfe_host.pins``. Its host field
lies on the south edge and its core field (register bus, frame and credit
ports, ``rst_core_n`` and the scan pins) on the north edge, both on M5 from
x = 2.076 to 124.284 um, with ``host_clk`` and ``core_clk`` at x = 63.084 um.


3 Clocks
========

3.1 Clock pins
--------------

The chip provides the clocks in the following table. They are asynchronous to
each other, and the block assumes no phase or frequency relation between
them. The uncertainty is the constraints' setup and hold figure.

=============  =========  =================================  ==============
Clock          Frequency  Source                             Uncertainty
=============  =========  =================================  ==============
``core_clk``   1.125 GHz  Core PLL, also the PCS clock       25 / 10 ps
``host_clkN``  1.0 GHz    Host N's PCIe Gen5 x8 controller   30 / 10 ps
``mgmt_clk``   250 MHz    Management clock                   100 / 10 ps
test clock     100 MHz    The tester, on all six clock pins  100 / 10 ps
=============  =========  =================================  ==============

The PCS ports are synchronous to ``core_clk``, the host ports to their
``host_clkN`` and the register port to ``mgmt_clk``. In the shift mode the
constraints give each clock pin a copy of the test clock of its own
(``test_clk`` on ``core_clk``, ``test_clk_hostN`` and ``test_clk_mgmt``).

3.2 Insertion delay
-------------------

Each clock pin drives a tree of its own. ``core_clk`` reaches the top's
sinks and each partition's ``core_clk`` pin, and each ``host_clkN`` runs
straight from its pin into partition N, whose tree it drives. The clock tree
check measured the insertion delay and skew over every sink across the
hierarchy, the partitions' registers and memory clock pins included, on the
extracted layout of run 46 at every corner in both modes. The figures are
given in the following table. In the shift mode each pin carries its copy of
the test clock through the same tree, and the check read the same figures
as in the functional mode.

=============  ===========  ======  =========  ========  ===============
Clock pin      Mode         Corner  Insertion  Skew      Specification
=============  ===========  ======  =========  ========  ===============
``core_clk``   func, shift  SS      382.2 ps   87.1 ps   600 ps, 100 ps
``core_clk``   func, shift  TT      284.6 ps   65.8 ps
``core_clk``   func, shift  FF      232.5 ps   56.9 ps
``host_clkN``  func, shift  SS      216.8 ps   68.8 ps   350 ps, 80 ps
``host_clkN``  func, shift  TT      167.8 ps   53.8 ps
``host_clkN``  func, shift  FF      142.7 ps   46.7 ps
``mgmt_clk``   func, shift  SS      129.9 ps   3.8 ps    none
``mgmt_clk``   func, shift  TT      97.8 ps    4.6 ps
``mgmt_clk``   func, shift  FF      80.8 ps    5.1 ps
=============  ===========  ======  =========  ========  ===============

``core_clk`` and the host clocks have their largest figures at SS.
``core_clk``'s skew there runs from a memory clock pin of partition 0
(295.1 ps) to a transmit FIFO register of partition 1 (382.2 ps, run 46). The four host clocks read
within 0.1 ps of each other, since the four partitions are one layout, and
the table gives the largest. Inside the partition, its own ``core_clk`` tree
gives 158.2 ps of insertion and 60.2 ps of skew at SS (run 46), and the top
clocks each partition's ``core_clk`` pin early by the partition's latency
from its timing view. On the extracted wires the pins stood between 2.7 ps
early and 28.9 ps late against their targets before the ECO stage's tap
retune (run 46).

The port budgets of section 4 count from the mean clock arrival at the
level's port registers. The sign-off command read it at each corner and mode
as given in the following table, in ps. The host clocks' figures are the
partition's, whose registers are the only ones that ``host_clkN`` reaches.
They count from the partition's pin, and the top's wire to it adds about
0.4 ps (216.8 against 216.4 ps of insertion at SS, run 46).

=============  =====  ===============================  =====  =====  =====  ===
Clock pin      Mode   Registers                        SS     TT     FF     Run
=============  =====  ===============================  =====  =====  =====  ===
``core_clk``   func   top's port registers             322.9  239.1  192.8  45
``core_clk``   shift  top's port registers             322.9  239.1  192.8  45
``host_clkN``  func   partition's host port registers  173.2  128.5  105.0  41
``host_clkN``  shift  partition's host port registers  173.2  128.5  105.0  41
``mgmt_clk``   func   register port's registers        117.0  87.9   72.7   45
``mgmt_clk``   shift  register port's registers        117.0  87.9   72.7   45
=============  =====  ===============================  =====  =====  =====  ===


4 Port budgets
==============

Each port budget is the time that the chip takes outside the block, counted
from the mean clock arrival at the block's port registers (section 3.2). The
constraints are ``constraints/mhfe_top.func.sdc`` and
``constraints/mhfe_top.shift.sdc``, and the sign-off configurations hold the
functional budgets to the specification's. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 6 fF. The functional mode's
budgets are given in the following table.

============================  ==========  ==========  ==================
Ports                         Clock       Input, max  Output, max
============================  ==========  ==========  ==================
``hostN_*``                   host_clkN   400 ps      400 ps
``pcs_tx_*``, ``pcs_rx_*``    core_clk    355 ps      355 ps
``cfg_*``                     mgmt_clk    2.0 ns      2.0 ns
``scan_in``, ``scan_out``     core_clk    held at 0   not timed
============================  ==========  ==========  ==================

The minimum input and output delay is 0 on every timed port. A host port's
budget counts from partition N's host port registers, because the port runs
straight to the partition. ``scan_en`` and ``test_mode`` are 0 by case
analysis. A reset pin reaches only the clear pins of its synchronizers,
which are asynchronous to every clock, so its path to them is bounded to
700 ps and its hold is not timed.

In the shift mode every port has 2.0 ns, a fifth of the 10 ns test period,
as input and output delay, with a minimum of 0. The reset pins are plain
inputs there, because ``test_mode`` bypasses the synchronizers. The clock
that each group counts from is given in the following table.

===================================================  ==================
Ports                                                Clock
===================================================  ==================
``rst_core_n``, ``pcs_*``, ``scan_in[7:0]``,         ``test_clk``
``scan_out[7:0]``
``scan_in[8N+9:8N+8]``, ``scan_out[8N+8]``           ``test_clk``
``hostN_*``, ``rst_hostN_n``,                        ``test_clk_hostN``
``scan_in[8N+15:8N+10]``, ``scan_out[8N+15:8N+9]``
``cfg_*``, ``rst_mgmt_n``                            ``test_clk_mgmt``
===================================================  ==================

``scan_en`` and ``test_mode`` are 1 by case analysis in this mode. Scan
ports 8N+8 and 8N+9 count from ``test_clk`` because partition N's first
chain runs on its ``core_clk`` and its second starts there (section 11).


5 Resets
========

Each domain has its own active-low reset, asynchronous at the pin. The
minimum lengths are given in the following table, in cycles of a running
clock.

=================  ==============================  ==============================
Reset              Minimum length                  Alone it
=================  ==============================  ==============================
``rst_core_n``     32 ns (32 ``host_clk`` cycles)  Resets the top and the core
                                                   sides of the partitions and
                                                   restarts every FIFO
``rst_hostN_n``    32 ``host_clkN`` cycles         Resets partition N's host side
``rst_mgmt_n``     8 ``mgmt_clk`` cycles (32 ns)   Aborts a register access
=================  ==============================  ==============================

The resets may be asserted in any combination and released in any order.
Each clock must run while its reset is low. A host whose clock has stopped,
for example because its server is off, holds ``rst_hostN_n`` low until the
clock has run for 32 cycles. While one host is in reset or its clock has
stopped, the other hosts, the MAC and the register port go on working, and
register accesses to that host are answered with an error. In scan shift
``test_mode`` is 1 and each reset pin drives its domain's reset directly.

A host whose clock has not run since power-up, with its reset pin low, keeps
both FIFOs of its partition flushing after ``rst_core_n``. The arbiter sees
that host as flushing, no frame of it is reported or pulled, no credit is
returned, and register accesses to it are answered with an error only.
Frames classified to that host wait in its receive buffer, and its pause
state follows their occupancy. Once its clock starts and ``rst_hostN_n``
has been low for 32 cycles of it, the flush ends when both sides are out of
reset and the host works as after a host reset (interface specification,
section 7.1). This holds only for partitions with the stopped-host ECO, the
partitions of releases 1.1 and 1.2. The release 1.0 partition can end its start-up
flush on the power-up values of the host side's handshake registers, so
``tx_frame_flush`` and ``rx_credit_flush`` fall while the host is still in
reset. The partition case is proved by ``make proof-stopped-host`` on the
patched RTL, which ``make eco-rtl`` builds in ``build/eco/rtl``, and the
testbench runs on that RTL with ``make eco-bench``.

The resets may be released in any order at power-up. A host's reset may rise
before ``core_clk`` runs, as it does when the host's server and PCIe
controller come up before the core PLL locks. A core reset alone while a
host runs starts no register access either. This holds for partitions with
the reset-order ECO, the partition of release 1.2, which ``make eco-rtl``
builds in ``build/eco_reset/rtl`` after the stopped-host ECO
(interface specification, section 7.1). In releases 1.0 and 1.1, a host side
that leaves reset before the core has been reset can take the power-up value
of the core side's request toggle as a register request. It can then carry
out a write with the power-up address and data, which no software asked for
(design review, row DR-61). A system that keeps a release 1.0 or 1.1
partition must hold each ``rst_hostN_n`` low until ``core_clk`` runs and
``rst_core_n`` has been low for its minimum length.

After a host reset, management software reads ``HOST_ID`` of that
partition until the read is acknowledged without an error, and only then
writes to it. Right after a host leaves reset at power-up, the
synchronizers of its reset and of its answer toggle can resolve one edge
apart; a first access can then be acknowledged with an error and still be
carried out (design review, row DR-63). With reads first, only a read is
carried out that way.

While ``rst_hostN_n`` is low, the PCIe controller of host N must discard host
N's outstanding reads and the completions it holds for them, and it must have
done so when the reset rises. The 32 cycles of the minimum length give it the
time. A completion kept across the reset would be taken as the answer to a
new read, because the block forgets its reads at the reset.

When ``rst_core_n`` falls while a frame is leaving on ``pcs_tx_``, the frame
ends without its last beat. From the edge at which the reset takes effect
``pcs_tx_valid``, ``pcs_tx_first``, ``pcs_tx_last`` and ``pcs_tx_bytes`` are
0, no FCS follows, and the next beat after the reset is the first beat of a
new frame. The PCS must end the cut frame towards the line as a frame in
error (interface specification, section 7.3). A frame that was being
delivered on ``hostN_rx_`` ends in the same way (section 8).


6 PCIe controller
=================

Each host's controller must meet the rules below, besides the reset rule of
section 5.

* Completions return in request order, and all beats of one completion come
  together, first to last.
* A completion's data starts in byte lane 0 of its first beat whatever the
  address, and its beats carry exactly the requested bytes, 32 in every beat
  but the last.
* The controller returns each request's tag with its completion.
* The controller takes a received frame on ``hostN_rx_`` with cycles without
  a beat between its beats, because the block passes received words on to
  the host as they arrive.
* The controller drives ``host_clkN`` and keeps it running while host N's
  link is up.


7 PCS and link
==============

``pcs_tx_`` has no ready. The block paces it to the 200GbE line rate by a
credit charged for each beat, and the PCS may rely on a bound on how far the
port runs ahead of the line. Taken as the backlog of an ideal line behind the
port, it is at most 84 bytes (interface specification, section 4.6), and a
PCS that buffers 84 bytes beyond its line rate does not overflow. The
testbench checks the bound at every beat, and its workload run reaches
exactly 84 bytes. Frames leave with their FCS, padded to at least 64 bytes
on the wire. A frame whose host's transmit FIFO flushed after the frame had
started leaves at its full length with an inverted FCS, and a frame cut by
``rst_core_n`` ends without its last beat (section 5).

``pcs_rx_`` has no ready either. The PCS delivers frames with their FCS, at
most one beat a cycle, and marks a beat that had a PCS error with
``pcs_rx_error``.

The receive buffers' pause headroom assumes the link in the following table.
A longer cable, a slower PCS or a partner that reacts later needs lower XOFF
thresholds than the reset values (plan, section 7.2).

====================================  ========================================
Item                                  Assumed
====================================  ========================================
Cable                                 At most 10 m, 100 ns there and back
PCS and PMA latency                   200 ns in total over both ends and both
                                      directions
Link partner                          Stops after the frame it is sending once
                                      it has received a pause frame
====================================  ========================================


8 Software and host driver
==========================

The block relies on the following rules of the software that drives it.

* A driver writes descriptors to host memory before it rings the doorbell
  that covers them, and it never moves a producer index backwards.
* A queue's base and ring size are written while the queue is disabled.
  RING_LOG2 is 4 to 15, and a smaller value acts as 4.
* The host's receive path drops a frame that a first beat interrupts. After
  ``rst_core_n`` a frame that was being delivered ends without a last beat.
* The management software writes all 512 classifier entries after power-up
  before it relies on classification, because no reset clears the table.
* The XON thresholds stay below the XOFF thresholds, REFRESH_CYCLES is at
  least 128, and REFRESH_CYCLES + 104 stays below 2.88 x PAUSE_QUANTA.
* The management side waits for each register acknowledge, which comes
  within 32 ``mgmt_clk`` cycles, before it sends the next request. It holds
  a request until it is taken, because ``cfg_req_ready`` is 1 in at most
  every other cycle.


9 Power
=======

9.1 Power of each level
-----------------------

The power of each level is the sign-off command's figure on the testbench's
workload, 64-byte frames at line rate in both directions, at the typical
corner in the functional mode. The figures are estimates, because the
memories' power is only what their typical views and the specification's
macro figures state, and the top counts each partition through its abstract.
They are given in the following table.

============================  ==========  ==========  ======
Level                         Total       Memories    Run
============================  ==========  ==========  ======
``mhfe_host``, each           75.16 mW    62.15 mW    42
``mhfe_top``, own logic       95.10 mW    66.79 mW    42
**Block**                     **396 mW**              42
============================  ==========  ==========  ======

The block's total is the sign-off command's figure for the top, which counts
each partition at the 75.16 mW of its own run, and it is the power that the
top's IR drop was computed with. The top's own row is that total less the
four partitions.
The activity comes from a run without cell delays, so glitch power is left
out.

9.2 Bumps
---------

The chip feeds the block through bumps over its M9 straps. The bump plan is
given in the following table. It is written into the feed points of the
top's sign-off configuration by ``flow/bump_sources.py``.

=====================================  =======================================
Item                                   Value
=====================================  =======================================
Pad                                    16 um square
Pitch of each rail                     50 um in both directions
Rails along a row                      VDD and VSS alternate every 25 um
Array                                  26 columns and 5 rows, centred on the
                                       die, 65 bumps a rail
First VDD bump centre                  (13.876, 30.545) um
First VSS bump centre                  (38.876, 30.545) um
M9 straps under each pad               3 of its rail, 1.9 um wide, every
                                       6.25 um in each net
Feed points                            8 along each strap under a pad, 1,560
                                       a rail
=====================================  =======================================

The rows stand at y = 30.545 um and every 50 um above, and the columns at
x = 13.876 um and every 25 um to the east. A pad must feed its rail along
the whole of each strap that passes under it, because the drop figures
below assume it. The partition's supply pins are its M6 straps, 0.288 um
wide every 5.4 um in each net, 23 a net, which the top's M7 straps cross.

9.3 Static IR drop
------------------

The drops of the two levels add, and the specification shares its 3% as
1.0% in the partition and 2.0% at the top. The worst static drop of each
level at the workload's power is given in the following table. The figures
are estimates, as their power is (section 9.1).

============================  ======  =================  =================  ======
Level                         Share   VDD                VSS                Run
============================  ======  =================  =================  ======
``mhfe_host``                 1.0%    0.448% (3.13 mV)   0.385% (2.69 mV)   42
``mhfe_top``, to the          2.0%    1.675% (11.73 mV)  1.588% (11.12 mV)  42
partition pins
**Sum**                       3.0%    **2.123%**         **1.973%**
============================  ======  =================  =================  ======

The sum adds each level's worst point, although the two lie in different
places. The partition's is at a receive FIFO memory, and the top's at a
partition's middle, where the top's analysis feeds each partition's current
into its supply pins. The drop of the chip's own grid above the bumps is not
in the budget.


10 Memories
===========

The block holds 46 SRAM macros of the kit, 9 in each partition and 10 at the
top. The kit has no layout for them, so the GDS of each level holds each one
as an empty cell named like the macro, placed as the layout places it.
Integration must put the memory layouts in place of these cells before the
chip's DRC and LVS. Their timing and power views have a typical corner only,
and every figure that rests on them is an estimate. The memories are given in
the following table, with their instances in the routed layouts.

==================  ===============  =====  ================  ==========================================
Macro               Level            Count  Size (um)         Instances
==================  ===============  =====  ================  ==========================================
fakeram_256x128     mhfe_host        1      16.72 x 84.0      ``u_dma.u_desc_cache.u_memory.u_macro``
fakeregfile_128x64  mhfe_host        4      8.36 x 33.6       ``u_tx_fifo.g_bank[0:3].u_sram.u_macro``
fakeregfile_64x64   mhfe_host        4      8.36 x 28.0       ``u_rx_fifo.g_bank[0:3].u_sram.u_macro``
fakeram7_256x256    mhfe_top         8      33.25 x 84.0      ``g_rx_buffer[0:3].u_buffer.g_bank[0:1]``
                                                              ``.u_sram.u_macro``
fakeram_256x64      mhfe_top         2      16.72 x 42.0      ``u_classifier.g_way[0:1].u_sram.u_macro``
==================  ===============  =====  ================  ==========================================

Every macro stands in orientation N or FN with its M4 pin edge facing the
logic that uses it. In the partition the descriptor cache's memory stands
against the west edge, and the eight register files form a row at
y = 71.040 um. At the top the receive buffer memories stand in pairs over
each partition at y = 132.864 um, and the classifier's two memories at the
east edge.


11 Test
=======

The block has 40 scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, bits 7:0 are the top's own chains and bits 8N+15:8N+8
partition N's. The chains as stitched in run 42 are given in the
following table by their bits of ``scan_in`` and ``scan_out``.

=================  ===========  ==============  ====================================
Bits               Level        Flip-flops      Clocks
=================  ===========  ==============  ====================================
6:0                top          1,748 each      ``core_clk``
7                  top          1,749           ``core_clk``, then ``mgmt_clk``
                                                through a lockup latch
8N+8               partition N  951             ``core_clk``
8N+9               partition N  952             ``core_clk``, then ``host_clkN``
                                                through a lockup latch
8N+15 to 8N+10     partition N  951 or 952      ``host_clkN``
**40 chains**                   **44,433**      **5 lockup latches**
=================  ===========  ==============  ====================================

In scan shift the tester drives all six clock pins at 100 MHz, with
``scan_en`` and ``test_mode`` at 1. The longest chain takes 1,749 shift
cycles, about 17.5 us. ``scan_en`` selects the scan input of every scan
flip-flop and opens every clock gate through its test enable, and it is
buffered inside the block (1,058 buffers at the top and 533 in each
partition, run 42). ``test_mode`` makes each reset pin drive its
domain's reset directly, past the synchronizers. The reset synchronizers and
the first stages of the other synchronizers stay out of the chains. In functional operation both are held at 0.
The constraints time the functional and the shift mode only. The scan shift
simulation of run 42, with the partitions, shifts through all 40 chains and
compares 96,127 bits with none wrong.


12 Hand-off views
=================

Each level is handed over as GDS, LEF, Liberty, netlist, SPEF and the
constraints of both modes, ``func`` and ``shift``, together with the pin order
and the reports of hold-buffer area and crossing skew. The Liberty views come
for both modes at SS, TT and FF: the chip times its scan shift with the
shift views (``<design>_shift_<corner>.lib``), which hold the setup and hold
checks at every scan input and take the reset pins as plain inputs, and its
functional mode with the others, which have no check at a scan input.
``make handoff`` builds them, as the hand-off notes describe.
