.. ============================================================================
.. 17_routed_repair_and_test_nets.rst  Routed repair, test nets and grid
.. ============================================================================

============================================================
Runs 27 to 31: repair on extracted wires, test nets and grid
============================================================

Run 26 left the top with setup, IR drop, clock slew, electrical and
crossing misses (`16_first_routed_top.rst`_). Runs 27 to 29 built the top
again from its floorplan on partition views that changed with each run, and
each one decided a part of the flow below. Runs 30 and 31 are the partition
and the top laid out at commit ``8168a03``, which the README's figures
come from.

Changes before run 27
=====================

* A repair on extracted wires after detailed routing (``13_route``): each
  round repairs setup, hold and limits on extracted parasitics, routes the
  changed nets and is undone if it loses, with 5 ps of setup and hold in
  hand.
* M7 straps of the top's own over each partition, a macro grid at 5.4 um
  with one pair over the partition's middle, where the drop analysis feeds
  each supply pin. The classifier's memories take M5 straps 1.35 um apart.
* Leaf clusters of at most 25 um and a bound of 50 ps on the slew at
  register pins in the top's tree.
* The partitions' scan ports are no longer kept bare, and the scan
  enable's clock gate and partition pins are left to placement repair.
* The shift mode's crossing bound starts at registers, and each host clock
  pin of the top takes its own copy of the test clock in that mode.

Figures
=======

The runs' figures are given in the following table, from the flow's
``final_summary.txt`` and its report of limits. Their sign-off was not run.

===  =========================  ==========  ==============  =====================================
Run  Stage reached              Setup, SS   Hold, SS        Limits broken at the end
===  =========================  ==========  ==============  =====================================
27   final                      +8.6 ps     -113.5 ps       221 pins, worst u_host3/test_mode
                                                            at 1.31 ns
28   final                      +5.4 ps     -125.8 ps       141 pins, worst a scan enable tree
                                                            buffer input at 0.95 ns
29   stopped in ``13_route``    -364.0 ps   -118.9 ps       6,439 pins, in the routed repair
===  =========================  ==========  ==============  =====================================

The hold figure is that of the host inputs in the top's view, which run 26
read as well (`16_first_routed_top.rst`_).

Diagnosis
=========

Run 27. The repair on extracted wires closed setup, from -59.0 ps in run 26
to +8.6 ps, but left slew on the test nets. Repair of limits passes by the
constant nets behind ports under case analysis, so ``test_mode``,
``scan_en`` and the scan inputs kept their placed wires. The scan enable
tree's groups of 16 pins, taken in chain order, spanned up to 270 um where
a band of the chain order runs across the partitions, and their pins saw
480 to 620 ps edges. The global route overflowed on 1,414 edges above the
partitions' north pins and in the column east of the arbiter; detailed
routing converged to no violation.

Run 28. The repair of limits at placement and after the tree now lifts the
test ports' case analysis and reads the constraints again after it. In a
trial on run 27's placement this left no slew violation. Each scan enable
group now closes before its pins span 40 um. A first try bounded the span
at every level of the tree, whose upper buffers all stand further apart,
so no level narrowed and the stitch stage ran out of memory; the bound now
holds at the enable pins, and a level that does not narrow stops the stage.
The placed and extracted wires then kept 141 pins over their limits, most
at the inputs of the tree's upper buffers, whose groups of 16 are taken by
count, and at the partitions' ``scan_en`` and ``test_mode`` pins.

Run 29. The case analysis was lifted for the repair on extracted wires as
well. That repair then timed the scan paths in the functional mode, read
-364 ps of setup and 6,439 pins over their limits, and the run was stopped.
The test nets are now repaired alone on the top's global routes, with every
other net held for the call. On run 28's global routes this left 22 pins
over their slew limit, none on a test net, against 134 before.

Runs 30 and 31
===============

The partition (run 30) now buffers every input port that reaches cells, as
hold repair had padded ``scan_in[5]`` at its port with a delay cell, and
repairs on its extracted wires, where it found nothing to mend. Its whole
sign-off run passed every check; the only failing item was the pending row
of its record, which that run wrote to ``runs/signoff.csv``.

The top (run 31) repaired its test nets alone on its global routes and
ended with one pin 1 ps over its slew limit on a functional net. Its global
route overflowed on 1,985 edges, and detailed routing converged to no
violation. The figures of both runs are given in the following table.

=================================  ===================  ===================  ======================
Figure                             Partition, run 30    Top, run 31          Source
=================================  ===================  ===================  ======================
Setup, SS, func                    +28.1 ps             -12.7 ps, 9 ends     flow, extracted
Setup, SS, func                    +32.4 ps             +4.1 ps              sign-off
Hold, SS, TT, FF, func             +31.4, +17.8, +9.1   +22.7, +15.2, +8.2   sign-off; top: flat
Hold at host inputs, SS, top view  none                 -125.8 ps            sign-off
Hold, shift, FF                    +9.1 ps              +8.2 ps              sign-off; top: flat
core_clk insertion, skew           165.6, 51.6 ps       484.1, 168.1 ps      clock tree check
host_clk insertion, skew           207.1, 74.2 ps       207.5, 74.2 ps       clock tree check
Crossing skew, worst               78.3 ps              85.9 ps              crossing skew check
Hold-buffer share                  2.60%                5.81%                hold-buffer check
SLVT share                         4.37%                10.50%               SLVT check
Utilization                        54.5%                59.3%                utilization check
Static drop, VDD / VSS             0.45%                3.85% / 4.68%        sign-off
Scan shift                         8 chains pass        40 chains pass       scan check
=================================  ===================  ===================  ======================

The top's own flat timing misses setup by 12.7 ps at 9 endpoints at SS,
where the sign-off run meets it; the two differ in their parasitics
(the flow's extraction in the flat run, sign-off's own at sign-off).

The drop at the partitions fell from 5.24% and 6.29% (run 26) but still
lies at their middle, where the analysis feeds each partition's current;
with the straps at 5.4 um it differs between the partitions, from 14.8 to
26.9 mV on VDD, which points to the top's M7 to M9 path above them as
well; the run did not separate the two.
The top's own cells drop up to 17.3 mV on VSS in the spine, where each VSS
pad feeds one M9 strap against VDD's two. The core_clk skew stays at
168.1 ps over every sink and 132.5 ps over the top's registers.

Sign-off excerpts
=================

The partition's whole run (run 30), group by group; the run wrote its
figures to ``runs/signoff.csv``, and its one failing item was the pending
row of that record::

    PASS  placement, grid, size, structure, design, lvs, crossings, equiv,
          rtl, bench, parasitics, electrical (13 of 13), slack (45 of 45),
          corners, routing, coverage, macros, power, ir (0.45%), clocks,
          constrained, exceptions, sdc, drc, gatesim (24 of 24), mutants
    FAIL  record  nothing fails under the pending row mhfe_host:record
    SIGNOFF FAIL mhfe_host (not signed off): 27 passed; failed: record

The top's whole run (run 31)::

    PASS  size, structure, placement, design, equiv, coverage, grid,
          parasitics, corners, lvs, rtl, power, macros, bench, routing,
          gatesim, exceptions, constrained, mutants, drc, goals
    FAIL  crossings  nothing fails under the pending row mhfe_top:crossings
    FAIL  sdc        input_delay/shift, output_delay/shift: host ports
                     [-0.3703, 1.63] ns against the mean clock arrival
    OPEN  electrical port_buffers: 2668 ports meet logic with no buffer
    OPEN  slack      hold/func and hold/shift at SS: -0.1258 ns,
                     host0_cpl_data[207] to u_host0/host_cpl_data[207]
    OPEN  ir         drop/VDD 3.8481 %, drop/VSS 4.6777 % (at most 2)
    OPEN  clocks     slew/func/TT: 71.709 ps (at most 60), 50 pins
    OPEN  levels, record
    SIGNOFF FAIL mhfe_top (not signed off): 22 passed

The top's sdc item counted the host ports' shift budgets from the mean of
the test clocks declared related, the core's registers at 370 ps, while the
constraints count them from the host pins' own clock copies. The host
copies were then taken out of the related clocks; a run of the crossings
and slack groups alone (``--only``) on that configuration passed crossings
and gave the same slack items. Its sdc group's result is given in the
README.

.. _16_first_routed_top.rst: 16_first_routed_top.rst
