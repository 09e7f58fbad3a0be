.. ============================================================================
.. README.rst  Run table of the layout flow
.. ============================================================================

====
Runs
====

Each row below is a layout run that decided something. The record of each
run gives its paths or the check's lines, the diagnosis and the change that
followed. Runs 1 to 8 stopped at placement. Their timing is read at the slow
corner (SS) with 5% OCV, the specification's uncertainty and ideal clocks,
from the flow's placed report (``placed_summary_SS.txt``). WNS is the worst
group's, TNS the sum over every group, hold the worst hold slack by ideal
clocks. Overflow is global placement's final figure. The placed runs are
given in the following table.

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

Runs past placement
===================

Runs 9 onward build the clock trees and go on towards a routed layout. Up
to run 19 the stages after the tree ran in the order ``10_cts``,
``11_shift``, ``12_groute`` and ``13_route``, and from run 20 in the order
``10_cts``, ``11_groute``, ``12_shift`` and ``13_route`` (record 12). The
timing is read with the built trees at the stage reached, from the flow's
worst slack with placement's or global route's wire estimates, and for
``final`` from the extracted layout (``final_summary.txt``). WNS is the
setup slack at SS and hold the worst hold slack over SS, TT and FF in the
functional mode. Where global route failed or was stopped, they are those
after the clock tree. Overflow is the tracks over capacity at the end of
the last global route that the run finished, and DRC the router's
violation count. Cell area is that of the standard cells without the taps,
read from the layout by the hold-buffer script. Figures of runs whose logs
were overwritten are marked as not kept. The runs past placement are given
in the following table.

===  =========  =========  ========  ========  =========  ========  ========  ===============  =============================================
Run  Level      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC       Cell area (um2)  Record
===  =========  =========  ========  ========  =========  ========  ========  ===============  =============================================
9    mhfe_host  10_cts     -105.0    not kept  -69.9      none      none      not kept         `04_port_delays_on_the_tree.rst`_
10   mhfe_host  10_cts     -105.0    not kept  -208.9     none      none      not kept         `05_memory_clock_taps.rst`_
11   mhfe_host  11_shift   not kept  not kept  not kept   none      none      not kept         `06_shift_mode_hold.rst`_
12   mhfe_host  13_route   not kept  not kept  not kept   not kept  11        not kept         `07_memory_pin_access.rst`_
13   mhfe_host  13_route   not kept  not kept  not kept   not kept  588       not kept         `07_memory_pin_access.rst`_
14   mhfe_host  13_route   not kept  not kept  not kept   not kept  340       not kept         `07_memory_pin_access.rst`_
15   mhfe_host  final      +31.7     0.0       +3.3       not kept  0         5,005.6          `10_routed_partition.rst`_
16   mhfe_host  final      -51.9     not kept  +6.3       not kept  not kept  not kept         `08_memory_taps_and_skew.rst`_
17   mhfe_host  final      +49.2     0.0       +4.2       14        0         4,904.9          `10_routed_partition.rst`_
18   mhfe_top   12_groute  -236.1    not read  -151.3     6,708     none      not kept         `11_top_first_global_route.rst`_
19   mhfe_top   12_groute  -133.2    -2,435.9  -141.3     11,654    none      10,651.7         `11_top_first_global_route.rst`_
20   mhfe_host  final      +36.8     0.0       +6.8       not kept  0         not kept         `12_shift_repair_after_global_route.rst`_
21   mhfe_host  final      +39.6     0.0       +8.1       1         0         4,858.4          `15_partition_grid_and_fill.rst`_
22   mhfe_top   12_groute  -57.1     not read  -141.3     not kept  none      not kept         `14_top_spine_and_routed_repair.rst`_
23   mhfe_top   11_groute  -24.6     not read  -141.3     1,033     none      not kept         `14_top_spine_and_routed_repair.rst`_
24   mhfe_top   10_cts     -71.6     not read  -141.3     none      none      not kept         `13_macro_clock_taps_by_arrival.rst`_
25   mhfe_top   10_cts     not kept  not read  -141.3     none      none      not kept         `13_macro_clock_taps_by_arrival.rst`_
26   mhfe_top   final      -59.0     -1,027.8  -124.6     not kept  0         12,204.1         `16_first_routed_top.rst`_
27   mhfe_top   final      +8.6      not read  -113.5     1,574     0         not kept         `17_routed_repair_and_test_nets.rst`_
28   mhfe_top   final      +5.4      not read  -125.8     not kept  0         not kept         `17_routed_repair_and_test_nets.rst`_
29   mhfe_top   13_route   -364.0    -198,449  -118.9     not kept  stopped   not kept         `17_routed_repair_and_test_nets.rst`_
30   mhfe_host  final      +28.1     0.0       +9.3       not kept  0         4,809.5          `17_routed_repair_and_test_nets.rst`_
31   mhfe_top   final      -12.7     -50.0     -125.8     2,360     0         12,293.8         `17_routed_repair_and_test_nets.rst`_
32   mhfe_top   final      +1.0      0.0       -125.8     171       0         10,624.7         `18_regions_and_bump_mesh.rst`_
33   mhfe_host  final      +28.2     0.0       +9.1       not kept  0         not kept         `19_hold_cells_and_memory_taps.rst`_
33   mhfe_top   final      +6.1      0.0       -124.8     not kept  0         not kept         `19_hold_cells_and_memory_taps.rst`_
34   mhfe_host  final      +22.6     0.0       +10.6      3         0         not kept         `19_hold_cells_and_memory_taps.rst`_
34   mhfe_top   final      +28.9     0.0       -142.1     139       0         not kept         `19_hold_cells_and_memory_taps.rst`_
35   mhfe_host  final      +36.9     0.0       +10.1      2         0         4,861.8          `19_hold_cells_and_memory_taps.rst`_
35   mhfe_top   final      +24.0     0.0       -140.0     not kept  0         not kept         `19_hold_cells_and_memory_taps.rst`_
36   mhfe_host  final      +36.9     0.0       +10.1      2         0         4,861.8          `19_hold_cells_and_memory_taps.rst`_
36   mhfe_top   final      +32.0     0.0       -140.0     104       0         10,182.4         `19_hold_cells_and_memory_taps.rst`_
37   mhfe_host  final      +36.9     0.0       +10.1      2         0         4,862.3          `19_hold_cells_and_memory_taps.rst`_
37   mhfe_top   final      -50.5     not read  -140.0     115       0         10,485.6         `19_hold_cells_and_memory_taps.rst`_
38   mhfe_top   final      +10.1     not read  -140.0     not kept  0         not kept         `20_reset_trunks_and_tap_retune.rst`_
39   mhfe_top   final      +22.9     not read  -140.0     250       0         10,560.1         `20_reset_trunks_and_tap_retune.rst`_
40   mhfe_top   final      +22.9     not read  -140.0     250       0         10,560.8         `20_reset_trunks_and_tap_retune.rst`_
41   mhfe_host  final      +36.9     0.0       +10.1      2         0         4,862.3          `20_reset_trunks_and_tap_retune.rst`_
41   mhfe_top   final      +22.9     not read  -140.0     250       0         10,560.8         `20_reset_trunks_and_tap_retune.rst`_
42   mhfe_host  final      +36.9     0.0       +10.1      2         0         4,862.3          `20_reset_trunks_and_tap_retune.rst`_
42   mhfe_top   final      +22.9     not read  -140.0     250       0         10,560.8         `20_reset_trunks_and_tap_retune.rst`_
43   mhfe_host  final      +36.9     0.0       +8.6       not kept  0         4,862.2          `21_extracted_budgets_and_stopped_host.rst`_
43   mhfe_top   final      -142.2    not read  -140.0     not kept  0         not kept         `21_extracted_budgets_and_stopped_host.rst`_
44   mhfe_host  final      +36.9     0.0       +8.6       1         0         4,862.2          `21_extracted_budgets_and_stopped_host.rst`_
44   mhfe_top   final      +13.1     not read  -140.0     184       0         10,360.4         `21_extracted_budgets_and_stopped_host.rst`_
45   mhfe_host  final      +36.9     0.0       +8.6       1         0         4,862.2          `21_extracted_budgets_and_stopped_host.rst`_
45   mhfe_top   final      +13.1     not read  -140.0     184       0         10,360.4         `21_extracted_budgets_and_stopped_host.rst`_
46   mhfe_host  final      +36.9     0.0       +8.6       1         0         4,862.2          `21_extracted_budgets_and_stopped_host.rst`_
46   mhfe_top   final      +13.1     not read  -140.0     184       0         10,360.4         `21_extracted_budgets_and_stopped_host.rst`_
47   mhfe_host  final      +36.9     0.0       +8.6       1         0         4,862.2          `22_reset_order_and_top_eco.rst`_
47   mhfe_host  eco_reset  +36.9     0.0       +8.6       none      0         4,863.0          `22_reset_order_and_top_eco.rst`_
47   mhfe_top   final      +13.1     not read  -140.0     184       0         10,360.4         `22_reset_order_and_top_eco.rst`_
48   mhfe_host  final      +36.9     0.0       +8.6       1         0         4,862.2          `23_shift_views.rst`_
48   mhfe_host  eco_reset  +36.9     0.0       +8.6       none      0         4,863.0          `23_shift_views.rst`_
48   mhfe_top   final      +9.4      not read  -140.0     184       0         10,433.2         `23_shift_views.rst`_
===  =========  =========  ========  ========  =========  ========  ========  ===============  =============================================

Runs 15 to 17 also decided the memory clock buffers
(`08_memory_taps_and_skew.rst`_) and the bound on the register handshake's
fields (`09_handshake_skew.rst`_). Runs 20, 21 and 23 also decided the
macro clock taps by arrival (`13_macro_clock_taps_by_arrival.rst`_), and
runs 24 and 25 were tried on the top's clock tree and dropped there. Run 22
is the first on the top's outline of 652.752 x 261.090 um, and run 23
stopped in the repair on global routes, which the top now skips
(`14_top_spine_and_routed_repair.rst`_). The sign-off of run 17's layout
led to run 21's grid, fill and port buffers
(`15_partition_grid_and_fill.rst`_). Run 32 removed the top's placement
regions once the cells are placed and widened its bump mesh, which closed
its clock slew, core_clk skew, IR drop and flat setup
(`18_regions_and_bump_mesh.rst`_). Runs 33 to 37 freed the delay cells for
hold repair alone, bounded the memory clock taps, added the shift ECO stage
for the scan inputs, and end in run 37, one ``make signoff`` from a clean
checkout (`19_hold_cells_and_memory_taps.rst`_). Runs 33 to 35 were built
from synthesis in a separate build folder, and run 36 was also rebuilt by
``make signoff`` byte for byte. Runs 38 to 42 gave the top's raw resets
buffered trunks and moved its macro clock taps on the extracted wires,
which closed its setup and its core_clk skew, and end in run 42, one
``make signoff`` from a clean checkout
(`20_reset_trunks_and_tap_retune.rst`_). Runs 38 to 40 rebuilt the top
alone in a separate build folder on the partition of run 37, and run 41's
sign-off found the trunk nets named like their buffers.
Runs 43 to 46 read the extracted wires before the constraints in the ECO
stages, loaded the sign-off timer's libraries at every corner and added
the stopped-host ECO (`21_extracted_budgets_and_stopped_host.rst`_). Run 43
was built in a separate build folder, and its top missed setup after the
shift ECO stage's limit repair, which now runs in the functional stage
alone. Run 44, ``make signoff`` from a clean checkout, stopped at its
first hand-off on a bus list that did not follow the sign-off files'
include, and its second attempt was stopped during the top's sign-off run.
Run 45's timing table found three memory views that the top's sessions did
not load, and run 46 is the release run. Runs 44 to 46 have the same
layouts.
Run 47 is release 1.2's run, one ``make signoff`` from a clean checkout,
with the reset-order ECO on the stopped-host partition (the row
``eco_reset``) and the top with that partition
(`22_reset_order_and_top_eco.rst`_). Its partition and top are run 46's
layouts byte for byte.
Run 48 is release 1.3's run, one ``make signoff`` from a clean checkout,
in which every level's timing views come in both modes and the top's shift
stages read the partition's shift views (`23_shift_views.rst`_). Its
partition and ECO'd partitions are release 1.2's layouts byte for byte,
and its top is laid out anew from the shift stage on.
Run 49 is one ``make signoff`` from a clean checkout of commit
``1a590df``, with the same RTL, constraints and flow as run 48 and the
``sdc`` pending rows added after it (`24_whole_runs_with_tool_rows.rst`_).
Its flow figures equal run 48's rows (final summaries at SS, TT and FF and
cell areas of 10,433.2 and 4,862.2 um2 read), and ``make signoff`` wrote
``runs/signoff.csv`` with run 48's content. Both tops read SIGNOFF OPEN.

Latest routed figures
=====================

The latest routed run is run 49, built and signed off by one
``make signoff`` from a clean checkout of commit ``1a590df``. Its figures
equal run 48's, which `23_shift_views.rst`_ gives by the flow, the
project's own checks and the sign-off command. The partition's and both
ECO'd partitions' runs read SIGNOFF PASS. Both tops' runs read SIGNOFF
OPEN, with ``slack``, ``electrical`` and ``sdc`` open only on pending rows
of the sign-off command's own (`24_whole_runs_with_tool_rows.rst`_); run
48's read SIGNOFF FAIL on the ``sdc`` items before those rows were added. The top's flat timing gives every group's slack at each
corner and mode in ``build/measure/flat_timing_mhfe_top.txt``.

Latest placed figures
=====================

The last placed reports are those of run 8 of the top and run 3 of the
partition. Their slack by group at SS is given in the following table. Hold
is -9.3 ps at the top and -8.6 ps in the partition by ideal clocks, at the
ports, and is left to the clock tree and its hold repair.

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
.. _04_port_delays_on_the_tree.rst: 04_port_delays_on_the_tree.rst
.. _05_memory_clock_taps.rst: 05_memory_clock_taps.rst
.. _06_shift_mode_hold.rst: 06_shift_mode_hold.rst
.. _07_memory_pin_access.rst: 07_memory_pin_access.rst
.. _08_memory_taps_and_skew.rst: 08_memory_taps_and_skew.rst
.. _09_handshake_skew.rst: 09_handshake_skew.rst
.. _10_routed_partition.rst: 10_routed_partition.rst
.. _11_top_first_global_route.rst: 11_top_first_global_route.rst
.. _12_shift_repair_after_global_route.rst: 12_shift_repair_after_global_route.rst
.. _13_macro_clock_taps_by_arrival.rst: 13_macro_clock_taps_by_arrival.rst
.. _14_top_spine_and_routed_repair.rst: 14_top_spine_and_routed_repair.rst
.. _15_partition_grid_and_fill.rst: 15_partition_grid_and_fill.rst
.. _16_first_routed_top.rst: 16_first_routed_top.rst
.. _17_routed_repair_and_test_nets.rst: 17_routed_repair_and_test_nets.rst
.. _18_regions_and_bump_mesh.rst: 18_regions_and_bump_mesh.rst
.. _19_hold_cells_and_memory_taps.rst: 19_hold_cells_and_memory_taps.rst
.. _20_reset_trunks_and_tap_retune.rst: 20_reset_trunks_and_tap_retune.rst
.. _21_extracted_budgets_and_stopped_host.rst: 21_extracted_budgets_and_stopped_host.rst
.. _22_reset_order_and_top_eco.rst: 22_reset_order_and_top_eco.rst
.. _23_shift_views.rst: 23_shift_views.rst
.. _24_whole_runs_with_tool_rows.rst: 24_whole_runs_with_tool_rows.rst
