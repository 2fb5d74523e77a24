.. ===========================================================================
.. eco.rst
.. Metal-only ECOs of scanrx and their targets
.. ===========================================================================

===============================
Talkeetna-ScanRx metal-only ECO
===============================

1. Design
=========

A metal-only ECO changes the routed ``scanrx`` block without touching its
base layers. It starts from the release's final database
(``build/scanrx/11_final.odb``), which ``make`` rebuilds from the frozen RTL
and scripts, and connects spare cells that the release has placed for this
purpose. No cell is added, removed, moved or resized, and the fill and decap
cells stay where they are, so the masks below Metal1 are the release's.

The spare cells stand in groups named ``spare_gNNN``. Each group holds the
kinds below, with instances named ``spare_gNNN_KIND_K``. Every gate input
and diode pin of a spare sits on a tie-low net ``spare_gNNN_low_K`` of the
group, and every gate output is unconnected. The spare flop has D on a low
net, RESET_B on the group's tie-high net ``spare_gNNN_high_0``, its clock
on a leaf of the clock tree, and SI, SE and Q in a scan chain like any other
flop. A group is complete when it holds every kind.

.. table:: Spare kinds

   ======  ======================  ==========================================
   Kind    Master                  Use
   ======  ======================  ==========================================
   nand2   sg13g2_nand2_1          gate
   nor2    sg13g2_nor2_1           gate
   inv     sg13g2_inv_1            gate
   mux2    sg13g2_mux2_1           gate
   xor2    sg13g2_xor2_1           gate
   a21oi   sg13g2_a21oi_1          gate
   o21ai   sg13g2_o21ai_1          gate
   buf4    sg13g2_buf_4            buffer for a net over the fanout limit
   delay   sg13g2_dlygate4sd3_1    hold delay
   diode   sg13g2_antennanp        antenna diode
   flop    sg13g2_sdfrbpq_1        register, in a scan chain
   ======  ======================  ==========================================

2. Change list
==============

Each ECO has a folder ``eco/NAME/`` that holds its change list
``changes.txt``, with one edit per line and ``#`` starting a comment. The
edits are listed below.

.. table:: Edits of a change list

   ===============================  ===========================================
   Edit                             Effect
   ===============================  ===========================================
   ``net NET``                      creates a net, which must not exist yet
   ``connect CELL PIN NET``         joins a pin of a spare to a net: an input
                                    leaves its tie net, an output must be free
   ``disconnect CELL PIN``          takes an input pin of a logic cell or
                                    macro off its net
   ``connect CELL PIN NET``         joins that input again, to another net
   ===============================  ===========================================

A logic cell appears in a change list only to move one of its input pins
from its net to a net that a spare drives, with a ``disconnect`` followed
by a ``connect``. A logic cell's output, a tie cell, fill and decap can't
be named. Every line is checked before the database changes, and the stage
stops on a cell, pin or net that does not exist, on a cell that is neither
a spare nor a moved load, on a spare input that is in use, and on a spare
output that already drives a net. After the edits every changed net must
have exactly one driver, and a tie net at most eight loads.

An RTL or bench change goes into the same folder as one or more patches
(``*.patch``, for ``patch -p1``). ``make`` applies them to a copy of the
committed tree in ``build/eco_NAME/src`` and synthesizes that copy, whose
netlist becomes the ECO's synthesized netlist. Without a patch, the ECO's
synthesized netlist is the release's ``build/scanrx/1_synth.v``. In both
cases ``build/eco_NAME/design.json`` names the copy's sources for
sign-off. The bench reads its cases from ``tests/cases`` under the
project's root, so a patch to the cases is not seen by the sign-off bench.

3. Stages
=========

The stages are make targets that take the ECO's name, as in
``make metal_eco_finish ECO=trial``. Each writes into ``build/eco_NAME/``
and reruns only when its inputs change.

.. table:: Make targets of an ECO

   =====================  ================================================  =====================================
   Target                 Work                                              Result
   =====================  ================================================  =====================================
   ``metal_eco_source``   copies the tree and applies the patches           ``src/``, ``design.json``
   ``metal_eco_synth``    synthesizes the copy, or takes the release's      ``1_synth.v``
                          netlist
   ``metal_eco``          edits, routes the changed nets, repairs           ``11_final.odb``, ``.def``, ``.v``,
                          antennas                                          ``reports/metal_eco.txt``
   ``metal_eco_gds``      the release's GDS stage on the ECO's DEF          ``11_final.gds``
   ``metal_eco_views``    the release's extraction and view stages          ``views/``
   ``metal_eco_finish``   GDS and views
   ``metal_eco_signoff``  the sign-off command on the ECO                    ``build/signoff/eco-NAME/``
   =====================  ================================================  =====================================

The edit stage (``flow/scripts/metal_eco.tcl``) opens an incremental
global route, applies the edits, removes the wires of every changed net,
closes the global route and runs the detailed router, which keeps the other
nets' wires. A changed net that then breaks an antenna rule is first given
jumpers to a higher layer and routed again, and a net that still fails takes
the nearest free spare diode within 150 um of one of its loads. The diode inserter of the
main flow is not used, because it adds cells. The stage fails if the cell
list differs from the start in any name, master, place, orientation or
status, if a net is left unrouted, or if the router leaves a marker. Its
report lists the edits, the changed nets and the other nets whose wiring
the router touched.

4. Sign-off targets
===================

An ECO is signed off by ``signoff run signoff/scanrx_eco.toml -D
eco=NAME``, which reads the same locked limits as the release and the
release's modes, macros, scan insertion, decks, power workload, port
budgets and crossings. Its ``[frozen]`` table takes the release's final
database as the start and keeps the base layers, the pin shapes, the pin
order and the outline. The targets of an ECO are listed below.

.. table:: Targets of a metal-only ECO

   ===========================  ===================================================
   Target                       Requirement
   ===========================  ===================================================
   sign-off verdict             SIGNOFF PASS, every check of the release included
   cells_added                  0
   cells_removed                0
   cells_resized                0
   cells_moved                  0
   nets_rerouted                reported, and listed in the ECO's run record
   spare coverage               every logic cell within 150 um of a complete group
   spare fit of a change        at least 1.5 free spares of each kind it needs
                                within 150 um of the cells that it changes
   ===========================  ===================================================

The committed hand-off views are the release's, so the configuration has
no ``[[rebuilt]]`` entry. An ECO that is handed over commits its own views
and adds one. The record check compares an ECO's figures with its own rows
of ``runs/signoff.csv``, named ``scanrx_eco-NAME``, which a run with
``--record`` writes once the ECO is final.

5. Spare fit
============

``scripts/spare_fit.tcl ODB`` reads a final database and reports how well
its spares cover the logic and whether a sample change fits the spares near
the cells it changes. The sample is the period clamp of bits 31:20, which
makes a PERIOD write with any of those bits set give the largest period
(0xFFFFF). The RTL carries that clamp, so the sample only sizes a change of
its kind at a known place. Distances are Manhattan, between cell centres,
and a group's place is the centre of its box.

The script synthesizes the added logic, ``write_period | {20{|reg_wdata[31:20]}}``,
with Yosys and ABC restricted to the spare gates (flop, delay and diode
left out), and adds a level of sg13g2_buf_4 for every net of that logic over
the fanout limit of 8. The cells that the change reaches are those in the
fan-in cone of the ``u_facet_timing.g_facet*.period_reg*`` D pins that are
also in the fan-out cone of the registers that hold ``reg_wdata[19:0]``,
both cones stopping at registers, clock gates and macros. The free spares
within 150 um of any of those cells are counted by kind.

The script fails when a logic cell lies over 150 um from a complete group,
when the spares within 150 um of some logic cell hold fewer than 40 gates
or 4 flops, when a kind is short of 1.5 times the need, or when an input is
missing. It also reports the spares of every group and, for the logic cell
worst off, the gates and flops within 150 um.

6. Spare plan
=============

The groups are placed by ``flow/scripts/spares.tcl`` at the start of
global placement, so the placer fills the rows round them. Their places
follow from the outline alone. A square lattice of 130 um over the core
gives the first places, each group taking the nearest free slot of two
abutting rows. A second pass over every row, in steps of 10 um, adds a
group wherever fewer than two groups lie within 130 um (Manhattan). The
hold strips at the SRAM pin edges stay free, and the column gap takes
groups, since repair buffers are placed there too. Two groups of 22 gates
and two flops each then lie within 150 um of every logic cell, with 20 um
left for the cells' own offset from a sample point.

Each group fills 53.28 um of two rows with the cells below. The counts
come from the synthesis of the sample change onto the spare kinds
(21 inv, 23 nand2, 8 nor2 and 3 buf_4, section 5), spread over the groups
that lie near the PERIOD write logic, and from the gates that the release
1.1 final netlist uses most (7,045 nand2, 6,350 xor2 and xnor2, about 3,200
each of inv and nor2, 2,037 a21oi and 1,614 o21ai).

.. table:: Cells of one spare group

   =========================  =====  ========================================
   Master                     Count  Note
   =========================  =====  ========================================
   sg13g2_nand2_1             5
   sg13g2_nor2_1              2
   sg13g2_inv_1               5
   sg13g2_mux2_1              2
   sg13g2_xor2_1              1
   sg13g2_a21oi_1             2
   sg13g2_o21ai_1             2
   sg13g2_buf_4               2      a longer wire or a fanout over 8
   sg13g2_dlygate4sd3_1       1      hold on a rerouted path
   sg13g2_antennanp           2      antenna repair of a rerouted net
   sg13g2_sdfrbpq_1           2      clocked and in a scan chain
   sg13g2_tielo               6      at most 8 inputs each
   sg13g2_tiehi               1      the flops' reset pins
   =========================  =====  ========================================

The gates and ties are placed FIRM and marked dont_touch, so no timing
repair sizes or buffers them. The flops can't be dont_touch, because such
a cell takes no new connection and the scan stitch and the clock tree must
reach them. They return to legalization after global placement, and a
repair may size them as it sizes any chain flop. The rows that the groups
and the logic leave free take the kit's decap cells where they fit and
plain fill elsewhere, before each detailed route of the flow and of every
timing ECO round, so a metal-only ECO finds the decaps in place and keeps
them.
