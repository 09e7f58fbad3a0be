.. ============================================================================
.. 22_reset_order_and_top_eco.rst  Release 1.2 run
.. ============================================================================

=====================================================================
Run 47: reset-order ECO and the top with release 1.2's partition
=====================================================================

Release 1.1 is run 46 (`21_extracted_budgets_and_stopped_host.rst`_). Run
47 is one ``make signoff`` from a clean checkout of commit ``357cc8b``
with an empty build folder. It builds both levels from synthesis to GDS,
applies the stopped-host ECO and then the reset-order ECO to the routed
partition, and signs off the partition, both ECO'd partitions, the top and
the top with release 1.2's partition. Its layouts of the partition and the
top are those of run 46 byte for byte, so every figure of those two
layouts is run 46's. The reset-order ECO was first built in a separate
build folder on the same partition, and gave the same DEF.

Resets in any order
===================

Release 1.1's core reset cleared the request toggle of the register
crossing, and the host side starts an access when its copy of that toggle
differs from its answer toggle. A host that left reset before the core
clock had run took the toggle's power-up value as its reference, and the
core reset's change as a request, with the power-up values of the
request's fields (DR-61). A core reset alone while a host ran could start
an access in the same way.

The reset-order ECO (``eco/reset_order.patch`` after
``eco/stopped_host.patch``) takes the reset off the request toggle and
holds the send low in the core reset, so that only a send changes the
toggle. The host side's answer toggle follows the request toggle in the
host reset and for one edge after it (``host_armed``): a reset pin released
before the host clock starts would otherwise leave the synchronizer's
power-up value in the answer toggle.

``eco/reset_order.tcl`` finds the request toggle's and the host side's
access logic by the registers' names, checks the structure that it
changes, and edits the routed database of the stopped-host ECO:

* core side: one OR gate gives ``send`` held low in the core reset to every
  load of the send's complement, and the toggle's hold term reads the
  toggle in place of the core reset;
* host side: the register ``u_regs.host_armed`` on the answer toggle's
  clock leaf, a NOR and an OR gate for the live state and its complement,
  which take the host reset's place in the next state of ``answer_toggle``,
  ``access_busy``, ``access_decode`` and ``access_result``, and a clone of
  the AND gate that ``access_result`` shared with the answer fields, which
  keep the host reset.

Every other cell is locked through the legalization, and the changed nets'
wires are destroyed and routed again. The results are given in the
following table.

=============================  ===============  ==================  ============
Figure (run 47)                Stopped-host     Release 1.2's       ECO goal
                               partition        partition
=============================  ===============  ==================  ============
Cells added                                     5                   at most 5
Cells removed, resized, moved                   0, 0, 0             0 each
Nets rerouted                                   15                  at most 15
Cell area (um2)                4,862.34         4,863.04
Wire length (um)               222,771          222,804
Setup at SS, func (sign-off)   +40.6 ps         +40.6 ps
Hold at FF (sign-off)          +8.0 ps          +8.0 ps
Synthesized reference          24,402 cells     24,231 cells
Sign-off verdict               SIGNOFF PASS     SIGNOFF PASS
=============================  ===============  ==================  ============

The paths through the new cells, on the ECO's extracted wires and worst
over SS, TT and FF, have setup slack of +149.1 ps (send gate), +524.7 ps
(clone), +620.6 ps (armed register), +397.4 and +458.6 ps (live state and
complement), and hold slack of +100.6, +54.9, +53.6, +53.6 and +69.3 ps.
The ``[frozen]`` table keeps the ports, pins, pin order, outline, clock tree
and placement of the stopped-host partition; the armed register is the one
new sink of the clock tree, listed under ``except``. The equivalence check
compares the layout with the RTL of both patches, synthesized again.

Proof
=====

``make proof-reset-order`` proves by k-induction, at depth 4, on the
partition with every register without reset at any power-up value, each
reset pin low at power-up and then free, and each clock started late, never
or stopped at any point:

* every access that the host side carries out is the last request that the
  core side sent out of reset, with the write flag, word and data that the
  register port gave it, and none is carried out twice;
* every acknowledge without an error follows the host side's answer to the
  last request.

Its invariants hold at depth 1, and abc's pdr proves the properties without
them. Its covers reach a write carried out, a write with the host out of
reset before ``core_clk`` ran (step 15), an acknowledge without an error
(step 23) and one after a core reset alone with a request in flight (step
33). The proof read with any of five changes to release 1.2's RTL fails:
no ``host_armed`` (step 7), the send not held in the core reset (step 9),
the core reset clearing the toggle again (step 9), the answer toggle
following the host reset in place of the live state (step 9), and
``ack_error`` ignoring ``answer_error`` (step 19).

On release 1.1's RTL, ``make proof-reset-order-unpatched`` fails at step
15, a step being one global-clock step: after 7 host and 4 core rising
edges. At power-up the request toggle, both stages of its synchronizer and
the answer toggle are 1. The host side's edges at steps 1 and 3 come with
its pin low, it leaves reset at step 7 with both toggles at 1, and the
core's first edge, at step 9 and in reset, clears the request toggle and
copies the port's power-up fields. The host side starts an access at step
14: a write of 0 to word 0x000 that the port never sent.

The proof takes each synchronizer as sampling at the clock edge. With a
model whose first stage may take a changed input one edge late, ``make
proof-reset-order-metastable`` fails on release 1.2's RTL at step 15: a
write acknowledged with an error is carried out (DR-63). It stays an
expected failure, and the integration notes ask for a ``HOST_ID`` read
after each host reset before any write.

Bench runs
==========

The runs of ``tests/cases/eco_reset_runs.txt`` are built only into the
benches on patched RTL. Each keeps an image of every queue's base, control
and weight registers from the writes at the port and reads them back. On
release 1.1's RTL each fails at its first error, and on release 1.2's each
passes (``make eco-reset-bench``, 5 min 55 s with the twelve runs of the
design description):

==================================  ================================================
Run                                 First error on release 1.1's RTL
==================================  ================================================
``reset_order``, DR-61's values     host 0 queue 3 enabled, ``Q_CTRL`` reads
(toggle 1, write 1, word 0x05a)     00000401, written 00000400
``reset_order``, order 1            host 0 ``Q_WEIGHT[1]`` reads 00000123, written
                                    00000800
``reset_order``, order 2            host 0 queue 2 enabled, ``Q_CTRL`` reads
                                    00000d01
``reset_core_alone``                host 0 ``Q_WEIGHT[3]`` reads 00000100 after core
                                    reset 0, written 00000800
``reset_core_access``               host 1 ``Q_WEIGHT[3]`` reads 00000101 after core
                                    reset 0, written 00000800
==================================  ================================================

In ``reset_core_access`` a write is in flight at each of ten core resets,
0 to 26.1 ns after the top took it: at the first five it had not reached
the partition and was not carried out, at the next four it was carried out
once, and the last was answered before the reset.

Four states
===========

Release 1.2's request toggle has no reset by design, so it stays unknown
in four states from an unknown start. ``reset_each`` fails at 414.1 ns on an
access to 0x2000 that is not acknowledged, besides DR-62's two errors at
47.6 ns, and the four-state ``workload`` at 698.1 ns on 0x1100. The first
unknowns are ``access_start`` of hosts 0 and 2 at 44.6 ns and the core
side's ``request_toggle`` and ``answer_toggle_core`` at the end of the core
reset. Forcing the toggle to 0 or to 1 at time 0 removes every register-port
failure: ``workload`` then passes with the two-state run's digest. The
gate-level reset run of the top with release 1.2's partition netlist (``make
measure-four-state-top-eco``) leaves the four ``hostN_req_valid`` unknown
for the same reason. These stay listed misses (DR-62). The RTL part of that
run, and both levels' own four-state checks on the layouts of run 46, pass.

Stopped host at the top
=======================

The bench's ``stopped_host`` run keeps host 1, or host 3, stopped with its
reset low from power-up while 64-byte frames arrive at line rate for all
four hosts and the other three transmit at line rate (DR-64). Host 1's
figures:

=============================================  ==========================================
Check                                          Result
=============================================  ==========================================
Transmit rate over 2,000 cycles                199.96 Gb/s (199.58 Gb/s of data without
                                               the one pause frame), hosts 0, 2 and 3 in
                                               strict turn
Delivery to the other three hosts              149.7 Gb/s, every frame in order
Stopped host's frames                          281 received, 256 kept (512 beats), 25
                                               dropped, as the buffer's size gives
Pause                                          XOFF 19 cycles after the crossing beat
                                               (bound 115), 5 refresh frames with class 1
                                               alone, XON 510 cycles after its pin rose
Register accesses to the stopped host          10 of 10 answered with an error and data
                                               0 in 7 management cycles
Restart                                        registers answer 48 core cycles after the
                                               pin rose; the 256 kept frames arrive
                                               first, in order, then new ones; 199.87
                                               Gb/s with all four hosts
=============================================  ==========================================

The run passes on release 1.2's RTL (``make eco-reset-stopped-host``, 15 s
a run) and at gate level on the routed top's netlist with release 1.2's
partition netlist, each partition started from random two-state values
(``make eco-reset-stopped-host-gates``, 1,084 s and 1,129 s for hosts 1 and
3). Release 1.0's RTL passes it in two states, since neither run's start
values give DR-60's power-up state. In four states from an unknown start it
fails on release 1.0's RTL on DR-60's symptom, passes on release 1.1's, and
fails on release 1.2's on the unknown request toggle (DR-62).

The top with release 1.2's partition
====================================

``make top-eco`` copies the top's routed database, DEF, netlist and
parasitics of the same run, checks the DEF byte for byte against the
top's, and links release 1.2's partition beside them, where the top's
settings find its abstract and timing views; ``make gds-top-eco`` streams
the top with that partition's GDS. No report called for a change at the
top, so no ECO stage was run on it. Release 1.2's partition has the
partition's LEF, and its views were written one corner a session.

``signoff/mhfe_top_eco.toml`` includes the top's locked limits and the
shared settings, reads the RTL with both patches as the reference of the
function checks, and names the ECO'd partition's LEF, GDS and views. The
command refuses a ``[frozen]`` start that is the final layout itself, so
the table compares the release run's routed top netlist with the layout
(ports, netlist, clock tree and logic), with no cell added, removed or
resized; that no cell moved and no net was rerouted rests on the byte
comparison of the DEFs. Its ``levels`` group takes release 1.2's
partition's own run, which read SIGNOFF PASS on the same GDS and RTL.

Under that configuration the top with release 1.2's partition read
SIGNOFF OPEN in run 47, with 28 groups passed, among them ``frozen`` (its
four items, with 0 cells added, removed or resized), ``levels``, DRC, LVS,
routing, gatesim (24 runs), equivalence, bench, coverage (99.1% of lines,
98.0% of branches) and mutants (90% of all, 95% of control). Its ``slack``
and ``electrical`` groups are open, each on the same pending row as the
top's: the hold of the 1,152 host inputs (-140.0 ps at SS, -106.5 at TT,
-89.1 at FF, in both modes) and the 2,668 host ports that meet a
partition's pin. Both rows were tried again in this run and fail as before.

The sign-off command's worst slack of both tops, and the project's flat
timing of each with its partition's netlist and parasitics, are given in
the following table in ps, "top ECO" being the top with release 1.2's
partition. The flat run times setup at SS alone.

=====  ======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Corner  Setup,      Setup,      Hold,       Hold,       Flat        Flat        Flat        Flat
               top         top ECO     top         top ECO     setup, top  setup, ECO  hold, top   hold, ECO
=====  ======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
func   SS      +28.8       +28.8       -140.0      -140.0      +13.1       +13.1       +19.3       +19.3
func   TT      +99.2       +99.2       -106.5      -106.5      not run     not run     +12.2       +12.3
func   FF      +136.0      +136.0      -89.1       -89.1       not run     not run     +6.5        +6.5
shift  SS      +481.9      +481.9      -140.0      -140.0      +131.5      +131.5      +19.3       +19.3
shift  TT      +549.2      +549.2      -106.5      -106.5      not run     not run     +12.2       +12.3
shift  FF      +586.0      +586.0      -89.1       -89.1       not run     not run     +6.5        +6.5
=====  ======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The sign-off hold of each top is that of the 1,152 host inputs, counted
from the clock's source edge, on the pending ``tool:`` row; flat timing,
where the partitions' registers count, reads +19.3, +12.3 and +8.1 ps at
those inputs at SS, TT and FF with release 1.2's partition (+12.2 at TT
with the partition before the ECOs). The project's other checks on the top
with release 1.2's partition, against the top's own:

=============================  ======================  ======================
Check (run 47)                 Top                     Top with release 1.2's
                                                       partition
=============================  ======================  ======================
core_clk insertion, skew       382.2 ps, 87.1 ps       382.1 ps, 87.0 ps
host_clk insertion, skew       216.8 ps, 68.8 ps       216.9 ps, 68.8 ps
Crossing skew, worst           84.8 ps                 85.4 ps
Crossing delay, worst          356.2 ps                356.2 ps
Scan shift, 40 chains          96,127 bits, none       96,127 bits, none
                               wrong                   wrong
Four-state reset run           no unknown output       four ``hostN_req_valid``
                                                       unknown (DR-62)
Stopped host at gate level     not run                 passes, hosts 1 and 3
=============================  ======================  ======================

``make handoff`` writes the top's folder from this top, so that its GDS
holds release 1.2's partition.

Run 47
======

Run 47 is one ``make signoff`` from a clean checkout of commit ``357cc8b``
with an empty build folder. It took 2 h 56 min, 1 h 7 min more than run
46, since the top with release 1.2's partition is signed off after the top.
The partition's, the stopped-host partition's and release 1.2's
partition's sign-off runs read SIGNOFF PASS, both tops' SIGNOFF OPEN on
their two pending rows alone, and every other step passed. The verdicts
and the end of the step table read as follows.

.. code-block:: text

    SIGNOFF PASS mhfe_host: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS mhfe_host_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS mhfe_host_eco_reset: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF OPEN mhfe_top (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN mhfe_top_eco (not signed off): 28 passed; open: slack,
    electrical; not applicable: antenna, rebuilt, faults, record

    eco-layouts                    pass        51
    signoff-host                   pass      1759
    signoff-host-eco               pass      1818
    signoff-host-eco-reset         pass      1833
    signoff-top                    open      4303
    gds-top-eco                    pass       106
    measure-top-eco                pass       332
    signoff-top-eco                open      3778
    handoff-host-eco-reset         pass        75
    handoff-top                    pass       253
    timing-table                   pass        40
    signoff: every step passed but signoff-top signoff-top-eco , open only
    on the command's own items

The stopped-host runs at gate level, the four-state runs on release 1.2's
RTL and the proofs are not steps of ``make signoff``; they ran on the same
commits' files beside it, in a build folder whose partition and ECO DEFs
are run 47's byte for byte. A whole ``.ci/run`` on a clean clone of commit
``93c76b2`` passed beside run 47 in 1,511 s.

What was not run, and what stays open
=====================================

* The partition's area checks were not run on release 1.2's partition,
  whose folder holds no stage logs of hold repair; its 5 and 2 ECO cells
  add no hold buffer.
* That no cell of the top moved and no net was rerouted rests on the byte
  comparison of the DEFs, since the sign-off command refuses a
  ``[frozen]`` start that is the final layout itself.
* The four-state runs with register traffic on release 1.2's RTL, and the
  gate-level four-state reset run of the top with its partition, fail on
  the request toggle that has no reset (DR-62). They stay listed misses.
* DR-63 is open: with a synchronizer that may resolve one edge late, a
  write acknowledged with an error can still be carried out right after a
  short host reset at power-up.
* A stopped host's pause is shown by the bench at the top, not proved.

.. _21_extracted_budgets_and_stopped_host.rst: 21_extracted_budgets_and_stopped_host.rst
