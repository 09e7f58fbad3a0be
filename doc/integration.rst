.. ============================================================================
.. integration.rst  What the chip must provide to the front end
.. ============================================================================

######################################
Opaline-MHFE integration notes
######################################

Opaline-MHFE is the front end of one 200GbE port that four hosts share, and
the chip carries two of them, one for each port. Each block sits above its
four PCIe controllers and its PCS, which are placed below its south edge.
This note gives what the chip must provide and what it may rely on. The ports
and their rules are in the interface specification.


1 Placement and pins
====================

The block is a rectangle about 2.5 times as wide as tall, with its outline
fixed at RTL freeze. Its pins are placed from the committed pin order in
``pins/mhfe_top.pins``, which ``pins/make_pins.py`` generates. The fields are
placed on the edges given in the following table.

========  ==============================  =====================================
Edge      Field, west to east or south    Content
          to north
========  ==============================  =====================================
South     host 0, host 1, host 2, host 3  Each host's ``hostN_`` ports, with
                                          ``host_clkN`` in the middle of its
                                          field and ``rst_hostN_n`` at its east
                                          end
South     PCS, east of host 3             ``pcs_tx_`` and ``pcs_rx_``
West      register port                   ``cfg_`` ports, ``mgmt_clk``,
                                          ``rst_mgmt_n``
North     test                            ``scan_in``, ``scan_out``,
                                          ``scan_en``, ``test_mode``,
                                          ``core_clk`` at the middle,
                                          ``rst_core_n``
========  ==============================  =====================================

The host fields are in the order of the PCIe controllers below them, so each
controller connects straight up to its field. The block routes on M1 to M7,
and M8 and M9 carry its power.


2 Clocks
========

The chip provides the clocks in the following table. They are asynchronous to
each other, and the block assumes no phase or frequency relation between them.

=====================  =========  =============================================
Clock                  Frequency  Source
=====================  =========  =============================================
``core_clk``           1.125 GHz  Core PLL, also the PCS clock
``host_clkN``          1.0 GHz    Host N's PCIe Gen5 x8 controller
``mgmt_clk``           250 MHz    Management clock
test clock             100 MHz    The tester, on all six inputs in scan shift
=====================  =========  =============================================

The PCS ports are synchronous to ``core_clk`` and the host ports to their
``host_clkN``. The port budgets count from the mean clock arrival at the
block's port registers. They are 400 ps outside the block for the host ports,
355 ps for the PCS ports and 2.0 ns for the register port, with a BUFx4
driver and a 6 fF load at each pin.


3 Resets
========

Each domain has its own active-low reset, asynchronous at the pin. The minimum
lengths are given in the following table, in cycles of a running clock.

=================  =============================  ============================
Reset              Minimum length                 Note
=================  =============================  ============================
``rst_core_n``     32 ns                          Also restarts every FIFO
``rst_hostN_n``    32 ``host_clkN`` cycles        Covers the controller's
                                                  discard of section 4
``rst_mgmt_n``     8 ``mgmt_clk`` cycles (32 ns)  Aborts a register access
=================  =============================  ============================

The resets may be asserted in any combination and released in any order. Each
clock must run while its reset is low. A host whose clock has stopped, for
example because its server is off, holds ``rst_hostN_n`` low until the clock
has run for 32 cycles. While one host is in reset or its clock has stopped,
the other hosts, the MAC and the register port go on working, and register
accesses to that host are answered with an error. In scan shift
``test_mode`` is 1 and each reset pin drives its domain's reset directly.


4 PCIe controller
=================

Each host's controller must meet the rules below, which the block relies on.

* Completions return in request order, and all beats of one completion come
  together, first to last.
* A completion's data starts in byte lane 0 of its first beat whatever the
  address, and its beats carry exactly the requested bytes, 32 in every beat
  but the last.
* The controller returns each request's tag with its completion.
* The controller takes a received frame on ``hostN_rx_`` with cycles without
  a beat between its beats, because the block passes received words on to
  the host as they arrive.
* While ``rst_hostN_n`` is low, the controller discards host N's outstanding
  reads and the completions it holds for them, and it has done so when the
  reset rises. A completion kept across the reset would be taken as the
  answer to a new read, because the block forgets its reads at the reset.
* The controller drives ``host_clkN`` and keeps it running while host N's
  link is up.


5 PCS and link
==============

``pcs_tx_`` has no ready. The block paces it to the 200GbE line rate by a
credit charged for each beat, and the PCS may rely on a bound on how far the
port runs ahead of the line. Taken as the backlog of an ideal line behind the
port, that is at most 84 bytes (interface specification, section 4.6). A PCS
that buffers 84 bytes beyond its line rate does not overflow. Frames leave with
their FCS, padded to at least 64 bytes on the wire, and a frame that the block
could not complete leaves at its full length with an inverted FCS.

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


6 Software and host driver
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


7 Test
======

The block has 40 scan chains, brought out as ``scan_in[39:0]`` and
``scan_out[39:0]``, with ``scan_en`` and ``test_mode``. Bits 7:0 are the top's
chains and bits 8N+15:8N+8 partition N's. In scan shift the tester drives all
six clock inputs at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The
longest chain holds 1,732 flip-flops in the placed top. In functional
operation ``scan_en`` and ``test_mode`` are held at 0.


8 Power
=======

The block's power is estimated at about 149 mW with 64-byte frames at line
rate in both directions, of which 85 mW is the SRAM macros (plan, section 12).
The chip feeds it through bumps on a 50 um grid for each rail, the two rails
offset by 25 um, each bump a 16 um pad over the block's M9 straps. The block's
static IR drop budget is 3% from the bumps to its cells, shared as 2.0% at the
top and 1.0% in the partitions. The chip's own drop above the bumps is not in
that budget.


9 Hand-off views
================

Each level is handed over as GDS, LEF, Liberty, netlist, SPEF and the
constraints of both modes, ``func`` and ``shift``, together with the pin order
and the reports of hold-buffer area and crossing skew.
