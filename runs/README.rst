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
3    mhfe_top   placed  -47.3     -170.6     -9.3       0.0975    none  9,955.6          `02_top_core_paths.rst`_
3    mhfe_host  placed  +39.2     0.0        -8.6       0.0986    none  4,619.1          `02_top_core_paths.rst`_
4    mhfe_top   placed  +3.0      0.0        -9.3       0.0990    none  10,016.9         `02_top_core_paths.rst`_
===  =========  ======  ========  =========  =========  ========  ====  ===============  ========================

.. _01_top_scan_paths.rst: 01_top_scan_paths.rst
.. _02_top_core_paths.rst: 02_top_core_paths.rst
