.. ============================================================================
.. 02_top_core_paths.rst  Counter, tag and hash paths of the top
.. ============================================================================

==============================================
Counter, tag and hash paths (runs 3 and 4)
==============================================

1 Failing paths
===============

Run 3 was the first placement with the scan paths out of the functional
constraints and with ``TX_QUEUES`` at 4. The top missed core_clk by 47 ps on
9 endpoints, in three places.

=========  ====================================  =====  =========
Group      From unit to unit                     Paths  Worst (ps)
=========  ====================================  =====  =========
core_clk   g_rx_buffer[2] to u_pause_ctl         1      -47.3
core_clk   g_rx_buffer[0] to u_pause_ctl         1      -37.9
core_clk   g_rx_buffer[1] to g_rx_buffer[1]      2      -18.7
core_clk   u_mac_rx to u_classifier              3      -18.1
core_clk   g_rx_buffer[2] to g_rx_buffer[2]      1      -2.8
core_clk   g_rx_buffer[3] to u_pause_ctl         1      -1.1
=========  ====================================  =====  =========

The partition met both clocks (core_clk +131.1 ps, host_clk +39.2 ps).

2 Diagnosis
===========

Occupancy counters. A buffer's event flop drove about 230 ps of repeated wire
to ``pause_ctl``, whose update then added the write, the read and the
discarded length to the count with a ripple of eight full adders before the
compare::

    g_rx_buffer[2].u_buffer.rxbuf_read$_SDFF_PP0_/QN     92.0
    u_pause_ctl._1262_/CON (FAx1) ... _1528_/SN          572.1
    u_pause_ctl.pause_xoff[2]$_SDFF_PP0_/D               868.6   -47.3

Beat tags. The head beat's tag came through the 512-way multiplexer of the
tag flops and then the read decision in one cycle (842.9 ps at the tag
register).

Lookup key. The VLAN tag compare on the EtherType bytes selected the VLAN
bits of the key ahead of both hash trees, so the compare and the CRC-8 tree
ran in series (848.7 ps at ``key_index``).

The reset fan-out, the register read multiplexer and the classifier's mask to
the west stage, which failed in run 1, now passed with 94 ps, 34 ps and
414 ps.

3 Change
========

``pause_ctl`` registers each host's events on arrival, folded into the signed
change of its beat and frame counts, so the long wire has a cycle of its own
and the counter cycle keeps one addition and the compares. The count takes a
beat one cycle later, 7 cycles after it was on ``pcs_rx_``, within the 12 of
the headroom budget (plan, section 7.2). The bench's pause run measured 18
cycles from the crossing frame's last receive beat to the first pause beat,
17 before, against its bound of 21.

``rx_buffer`` reads the tags of the head beat and of the one after it a cycle
ahead, one from the even entries and one from the odd, so the multiplexer has
a cycle to itself and the read decision starts from a flop. The reader reaches
a beat at least a cycle after its frame's commit, so the tags read ahead are
always the written ones.

The classifier hashes the destination and the VLAN parts of the key apart,
since both hashes are linear, and the tag compare only selects the VLAN part.

4 Result
========

The bench passed all 11 runs. The figures before and after, both at SS on the
placed top, are these.

========================================  =========  =========
Figure                                    Run 3      Run 4
========================================  =========  =========
core_clk WNS (ps)                         -47.3      +3.0
core_clk TNS (ps)                         -170.6     0.0
Buffers to ``pause_ctl``, worst (ps)      -47.3      +45.7
Inside ``pause_ctl`` (ps)                 +22.4      +8.5
Buffer tags, worst (ps)                   -18.7      +25.0
``mac_rx`` to classifier (ps)             -18.1      +31.9
Register read multiplexer (ps)            +33.8      +3.0
Cell area (um2)                           9,955.6    10,016.9
========================================  =========  =========

The two tightest paths of run 4 are the register read multiplexer and the
counter update. The second starts at the new change register, which the
placer left beside host 0's buffer, 320 ps of wire from the adder, because
``pause_ctl`` is held to no box and spread into the channel between
partitions 2 and 3.
