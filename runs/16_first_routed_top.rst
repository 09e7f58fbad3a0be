.. ============================================================================
.. 16_first_routed_top.rst  First routed top and its sign-off run
.. ============================================================================

=====================================
Run 26: the first routed top level
=====================================

The top was built from floorplan to ``final`` on the views of partition run
21, with the 652.752 x 261.090 um outline, the macro clock taps by arrival and
no design repair on global routes. Detailed routing ended with no violation,
and the GDS merge passed. The layout then went through a whole run of the
sign-off command, and through the project's own checks.

Figures
=======

The figures of the routed top are given in the following table, from
``final_summary.txt``, ``build/measure/`` and the sign-off run.

===============================  =====================  ==========================
Figure                           Value                  Source
===============================  =====================  ==========================
Setup, SS, func                  -59.0 ps, 52 endpoints flow, flat timing
Setup, SS, func                  -44.9 ps, 51 endpoints sign-off
Hold at host inputs, SS          -124.6 ps              sign-off, top view
Hold at host inputs, SS          +37.5 ps               flat timing
Flat hold, shift, SS             -177.2 ps, 954 ends    flat timing
core_clk insertion, skew         456.7 ps, 158.1 ps     clock tree check
host_clk insertion, skew         221.3 ps, 71.3 ps      clock tree check
Hold-buffer share                6.29%                  hold-buffer check
SLVT share                       10.51%                 SLVT check
Utilization, channels            59.0%, 10.152 um       channel check
Static drop, VDD and VSS         5.24%, 6.29%           sign-off (limit 2.0%)
Router violations                0                      router
===============================  =====================  ==========================

Diagnosis
=========

Hold at the host inputs fails only in the top's own view. Each host port goes
straight to its partition's pin, and the partition's Liberty view asks there
for a hold of its own clock latency, while the top's host clock reaches the
pin in 5.5 ps. Flat timing, which sees the partition's port registers, reads
+37.5 ps on the same paths.

The core_clk skew comes from the top's own registers, which spread over
130.0 ps, most of it behind clock gates whose branches are deeper than the
registers beside them. Moving the gates up the tree was tried in run 24 and
made it worse.

The static drop lies inside the partitions, where the top's M7 straps reach
their M6 supply pins 10.8 um apart. The partition alone, fed over the whole
of its pins, drops 0.51%.

Flat shift-mode hold fails between the top's chains and the partitions'
chains and at the partitions' host outputs, where the partitions were
repaired against an assumed 400 ps core_clk arrival and the top's tree gives
another.

Not finished
============

The DRC and clock groups of the whole run had not finished when this record
was written, and the top's scan shift simulation stopped at its 900 s limit.
Each stands in ``signoff/pending``.
