.. ============================================================================
.. 05_memory_clock_taps.rst  Memory clock pins tapped too high
.. ============================================================================

==========================================
Memory clock pins tapped too high (run 10)
==========================================

1 Failure
=========

The memories' clock pins are taken off their nets before the tree is built
and hung back on the register tree afterwards, so that each memory is
clocked a little ahead of the registers that drive its inputs (plan, section
10). In runs 9 and 10 the tap walked down from the memory's old clock net
through buffers and took a buffer that drove a clock gate as readily as one
that drove flip-flops. The clock gates of the FIFOs' word and length rows
are clocked about 100 ps ahead of the registers (about 105 to 130 ps
against 210 to 230 ps in the tree report of run 17), so a memory hung beside
one of them was clocked far too early. One SRAM's ``rclk`` came 183 ps
ahead of its registers.

An early memory clock takes the same time from the setup of every path into
the memory. Setup failed by 105 ps, and the functional hold repair inserted
5,872 buffers.

2 Fix
=====

Only a leaf buffer that drives flip-flops counts as a tap point. The memory
pin joins the input net of the nearest such buffer below its old net, and
so is clocked one buffer ahead of those flip-flops. The clock gates are
passed by. Record `08_memory_taps_and_skew.rst`_ later gave each pin a
buffer of its own.

3 Result
========

The figures at the end of ``10_cts`` are given below. Run 15 is the run
through routing that kept this tap and the port delays of record 04.

===========================================  ==========  ==========
Figure                                       Run 10      Run 15
===========================================  ==========  ==========
Setup slack after the tree (ps)              -105.0      +18.0
Hold buffers, functional mode                5,872       2,194
===========================================  ==========  ==========

4 Not checked
=============

The advance of each memory pin on its registers was not measured in runs 10
to 15. The clock tree check gives it as an average from run 17 on.

.. _08_memory_taps_and_skew.rst: 08_memory_taps_and_skew.rst
