.. ===========================================================================
.. clock_tree.rst
.. Clock tree settings and repair after the tree
.. ===========================================================================

=====================================
Clock tree and repair after the tree
=====================================

1. Runs
=======

The clock tree stage (``flow/scripts/cts.tcl``) was run on the place-2 and
place-3 databases in a scratch build folder. Trial trees were built on the
place-3 database with three settings of the tree builder and timed with
placement parasitics at the slow corner. Every trial used leaf clusters of 8
within 60 um and a root buffer distance of 100 um, with the SRAM clock pins
taken off the net before the tree and hung on it afterwards.

2. Spread of the register clock arrivals
========================================

The tree builder counts the 105 clock gates of the RTL as macro sinks and
builds a separate tree for them. By default it clusters them in groups of 4
with a diameter of 1569 um, which spreads the arrivals of the flops behind
the gates. The arrivals at the 5,151 flops of ``clk_core`` are listed below.

.. table:: Register clock arrivals of clk_core, slow corner

   =======================================  ======  ======  ======  ======  ======
   Tree builder setting                     Min     5%      Mean    95%     Max
   =======================================  ======  ======  ======  ======  ======
   default gate clusters                    2.816   2.863   3.193   3.447   3.498
   gate clusters of 8 within 60 um          3.038   3.071   3.254   3.397   3.528
   no insertion delay (one tree)            2.051   2.221   2.881   3.148   3.306
   =======================================  ======  ======  ======  ======  ======

All figures are in ns. Gate clusters of the leaf size keep 90% of the flops
within 0.33 ns, so the stage uses them (CTS_GATE_CLUSTER_SIZE and
CTS_GATE_CLUSTER_DIAMETER). One tree for all sinks splits the flops into
two groups 0.6 ns apart. The second setting was tried together with
``-balance_levels``, which this OpenROAD reports as obsolete and ignores, so
the option was dropped.

The SRAMs are hung on the register tree by a buffer of their own beside the
nearest leaf buffer of ``clk_core``, driven from that buffer's input. With
the chosen setting their clock arrives at 2.33 to 2.92 ns, before the mean
of the flops, which helps both the read path and the SRAM input hold.

3. Fanout of the tree
=====================

Every trial left one root net over the Liberty fanout limit of 8::

   clkbuf_0_u_feature_out.clk_s16/X          8     16     -8 (VIOLATED)

The stage now splits such a net by position into groups of at most 8, each
behind a buffer of the driver's type, and no clock net is over the limit
after it.

4. Rebuffer chains
==================

On the place-2 database the stage ended at a setup WNS of -0.408 ns,
although setup repair had reached +0.021 ns before hold repair. The worst
path ran through 26 ``rebuffer`` cells (sg13g2_buf_1) in series::

   0.19    5.20 ^ rebuffer9594/X (sg13g2_buf_1)
   ...
   0.10    8.03 ^ rebuffer9568/X (sg13g2_buf_1)
                                 -0.41   slack (VIOLATED)

The stage now removes every rebuffer cell that drives or is driven by
another one and repairs setup a second time. On the place-3 database the
repair went as follows.

.. table:: Repair after the tree, place-3 database

   ==============================  ============  ============  ===========
   Step                            Setup WNS     Setup TNS     Hold WNS
   ==============================  ============  ============  ===========
   after the tree                  -0.712        -38.3         -0.335
   first setup repair              -0.022        -0.1
   114 chained cells removed       -0.878        -44.8
   second setup repair             +0.051        0.0
   hold repair, 738 buffers                                    +0.100
   after legalization              +0.046        0.0           +0.072
   ==============================  ============  ============  ===========

Setup figures are at the slow corner and hold at the worse of both
corners, in ns, with placement parasitics and propagated clocks. Hold was
repaired with ``scan_en`` free, so that the shift-mode arcs of the scan
flops are covered.

5. Not checked here
===================

Clock pin slew at the typical corner and the port register offsets were not
measured on these trial trees. Both are judged on the routed block.
