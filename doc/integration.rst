.. ===========================================================================
.. integration.rst
.. Notes for the chip integration of scanrx
.. ===========================================================================

============================
scanrx integration notes
============================

1. Block
========

``scanrx`` is delivered as one flat hard block on IHP SG13G2 with seven SRAM
macros inside. Its function, ports and registers are given in
"Talkeetna-ScanRx block specification" and "Talkeetna-ScanRx interface".
This note covers what the chip needs to place, connect and time it.

2. Views
========

``make views`` writes the hand-off views from the final database into
``build/scanrx/views/``, and ``make gds`` writes the GDS to
``build/scanrx/11_final.gds``. The views are listed below.

.. table:: Hand-off views

   ====================  =====================================================
   View                  Content
   ====================  =====================================================
   GDS                   full layout, kit cells and SRAMs included
                         (``11_final.gds``)
   LEF                   abstract with pins on Metal2 to Metal5 and supply
                         pins on TopMetal1 (``scanrx.lef``)
   Liberty, slow         1.08 V, 125 C, each corner written in a session of
                         its own (``scanrx_slow.lib``)
   Liberty, fast         1.32 V, -40 C (``scanrx_fast.lib``)
   netlist               flat Verilog of the final database (``scanrx.v``)
   SPEF                  one file per corner, extracted with the kit's rules,
                         capacitance scaled by 1.12 (slow) and 0.88 (fast)
                         (``scanrx_slow.spef``, ``scanrx_fast.spef``)
   SDC                   ``scanrx_func.sdc`` and ``scanrx_shift.sdc``
   pin order             each signal pin with its edge, layer and position
                         in um (``scanrx_pins.txt``)
   ====================  =====================================================

3. Placement and power
======================

The block owns Metal1 to Metal5 and TopMetal1. TopMetal2 is left to the
chip, and the block draws no shape on it. Power enters on the TopMetal1
straps of VDD and VSS, which the chip grid must cross with TopMetal2 straps.
Static IR drop is within 3% per rail inside the block when fed on all its
TopMetal1 straps; the chip grid's drop adds to it, so the chip's own share
must leave room for the block's measured figure in the README.

The ADC interface sits on the west edge, the feature-pixel port on the east
edge and APB on the north edge, in the north-west corner. Clocks, resets and
test ports sit on the west part of the south edge.

4. Clocks and resets
====================

``clk_core`` (115 MHz) and ``clk_apb`` (50 MHz) are asynchronous. Both must
run while either reset is asserted. Each reset must be held low for at least
160 ns. The block synchronizes the release of each reset itself.

The clk_core tree is balanced to the latest group of gated flops. Its mean
insertion delay is 3.53 ns at the slow corner and 1.58 ns at the fast corner
(route-5, extracted). The SRAMs are clocked from the level that feeds the
clock gates, 0.61 to 1.50 ns ahead of the mean at the slow corner. The
port budgets of the SDC count from the mean register arrival, so the chip
must time the ports with the block's own views rather than an ideal clock.

5. Port timing
==============

The budgets below were assumed inside the block. They count from the mean
clock arrival at the port registers.

.. table:: Port budgets

   ==========  ========  ================  ===================================
   Ports       Clock     Outside delay     Note
   ==========  ========  ================  ===================================
   adc_*       clk_core  5.65 ns in, out   flops beyond the analog macros
   feat_*      clk_core  3.90 ns out       ejector classifier
   apb_*       clk_apb   10.0 ns in, out   APB3 fabric
   ==========  ========  ================  ===================================

Inputs were assumed to be driven by sg13g2_buf_4 and outputs to drive
20 fF.

6. Test
=======

Nine scan chains are stitched: chains 0 to 7 on ``clk_core`` and chain 8 on
``clk_apb``. In the shift mode ``scan_en`` and ``test_mode`` are 1, both
clocks run at 25 MHz and both resets are held inactive. The SRAMs are not
scanned and their BIST ports are tied off inside the block.

7. Items for the chip owner
===========================

The field map of the 64-bit feature pixel (block specification, section 2.9)
was set by the block and must be confirmed against the classifier before
tape-out.
