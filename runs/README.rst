.. ============================================================================
.. README.rst  Run table of the layout flow
.. ============================================================================

====
Runs
====

Each row below is a layout run that decided something. Timing is read at the
slow corner (SS) with 5% OCV, the specification's uncertainty and ideal
clocks, from the flow's placed report (``placed_summary_SS.txt``). WNS is the
worst group's, TNS the sum over every group, hold the worst hold slack by
ideal clocks. Overflow is global placement's final figure. No run has been
routed, so none has a DRC count yet. The record of each run gives its paths,
the diagnosis and the change that followed.

===  =========  ======  ========  =========  =========  ========  ====  ===============  ========================
Run  Level      Stage   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC   Cell area (um2)  Record
===  =========  ======  ========  =========  =========  ========  ====  ===============  ========================
1    mhfe_top   placed  -1,059.7  -74,621.4  -9.0       not kept  none  9,990.0          `01_top_scan_paths.rst`_
2    mhfe_top   placed  -101.6    -1,465.9   not read   0.0977    none  10,036.4         `01_top_scan_paths.rst`_
===  =========  ======  ========  =========  =========  ========  ====  ===============  ========================

.. _01_top_scan_paths.rst: 01_top_scan_paths.rst
