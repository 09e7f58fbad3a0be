.. ============================================================================
.. handoff.rst  Hand-off files of both levels and how they are made
.. ============================================================================

.. Layout runs and commits of the folders now built
.. |host_run|     replace:: run 48
.. |host_commit|  replace:: ``48f1ff5``
.. |top_run|      replace:: run 48
.. |top_commit|   replace:: ``48f1ff5``
.. |views_commit| replace:: ``48f1ff5``

######################################
Opaline-MHFE hand-off views
######################################

Each level of Opaline-MHFE is handed to chip integration as one folder of
views, built from the routed layout by ``make handoff``. The partition
``mhfe_host`` is handed over with the views that a block needs inside the top,
and the top ``mhfe_top`` with the views that the chip needs. The layout files
come from ``build/pnr/<design>/``, the top's from ``build/top_eco/pnr/mhfe_top/``
(section 1.1), and the views are written into ``build/handoff/<design>/``.


1 Files
=======

The two folders hold the files in the following table, each named after its
design. The LEF is written for the partition alone, which the top places as
a block. Every file but the checksum file and the logs is listed in the
checksum file, which ``sha256sum -c`` checks from inside the folder.

==================================  =================================  ==========================================
``build/handoff/mhfe_host/``        ``build/handoff/mhfe_top/``        Content
==================================  =================================  ==========================================
``mhfe_host.gds``                   ``mhfe_top.gds``                   Layout, with every cell, wire and via
``mhfe_host.lef``                   none                               Abstract of the partition: outline, pins
                                                                       and blocked layers
``mhfe_host_SS.lib``                ``mhfe_top_SS.lib``                Timing model of the functional mode at
                                                                       the slow corner
``mhfe_host_TT.lib``                ``mhfe_top_TT.lib``                Timing model of the functional mode at
                                                                       the typical corner
``mhfe_host_FF.lib``                ``mhfe_top_FF.lib``                Timing model of the functional mode at
                                                                       the fast corner
``mhfe_host_shift_SS.lib``          ``mhfe_top_shift_SS.lib``          Timing model of the scan shift mode at
                                                                       the slow corner
``mhfe_host_shift_TT.lib``          ``mhfe_top_shift_TT.lib``          Timing model of the scan shift mode at
                                                                       the typical corner
``mhfe_host_shift_FF.lib``          ``mhfe_top_shift_FF.lib``          Timing model of the scan shift mode at
                                                                       the fast corner
``mhfe_host.v``                     ``mhfe_top.v``                     Routed netlist, without supply pins
``mhfe_host_SS.spef``               ``mhfe_top_SS.spef``               Extracted parasitics at the slow corner
``mhfe_host_TT.spef``               ``mhfe_top_TT.spef``               Extracted parasitics at the typical corner
``mhfe_host_FF.spef``               ``mhfe_top_FF.spef``               Extracted parasitics at the fast corner
``mhfe_host.func.sdc``              ``mhfe_top.func.sdc``              Constraints of the functional mode
``mhfe_host.shift.sdc``             ``mhfe_top.shift.sdc``             Constraints of the scan shift mode
``mhfe_host.pins``                  ``mhfe_top.pins``                  Pin order, as the layout placed the pins
``mhfe_host.hold_skew_report.rst``  ``mhfe_top.hold_skew_report.rst``  Hold-buffer area and crossing skew
                                                                       (section 4)
``mhfe_host.sha256``                ``mhfe_top.sha256``                Checksums of every file above
``logs/``                           ``logs/``                          Logs of the view sessions and the Liberty
                                                                       sessions' constraint copies, not handed
                                                                       over
==================================  =================================  ==========================================

The top's Liberty views are optional for integration, which times the top
flat or by the partition's views. The kit has one set of extraction rules,
so the three SPEF files of a level hold the same parasitics.

1.1 The ECO'd partitions and the top
------------------------------------

Release 1.2's partition carries the stopped-host ECO and the reset-order
ECO (interface specification, section 7.1). It is handed over in
``build/handoff/mhfe_host_eco_reset/``, and the stopped-host partition of
release 1.1 in ``build/handoff/mhfe_host_eco/`` (``make handoff-host-eco``),
each with the same files as ``build/handoff/mhfe_host/`` but the hold-buffer
and crossing-skew report, which the project's measurements write for the
partition before the ECOs. Their layouts are ``build/eco_reset/pnr/mhfe_host/``
and ``build/eco/pnr/mhfe_host/``, and their sign-off configurations
``signoff/mhfe_host_eco_reset.toml`` and ``signoff/mhfe_host_eco.toml``.
Their LEF is the partition's. ``make compare-eco-views`` matches the
stopped-host partition's timing views with the partition's arc by arc.

The top in ``build/handoff/mhfe_top/`` is the top with release 1.2's
partition (``make top-eco``): the top's routed layout, netlist and
parasitics of the same run, unchanged, with release 1.2's partition's
views, abstract and GDS in the partition's stead. Its GDS holds that
partition, and its Liberty views are written with that partition's
views. Its report takes the hold buffers of the top's own layout and the
crossing figures of the flat run with release 1.2's partition netlist
(``build/top_eco/measure/``). Its sign-off configuration is
``signoff/mhfe_top_eco.toml``. The top's layout was built on the views of
the partition before the ECOs.

The folders now built were made by one ``make signoff`` from a clean
checkout, from the partition's layout of |host_run|, laid out at commit
|host_commit|, and the top's layout of |top_run|, laid out at commit
|top_commit| on that partition, as ``runs/README.rst`` lists them.
Their constraint copies, timing views and reports were written with the
constraints and scripts of commit |views_commit|. Both layouts were
repaired with the constraints of both modes that are handed over.


2 Layout
========

``flow/stream_gds.py`` merges the level's ``final.def`` with the cell layouts
of the kit into ``final.gds``. It reads the DEF with the technology LEF and
the cell and macro LEFs that the flow settings list, and it takes the layer
map from the kit's KLayout technology file at run time. The LEF list of that
file is replaced by the flow's own, with full paths, since the file's list
counts from the DEF's folder and a via whose LEF is not found is otherwise
dropped with only a warning.

Every cell is filled from the kit's standard-cell layouts, in the RVT, LVT and
SLVT flavours. The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_256x256``, ``fakeregfile_128x64`` and ``fakeregfile_64x64``) have no
layout in the kit, so they stay empty cells named like the macro, placed as
the DEF places them. Integration must replace them with the memory layouts.
At the top, the partition's own ``final.gds`` is merged in as the
``mhfe_host`` cell, so its four instances carry the partition's full layout.
The via cells of each level carry the level's name as a prefix, so the top's
vias and the partition's never share a cell name.

The merge checks the file that it has written and fails on any of the
following:

- an input file is missing (the DEF, a LEF, a cell layout or the
  technology file)
- a cell other than the SRAM macros has no layout
- the number of cells placed differs from the DEF's component count
- the GDS places fewer or more vias than the DEF, or a via has no cut
- the DEF names a via that no LEF or DEF defines
- the GDS holds no via cut at all

``make check-gds-cases`` runs the merge on the placed partition with a cell
library left out, with a missing cell layout, and with the DEF's via
definitions renamed, and passes only when each run fails with its own
message.


3 Timing views and constraints
==============================

Each Liberty view is written in a session of its own with one mode and one
corner loaded, from the routed database and the extracted SPEF of that
corner, because a session with several corners gives every view the slow
clock-to-output. The session reads the copied constraints of its mode
without their ``set_driving_cell`` lines, since the model would otherwise
count the port driver into every arc. It fails when a driver whose net
reaches another pin is left without parasitics, and ``make
check-views-cases`` shows this on a SPEF with one such net taken out. A
driver that reaches nothing has no wire and is only counted. The abstract
LEF is written in the functional slow corner's session.

The functional views are timed with ``scan_en`` and ``test_mode`` at 0 and
the scan inputs held at 0, so they have no setup or hold check at a scan
input, and they model each reset pin into its synchronizer. The shift views
(``<design>_shift_<corner>.lib``) are timed with ``scan_en`` and
``test_mode`` at 1: every scan input has a setup and a hold check against
its chain's clock pin, and the reset pins are the plain inputs that the
synchronizer bypass makes them. A chip times its scan shift with the shift
views. ``scripts/check_scan_views.py`` fails a shift view in which a scan
input lacks either check, and runs on each shift view as it is written, the
partition's for the top's layout and sign-off included; ``make
check-scan-view-cases`` shows it failing on a view with the checks missing,
on a pin count that differs, on a missing cell and on a missing file.

The constraints of both modes are copies of ``constraints/<design>.func.sdc``
and ``constraints/<design>.shift.sdc``. The originals take each port budget
from the register nearest the mean clock arrival, through the sign-off
helper that they source. In the copies that ``source`` line is replaced by a
procedure ``at_mean_arrival`` that returns the same words from a table of
reference registers, one a clock, chosen on the routed layout at the slow
corner. The copies therefore source nothing and read in any timer. The
Liberty sessions of each mode read that mode's copy, so a copy that does not
read on the routed layout fails the hand-off.

The netlist, the SPEF files and the pin order are copies of
``build/pnr/<design>/final.v``, ``final_<corner>.spef`` and
``pins/<design>.pins``.


4 Hold-buffer and crossing-skew report
======================================

The report ``<design>.hold_skew_report.rst`` gives the two figures that the
acceptance of each level asks for beside its views. It is written by
``scripts/handoff_report.py`` from the figures files of two of the project's
own checks, which are its make prerequisites:

- ``build/measure/hold_buffers_<design>.txt``, which
  ``scripts/measure_area.py`` counts on the routed ``final.def``
- ``build/measure/crossing_skew_<design>.txt``, which
  ``flow/measure/crossing_skew.tcl`` times on the routed netlists and their
  parasitics

A figures file is measured again whenever the layout, netlist or parasitics
that it reads are newer, so the report describes the layout in its folder.
The report names the corner and mode of every figure. It holds the
following:

- the hold buffers by cell, their area and their share of the standard-cell
  area, against the specification's limit for the level; a cell's area is
  the same at every corner and in both modes
- every crossing bus that the sign-off configuration lists (Gray pointers,
  handshake bits with the fields that they announce, and single synchronized
  levels), with its bits, shortest and longest datapath delay and bit-to-bit
  skew at SS in the functional mode, against the specification's limits;
  at the top the partition's buses are timed in each of its four copies
- every fault that either check reported

A figure over its limit is marked as missed and the folder is still built,
so the miss is handed over with it. The report fails, and leaves no report
behind, when a figures file is missing, holds a line that it cannot read, or
lacks a figure or the check's verdict. ``make check-views-cases`` shows this
with a crossing figure written with its unit
(``tests/cases/handoff_unit_suffix.sed``) and with a missing figures file.


5 Make targets
==============

The targets in the following table build the views. Each one makes what it
needs first, back to synthesis.

=====================  ======================================================
Target                 Result
=====================  ======================================================
``gds-host``           ``build/pnr/mhfe_host/final.gds``
``gds-top``            ``build/pnr/mhfe_top/final.gds``, after ``gds-host``
``handoff-host``       ``build/handoff/mhfe_host/``
``handoff-top``        ``build/handoff/mhfe_top/``
``handoff``            Both folders
``handoff-host-eco``   ``build/handoff/mhfe_host_eco/``, the ECO'd partition
``compare-eco-views``  The ECO'd partition's timing views against the others
``check-gds-cases``    The merge's bad cases
``check-views-cases``  The bad cases of the timing views and the report
``signoff``            Both levels built and signed off, then every measured
                       check
=====================  ======================================================


6 Sign-off run
==============

``make signoff`` runs the steps below. Steps named side by side run at
once, and otherwise they follow one another, since one sign-off run takes
tens of minutes and up to 36 GB.

#. ``gds-host``, then ``handoff-host``
#. ``signoff run signoff/mhfe_host.toml --record`` beside ``gds-top`` and
   beside ``gds-host-eco``, ``signoff run signoff/mhfe_host_eco.toml
   --record``, ``handoff-host-eco`` and ``compare-eco-views``
#. ``signoff run signoff/mhfe_top.toml --record`` beside every target in
   ``MEASURE_TARGETS``, which the make files under ``mk/`` extend
#. ``handoff-top``
#. ``timing-table``, the flow's and the sign-off timer's slack and Liberty
   files at each level, mode and corner

A step passes when its command exits with 0, and a sign-off run also needs
the verdict PASS in its report. A sign-off run whose verdict is OPEN, and
whose every open item stands on a pending row that starts with ``tool:``, is
counted open: it is not signed off, and it does not fail the run
(``scripts/signoff_verdict.py``). A failed step does not stop the run. A
step whose build failed is skipped and counts as failed. The partition's
sign-off and its checks (targets ending in ``-host``) need the partition's
build, and every other step needs both builds. Both sign-off runs write
their figures to ``runs/signoff.csv``, which is then committed. At the end
the run prints a table of every step with its result, time and log, from
``build/handoff/signoff/summary.txt``, and it fails if any step failed or
was skipped.
