.. ===========================================================================
.. integration.rst
.. Datasheet of scanrx for chip integration
.. ===========================================================================

==================================
Talkeetna-ScanRx integration sheet
==================================

1. Block
========

``scanrx`` is delivered as one flat hard block on IHP SG13G2 with seven SRAM
macros inside. Its function, ports and registers are given in
"Talkeetna-ScanRx block specification" and "Talkeetna-ScanRx interface".
This sheet gives what the chip needs to place, connect, clock, test and
time the block.

Every figure below comes from release 1.3 and from the sign-off run of its
build, unless a table or sentence names another source. The release 1.3
build ran every stage once with ``make signoff`` from a clean checkout of
commit ``cb702a1``. The release commit is ``d025ae5``, which holds the release
1.3 views, and its sign-off status is given in section 11. Release 1.2
(release commit ``dcc8d76``) is the previous release.

Ten tables of this sheet are written by ``scripts/datasheet.py``, and the
script is rerun rather than the tables edited. It reads the hand-off views
that the release 1.3 build wrote (``build/scanrx/views``), the report of
that build's sign-off run (``build/signoff/scanrx-full/report.json``) and
the port slack tables that the views stage of the build wrote
(``build/scanrx/reports``)::

   scripts/datasheet.py build/scanrx/views \
       build/signoff/scanrx-full/report.json build/scanrx/reports \
       --release "release 1.3"

Its tables are pin sides, south edge pin order, antenna areas, supply
straps, clock pins, input checks, clock to output, port slack, power and
static IR drop. The other tables and the figures in the text were taken
from the sources that they name.

The die is 2141.76 x 1428.84 um with the core inset 11.52 um at each side
and 7.56 um at top and bottom. ``make gds`` writes the GDS and ``make views``
writes the other hand-off views from the final database. They are listed
below.

.. table:: Hand-off views

   ============================  ===========================  ====================================================
   View                          File                         Content
   ============================  ===========================  ====================================================
   GDS                           ``11_final.gds``             full layout, standard cells and SRAM macros included
   LEF abstract                  ``scanrx.lef``               outline, signal pins on Metal2 and Metal3 with
                                                              their antenna areas, supply pins on TopMetal1,
                                                              Metal1 to TopMetal1 blocked over the whole outline
   Liberty view, slow corner     ``scanrx_slow.lib``          1.08 V, 125 C
   Liberty view, fast corner     ``scanrx_fast.lib``          1.32 V, -40 C (SRAM data of the kit at -55 C)
   netlist                       ``scanrx.v``,                flat Verilog of the final database, without and
                                 ``scanrx_pg.v``              with supply pins
   parasitics                    ``scanrx_slow.spef``,        extracted with the flow's rules for the kit, scaled
                                 ``scanrx_fast.spef``         by 1.12 (slow) and 0.88 (fast) in capacitance
   mode constraints              ``scanrx_func_slow.sdc``,    functional and scan shift modes, one file for each
                                 ``scanrx_func_fast.sdc``,    corner, with the outside delays as plain values
                                 ``scanrx_shift_slow.sdc``,   against the clock ports
                                 ``scanrx_shift_fast.sdc``
   pin order                     ``scanrx_pins.txt``          every signal pin with its edge, layer and centre in
                                                              um, clockwise from the north-west corner
   ============================  ===========================  ====================================================

2. Pins
=======

Each interface has its own edge. The pin sides and spans below were read
from the pin-order view of release 1.3, which ``flow/scripts/views.tcl``
writes from the final database. The pin order is that of releases 1.1 and
1.2, and the release 1.3 sign-off found the rebuilt pin-order view equal to
the one committed for release 1.2 (check rebuilt).

.. table:: Pin sides (release 1.3)

   =====  =================================  ====  ======  ======  =======================
   Edge   Pins                               Bits  Layer   Pitch   Span along the edge
   =====  =================================  ====  ======  ======  =======================
   north  apb_paddr, apb_penable,            81    Metal2  2.4 um  x = 279.84 to 471.84 um
          apb_prdata, apb_pready, apb_psel,
          apb_pslverr, apb_pwdata,
          apb_pwrite
   east   feat_data, feat_valid              65    Metal3  2.1 um  y = 406.98 to 541.38 um
   south  clk_core                           1     Metal2  none    x = 1302.24 um
   south  clk_apb, rst_apb_n, rst_core_n,    5     Metal2  2.4 um  x = 462.24 to 471.84 um
          scan_en, test_mode
   south  scan_in, scan_out                  18    Metal2  2.4 um  x = 20.64 to 61.44 um
   west   adc_facet, adc_fl1, adc_fl2,       57    Metal3  2.1 um  y = 654.78 to 772.38 um
          adc_fsc, adc_halo, adc_sos,
          adc_sos_time, adc_valid
   =====  =================================  ====  ======  ======  =======================

Every pin is 0.2 um wide and reaches 0.72 um into the die from its edge.
The bits of a bus are not in bit order along the edge, so the chip routes
each bit to the position that the pin-order view gives.

Each signal pin of the LEF abstract gives, on its own layer, the gate area
that a wire into it charges (ANTENNAGATEAREA) and the diffusion area that
drains it (ANTENNADIFFAREA). In the release 1.2 final netlist each input
pin reached one buffer or delay cell and no diode, and each output pin was
driven by one sg13g2_buf_1 with no other input on its net; release 1.3
buffers the ports with the same flow, and its sign-off found no port that
meets logic without a buffer between (check electrical). The areas are
listed below.

.. table:: Antenna areas of the signal pins in um2 (release 1.3 LEF abstract)

   ============  =====  ================  ==============
   Pins          Count  Gate area         Diffusion area
   ============  =====  ================  ==============
   clock inputs  2      1.4508            0.0000
   other inputs  114    0.1092 to 0.7254  0.0000
   outputs       111    0.0000            0.7086
   ============  =====  ================  ==============

The south edge, which the chip's clock, reset and test wiring meets, is
listed below from east to west.

.. table:: South edge pin order (release 1.3)

   ==========  =======  ===========  ======
   Pin         x (um)   Pin          x (um)
   ==========  =======  ===========  ======
   clk_core    1302.24  scan_in[2]   47.04
   rst_apb_n   471.84   scan_in[1]   44.64
   rst_core_n  469.44   scan_in[0]   42.24
   scan_en     467.04   scan_out[0]  39.84
   test_mode   464.64   scan_out[4]  37.44
   clk_apb     462.24   scan_out[6]  35.04
   scan_in[8]  61.44    scan_out[3]  32.64
   scan_in[7]  59.04    scan_out[8]  30.24
   scan_in[6]  56.64    scan_out[2]  27.84
   scan_in[5]  54.24    scan_out[5]  25.44
   scan_in[4]  51.84    scan_out[7]  23.04
   scan_in[3]  49.44    scan_out[1]  20.64
   ==========  =======  ===========  ======

3. Supply
=========

The block owns Metal1 to Metal5 and TopMetal1. Its supply pins are the
TopMetal1 straps of the grid, which run north to south over the full die
height. TopMetal2 is left to the chip, and the block draws no shape on it
(check_topmetal2.py on the release 1.3 GDS found 0 shapes, 0 labels and
0 TM2.bR spacing violations on TopMetal2). The straps are listed below, with x as the strap centre.

.. table:: TopMetal1 supply straps (release 1.3 LEF abstract)

   ===  ======  ======  =======  ==================================  ==========
   Net  Straps  Width   Pitch    Centres                             Pin shapes
   ===  ======  ======  =======  ==================================  ==========
   VDD  28      2.2 um  75.6 um  x = 62.92 + 75.6 k um, k = 0 to 27  86
   VSS  28      2.2 um  75.6 um  x = 25.12 + 75.6 k um, k = 0 to 27  84
   ===  ======  ======  =======  ==================================  ==========

VDD and VSS straps alternate 37.8 um apart. The pin shapes also count the
short stubs at the north and south die edges and, for VDD, two shorter
segments at x = 1289.66 um over the gap between the macro columns.

The chip adds TopMetal2 straps that run east to west across the block and
meet both nets' straps with TopVia2 at each crossing. The kit's rules for
these shapes are given below from its DRC deck (TopMetal2 and TopVia2
tables).

.. table:: Kit rules for the chip's TopMetal2 straps

   ======  ==============================================================  ========
   Rule    Requirement                                                     Value
   ======  ==============================================================  ========
   TM2.a   minimum TopMetal2 width                                         2.0 um
   TM2.b   minimum TopMetal2 space or notch                                2.0 um
   TM2.bR  minimum space of TopMetal2 lines where one is wider than        5.0 um
           5.0 um and they run side by side for more than 50.0 um
   TV2.a   TopVia2 width, minimum and maximum                              0.9 um
   TV2.b   minimum TopVia2 space                                           1.06 um
   TV2.c   minimum TopMetal1 enclosure of TopVia2                          0.5 um
   TV2.d   minimum TopMetal2 enclosure of TopVia2                          0.5 um
   ======  ==============================================================  ========

TM2.bR is a recommended rule in the kit's deck, which checks it only when
recommended rules are selected, and the chip must keep it in straps and
rings too. A 2.2 um TopMetal1 strap holds one column of TopVia2 under the
enclosure rule. The block's IR drop (section 10) was solved with every
TopMetal1 pin shape held at the supply over its whole length, so the drop
along the TopMetal1 straps between the chip's TopMetal2 straps belongs to
the chip's share.

The rows that the logic and the spare groups leave free hold the kit's
decap cells, with plain fill only in gaps too short for a decap. They add
capacitance between VDD and VSS inside the block, which the chip's supply
analysis can count. The figures below were read by
``scripts/report_decap.tcl`` from the release 1.3 final database. Its
capacitance per cell comes from ngspice on the kit's typical models at
1.20 V and 25 C (``scripts/decap_capacitance.sh``), so the capacitance is
an estimate.

.. table:: Decap fill (release 1.3 final database)

   ======================================  =============
   Figure                                  Value
   ======================================  =============
   sg13g2_decap_8                          75,816 cells
   sg13g2_decap_4                          9,652 cells
   decap area                              1,032,974 um2
   share of the core area                  34.5%
   capacitance, typical corner             2,863 pF
   capacitance within 50 um of a clock
   buf_16 or buf_8                         1,508 pF
   ======================================  =============

By the kit's typical Liberty values the decaps leak 0.064 mW, most of the
block's 0.077 mW of leakage (section 10).

4. Clocks
=========

``clk_core`` (115 MHz) and ``clk_apb`` (50 MHz) are asynchronous. Both must
run while either reset is asserted. Outside reset, either clock may stop
while no APB access is in flight. Each enters on the south edge and has
its own tree inside the block. clk_core enters at x = 1302.24 um, under the
gap between the macro columns, and clk_apb at x = 462.24 um.

The clk_core tree is built level by level from the distribution of the
registers. A trunk from the pin feeds a balanced H-tree, whose taps feed
local drivers. These feed the clock gates, each with its own driver, and
below them mid and leaf buffers sized from their loads. The tree has no
delay chains, no dummy loads and no useful-skew buffers. In the
release 1.3 final netlist every clk_core flop sits 11 cells below the pin,
and each SRAM is clocked by a buffer at the level of the clock gates, three
cells higher (``scripts/report_clock_tree.tcl``). The SRAM clocks
therefore arrive up to 0.579 ns ahead of the mean at the slow corner. The
release 1.3 sign-off measured 0.311 ns of clk_core register skew at the
slow corner and 118.1 ps of clock-pin slew at the typical corner (check
clocks, limit 150 ps).

The clock pins are listed below with their load and the earliest and
latest tree paths of the release 1.3 Liberty views, and with the mean
register insertion from the release 1.3 sign-off report.

.. table:: Clock pins (release 1.3 Liberty views and sign-off)

   ========  =======  =============  ===============  ===================
   Clock     Corner   Pin load (fF)  Tree paths (ns)  Mean insertion (ns)
   ========  =======  =============  ===============  ===================
   clk_apb   slow     95.1           0.763 to 0.840   1.007
   clk_apb   typical  -              -                0.640
   clk_apb   fast     80.6           0.354 to 0.387   0.433
   clk_core  slow     87.9           1.157 to 1.868   1.912
   clk_core  typical  -              -                1.218
   clk_core  fast     74.9           0.522 to 0.822   0.823
   ========  =======  =============  ===============  ===================

The arrival at the port registers and at the SRAM clocks is listed below,
from check_port_registers.tcl on the release 1.3 final database with the
hand-off parasitics. Its mean over every flop of each clock, the 416 spare
flops of clk_core included (section 7), equals the sign-off mean above at
both corners.

.. table:: Clock arrival at port registers and SRAM clocks in ns (release 1.3)

   ========  ======  ==============  ======  ==============
   Clock     Corner  Port registers  Offset  SRAM clocks
   ========  ======  ==============  ======  ==============
   clk_core  slow    1.774 to 1.911  0.138   1.333 to 1.377
   clk_core  fast    0.767 to 0.820  0.056   0.572 to 0.594
   clk_apb   slow    0.997 to 1.029  0.022   none
   clk_apb   fast    0.430 to 0.441  0.008   none
   ========  ======  ==============  ======  ==============

The register skew of clk_core, the latest minus the earliest flop, is
0.326 ns at the slow corner and 0.133 ns at the fast corner, and that of
clk_apb 0.063 and 0.028 ns (``scripts/report_clock_tree.tcl`` on the release
1.3 final database with the sign-off run's parasitics, with the 5% late
derate). Without the derate the slow-corner skew of clk_core is the
sign-off figure above, 0.311 ns.

The offset is the largest distance of a port register's arrival from the
mean over every flop of the clock. The limit of check_port_registers.tcl is
0.300 ns for clk_core and 0.400 ns for clk_apb. The release 1.3 sign-off's
own measure of the port skew, on its wider set of 137 port registers, is
0.138 ns at worst against its limit of 0.500 ns (check clocks). Its worst
register is u_adc_input.samples_s0[6] at the slow corner and
spare_g200_flop_1, the last flop of scan chain 7, at the fast corner.

The port budgets count from the mean register arrival (section 5). The
chip's tree must therefore deliver each clock to the block's pin so that
the mean arrival above lines up with the chip's registers that face the
block, or time the ports with the block's Liberty views in place of an
ideal clock.

5. Port timing
==============

The budgets below were assumed inside the block. They are the delays
outside the block and count from the mean clock arrival at the port
registers. Each input was driven by sg13g2_buf_4 and each output drove
20 fF.

.. table:: Port budgets

   ==========  ========  ================  ===================================
   Ports       Clock     Outside delay     Note
   ==========  ========  ================  ===================================
   adc_*       clk_core  5.65 ns in, out   flops beyond the analog macros
   feat_*      clk_core  3.90 ns out       ejector classifier
   apb_*       clk_apb   10.0 ns in, out   APB3 fabric
   ==========  ========  ================  ===================================

The release 1.3 Liberty views give the input checks and output delays
below, at the block's clock pin with the block's own tree included. A
negative setup time lets the data arrive after the clock edge at the pin.
Each cell holds the worst bit of the group, the pin load spans both views,
and the output delays are read at 20 fF.
The setup and hold values include the block's 5% derate. The clock to
output times are nominal, so that the cell derate of the chip's constraints
completes them.

.. table:: Input checks in ns (release 1.3 Liberty views)

   ============  ========  ==========  =========  ==========  =========  ==============
   Inputs        Clock     Setup slow  Hold slow  Setup fast  Hold fast  Pin load
   ============  ========  ==========  =========  ==========  =========  ==============
   adc_*         clk_core  -0.222      1.279      -0.208      0.598      2.5 to 12.1 fF
   apb_*         clk_apb   2.530       0.401      0.881       0.207      2.4 to 7.7 fF
   scan_in[7:0]  clk_core  -0.514      1.329      -0.257      0.635      4.1 to 7.5 fF
   scan_in[8]    clk_apb   0.040       0.218      -0.065      0.164      4.1 to 4.2 fF
   ============  ========  ==========  =========  ==========  =========  ==============

.. table:: Clock to output in ns at 20 fF (release 1.3 Liberty views)

   =============  ========  ==============  ==============
   Outputs        Clock     Slow            Fast
   =============  ========  ==============  ==============
   adc_facet      clk_core  2.676 to 2.807  1.123 to 1.166
   apb_*          clk_apb   1.330 to 1.602  0.587 to 0.675
   feat_*         clk_core  2.251 to 2.496  0.965 to 1.057
   scan_out[7:0]  clk_core  2.435 to 3.961  1.022 to 1.748
   scan_out[8]    clk_apb   1.981 to 2.036  0.833 to 0.849
   =============  ========  ==============  ==============

The slack of each port group against the budgets, with the derate, is
listed below. It was computed with OpenSTA (in OpenROAD) by
``flow/scripts/handoff_sdc.tcl`` on the release 1.3 final database with
the hand-off parasitics and the functional constraints.

.. table:: Port slack in ns (release 1.3, OpenSTA, hand-off parasitics)

   =========  ==========  =========  ==========  =========  ========================================
   Ports      Setup slow  Hold slow  Setup fast  Hold fast  Worst bits
   =========  ==========  =========  ==========  =========  ========================================
   adc_* in   1.136       0.325      2.168       0.087      setup adc_sos_time[0] (slow) and
                                                            adc_halo[10] (fast), hold adc_fl1[7]
                                                            (slow) and adc_halo[11] (fast)
   adc_facet  1.629       0.860      2.361       0.288      setup adc_facet[1], hold adc_facet[2]
   apb_* in   5.968       0.328      8.110       0.102      setup apb_psel, hold apb_pwdata[4]
   apb_* out  8.572       0.445      9.086       0.152      setup apb_prdata[25], hold apb_prdata[1]
   feat_*     3.730       0.445      4.233       0.134      setup feat_data[8], hold feat_data[15]
                                                            (slow) and feat_valid (fast)
   =========  ==========  =========  ==========  =========  ========================================

Every port meets setup and hold at both corners. The worst hold slack of
``adc_sos_time`` is 0.117 ns at the fast corner. Timed with the hand-off
constraints, the release 1.3 Liberty views give at most 0.072 ns more
setup slack and at most 0.065 ns less hold slack than the flat timing of
the final database (check_views_timing.py in the release build's
``make signoff``, largest at the slow corner, at apb_prdata[20] in both
modes).

The release 1.3 mode constraints hold each outside delay as a plain value
against its clock port, so they time the block without the sign-off tools.
Each value is the budget plus the clock arrival at the register that the
flow's constraints take as reference, late for ``-max`` and early for
``-min``.

6. Resets
=========

Both resets are active low and asserted asynchronously. Each domain
releases its own reset through a two-flop synchronizer, so the release
needs no timing relation to either clock. Each reset must be held low for
at least 160 ns with both clocks running, which covers the two-flop release
of its own domain, the three-flop toggle synchronizer of the other domain
and the two-flop reset synchronizer there. The effect of each reset is
listed below.

.. table:: Resets

   ==========  ========  ==================================================
   Reset       Minimum   After release
   ==========  ========  ==================================================
   rst_core_n  160 ns    the core leaves reset two clk_core cycles later
                         and then runs the 512-cycle clear sweep of the
                         line banks (4.45 us), during which every ADC sample
                         is ignored and STATUS bit 0 reads 1; the facet
                         table keeps its contents
   rst_apb_n   160 ns    the APB slave leaves reset two clk_apb cycles
                         later; ``apb_pready`` stays 0 until then
   ==========  ========  ==================================================

The order is free. Either reset can be applied alone, in mid-traffic, and
both can be applied together or overlapping in either order. A reset of one
domain changes no flop of the other asynchronously. An APB access that
starts while the APB side still sees the core in reset, or is in flight when
the APB side sees the core enter reset, ends with ``apb_pslverr`` = 1
("Talkeetna-ScanRx interface", sections 2 and 4). An access in the first
clk_apb cycle after ``rst_core_n`` rises therefore also fails where
``rst_apb_n`` rose 2 or more clk_apb cycles earlier, because the APB side
sees the release 2 to 3 clk_apb cycles later. The bench runs reset_core,
reset_apb and reset_both cover these cases and passed in the release 1.3
sign-off.

The facet table keeps its contents over ``rst_core_n``, in whatever order
the reset reaches the core's flops. A reset asserted in the clk_core cycle
in which the core writes a TABLE_HI word can cut that write short: that
word may then hold the old word, the new one or neither, and its access
ends with ``apb_pslverr`` = 1, so software writes it again. No other word
changes ("Talkeetna-ScanRx block specification", section 5.2).

Inside the block the pin resets are bounded at 8.0 ns to their
synchronizers, and the Liberty views carry that bound as setup arcs on both
pins. With ``test_mode`` = 1 the synchronizers are bypassed, so the pin
resets act directly on the flops.

7. Scan
=======

Full scan replaces every one of the 5,254 functional flops, and the 416
spare flops (section 12) are scan flops too, so the chains hold 5,670
flops. Nine chains are stitched by clock domain and location, then
reordered along the leaves of the clock tree. The chains below were traced
from ``scan_out`` back to ``scan_in`` in the release 1.3 final netlist.

.. table:: Scan chains (release 1.3)

   =====  ========  =====  ===========  ==========================================
   Chain  Clock     Flops  Spare flops  Last flop
   =====  ========  =====  ===========  ==========================================
   0      clk_core  697    92           spare_g026_flop_0
   1      clk_core  698    38           u_resampler.u_fir_fl1.g_tap[2].high_s4[0]
   2      clk_core  697    40           u_adc_input.samples_s0[0]
   3      clk_core  698    54           u_feature_out.width_s15[1]
   4      clk_core  698    36           u_resampler.u_fir_halo.delay_line[2]
   5      clk_core  697    46           u_line_buffer.u_slot2.expected_line[30]
   6      clk_core  698    30           u_facet_timing.line_count[11]
   7      clk_core  698    80           spare_g200_flop_1
   8      clk_apb   89     0            u_apb_slave.hold_wdata[26]
   =====  ========  =====  ===========  ==========================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain ends on
the first stage of a synchronizer. A spare flop captures 0, since its D
input is tied low. The scan shift simulation of the release 1.3 final
netlist shifted 22,788 bits of walking zero and 0011 through every chain
and read them out as sent. The test pins are used as listed below.

.. table:: Test pins

   =========  ==========  ==========  =============================================
   Pin        Functional  Shift       Use
   =========  ==========  ==========  =============================================
   scan_en    0           1           scan enable of every flop and test enable of
                                      every clock gate, which it opens
   test_mode  0           1           bypasses both reset synchronizers
   rst_*_n    as needed   1           held inactive while shifting
   clk_core   115 MHz     25 MHz      chains 0 to 7
   clk_apb    50 MHz      25 MHz      chain 8
   =========  ==========  ==========  =============================================

The shift constraints give the tester 20 ns outside the block on each side
of the 40 ns period, counted from the mean clock arrival. The block
constrains no separate capture mode.

8. SRAM test pins and layout
============================

The seven macros are the kit's single-port SRAMs (six
RM_IHPSG13_1P_512x64_c2_bm_bist and one RM_IHPSG13_1P_256x64_c2_bm_bist).
They are not scanned. Their BIST ports, a second set of enable, address
and data pins for a BIST controller, are tied off inside the block, so no
BIST of the chip can reach them. The ties below were read from the release
1.3 final netlist, in which every tied macro pin has a tie cell of its own.

.. table:: Tied SRAM pins (release 1.3 final netlist)

   ===========================================  =====  ==================================
   Pins                                         Tie    Note
   ===========================================  =====  ==================================
   A_BIST_EN, A_BIST_CLK, A_BIST_MEN,           low    BIST off
   A_BIST_WEN, A_BIST_REN
   A_BIST_ADDR, A_BIST_DIN, A_BIST_BM           low    BIST off
   A_DLY                                        high   the kit's recommended setting
   A_BM, line banks                             mixed  44 bits high (the written word),
                                                       20 bits low
   A_BM, facet table                            high   whole word written
   A_DIN, line banks                            mixed  20 unused bits low
   ===========================================  =====  ==================================

The facet table can be written and read over APB (TABLE_LO and TABLE_HI),
which lets the chip test it with ordinary accesses. The line banks are
reached only through the pixel pipeline and the clear sweep.

The GDS holds the macros' layout in full, merged from the flow's copies of
the kit's sg13g2_sram library under the kit's cell names. These copies
match the library's GDS on every drawn layer, and the library's copy has
one more shape, a prBoundary.boundary box over the whole macro. The
sign-off DRC and LVS of release 1.3 treat the macros as black boxes and
do not check inside them.

9. Feature-pixel field map
==========================

Each strobed pixel gives one feature pixel, in strobe order, with
``feat_valid`` = 1 for one cycle and no back-pressure. ``feat_data`` holds
its last value while ``feat_valid`` is 0, and both are 0 after core reset.
At the nominal period of 2048 samples per facet one feature pixel comes per
2.0 valid cycles (release 1.3 sign-off, workload run of the bench). Because
a period is at least 1280 samples, pixels come at most 0.8 per valid sample
on average, and a line gives at most four in any five consecutive valid
samples. Where a start of scan cuts a line, the old line's last four pixels
and the new line's first four can come in eight consecutive cycles, so
``feat_valid`` can be 1 in up to eight consecutive cycles (block
specification, section 4.2). The fields are listed below.

.. table:: feat_data fields

   ========  ==========  ===========================================
   Bits      Field       Content
   ========  ==========  ===========================================
   11:0      scatter     corrected forward-scatter value, unsigned
   23:12     halo        corrected halo value, unsigned
   31:24     ratio       F1 / (F1 + F2), unsigned 8-bit fraction
   42:32     width       halo width in pixels
   52:43     x_c         corrected position, 0 to 1023
   55:53     facet       facet of the line
   56        first       1 for pixel 0 of a line
   63:57     line        line number modulo 128
   ========  ==========  ===========================================

The fluorescence values are not sent. The first bit and the line field
locate every pixel, since x_c can skip, repeat or clamp and a line can end
short. The fields are defined in the block specification, sections 2.5 to
2.9. The map was set by the block and must be confirmed by the chip owner
against the classifier before tape-out.

10. Power and IR drop
=====================

The power at the bench's workload is listed below from the release 1.3
sign-off report (check power). It was computed at the typical corner
(1.20 V, 25 C) with the activity of a run without cell delays, so glitch
power is left out, and it is an estimate.

.. table:: Power at the workload (release 1.3 sign-off, estimate)

   =============  ==========
   Part           Power (mW)
   =============  ==========
   total          36.73
   clock network  8.87
   SRAM macros    12.24
   registers      12.67
   logic          2.94
   leakage        0.077
   =============  ==========

The total is 30.6 mA from VDD at 1.20 V. It is 1.43 mW below the
release 1.2 sign-off's 38.16 mW, of which 1.30 mW is in the clock network
(10.17 mW in release 1.2) and 0.16 mW in the logic (3.11 mW); the SRAM
macros, the registers and the leakage are within 0.04 mW of release 1.2.

The static IR drop of the block is listed below from the same run (check
ir and its solver logs). It rests on the typical-corner power, so it is an
estimate too.

.. table:: Static IR drop (release 1.3 sign-off, estimate)

   ====  =========  ========  =========  =========================
   Rail  Drop (mV)  Drop (%)  Limit (%)  Worst node
   ====  =========  ========  =========  =========================
   VDD   1.54       0.129     3          x = 29.04, y = 624.21 um
   VSS   0.85       0.071     3          x = 467.28, y = 717.81 um
   ====  =========  ========  =========  =========================

"Talkeetna-ScanRx: requirements" states 3% per rail for the block and that
the limit is shared between the levels of a hierarchy, whose drops add. It
states no budget for the chip. If the chip keeps 3% per rail from its
supply to the block's cells, the block leaves 2.87% on VDD (34.5 mV at
1.20 V) and 2.93% on VSS (35.1 mV) to the chip's grid, the TopMetal2 straps
and the TopMetal1 straps between them.

11. Sign-off status
===================

The sign-off command checked the release 1.3 final database in both modes
at every corner, with nothing pending. Its run in the release build's
``make signoff`` (``build/signoff/scanrx-full``, on ``cb702a1``) ended as
follows::

   SIGNOFF FAIL scanrx (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Its two failed checks compare the build with the views and the run record
committed for release 1.2, which the release commit replaces. The
committed LEF abstract, both Liberty views and the four mode constraint
files differ from the rebuilt ones, and the pin-order view is equal (check
rebuilt). Two recorded figures differ from the build's by more than the
record allows (check record). They are listed below.

.. table:: Figures against the release 1.2 record (release 1.3 sign-off)

   =========================  =============  =============  =========
   Figure                     Release 1.2    Release 1.3    Tolerance
   =========================  =============  =============  =========
   power, estimate (mW)       38.16          36.73          0.76
   wire length (um)           2,608,237      2,532,934      52,200
   =========================  =============  =============  =========

The other 29 checks passed. With the build's checkout moved to the release
commit ``d025ae5``, the run with ``--release`` ended as follows::

   SIGNOFF PASS scanrx: 31 passed; not applicable: frozen, levels, faults

Every own check of the project passed on the same database in the release
build's ``make signoff``: the enable and broadcast report and
check_port_registers.tcl at both corners, check_topmetal2.py, the
four-state and scan shift simulations and the three checks of the hand-off
views. Setup slack is +0.220 ns at the slow corner, 0.107 ns more than in
release 1.2, and hold slack is +0.049 ns at the fast corner, 0.010 ns less.
Every port meets setup and hold (section 5). The points below are for the
chip team.

.. table:: Points for integration (release 1.3)

   ==============  ====================================================================
   Item            Note
   ==============  ====================================================================
   port registers  clk_core port registers lie 0.138 ns from the mean arrival at the
                   slow corner, against the 0.300 ns limit
   clock pins      the views assume an ideal edge at the clock ports, and a weak driver
                   costs up to 72 ps of port slack at the slow corner
   decks           the kit's extra DRC rules and density rules were not run on the
                   block, so the chip's fill and density checks must cover them
   SRAM macros     DRC and LVS treat the kit's SRAM macros as black boxes
   ==============  ====================================================================

12. Changes from release 1.2
============================

Release 1.3 keeps the outline, the pins and their order, the macro places,
the port budgets and the spare groups' plan of release 1.2. It is a new
layout of the RTL of commit ``cb702a1``, so cells and wires have moved. The
changes that the chip sees are listed below.

.. table:: Changes from release 1.2

   ==============  =========================================================================
   Change          Effect for the chip
   ==============  =========================================================================
   facet table     keeps its contents over rst_core_n in whatever order the reset reaches
                   the core's flops (section 6); in release 1.2 a reset that reached the
                   pixel read or the request hold before the APB request could raise the
                   table's enable and write pins while a TABLE_HI write waited for a
                   pixel's table read, or in the cycle after a TABLE_HI table write
   clock tree      clk_core mean insertion of 1.912 ns at the slow corner against
                   1.977 ns, register skew 0.311 ns against 0.315 ns, and 87.9 fF of
                   clk_core pin load against 88.9 fF (section 4)
   views           new LEF antenna areas, Liberty views and mode constraints from the
                   new layout (sections 2 and 5)
   power           36.73 mW at the workload against 38.16 mW, an estimate (section 10)
   ==============  =========================================================================

The first row is the RTL change of commit ``cb702a1``, specified in
"Talkeetna-ScanRx block specification", section 5.2, and
"Talkeetna-ScanRx interface", section 4. It adds one flop. Bench run
table_skew covers it with the reset skew model of the testbench's second
bench, which the coverage check of the build's sign-off ran and passed;
the release sign-off judges the design's own bench only.

The spare groups are named ``spare_g000`` to ``spare_g207``, and their
cells ``spare_gNNN_KIND_K``. Every gate input of a spare sits on a tie-low
net of its group and every gate output is unconnected, so the netlist views
and the GDS hold cells with open outputs. The kinds and counts of a group
are given in "Talkeetna-ScanRx metal-only ECO", section 6.
``scripts/spare_fit.tcl`` on the release 1.3 final database passed. Every
logic cell lies at most 127.4 um from a complete group and has at least 44
spare gates and 4 spare flops within 150 um.

A metal-only ECO of the block keeps every cell and its place, the base
layers, the pin shapes, the pin order and the outline ("Talkeetna-ScanRx
metal-only ECO", sections 1 and 4). The chip therefore keeps the block's
place and pin connections, and the ECO comes with hand-off views of its
own.
