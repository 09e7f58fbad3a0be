.. ============================================================================
.. 03_top_boxes_and_trees.rst  Counter box, hash trees and register reads
.. ============================================================================

=================================================
Counter box, hash trees and reads (runs 5 to 8)
=================================================

1 Runs
======

Run 4 met core_clk by 3 ps. Its two tightest paths were the register read
multiplexer of ``cfg_regs`` (+3.0 ps) and the occupancy update in
``pause_ctl`` (+8.5 ps), whose change register the placer had left 320 ps of
wire from the adder. Runs 5 to 8 took both apart and found two more causes
on the way. The register read became two cycles long in run 5 and the
receive buffer's next read pointer a register, and both stayed.

Run 5 held ``pause_ctl`` to a box of the spine beside the arbiter. It missed
core_clk by 172 ps on 139 endpoints::

    u_cfg_regs.cfg_refresh_cycles[4]$_SDFFE_PP0P_/QN     71.6
    rebuffer24343 ... rebuffer24463 (14 buffers)          395.0
    u_pause_ctl._1227_ ... _1837_ (24-bit compare)       1002.4   -171.9

The refresh period and the thresholds came from ``cfg_regs``, which the
placer had put in the channels between the partitions, so the box moved the
wire into the compare's cycle. The stage log also showed that the box held
``pause_ctl``'s logic but none of its flip-flops. The scan swap made new scan
flops outside every placement group, which left all 8,084 flip-flops of the
top's boxes free. With that wire taking a third of the cycle, the timing
repair also left other units short (``mac_rx`` -67.6 ps, which had not
changed).

Run 6 went back to no box. It missed by 33 ps in ``pause_ctl`` (the change
register again 320 ps away) and by 27 ps from ``mac_rx`` to the classifier.
That path ran through a chain of 15 XOR gates, because synthesis had built
each CRC-8 index bit in the order of the loop that defines it::

    u_mac_rx.port_data[3]$_DFF_P_/QN                      93.6
    u_classifier._1392_ ... _1923_ (15 XOR gates)         848.3   -26.8

Run 7 wrote each index bit as the reduction of the key bits that its row of
the hash selects, which gives balanced trees. The path went to +116.9 ps, and
only ``pause_ctl`` still missed (-22.7 ps, the same wire).

Run 8 kept each swapped scan flop in its plain flop's placement group, held
``pause_ctl`` to its box again and copied the thresholds and the refresh
period into registers beside its compares, so a write takes effect one cycle
later. The long wires are now all in cycles of their own. It met core_clk by
40.3 ps.

2 Result
========

The worst slack of each unit path in run 4 and in run 8 is given below, both
at SS on the placed top.

===============================  ==========  ==========
Path                             Run 4 (ps)  Run 8 (ps)
===============================  ==========  ==========
core_clk WNS                     +3.0        +40.3
Inside ``pause_ctl``             +8.5        +40.3
Register read to the answer      +3.0        +77.6
Classifier lookup to its mask    +108.0      +54.5
Receive buffer tags, worst host  +25.0       +56.3
Inside ``host_arbiter``          +36.0       +56.8
Inside ``mac_rx``                +39.3       +63.2
Inside ``mac_tx``                +22.1       +66.4
``mac_rx`` to the classifier     +31.9       +118.2
Buffers to ``pause_ctl``, worst  +45.7       +150.4
Core reset, worst unit           +66.5       +149.5
Cell area (um2)                  10,016.9    9,818.8
===============================  ==========  ==========

The floorplan check passed on run 8, and the bench passed all 11 runs on its
RTL. The partition was not placed again, since the scan swap change leaves a
level without placement groups as it was. Its figures are those of run 3.

The hold figure of every run is that of ideal clocks, -9.3 ps at the host and
PCS input ports, and is left to the clock tree and hold repair, which are not
built yet.
