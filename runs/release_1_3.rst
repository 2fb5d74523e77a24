.. ===========================================================================
.. release_1_3.rst
.. Release 1.3, the facet table reset mend
.. ===========================================================================

============================================
Release 1.3: the facet table reset mend
============================================

1. Build
========

Release 1.3 carries the RTL mend of commit cb702a1, by which the core
reset can only lower the facet table's enable and write pins, in whatever
order it reaches the core's flops (section 2). The flow, the outline, the
macro places, the port budgets and the spare plan are those of release
1.2, so the mend was laid out in a new run of the release flow rather than
by a metal-only ECO on the release 1.2 database.

The build ran in one folder, with ``build/`` a link to an empty folder, an
empty HOME and 8 threads per tool. ``make signoff`` ran once, from a clean
checkout of cb702a1, from 16:29 to 18:08 on the 15-core machine, beside
function sign-off runs of 4 and 6 jobs. The stage times are listed below.

.. table:: Stage times of the release 1.3 build (build/scanrx/logs/times.txt)

   ================  ========  ============
   Stage             Time      Release 1.2
   ================  ========  ============
   synthesis         83 s      123 s
   floorplan to pdn  5 s       9 s
   global place      21 s      37 s
   scan stitch       3 s       5 s
   placement         163 s     240 s
   clock tree        297 s     393 s
   global route      282 s     388 s
   detailed route    1490 s    2586 s
   ECO rounds        2220 s    1238 s
   GDS               51 s      77 s
   views             160 s     218 s
   ================  ========  ============

The figures of each stage are listed below. Setup is at the slow corner
and hold at the fast corner with scan_en free. Placement and the clock
tree rest on placement parasitics, global route on the fitted wire
estimates, the ECO rows on the flow's own extraction of each round's
input.

.. table:: Release 1.3 build by stage

   ==================  =========  =========  =========  ========  =====
   Stage               WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC
   ==================  =========  =========  =========  ========  =====
   placement           -0.118     -0.75      -0.676
   clock tree          +0.225     0          +0.092
   global route        -0.211     -5.00      +0.039     0
   ECO round 1 input   -0.425     -2.49      +0.033               0
   ECO round 2 input   +0.164     0          +0.051               0
   ECO round 3 input   +0.220     0          +0.051               0
   ==================  =========  =========  =========  ========  =====

Round 1 of the ECO started from the routed extraction at -0.425 ns and a
clk_core register skew of 0.412 ns with the late derate, over the ECO's
limit, so it sized the tree (0.342 ns on its estimates), buffered 41 slow
drivers, added 2 hold cells and rerouted 413 nets, 956 s. Round 2 started
at +0.164 ns and 0.326 ns, buffered 3 drivers, one of them for the slew
at the facet table's A_DIN[34] and A_DIN[35] (0.82 ns against 0.60), and
rerouted 19 nets, 863 s. Round 3 found nothing to repair and stopped the
rounds. The placement figure is within the 5% of the period that the
floorplan target allows (0.435 ns).

2. The facet table reset mend
=============================

The facet table keeps its contents over rst_core_n (block specification,
section 5.2), and the core reset reaches its flops in any order. In the
RTL of release 1.2 (``7454799``) the table's pins were built from
``tbl_req & ~taken & ~pix_s6``. ``pix_s6`` (``pix_valid[6]`` of the
resampler) and ``taken`` enter inverted and are cleared by the reset, so
where either cleared before the bridge's ``tbl_req``, the table's enable
and write pins rose for the skew between those sinks: in a cycle in which
a TABLE_HI write waited for a pixel's table read (with the address also
switching from the pixel's word to the requested one), and in the cycle
after a TABLE_HI table write while the request was still held. The line
banks, the other six macros, are rewritten by the clear sweep after every
core reset, so only the facet table keeps its contents.

Commit ``cb702a1`` removes the reset from ``taken`` and adds a flop without
reset, ``read_slot``, loaded from ``pix_s5``, which takes the place of
``~pix_s6`` in the start term and selects the table address. Every term of
the enable and write pins is then an uninverted flop that the reset clears
(``tbl_req``, ``pix_s6``) or a flop that the assertion cannot change, and
the address and write data come from flops without reset. After one
clk_core edge in reset, ``tbl_req`` and ``pix_s5`` are 0, and so are
``taken`` and ``read_slot``; outside a reset ``read_slot`` equals
``pix_s6``, so no access takes a cycle more or less.

The test is run table_skew of the testbench, with two modules bound into
the design in the second bench (``tb/reset_skew_check.sv``). In that run
``bridge_reset_skew`` holds the bridge's ``tbl_req`` at its value for
250 ps after each core reset assertion, as if the reset reached that flop
after every other sink, and ``table_reset_pins`` fails where the table's
enable or write pin rises between an assertion and the next clk_core
edge. The run asserts the reset 150 ps before a clk_core edge in each core
cycle around a TABLE_HI write in mid-line, 42 trials, and fails unless the
resets met both states. Its outcome on each RTL is given below.

.. table:: Run table_skew before and after the mend

   ==========================  ========================================  ========================================
   Build                       RTL of ``7454799``                        RTL of ``cb702a1``
   ==========================  ========================================  ========================================
   second bench, direct        fails: the pins rose at 11 of 43 core     passes; the other ten runs pass
   Verilator build, seeds      resets, the 5 that met a waiting          
   1, 2, 3                     TABLE_HI write and the 6 that met the
                               cycle after a table write; the table
                               use check saw 6 macro writes with no
                               open TABLE_HI write; the other ten runs
                               pass
   sign-off function group     tests29-old: bench passes (15 of 15),     fn-29: lock, design, bench (15 of 15),
   (tb, design.json and        coverage fails on run table_skew of the   coverage and mutants pass
   signoff/ of ``0097b4d``)    second bench, every other run passes
   ==========================  ========================================  ========================================

The direct build is the sign-off's Verilator command for the second bench
without coverage, in a scratch folder. Run tests29-old used a scratch
checkout of ``0097b4d`` with ``rtl/`` taken from ``7454799`` and nothing
else changed (``--only lock,design,bench,coverage``, 4 jobs); run fn-29 used
``cb702a1`` with the documents of ``0097b4d`` (``--only
lock,design,bench,coverage,mutants``, 6 jobs). The design's own bench
passes on both RTLs, since zero-delay simulation clears all sinks of the
reset at once and every table word reads back as written.

Run fn-29 gave 98.6% of lines and 97.3% of branches, and 30 of 30 and 19
of 20 mutants (96.7% and 95% by the design's own bench alone). The
survivor is the enable of clock gate ``u_gate_s8`` stuck at 1, mutant 109
in this draw (108 before). The eleven runs took 7.0 s of simulation
together.

3. Sign-off
===========

The sign-off run of ``make signoff`` on the build
(build/signoff/scanrx-full) ended as follows::

   SIGNOFF FAIL scanrx (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

``rebuilt`` and ``record`` compare the build with the views and
``runs/signoff.csv`` of release 1.2, which this build replaces (seven of
the eight views differ, the pin order is equal; power and wire length
differ by more than the record allows). Every other check passed, and
every own check of ``make signoff`` passed. A run with ``--record`` beside
it (build/signoff/record-1.3) wrote ``runs/signoff.csv``. The main figures
are listed below beside release 1.2's.

.. table:: Sign-off figures of the release 1.3 build

   =========================================  ================  ================
   Figure                                     Release 1.2       Release 1.3
   =========================================  ================  ================
   setup slack, slow corner                   +0.113 ns         +0.220 ns
   hold slack, fast, typical, slow            +0.059, +0.108,   +0.049, +0.106,
                                              +0.179 ns         +0.181 ns
   clk_core mean arrival, slow corner         1.977 ns          1.912 ns
   clk_core register skew, slow corner        0.315 ns          0.311 ns
   clock-pin slew, typical corner             128.9 ps          118.1 ps
   port skew, clk_core                        0.146 ns          0.138 ns
   power at the workload, typical corner      38.16 mW          36.73 mW
   clock network power                        10.17 mW          8.87 mW
   static IR drop                             0.10% (1.21 mV)   0.13% (1.54 mV)
   DRC, LVS, antenna                          pass, 0 markers   pass, 0 markers
   cell area                                  831,463 um2       828,713 um2
   wire length                                2,608,237 um      2,532,934 um
   utilization                                60.9%             60.8%
   logic cells (size check, at most 46,500)   35,767            36,050
   synthesized cells                          45,327            45,487
   registers                                  5,253             5,254
   =========================================  ================  ================

The worst setup path runs from u_facet_timing.facet_next[1] to
u_facet_timing.timeout_less[12]. The power figures are estimates at the
typical corner on the bench's workload without glitch power.

``scripts/report_clock_tree.tcl`` on the final database with the sign-off
parasitics passed at the slow, typical and fast corners. Every clk_core
flop sits 11 cells below the port and every SRAM 8. The register arrivals
with the late derate are listed below.

.. table:: clk_core register arrivals in ns, with the late derate

   ======  ==========  =====  =====  =====  =====
   Corner  Pins        Min    Mean   Max    Skew
   ======  ==========  =====  =====  =====  =====
   slow    5581 flops  1.820  2.008  2.146  0.326
   slow    7 SRAMs     1.400  1.421  1.446
   typ     5581 flops  1.155  1.279  1.360  0.205
   fast    5581 flops  0.784  0.864  0.916  0.133
   ======  ==========  =====  =====  =====  =====

The clock network of clk_core holds 270 sg13g2_buf_16, 196 buf_8, 783
buf_4, 92 buf_2 and 35 buf_1 cells and 115 clock gates, with no delay
chain, dummy load or useful-skew buffer. Its power at the typical corner
adds up to the sign-off figure of 8.870 mW. The final netlist holds 153
hold delay cells (151 from the tree stage, 2 from ECO round 1); release
1.2's final netlist holds 131.

4. Spares and decaps
====================

``scripts/spare_fit.tcl`` on the final database passed::

   spare groups 208, complete 208, spare cells 5408, logic cells 47878
   coverage: nearest complete group at most 127.4 um (_40166_), 0 logic cells over 150 um
   within 150 um of every logic cell: at least 44 gates (fanout8253), at least 4 flops (_39299_)
   inv      sg13g2_inv_1                 21        120     5.71
   nor2     sg13g2_nor2_1                 8         47     5.88
   nand2    sg13g2_nand2_1               23        119     5.17
   buf4     sg13g2_buf_4                  3         48    16.00
   spare_fit: PASS

``scripts/report_decap.tcl`` on the final database, with the
capacitances of ``scripts/decap_capacitance.sh`` (ngspice, typical
corner, so an estimate), gave the figures below.

.. table:: Decaps and fill in the release 1.3 final database

   ================  =======  ===========  ======  ==============
   Master            Count    Area (um2)   Core    Capacitance
   ================  =======  ===========  ======  ==============
   sg13g2_decap_8    75,816   962,924      32.1%   2,690 pF
   sg13g2_decap_4    9,652    70,050       2.3%    173 pF
   sg13g2_fill_2     12,103   43,919       1.5%
   sg13g2_fill_1     12,816   23,253       0.8%
   decap total       85,468   1,032,974    34.5%   2,863 pF
   ================  =======  ===========  ======  ==============

Decaps within 50 um of a clock buffer's centre hold 1,508 pF (52.7% of
the decap capacitance), and every clock buffer has some, 2.77 pF at least
(clkbuf_gate_906).

5. Release commit
=================

The release commit holds the views, ``runs/signoff.csv``, the layout
picture, this record and the run table of the build, and is commit
d025ae5. It differs from cb702a1 in no file that a flow stage reads, so a
clean build of it is this build. The build's checkout was moved to
d025ae5, and ``signoff run signoff/scanrx.toml --release -j 8`` on the same
build (build/signoff/release-1.3) ended as follows::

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

6. Open
=======

A reset asserted in the clk_core cycle in which the core writes a TABLE_HI
word can still cut that write short, so that one word may hold the old
word, the new one or neither; its APB access ends with ``apb_pslverr`` = 1
(block specification, section 5.2). No other word can change. The reset
skew model of run table_skew covers one order of the reset tree's sinks,
the bridge's request flop 250 ps after the rest; the opposite order and
other sinks are not modelled, and no check times the reset's assertion.

Carried over from release 1.2, since this release changes the facet
table's reset behaviour and nothing else: the ECO rounds take the
clock_upper rule off the upper clock nets, so rerouted parts of those nets
need not keep it (not counted); the spare groups' supply pins are joined
in the ECO stage, not in ``flow/scripts/spares.tcl``; the comment in
``flow/config.mk`` still calls the sample change the "1.2.1 clamp
change"; the sign-off's clock checks count the spare flops that end
chains 0 and 7 as port registers (137 against the 122 of
``scripts/check_port_registers.tcl``); equivalence leaves the 416 spare
flops out; ``build/scanrx/reports/scan_chains.txt`` comes from the
scan-stitch stage and can name other last flops than the final netlist;
mutant survivor 109 (the enable of ``u_gate_s8``, 108 in the previous
draw) is not proved.

The release 1.2 README gave 96 hold delay cells for release 1.2; its final
netlist holds 131 cells named hold, and the source of 96 was not found.
