.. ===========================================================================
.. own_checks.rst
.. The project's own checks and how each was seen to fail
.. ===========================================================================

==========================
Own checks seen to fail
==========================

1. Checks
=========

The project's own checks cover only what the signoff command does not
measure. Each was run once on a bad input and failed, as listed below. A
missing tool, file or report section, an unparsed line or a time-out fails
every one of them.

.. table:: Own checks and their failing inputs

   ================================  ==============================================  ==========================================
   Check                             Bad input                                       Outcome
   ================================  ==============================================  ==========================================
   scripts/check_floorplan.tcl       placed database with one macro turned to R90    5 items failed, exit 1; row gap item
                                     and feat_valid moved to the north edge; the     failed (1.26 um found), exit 2
                                     row gap setting at 0 against route-4's
                                     placement; release 1.0.1's placement, with      pin sides failed (clk_core misplaced),
                                     clk_core at the south-west corner, once the     1 of 48 failed, exit 1
                                     port was required under the column gap
   flow check of unconstrained       functional SDC without the bound on the reset   stage stopped, both synchronizer inputs
   endpoints (settings.tcl)          ports                                           listed
   generated files current           one line appended to a case file                diff shown, step failed
   (scripts/ci.sh)
   scripts/report_enable_broadcast   unrepaired scratch placement; a netlist with    negative slack (-0.252 ns) failed; no
   .tcl                              other register names; a bad corner name;        channel found failed; each failed with
                                     missing SDC or SPEF; a 3 s time limit           its own message
   scripts/check_port_registers.tcl  scratch clock tree with 0.446 ns port skew;     failed against 0.300 ns; failed on the
                                     a database without a tree                       missing tree
   scripts/check_topmetal2.py        test GDS with a wide TopMetal2 line 3 um from   spacing failure; any shape failed in the
                                     another over 100 um; a corrupt GDS              default mode; read error failed
   scripts/xcheck_sim.sh             RTL copy with line_facet lacking its reset; a   17,688 samples X; build and time-out
                                     syntax error; a 1 s limit; the DUT include      failures; compile error
                                     missing
   scripts/scan_shift_sim.sh         netlist with one flop's SCE tied low; SCD       352 bits wrong; chain not traceable
                                     left open
   scripts/mission_results.py        route-5 sign-off output without ir/VSS.log;     exit 1 naming the missing log; exit 1
                                     a fast port-register table with a mean of       quoting the table line; exit 1 on the
                                     1.58x; report.json without power_mw; the fast   missing figure; exit 1 on the missing
                                     check logs left out                             corner
   scripts/mission_results.py,       a port-register log of the earlier format       exit 1 quoting the table line that can't
   port-register table               (no judged column)                              be parsed
   scripts/gds_digest.py             release 1.0.1 GDS cut at 30 MB                  FAIL, bad record at byte 29999996,
                                                                                     exit 1
   scripts/datasheet.py              release 1.1 views without the fast Liberty      exit 1 naming the missing file; "ends
                                     view; a slow view cut at 90 kB; a pin-order     inside a group"; the line quoted; the
                                     line without its y; report.json with the        item text quoted; the missing figure
                                     drop/VSS text of check ir cut to "1.24 mV       named; the missing port table named;
                                     somewhere", or without macro_power_mw; no       the missing file named; the pin named
                                     report.json; a report folder without the fast
                                     port table; a LEF clock pin without its
                                     antenna areas
   scripts/check_views_lef.tcl       route-5 abstract with adc_facet[0] moved 1 um   3 faults named (size, shapes, obstructed
                                     onto Metal4, no TopMetal1 obstruction and the   layers); ODB-0292 read error; missing
                                     height cut to the core's; a LEF cut at 20 kB;   file; each exit 1
                                     a missing file
   scripts/check_views_liberty.tcl   route-5 views as first written (supply pins as  6 port faults; syntax error at line 3072;
                                     inputs); a fast view cut at 90 kB; one without  no area; scan_en missing; adc_valid arcs
                                     area, one without scan_en, one without the      {setup}; missing file; each exit 1
                                     hold arc of adc_valid; a missing file
   scripts/check_views_timing.py     slow view with write_timing_model's own setup   1,263 ps apart at rst_apb_n and 284 ps of
                                     and hold values; the slow view in place of the  hold at slow; -3,478 ps at scan_out[7];
                                     fast one; a stand-alone shift SDC with one      10.2 ps from the source SDC; tool and
                                     output delay 10 ps off; no openroad on the      table missing; each exit 1
                                     PATH; a missing port table of the views stage
   scripts/report_clock_paths.tcl    missing SPEF; SDC without clocks; SDC with      file missing failed; no register on
                                     every setup path false; a path count of 0       clk_core failed; no setup path failed;
                                                                                     count refused, each exit 1
   scripts/facet_timing_lockstep.sh  copy of the current facet timing with           every random seed failed (first at
                                     half_less one lower outside a start; frozen     cycle 25,233); 2 and 10 of 18 runs failed;
                                     copy mended by the clamp or the queue hunk      patch refused; each exit 1
                                     only; a mends patch that does not apply
   scripts/facet_timing_equivalence  the same copy; frozen copy mended by the clamp  induction not proved (half_reached);
   .sh                               or the queue hunk only; a mends patch without   queue_push unproven, base case failed;
                                     a hunk                                          patch refused; each exit 1
   ================================  ==============================================  ==========================================
