.. ============================================================================
.. 15_partition_grid_and_fill.rst  Partition grid pitch, fill taps and port buffers
.. ============================================================================

===================================================
Partition grid, fill and port buffers (runs 17, 21)
===================================================

1 Failure
=========

The first whole sign-off of the routed partition, on run 17's layout, failed
three checks of the layout itself. They are given in the following table.

============  ==============================================================
Check         Finding
============  ==============================================================
IR drop       1.18% static drop on VDD (8.26 mV) against the partition's
              1.0% share, worst at a memory clock buffer at (38.7, 105.0) um
Wells         223 n-wells with no tap, such as those at (112.5, 88.3) and
              (86.9, 88.3) um
Port buffers  ``host_req_ready`` drives logic with no buffer between it and
              its pin
============  ==============================================================

The partition's grid had M5 straps in pairs 5.4 um apart, so a cell between
two pairs drew its current along up to 2.7 um of the thin M1 and M2 rails.
The memory clock buffers are BUFx8 cells that switch at every clock edge,
and one of them showed the worst drop.

The wells without a tap lay beside the placement keep-outs. Fill skips the sites under a keep-out, so the rows there were
left with gaps, and the n-wells beside each gap had no tap of their own.

``host_req_ready`` is the ready input of the request port's output slice,
the one kind of input allowed logic between its pin and a flip-flop. It
drove the slice's enables straight from the pin.

2 Fix
=====

The M5 strap pairs of the partition's grid stand 2.7 um apart, half the
earlier pitch, so no cell is more than 1.35 um of rail from a strap. The
M6 straps and supply pins keep their 5.4 um pitch.

The detailed route stage removes the placement keep-outs before fill, so
that fill covers every free site.

Placement gives a BUFx4 of its own, beside its pin, to each input port
that reaches any cell other than a register, latch, buffer or clock gate.
Run 21 added 6 such buffers.

3 Result
========

Run 21 is the partition with all three changes, and its routed layout has
no router violation. Setup is met by 39.6 ps at SS and hold by 23.9, 17.3
and 8.1 ps at SS, TT and FF, where run 20, with the 5.4 um straps, had
36.8, 24.0, 14.4 and 6.8 ps. Sign-off on run 21's layout gives the figures
in the following table.

=====================  ================  ================  =====
Check                  Run 17            Run 21            Limit
=====================  ================  ================  =====
IR drop, VDD           1.18% (8.26 mV)   0.51% (3.59 mV)   1.0%
IR drop, VSS           not kept          0.42% (2.92 mV)   1.0%
N-wells without a tap  223               0                 0
=====================  ================  ================  =====

4 Not checked
=============

On run 21's layout the sign-off's timing session of the shift mode at SS
did not finish within its 60 minutes, so the timing, electrical and
constraint checks that read it, the port buffer check among them, gave no
result.
