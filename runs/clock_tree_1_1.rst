.. ===========================================================================
.. clock_tree_1_1.rst
.. Trial clk_core trees for the next release
.. ===========================================================================

===========================================
Trial clk_core trees for the next release
===========================================

1. Aim
======

The clk_core tree of release 1.0.1 (``runs/clock_tree_1_0_1.rst``) has a
mean insertion of 3.39 ns and 0.83 ns of register skew at the slow corner,
2,444 sg13g2_buf_16 cells, 294 dummy loads, and takes 28.4 mW of the 55.3 mW
at the workload. The next release aims at 2.5 ns of insertion at most, 0.35
ns of skew at most, 21.3 mW of clock power at most and +0.100 ns of setup
slack. The trials below were run on the ``tree-1.1`` branch. None of them
has reached detailed routing, and nothing on that branch is part of a
release.

All figures in this record are late arrivals at the slow corner with the
constraints' 5% late derate, as the flow's timer reports them. The sign-off
figures are 0.952 times these. Skew is the latest minus the earliest flop,
and the SRAM clock pins are left out of it.

2. Structure
============

``flow/scripts/clock_tree.tcl`` on the branch builds each tree as a fixed
number of levels, so that every flop of a clock sits the same number of
cells below its port: an H-tree over the registers down to 16 taps, a local
buffer over at most 8 clock gates, the gate (or a buffer standing in for one
ahead of free flops), a gate driver beside it, mid buffers and leaf buffers
of at most 8 pins. Groups are cut by median bisection along their wider
side, and at a gap of over 100 um first, so no leaf or mid net runs round a
macro. A clock gate whose mids spread over more than 400 um gets a copy on
the same enables for each part (19 to 23 copies). Each SRAM is clocked by a
buffer at the level of the gates, three cells ahead of the flops. The
levels are then sized one by one from the leaves up, each buffer stepped
along buf_1 to buf_16 until its delay to the mean of its flops is within 20
ps of its level's median. The scan chains are re-stitched by clock leaf, so
4,222 of 5,253 shift hops join flops of one leaf, against 1,526 before. The
clk_core port moves under the column gap, and the ECO adds no useful-skew
buffers.

A netlist with 19 gate copies and the re-stitched chains passed the
sign-off command's equiv, structure, crossings and rtl checks, run on the
tree-stage database alone.

3. Trials at the tree stage
===========================

The trials below ran on release 1.0's placement, with placement parasitics.

.. table:: Tree trials, slow corner, placement parasitics

   ===========================================  ======  =====  ==================
   Trial                                        Mean    Skew   Tree buffers
   ===========================================  ======  =====  ==================
   tree builder, buf_4 to buf_16, 300 um,       2.812   0.720  1,488 (85 of them
   no dummy loads                                              delay buffers)
   bisection tree, star upper levels            2.436   0.688  1,128
   same, sized level by level                   2.450   0.533  1,128
   H-tree, gate copies, sized, port at          2.767   0.396  1,203
   the south-west corner
   H-tree, gate copies, sized, port under       2.425   0.349  1,202
   the column gap
   ===========================================  ======  =====  ==================

The counts hold both clocks' buffers and no clock gates.

Under placement parasitics the last trial meets the insertion and skew
aims. With default activities at the slow corner, the clock group of that
tree drew 7.6 mW against 25.6 mW for release 1.0's tree-stage database.
That is an estimate, not the workload figure of the power check, and the
sequential group rose from 32.2 to 40.3 mW with the slower edges at the
flops.

4. Flow runs on the branch
==========================

The flow was then run from synthesis on the branch, with the port moved,
through global route. Placement gave -0.085 ns of setup slack (-0.068 ns
for release 1.0.1), and the tree stage after repair -0.135 ns of setup and
+0.095 ns of hold, with 169 hold cells.

.. table:: Tree at the tree stage and at global route

   ================================================  ======  =====  ==========
   Run                                               Mean    Skew   Setup (ns)
   ================================================  ======  =====  ==========
   tree stage, placement parasitics                  2.414   0.352  -0.128
   global route, fitted wire estimates               2.350   0.462  -0.596
   global route, tree sized on the fitted clock      2.304   0.479  -0.640
   wire values
   global route, levels sized again after the        2.339   0.607  -0.793
   repairs and routed again
   ================================================  ======  =====  ==========

On the routed estimates of the last tree-stage database the clock gate
inputs spread over 0.33 ns, against 0.22 ns on its placement estimates,
where H-tree and tap nets run round the macros. Sized
again on those estimates without routing again, the first global-route
database reached 0.348 ns, but routing the resized nets again took the
balance back. Sizing inside the repair block of the global route stopped
the next repair with EST-0104.

5. Open
=======

The skew aim holds only on placement parasitics so far. The next trial
must either route the upper levels before they are sized, or give the
H-tree paths round the macros in the tree itself. The setup misses at
global route are the u_facet_timing paths of release 1.0.1 (elapsed to
inc_next, interval_reg to period_reg, divisor to quotient), and were not
yet worked on.
