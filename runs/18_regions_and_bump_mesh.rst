.. ============================================================================
.. 18_regions_and_bump_mesh.rst  Regions after placement and the bump mesh
.. ============================================================================

=====================================================
Run 32: regions after placement, and the bump mesh
=====================================================

Run 31 left the top with four misses of its own: clock-pin slew of 71.7 ps
at TT against 60, core_clk skew of 168.1 ps against 100, static drop of
3.85% on VDD and 4.68% on VSS against 2.0%, and flat setup of -12.7 ps
(`17_routed_repair_and_test_nets.rst`_). Run 32 is the top built again
from its placement at commit ``6078370`` on the partition of run 30, whose
layout that commit leaves as it was (the partition's ``final.def`` is the
same file, byte for byte).

Diagnosis
=========

Clock-pin slew and skew. Read by hand with the timer on run 31's extracted
layout, the clock pins over 55 ps of slew stood behind leaf buffers 20 to
35 um from the registers they drive, the sign-off item's worst pin among
them.
Of the 1,328 leaf buffers of run 31's tree, 759 stood more than 15 um from
the middle of their loads, and most of those stood in the row just above
the receive buffers' memories (y = 217.3 to 219.6 um), while their
registers lay in the channel between the memories below. The channel was
not full: the placed cells took 30 to 50% of each 5 um bin there.

The cause is the placement regions. Each host's receive buffer logic, the
bus stages, ``pause_ctl`` and the arbiter are held by regions to their
channel or their part of the spine. The legalizer keeps every cell that is
not in a region's group out of that region, and the cells that the tree
builder and the repairs add join no group. The builder's own legalization
put each leaf for a channel's registers on the nearest free row outside
the region, and the repairs' buffers inside a region were pushed out of it
in the same way. Built again on the placement of run 31 with the regions
lifted, the tree came out with 818 leaf buffers in place of 1,328, a
builder's skew of 25.2 ps in place of 67.1, 34,488 um of clock wire in
place of 57,737, and no leaf more than 15 um from its loads but four.

Two fixes that kept the regions were tried at the tree stage and dropped:
moving each leaf to the middle of its loads, which the legalizer undid,
and adding each new cell to the group of the cells it serves. With the
second, the repair after the tree ended 373 ps worse than it began and was
taken back, leaving -97.8 ps at SS; the likely cause is that the repair's
own legalization again pushed its new buffers out of the regions. Neither
trial was carried to a layout that is kept.

IR drop. In run 31 the top's 130 VDD and 65 VSS feed points stood one at
each M8 to M9 via under a bump, 1.6 um straps every 12.5 um in each net,
so a VSS bump fed one point against VDD's two. The architecture has each
16 um pad feed its straps wherever they pass under it. The ir group of a
sign-off run on run 31's layout, with points along each M9 strap under
every pad a strap width apart, still read 3.78% on VDD and 4.27% on VSS at
the partitions' middles; that run was stopped after the group, once run
32 was routed. There the drop analysis feeds each of a partition's 23 supply
pins of a net at its middle, so all of a partition's current enters one
line of M7 straps, which carry it up to 6 um to the next M8 strap of the
net.

Changes
=======

* The regions hold their units through global placement only; the
  placement stage removes them after its global placement (``flow/place.tcl``,
  ``drop_regions`` in ``flow/checks.tcl``). The partition has no regions.
* The top's M8 and M9 straps are 1.9 um wide every 6.25 um in each net,
  under the deck's 2 um width and with more than its 1 um spacing. 6.25 um
  divides the bump pitch, and the offsets (2.900 um on M8, 1.850 um on M9)
  put three straps of each net under every bump on both layers.
* Each bump feeds its M9 straps along the whole 16 um under the pad, eight
  points a strap, 1,560 points a net (``flow/bump_sources.py``).

Figures
=======

The flow's figures for run 32 are given in the following table, beside
run 31's.

========================================  ==============  ==============
Figure                                    Run 31          Run 32
========================================  ==============  ==============
Tree builder's skew, core_clk             67.1 ps         32.7 ps
Tree builder's latency                    327.6-394.7 ps  329.9-362.5 ps
Setup at SS after the tree                -11.0 ps        -12.8 ps
Setup at SS after global route repair     -18.9 ps        -0.8 ps
Overflow at the last global route         2,360           171
Setup at SS, ``final``                    -12.7 ps        +1.0 ps
Hold at SS, ``final``                     -125.8 ps       -125.8 ps
Router violations                         0               0
Standard cell area                        12,293.8 um2    10,624.7 um2
========================================  ==============  ==============

The hold figure is the host inputs' in the top's view, the sign-off
command's item listed in ``signoff/pending``.

The project's own checks on run 32 are given in the following table.

==================================  ========================  ===========
Check                               Figure                    Result
==================================  ========================  ===========
Flat timing, setup, both modes      +1.0 ps at SS (core_clk)  pass
Flat timing, hold, both modes       +10.6 ps at FF (host      pass
                                    inputs)
core_clk insertion, skew            388.0 ps, 98.2 ps         pass
core_clk skew over the registers    58.4 ps
host_clk insertion, skew            207.5 ps, 74.2 ps         pass
Crossing bit-to-bit skew            87.6 ps                   pass
Hold buffers                        3.60% (6,430 cells)       pass
SLVT share                          6.37% of cells, 4.60% of  pass
                                    area
Utilization, channels               58.3%, 10.152 um          pass
==================================  ========================  ===========

As a check of the diagnosis the clock pins' slew was also read by hand with
the timer on each extracted layout at TT, with every pin's rising slew: run
32 reads 51.5 ps at worst and none over 60 ps, where run 31 read 118.5 ps
and 504 pins over (the sign-off command read 71.7 ps and 50 pins on run 31).

Sign-off
========

A whole run of the sign-off command on run 32's layout, with the
configuration of commit ``6078370`` and the pending rows then listed, read
SIGNOFF FAIL: 25 groups passed, ``sdc`` and ``levels`` failed, and
``slack``, ``electrical`` and ``record`` stayed open on their pending
rows. The lines that decided it, with the passing groups' lines kept to
their figures, are as follows.

::

    PASS  lvs          7 of 7 items passed, 1119 s
    OPEN  electrical   12 of 13 items passed, 1284 s
            fail port_buffers: 2668 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  slack        39 of 45 items passed, 1289 s
            fail hold/func/SS: -0.12581 ns (at least 0), host1_cpl_data[207] to u_host1/host_cpl_data[207];
                 1152 of 34771 endpoints miss [open: tool: ...]
    PASS  power        8 of 8 items passed, 1897 s
    PASS  gatesim      24 of 24 items passed, 2322 s
    PASS  ir           2 of 2 items passed, 2752 s
    PASS  routing      6 of 6 items passed, 2974 s
    PASS  clocks       16 of 16 items passed, 3969 s
    FAIL  sdc          25 of 27 items passed, 3984 s
            fail input_delay/shift: host0_cpl_bytes[0] ... and 1209 more: [-0.3297, 1.67] ns against the
                 mean clock arrival at SS (min at most 0, max at least 2)
            fail output_delay/shift: host0_cpl_ready ... and 1517 more: [0.3297, 2.33] ns against the mean
                 clock arrival at SS (min at most 0, max at least 2)
    PASS  mutants      2 of 2 items passed, 4806 s
    PASS  drc          3 of 3 items passed, 5679 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mhfe_host: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mhfe_top (not signed off): 25 passed; failed: sdc, levels; open: slack, electrical, record

Setup is met at every corner in both modes, +19.7 ps at SS. Clock-pin slew
reads 26.8 ps at TT, with no pin over 60 ps, and the core_clk port
registers lie 15.8 ps from their mean at SS against 44.4 ps.

The run was made in a build folder that held the top's layout but no run
of the partition, so ``levels`` found no partition run that had judged its
GDS, and ``power`` and ``ir`` counted each partition with only what its
Liberty view states, not the 75.24 mW of its own run. The partition's
passing run, on the same GDS byte for byte, was then placed in that build
folder, and ``levels`` alone passed on it (``--only levels``). The figures
of ``power`` and ``ir`` above therefore leave out the partitions' power.
With the partition's run in place, ``ir`` alone (``--only ir``) counted
each partition at 75.24 mW, 396 mW in all, and passed at 1.68% (11.7 mV)
on VDD and 1.59% (11.1 mV) on VSS, both at a partition's middle.

The ``sdc`` item reads the host ports' shift budgets against 329.7 ps, the
core registers' mean arrival at SS, while the shift constraints count
these ports from each host pin's own test clock, which at this level
clocks only registers inside the partitions. The command leaves those
registers out of its mean, as in the hold item of ``slack``; the
functional mode's host budgets, written the same way, pass. The item is
listed in ``signoff/pending`` as the command's; ``sdc`` alone (``--only
sdc``) then read OPEN on that row, with the same two items.

.. _17_routed_repair_and_test_nets.rst: 17_routed_repair_and_test_nets.rst
