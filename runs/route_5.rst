.. ===========================================================================
.. route_5.rst
.. Fifth route, balanced gated trees, and its sign-off
.. ===========================================================================

==============================================
Fifth route and sign-off of the routed block
==============================================

1. Run
======

route-5 is ``make signoff`` from the frozen RTL with the fixes that the
route-2 sign-off and the stopped runs route-3 and route-4 called for. Its
stages are listed below with their timing.

.. table:: route-5 by stage

   ======================  =========  =========  =========  ========  =====  ======
   Stage                   WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Time
   ======================  =========  =========  =========  ========  =====  ======
   placement               -0.126     -5.34      -0.668                      111 s
   clock tree              -0.270     -1.95      +0.084                      364 s
   global route            -1.035     -173.4     -0.472     0                760 s
   detailed route          -0.434     -28.3      -0.306               0      2574 s
   after the ECO           -0.541     -26.8      -0.099                      3592 s
   ======================  =========  =========  =========  ========  =====  ======

Setup is at the slow corner and hold at the fast corner. Placement and the
clock tree rest on placement parasitics, global route on the fitted wire
estimates, the later rows on extraction, and the last row is sign-off's
own. Of the 239 nets across the middle macro pair, 135 were routed through
the column gap of 332 vertical tracks.

2. Causes and fixes
===================

DRC. The route-2 sign-off found 2,580 M2.b markers where the mirrored rows
of the middle pair abutted at y = 750.7 um. The rows now stand 1.26 um
apart, and the bands lost 0.67 um each (359.83 um).

Slew. On route-3 the two worst setup paths each crossed a net at 2.1 to
2.3 ns of slew, legal under the 2.51 ns limit, which cost about 1.5 ns
apiece::

   1  0.118  2.112  1.746  6.846 v _77141_/Y (sg13g2_nand4_1)
   1  0.175  2.318  1.822  9.605 ^ _74001_/Y (sg13g2_nor4_2)

Every repair_design now aims 40% below the slew limit and 20% below the
capacitance limit.

Rebuffer chains. Setup repair after the tree strung 50 sg13g2_buf_1 cells
in series from ``u_facet_timing.elapsed`` to ``interval_reg`` (route-4,
-1.01 ns), and repaired again after the chains were taken out, it built the
same 182 cells. The second repair now runs without buffering, as do the
repairs at global route and in the ECO. Buffer removal inside the
incremental global route stopped route-5's first attempt::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (179, 83) usage=65535 limit=3400

so those repairs also skip buffer removal.

Gated trees. The tree builder balances the clock gates' inputs with the
free flops, not the trees behind them. On route-4 each gate's flops had an
arrival of their own, 3.11 to 3.89 ns against 3.40 ns for the free flops,
and the 161 worst setup paths lost 0.67 ns to skew on average. The clock
tree stage now puts clock buffers ahead of each gate and at the root of
the register tree until every group reaches the latest group's mean::

   clk_core groups: 106, free flops at 3.444 ns, latest group at 3.920 ns
   balancing buffers: 418 of 0.097 ns; group means now 3.892 to 4.021 ns

After repair the tree stage ended at -0.270 ns against -0.753 ns for
route-4b. The free flops of ``u_facet_timing`` still sit at the early end
of the register tree (3.70 ns at global route against 4.09 ns for the
gated counter that feeds them).

Skew after routing. Extraction of the routed database gave the timing
below, before the ECO. Every one of the 197 setup misses runs from a clock
leaf that is later than the capturing one, by 0.30 to 0.63 ns::

   u_resampler.coef_s2[16]$_DFF_P_/D                     -0.434 skew  0.470
   u_facet_timing.g_facet[0].period_reg[18]$_DFF_PN0_/D  -0.329 skew  0.353
   u_halo_width.width_s12[8]$_DFFE_PP_/D                 -0.318 skew  0.631
   u_facet_timing.inc_next[17]$_DFF_PN0_/D               -0.284 skew  0.359

The ECO sizes on the fitted routed estimates, which read -1.013 ns where
extraction reads -0.434 ns, and it resized 26 cells. A useful-skew step was
tried in a scratch copy of the ECO: timed on the extraction, it put 67
clock buffers on 34 of the 50 capturing leaf nets. Once the new clock nets
had global routes, the estimates read +1.369 ns and no setup miss, which no
other measure supports, so the step was not used. Useful skew at the clock
tree stage, where placement parasitics time the tree consistently, is the
next step for setup.

The first ECO run of route-5 (304 hold buffers, 1,898 nets rerouted, three
antenna rounds) stopped at its last lines, because its script file was
changed while it ran and OpenROAD reads a script as it goes. It was run
again from the same routed database with the committed script.

3. Sign-off
===========

``make signoff`` ran the whole sign-off in both modes at every corner on
the final database, then the project's own checks. The verdict line was::

   SIGNOFF FAIL scanrx (not signed off): 24 passed; failed: rtl, drc, slack, record; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The checks that did not pass are listed below. Every other check passed:
lock, design, size, structure, bench, crossings, placement, antenna,
equiv, parasitics, corners, coverage, grid, constrained, exceptions, sdc,
power, macros, gatesim, routing, mutants, ir, lvs and goals.

.. table:: route-5 sign-off misses

   ===========  ===========================================================
   Check        Result
   ===========  ===========================================================
   slack        setup -0.541 ns at the slow corner, 199 endpoints, 26.8 ns
                in all, worst ``u_line_buffer.line_s11[6]`` to
                ``line_s11[31]``; hold -0.140 ns (slow), -0.085 ns
                (typical), -0.099 ns (fast, 45 endpoints), worst into the
                scan input of ``u_line_buffer.u_slot2.u_queue_odd.count[0]``
   clocks       clock-pin slew at the typical corner 613 ps against 150 ps
                on 14 of 5,262 pins, worst ``u_correction.xc_s10[6]``
   electrical   9 pins over slew, 2.606 ns against 2.507 ns at the SCE pins
                of clock gates on scan_en; 3 SRAM outputs over
                capacitance, 69.5 fF against 64 fF
   drc          rule NW.b1, 520 markers along y = 750.70 um
   rtl          passes; it failed only on a pending row that no longer
                failed, which has been removed
   record       no row in runs/signoff.csv; a second run with --record
                wrote it (below)
   ===========  ===========================================================

A second full run on the same database, with ``--record`` and the pending
list updated for hold, gave the verdict below. The DRC row was added to
the pending list after that run had started::

   SIGNOFF FAIL scanrx (not signed off): 25 passed; failed: drc; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold. The ECO repaired hold on the fitted routed estimates to +0.05 ns at
the fast corner. Extraction disagrees on scan inputs inside the line
buffer queues, and hold now fails at the slow corner too.

DRC. With 1.26 um between the rows of the middle pair, M2.b is clean, but
the SRAMs' n-wells reach their long edges and NW.b1 needs 1.8 um of p-well
between them::

   fail rule/NW.b1: 520 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2129.85, 750.70)

The rows now stand 2.52 um apart (bands of 359.20 um), which the next run
must confirm.

4. Own checks
=============

Every own check passed on the final database, as listed below.

.. table:: route-5 own checks

   ===============================  =========================================
   Check                            Result
   ===============================  =========================================
   report_enable_broadcast, slow    valid setup 1.218 ns, hold 1.418 ns;
                                    SRAM enables 1.230, 0.899 ns; broadcast
                                    5.438, 0.748 ns
   report_enable_broadcast, fast    valid setup 5.672 ns, hold 0.460 ns;
                                    SRAM enables 5.624, 0.382 ns; broadcast
                                    7.388, 0.189 ns
   check_port_registers, slow       clk_core port registers within 0.254 ns
                                    of the 3.534 ns mean (limit 0.300),
                                    clk_apb 0.028 ns; utilization 61.0%
   check_port_registers, fast       clk_core 0.123 ns of the 1.582 ns mean,
                                    clk_apb 0.006 ns
   check_topmetal2                  no TopMetal2 shape
   xcheck_sim                       18,660 samples, none X or Z
   scan_shift_sim                   9 chains of 89 to 647 flops, 21,156 bits
                                    of walking zero and 0011 as sent
   ===============================  =========================================

The broadcast is reported from every start, since synthesis folds the
phase register into the coefficient ROM. The mutants check passed with two
survivors, each a weakness of the bench: u_correction.start stuck at 0 in
the table-request logic (rtl/correction.sv, line 90) and a write-pointer
compare stuck at 1 in the line-buffer queue load (rtl/bank_queue.sv, line
68). Throughput (2.000 valid cycles
per pixel) and latency (17 cycles) come from the bench check of the same
run.

5. Not run
==========

The kit's extra DRC rules and the density rules were left out, as the
configuration states for a block of over 10,000 cells. The 2.52 um row gap
and the useful-skew step have not been routed yet.
