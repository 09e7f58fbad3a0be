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

===  =========  ======  ========  =========  =========  ========  ====  ===============  =============================
Run  Level      Stage   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC   Cell area (um2)  Record
===  =========  ======  ========  =========  =========  ========  ====  ===============  =============================
1    mhfe_top   placed  -1,059.7  -74,621.4  -9.0       not kept  none  9,990.0          `01_top_scan_paths.rst`_
2    mhfe_top   placed  -101.6    -1,465.9   not read   0.0977    none  10,036.4         `01_top_scan_paths.rst`_
3    mhfe_top   placed  -47.3     -170.6     -9.3       0.0975    none  9,955.6          `02_top_core_paths.rst`_
3    mhfe_host  placed  +39.2     0.0        -8.6       0.0986    none  4,619.1          `02_top_core_paths.rst`_
4    mhfe_top   placed  +3.0      0.0        -9.3       0.0990    none  10,016.9         `02_top_core_paths.rst`_
5    mhfe_top   placed  -171.9    -6,468.2   -9.3       not kept  none  10,299.9         `03_top_boxes_and_trees.rst`_
6    mhfe_top   placed  -32.8     -109.5     -9.3       not kept  none  10,119.4         `03_top_boxes_and_trees.rst`_
7    mhfe_top   placed  -22.7     -22.7      -9.3       not kept  none  10,107.8         `03_top_boxes_and_trees.rst`_
8    mhfe_top   placed  +40.3     0.0        -9.3       0.0950    none  9,818.8          `03_top_boxes_and_trees.rst`_
===  =========  ======  ========  =========  =========  ========  ====  ===============  =============================

Latest placed figures
=====================

The latest placed runs are run 8 of the top and run 3 of the partition. Their
slack by group at SS is given in the following table. Hold is -9.3 ps at the
top and -8.6 ps in the partition by ideal clocks, at the ports, and is left to
the clock tree and its hold repair.

=========  ==============  ========  ========  =================================================
Level      Group           WNS (ps)  TNS (ps)  Worst path
=========  ==============  ========  ========  =================================================
mhfe_top   core_clk        +40.3     0.0       ``u_pause_ctl`` change register to ``pause_xoff``
mhfe_top   host_clk0 to 3  +169.6    0.0       ``hostN_rx_ready`` into the partition
mhfe_top   mgmt_clk        +1,452.8  0.0       ``cfg_ack_rdata`` to its port
mhfe_top   path delay      +224.0    0.0       ``rst_core_n`` to a partition's raw reset pin
mhfe_top   asynchronous    +492.2    0.0       raw resets to their synchronizers
mhfe_host  core_clk        +131.1    0.0       ``u_tx_fifo`` to ``tx_frame_data``
mhfe_host  host_clk        +39.2     0.0       ``u_dma.span_base`` to ``fetch_offer_address``
mhfe_host  path delay      +100.9    0.0       ``scan_in`` into a host_clk chain
mhfe_host  asynchronous    +587.9    0.0       ``rst_host_n`` to its synchronizer
=========  ==============  ========  ========  =================================================


.. _01_top_scan_paths.rst: 01_top_scan_paths.rst
.. _02_top_core_paths.rst: 02_top_core_paths.rst
.. _03_top_boxes_and_trees.rst: 03_top_boxes_and_trees.rst
