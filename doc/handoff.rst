.. ============================================================================
.. handoff.rst  Hand-off files of both levels and how they are made
.. ============================================================================

######################################
Opaline-MHFE hand-off views
######################################

Each level of Opaline-MHFE is handed to chip integration as one folder of
views, built from the routed layout by ``make handoff``. The partition
``mhfe_host`` is handed over with the views that a block needs inside the top,
and the top ``mhfe_top`` with the views that the chip needs. The layout files
come from ``build/pnr/<design>/``, and the views are written into
``build/handoff/<design>/``.


1 Files
=======

Each folder holds the files in the following table, all named after the
design. The LEF is written for the partition alone, which the top places as
a block.

========================  ===================================================
File                      Content
========================  ===================================================
``<design>.gds``          Layout, with every cell, wire and via
``<design>.lef``          Abstract of the partition: outline, pins and
                          blocked layers
``<design>_SS.lib``       Timing model at the slow corner
``<design>_TT.lib``       Timing model at the typical corner
``<design>_FF.lib``       Timing model at the fast corner
``<design>.v``            Routed netlist, without supply pins
``<design>_SS.spef``      Extracted parasitics at the slow corner
``<design>_TT.spef``      Extracted parasitics at the typical corner
``<design>_FF.spef``      Extracted parasitics at the fast corner
``<design>.func.sdc``     Constraints of the functional mode
``<design>.shift.sdc``    Constraints of the scan shift mode
``<design>.pins``         Pin order, as the layout placed the pins
``<design>.sha256``       Checksums of every file above
========================  ===================================================

The partition folder has every file. The top folder has every file but the
LEF, and its Liberty views are optional for integration, which times the
top flat or by the partition's views.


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

Each Liberty view is written in a session of its own with one corner loaded,
from the routed database and the extracted SPEF of that corner, because a
session with several corners gives every view the slow clock-to-output. The
session reads the copied functional constraints without their
``set_driving_cell`` lines, since the model would otherwise count the port
driver into every arc. It fails when a driver whose net reaches another pin
is left without parasitics, and ``make check-views-cases`` shows this on a
SPEF with one such net taken out. A driver that reaches nothing has no wire
and is only counted. The abstract LEF is written in the slow corner's
session.

The constraints of both modes are copies of ``constraints/<design>.func.sdc``
and ``constraints/<design>.shift.sdc``. The originals take each port budget
from the register nearest the mean clock arrival, through the sign-off
helper that they source. In the copies that ``source`` line is replaced by a
procedure ``at_mean_arrival`` that returns the same words from a table of
reference registers, one a clock, chosen on the routed layout at the slow
corner. The copies therefore source nothing and read in any timer. The
Liberty sessions read the functional copy, so a copy that does not read on
the routed layout fails the hand-off.

The netlist, the SPEF files and the pin order are copies of
``build/pnr/<design>/final.v``, ``final_<corner>.spef`` and
``pins/<design>.pins``.


4 Make targets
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
``check-gds-cases``    The merge's bad cases
``check-views-cases``  The timing views' bad case
``signoff``            Both levels built and signed off, then every measured
                       check
=====================  ======================================================


5 Sign-off run
==============

``make signoff`` runs the steps below one after another, since one sign-off
run takes tens of minutes and up to 36 GB.

#. ``gds-host``, then ``handoff-host``, then ``gds-top``
#. ``signoff run signoff/mhfe_host.toml``, then
   ``signoff run signoff/mhfe_top.toml``
#. every target in ``MEASURE_TARGETS``, which the make files under ``mk/``
   extend

A step passes when its command exits with 0, and a sign-off run also needs
the verdict PASS in its report. A failed step does not stop the run. A step
whose build failed is skipped and counts as failed. The partition's sign-off
and its checks (targets ending in ``-host``) need the partition's build, and
every other step needs both builds. At the end the run prints a table of
every step with its result, time and log, from
``build/handoff/signoff/summary.txt``, and it fails if any step failed or was
skipped.
