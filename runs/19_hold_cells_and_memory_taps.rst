.. ============================================================================
.. 19_hold_cells_and_memory_taps.rst  Delay cells, memory taps and the clean run
.. ============================================================================

=========================================================================
Runs 33 to 37: delay cells, memory clock taps, shift hold and sign-off
=========================================================================

Run 32 met flat setup at SS by 1.0 ps and core_clk skew by 98.2 ps against
100 (`18_regions_and_bump_mesh.rst`_). Runs 33 to 35 were built from
synthesis in a separate build folder on the working tree of the commits
named below. Run 36 is the layout of commit ``f98553a``, which
``make signoff`` rebuilt from a clean checkout byte for byte, and run 37
that of commit ``0396d5c``, built and signed off by one ``make signoff``
from a clean checkout.

Worst setup paths
=================

Of the 20 worst flat setup paths at SS in run 32, eleven passed through one
of the kit's hold delay cells that setup or limit repair had placed as a
buffer. The worst, a bus stage from ``u_receive_middle`` to
``u_receive_west``, held a ``rebuffer`` HB1xp67 of 140 ps:

.. code-block:: text

      1    6.7   59.5   92.6  611.4 ^ rebuffer6070/Y (BUFx2_ASAP7_75t_R)
      ...
      1    6.1  143.2  140.1 1031.1 ^ rebuffer11139/Y (HB1xp67_ASAP7_75t_R)
                                1.0   slack (MET)

The routed top held 1,376 such cells outside hold repair (786 from the
repair after the tree, 438 more from the repair on global routes and 152
from the repair on extracted wires). The flow freed the delay cells for the
whole of each repair stage. They are now freed for hold repair alone, and
the ECO stage's rounds, which repair setup, limits and hold together, keep
them barred. Run 36 holds 11 of them outside hold repair.

Skew ends
=========

The core_clk skew runs from the earliest memory clock pin to the latest
register. In run 32 the latest sinks were the receive buffer's tag
registers behind their ICGx1 clock gates (388.0 ps), and the earliest the
classifier's second memory (289.9 ps), whose tap hung three levels above
its leaf. The tap stage estimated that pin 35.4 ps ahead of the register
mean against the 30 ps it asks for. On the routed layout it stood 70 ps
ahead in run 32 and 85 ps ahead in run 35, because the routed leaf nets add
35 to 55 ps to the registers and little to a tap hung that high. A
memory's tap now climbs at most two levels above its leaf
(``memory_tap_levels``).

Run 34 also trimmed each tap by the size of its first buffer, choosing from
four sizes the one that brought the pin nearest its target. Each larger
buffer loaded the tree net it hung on, and the partition's host_clk
registers spread by 57.4 ps in place of 20.9, for 84.2 ps of skew against
80. The trim was dropped.

Stitching also left 8 buffers at each level with no output net: synthesis
drove each constant ``scan_out`` bit through a buffer after a tie cell. The
stitch now removes them with the tie cells that they leave unloaded, and
the flat timing's unannotated drivers fall from 1,504 to 1,464.

Results
=======

The runs are given in the following table, with flat timing of the top and
the clock tree check's figures over every sink. Run 33 is commit ``77336b1``
with the delay cell change, run 34 adds the trim and the stitch change, and
run 35 is run 34 without the trim.

===  ==============================  ========  ========  ==============  ==============
Run  Change                          Setup SS  Hold      core_clk skew   host_clk skew
===  ==============================  ========  ========  ==============  ==============
32   (before)                        +1.0      +10.6     98.2            74.2
33   delay cells for hold alone      +6.1      +9.1      98.8            74.1
34   and the tap trim                +28.9     +9.2      127.8           84.2
35   no trim, stitch change          +50.0     +3.7      110.2           68.8
36   taps at most two levels up      +33.3     +4.0      91.2            68.8
===  ==============================  ========  ========  ==============  ==============

Setup is the worst flat SS slack and hold the worst flat hold slack over SS,
TT and FF in both modes, in ps. In runs 35 and 36 the worst hold is a scan
input of the top's own chains at FF in the shift mode. The flat run counts
that port from the mean arrival over every register, the partitions'
included, and the layout's own view, which repairs to 5 ps, counts it from
the top's registers alone. Setup at SS moves by up to 25 ps from run to run
with the placement, so the figures of runs 33 to 36 are not a measure of
each change alone.

Run 36 against run 32, from the project's checks, is given in the following
table.

====================================  ============  ============
Figure                                Run 32        Run 36
====================================  ============  ============
Flat setup, SS                        +1.0 ps       +33.3 ps
Flat hold, worst                      +10.6 ps      +4.0 ps
core_clk insertion, skew              388.0, 98.2   378.0, 91.2
core_clk register skew                58.4 ps       57.8 ps
host_clk insertion, skew              207.5, 74.2   216.8, 68.8
Hold buffers, top                     3.60%         3.29%
Hold buffers, partition               2.60%         3.34%
Standard cell area, top               10,624.7 um2  10,182.4 um2
Delay cells outside hold repair, top  1,376         11
====================================  ============  ============

Shift hold at the scan inputs
=============================

The sign-off run of run 36's partition failed one item, hold in the shift
mode at FF:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 1021 s
           fail hold/shift/FF: -0.005382 ns (at least 0), scan_in[7] to
           u_tx_fifo.g_length_row[13].value[4]$_DFF_P_/SI

The flow read the same path at +16.0 ps. The difference lies in the port's
budget, which counts from the register nearest the mean clock arrival. The
flow's sessions read the constraints before the wires are extracted, so
they choose that register on the estimated arrivals. There it was
``u_tx_fifo.g_length_row[103].value[0]``, behind a clock gate, which on the
extracted wires arrives at 115.5 ps early at FF. The sign-off timer, which
reads the constraints on the extracted wires, chooses
``u_cpl_port.tail_data[174]`` at 96.3 ps, so the input starts 19 ps sooner
there. A repair under the shift constraints at FF alone read the same and
added nothing (commit ``3dc8293``). A second ECO stage, ``15_eco_shift``, now
pads the scan inputs, which reach only scan paths, for 20 ps more than the
routed margin (``scan_hold_allowance``), with every other hold check set
aside. On the partition it adds 7 buffers and leaves the scan inputs at
+38.1 ps in the flow, and the partition's slack item then passed all 45
items. Choosing the reference registers again on the extracted wires would
mend the cause itself, and is left open.

The first form of that stage also repaired every shift-mode hold check
after the functional ECO. At the top it padded the host inputs, which the
top's view reads as missing hold by the command's fault (``signoff/pending``),
with 33 buffers. That commit (``f2483f4``) also read only the first of the
kit's two issues of the RVT SIMPLE library at FF, as the sign-off timer
does. Its clean run was stopped after the top's layout, whose reset path
from ``rst_core_n`` to ``u_host0`` missed its 700 ps bound by 50.4 ps after
extraction, through 16 buffers. Commit ``0396d5c`` narrowed the shift stage
to the scan inputs and read both library issues again. Its run (run 37)
rebuilt the partition and the top's functional ECO byte for byte as the
stopped run had, so the library issue changes neither layout. The top's
difference from run 36 comes from the partition: its 7 scan input buffers
changed its timing views, from which the whole top is built again.

Run 37
======

Run 37 is one ``make signoff`` from a clean checkout of commit ``0396d5c``
with an empty build folder, on 8 layout threads. It rebuilt both levels from
synthesis to GDS, ran the sign-off command on the partition beside the
top's layout and on the top beside the project's own checks, and recorded
both runs' figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS mhfe_host: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   OPEN  slack        38 of 45 items passed, 1000 s
           fail setup/func/SS: -0.032165 ns (at least 0), rst_core_n to
           u_host0/rst_core_n; 1 of 34832 endpoints miss
   OPEN  electrical   12 of 13 items passed, 996 s
           fail port_buffers: 2668 ports meet logic with no buffer or pad

The partition is signed off. At the top, the slack item's setup miss is the
design's: the raw reset ``rst_core_n`` reaches the partitions through 16
small buffers, which the functional ECO added and read as meeting the
700 ps bound on its selective extraction. The run's pending rows then named
the whole slack and electrical items, so that miss stood under the
command's row. The run read SIGNOFF FAIL all the same, with 27 groups
passed, DRC, LVS, IR drop (1.68% on VDD and 1.59% on VSS), sdc, levels and
the outline goal among them: ``record`` failed because its pending row stood
although the run recorded the top's figures. The rows now name the items
that the command's faults fail (``hold/*`` and ``port_buffers``), the record
row is gone, and with them this run is a failure of the top's setup.
``make signoff`` took 2 h 7 min and failed 3 of its 17 steps: the top's
sign-off, its flat timing and its clock tree check.

The top also differs from run 36 elsewhere, because its partition changed.
The 7 scan input buffers changed the partition's timing views, from which
the top is built again, and its tree and repair took another course. Run
37 against run 36 and run 32 is given in the following table, from the
project's own checks and the sign-off runs.

=====================================  ============  ============  ============
Figure                                 Runs 30, 32   Run 36        Run 37
=====================================  ============  ============  ============
Partition sign-off                     PASS          FAIL (shift   PASS
                                                     hold, FF)
Partition setup SS, sign-off           +32.4 ps      not run       +40.6 ps
Partition hold FF, sign-off, worst     +9.1 ps       -5.4 ps       +8.0 ps
Top flat setup SS, core_clk            +1.0 ps       +33.3 ps      -3.0 ps
Top flat setup SS, raw reset bound     +21.2 ps      +32.0 ps      -89.9 ps
Top flat recovery SS                   +84.7 ps      +37.4 ps      -173.8 ps
Top sign-off setup SS                  +19.7 ps      not run       -32.2 ps
core_clk insertion, skew               388.0, 98.2   378.0, 91.2   396.8, 104.7
core_clk register skew                 58.4 ps       57.8 ps       73.6 ps
host_clk insertion, skew               207.5, 74.2   216.8, 68.8   216.8, 68.8
Hold buffers, top, partition           3.60%, 2.60%  3.29%, 3.34%  4.24%, 3.36%
Standard cell area, top                10,624.7 um2  10,182.4 um2  10,485.6 um2
=====================================  ============  ============  ============

A trial on run 37's routed top took the 13 buffers of the raw resets out
before the functional ECO and let its repair buffer them again. The ECO then
read +7.8 ps, and the flat run +3.5 ps on core_clk, -3.7 ps on the reset
bound and -87.6 ps on recovery. That is not yet enough, and the change is
not in the flow. The reset paths into the partitions also carry about
220 ps of the partition's own port buffer and hold buffers, which leaves the
top about 450 ps of the 700 ps bound. The next run needs the raw resets
buffered for their bound, and the core_clk tree's register skew and the
classifier's memory tap brought back under the skew limit.

Not run or not checked: the trial on the raw resets had no sign-off run. No
DRC marker file or hand-off view was read by hand.


.. _18_regions_and_bump_mesh.rst: 18_regions_and_bump_mesh.rst
