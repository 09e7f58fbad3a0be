.. ============================================================================
.. 10_routed_partition.rst  Routed partition against its targets
.. ============================================================================

=================================
Routed partition (runs 15 and 17)
=================================

1 Runs
======

Run 15 carried the partition from placement to an extracted layout for the
first time, with the changes of records 04 to 07. Run 17 added the memory
clock buffers of record 08 and the handshake bound of record 09, and is the
partition's present layout. Both go through the stages below, each of which
writes its own database.

==========  ================================================================
Stage       Work
==========  ================================================================
10_cts      Clock trees, memory clock taps, constraints read again, repair
            of slew and setup, hold repair at SS, TT and FF (functional)
11_shift    Hold repair in the shift mode
12_groute   Global route, repair on its parasitics, global route again
13_route    Detailed route, fill
final       Extraction, SPEF of each corner, netlist, timing at each corner
==========  ================================================================

2 Timing
========

The timing of the extracted layouts in the functional mode is given below.
Setup is judged at SS and hold at every corner.

==========  ==============  ==============
Check       Run 15 (ps)     Run 17 (ps)
==========  ==============  ==============
SS setup    +31.7           +49.2
SS hold     +23.6           +24.5
TT setup    +115.4          +120.6
TT hold     +12.1           +13.7
FF setup    +152.8          +152.2
FF hold     +3.3            +4.2
==========  ==============  ==============

The worst paths of run 17 are a core-side input and a register bus input::

    setup SS  rx_frame_data[61] to u_rx_fifo.beat_data[61]       +49.2 ps
    hold  FF  reg_req_addr[10] to bus_req_addr[10]               +4.2 ps

The slowest host_clk path is in the DMA engine, from
``u_dma.turn_deficit[0]`` to ``u_dma.cached_count[6]``, at +78.7 ps.

3 Targets
=========

The figures of the partition's other targets on the two layouts are given
below. Each comes from the project's own check on the routed layout
(``final.def``, or ``13_route.def`` of run 15, which holds the same cells).

====================================  ==============  ==============  ===========
Figure                                Run 15          Run 17          Target
====================================  ==============  ==============  ===========
Router violations                     0               0               0
Global route overflow (tracks)        not kept        14              none
Utilization, tree and hold cells      55.3%           54.6%           53%
Hold-buffer share                     5.24%           3.37%           under 8%
SLVT cells                            2.92%           4.42%           35% at most
core_clk insertion / skew (ps)        not kept        215.2 / 27.5    section 4
host_clk insertion / skew (ps)        not kept        231.5 / 29.3    350 / 80
host_clk register skew (ps)           130.3           22.1            80
Worst handshake bus skew (ps)         343.6           65.9            150
Scan chains of 951 or 952 flops       8               8               8
====================================  ==============  ==============  ===========

Utilization counts the standard cells with their taps and the macros
against the core. The placed cells of run 17 take 52.8%, and the tree, the
memory clock buffers and the hold cells bring that to 54.6%. Run 17 holds
29,246 standard cells, 2,336 of them hold cells of 162.7 um2, and 1,294
SLVT cells. The router's wire is 227,308 um with 286,714 vias, and the
tightest area of the last global route stood at 103% of what detailed
routing can fill, on 0.1% of the die.

The scan and four-state simulations pass on run 17's netlist (``final.v``).
The scan shifts through all 8 chains with the one lockup latch of chain 1,
and no control output is unknown after the minimum resets, in the RTL and in
the netlist.

4 Not checked
=============

The core_clk insertion and skew targets, 600 ps and 100 ps to every sink,
apply across the hierarchy and are judged by the top's flat timing, which
has not run on a routed top. The kit has one set of extraction rules, so
the TT and FF parasitics are copies of the SS extraction. The final stage
times the functional mode only. Shift-mode timing on the extracted layout
and sign-off's own run on this layout are not part of this record.
