.. ===========================================================================
.. clock_tree_1_0_1.rst
.. Clock trees of release 1.0.1, measured
.. ===========================================================================

==================================
Clock trees of release 1.0.1
==================================

1. Run
======

The clock trees of the release 1.0.1 final database (clean build of commit
052981b, ``runs/release_1_0_1.rst``) were measured with
``scripts/report_clock_tree.tcl`` at the slow, typical and fast corners,
each on the sign-off run's SPEF of that corner, with the functional
constraints. The power split reads the sign-off run's per-instance power at
the typical corner on the bench's workload (build/signoff/scanrx-full of
build A). All three runs ended with PASS, and the clock network lines add up
to the sign-off figure of 28.385 mW exactly.

2. Insertion and skew
=====================

The late arrival at the register clock pins is listed below. The script
reports arrivals with the constraints' 5% late derate. The sign-off
figures are the same arrivals without it, 0.952 times these.

.. table:: Register clock arrival in ns, with the late derate

   ========  ======  ==========  =====  =====  =====  =====
   Clock     Corner  Pins        Min    Mean   Max    Skew
   ========  ======  ==========  =====  =====  =====  =====
   clk_core  slow    5173 flops  3.382  3.562  4.257  0.875
   clk_core  slow    7 SRAMs     2.080  2.222  2.472
   clk_core  typ     5173 flops         2.312         0.651
   clk_core  fast    5173 flops  1.492  1.616  2.019  0.527
   clk_core  fast    7 SRAMs     0.950  1.036  1.177
   clk_apb   slow    89 flops    1.072  1.099  1.228  0.155
   clk_apb   fast    89 flops    0.467  0.477  0.540  0.073
   ========  ======  ==========  =====  =====  =====  =====

Without the derate, the clk_core mean at the slow corner is 3.392 ns and
the skew 0.833 ns, as the sign-off run gives.

3. Structure
============

Every clk_core flop sits 22 to 31 cells below the port, and every clk_apb
flop 7 cells below. The flops are spread over the depths below.

.. table:: Cells from the clk_core port to each flop

   =======  =====
   Depth    Flops
   =======  =====
   22       1107
   23       1091
   24       228
   25       782
   26       494
   27       878
   28       60
   29       80
   30       448
   31       5
   =======  =====

The clock network holds 2,843 cells. Every tree buffer is sg13g2_buf_16
(2,444), beside the 105 clock gates (sg13g2_slgcp_1) and 294 dummy loads
that the tree builder added (216 inv_1, 23 inv_4, 14 inv_2, 8 inv_8, 13
buf_16, 13 buf_8, 7 buf_1). By name, 491 buffers balance the gated groups
ahead of their gates (``clkbuf_balance_*``), 139 were added by the ECO as
useful skew (``clkbuf_skew_*``), 82 are the builder's delay buffers
(``delaybuf_*``), and 1,560 are its numbered tree buffers. Each clock gate
drives one buffer, with 2 to 7 levels below it. The gates lie 38 um from
the centre of their flops on average and 268 um at most
(u_feature_out.u_gate_s12).

4. Clock power
==============

The clock network takes 28.385 mW of the 55.26 mW at the workload, split
as listed below.

.. table:: Clock network power at the typical corner (estimate)

   ======================================  =======  =====
   Part                                    mW       Share
   ======================================  =======  =====
   tree buffers, internal                  20.039   70.6%
   clock gates, internal                   0.343    1.2%
   dummy loads, internal                   0.401    1.4%
   clock nets, wire switching              3.044    10.7%
   clock nets, flop clock pins             0.842    3.0%
   clock nets, buffer and gate inputs      3.528    12.4%
   clock nets, dummy load inputs           0.179    0.6%
   clock nets, SRAM pins and leakage       0.008    0.0%
   ======================================  =======  =====

The switching power is split in proportion to the typical-corner
capacitance of the clock nets, 42.7 pF of wire and 60.1 pF of pins. The
flops' own internal power, 9.988 mW, belongs to the sequential group and is
not part of the clock network. Seven tenths of the clock power is the
internal power of the 2,444 large buffers, so their number and size, not
the wire, set it.
