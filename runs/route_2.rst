.. ===========================================================================
.. route_2.rst
.. Second route with repair at global route, and its sign-off
.. ===========================================================================

==============================================
Second route and sign-off of the routed block
==============================================

1. Run
======

route-2 is the first run of ``make signoff`` through every back-end stage,
on the place-5 database of the frozen RTL. Global route repaired slew,
capacitance and setup on the fitted wire parasitics (route-1 record), and
the ECO repaired on the corner extraction. The figures are listed below.

.. table:: route-2 by stage

   ======================  =========  =========  =========  ========  =====  ======
   Stage                   WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Time
   ======================  =========  =========  =========  ========  =====  ======
   clock tree              +0.006     0.0        +0.082                      253 s
   global route            -0.612     -44.5      -0.689     0                871 s
   detailed route          -0.383     -3.56      -0.280               0      3082 s
   after the ECO           -0.645     -6.58      +0.002                      1831 s
   ======================  =========  =========  =========  ========  =====  ======

Setup is at the slow corner and hold at the fast corner. The global route
figures rest on the fitted estimates, the later ones on extraction, and the
last row is sign-off's own. Before the ECO, extraction found 10 slew and 10
capacitance violations, against 54 and 35 on route-1, and a WNS 2.3 ns
better. Of the 273 nets across the middle macro pair, 146 were routed
through the column gap. The design area (cells and macros, fill aside) is
1,809,527 um2 after the ECO, 60% of the core. The GDS took 110 s and the
views 119 s.

2. Sign-off
===========

The signoff run was stopped during its DRC, after the results below, so
that the causes found could go into the next run. Its verdict was not
reached.

.. table:: route-2 sign-off items

   ==================  ======================================================
   Check               Result
   ==================  ======================================================
   lvs                 pass, 11 of 11 items
   routing             pass, 6 of 6 items, no router marker
   antenna, grid       pass
   ir                  pass, 0.22% on VDD (2.65 mV) and 0.17% on VSS
   placement, macros   pass
   equiv, gatesim      pass
   slack               setup -0.645 ns, 13 endpoints, TNS -6.58 ns (func,
                       slow); hold +0.002 ns (fast), +0.110 ns (slow);
                       shift mode setup +5.998 ns
   clocks              139 register clock pins over 150 ps at the typical
                       corner, worst 834 ps
   drc                 2,580 M2.b markers, all at y = 750.675 um
   rtl                 fails only on a pending row that no longer fails
   ==================  ======================================================

3. Causes and fixes
===================

Setup. Eleven endpoints run from ``u_apb_bridge.threshold[6]`` to
``u_halo_width.width_s12``, across the middle macro pair, and two from
``u_rst_core.stage[1]`` to clock gate enables. The worst path loses 2.3 ns
in a chain of sg13g2_buf_1 fanout buffers, the first of which the ECO added
for slew::

   8  194.3183  1.2283  1.0307  8.1008 ^ fanout11088/X (sg13g2_buf_1)
   8   95.4045  0.6082  0.7925  8.8933 ^ fanout6164/X (sg13g2_buf_1)
                                -0.6452   slack (VIOLATED)

The ECO timed its repairs on the SPEF of the routed database, in which the
nets that it created carried no extracted parasitics, and it reported
+0.066 ns before rerouting. The ECO now reads the extraction to find the
violations and then repairs on the fitted routed estimates, which cover new
and rerouted nets alike.

Clock slew. Every slow clock pin hangs on a leaf net whose buffer sits just
above the middle macro pair (y = 952 to 1050 um) while its flops are in
band S (y = 390 to 670 um), for example::

   clknet_4_1_0_u_correction.clk_s11  driver at (1523, 967)  sinks at (1334, 467)
   0.532 pF, 2.0 kohm, 834 ps at u_correction.xc_s11[1]/CLK

The gated trees of ``u_correction`` (clk_s10, clk_s11) and
``u_feature_out`` (clk_s12 to clk_s14) have flops on both sides of the pair.
Their branch points fall on the macros and the tree builder moves those
buffers to the nearest free row. The clock tree stage now moves every leaf
buffer that lies more than 100 um (CTS_LEAF_REACH) from its sinks onto the
sink nearest their centre. On place-5 it moved 86 buffers, 7 of them the
SRAM clock buffers, and left setup at +0.046 ns and hold at +0.079 ns with
placement parasitics, and the port registers within 0.182 ns of the mean.

DRC. The two rows of the middle pair abut at y = 750.7 um, slot 1 in R0
below and slot 2 in MX above. The SRAM layout has Metal2 within 25 nm of
that edge, so the mirrored pair breaks M2.b along both columns (1,290
markers each). The floorplan needs a gap between the two rows of at least
the Metal2 spacing, and the flow does not change it.

4. Not run
==========

The DRC extra rules, the electrical, clocks and record checks of this run
and the project's own checks after sign-off were not reached.
