.. ============================================================================
.. 20_reset_trunks_and_tap_retune.rst  Raw reset trunks and taps on extracted wires
.. ============================================================================

=====================================================================
Runs 38 to 42: raw reset trunks, clock taps on extracted wires
=====================================================================

Run 37 missed two targets at the top (`19_hold_cells_and_memory_taps.rst`_):
setup on the raw reset ``rst_core_n`` (-173.8 ps in flat timing at SS) and
core_clk skew (104.7 ps against 100). The partition is the same in every
run below: its layout, views and sign-off run are byte for byte those of
run 37. Runs 38 to 40 were built in a separate build folder on the working
tree, and runs 41 and 42 are each one ``make signoff`` from a clean
checkout.

The raw reset
=============

In run 37 the core reset ran from its pin at the middle of the top edge to
the four partitions and the top's synchronizer as one chain of 16 BUFx2 and
BUFx3 cells, in the order of its Steiner tree, 742 ps from the port to the
pin of ``u_host0``:

.. code-block:: text

      4.4    4.4 ^ rst_core_n (in)
     38.1   42.5 ^ load_slew12378/Y (BUFx2_ASAP7_75t_L)
     ...
     70.9  679.8 ^ rebuffer14551/Y (BUFx3_ASAP7_75t_R)
     66.6  746.4 ^ u_host0/port_buffer_332/Y (BUFx4_ASAP7_75t_R)
     ...
           900.4   data arrival time
    -173.8   slack (VIOLATED)

The flow's own timing did not see the miss. The partition's view folds its
clock insertion into the reset pin's setup arc, which the bound's
``-ignore_clock_latency`` does not remove, so the top's sessions and the
sign-off command read the path about 140 ps better than flat timing does
(-32.2 ps at sign-off).

The placement stage now builds a trunk for each raw reset of the top
(``flow/reset_trunks.tcl``) before repair. The root, a BUFx16f, stands at
the port, and each partition pin and the top's own synchronizer get a
string of BUFx12f cells 70 um apart along an L-shaped path. The trunk's
cells and inner nets are kept from repair. The last net of each string
stays free, so that hold repair can pad it in the shift mode, where the
resets are plain test inputs.

Taps on extracted wires
=======================

The tree stage hangs each memory clock pin and each partition's core_clk
pin on the register tree on estimated wires. Once routed, the taps stood up
to 39 ps from their targets in run 37, and the skew ran from the
classifier's first memory (292.1 ps) to ``u_host1``'s registers
(396.8 ps). The mean arrival of the top's registers was 361.0 ps, and the
partitions' core_clk pins arrived between 219.4 and 248.5 ps.

The functional ECO stage now measures each tap on extracted wires and moves
those more than 6 ps from their target (``flow/clock_taps.tcl``). A tap
walks up or down the tree while the arrivals at the nets' loads say that it
gets closer, and its head then takes the smaller buffer of its family that
comes closest. A smaller cell fits where the larger stood. The repair that
follows routes the moved nets again.

A partition's pin is aimed here by the view's longest clock tree path. The
view gives its paths at the typical slew. In run 37 the partition's
registers arrived 138.6 to 151.1 ps after its pin in flat timing, against
133.4 ps for the view's longest path and 106.8 ps for the middle of its
shortest and longest. Run 38 aimed the tree stage at the longest path too.
Its routed pins then came out 20 to 48 ps early, the partitions' memories
became the earliest sinks (274.9 ps), and the skew was 102.8 ps. The tree
stage keeps the middle, which the routed wires bring near the longest.

Shift hold at the top's synchronizers
=====================================

With the trunks, the core reset reaches the top's synchronizer 75 ps after
its port, and their removal checks in the shift mode missed by 30.4 ps in
flat timing in run 38. In run 39 the shift stage's hold repair padded the
free last net to +12.0 ps at FF in flat timing, but the sign-off command
read -7.7, -9.9 and -7.0 ps at SS, TT and FF. The cause is that of the scan
inputs' allowance (DR-49): the flow counts the port budget from a
reference register chosen on estimated arrivals. The shift ECO stage now
pads the top's raw resets with the scan inputs (``shift_padded_ports``).

Results
=======

The runs are given in the following table, with the top's flat timing at
SS and its clock tree check over every sink.

===  ==================================  ========  =========  ========  =========  ========
Run  Change                              core_clk  Reset      Recovery  core_clk   Register
                                         setup     bound      at SS     skew       skew
===  ==================================  ========  =========  ========  =========  ========
37   (before)                            -3.0      -89.9      -173.8    104.7      73.6
38   trunks, tree stage at the longest   +10.1     +25.9      +324.4    102.8      55.2
39   trunks, taps on extracted wires     +22.9     +34.5      +323.2    74.4       60.3
40   and the resets padded in shift      +22.9     +34.5      +323.2    74.4       60.3
41   run 40 from a clean checkout        +22.9     +34.5      +323.2    74.4       60.3
42   trunk nets renamed                  +22.9     +34.5      +323.2    74.4       60.3
===  ==================================  ========  =========  ========  =========  ========

In run 39 the ECO stage found 10 of the 14 taps more than 6 ps from their
targets, by up to 29.0 ps, and changed 7 of them. The partitions' pins
stood 14.7 to 29.0 ps late. ``u_host2``'s went one level up and took a
BUFx4, the other three took a BUFx12f in place of the BUFx16f, and they
arrived between 218.4 and 232.1 ps. Two receive buffer memories went one
and two levels up, and a third took a smaller buffer. The classifier's
memories, 9.0 and 0.9 ps early, stayed where they were. Every sink then
lay between 307.0 ps (a memory of ``u_host3``) and 381.4 ps (a register of
``u_host1``). Hold in flat timing stayed at +8.1 ps at FF, and the shift
mode's removal checks at the top read +78.0, +52.2 and +39.1 ps in run 40.

Runs 41 and 42
==============

Run 41 is one ``make signoff`` from a clean checkout of commit ``4b1a81d``
with an empty build folder. Its partition is run 37's byte for byte, and
its top run 40's. The top's sign-off run failed its parasitics item on the
trunk's nets, and it was stopped before its DRC and mutant groups ended:

.. code-block:: text

    FAIL  parasitics   0 of 3 items passed, 806 s
            fail SS: 23 of 73219 loaded nets have no or partial parasitics
            (unrouted or open?): reset_trunk_rst_core_n_cells_0, ...

Their wires were routed and extracted, but each of the 23 nets had the
name of the buffer that drives it, and a netlist holds nets and instances
in one name space. The trunk's nets now end in ``netN``. Run 42 is one
``make signoff`` from a clean checkout of commit ``1f6a91f``. Its top is
run 41's but for those names, wire for wire. The partition's sign-off run
read SIGNOFF PASS, and the top's SIGNOFF OPEN, on the two pending rows of
the command's own alone. The top's sign-off reads setup at SS at
+35.9 ps, and every project check passed. The run took 2 h 17 min, and its
step table ends as follows.

.. code-block:: text

    SIGNOFF OPEN mhfe_top (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

    measure-flat-timing-top        pass       212
    measure-clock-tree-top         pass       204
    measure-crossing-skew-top      pass        29
    signoff-top                    open      5289
    handoff-top                    pass       250
    signoff: every step passed but signoff-top , open only on the command's
    own items

.. _19_hold_cells_and_memory_taps.rst: 19_hold_cells_and_memory_taps.rst
