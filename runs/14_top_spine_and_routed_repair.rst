.. ============================================================================
.. 14_top_spine_and_routed_repair.rst  Taller top spine and repair on global routes
.. ============================================================================

==========================================================
Top spine height and repair on global routes (runs 22, 23)
==========================================================

1 Failure
=========

The top's first global routes could not carry the east-west wires past the
arbiter (record 11). The partitions take M1 to M6 under them, so the
top's east-west wires on M2, M4 and M6 can pass only above the partition
row, across the receive buffer memories and the spine. With a spine
24.27 um tall, the router counted 2,043 tracks across the line
x = 368.8 um, which 2,518 nets had to cross. Widening the arbiter's box
down between the buffer memories (run 19) took the die above route
capacity from 3.0% to 5.8%, with the tightest area at 151%.

2 Change
========

The spine was made 43.17 um tall, 18.9 um more. By the router's derated
capacity, M2, M4 and M6 give about 43 east-west tracks for each micron of
height, so the added height holds about 800 tracks against the 475 that
were short. The width follows at 2.5 times the height, and the extra
47.5 um goes to the east bay. The outline is now 652.752 x 261.090 um
(section 9.1 of the specification). The channels stay 10.152 um, and the
spine boxes of ``u_receive_west``, ``u_pause_ctl`` and the arbiter reach
the new north edge. The arbiter's box is back on the spine.

3 Result
========

Run 22 was the first global route on the new outline, in the earlier
stage order. The die above route capacity fell to 0.7%, and the tightest
area moved off the spine to host 3's north pins::

    die above 100% of route capacity               0.7%
    tightest area (425, 128) um, host 3 north pins  117%

Run 23, with the clock tree of record 13, went on from the same outline
into the repair on global routes. The design repair (``repair_design``)
took the long 256-bit buses for long wires and buffered them, as logged::

    long wires found                         78,446
    buffers inserted                         362,353 in 164,879 nets
    cells resized                            149,122
    cell area                                +62.6%
    time                                     1,766 s
    setup at the start of setup repair       -66.6 ns at 13,508 endpoints

The run was stopped. The top now skips the design repair on global routes
(``routed_design_repair`` in its settings) and repairs slew, capacitance
and fanout at placement and after the clock tree only. The partition keeps
the repair.

The figures of the global routes before and after the change are given in
the following table.

=========================================  ==============  ==============  ==============
Figure                                     Run 18          Run 19          Run 22
=========================================  ==============  ==============  ==============
Outline (um)                               605.2 x 242.2   605.2 x 242.2   652.8 x 261.1
Spine height (um)                          24.27           24.27           43.17
Arbiter's box                              spine           to y = 130 um   spine
Die above 100% of route capacity           3.0%            5.8%            0.7%
Tightest area                              121%            151%            117%
=========================================  ==============  ==============  ==============

4 Not checked
=============

Run 23's own first global route stood at 0.8% above capacity, with 1,033
tracks over and its tightest area at 116%, close to run 22's. Neither run
reached detailed route, and no top run with the design repair skipped on
global routes is part of this record.
