.. ===========================================================================
.. design_review.rst
.. Review findings against the plan and their closure
.. ===========================================================================

=======================
Design review findings
=======================

1. Findings
===========

The plan was checked against "Talkeetna-ScanRx: requirements" by working
concrete cases through it. Each finding below has its failing
case, its severity, the fix that the specification adopted and the test or
run that covers it. A finding stays open until that test or run has passed.
The bench runs named here passed in the route-5 sign-off run. DR-7 is
closed by the scan shift simulation of the stitched netlist of placement
place-4. DR-9 is closed by global routing of the frozen RTL (route-5), with
no overflow and 135 of the 239 nets across the middle macro pair routed
through the gap of 332 vertical tracks. DR-10 is closed by route-6: the
S11 to S12 paths into ``u_halo_width.width_s12``, which missed setup by up
to 0.318 ns on route-5, met it after the ECO rounds of route-6 without an
RTL change (slow-corner timing of S10 to S12 in the route-6 sign-off run).
DR-11 is
closed by the port-register check of route-5: the clk_core port registers
lie within 0.254 ns of the mean arrival at the slow corner (limit 0.300 ns).
The crossings check of the route-5 sign-off run passed for R2-1.
Findings R2-1 to R2-6 came from a second reading of the plan. Findings
R3-1 to R3-5 came from the review of the release 1.2 plan, which adds spare
cells, decoupling fill and a metal-only ECO stage to the layout. The runs
named for them are the trial builds T1 and T2 of release 1.2
(``runs/release_1_2_trial.rst``), the release 1.2 build and the ECO trial
on its final database (``runs/release_1_2.rst``,
``runs/metal_eco_trial.rst``). Findings R4-1 to R4-3 are faults of the
released RTL, each shown by an input that breaks a rule of the
specification. Their tests fail on the RTL of ``59234ca`` and pass on the
mended RTL (``runs/rtl_mends_tests.rst``). Finding R4-4 is a fault of the
release 1.2 RTL that rests on the order in which the core reset reaches its
flops. Its test fails on the RTL of ``7454799`` and passes on ``cb702a1``
("Release 1.3: the facet table reset mend", section 2).

.. table:: Review findings

   ======  ==========================================  ========  ==========================================  ======================  ======
   Id      Failing case                                Severity  Fix                                         Covered by              Status
   ======  ==========================================  ========  ==========================================  ======================  ======
   DR-1    A strobe taken from the carry alone lets a  serious   line-active flag cleared after pixel 1023;  bench run lines         closed
           line run past 1,024 pixels (x_raw wraps)              early, late, missing and doubled starts of
           when the next start of scan is late                   scan defined (spec 2.2)
   DR-2    Phase taken from the top fraction bits      serious   phase = floor(32 x f x spp) at S2 from the  bench run lines (case   closed
           gives phase 9 where 19 is right, and never            facet's period (spec 2.3)                   phase, all 32 phases)
           uses phases 16 to 31
   DR-3    Revisit and stale words decided from the    serious   revisit decided when x_c is formed; the     bench run pixels (case  closed
           SRAM tag depend on queue timing; 2-bit                highest x_c of the line is kept; tag is     revisit)
           tags alias                                            the full line number (spec 2.5, 2.6)
   DR-4    Shared table-word and slot registers give   serious   every pixel reads its own table word;       bench run pixels (case  closed
           the last pixels of a bin the next bin's               line number and slot are counted at each    bins)
           gains and send late writes to a new slot              stage from the first bits (spec 3.2)
   DR-5    floor(256 x 1 / 1) = 256 does not fit 8     serious   ratio = min(255, ...) and 0 for F1 + F2 =   bench run values; unit  closed
           bits, and 0/0 is undefined                            0 (spec 2.8)                                test of all pairs
   DR-6    A one-sided reset of the toggles loses or   serious   both halves cleared by either reset, the    bench runs reset_core,  closed
           replays an access                                     other side's reset synchronized and used    reset_apb
                                                                 as a synchronous clear (spec 5.1)
   DR-7    Scanned reset synchronizers clear the       serious   reset_sync bypassed in test mode, resets    scan shift simulation   closed
           chains during shift                                   held inactive in shift
   DR-8    Cell area was 50% low, so the west region   serious   outline from the first synthesis at 53%     first synthesis, CI     closed
           could not hold the resampler                          utilization; TAPS set from the cell count   placement
   DR-9    Too few tracks between the bands for        serious   15-bit words (now 44 bits, compared at the  global route, crossing  closed
           64-bit words                                          slot), each slot controller at its banks,   net count
                                                                 80 um gap with a soft blockage
   DR-10   F1 + F2 with two quotient bits across the   minor     F1 + F2 registered at S11, divider from     slow-corner timing of   closed
           bands leaves under 1 ns                               S12                                         S10 to S12
   DR-11   Clock, reset and test pins behind a macro   minor     those pins on the west region's part of     CI pin-side check,      closed
           far from the registers                                the south edge                              insertion delay
   R2-1    A reset of one domain clears bridge flops   serious   the other domain's reset is synchronized    bench runs reset_core,  closed
           of the running domain asynchronously, so              and used as a synchronous clear; toggles    reset_apb; crossings
           an SRAM write enable can change inside its            one stage longer than that reset; hold
           setup window                                          registers without reset (spec 5.1)
   R2-2    With a gap in adc_valid after the strobe    serious   delay line of TAPS + 1 and a shift flag     bench run pixels (case  closed
           sample, the window moves by one sample                that selects the window ending at the       window)
                                                                 strobe sample (spec 3.1)
   R2-3    An early start of scan needs three table    serious   every pixel reads its own table word at S7  bench run pixels (case  closed
           words at once where two registers exist               (spec 2.5, 4.3)                             bins)
   R2-4    A 64-bit table word written in two 32-bit   serious   TABLE_LO goes to a staging register and     bench run apb (case     closed
           halves exposes a gain that is neither old             TABLE_HI writes the whole word at once      table_live)
           nor new                                               (interface 3)
   R2-5    The 64-bit feature record had no field map  serious   field map fixed in spec 2.9 with x_c,       every bench run, since  closed
           and its natural fields exceed 64 bits                 facet, first bit and line number; to be     each compares all 64
                                                                 confirmed by the chip owner at hand-off     bits
   R2-6    After a run of short lines, words 24 lines  serious   the stored tag is the 32-bit line number;   bench run pixels (case  closed
           old pass a 3-bit tag check                            a false match needs 2^32 lines              tags)
   R3-1    A spare flop that no clock reaches can      serious   spare flops are clock-tree sinks with D     floorplan check of the  closed
           only be clocked later as a ninth load on a            tied low, stitched into the chains like     T2 placement (every
           leaf (fanout limit 8), and the scan                   any flop, so the scan scripts need no       scan flop chained)
           scripts count every scan flop                         spare list
   R3-2    Fill placed after an ECO round's last       serious   decaps go in before each detailed route     DRC of the release 1.2  closed
           route puts decaps on routed Metal1                    and around antenna repair, plain fill       sign-off, after its
           (M1.b)                                                only after the last route                   ECO round
   R3-3    A mix of one cell of each kind per group    serious   mix set from the synthesis of a sample      scripts/spare_fit.tcl   closed
           holds too few nand2 and inv cells near                change, the period clamp of bits 31:20,     passed on the release
           the PERIOD write logic for a change of                onto the spare kinds (21 inv, 23 nand2, 8   1.2 final database
           about 55 gates                                        nor2, 3 buf_4) with half again near the
                                                                 write_period drivers
   R3-4    A frozen check that starts from the         serious   start is the release's final database       frozen check of the     closed
           routed database before the timing ECO                 (build/scanrx/11_final.odb), which make     ECO trial
           counts the ECO's own cells as changes                 rebuilds and the GDS is streamed from       release 1.2
   R3-5    An ECO trial judged by the frozen check     serious   the trial runs the ECO's whole sign-off     ECO trial sign-off run  closed
           alone misses antenna, slew and                        configuration with its own output folder    on release 1.2: all
           capacitance on the longer rerouted wires                                                          passed but record
   R4-1    A change of P[f] in the cycle in which the  serious   f is queued again when the divider takes    bench run period_race   closed
           divider takes f from its queue is lost, so            it in the cycle of the change (spec 2.2)    and the divider start
           INCREMENT[f] keeps the replaced period                                                            monitor
   R4-2    A PERIOD write with bits 31:20 set lands    serious   the whole 32-bit value is clamped           bench run apb, case     closed
           at the bottom of the range (0x00100000                (interface 3)                               apb_regs
           gives 0x50000)
   R4-3    A core reset during a pixel's table read    serious   the table's write pin is a started APB      table pin check of the  closed
           raises the table's write pin inside the               table write, so the reset only lowers it    second bench, bench
           macro's setup window and can write the                                                            run table_reset
           table, which must keep its contents
   R4-4    A core reset that clears the pixel read     serious   each term of the table's enable and write   reset skew model and    closed
           or the request hold before the bridge's               pins is an uninverted flop that the reset   table reset pin check
           request raises the table's enable and                 clears or a flop without reset, and the     of the second bench,
           write pins: a TABLE_HI write waiting for              address select is a flop without reset      bench run table_skew
           a pixel's table read, or the cycle after              (spec 5.2)
           a table write
   ======  ==========================================  ========  ==========================================  ======================  ======
