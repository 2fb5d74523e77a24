First placement of scanrx
=========================

1. Run
------

The flow ran from synthesis to a detailed, scan-stitched placement on the RTL
listed in ``design.json``, with ``TAPS = 6`` in ``scanrx_pkg``. The command was
``make check_floorplan``, which builds every stage up to ``7_place.odb`` and
then holds the placed database to the floorplan and scan targets. All 48
items of that check passed.

The functional constraints as they stand stop the flow at scan stitching
(section 4.1). This run therefore read them through a scratch file that adds
an input delay on each reset port, which is the only difference from the
committed constraints.

2. Synthesis
------------

The flat netlist of the flow is summarized in the following table. Buffers
and tie cells are counted apart from the logic cells.

=====================  ==========
Figure                 Value
=====================  ==========
logic cells            35,452
logic area             546,151 um2
flops                  5,215
ABC buffers            9,434
SRAM macros            7
=====================  ==========

The resampler carries most of the logic (27,959 cells and 391,000 um2 in the
hierarchical count of ``build/scanrx/synth_stat.txt``), followed by facet
timing (5,900) and the line buffer (5,414).

3. Floorplan and placement
--------------------------

The outline is derived from the synthesized cell area and the macro area at
53% utilization. The resulting sizes are listed below.

=========================  =======================
Figure                     Value
=========================  =======================
standard cells             587,733 um2
macros                     993,795 um2
core                       2115.84 x 1409.94 um
die                        2138.88 x 1425.06 um
utilization, floorplan     53.01 %
utilization, placed        56.54 %
west region width          458.88 um
band S and band N height   358.57 um each
=========================  =======================

The cell density of each region after detailed placement stays well below
the 60% limit, as the next table shows.

==========  ========  ==========
Region      Density   Row area
==========  ========  ==========
west        38.8 %    646,993 um2
band S      32.7 %    563,849 um2
band N      38.1 %    673,792 um2
==========  ========  ==========

Scan replacement swapped all 5,215 flops. The chains were stitched after
global placement with 640 or 641 flops on each of chains 0 to 7 (clk_core)
and 89 on chain 8 (clk_apb). repair_design inserted 3,698 buffers and resized
42 cells, and detailed placement moved no cell more than 60.2 um.

A trial global route of the placed design (``make route_probe``, layer
adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) finished in
44 s with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          182833         74801           40.91%             0 /  0 /  0
   Metal3          318909        122014           38.26%             0 /  0 /  0
   Metal4          450223         39956            8.87%             0 /  0 /  0
   Metal5          540478         56432           10.44%             0 /  0 /  0

The stage run times on 8 threads are listed below.

==================  ========
Stage               Time
==================  ========
1_synth             155 s
2_floorplan         4 s
3_scan_replace      1 s
4_pdn               3 s
5_global_place      39 s
6_scan_stitch       5 s
7_place             81 s
==================  ========

4. Problems found
-----------------

4.1 Unconstrained reset synchronizers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the committed functional constraints the scan stitching stage stops on
its unconstrained-endpoint check::

   Warning: There are 2 unconstrained endpoints.
     u_apb_bridge.u_sync_apb_reset.stage[0]$_DFF_PN1_/D
     u_apb_slave.u_sync_core_reset.stage[0]$_DFF_PN1_/D
   Error: scan_stitch.tcl, 171 unconstrained endpoints found

Both flops take the other domain's pin reset on their D input. The reset
ports have a ``set_max_delay`` but no input delay, so no path reaches these
endpoints. An input delay on ``rst_core_n`` and ``rst_apb_n`` removes both,
and the constraints need that change before the flow passes unaided.

4.2 SRAM capacitance limit
^^^^^^^^^^^^^^^^^^^^^^^^^^

The first repair stopped on the SRAM output pins::

   [ERROR RSZ-0169] Max cap for driver u_line_buffer.u_slot2.u_bank_odd.u_macro/A_DOUT[9]
   of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's SRAM views give ``max_capacitance : "6.4e-14"`` under a pF unit.
The flow now reads run-time copies under ``build/scanrx/lib`` with 0.064 pF.
Synthesis still uses the kit's views, and the sign-off configuration must
decide which view it reads.

4.3 Scan enable tree
^^^^^^^^^^^^^^^^^^^^

The functional constraints hold ``scan_en`` at 0 by case analysis, and
repair_design leaves constant nets alone. In the first complete run the port
drove every scan enable pin directly. The placement stage now lifts the case
analysis for repair_design only, with the result shown below. The RTL also
changed between the two runs, so the buffer counts differ for that reason
too.

=======================  ==============  ==============
Figure                   Before          After
=======================  ==============  ==============
slew at the SCE pins     109 ns          within limit
max slew violators       over 5,200      4
buffers inserted         2,734           3,698
=======================  ==============  ==============

The four remaining violators are SRAM input pins, whose limit is 0.60 ns
(worst ``u_correction.u_table.u_macro/A_DIN[51]`` at 1.59 ns).

5. Timing at placement
----------------------

Timing was estimated with ideal clocks and placement parasitics, before any
timing repair. The figures below are therefore only a guide for the clock
tree stage.

=====================  ==========
Figure                 Value
=====================  ==========
setup WNS              -4.874 ns
setup TNS              -469.6 ns
hold WNS               -0.663 ns
=====================  ==========

The worst path runs from ``u_facet_timing.ref_facet[1]`` to
``u_facet_timing.elapsed[12]`` through about 45 cells (12.94 ns arrival
against 8.06 ns required). It is a logic depth in facet timing, not a
placement effect. A trial global route gave -5.517 ns with the same
parasitic estimate.

6. Not run
----------

The following were not run on this placement: clock tree synthesis, timing
repair, routing, the shift-mode constraints, static IR drop and
``signoff run --early``.
