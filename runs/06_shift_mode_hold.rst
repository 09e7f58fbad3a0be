.. ============================================================================
.. 06_shift_mode_hold.rst  Hold repair in the scan shift mode
.. ============================================================================

===========================================
Hold repair in the shift mode (runs 11, 12)
===========================================

1 Failure
=========

In the shift mode the tester clocks both of the partition's clock pins.
host_clk comes straight up from its south pin, while core_clk reaches the
partition through the top's tree, so the shift constraints give core_clk a
source latency. Run 11 took that latency as 600 ps, the whole of the top's
insertion target. Every path from a host_clk register to a core_clk
register, the crossings' synchronizers included, then had to be held back
by about 600 ps less the difference of the two partition trees.

The repair could use plain buffers only. The hold cells HB1xp67 to HB4xp67
match the general ``*xp*`` pattern of the cells that repair must not add, so
they were barred with the weak cells that the pattern is meant for. The
shift repair of run 11 added 2,521 buffers, all BUFx2 and BUFx4, and the
hold-buffer share of the partition reached 9.2% at ``11_shift``, against the
specification's 8%.

2 Fix
=====

The settings list the four hold cells apart, and every stage that repairs
hold frees them after the general bar. A delay cell takes no more area
than a BUFx2 or BUFx4 and gives more delay.

The core_clk latency of the shift constraints is 400 ps. The top's tree is
balanced to 600 ps at every sink, and about 200 ps of that is the
partition's own tree, which the partition's timing already counts. The top's
flat timing in the shift mode checks the figure.

3 Result
========

The shift stage of run 17 shows what is left of the need. Before its repair
the worst path ended at a synchronizer's first stage::

    start of 11_shift, worst hold                                    -382.2 ps
    u_rx_fifo.u_freed_sync.g_bit[1].u_sync.first_stage/D   70 endpoints failing
    after repair, 740 cells inserted                                   +8.0 ps

The hold cells at the end of ``11_shift``, both modes together, are given
below for the run before the change, the run after it and the present
flow.

====================================  ==========  ==========  ==========
Figure                                Run 11      Run 12      Run 17
====================================  ==========  ==========  ==========
Cells added by the shift repair       2,521       not kept    740
Hold cells at ``11_shift``            not kept    2,402       2,115
Hold-buffer share at ``11_shift``     9.2%        4.0%        3.65%
====================================  ==========  ==========  ==========

The routed layouts hold 5.24% (run 15) and 3.37% (run 17), measured by the
hold-buffer script on ``13_route`` and ``final``.

4 Not checked
=============

The 400 ps arrival stands until the top's flat timing runs in the shift mode
on a routed top with the partition's routed views. If the top's tree brings
core_clk to the partition pin later than 400 ps, the partition's shift-mode
hold figures are optimistic by the difference.
