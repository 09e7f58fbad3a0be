.. ============================================================================
.. 24_whole_runs_with_tool_rows.rst  Run 49, both tops with the sdc rows
.. ============================================================================

=====================================================================
Run 49: whole sign-off runs of both tops with the sdc rows
=====================================================================

Run 48 (`23_shift_views.rst`_) read both tops SIGNOFF FAIL on the two
``sdc`` shift budget items, which became pending rows whose reasons start
with ``tool:`` after the run, and only ``signoff run --only sdc`` had read
them since. Run 49 is one ``make signoff`` from a clean checkout of commit
``1a590df`` with an empty build folder. Against release 1.3's commit
``48f1ff5`` it changes documents, the pending rows, the bench's transmit
port monitor (the port held at rest through every core reset, DR-65) and
the fault target ``make bench-fault-cases``; RTL, constraints, flow and
sign-off configurations are the same. It took 2 h 58 min.

Verdicts
========

.. code-block:: text

    SIGNOFF PASS mhfe_host: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS mhfe_host_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS mhfe_host_eco_reset: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF OPEN mhfe_top (not signed off): 26 passed; open: slack,
    electrical, sdc; not applicable: frozen, antenna, rebuilt, faults,
    record
    SIGNOFF OPEN mhfe_top_eco (not signed off): 27 passed; open: slack,
    electrical, sdc; not applicable: antenna, rebuilt, faults, record

    signoff-top                    open      3755
    signoff-top-eco                open      4082
    signoff: every step passed but signoff-top signoff-top-eco , open only
    on the command's own items

Each ``tool:`` row was tried again in this run, with the installed command
(``signoff`` 1.6d), and each item still fails as in run 48: ``slack``
hold/* at -140.0, -106.5 and -89.1 ps (func SS, TT, FF) and the same at
WC, TC and BC from ``host0_cpl_data[239]`` into the partition, 1,152 and
1,156 endpoints; ``electrical`` port_buffers on 2,668 host ports; ``sdc``
input_delay/shift on 1,204 ports and output_delay/shift on 1,516, judged
against the core test clock's mean arrival at WC. Every other item of both
tops passed, ``bench``, ``coverage``, ``gatesim`` and ``mutants`` among
them with the monitor's new check.

``make signoff`` wrote ``runs/signoff.csv`` again with the same content as
run 48's, so every figure of the sign-off command equals run 48's. The
project's own checks all passed (``measure-*`` steps, ``timing-table``).

After run 49
============

``make eco-reset-stopped-host-gates`` on run 49's build, outside ``make
signoff``: the stopped-host runs at gate level on run 49's top netlist with
release 1.2's partition netlist, with the monitor's new check, pass for
hosts 1 and 3 (1,098 s and 1,047 s, one after the other, 35 min 47 s in
all).

What was not run
================

* ``make measure-four-state-top-eco`` was not run on run 49's build; run 48's
  run still failed on DR-62, and run 49 changed no layout or RTL.

.. _23_shift_views.rst: 23_shift_views.rst
