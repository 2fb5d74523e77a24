.. ===========================================================================
.. signoff_route1.rst
.. Trial sign-off run on the routed block route-1
.. ===========================================================================

===============================
Trial sign-off run on route-1
===============================

1. Run
======

The signoff command ran with every group on the routed trial block route-1
(``runs/route_1.rst``), after its timing ECO, with ``-j 4``. route-1 was
built from the RTL at commit ``3cafcd1``, before the freeze. The RTL freeze
at ``b1fd885`` changed one synchronizer of the APB slave, and the synthesized
netlist that the run compared with was already that of the frozen RTL, so
the equivalence items on ``u_apb_slave`` fail for that reason alone. The
run is a trial of the back end and of the checks, not the sign-off of the
frozen design. Its verdict at the time of writing is given below; drc, ir
on VDD, rtl, gatesim and mutants were still running when the work was
committed and have no result here, except those filled in below once they
ended.

2. Results
==========

The checks that had finished are listed in the next table.

.. table:: Checks of the trial run

   ===========  ======  =============================================================
   Check        Result  Figure or failing item
   ===========  ======  =============================================================
   lock         pass
   design       pass
   size         pass
   structure    pass
   crossings    pass    9 of 9 items, func mode
   antenna      pass
   placement    pass
   bench        pass    8 runs
   parasitics   pass
   corners      pass
   grid         pass
   routing      pass    no marker, no open or short
   coverage     pass
   constrained  pass
   exceptions   pass
   sdc          pass
   macros       pass
   lvs          pass    11 of 11 items
   power        pass    4 of 4 items
   ir           pass    VDD 0.23% (2.73 mV), VSS 0.17% (2.09 mV), fed over the
                        TopMetal1 pins
   gatesim      fail    15 of 16 items; the final (pre-freeze) netlist fails run
                        reset_both on the APB synchronizer fixed at the freeze; the
                        frozen synthesized netlist passes every run
   rtl          fail    40 registers differ: 39 of ``u_apb_slave`` from the
                        pre-freeze netlist and ``u_line_buffer.slot_s11``, not yet
                        explained; 1,618 registers unmatched by name
   slack        fail    setup func slow -1.555 ns, 71 of 11,040 endpoints, 20.5 ns
                        in all; every hold item passed
   electrical   fail    5 pins over slew (3.09 ns against 2.51), 28 pins over
                        300 fF, 108 ports without a buffer
   clocks       fail    clock-pin slew at typical 622 ps against 150 ps on 62 of
                        5,262 pins
   equiv        fail    38 registers of ``u_apb_slave``, from the pre-freeze netlist
   ===========  ======  =============================================================

The worst setup path::

   setup/func/slow_1p08V_125C: -1.5553 ns (at least 0),
   u_apb_bridge.threshold[11]$_DFFE_PN1P_/Q to u_halo_width.width_s12[3]$_DFFE_PP_/D

3. Next work
============

Every port is now buffered at placement. The global route stage repairs on
wire parasitics fitted to the extraction, so that slew and capacitance are
seen before detailed routing. The threshold path runs from the APB bridge in
the north-west corner to the halo-width stage in band S; it is the first
candidate for a local copy of the register if routing does not close it.
The clock-pin slew behind the clock gates needs the gated nets to get their
own tree buffers. The frozen RTL has not yet been routed and signed off.
