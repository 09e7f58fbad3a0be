.. ============================================================================
.. 12_shift_repair_after_global_route.rst  Shift-mode hold repair moved after global route
.. ============================================================================

==========================================================
Shift-mode hold repair after global route (runs 17 to 21)
==========================================================

1 Failure
=========

Run 17 repaired shift-mode hold in ``11_shift`` and then went through
``12_groute``, whose repair sees the functional constraints only. The
sign-off of its routed layout found shift-mode hold failing at every
corner, as given below::

    shift hold  SS  -371 ps   66 of 16,180 endpoints
                              scan_in[0] to u_rx_fifo.g_word_row[3].value[0]/SI
    shift hold  TT  -379 ps   67 of 16,180 endpoints
    shift hold  FF  -392 ps   68 of 16,180 endpoints
                              u_rx_fifo.u_host_flush.request to
                              u_rx_fifo.u_core_flush.u_request_sync.first_stage/D

These are the paths that the shift stage had padded, from host_clk
registers and scan inputs into core_clk registers, which the shift mode
clocks 400 ps apart. The repairs on global routes work in the functional
mode, where the padding is not needed, and took part of it out again.

The same sign-off found six crossing paths from core_clk to host_clk
without a bound, all ending at scan inputs of the completion port's
flip-flops (``u_cpl_port``). The false path from the ``scan_in`` ports in
the functional constraints had left them unbounded.

2 Fix
=====

The stages now run in the order ``10_cts``, ``11_groute``, ``12_shift``,
``13_route`` and ``final``. The shift-mode repair reads the global routes'
parasitics, pads what fails, and routes the padded nets globally again
before it writes ``12_shift``. No functional repair follows it.

Two constraint changes went with it. In the shift constraints of both
levels, the flip-flops' functional D inputs are not timed between the two
copies of the test clock (``test_clk`` and ``test_clk_core`` in the
partition, ``test_clk`` and ``test_clk_mgmt`` at the top), since in that
mode only the chains cross, through their lockup latch. In the partition's
functional constraints, ``scan_in`` is held at 0 by case analysis, as it is
at the top, in place of the false path.

3 Result
========

Run 20 (commit 27641b0) and run 21 use the new order. The shift stage of
run 21, as logged::

    start of 12_shift, worst hold                           -396.9 ps
                       endpoints failing                        30
    after repair, 106 delay cells inserted                   +11.1 ps

The shift stage's figures in the old and the new order are given in the
following table.

====================================  ===============  ===============
Figure                                Run 17           Run 21
====================================  ===============  ===============
Shift stage                           ``11_shift``     ``12_shift``
Endpoints failing at its start        70               30
Worst hold at its start (ps)          -382.2           -396.9
Cells added by the shift repair       740              106
Worst shift hold at its end (ps)      +8.0             +11.1
Hold-buffer share, routed             3.37%            3.55%
====================================  ===============  ===============

The routed share rose although the shift repair added fewer cells, because
the hold margin of every repair went from 8 to 12 ps in the same change.
The functional repair after the tree inserted 1,878 cells in run 21 where
it had inserted 1,364 in run 17.

4 Not checked
=============

The final stage times the functional mode only. The sign-off run on run
21's layout did not finish its shift-mode timing at SS within its 60
minutes, so the shift-mode hold of the extracted layout is not known. The 400 ps core_clk arrival of the shift constraints
still awaits the top's flat timing on a routed top.
