.. ===========================================================================
.. placement_timing.rst
.. Placed timing of the full netlist and its RTL fixes
.. ===========================================================================

==============================
Placed timing and RTL fixes
==============================

1. Runs
=======

Three placements of the full netlist (TAPS = 6) were timed at the slow
corner with ideal clocks, 5% derates and 0.261 ns setup uncertainty, with
scan flops and the RTL's clock gates in. The limit for this stage was a WNS
no worse than 5% of the period (-0.43 ns). The results are listed below.

.. table:: Placed timing

   =======  ========  =========  ==========  ===========================================
   Run      Commit    WNS (ns)   TNS (ns)    Worst path
   =======  ========  =========  ==========  ===========================================
   place-1  172d63f   -4.874     -469.6      ref_facet, period multiplexer, elapsed
   place-2  3952500   -3.337     -523.5      facet_next, increment multiplexer, reload,
                                             accumulator
   place-3  3cafcd1   -0.222     -1.47       within the limit
   =======  ========  =========  ==========  ===========================================

2. Causes and fixes
===================

place-1 failed on every register of the start-of-scan decision::

   u_facet_timing.elapsed[12]$_DFF_PN0_/D   8.06   12.94   -4.87 (VIOLATED)
   u_facet_timing.ref_facet[2]$_DFFE_PN0P_/D 8.04   12.40   -4.36 (VIOLATED)

The start and timeout tests read the reference facet's period through an
eight-way multiplexer of 20-bit registers, whose select had a fanout of more
than 100, and fed the accumulator reload in the same cycle. The whole-sample
period and the timeout limit are now registered, with the facet that follows
an accepted start or a timeout selected ahead, so that only a change of the
period shows one cycle late (specification, section 2.2).

place-2 then failed on the reload::

   u_facet_timing.acc[21]$_DFF_PN0_/D   8.08   11.41   -3.34 (VIOLATED)

The increment of the next line's facet went through the same kind of
multiplexer and a 4 x 22 product into the accumulator. It is now registered
with facet_next. place-2 also showed 329 endpoints beyond the limit whose
paths were mostly single-drive gates driving eight loads, which the
placement stage had not sized, so place-3 adds setup repair after
repair_design.

3. Enable and broadcast paths
=============================

The sample-valid enable and coefficient broadcast paths of place-3, from
``scripts/report_enable_broadcast.tcl`` at the slow corner, are these::

   group        endpoints   setup_ns
   valid              128      0.368
   sram_enable         21      2.094
   broadcast          168      6.155

Synthesis folds the phase register into the coefficient ROM, so the
broadcast starts at the 42 registers of ``u_resampler.coef_s2`` and reaches
the coefficient registers of all four channels. Hold figures at this stage
have no clock tree and are not judged.
