.. ============================================================================
.. 04_port_delays_on_the_tree.rst  Port delays timed after the clock tree
.. ============================================================================

========================================
Port delays after the clock tree (run 9)
========================================

1 Failure
=========

Run 9 was the first to build the partition's clock trees (stage
``10_cts``). The constraints were read once, before the tree existed, so
every port delay was counted from an ideal clock edge at time 0. The tree
then clocked the registers behind the ports about 200 ps late. An input
that changes at its minimum delay of 0 ps could reach a port register up to
200 ps before that register's clock edge, and the input paths failed hold by
up to that much.

Hold repair in the functional mode filled these paths with buffers until it
reached its limit on inserted buffers. It inserted 5,869 hold buffers and
stopped with hold still failing by 69.9 ps, and by 208.9 ps in run 10.
Setup failed by 105 ps in both runs because of the memory clock taps
(record `05_memory_clock_taps.rst`_).

2 Fix
=====

``flow/cts.tcl`` sets ``::clock_tree_built`` to 1 once the tree is built and
reads the functional constraints again, and ``flow/load.tcl`` does the same
for every later stage. With the variable set, ``at_mean_arrival`` of the
sign-off command's SDC procedures, which the constraints source, gives each
port delay against the register clock pin nearest the mean arrival at the
port registers. The port budgets of the plan then start where the port
registers are clocked.

3 Result
========

The figures of the functional hold repair at ``10_cts`` before and after
the change are given below. Run 11 was the first with this change and the
memory taps of record 05 together.

=======================================  ==========  ==========
Figure                                   Run 9       Run 11
=======================================  ==========  ==========
Hold slack after repair (ps)             -69.9       +8.0
Hold buffers, functional mode            5,869       1,425
Repair stopped at its buffer limit       yes         no
=======================================  ==========  ==========

The present flow (run 17) inserts 1,364 hold buffers at this stage and ends
it at +8.0 ps of hold and +26.3 ps of setup, on the three corners together
with placement's wire estimates.

4 Not checked
=============

The top reads its constraints in the same way, but no top run had met hold
after its tree when this was written. The port budgets against the top's
real arrival are checked only by the top's flat timing, which has not run on
a routed top.

.. _05_memory_clock_taps.rst: 05_memory_clock_taps.rst
