.. ============================================================================
.. 23_shift_views.rst  Release 1.3 run
.. ============================================================================

=====================================================================
Run 48: shift-mode timing views at both levels
=====================================================================

Release 1.2 is run 47 (`22_reset_order_and_top_eco.rst`_). Run 48 is one
``make signoff`` from a clean checkout of commit ``48f1ff5`` with an empty
build folder. It builds both levels from synthesis to GDS, applies both
ECOs to the routed partition, writes every level's timing views in both
modes, and signs off the partition, both ECO'd partitions, the top and the
top with release 1.2's partition.

Views without checks at the scan inputs
=======================================

Up to release 1.2 every timing view of either level was written from the
level's functional constraints alone. Those hold ``scan_in`` at 0 by case
analysis, and ``write_timing_model`` then gives a scan input no timing
group at all; written from the shift constraints, with ``scan_en`` and
``test_mode`` at 1, the same layout's view has ``setup_rising`` and
``hold_rising`` at all 8. The partition's views were read by the top's layout and by the sign-off of
both tops in both modes, so in the top's shift mode the 32 partition chain
heads ``u_hostN/scan_in[*]`` were no endpoint of the sign-off command or of
the top's shift-mode hold repair (``12_shift``, ``15_eco_shift``); only the
project's flat timing checked them. The top's hand-off Liberty had no check
at any of its 40 ``scan_in`` pins, and, with ``test_mode`` at 0, modelled
the reset pins into their synchronizers rather than as the plain inputs of
the shift mode.

``scripts/check_scan_views.py`` fails a view in which a scan input has no
setup or no hold check with a constraint table. On release 1.2's views,
rebuilt from commit ``9f634d8`` in a build folder of their own (the views
that the top read in the shift mode, and the views handed off), it fails
at every corner:

.. code-block:: text

    $ check_scan_views.py build/pnr/mhfe_host/abstract/mhfe_host_SS.lib --cell mhfe_host --pins 'scan_in*' --count 8
    scan views: build/pnr/mhfe_host/abstract/mhfe_host_SS.lib: 8 pins, checked against no clock
    scan views: FAIL 8 of 8 pins without setup and hold checks: scan_in[0] (no setup and no hold check), ...
    $ check_scan_views.py build/handoff/mhfe_host_eco_reset/mhfe_host_FF.lib --cell mhfe_host --pins 'scan_in*' --count 8
    scan views: FAIL 8 of 8 pins without setup and hold checks: scan_in[0] (no setup and no hold check), ...
    $ check_scan_views.py build/handoff/mhfe_top/mhfe_top_FF.lib --cell mhfe_top --pins 'scan_in*' --count 40
    scan views: build/handoff/mhfe_top/mhfe_top_FF.lib: 40 pins, checked against no clock
    scan views: FAIL 40 of 40 pins without setup and hold checks: scan_in[0] (no setup and no hold check), ...

The same holds at SS, TT and FF for the partition's abstract views, the
hand-off views of the partition and of release 1.2's partition, and the
top's hand-off views (nine of nine files fail at each level).

The mend
========

* Each routed partition, the stopped-host and release 1.2's partitions
  among them, gets views of both modes, one session a mode and corner:
  ``mhfe_host_<corner>.lib`` from the functional constraints, as before, and
  ``mhfe_host_shift_<corner>.lib`` from the shift constraints, with
  ``scan_en`` and ``test_mode`` at 1. Each shift view must pass the check
  as it is written.
* Every session of the top that times the shift constraints reads the
  partition's shift views: the shift stage on global routes, the shift ECO
  pass on extracted wires and the flow's shift slack reports.
* The sign-off command takes a macro's Liberty by corner, not by mode. Both
  top configurations time the shift mode at WC, TC and BC, the kit's other
  names of SS, TT and FF, with the same cell libraries and RC, and give the
  partition's shift views under those names. The command's ``corners``
  group passes on them (14 items).
* Each level's hand-off folder adds ``<design>_shift_<corner>.lib``, written
  from the copied shift constraints and checked at every scan input, 8 at
  the partition and 40 at the top. The functional views keep their names.

The top's layout
================

The top's stages up to global routing are the same as release 1.2's, byte
for byte (``9_placed`` and ``11_groute``). From the shift stage on, the
layout is new, since that stage now reads the partition's shift views. The
figures of the top's stages, against release 1.2's top rebuilt from its
commit, are given in the following table.

===========================================  ================  ================
Figure                                       Release 1.2       Run 48
===========================================  ================  ================
Shift stage: endpoints missing hold          1,172             1,180
Shift stage: hold buffers added              475               476
Routed repair (``14_eco``), round 1          undone: setup     kept: setup
                                             -85.9 ps          +12.1 ps
Routed repair: cells added                   0                 1,296 (973
                                                               buffers, 323
                                                               hold buffers)
Shift ECO pass: worst hold at the padded     +14.9 ps          +10.2 ps
inputs, FF; cells added                      0                 0
Components in the routed DEF                 358,941           361,211
Hold-buffer share                            3.87%             4.07%
===========================================  ================  ================

With the shift views the shift stage finds 8 more endpoints that miss hold
on global routes; which ones was not read. Its worst hold, -140.0 ps in
both, is that of the host inputs on the pending ``tool:`` row. The shift
ECO pass pads the scan inputs and the top's raw resets: with the shift views
the 32 partition chain heads are among its endpoints, and none needed a
buffer. The routed repair's first round differs from release 1.2's because
its start differs by the shift stage's one buffer, and it was kept here.

Sign-off with the shift views
=============================

The partition's, the stopped-host partition's and release 1.2's
partition's runs read SIGNOFF PASS, with release 1.2's figures to 0.1 ps
(setup +40.6 ps at SS, hold +8.0 ps at FF). The worst sign-off slack of
both tops, the same for each to 0.1 ps, and the project's flat timing are
given in the following table in ps. The flat run times setup at SS alone,
and the shift mode's corners SS, TT and FF are named WC, TC and BC in the
sign-off runs.

=====  ======  ========  ========  ====================  ==========  ==========
Mode   Corner  Setup     Hold      Hold at the 32 chain  Flat setup  Flat hold
                                   heads                 (both)      (both)
=====  ======  ========  ========  ====================  ==========  ==========
func   SS      +32.2     -140.0    not timed             +9.4        +19.3
func   TT      +99.5     -106.5    not timed             not run     +12.2
func   FF      +136.1    -89.1     not timed             not run     +8.1
shift  SS      +482.2    -140.0    +38.4                 +131.5      +19.3
shift  TT      +549.5    -106.5    +23.4                 not run     +12.2
shift  FF      +586.1    -89.1     +8.1                  not run     +8.1
=====  ======  ========  ========  ====================  ==========  ==========

With the shift views the 32 partition chain heads ``u_hostN/scan_in[*]``
are endpoints of the shift mode, and each meets setup (+7,283 ps or more)
and hold; the worst is ``u_host1/scan_in[6]`` from ``scan_in[22]`` at FF.
The worst hold of each mode and corner is still that of the 1,152 host
data inputs, on the pending ``tool:`` row, counted from the clock's source
edge. The shift views also make the raw host resets plain inputs, with
checks on the partition's core_clk and host_clk, and the four
``rst_hostN_n`` show the same fault: -60.5, -52.8 and -56.0 ps at SS, TT
and FF. The project's flat timing, where the partitions' registers count,
meets hold at every endpoint of both modes: in the shift mode the host
test clocks' groups read +19.3, +12.2 and +8.1 ps at SS, TT and FF, and
the asynchronous group +26.7, +18.7 and +16.0 ps; the top with release
1.2's partition reads +19.3, +12.3 and +8.1 ps at the host clocks.

The flow's and the sign-off timer's hold at the padded test inputs agree
within 2.2 ps at every shift corner (``make timing-table``), with the same
21 Liberty files by content in every session; at FF the worst padded input
is now a partition chain head, ``scan_in[22]``, at +10.3 ps in the flow and
+8.1 ps at sign-off.

Both tops read SIGNOFF FAIL, on the ``sdc`` group besides the two open
items. Its items ``input_delay/shift`` and ``output_delay/shift`` read the
host ports' shift budgets, 0 and 2.0 ns, which the constraints set against
each host pin's own test clock ``test_clk_hostN`` (the effective
constraints write them with ``-clock test_clk_host0`` and no reference
pin, since no register of the top is on that clock), as [-0.3232, 1.677]
and [0.3232, 2.323] ns "against the mean clock arrival at WC": 323.2 ps is
the mean arrival of ``test_clk``, the core copy, whose reference register
in that session is ``u_arbiter.frame_len[71]`` at 323.2 ps. The same items
passed in runs 46 and 47 with the functional views. In the shift views the
one host-side pin with a check on the partition's core_clk is ``rst_host_n``
(besides the core chain heads ``scan_in[1:0]``, which the top times on
``test_clk``).

The same run of the ``sdc`` group alone, with the shift views in which the
two timing groups of ``rst_host_n`` against core_clk are taken out and all
else is kept, passes all 27 items, the two shift budgets among them (a
scratch configuration outside the tree, on run 48's layout). So the
command judges every host port of a host pin's test clock against the
core test clock's mean arrival as soon as one of them, the raw host reset,
reaches a check on the partition's core_clk. The 1,200 host data ports
reach only host_clk checks. This is taken as the command's fault: the two
items are pending rows whose reasons start with ``tool:``, for both tops,
and the constraints and views stay as they are, since the reset does
reach core-side registers in the shift mode and the views must say so.

Run 48
======

Run 48 is one ``make signoff`` from a clean checkout of commit ``48f1ff5``
with an empty build folder. It took 3 h 8 min. The verdicts and the end of
the step table read as follows.

.. code-block:: text

    SIGNOFF PASS mhfe_host: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS mhfe_host_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS mhfe_host_eco_reset: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF FAIL mhfe_top (not signed off): 26 passed; failed: sdc; open:
    slack, electrical; not applicable: frozen, antenna, rebuilt, faults,
    record
    SIGNOFF FAIL mhfe_top_eco (not signed off): 27 passed; failed: sdc;
    open: slack, electrical; not applicable: antenna, rebuilt, faults,
    record

    signoff-top                    FAIL      3762
    gds-top-eco                    pass       134
    measure-top-eco                pass       413
    signoff-top-eco                FAIL      4396
    handoff-host-eco-reset         pass       103
    handoff-top                    pass       476
    timing-table                   pass        42
    signoff: 2 of 28 steps failed or were skipped

Every other step passed, the project's own checks among them: hold
buffers 3.35% and 4.07%, SLVT 3.12% and 5.77%, partition utilization
54.83%, core_clk 383.3 ps of insertion and 87.2 ps of skew, host_clk 216.8
and 68.8 ps, crossing skew 84.8 ps (85.4 ps with release 1.2's partition),
and the scan shift through all 40 chains, 96,127 bits and none wrong, on
both tops. Coverage is 99.1% of lines and 98.0% of branches at the top,
mutants 90% of all and 95% of control, and the top with release 1.2's
partition added, removed and resized no cell. A whole ``.ci/run`` on a
clean clone of ``48f1ff5``, with an empty ``HOME``, passed beside run 48 in
899 s.

After run 48
============

On run 48's build, after the run and outside ``make signoff``:

* ``signoff run --only sdc`` of each top with the two new pending rows:
  ``sdc`` reads OPEN for both, 25 of 27 items passed and the two shift
  budget items open on their rows (4,706 s each, side by side).
* ``make eco-reset-stopped-host-gates``: the stopped-host runs at gate
  level on run 48's top netlist with release 1.2's partition netlist pass
  for hosts 1 and 3 (1,298 s and 1,357 s).
* ``make measure-four-state-top-eco``: the gate-level four-state reset run
  of the top with release 1.2's partition still leaves the four
  ``hostN_req_valid`` unknown, as listed (DR-62).

What was not run, and what stays open
=====================================

* Run 48's whole runs of the tops read SIGNOFF FAIL on the two ``sdc``
  items, before their rows were added. The whole runs with the rows are
  run 49's (`24_whole_runs_with_tool_rows.rst`_).
* Which 8 more endpoints the shift stage found missing hold on global
  routes was not read.
* The four-state runs with register traffic on release 1.2's RTL were not
  run again; their cause, the request toggle without reset, is unchanged
  (DR-62). DR-63 stays open.
* The partition's area checks were not run on release 1.2's partition.

.. _22_reset_order_and_top_eco.rst: 22_reset_order_and_top_eco.rst
.. _24_whole_runs_with_tool_rows.rst: 24_whole_runs_with_tool_rows.rst
