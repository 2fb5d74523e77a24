.. ===========================================================================
.. metal_eco_trial.rst
.. Trial metal-only ECOs on a development and a release database
.. ===========================================================================

=============================================================
Trial metal-only ECOs on a development and a release database
=============================================================

1. Run
======

The metal-only ECO stage was first run before any release had spare
cells, so its start was a development database. That database is release
1.1's final database (clean build of ``d3bb6e3``) with 56 spare groups added
by a scratch script that is not part of the repository. The script took the
fill out, placed the groups near the points of a lattice 260 um apart (moved
clear of the macros), legalized them with every other cell held, set them
FIRM and dont_touch, tied their inputs, filled the rows again and routed
the tie nets incrementally. Each group holds the cells listed below, 34 in
all, so the 56 groups add 1,904 cells.

.. table:: Cells of one development group

   =====================  =====
   Cell                   Count
   =====================  =====
   nand2, nor2, inv       4 each
   mux2, xor2, a21oi      2 each
   o21ai, buf4, diode     2 each
   delay, flop            1 each
   tielo                  7
   tiehi                  1
   =====================  =====

The development groups differ from the release's in one respect. Their
flops have CLK, SCD and SCE on tie-low nets, where the release puts CLK on a
leaf of the clock tree and the flop into a scan chain.

The trial change list (``eco/trial/changes.txt``) takes the D pin of
``u_feature_out.record_s12[35]`` off ``facet_s11[1]`` and feeds it through
``spare_g038_inv_0`` and ``spare_g038_inv_1``, 72 um from the load, so the
function stays as it is. The stage, its GDS and its views ran with
``make -o eco -o synth metal_eco_finish ECO=trial``, since the development
database has no stamps of the release flow.

2. Results
==========

The edit stage took 663 s with four threads. Its report reads::

   connect    spare_g038_inv_0 A to facet_s11\[1\] from spare_g038_low_2
   connect    spare_g038_inv_0 Y to eco_trial_inverted
   connect    spare_g038_inv_1 A to eco_trial_inverted from spare_g038_low_2
   connect    spare_g038_inv_1 Y to eco_trial_restored
   disconnect u_feature_out.record_s12\[35\]$_DFF_P_ D from facet_s11\[1\]
   connect    u_feature_out.record_s12\[35\]$_DFF_P_ D to eco_trial_restored
   nets rerouted: 4
   cells unchanged: 378825
   other nets whose wiring the router changed: 0
   routing markers: 0

The detailed router found 3 markers after its first pass and none after its
third. No changed net broke an antenna rule, so neither jumpers nor spare
diodes were needed. The GDS stage took 104 s and the views 272 s.

The frozen check of ``signoff run signoff/scanrx_eco.toml -D eco=trial
--only frozen`` passed, with these figures::

   PASS  frozen       4 of 4 items passed, 109 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The changed path was timed with the flow's own extraction of each database
(``flow/scripts/extract.tcl``), before and after the ECO. Its figures are
given below.

.. table:: The trial path, facet_s11[1] to record_s12[35]/D

   ==============================  ==========  =========
   Figure                          Before      After
   ==============================  ==========  =========
   setup slack, slow corner (ns)   7.629       7.383
   hold slack, fast corner (ns)    0.161       0.235
   worst setup slack (ns)          0.218       0.218
   worst hold slack (ns)           0.054       0.054
   ==============================  ==========  =========

3. Sign-off of the trial
========================

A whole sign-off run on the trial (``signoff run signoff/scanrx_eco.toml -D
eco=trial -j 4``) ended as follows::

   SIGNOFF FAIL scanrx_eco-trial (not signed off): 27 passed; failed: grid, antenna, ir, record; not applicable: rebuilt, levels, faults

Frozen, equiv, rtl, structure, crossings, placement, routing, slack,
electrical, clocks, DRC, LVS and the function checks passed, with the
figures below. Three of the failed checks come from faults of the
development database, not from the ECO. The scratch script left the supply
pins of the 1,904 added cells on no net, which fails grid (3,808 pins) and
stops ir. Its incremental route also lengthened ``net6898`` into
``output5911/A`` to a Metal3 ratio of 477 against 200, which fails antenna.
That net breaks the rule in the start database as well, and the trial did
not touch it. The record check failed because ``runs/signoff.csv`` has no
rows for ``scanrx_eco-trial``. They were not written, since the figures of a
development database are no record of the block.

.. table:: Figures of the trial's sign-off run

   ===========================  ==========
   Figure                       Value
   ===========================  ==========
   setup slack, slow (ns)       +0.218
   hold slack, fast (ns)        +0.054
   clock skew (ns)              0.404
   router violations            0
   DRC markers                  0
   cells_added, cells_moved     0, 0
   nets_rerouted                4
   utilization                  58.54%
   ===========================  ==========

4. Antenna probes
=================

Two more change lists, kept out of the repository, were run through the
edit stage on the same database to reach its antenna repair. The first
took ``output5911/A`` off ``net6898`` and joined it again, so that the net
was routed anew. The new route broke no rule, and the start database's one
antenna violation was gone. The second fed ``record_s12[35]/D`` through the
inverter pair of ``spare_g036``, 817 um from the load. Its two long nets
broke no antenna rule either. The stage left every cell unchanged and no
routing marker in both runs.

The layer change was then tried on ``net6898`` in a scratch session with
the stage's commands. ``repair_antennas -jumper_only`` reported the one
violation (GRT-0012) and added no cell, but the detailed router kept the
net's old wire, and the violation stayed. The stage now removes the wires
of the failing nets after the jumper repair. With that step the same
session routed the net again with no violation and no marker. Whether a
jumper or the new route alone cleared it was not read.

5. What went unchecked
======================

No changed net broke an antenna rule inside the stage, so its jumper and
spare diode repair have not run there. The trial ran the stage as it was
before the wires of jumpered nets were removed, which the trial did not
reach. The trial was then run again with the final stage (948 s, four
threads, on a loaded machine), with the same report, and its frozen check
passed with the same figures (cells_added=0, cells_moved=0,
nets_rerouted=4). The whole sign-off run above was not repeated on it.
The synthesis of a patched source copy did not run, because the
trial has no patch. The bench reads its cases from ``tests/cases`` under
the project's root, so a patch to the cases would not reach the sign-off
bench.

6. Trial on the release 1.2 database
====================================

The trial was run again on the final database of release 1.2, in a copy
of its build folder and a checkout of cd92a93 with the change list of
``eco/trial/changes.txt`` as committed after the release. The change list
now uses ``spare_g169_inv_3`` and ``spare_g169_inv_1``, the free inverter
pair nearest the load (79 um), since group 38 of the development database
does not exist there. ``make -o eco -o synth metal_eco_finish ECO=trial``
took 1,450 s for the edit stage (four threads, beside the release's
sign-off run), 81 s for the GDS and 224 s for the views. The report
reads::

   connect    spare_g169_inv_3 A to facet_s11\[1\] from spare_g169_low_4
   connect    spare_g169_inv_3 Y to eco_trial_inverted
   connect    spare_g169_inv_1 A to eco_trial_inverted from spare_g169_low_4
   connect    spare_g169_inv_1 Y to eco_trial_restored
   disconnect u_feature_out.record_s12\[35\]$_DFF_P_ D from facet_s11\[1\]
   connect    u_feature_out.record_s12\[35\]$_DFF_P_ D to eco_trial_restored
   nets rerouted: 4
   cells unchanged: 164367
   other nets whose wiring the router changed: 0
   routing markers: 0

``signoff run signoff/scanrx_eco.toml -D eco=trial -j 4``
(build/signoff/eco-trial-1.2) ended as follows::

   SIGNOFF FAIL scanrx_eco-trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but ``record`` passed, grid, ir and antenna among them, and
the frozen check gave cells_added=0, cells_removed=0, cells_resized=0,
cells_moved=0 and nets_rerouted=4 against the release's final database.
``record`` fails because ``runs/signoff.csv`` has no rows for
``scanrx_eco-trial``: the trial is not handed over, so no ``--record`` run
wrote them. Setup slack (+0.113 ns), hold slack (+0.059 ns) and the
register skew (0.315 ns) equal the release's. The trial path itself was
not timed before and after on this database.
