.. ===========================================================================
.. release_1_2.rst
.. Release 1.2, spares, decaps and the RTL mends
.. ===========================================================================

==================================================
Release 1.2: spares, decaps and three RTL mends
==================================================

1. Build
========

Release 1.2 carries the three RTL mends of commit 1eeae27 (INCREMENT
re-queued when a period changes as the divider takes its facet, PERIOD
writes clamped on all 32 bits, the facet table's write pin driven by a
started APB write), 208 spare cell groups, decaps in the fill, clock tree
attempt 6 (upper clock nets at 0.40 um width and 0.42 um spacing on Metal4
and Metal5) and ECO rounds that estimate the nets they change. The outline,
the macro places and the port budgets are release 1.1's.

The build ran in one folder, with ``build/`` a link to an empty folder, an
empty HOME and 8 threads per tool. It started with ``make signoff`` from a
clean checkout of 1eeae27 at 11:30 on the 15-core machine. The ECO stage
failed twice, and each time the checkout was moved to the commit that
mended the stage (ac3b20b, then cd92a93, section 3) and ``make signoff``
was run again. Each rerun kept every stage whose inputs were unchanged,
so the stages before the ECO are those of the first run. The stage times
are listed below.

.. table:: Stage times of the release 1.2 build (build/scanrx/logs/times.txt)

   ================  ========  ============
   Stage             Time      Release 1.1
   ================  ========  ============
   synthesis         123 s     174 s
   floorplan to pdn  9 s       12 s
   global place      37 s      69 s
   scan stitch       5 s       7 s
   placement         240 s     288 s
   clock tree        393 s     475 s
   global route      388 s     591 s
   detailed route    2586 s    1995 s
   ECO rounds        1238 s    4464 s
   GDS               77 s      143 s
   views             218 s     312 s
   ================  ========  ============

The trial builds' route stage took 4,318 and 4,506 s
(``runs/release_1_2_trial.rst``); this one took 2,586 s, with the same
flow and a netlist that differs only by the mends.

2. Stages
=========

The figures of each stage are listed below. Setup is at the slow corner
and hold at the fast corner with scan_en free. Placement and the clock
tree rest on placement parasitics, global route on the fitted wire
estimates, detailed route and the ECO rows on the flow's own extraction of
each round's input.

.. table:: Release 1.2 build by stage

   ==================  =========  =========  =========  ========  =====
   Stage               WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC
   ==================  =========  =========  =========  ========  =====
   placement           +0.080     0          -0.677
   clock tree          +0.190     0          +0.093
   global route        -0.172     -1.16      +0.071     0
   detailed route      -0.565     -10.9      +0.060               0
   ECO round 2 input   +0.113     0          +0.059               0
   ==================  =========  =========  =========  ========  =====

Round 1 of the ECO started at -0.565 ns, buffered 43 slow drivers,
inserted 9 design-repair buffers, resized 16 cells and rerouted 133 nets
(+0.227 ns on its own estimates). Round 2 found nothing to repair and
stopped the rounds. The register skew of clk_core with the late derate
was 0.320 ns on the routed extraction and 0.330 ns after round 1, at the
ECO's limit, so the tree was not sized.

3. Faults of the ECO stage
==========================

The first run of the ECO stage (from 1eeae27) stopped in round 2. Round 1
had routed clean. Round 2 sized the tree for a skew of 0.339 ns, which
gained 3 ps, and its detailed route then stopped with DRT-0206 on
clknet_h2_1437, an upper clock net that the round had not changed::

   Error: clknet_h2_1437 2 pin not visited #guides = 29
   [ERROR DRT-0206] checkConnectivity error.

Commit ac3b20b sizes the tree in round 1 only. The rerun stopped after
round 1, with round 2 finding nothing to repair, and the sign-off run
then failed two checks::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 14 of 49934 loaded nets have no or partial parasitics (unrouted or open?): clknet_h0_1439, clknet_h2_1437, ...
   FAIL  grid         6 of 7 items passed
         fail pins: 12896 supply pins are on no net of their kind ...: spare_g207_diode_1/VDD, ...

The 14 nets are upper clock nets of the clock_upper rule. Each was
connected in the extraction of 10_route.odb and open in that of round 1's
output, so round 1's detailed route left them open, although it reported
no violation and no connectivity error. In the DEF, clknet_h2_1437 lost
its Metal5 between x = 1542.74 and 1608.86 um and between 1836.86 and
1867.68 um, which 10_route held. The 12,896 pins are the supply pins of
the 31 dont_touch cells of each spare group, which global_connect skips
(ODB-0383).

Commit cd92a93 takes the rule off every net before an ECO round, so the
router treats the wide wires like any other, and joins the spare cells'
supply pins with dont_touch lifted for the call. The third run of the
stage repeated round 1's repairs, and the extraction of its output has
no open net (an own reading of the SPEF, every net's pins in one resistor
network) where the second run's had 14. Sign-off then passed both checks
(section 4).

4. Sign-off
===========

The sign-off run of ``make signoff`` on the build
(build/signoff/scanrx-full) ended as follows::

   SIGNOFF FAIL scanrx (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

``rebuilt`` and ``record`` compare the build with the views and
``runs/signoff.csv`` of release 1.1, which this build replaces (six of the
eight views differ, the pin order is equal; cell area, power, timed
endpoints and wire length differ by more than the record allows). Every
other check passed, and every own check of ``make signoff`` passed. A run
with ``--record`` beside it (build/signoff/record-1.2) wrote
``runs/signoff.csv``. The main figures are listed below beside release
1.1's.

.. table:: Sign-off figures of the release 1.2 build

   =========================================  ================  ================
   Figure                                     Release 1.1       Release 1.2
   =========================================  ================  ================
   setup slack, slow corner                   +0.218 ns         +0.113 ns
   hold slack, fast, typical, slow            +0.054, +0.115,   +0.059, +0.108,
                                              +0.209 ns         +0.179 ns
   clk_core mean arrival, slow corner         2.438 ns          1.977 ns
   clk_core register skew, slow corner        0.404 ns          0.315 ns
   clock-pin slew, typical corner             123.4 ps          128.9 ps
   port skew, clk_core                        0.173 ns          0.146 ns
   power at the workload, typical corner      33.18 mW          38.16 mW
   clock network power                        6.81 mW           10.17 mW
   static IR drop                             0.13% (1.60 mV)   0.10% (1.21 mV)
   DRC, LVS, antenna                          pass, 0 markers   pass, 0 markers
   cell area                                  739,508 um2       831,460 um2
   wire length                                2,416,070 um      2,608,237 um
   utilization                                57.9%             60.9%
   logic cells (size check, at most 46,500)   35,950            35,767
   synthesized cells                          45,460            45,327
   =========================================  ================  ================

The size check now allows 1.5 times the 31,000 cells that the locked
limits plan, buffers and ties aside. Release 1.1's netlist was checked
against twice that plan; its 35,950 logic cells are within the present bar
as well.

The worst setup path runs from u_apb_bridge.threshold[1] to
u_halo_width.width_s12[2]. The power figures are estimates at the typical
corner on the bench's workload without glitch power. The cell area holds
the spare groups (5,408 cells) and the decaps (85,297 cells,
1,031,412 um2 of them counted by ``scripts/report_decap.tcl``, which
the sign-off figure may count differently).

``scripts/report_clock_tree.tcl`` on the final database with the sign-off
parasitics passed at the slow, typical and fast corners. Every clk_core
flop sits 12 cells below the port and every SRAM 9. The register arrivals
with the late derate are listed below.

.. table:: clk_core register arrivals in ns, with the late derate

   ======  ==========  =====  =====  =====  =====
   Corner  Pins        Min    Mean   Max    Skew
   ======  ==========  =====  =====  =====  =====
   slow    5580 flops  1.895  2.076  2.225  0.330
   slow    7 SRAMs     1.461  1.497  1.553
   typ     5580 flops  1.200  1.323  1.419  0.219
   fast    5580 flops  0.813  0.898  0.960  0.147
   ======  ==========  =====  =====  =====  =====

The clock network holds 359 sg13g2_buf_16, 184 buf_8, 795 buf_4, 93 buf_2
and 33 buf_1 cells and 133 clock gates on both clocks, with no delay chain,
dummy load or useful-skew buffer. Its power at the typical corner adds up
to the sign-off figure of 10.168 mW.

5. Spares and decaps
====================

``scripts/spare_fit.tcl`` on the final database passed::

   spare groups 208, complete 208, spare cells 5408, logic cells 45896
   coverage: nearest complete group at most 128.3 um (fanout6094), 0 logic cells over 150 um
   within 150 um of every logic cell: at least 44 gates (fanout8386), at least 4 flops (fanout8385)
   inv      sg13g2_inv_1                 21        115     5.48
   nor2     sg13g2_nor2_1                 8         47     5.88
   nand2    sg13g2_nand2_1               23        118     5.13
   buf4     sg13g2_buf_4                  3         48    16.00
   spare_fit: PASS

``scripts/report_decap.tcl`` on the final database, with the
capacitances of ``scripts/decap_capacitance.sh`` (ngspice, typical
corner, so an estimate), gave the figures below.

.. table:: Decaps and fill in the release 1.2 final database

   ================  =======  ===========  ======  ==============
   Master            Count    Area (um2)   Core    Capacitance
   ================  =======  ===========  ======  ==============
   sg13g2_decap_8    75,757   962,175      32.1%   2,687 pF
   sg13g2_decap_4    9,540    69,238       2.3%    171 pF
   sg13g2_fill_2     11,884   43,125       1.4%
   sg13g2_fill_1     12,599   22,860       0.8%
   decap total       85,297   1,031,412    34.4%   2,858 pF
   ================  =======  ===========  ======  ==============

Decaps within 50 um of a clock buffer's centre hold 1,793 pF (62.7% of
the decap capacitance), and every one of the 543 clock buffers has some,
2.51 pF at least (clkbuf_tap_1414).

6. Release commit
=================

The release commit holds the views, ``runs/signoff.csv``, the layout
picture, this record and the run table of the build, and is commit
dcc8d76. It differs from cd92a93 in no file that a flow stage reads, so a
clean build of it is this build. The build's checkout was moved to
dcc8d76, and ``signoff run signoff/scanrx.toml --release -j 8`` on the same
build (build/signoff/release-1.2) ended as follows::

   SIGNOFF PASS scanrx: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` passed with all 8 views equal to the committed ones and
``record`` with all 19 recorded figures. The own checks were not run again
on that commit, since they read only the build, which did not change; they
had passed in the build's ``make signoff``. The mission results
(``runs/mission_results.rst``) were written from the release run, the
integration sheet's ten generated tables by ``scripts/datasheet.py`` from
the build's views and its first sign-off run.

The layout picture (``runs/layout.png``, ``make layout_image``) shows the
base layers: the decap fill in grey and each spare group marked.

7. Open
=======

Clock tree attempt 6 routes the upper clock nets with the clock_upper rule,
but the ECO rounds take the rule off, since the detailed router of a round
left 14 of them open without a report (section 3). The nets that the round
rerouted in the final database therefore need not keep the rule's width
and spacing; how many did was not counted. The skew target was met with
the rule off in the ECO.

The spare groups' supply pins are joined in the ECO stage. The stages
before it hold the spare gates and ties without supply connections, which
no check before sign-off reads; the root, a global_connect in
``flow/scripts/spares.tcl`` before dont_touch is set, would rerun every
stage from global placement and was left for the next release. The
comment in ``flow/config.mk`` that derives the spare mix calls the sample
change the "1.2.1 clamp change", and was left as it is for the same
reason.

The sign-off's clock checks count the spare flops that end chains 0, 1 and
7 as port registers (136 against the 122 of
``scripts/check_port_registers.tcl``). Equivalence proves the 5,253
registers of the synthesized netlist and leaves the 416 spare flops out.
Survivor 7 of the mutants is still alive (``doc/testbench.rst``).

The facet table's write pin now follows a started APB table write, so a
core reset lowers it, but one case rests on the reset tree's skew, which
no check times: an APB table write that waits while a pixel reads the
table. If the reset clears the pixel's read flop (pix_valid[6]) before the
bridge's request flop (tbl_req), the table access term can rise for that
skew, with the requested word and data, or a mixed address if the macro's
clock edge falls inside the change. Driving the macro pins from flops with
reset would close it, at the cost of a pipeline change.
