.. ============================================================================
.. 08_memory_taps_and_skew.rst  Memory clock taps loading the clock tree
.. ============================================================================

===============================================
Memory clock taps and tree skew (runs 15 to 17)
===============================================

1 Failure
=========

Run 15 was the first routed and extracted partition. It met setup and hold,
but the clock tree check failed on host_clk::

    build/measure/clock_tree_mhfe_host.txt: 12 figures, 1 failures
      FAIL host_clk skew 130.3 ps over 80.0 ps,
           u_rx_fifo.rx_out_last$_DFFE_PP_/CLK to
           u_tx_fifo.u_freed_sync.g_bit[0].u_sync.first_stage$_DFF_P_/CLK

Each memory clock pin hung straight on the input net of a leaf buffer
(record 05). The tree was built and balanced without them, and the memory
pin with its wire then loaded that net. This slowed the leaf buffer and the
registers that it clocks, and the memory pins themselves came 31.7 ps after
the registers on average instead of ahead of them.

Run 16 moved the memory pins further up the tree, choosing each tap point
by timing. Its report gave each pin's advance on its registers, which
ranged from 134 ps late to 115 ps early::

    cts: u_rx_fifo.g_bank\[3\].u_sram.u_macro/wclk 115.1 ps ahead of its registers
    cts: u_rx_fifo.g_bank\[3\].u_sram.u_macro/rclk -8.7 ps ahead of its registers
    cts: u_tx_fifo.g_bank\[3\].u_sram.u_macro/wclk -134.4 ps ahead of its registers

This was worse. Each memory pin and its wire now loaded a trunk net, which
slowed every register below it. The insertion grew to 450 ps, the register
skew to 210 ps, and the routed partition failed setup by 51.9 ps at SS.

2 Fix
=====

Each memory clock pin gets a BUFx8 of its own (``memory_tap_buffer``). It is
fed from the tree two levels above the registers nearest the memory pin,
from the input net of the buffer that drives their leaf buffer, and placed
beside that buffer. The memory is then clocked about one buffer ahead of those
registers, and the tree carries one buffer input in place of the memory's
pin and wire. The setup repair that follows the tree is also kept from
changing the built tree (its last pass is skipped).

3 Result
========

The clock figures of the three runs are given below. Run 17's come from the
clock tree check on the extracted layout at SS.

==============================================  ========  ========  ============
Figure                                          Run 15    Run 16    Run 17
==============================================  ========  ========  ============
Register skew, worst clock (ps)                 130.3     210       22.1
Insertion, worst clock (ps)                     not kept  450       231.5
Memory pins ahead of the registers, mean (ps)   -31.7     not kept  12.2 and 8.4
Setup at SS (ps)                                +31.7     -51.9     +49.2
Hold at FF (ps)                                 +3.3      +6.3      +4.2
==============================================  ========  ========  ============

Run 17's tree, from ``build/measure/clock_tree_mhfe_host.txt``::

    FIGURE core_clk_sinks            1271
    FIGURE core_clk_insertion_ps     215.2
    FIGURE core_clk_skew_ps          27.5
    FIGURE core_clk_register_skew_ps 21.7
    FIGURE core_clk_memory_early_ps  12.2
    FIGURE host_clk_sinks            6402
    FIGURE host_clk_insertion_ps     231.5
    FIGURE host_clk_skew_ps          29.3
    FIGURE host_clk_register_skew_ps 22.1
    FIGURE host_clk_memory_early_ps  8.4
    PASS

4 Not checked
=============

The memory pins are 12.2 ps (core_clk) and 8.4 ps (host_clk) ahead of their
registers on average, not the plan's 40 ps. Hold at the memory inputs is met
at every corner without that margin, with the hold-buffer share at 3.37%,
so the figure was left as it is. The top uses the same script for its ten
memory clock pins, and its tree has not yet been measured.
