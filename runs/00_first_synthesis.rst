.. ============================================================================
.. 00_first_synthesis.rst  First full synthesis and the queue count
.. ============================================================================

==========================================
First full synthesis and ``TX_QUEUES``
==========================================

1 Run
=====

The first synthesis of the whole RTL ran at the slow corner with the
project's script (``make synth-host synth-top``), with ``TX_QUEUES`` at the
planned 8. The partition was synthesized alone and the top with the
partition as a black box. The counts by unit come from
``scripts/unit_cells.py`` on the two netlists.

The partition's units are given in the following table.

=====================  =======  ==========  =========
Unit                   Cells    Registers   Plan
=====================  =======  ==========  =========
``u_dma`` with cache   10,439   2,392       9,500
``u_regs``             6,783    1,478       2,500
``u_tx_fifo``          5,015    2,199       3,500
``u_rx_fifo``          1,590    748         2,500
Port registers         4,672    1,599       4,000
**mhfe_host**          28,609   8,464       22,000
=====================  =======  ==========  =========

The top's own units are given in the following table.

============================  =======  ==========  =========
Unit                          Cells    Registers   Plan
============================  =======  ==========  =========
``g_rx_buffer`` (four)        13,942   4,512       7,000
``u_mac_tx``                  8,540    1,966       4,500
``u_arbiter``                 7,043    3,016       2,500
``u_mac_rx``                  5,539    1,172       3,000
Bus stages                    4,512    2,278       2,000
``u_cfg_regs``                1,981    491         1,500
``u_classifier``              992      190         2,000
``u_pause_ctl``               882      109         800
**mhfe_top** (own logic)      43,561   13,765      23,000
============================  =======  ==========  =========

2 Diagnosis
===========

The whole design came to 4 x 28,609 + 43,561 = 158,000 synthesized cells,
against the 106,000 of the requirements. Every register is kept by name for
the checks against the RTL, and each flip-flop carries an inverter, because
the kit's only scan flip-flop has an inverted output and synthesis keeps each
register's polarity. The per-queue state is the part that the sizing
parameter moves: trial syntheses at 4, 8 and 16 queues gave about 600 cells a
queue in the DMA engine and 740 in the partition registers, about 1,350 a
queue and partition.

3 Change
========

``TX_QUEUES`` was set to 4, the lowest value allowed, which is the value
nearest 106,000. The synthesis at commit ``9461b71`` gave 24,287 cells for the
partition and 42,050 for the top's own logic, about 139,000 for the whole
design. The design stays over the target. Nothing was removed or added to
reach a figure; the remaining excess is listed in the design review table.

============  ==========  ==========  ============
Queues        Partition   Top         Whole design
============  ==========  ==========  ============
8             28,609      43,561      158,000
4             24,287      42,050      139,200
============  ==========  ==========  ============
