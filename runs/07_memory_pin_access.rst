.. ============================================================================
.. 07_memory_pin_access.rst  Router violations at the memory pins
.. ============================================================================

=================================================
Router violations at the memories (runs 12 to 15)
=================================================

1 Failures
==========

Run 12 was the first detailed route of the partition. The router left 11
violations, 9 of them spacing on M1 to M3 between two memories that stood
back to back 0.01 um apart, where the obstructions of their lower metals
met.

Runs 13 and 14 kept a 0.54 um gap between the backs, which took the width
from the pin channels. The router then left 588 violations, and 340 in a
second attempt. Nearly all were on M4 along the pin edge of one macro, and
the macro was a different one each time. The kinds are given in the
following table.

===========================  ==========  ==========
Violation                    Run 13      Run 14
===========================  ==========  ==========
Metal spacing                284         172
Short                        30          75
End-of-line spacing          139         10
End-of-line keep-out         82          72
Corner spacing               50          3
Cut spacing                  3           8
On M4 / M5 / vias            545/40/3    296/36/8
**Total**                    **588**     **340**
===========================  ==========  ==========

2 Diagnosis
===========

The memories' signal pins are 24 nm squares on M4 at the macro's edge, next
to the macro's own M4 supply bars. The router reaches each pin from an M4
or M5 track, and whether it finds a legal way in depends on where the pin
falls against the M4 and M5 track grids. Both grids repeat every 144 nm, so
the macro's x offset modulo 144 nm decides its pin access.

3 Fix
=====

Macros that stand back to back keep a gap of 0.2 um
(``macro_back_gap``), enough for the spacing rules and narrower than the
0.54 um that cost the pin channels. Each macro is then moved to the nearest
x whose offset modulo 144 nm is one at which its pins were seen to route,
126 nm in N and 72 nm in FN (``flow/host/macros.tcl``). These offsets were
found by comparing the routed runs and are not derived from a rule.

The placed macros of run 17 and their offsets are given below.

===================================  ======  ===========  ==========
Macro                                Orient  x (um)       x mod 144
===================================  ======  ===========  ==========
``u_tx_fifo.g_bank[0]``              FN      23.112       72 nm
``u_tx_fifo.g_bank[1]``              N       40.158       126 nm
``u_tx_fifo.g_bank[2]``              FN      48.744       72 nm
``u_tx_fifo.g_bank[3]``              N       65.790       126 nm
``u_rx_fifo.g_bank[0]``              FN      74.232       72 nm
``u_rx_fifo.g_bank[1]``              N       91.278       126 nm
``u_rx_fifo.g_bank[2]``              FN      99.864       72 nm
``u_rx_fifo.g_bank[3]``              N       116.766      126 nm
===================================  ======  ===========  ==========

4 Result
========

The router's violation counts of each run are given below.

===============================  ======  ======  ======  ======  ======
Figure                           Run 12  Run 13  Run 14  Run 15  Run 17
===============================  ======  ======  ======  ======  ======
Back gap (um)                    0.01    0.54    0.54    0.2     0.2
Pin offsets held                 no      no      no      yes     yes
Router violations                11      588     340     0       0
===============================  ======  ======  ======  ======  ======

In run 17 the router's passes left 2,177, 436, 123, 28 and 20 violations
and then none.

5 Not checked
=============

The snap to the pin grid moves each macro by up to 72 nm after the gap is
set, so the gap is not held exactly. The gap between
``u_tx_fifo.g_bank[3]`` and ``u_rx_fifo.g_bank[0]`` is 0.082 um in run 17,
and that layout still routed without a violation. A change of the
partition's width, of the macros or of the kit's tracks can move the good
offsets, and they must then be found again by routing. The top places each
partition at a multiple of 0.432 um, three periods of the grid, so the
partition's offsets should hold there too. The top's own memories are placed
without such offsets, and the top has not been routed.
