.. ============================================================================
.. 01_top_scan_paths.rst  Scan ports timed in the functional mode
.. ============================================================================

==============================================
Scan ports in the functional mode (runs 1, 2)
==============================================

1 Failing paths
===============

The placed top of run 1 missed core_clk by 1,058 ps and each host clock by 620
to 1,060 ps. Its worst groups of failing endpoints were these.

=========  ====================================  =====  =========
Group      From unit to unit                     Paths  Worst (ps)
=========  ====================================  =====  =========
core_clk   u_host3 to scan_out                   8      -1,057.9
core_clk   u_host0 to scan_out                   8      -1,043.9
host_clk3  scan_in to u_host3                    6      -1,059.7
host_clk0  scan_in to u_host0                    6      -861.3
core_clk   g_rx_buffer[0] to u_pause_ctl         10     -622.5
core_clk   u_cfg_regs to u_cfg_regs              34     -525.7
core_clk   u_mac_rx to u_classifier              8      -482.1
core_clk   u_core_reset to u_mac_tx              6      -472.3
=========  ====================================  =====  =========

The scan paths ran between the core_clk budget of the scan ports and the
partitions' chains, most of which are clocked by host_clk::

    Startpoint: scan_in[12] (input port clocked by core_clk)
    Endpoint: u_host0 (rising edge-triggered flip-flop clocked by host_clk0)
                      400.0 97290.1 v input external delay
               848.3  278.2 97610.6 v u_host0/scan_in[4] (mhfe_host)
                            -861.3   slack (VIOLATED)

2 Diagnosis
===========

In the functional mode ``scan_en`` is 0, so no scan flip-flop samples its
scan input, and nothing reads ``scan_out``. The functional constraints still
timed both. From ``scan_in`` to a partition's host_clk chain the path was a
crossing between clocks with no common period, and from a chain's last flop
to ``scan_out`` the same in the other direction. Synthesis, which reads the
same constraints, then saw core_clk missed by far and relaxed the whole clock
(its worst slack was -267 ps), so the top's own logic came out slow as well.
The unit paths of the table are largely that relaxation.

The partition has the same ports, but there the scan paths are crossings
bounded by the 700 ps limit, and they pass (+117 ps). They must stay timed,
because the partition's timing views are written from its functional
constraints and carry the chains' arcs to the top's shift mode.

3 Change
========

The top's functional constraints hold ``scan_in`` at 0 by case analysis and
cut the paths to ``scan_out``, each with its reason in the file. A false path
from ``scan_in`` would have left the crossings into the host clocks without a
bound, which sign-off does not accept. The shift mode still times every chain
against the test clock. The flow's placed report now also lists the
``path delay`` and ``asynchronous`` groups and the worst hold slack, which it
left out before.

4 Result
========

The figures before and after, both at SS on the placed top, are these. Run 2
also had new RTL of several units, which came in with the same synthesis.

=====================  ===========  ===========
Figure                 Run 1        Run 2
=====================  ===========  ===========
core_clk WNS (ps)      -1,057.9     -101.6
core_clk TNS (ps)      -55,531.1    -1,465.9
host_clk WNS (ps)      -1,059.7     +194.1
Synthesis WNS (ps)     -266.6       -111.2
Cell area (um2)        9,990.0      10,036.4
=====================  ===========  ===========

The scan nets between the top's north pins and the partitions are still
kept bare by the floorplan stage, which the floorplan check asks for, and
show slew and capacitance misses at the partitions' scan pins. They are timed
only in the shift mode, at 10 ns, but the electrical misses remain open.
