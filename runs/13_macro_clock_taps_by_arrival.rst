.. ============================================================================
.. 13_macro_clock_taps_by_arrival.rst  Macro clock taps placed by arrival
.. ============================================================================

==============================================================
Macro clock taps by arrival and the top's tree (runs 20 to 25)
==============================================================

1 Problem
=========

Run 17 fed each memory clock buffer a fixed two levels above its nearest
registers (record 08). The memories came 12.2 ps (core_clk) and 8.4 ps
(host_clk) ahead of their registers, with no control of the figure. At the
top, each partition's core_clk pin must come ahead of the top's registers
by the partition's own tree, which a fixed level cannot give, and the top's
first trees spread from 258 to 585 ps and from 286 to 686 ps (runs 18 and
19).

2 Change
========

The clock pins of every memory, and at the top each partition's
``core_clk`` pin, are taken off their nets before the trees are built. Once
the trees stand, each pin is hung back through a buffer of its own, a BUFx8 for a
memory and a BUFx16f for a partition. The buffer's input is moved up or
down the chain of tree nets above the leaf buffer nearest the pin, to the
net at which the pin's arrival comes nearest its target. A memory's target
is 30 ps (``memory_advance``) ahead of the mean arrival at its clock's
registers. A partition's is its own latency ahead, taken as the middle of
the shortest and longest clock tree paths of its Liberty view, 177.7 ps
at SS in the view used by the top's trials. A second buffer goes beside
the pin when the pin is more than 80 um from its tap.

The tree may also size its clock gates. The ICGx cells, which the other
repairs must not add, are freed in ``10_cts``, since a clock gate drives
its registers directly and a small one gave them the slowest edges of the
tree.

3 Result
========

Run 20 (commit 27641b0) and run 21 are routed partitions with the new
taps. The trees of run 21 against run 17, from the clock tree check on the
extracted layout at SS, are given in the following table.

==============================================  ===============  ===============
Figure                                          Run 17           Run 21
==============================================  ===============  ===============
core_clk insertion / skew (ps)                  215.2 / 27.5     162.2 / 52.6
core_clk register skew (ps)                     21.7             12.7
core_clk memory pins ahead, mean (ps)           12.2             28.6
host_clk insertion / skew (ps)                  231.5 / 29.3     220.9 / 71.3
host_clk register skew (ps)                     22.1             47.6
host_clk memory pins ahead, mean (ps)           8.4              38.1
==============================================  ===============  ===============

The skew over every sink now includes the memory pins' advance, which is
asked for. The memory pins of run 21 came between 14.8 and 45.1 ps ahead
at the tree stage, each one level or two above its leaf. The register
skew of host_clk rose from 22.1 to 47.6 ps, inside its 80 ps target.

Run 23 took the top through ``10_cts`` with the new taps and the clock
gates free to size. Its trees, at the tree stage with placement's wire
estimates, are given below beside the trial before gate sizing.

==============================================  ===============  ===============
Figure                                          Before sizing    Run 23
==============================================  ===============  ===============
core_clk register latency (ps)                  363 to 528       322.0 to 412.2
Partition pins ahead (ps), 177.7 asked          not kept         152.5 to 176.2
Memory pins ahead (ps), 30 asked                not kept         4.6 to 36.3
Setup at the end of ``10_cts`` (ps)             not kept         -24.6
==============================================  ===============  ===============

4 Tried and dropped
===================

Two other ways to narrow the top's core_clk tree were tried on the same
placement and were worse.

Run 24 moved each late clock gate up the tree, 2,062 of the top's gates.
After the repair that follows the tree, the registers spread from 370 to
617 ps, and setup stood at -71.6 ps.

Run 25 ran the tree repair judged by skew (``repair_clock_tree``) on the
built tree. The setup skew went from 314 to 327 ps.

5 Not checked
=============

The partition's latency in its Liberty view changes with each partition
layout, and the top must be built again after each new view. The view of
run 21 gives 125.0 ps. Hold at the end of the top's ``10_cts`` stood at
-141.3 ps in every trial, and the top's tree has not been routed or timed
flat across the hierarchy with these taps.
