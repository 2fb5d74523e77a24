.. ===========================================================================
.. route_1.rst
.. First routed block and the wire parasitics of the estimates
.. ===========================================================================

====================================
First route and estimated parasitics
====================================

1. Run
======

The place-3 database went through the clock tree, global route, detailed
route and the timing ECO in a scratch build folder (route-1). At that point
the global route stage repaired slew and capacitance only, on the
platform's wire parasitics. The figures are listed below.

.. table:: route-1 by stage

   ======================  =========  =========  =========  ========  =====  ============
   Stage                   WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Time
   ======================  =========  =========  =========  ========  =====  ============
   clock tree              +0.046     0.0        +0.072                      242 s
   global route            -0.741     -144.3     -0.303     0                557 s
   detailed route          -2.678     -110.1     -0.132               0      2291 s
   after the ECO           -1.555     -20.5      -0.029               0      1728 s
   ======================  =========  =========  =========  ========  =====  ============

Setup is at the slow corner. Hold is at the fast corner up to global route
and at the worse corner after it. The clock tree and global route figures
rest on estimated parasitics, the later ones on the corner extraction of
``flow/scripts/extract.tcl``. Global route had no overflow after 16 extra
iterations, and detailed route ended with no violation after one antenna
round (13 nets, 23 diodes). Of the 250 nets with pins both above and below
the middle macro pair, 151 were routed through the 80 um column gap, which
has 332 vertical tracks on Metal2 and Metal4.

2. Cause
========

Extraction found 54 slew and 35 capacitance violations that the estimates
had not shown, for example::

   fanout6303/A                            2.51    3.57   -1.07 (VIOLATED)
   u_feature_out.record_s14[15]$_DFF_P_/Q  0.30    0.43   -0.13 (VIOLATED)

The first of these is net ``_07537_``, an sg13g2_o21ai_1 in band S whose
loads are 515 um away in band N. The route goes round the middle macro pair
through the column gap, about 960 um on Metal4 and Metal5, and extracts to
0.236 pF. A least-squares fit of the extracted capacitance and resistance of
17,862 routed nets against their length on each layer gave the values
below, next to the platform's.

.. table:: Wire parasitics per um, nominal extraction against the platform

   =======  ==================  ==================  ================  ================
   Layer    Fitted cap (fF)     Platform cap (fF)   Fitted R (ohm)    Platform R (ohm)
   =======  ==================  ==================  ================  ================
   Metal2   0.161               0.169               3.16              2.54
   Metal3   0.146               0.183               1.51              1.54
   Metal4   0.145               0.166               0.79              0.63
   Metal5   0.180               0.086               0.72              0.68
   =======  ==================  ==================  ================  ================

Summed over all those nets the two sets differ by 4%, but Metal5 carries
twice the platform's capacitance, and the long nets round the macros run on
it. Their slew and delay were therefore underestimated until extraction.

The ECO repaired the slew and capacitance violations and hold (324 delay
buffers), but setup repair could only resize, as every attempt to buffer
ended in ``RSZ-0075 makeBufferedNet failed``, and 13 endpoints were left::

   final |  0 |  64 |  0 |  0 |  66 |  +0.0% |  -1.074 |  -18.7 |  -4.0 |  13 | u_line_buffer.overflow$_DFF_PN0_/D

3. Fix
======

The global route stage now reads ``flow/scripts/wire_rc.tcl``, which sets
the fitted values with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast corner, as the corner extraction is. It then repairs slew,
capacitance, setup and hold on the routed estimates before detailed
routing, so that the ECO is left with the last violations only.

Rebuffer chains are not stripped at global route. A run that did so stopped
with signal 11 in ``grt::GlobalRouter::removeNet``, called from
``remove_buffers`` while the incremental global route was open.

4. Other findings
=================

The GDS streamed from the final DEF holds its signal vias as cell instances
(354,921 in the top cell), and the kit's map draws every DEF pin on the
drawing purpose as well as on the pin purpose, so ``gds_pins.py`` had no
shape to add.

``adjust_rc`` scales the extracted values, not the result of an earlier
``adjust_rc``: after factors of 1.12 and then 0.786, the total capacitance of
a net was 0.786 times its nominal value. ``extract.tcl`` therefore gives the
fast corner's factor of 0.88 directly.

5. Not run
==========

The signoff command and the project's own checks were not run on route-1.
