.. ============================================================================
.. 11_top_first_global_route.rst  First global routes of the top
.. ============================================================================

=============================================
First global routes of the top (runs 18, 19)
=============================================

1 Failure
=========

Run 18 took the top through the clock tree and into global route for the
first time, with the partition's views from before run 17. The global route
could not fit the middle of the die::

    end of global route                     6,708 tracks over capacity
                                            on 5,591 gcell edges
    tightest area (369.4, 214.3) um         121% of what detailed routing
                                            can fill
    die above 100%                          3.0%

The tightest area lies just below the north spine, at the top of host 2's
east receive buffer memory. The arbiter's box held it to the spine, a strip
24.27 um tall between the memories' top edge and the core's north edge,
while the four 256-bit transmit buses from the partitions arrive at it from
the south. M2, M4 and M6, the east-west layers, carried most of the
overflow (3,684, 1,153 and 990 tracks).

The run's other figures were far from closed. After the clock tree the top
failed setup by 177.2 ps and hold by 151.3 ps after 5,527 hold buffers, and
core_clk's tree had 258 to 585 ps of insertion over its sinks. The run
ended in the repair after global route without writing its database.

2 Change
========

The arbiter's box in ``flow/top/settings.tcl`` was widened from the spine
down to y = 130 um, just above the partitions, between x = 258 and 350 um.
It takes in the channel between partitions 1 and 2 and the free rows beside
the receive buffer memories of hosts 1 and 2, so that the arbiter's cells
could spread south, towards the partitions that the buses come from.

3 Result
========

Run 19, with the wider box and the partition's views of run 17, was worse.
Global route ended with an error on its congestion and wrote no database.
The router also reported that 2,518 nets must cross the line x = 368.8 um,
against 2,043 tracks across it. The figures of the two runs are given
below.

=========================================  ==============  ==============
Figure                                     Run 18          Run 19
=========================================  ==============  ==============
Die above 100% of route capacity           3.0%            5.8%
Tightest area                              121%            151%
Its place (um)                             (369.4, 214.3)  (367.1, 206.3)
Tracks over capacity                       6,708           11,654
Of them on M2 / M4 / M6                    3,684 / 1,153   5,463 / 1,113
                                           / 990           / 3,282
Global route wire (um)                     1,789,032       2,119,206
Setup after the tree (ps)                  -177.2          -133.2
Hold after the tree (ps)                   -151.3          -141.3
Hold cells after the tree                  5,527           6,377
=========================================  ==============  ==============

The worst setup groups of run 19 after the tree were these::

    core_clk    u_cfg_regs -> u_cfg_regs        32 paths   -133.2 ps
    core_clk    g_tx_stage[2] -> u_host2         1 path    -113.9 ps
    path delay  u_cfg_regs -> u_cfg_regs         8 paths    -68.8 ps

Its shift-mode repair inserted 1,319 cells and left hold failing by 382.5 ps.
core_clk's tree at the clock tree stage spread over 286 to 686 ps.

4 Open
======

The wider box is not the fix, and the top's global route is open. The
tightest area stayed at the west edge of host 2's east buffer memory. The
router's count of nets across x = 368.8 um suggests that the east-west
wires past that memory, rather than the arbiter's rows, set the limit. The box also overlaps the box that holds host 2's
receive buffer logic to its channel, between x = 308.6 and 350 um, although
the settings ask that boxes do not overlap. No check in the flow looks for
overlapping boxes. The top's clock tree, hold in both modes and the
register port paths in ``u_cfg_regs`` are open as well.
