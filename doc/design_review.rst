.. ============================================================================
.. design_review.rst  Faults found in the design plan and their fixes
.. ============================================================================

##########################
Opaline-MHFE design review
##########################

The architecture of Opaline-MHFE was reviewed by reading, against the
requirements, before the design work began. The reviewers worked concrete
cases through it step by step and recomputed its budgets. Rows DR-1 to DR-13
come from the first review, and rows DR-14 to DR-19 from a second review of
the revised plan. Rows DR-20 to DR-26 are faults found while the
specification was written, rows DR-27 and DR-28 faults found while the RTL
was written, and rows DR-29 onward faults found in the layout and in the
checks run on it, and in the testbench (section 6). Each row gives the failing case, its severity, the fix or the
reason for none, and the testbench run or check that covers it. Runs are named
by their ``+test`` name.

1 First review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With all ports registered, a sender learns that ready fell in cycle t
       only in cycle t+1. It then either drops the beat it showed or repeats one
       the host took. The only safe form is a beat every other cycle, half the
       rate to one host.
     - High
     - Inbound ready outputs are registered behind an input register with a
       skid entry. Each outbound stream ends in a two-entry output slice whose
       enables the ready pin drives directly.
     - ``backpressure`` (lost and repeated beats), port budgets at sign-off
   * - DR-2
     - Counting delivered bytes plus 20 after the FCS is stripped gives at
       most 200 x 80/84 = 190.5 Gb/s for 64-byte frames, below the goal of
       199.
     - High
     - Both figures count each frame at its wire length with FCS plus 20
       bytes.
     - ``workload`` and the top's goals
   * - DR-3
     - A discard rewound the write pointer with no read, and the occupancy
       count stayed high. Six bad 1,518-byte frames leave 288 beats counted
       over an empty buffer and hold XOFF for good, and a bad broadcast does
       it to all four hosts.
     - High
     - The count subtracts the discarded beats in the same cycle.
     - ``rx_errors`` (drain to XON and a zero count)
   * - DR-4
     - Frame ends need a store of their own, because all 256 bits of a buffer
       word are data. A small one overflows long before the beat count reaches XOFF.
     - Medium
     - Each beat of the buffer carries two tag bits, last beat and short last
       beat, in clock-gated flip-flop rows (DR-20). XOFF is also taken on the
       frame count. A first plan of a 64-entry frame-length FIFO was too
       small (DR-16).
     - ``headroom``, ``rx_errors``, first synthesis
   * - DR-5
     - Pulls reach the merge point a fixed latency after they are granted,
       while the pause frame was formed there at once, so a pause frame could
       collide with a frame already pulled or wait and miss 10 cycles.
     - Medium
     - The arbiter schedules in merge-point time and paces by a byte credit.
       The collision that remained is DR-19.
     - Assertions of no merge collision and of pause latency, ``pause``
   * - DR-6
     - After a host reset the arbiter still held the lengths of flushed
       frames, pulled the wrong beats and corrupted the next frame, and the
       receive credits lost in the flush never returned.
     - High
     - A flush indication with an acknowledge on ``tx_frame_`` and
       ``rx_credit_`` (interface specification, section 3.4).
     - ``reset_each``
   * - DR-7
     - Four hosts crossing XOFF in one cycle queued four single-priority
       pause frames 3.8 cycles apart, and three arrived after the 10-cycle
       bound.
     - High
     - One pause frame carries the state of all four priorities.
     - ``pause``
   * - DR-8
     - A core reset flushed the transmit FIFO while the DMA engine kept
       writing the rest of a frame, which then left with a good FCS. The
       receive side had the same hole.
     - High
     - A flushed write side drops beats until the next first beat, the DMA
       engine reports status 2, and the receive buffer drops the rest of a
       frame to a flushing partition.
     - ``reset_all``
   * - DR-9
     - A 5,000-byte descriptor filled the 4 KB transmit FIFO without a last
       beat. Nothing was released and the host deadlocked.
     - Medium
     - Frames are at most 2,048 bytes, and the engine checks each length
       before the read and reports status 1.
     - ``descriptors``
   * - DR-10
     - The SRAMs ask for about 50 ps of hold at every corner. At about 5
       buffers a pin, the top's 2,276 SRAM inputs would take far more than
       10% of its cell area.
     - High
     - Each SRAM clock pin is tapped about 40 ps early, inside the skew
       budget. Recounted from the macro widths, the partition has 770 SRAM
       inputs. With the measured flip-flops and placed cell area the estimate
       with the tap is 1.4% in the partition and 1.3% at the top (plan,
       section 13).
     - Hold-buffer script on both routed levels, flat timing
   * - DR-11
     - The locked cell counts are twice the estimates.
     - High as raised, not adopted
     - The locked ``cells`` of each level, 44,000 and 36,000, twice the
       requirements' estimates, is the level's planned size. The sign-off
       size check allows 1.5 times it in the synthesized netlist, 66,000 at
       the partition and 54,000 at the top, because synthesis settings alone
       move a count by half. The 106,000-cell target stays a requirement,
       tracked by the project's count and ``TX_QUEUES``. The top at 42,050
       cells is inside its check, and the 106,000 target is missed (DR-20).
     - Project's cell count, README
   * - DR-12
     - With one feed point per bump the top's 2% IR share fails. The kit's
       record of 2.7% at 1.6 W/mm2 scales to about 2.5% for the partition
       row.
     - Medium
     - Each bump is a 16 um pad feeding every strap that crosses under it,
       and the plan carries a power estimate per level. The estimate puts the
       partition row at about 2.0 W/mm2, which makes the fix the more needed
       (plan, section 12).
     - IR check at both levels
   * - DR-13
     - The first floorplan needs six 256-bit bus stages, about 1,600
       flip-flops, where 1,200 cells were planned, and the stage from the
       merge point to ``mac_tx`` was missing from the pause budget.
     - Medium
     - Six stages with 2,000 cells, and the pause frame's first beat in cycle
       9 of 10.
     - Pause-latency assertion, ``pause``, placed timing of the bus stages

2 Second review
===============

The cases of the second review and their outcome in the design are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-14
     - Host 1 has frame reads with tags 0 to 2 outstanding when
       ``rst_host1_n`` alone is asserted. The engine forgets them, but the
       PCIe controller keeps their completions. After the reset the engine's
       first descriptor read gets tag 0, the old frame data arrives first as
       its answer and is stored as descriptors, and the engine then reads and
       sends arbitrary host memory.
     - High
     - The PCIe controller discards host N's outstanding reads and queued
       completions while ``rst_hostN_n`` is low, within the 32-cycle minimum
       (interface specification, section 7.2, and the integration notes). The
       engine also drops and counts a completion that answers no outstanding
       read.
     - ``stale_cpl``, with completions pending in the controller model
       across the reset
   * - DR-15
     - The arbiter charged the unpadded length. A 54-byte frame was charged
       78 bytes but takes 84 on the line, and a stream of them left at about
       215 Gb/s into a PCS port without ready. A 14-byte frame reserved one
       merge cycle and left as two beats.
     - High
     - The merge output counts ceil((max(L, 60) + 4) / 32) beats for a frame
       and charges max(L, 60) + 24 bytes over them (plan, section 6.2).
     - ``sizes``, with sustained 14-byte and 54-byte frames against the
       backlog bound
   * - DR-16
     - A host stalls while 64-byte frames arrive for it at line rate. The
       64-entry length FIFO holds 48 frames at XOFF and has 16 entries left,
       while 146 frames arrive in the headroom time. Frames are dropped
       about 60 cycles after the crossing despite pause.
     - High
     - The buffer keeps no frame lengths. Frame ends are tag bits on the
       beats (DR-20), and every stored frame has at least two beats, so 512
       beats never hold more than 256 frames and the beat headroom covers
       frames too (plan, section 7.2).
     - ``headroom``, with a partner that keeps sending for the assumed
       headroom time
   * - DR-17
     - The credit was charged per frame while the beats left in consecutive
       cycles. A 2,048-byte frame left as 65 beats in 65 cycles while the line
       took about 1,444 bytes, which left about 610 bytes for the PCS to hold.
     - High
     - Each beat is charged as it leaves, so the beats of a frame are spaced
       at the line rate. The port runs at most 84 bytes ahead of the line
       (interface specification, section 4.6).
     - ``sizes``, with 2,048-byte frames against the backlog bound
   * - DR-18
     - ``rst_host2_n`` is low and the register port reads a host 2 counter.
       The request waits at the crossing into the reset host domain, and
       with that host's clock stopped it waits for good. No other host, the
       MAC or the classifier can then be configured.
     - High
     - The core side of ``host_regs`` acknowledges at once with an error
       while the host domain is in reset or the crossing is busy, with an
       error when 60 core cycles pass without an answer, and discards a late
       answer (interface specification, section 3.5).
     - ``registers``
   * - DR-19
     - The line is idle and a 2,048-byte frame pulled before cycle 0 holds
       merge cycles from cycle 5. A crossing in cycle 0 makes the pause source
       take merge cycle 4, and the pause frame's second beat meets the pulled
       frame, which cannot wait. Looking for a long enough gap instead makes
       the pause frame wait about 93 cycles.
     - High
     - Pulled beats enter a merge buffer of 8 beats. A pause request is taken
       at the first frame boundary with the credit not negative, while the
       pulled beats wait, and later pulls wait equally (plan, section 6.4). A
       pulled frame is in flight only once its first beat is scheduled.
     - Assertions that no frame is split and that a pause at a boundary is
       taken in the cycle after it arrives, ``pause``

3 Faults found while writing the specification
==============================================

The faults found while the specification was written are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-20
     - The 256-entry length FIFOs of DR-16 take 4 x 256 x 11 = 11,264
       flip-flops with read multiplexers of about 1,900 cells each. With the
       merge buffer (2,048 flip-flops), which the plan's unit figures also
       left out, the top's own logic comes to about 43,800 cells against the
       locked planned size of 36,000, and the block to about 131,800 against
       its 106,000-cell target.
     - High
     - No length is stored. Each beat carries two tag bits, last beat and
       short last beat, in rows under 544 clock gates a host, 4,096
       flip-flops for the four hosts instead of 11,264. A short last beat
       keeps its byte count in its own byte 31, which is zeroed again as the
       beat leaves. ``TX_QUEUES`` is set to 4, its minimum. Synthesis at
       commit 9461b71 gives 24,287 cells a partition and 42,050 at the top,
       139,198 in all, and the placed levels 185,188. The top is inside its
       size check of 54,000 (DR-11). The 106,000-cell target is missed, and
       nothing was removed or added to move the count (plan, section 15).
     - Synthesis cell count by unit, the size check at sign-off,
       ``headroom``, ``rx_errors``
   * - DR-21
     - XOFF_BEATS of 96 leaves 2 beats of headroom only if a ``pcs_rx_``
       beat reaches the occupancy count within 12 cycles. At 16 cycles,
       96 + 417 beats is more than 512, and 65-byte frames are dropped
       despite pause.
     - Medium
     - The receive pipeline bound of 12 cycles is a requirement on
       ``mac_rx``, the classifier, the transport stages and the event
       registers, and the design takes 7 (plan, section 7.2). It is stated
       with the pause latency at the ports (interface specification, section
       4.8).
     - ``pause`` (first pause beat within 21 cycles of the ``pcs_rx_``
       beat), ``headroom``
   * - DR-22
     - The partition outline of 126 x 95 um assumes 0.13 um2 a cell. With
       about 35% of its 22,000 cells scan flip-flops of 0.36 um2, the cells
       take about 4,100 um2, and with 3,464 um2 of macros the utilization
       would be 63% against 53%.
     - Medium
     - The outline is fixed at RTL freeze from the measured area. The
       estimate is about 137 x 103 um, with the top about 640 um wide (plan,
       section 9.1).
     - Floorplan check in CI (utilization), first synthesis
   * - DR-23
     - The host stream has no error flag. A core reset that flushes the
       receive FIFO while a frame is being delivered leaves the host with the
       first part of the frame and no last beat.
     - Medium
     - The frame ends without a last beat and the next beat is a first beat.
       The host drops a frame that a first beat interrupts (interface
       specification, section 5.3, and the integration notes).
     - ``reset_each`` (core reset in mid-traffic)
   * - DR-24
     - The classifier table is SRAM and no reset clears it. In the four-state
       simulation every lookup before the table is written reads unknown
       entries, and the host mask and the receive valid outputs are unknown
       after reset.
     - Medium
     - Software writes all 512 entries before it relies on classification
       (interface specification, section 5.2). The four-state run writes the
       table before it sends frames.
     - Four-state simulation script
   * - DR-25
     - After XON the partner needs about 456 cycles to resume, while a host
       draining at full rate empties the 128 beats of buffer and FIFO in
       about 144 cycles. Its receive stream then pauses.
     - Low
     - No fix. Avoiding it would need about 790 beats of buffer, and the
       requirements fix it at 16 KB. No throughput requirement applies under
       pause (plan, section 7.3).
     - None needed
   * - DR-26
     - First beats arrive on ``pcs_rx_`` in consecutive cycles, each ending
       the frame before it as a PCS error, while a classifier table write
       waits. Each brings a lookup, so the write would wait for good and
       miss its 8-cycle bound. After 3 lookups it takes the next cycle, and
       the frame whose lookup it displaces is classified as a miss even when
       it is good.
     - Low
     - Kept, because the bound needs it and only a frame right behind a
       burst of cut-off frames is affected. The outcome is specified
       (interface specification, section 6.4).
     - ``registers`` (table writes against lookups)
   * - DR-48
     - The plan's sizing section kept the requirements' estimate of about
       106,000 cells as the planned size, although the design with
       ``TX_QUEUES`` at its lowest value synthesizes to 139,298 cells on the
       frozen RTL.
     - Low
     - The plan's section 15 gives the corrected planned size by unit and
       level, 148,665 cells synthesized and 218,214 routed, with each cause:
       the merge buffer, the per-beat receive tags, the full-beat CRC
       engines, the bus stages, the inverter behind each flip-flop's output,
       and the taps and the layout's buffers. The README's targets table
       gives the estimate, the corrected size and the measured counts, and a
       project row in ``signoff/pending`` holds the figure.
     - Synthesis cell count by unit, ``scripts/unit_cells.py``

4 Faults found while writing the RTL
====================================

The faults found while the RTL was written are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-27
     - The plan carried the register port between ``mgmt_clk`` and
       ``core_clk`` by a toggle handshake. ``rst_mgmt_n`` alone clears the
       management side's request toggle while the core side keeps its own.
       If the toggle was 1, the core side sees a new request and carries out
       the last access again from the held fields, and a request taken just
       after the reset can be paired with that access's answer.
     - Medium
     - A level each way with held fields. The core side drops, without an
       answer, an access whose request fell before it was done, and the
       management side raises a new request only after the last answer has
       fallen. Ready rises at the third edge after the reset, and the first
       request is acknowledged within 32 cycles (plan, sections 4.3 and
       5.2).
     - ``reset_each`` (management reset with an access in flight, then one
       offered at once), ``reset_all``
   * - DR-28
     - The partition's register crossing keeps its toggle, and
       ``rst_core_n`` alone clears the core side's request toggle. If the
       toggle was 1, the host side then carries out the last access once
       more.
     - Low
     - Kept. The request's fields have no reset, so the repeated access is
       whole, a repeated write writes the same value, and no read has a side
       effect. The crossing refuses requests until the repeated access has
       answered (interface specification, section 3.5).
     - ``reset_each`` (partition registers read after a core reset in
       mid-traffic)

5 Faults found in the layout and its checks
===========================================

The faults found while the levels were laid out, and by the checks run on
their layouts and netlists, are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-29
     - Two two-clock memories stand back to back 0.01 um apart, and their
       lower-metal obstructions break the M1 to M3 spacing rules (9 of the
       router's 11 violations). With a 0.54 um gap the pin channels shrink,
       and the router leaves 588 and then 340 violations on M4 along one
       memory's pin edge, a different memory in each run. The pins are 24 nm
       squares on M4 beside the memory's M4 supply bars, and the router
       reaches them or not according to the macro's offset from the M4 and
       M5 track grids, which repeat every 144 nm.
     - High
     - A gap of 0.2 um between backs, and each memory at the nearest x whose
       offset modulo 144 nm was seen to route, 126 nm in N and 72 nm in FN.
       The offsets were found by comparing runs, not from a rule, and must
       be found again if the macros, the partition's width or the tracks
       change. The routed partition has no violation.
     - Router's violation count of every routed run, sign-off's DRC
   * - DR-30
     - A memory clock pin hung straight on the input net of a leaf buffer
       loads that net with the pin and its wire. The routed partition's
       host_clk register skew is 130.3 ps against 80 ps, and the memory pins
       come 31.7 ps after their registers on average. Hung higher by timing,
       each pin and its wire load a trunk net, the insertion grows to
       450 ps, the register skew to 210 ps, and setup fails by 51.9 ps.
     - High
     - Each memory clock pin gets a BUFx8 of its own, fed two levels above
       its nearest registers, and setup repair leaves the built trees as they
       are. The routed partition has 215.2 and 231.5 ps of insertion and 27.5
       and 29.3 ps of skew on core_clk and host_clk. The memory pins are 12.2
       and 8.4 ps early on average, short of the planned 40 ps, and hold is
       met at every corner without more (plan, section 10).
     - Clock tree check on the routed levels, flat timing of the top
   * - DR-31
     - The partition's shift constraints took core_clk 600 ps late at its
       pin, the whole of the top's insertion target, and the general pattern
       that bars the kit's weak cells also barred the hold cells HB1xp67 to
       HB4xp67. The shift-mode repair added 2,521 BUFx2 and BUFx4, and the
       hold-buffer share reached 9.2% against 8%.
     - High
     - Hold repair may use the four hold cells. The shift constraints take
       core_clk 400 ps late, the 600 ps target less the partition's own tree
       of about 200 ps. The routed partition holds 3.37% (plan, section 13).
     - Hold-buffer script on both routed levels, flat timing of the top in
       the shift mode (the 400 ps)
   * - DR-32
     - The fields of the partition's register handshake had only the 700 ps
       bound of every crossing path. On the routed partition the request and
       answer buses, each a toggle with its fields, showed 190.7 and 343.6 ps
       of skew between their bits against 150 ps.
     - Medium
     - The fields' paths are bounded to 250 ps in the functional
       constraints, with the reason written there, and the top's register
       port crossing got the same bound. The fields are read two
       synchronizer stages after their toggle, so the bound costs no
       function. The routed partition has 34.5 and 65.9 ps.
     - Crossing skew check on the routed levels
   * - DR-33
     - In the four-state simulation ``host_rx_first`` and ``host_rx_last``
       are unknown after the minimum resets at both levels, because the
       receive port's output slice gave those two bits no reset value.
     - Medium
     - The output slice clears its first and last bits in reset (commit
       bf59ed7). The bench's twelve runs still pass, and no control output
       of the partition is unknown after reset, in the RTL or in the routed
       netlist.
     - Four-state simulation script at both levels
   * - DR-34
     - Shift-mode hold was repaired before global route, and the repair on
       global routes, which sees the functional mode only, took part of the
       padding out again. The sign-off of the routed partition (run 17) read
       shift-mode hold of -371, -379 and -392 ps at SS, TT and FF, at 66 to
       68 endpoints, from host_clk registers and scan inputs into core_clk
       registers and synchronizers.
     - High
     - The stages run in the order ``10_cts``, ``11_groute``,
       ``12_shift``, ``13_route``, so shift-mode repair follows the
       functional repair and routes its padded nets globally. The shift
       constraints no longer time the functional D inputs between the copies
       of the test clock, so only the chains are padded. The shift stage of
       run 21 pads 30 endpoints with 106 delay cells and ends at +11.1 ps
       (plan, section 10.5).
     - Sign-off's shift-mode hold at SS, TT and FF on the routed levels,
       hold-buffer script
   * - DR-35
     - The partitions take M1 to M6, so the top's east-west wires pass only
       above the partition row, and its 24.27 um spine was too short for
       them. 2,518 nets had to cross x = 368.8 um beside the arbiter on
       2,043 tracks, 3.0% of the die was above route capacity with the
       tightest area at 121%, and a wider box for the arbiter made it 5.8%
       and 151%.
     - High
     - The spine is 43.17 um tall and the outline 652.752 x 261.090 um, at
       2.50 to 1, with the extra width in the east bay and the channels
       still 10.152 um. The first global route on it had 0.7% of the die
       above capacity, at most 117% by host 3's north pins (plan, section
       9.1).
     - Global route of every top run, outline and channel check, sign-off's
       routing check on the routed top
   * - DR-36
     - The design repair on the top's global routes took the long 256-bit
       buses for long wires. It found 78,446 of them, inserted 362,353
       buffers in 164,879 nets and added 62.6% to the cell area in 29
       minutes, after which setup stood at -66.6 ns.
     - High
     - The top skips the design repair on global routes and repairs slew,
       capacitance and fanout at placement and after the clock tree. The
       partition keeps the repair (run record 14).
     - Sign-off's slew, capacitance and fanout checks on the routed top
   * - DR-37
     - The partition's M5 strap pairs stood 5.4 um apart, so a cell drew its
       current along up to 2.7 um of M1 and M2 rail. Sign-off's static IR
       check on the routed partition (run 17) read 1.18% (8.26 mV) on VDD
       against the partition's 1.0% share, worst at a memory clock buffer.
     - High
     - The M5 pairs stand 2.7 um apart, and the M6 straps and supply pins
       keep their 5.4 um pitch (plan, section 12). On the routed partition
       of run 21 the check reads 0.51% on VDD and 0.42% on VSS.
     - Sign-off's IR check on the routed partition
   * - DR-40
     - The top's flat timing reported 1,504 drivers without parasitics and
       passed, so it would have passed a loaded net without parasitics as
       well. The timer also counts a driver annotated when the part of its
       net on one side of a partition's edge is missing. On the layouts of
       runs 30 and 32, with the partition's parts of ``rst_host_n`` and
       ``tx_frame_valid`` left out of its parasitics, the count stayed at
       1,504 with no partly annotated driver, and the path through
       ``tx_frame_valid`` gained 4.2 ps of slack.
     - Medium
     - The flat timing sorts each unannotated driver by its loads, lists
       those that reach no pin and tie cell outputs beside each session's
       result, and fails before any path is timed on a driver with a load.
       Each part of a net that crosses a partition's edge must also be
       named among the connections of its own parasitics file. At commit
       ``cc5e255`` on the layouts of runs 30 and 32, every one of the 1,504
       reaches no pin. They are 1,228 unused carry outputs of full adders
       and 8 buffers without an output net at the top, and in each
       partition copy 48 unused read bits of the descriptor memory, 11
       carry outputs and 8 such buffers. No edge net is missing, and every
       slack is unchanged.
     - Flat timing of the top, its cases ``unannotated_net`` and
       ``unannotated_port``
   * - DR-41
     - In the shift mode, the top gave every scan port of a partition the
       budget of that partition's host test clock. The partition's first
       chain runs on its core clock, and its second starts there, so
       ``scan_out[8]`` was launched by ``test_clk`` while its budget stood on
       ``test_clk_host0``. The sign-off command took ``test_clk`` as that
       clock's partner and judged every host port of the partition against
       the core registers' mean arrival (329.7 ps at SS).
     - Medium
     - The first chain's ports and the head of the second count from the
       core's registers at both levels. The partition's stitch log gives the
       order.
     - Sign-off's sdc item at both levels
   * - DR-42
     - From an empty build folder the top's clock tree stage stopped: the
       top's layout waited for the partition's slow view alone, and read the
       typical and fast views before anything had written them.
     - Medium
     - The top's layout depends on the partition's views at every corner.
     - ``make signoff`` from a clean checkout
   * - DR-43
     - Setup and limit repair took the kit's hold delay cells as buffers.
       The top of run 32 held 1,376 of them outside hold repair, on 11 of its
       20 worst SS paths, and one HB1xp67 gave 140 ps on a bus stage that
       met setup by 1.0 ps. The classifier's second memory was tapped three
       levels above its leaf, estimated 32 ps ahead of the registers and
       routed 85 ps ahead, which set the early end of the core_clk skew.
     - Medium
     - The delay cells are freed for hold repair alone. A memory's clock tap
       climbs at most two levels above its leaf, since the routed leaf nets
       add 35 to 55 ps to the registers and little to a tap hung higher. A
       trim of each tap by its buffer's size was tried and dropped: the
       larger buffers loaded the upper tree nets and spread the partition's
       host_clk registers by 57 ps.
     - Flat timing and the clock tree check of the top
   * - DR-44
     - Stitching left 8 buffers at each level with no output net. Synthesis
       drove each constant ``scan_out`` bit through a buffer after a tie cell,
       and the chains took the ports from them.
     - Low
     - The stitch removes such a buffer and any tie cell that it leaves
       unloaded, and stops on any other driver.
     - The flat timing's list of unannotated drivers
   * - DR-45
     - The locked limits of both levels hold the outline fixed at RTL freeze
       as a goal on the die area, 15,860 to 15,865 um2 for the partition and
       170,420 to 170,428 um2 for the top.
     - Low
     - Both limits files are the locked ones. The outlines of
       126.360 x 125.550 um and 652.752 x 261.090 um give 15,864.5 and
       170,427.0 um2.
     - Sign-off's goals item at both levels (run 37)
   * - DR-46
     - The top's hold at its 1,152 host inputs and its port-buffer item at
       its 2,668 host ports fail in the sign-off command alone. Its port
       budgets count from the mean clock arrival over the registers that it
       sees, and it leaves a hardened block's registers out, so at the top a
       host clock reaches no register and each host port counts from the
       clock's source edge, while the partition's view asks hold at each
       host input for its own host_clk tree. Its port-buffer item counts a
       hardened block's pin as logic.
     - Medium
     - Both stand in ``signoff/pending`` as the command's items. The top's
       flat timing, which annotates every loaded net (DR-40) and counts the
       partitions' registers, stands in for hold, and the partition's own
       run, which finds a buffer behind every input, for the port buffers.
     - Flat timing of the top, the partition's sign-off run (run 37)
   * - DR-47
     - The top had no figures in ``runs/signoff.csv``, so its ``record`` item
       could not pass.
     - Low
     - ``make signoff`` runs both levels with ``--record``, and the top's
       figures of run 37 stand in ``runs/signoff.csv``. The record row is
       gone, since a run that records fails on a pending row under which
       nothing fails.
     - Sign-off's record item at the top
   * - DR-49
     - The partition of commit ``f98553a`` missed hold in the shift mode at
       FF by 5.4 ps at ``scan_in[7]`` in its sign-off run, where the flow read
       +16.0 ps. No repair ran on the extracted wires under the shift
       constraints. The flow's sessions also read the constraints before
       extraction, so each port budget counts from the register nearest the
       mean on the estimated clock arrivals, which at FF arrives 19 ps after
       the register that the sign-off timer chooses on the extracted wires.
     - High
     - A second ECO stage, ``15_eco_shift``, pads the scan inputs on the
       extracted wires at FF, with every other hold check set aside. Since
       release 1.1 both ECO stages read the extracted wires before they
       source the constraints again, so the budgets count from the
       registers that the sign-off timer chooses, and the 20 ps allowance
       of release 1.0 is gone.
     - Sign-off's slack item at both levels (runs 37 and 46);
       ``make timing-table``, the flow's and the sign-off timer's slack at
       the padded inputs (run 46)
   * - DR-50
     - The top missed its 700 ps bound on the raw core reset into the
       partitions by 173.8 ps in flat timing at SS (run 37). Repair had
       buffered the reset as one chain of 16 small cells in the order of its
       Steiner tree, 742 ps from the port to the farthest partition's pin.
       The flow's sessions and the sign-off command read the path about
       140 ps better than flat timing, since the partition's view folds its
       clock insertion into the reset pin's setup arc, where
       ``-ignore_clock_latency`` does not reach it.
     - High
     - The placement stage builds a trunk for each raw reset of the top: a
       BUFx16f root at the port and a string of BUFx12f cells 70 um apart
       to each partition pin and to the top's synchronizer, kept from
       repair but for the last net of each string, which hold repair may
       pad in the shift mode. The shift ECO stage pads the raw resets with
       the scan inputs, since the trunks reach the top's synchronizers fast
       enough for removal to bind in the shift mode.
     - Flat timing and sign-off's slack item at the top (runs 38 to 42,
       ``runs/20_reset_trunks_and_tap_retune.rst``)
   * - DR-51
     - The top's core_clk skew was 104.7 ps against 100 (run 37). The tree
       stage hangs the memory and partition clock pins on estimated wires,
       and once routed a classifier memory stood 39 ps ahead of its target
       and a partition's pin 27 ps behind it.
     - High
     - The functional ECO stage measures each macro clock tap on extracted
       wires and moves those more than 6 ps from their target, by tree
       levels and then by the smaller buffers of its family, ahead of the
       repair, which routes the moved nets again. A partition's pin is
       aimed there by the view's longest clock tree path, which ends nearest
       the partition's registers as flat timing reads them.
     - The clock tree check (runs 39 to 42)
   * - DR-52
     - The reset trunks named each net after the buffer that drives it. A
       netlist holds nets and instances in one name space, and the sign-off
       command's parasitics item read the 23 trunk nets as having no or
       partial parasitics, although their wires were extracted (run 41).
       The flow's own flat timing read them as annotated.
     - Medium
     - Each trunk net's name ends in ``netN``. No check of the flow's own
       looks for a net and an instance of one name.
     - Sign-off's parasitics item at the top (run 42)

6 Gaps found in the testbench
=============================

The cases that the testbench did not reach, and the runs added for them, are
listed in the following table. Rows DR-53 to DR-59 answer the survivors of
the sign-off command's mutant check at both levels, and row DR-65 a
one-line fault of the RTL that passed every check of CI. Where a row shows
that no output changes within the specification, no test is added, and the
mutant stays counted as a survivor.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-38
     - The resets were tested at their minimum lengths only after a normal
       start of 40 ns, and only one run began from random register
       contents. A register that a minimum-length reset leaves at its
       power-up value would not be seen. A domain whose clock has not yet
       run keeps every register but its reset synchronizer at that value,
       and the other domains read it across the crossings.
     - Medium
     - ``reset_each`` and ``reset_all`` start every register and memory of
       the design from random values. In ``reset_each`` the management
       port, the core and hosts 1 and 3 come up late, one at a time, each
       with its clock stopped and its pin low until the others have
       started, and each then gets its first reset at exactly its minimum
       length (8 ``mgmt_clk`` edges, 32 ns of ``core_clk``, 32 ``host_clk``
       edges), followed by a register access. In ``reset_all`` all six
       resets fall together at the start and each rises at its minimum
       length. Both runs then carry traffic both ways with every check on,
       reset each domain alone and all together at the minimum lengths in
       mid-traffic, and compare the counters. Both pass from random seeds 1
       to 12 and from all ones, and no assertion of the RTL fires. The
       four-state simulator runs both from random starts 1 to 3 of the
       design.
     - ``reset_each``, ``reset_all``, ``make bench-four-state``
   * - DR-39
     - ``stale_cpl`` failed in the coverage build of the sign-off command
       alone, once with only one read of host 1 outstanding at its reset.
       All random stimulus came from the simulator's one generator, which
       the processes that wake on an edge draw from in an order that the
       simulator picks. The four hosts' clocks share one phase, so their
       controllers draw at the same edges. At the first of them (42.630 ns)
       the plain build ran the controllers of hosts 0, 1, 2 and 3 in that
       order and the coverage build those of hosts 2, 3, 0 and 1, and each
       host took another host's latencies and stalls. Built both ways from
       commit 72a06a8, ``stale_cpl`` reset host 1 with 2 and with 4 reads
       outstanding and ended at cycles 5,609 and 5,429.
     - Medium
     - Every source of stimulus draws from a stream of its own, seeded from
       the run's seed and the stream's number, and each run prints a digest
       of its streams. A frame length that was drawn in the same call as its
       address, whose order of evaluation is the simulator's choice, is now
       drawn first. The wait for a register access in flight waits on the
       driver's flag, not on the edge at which the driver sets it. Every run
       now prints the same log in the plain build, in the coverage build and
       in the four-state simulator, random starts aside.
     - Stimulus digest of every run, ``make bench-four-state``
   * - DR-53
     - The read request port's output slice could load the engine's request
       register into its main entry while no beat moved, so that
       ``host_req_addr``, ``_len`` and ``_tag`` changed with valid at 0
       after a host reset that caught a request the port had not taken. The
       specification gave the fields no meaning while valid is 0, and no
       check looked at them.
     - Low
     - The specification now holds the fields of the outbound host streams
       while valid is 0 from the end of the synchronized reset (interface
       specification, section 1.2). The stream checker of every outbound
       stream of every host fails a change of the fields with valid at 0.
     - Stream checker in every run
   * - DR-54
     - Frame reads could keep the request port while a descriptor read
       waited, until the frames of the turn ran out. Only the order of
       requests changed, and no run or check saw it.
     - Low
     - The specification now gives the two kinds turns when both wait for
       the request port (section 4.3). A step of ``queues`` holds each
       host's request port with eight frame reads and a descriptor read
       waiting, opens it, and fails when more than one frame read passes
       the descriptor read after the three requests held in the port.
     - ``queues``
   * - DR-55
     - After a host reset the host side of the receive FIFO could stop
       flushing before the core side was seen flushing, and read stale
       words to the host. The host side leaves its flush only once the
       core side's flush has come back through the synchronizer. That
       takes at most 2 core edges for the request, a few core cycles for a
       pending acknowledge of the top, and 2 host edges for the answer, well
       inside the 32 ``host_clk`` cycles of the shortest host reset. The
       core side cannot leave its flush while the request is high. With a
       reset of at least the minimum length the early exit is never reached.
     - None
     - No test within the specified reset lengths can show it, and none is
       added. It remains a survivor of the sign-off command's mutant check.
     - ``reset_each``, ``reset_all`` (minimum lengths)
   * - DR-56
     - When a host reset's request reached a running receive FIFO, the core
       side could enter its flush one core cycle late. In that cycle the
       FIFO is neither running nor flushing, so it takes no beat and returns
       no credit. Only ``rx_credit_flush`` rises a cycle later, and the frame
       that the receive buffer is sending when it sees the flush may be a
       different one. Which frame that is depends on the phase of the reset
       against ``core_clk`` across the synchronizer, whose latency already
       varies by a cycle, so both outcomes meet the specification (sections
       3.4 and 7.1).
     - None
     - No test can tell a one-cycle longer crossing, and none is added. It
       remains a survivor.
     - ``reset_each``, ``reset_all``
   * - DR-57
     - ``mac_rx`` could load a first beat with ``pcs_rx_error`` set into its
       FCS-strip hold register. That beat opens a frame that is already bad,
       whose beats are never delivered, and its last flag is 0. The held
       beat is sent only when the hold register holds a last beat or a good
       frame continues, and in both cases a good first beat has loaded it
       again first. No output changes in any reachable state.
     - None
     - Equivalent in every reachable state, and no test can show it. It
       remains a survivor.
     - ``rx_errors``
   * - DR-58
     - The test-mode term of partition 1's core reset synchronizer could
       pass the reset pin with ``test_mode`` at 0, so that the partition's
       core side left reset two core edges before the top. The assertion of
       the reset is unchanged. The partition's core side comes up with both
       FIFOs flushing and leaves the flush only after the top's acknowledge.
       While flushing it reports no frame and returns no credit, and a
       register acknowledge follows only a request of the top. The top,
       still in reset, sends no acknowledge, pull or request in those two
       cycles, so the partition's core outputs stay as they are in reset
       until the top runs. The loss of the
       synchronizer on the release would show only as metastability, which
       simulation does not model.
     - None
     - No port changes in simulation, and no test can show it. It remains a
       survivor.
     - ``reset_each``, ``reset_all``
   * - DR-59
     - Two write enables held at 1 write an entry that no later read uses.
       In host 1's receive buffer, bank 1 would write ``store_data`` at each
       address that it reads. The memory model returns the old word in a
       write cycle, and the reader reads each address once, so the address
       is written again by a committed frame before the reader comes back to
       it. In host 0's DMA engine, the order store of done reports would be
       written at its write pointer in every cycle. That entry is free
       unless the store is full, and it never fills, because a descriptor
       is read from the cache only while at most 27 entries are in use, and
       at most 4 reads are ahead, so at most 31 of the 32 entries are used.
       A copy of the RTL at commit ``b9b7f06`` that prints the count from
       28 up showed at most 31 in all twelve runs.
     - None
     - No output changes in any reachable state, and no test can show it.
       Both remain survivors.
     - ``workload``, ``queues``
   * - DR-65
     - The bench judged ``pcs_tx_first``, ``pcs_tx_last`` and
       ``pcs_tx_bytes`` only in beats with ``pcs_tx_valid`` at 1, so no
       check looked at the transmit port while the core domain is in
       reset, where the interface specification (sections 7.1 and 7.3)
       holds all four at 0. A fault that resets ``mac_tx``'s last flag to 1
       (``rtl/top/mac_tx.sv``, line 362) shows ``pcs_tx_last`` at 1 through
       every core reset and passed every check of CI at commit
       ``8c17c03``.
     - Low
     - None needed in the design, whose RTL is unchanged. The transmit port
       monitor fails a 1 on valid, first or last, or bytes other than 0,
       after every edge from the one at which a core reset takes effect to
       the one at which the synchronized reset ends, the second edge after
       the pin rises. ``make bench-fault-cases`` applies each fault listed
       in ``tests/cases/bench_faults.txt`` to a copy of the RTL and fails
       unless the listed run fails on it with the listed check: ``sizes``
       fails on this fault at core cycle 1, after the start-up reset's first
       edge. With the monitor of commit ``8c17c03`` the same target reports
       the fault as surviving ``sizes``.
     - Every run; ``make bench-fault-cases``

7 Faults found after release 1.0
================================

The faults found in the released design, and the ECOs that answer them, are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 40 8 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-60
     - A host whose clock has not run since power-up, with its reset pin
       low, leaves its host side's handshake registers and Gray pointers at
       their power-up values, because their reset is synchronous. The core
       side's start-up flush reads them after ``rst_core_n``. With the
       receive FIFO's ``request`` at 0, ``acknowledge`` at 1 and
       ``freed_gray`` at 0, and the transmit FIFO's the same with
       ``commit_gray`` at 0, the flush ends once the top acknowledges it,
       and ``rx_credit_flush`` and ``tx_frame_flush`` fall while the host
       is still in reset. The proof on the release 1.0 RTL fails at its
       step 77 (a step is half a core cycle) with ``rx_credit_flush`` low,
       one core cycle after the partition's synchronized core reset ends. The four-state run of
       ``reset_each`` from all-unknown registers fails in the same way,
       with the transmit FIFO's pull assertion firing in hosts 1 and 3
       from 175 ns on.
     - High
     - Stopped-host ECO (``eco/stopped_host.patch``, release 1.1). The
       core-side copy of the synchronized host reset in ``host_regs`` is
       brought out as ``host_running``, and each FIFO's flush control takes
       the top's acknowledge only while it is 1. The flush then cannot end
       while the host is in reset, since that synchronizer asserts without
       a host clock edge. No register is added and the flush handshake is
       otherwise unchanged.
     - ``make proof-stopped-host`` (k-induction, passes on the patched
       RTL); ``make proof-stopped-host-unpatched`` (expects the release
       1.0 failure); ``make eco-bench``, every run of the testbench on
       the patched RTL; ``make eco-four-state``, in which the pull assertion
       no longer fires but the run still fails on a register write to
       0x1160 at 1,646 ns, as it does on the release 1.0 RTL, and stays
       open (DR-62); ``make four-state-trace``, in which the first
       core-side signals to go unknown are ``u_rx_fifo.u_core_flush``'s
       ``flushing`` and ``running`` in ``u_host1`` and ``u_host3`` at
       171.6 ns, 3.6 ns after the core reset ends, behind the host side's
       ``request``, ``acknowledge`` and ``freed_gray``
   * - DR-61
     - A host that leaves reset before the core clock has run takes the
       power-up value of the core side's ``request_toggle`` as a register
       request once the core reset clears it. Its access uses the power-up
       values of ``request_write``, ``request_word`` and ``request_wdata``,
       which have no reset, and can write a queue's control word. The core
       discards the answer, since it is not waiting for one. With
       ``request_toggle`` at 1, ``request_write`` at 1 and word 0x05a the
       four-state run enables queue 3 of hosts 0 and 2 at 137.6 ns, and the
       bench then fails with 19 errors. The testbench's ``reset_each``
       releases hosts 0 and 2 in this order, and passes in two states
       because its seeded power-up values start no write.
     - High
     - Reset-order ECO (``eco/reset_order.patch``, release 1.2). The
       request toggle keeps no reset and nothing is sent in the core
       reset, so a core reset no longer changes it. The host side answer
       toggle follows the request toggle in the host reset and for one
       edge after it (``host_armed``), so that a reset pin released before
       the host clock starts leaves no power-up value of the synchronizer
       behind. On the routed partition, ``eco/reset_order.tcl`` adds 5
       cells and reroutes 15 nets. Release 1.1 asked for the core reset
       first at power-up; release 1.2 takes the resets in any order
       (interface specification, section 7.1).
     - ``make proof-reset-order`` (k-induction at depth 4 from any
       power-up value, each reset released in any order and each clock
       started late, never or stopped; covers reach a write, a write with
       the host out of reset before ``core_clk`` ran, and an acknowledge
       after a core reset alone); ``make proof-reset-order-unpatched``
       (release 1.1 fails at step 15, a step being one global-clock step:
       7 host and 4 core rising edges, the host side out of reset before
       the core's first edge, the request toggle at 1 from power-up, and
       the core's first edge in reset clearing it, so the host side writes
       0 to word 0x000, which the port never sent); the bench's
       ``reset_order``, ``reset_core_alone`` and ``reset_core_access``
       runs (``make eco-reset-bench``, and ``make
       eco-reset-bench-unpatched``, in which they fail on release 1.1)
   * - DR-62
     - From all-unknown registers the four-state run of ``reset_each`` on
       the patched RTL still fails. Hosts 0 and 2 leave reset at 43.6 ns,
       before the core clock's first edge at 134.2 ns, and load
       ``answer_toggle`` from the unknown ``request_toggle``, so the first
       register write to host 0 (0x1160 at 1,526 ns) is neither sent nor
       refused, and is not acknowledged. Each two-state start value of
       ``request_toggle`` gives a sent and acknowledged write. Two further
       errors at 47.6 ns (receive fields of hosts 0 and 2 changing while
       valid is 0) come from ``flush_acknowledge``, whose next state is 1
       for either value of the unknown ``partner_synced``. On release
       1.2's RTL the request toggle has no reset by design, so it stays
       unknown in four states whatever the reset order: ``reset_each``
       fails at 414.1 ns (an access to 0x2000 not acknowledged) besides
       the two errors at 47.6 ns, the four-state ``workload`` fails at
       698.1 ns (0x1100 not acknowledged), and in the gate-level reset run
       of the top with release 1.2's partition netlist the four
       ``hostN_req_valid`` outputs stay unknown. The first unknowns are
       ``access_start`` of hosts 0 and 2 at 44.6 ns and the core side's
       ``request_toggle`` and ``answer_toggle_core`` at the end of the core
       reset, 168.9 ns.
     - Low
     - Pessimism of the four-state simulator: the host side compares the
       unknown toggle with the answer toggle that copied it, which two
       states always find equal. Forcing ``request_toggle`` to 0 or to 1
       at time 0 removes every register-port failure: ``workload`` then
       passes with the two-state run's stimulus digest, and ``reset_each``
       keeps only the two errors at 47.6 ns, as on release 1.1. The runs
       stay in as listed misses. A request toggle with a reset that no
       reset order can turn into a request needs a reset handshake between
       the two sides, which release 1.2 does not have.
     - ``make eco-four-state`` and ``make eco-reset-four-state`` (fail);
       ``make eco-reset-workload-four-state`` (fails); ``make
       measure-four-state-top-eco`` (fails on the four
       ``hostN_req_valid``); ``make four-state-trace-eco`` and ``make
       four-state-trace-eco-reset`` with ``TRACE_UNTIL=0
       TRACE_ARGS=+start_request_toggle=0`` and ``=1``
   * - DR-63
     - The reset-order proof takes each synchronizer as sampling at the
       clock edge. With a synchronizer whose first stage may take a changed
       input one edge late, as metastability can, release 1.2 fails in a
       bounded run at step 15. At power-up the request synchronizer's two
       stages differ and the host reset is short. The core sees
       ``host_running_core`` rise while its copy of the answer toggle still
       shows a value that the host side then leaves, since its answer
       toggle follows the request toggle until it is armed. The core sends
       a first request (a write), takes the answer toggle's next change as
       the answer and acknowledges the write with an error, and the host
       side then carries the write out anyway, beside the core's second
       request.
     - Medium
     - Not fixed in release 1.2. It needs a register access to a host
       within a few core cycles of that host leaving a short reset at
       power-up. The integration notes (section 5) ask management software
       to read ``HOST_ID`` after a host reset until the read is
       acknowledged without an error before it writes to that partition,
       so that an access carried out after its error acknowledge is a read.
       A fix would make the core see the host running only once its copy
       of the answer toggle has settled, for any ratio of the clocks, which
       takes a handshake of its own.
     - ``make proof-reset-order-metastable`` (expected to fail: a bounded
       run with the late-settling model ``sync_bit_late.v``; the same run
       without late settling passes to depth 20); open
   * - DR-64
     - A host whose clock stays stopped with its reset low for most of a
       run, while the port receives line-rate 64-byte frames for all four
       hosts and the other three transmit at line rate. Nothing showed what
       the top does meanwhile: release 1.1 proved the case on the
       partition alone.
     - Medium
     - None needed in the design. The top keeps transmitting at line rate
       from the other three hosts and delivers every frame received for
       them, keeps the stopped host's frames up to its buffer, sends pause
       for it while its occupancy is over the threshold (section 5.4),
       answers its register accesses with an error and data 0, and carries
       its kept and new frames once its clock starts and it leaves reset.
     - The bench's ``stopped_host`` run, hosts 1 and 3, on release 1.2's
       RTL (``make eco-reset-stopped-host``) and at gate level on the
       routed top with release 1.2's partition netlist (``make
       eco-reset-stopped-host-gates``)
