.. ============================================================================
.. 21_extracted_budgets_and_stopped_host.rst  Release 1.1 runs
.. ============================================================================

=====================================================================
Runs 43 to 46: budgets on extracted wires, stopped-host ECO
=====================================================================

Release 1.0 is run 42 (`20_reset_trunks_and_tap_retune.rst`_). The runs
below mend four weaknesses that it listed as open: the port budgets of the
ECO stages, the libraries of the flow's sessions, the surviving mutants and
a host whose clock has not run. Run 43 was built in a separate build folder
on the working tree. Run 44 is ``make signoff`` from clean checkouts of
commits ``543075c`` and ``5c93417``, and runs 45 and 46 are each one ``make
signoff`` from a clean checkout, of commits ``e49f007`` and ``e4e0345``.
The figures below are run 46's unless a run is named. Those of release 1.0
come from commit ``1f6a91f`` rebuilt in a separate folder, whose layouts
give run 42's final timing to the tenth of a ps at both levels, and from
sign-off runs of its slack group on that rebuild.

Port budgets on extracted wires
===============================

Each port budget counts from the mean clock arrival at the level's port
registers, and the constraints take it from a reference register whose
arrival lies nearest that mean. Release 1.0's ECO stages sourced the
constraints before they read the extracted wires, so the arrival that each
budget counted from was taken without wires, and the flow read the
partition's scan inputs 18 to 22 ps better than sign-off did. A 20 ps
allowance on the shift ECO stage's hold repair made up for it. The
reference registers themselves can differ by name between the two timers,
since several registers lie within a fraction of a ps of the mean: at FF
both releases' flows take ``u_cpl_port.tail_data[174]`` and the sign-off
timer ``tail_data[219]``.

Both ECO stages now extract, read the parasitics at each corner and source
the constraints again, as the sign-off timer does, before the macro tap
retune and the repair. The allowance is gone from ``flow/settings.tcl``.
The worst hold or removal slack in the shift mode at the padded inputs is
given in the following table, by the flow's timing of the final layout
(``flow/slack.tcl``, with ``FLOW_SLACK_ORDER=release_1.0`` for the reading
order of release 1.0) and by the sign-off command.

=========  ======  ==============  ==========  ==========  ==========  ==========
Level      Corner  Input           1.0 flow    1.0         1.1 flow    1.1
                                               sign-off                sign-off
=========  ======  ==============  ==========  ==========  ==========  ==========
Partition  SS      ``scan_in[3]``  +63.4       +45.1       +45.6       +45.1
Partition  TT      ``scan_in[3]``  +52.3       +33.5       +33.6       +33.5
Partition  FF      ``scan_in[7]``  +44.6       +22.9       +25.3       +22.9
Top        SS      ``rst_mgmt_n``  +77.7       +75.8       +26.3       +25.9
Top        TT      ``rst_mgmt_n``  +52.1       +50.4       +17.9       +17.7
Top        FF      ``rst_mgmt_n``  +39.0       +37.7       +15.0       +14.9
=========  ======  ==============  ==========  ==========  ==========  ==========

Each row gives the input that is worst at sign-off, in ps. Release 1.0's
flow read the partition's scan inputs 18 to 22 ps better than sign-off,
which the allowance covered, and release 1.1's reads them within 2.4 ps.
Over every padded input the two timers now agree within 2.4 ps at the
partition and 0.4 ps at the top. At the top the references of release 1.0
happened to lie close, and its flow read the raw resets within 1.9 ps. The
top's removal slack at ``rst_mgmt_n`` fell from +37.7 to +14.9 ps at FF at
sign-off, since the shift pass no longer pads it 20 ps beyond the routed
margin of 5 ps.

At the top, ``scan_in[8]`` to ``scan_in[39]`` enter the partitions only.
Neither timer has a check from them at that level, and the partition's own
run times them.

The first top of run 43 missed setup. The functional ECO stage's repair
round on the top brought its setup to -85.9 ps with 477 repeaters and was
undone, which left 1,203 pins over the router's own limits for edge rates
at the partitions' pins. The shift pass, which until then also repaired
limits, then buffered 730 nets over the partitions with BUFx2 chains, and
the top's functional setup fell to -142.2 ps at SS. That pass now repairs
hold alone and leaves the limits to the functional pass, which sees
functional setup. The sign-off command judges the Liberty and SDC limits,
which the top meets (its electrical group fails only on the pending
``port_buffers`` item).

One set of libraries
====================

At FF release 1.0 read both issues of the kit's RVT SIMPLE library, and the
later issue gave the delays. Its sessions also left out the views of the
two memories that only the top places, which the sign-off timer loads for
the partition too. Each session that times or repairs now loads the first
issue of each group, the sequential libraries from the run-time copies that
the sign-off command writes (``scripts/liberty_copy.py`` blanks the same
line of the clock gate's arcs), and the memories' views of both levels. The
Liberty files that the sign-off command loads were read from its own
timing scripts (``timing/MODE/CORNER/sta.tcl``), and ``make timing-table``
compares them by content with those that the flow's sessions report. The
flow's final timing and the sign-off command's worst slack at each level,
mode and corner are given in the following table.

=========  =====  ======  =========  =========  =========  =========
Level      Mode   Corner  Setup,     Setup,     Hold,      Hold,
                          flow       sign-off   flow       sign-off
=========  =====  ======  =========  =========  =========  =========
Partition  func   SS      +36.9      +40.6      +19.1      +19.4
Partition  func   TT      +110.1     +111.5     +12.2      +12.7
Partition  func   FF      +145.9     +146.6     +8.0       +8.0
Partition  shift  SS      +131.5     +135.8     +19.1      +19.4
Partition  shift  TT      +326.9     +329.6     +12.2      +12.7
Partition  shift  FF      +432.2     +434.0     +8.0       +8.0
Top        func   SS      +13.1      +28.8      -140.0     -140.0
Top        func   TT      +98.4      +99.2      -106.5     -106.5
Top        func   FF      +135.3     +136.0     -89.1      -89.1
Top        shift  SS      +480.2     +481.8     -140.0     -140.0
Top        shift  TT      +548.4     +549.2     -106.5     -106.5
Top        shift  FF      +585.3     +586.0     -89.1      -89.1
=========  =====  ======  =========  =========  =========  =========

The slack is in ps, from the flow's timing of the final layout in one
session a mode and corner, which loads the Liberty files of the sign-off
timer's session of the same mode and corner: 20 files at the partition and
21 at the top. The top's hold of -140.0 ps is that of the host inputs on a
pending row (README, section 2.1); flat timing reads +6.5 ps at FF.
Release 1.0 read the second issue at FF and left out the views of the
memories that the level does not place: the partition two, the top three.

Run 37 read the top's reset path 50.4 ps short at SS with the first issue
alone, before the reset trunks. Run 46 brings no such miss: the top's raw
reset bound has 30.2 ps to spare in flat timing at SS, and its setup reads
+13.1 ps in the flow and +28.8 ps at sign-off. The flow reads the top's
setup at SS 15.7 ps worse than the sign-off timer with the same libraries.
With the sign-off command's own parasitics, the flow's timer read +24.9 ps
on the same layout (run 44, which runs 45 and 46 repeat), so 11.8 ps of the
gap is the router's extraction, which prices most nets by a quick estimate,
and 3.9 ps the timers themselves. The top's layout differs from run 42's from the tree
stage on: its hold repair after the tree added 3,269 cells against 2,936.
The libraries at FF and the partition's new views both feed that stage, and
their shares were not separated.

Mutants
=======

The testbench holds the outbound host streams' fields while valid is 0 and
checks that frame reads and descriptor reads take turns at the request
port. Those checks catch 3 of run 42's 9 survivors. The sign-off command's
mutant groups of run 46 give the following scores.

=========  =========  ==========  =========  ==========  ====================================
Level      Run 42,    Run 42,     Run 46,    Run 46,     Survivors of run 46
           all        control     all        control
=========  =========  ==========  =========  ==========  ====================================
Partition  93.3%      95.0%       93.3%      100%        2: the receive FIFO's flush
                                                         handshakes (DR-55, DR-56)
Top        90.0%      85.0%       90.0%      95.0%       4: ``mac_rx``'s error hold (DR-57),
                                                         the reset bypass's ``test_mode``
                                                         term (DR-58), a receive buffer
                                                         bank's write enable and the DMA's
                                                         done-order store (DR-59)
=========  =========  ==========  =========  ==========  ====================================

The two new checks kill run 42's survivor in the request port's output
slice (partition) and the two in the DMA's fetch order (top), whose
behaviour the interface specification now states (DR-53, DR-54). Each of
the six left changes no output within the specification, as the rows
argue from the RTL.

Stopped host
============

From an all-unknown start, the first core-side signals to go unknown in
``reset_each`` are ``flushing`` and ``running`` of the receive FIFO's core
flush control in ``u_host1`` and ``u_host3``, at 171.6 ns, 3.6 ns after
the core reset ends. They follow the host side's flush ``request``,
``acknowledge`` and ``freed_gray``, which the stopped host clock never
reset. With ``request`` at 0, ``acknowledge`` at 1 and a zero pointer, the
flush ends while the host is in reset, which is a fault of release 1.0
(DR-60). The proof ``make proof-stopped-host`` holds by k-induction on the
patched RTL and ``make proof-stopped-host-unpatched`` fails at step 77 on
the release 1.0 RTL.

``eco/stopped_host.tcl`` puts the fix into the routed partition as two OR
gates, each on one FIFO's flush acknowledge, and leaves every other cell
where it was. The results are given in the following table.

=============================  ==============  =================  ============
Figure (run 46)                Partition       ECO'd partition    ECO goal
=============================  ==============  =================  ============
Cells added                                    2                  at most 2
Cells removed, resized, moved                  0, 0, 0            0 each
Nets rerouted                                  5                  at most 5
Placed cells                   29,781          29,783
Cell area (um2)                4,862.17        4,862.34
Wire length (um)               222,679         222,771
Setup at SS, func (sign-off)   +40.6 ps        +40.6 ps
Hold at FF (sign-off)          +8.0 ps         +8.0 ps
Through the two gates, SS                      +448.6, +364.2 ps
                                               setup; +63.7,
                                               +75.3 ps hold
Synthesized reference          24,251 cells    24,402 cells
Sign-off verdict               SIGNOFF PASS    SIGNOFF PASS
=============================  ==============  =================  ============

The equivalence check of the ECO'd layout compares it with the patched RTL,
synthesized again, which comes out 151 cells larger than the partition's own
synthesis. The ``[frozen]`` table keeps the ports, pins, pin order,
outline, clock tree and placement of the routed partition, and its six
items pass.

The same script on release 1.0's routed partition placed the same 2 gates
at the same positions (last section). Release 1.1 applies it to its own
routed partition, since the partition's shift ECO stage changed (5 hold
cells against 7 in release 1.0).

The four-state ``reset_each`` on the patched RTL still fails, on a register
write to host 0 that is not acknowledged at 1,646 ns. Forcing runs show it
to be pessimism (DR-62). A tracing run found a further fault of both
releases: a host that leaves reset before the core has been reset can carry
out one register write that was never sent (DR-61). It is not fixed, and
the integration notes now ask for the core reset first.

Run 44
======

The first attempt of run 44 stopped at the partition's hand-off: the
crossing skew check builds its bus list from the sign-off configuration,
whose crossings had moved into ``mhfe_host.common.toml``, and found none.
The list now follows ``include`` as the sign-off command does. The second
attempt passed the partition's and the ECO'd partition's sign-off runs and
every project check, and its top run had passed every group it had ended
but ``slack`` and ``electrical``, each open on its pending row, when it was
stopped by hand. Its timing table would have failed at the top, since
``scan_in[8]`` to ``scan_in[39]`` have no check there, and run 45 was
started from the commit that lists them.

Run 45
======

Run 45 passed every step but the timing table, which failed at the top.
There the sign-off timer loads the views of all five memory types, and the
top's sessions had left out the partition's three, which no cell of the top
uses. The top's sessions now load them too, and a session of the flow read
the same func FF slack on run 45's layout with them. Run 46 was started from
commit ``e4e0345``.

Run 46
======

Run 46 is one ``make signoff`` from a clean checkout of commit ``e4e0345``
with an empty build folder. Its layouts are those of runs 44 and 45 byte
for byte. The partition's and the ECO'd partition's sign-off runs read
SIGNOFF PASS, the top's SIGNOFF OPEN on its two pending rows alone, and
every other step passed. Both pending rows were tried again and fail as
before, each with its stand-in passing. The run took 1 h 49 min, and its
verdicts and step table end as follows.

.. code-block:: text

    SIGNOFF PASS mhfe_host: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS mhfe_host_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF OPEN mhfe_top (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

    gds-top                        pass       701
    signoff-host                   pass      1890
    signoff-host-eco               pass      1847
    handoff-host-eco               pass         9
    compare-eco-views              pass         6
    measure-flat-timing-top        pass       142
    measure-clock-tree-top         pass       166
    signoff-top                    open      4267
    handoff-top                    pass       145
    timing-table                   pass        39
    signoff: every step passed but signoff-top , open only on the command's
    own items

What was not run
================

* No top was built or signed off with the ECO'd partition. Its views keep
  every arc of the partition's that the top was built on and move by
  0.91 ps at most, against the top's smallest flat margin of 6.5 ps.
* The ECO script was run on release 1.0's routed partition (commit
  ``1f6a91f`` rebuilt, run 42's partition) outside ``make``. It placed the
  same 2 gates at the same positions, and the paths through them read
  +448.6 and +364.2 ps of setup and +63.7 and +75.3 ps of hold at SS on the
  extracted wires. That layout was not signed off, because the ECO's
  ``[frozen]`` table names this build's partition.
* Since commit ``e49f007`` the ECO script reports the paths through its
  gates after reading its extracted wires, which run 44's logs timed
  without wires. The ECO'd database is the same.
* That the core sends no pause for a stopped host is not proved: the
  partition has no pause output, and the proof covers the partition.
* DR-61 is not fixed.
* The four-state ``reset_each`` fails on both RTLs and stays a listed miss
  (DR-62).

.. _20_reset_trunks_and_tap_retune.rst: 20_reset_trunks_and_tap_retune.rst
