.. ===========================================================================
.. facet_timing_equivalence.rst
.. Facet timing against the mended frozen RTL
.. ===========================================================================

===========================================
Facet timing against the mended frozen RTL
===========================================

1. Comparison
=============

The RTL was frozen at commit ``b1fd885``. Three later commits changed
``facet_timing`` for timing only, each to take a carry chain or a
multiplexer off a failing path: the start and timeout tests compare
``elapsed`` with registered limits less one (``43867f5``), the period loop
registers the error in place of the interval (``d685850``), and the phase
register ``phase_s2`` gets an asynchronous reset (``d3bb6e3``). Commit
``1eeae27`` then changed the function on purpose with two mends:

* (a) ``queue_push`` also re-queues a facet whose period changes in the
  cycle in which ``divider_start`` takes that facet from the queue.
* (b) A PERIOD write with any of bits 31:20 set clamps to 0xFFFFF
  (``write_period``).

The reference is therefore the frozen module with these two mends. Both
scripts read ``rtl/facet_timing.sv`` at ``b1fd885``, rename the module
``facet_timing_frozen`` in a copy under the build folder, and apply
``scripts/facet_timing_mends.patch`` to it. The patch holds exactly the
lines that ``1eeae27`` changed in ``rtl/facet_timing.sv``. Every hunk must
apply without fuzz and every added line must then be found in the copy, or
the script fails before any run. The current RTL is that of ``1eeae27``,
since no later commit changes the module. The eleven outputs are compared
in two ways.

* Lockstep simulation (``scripts/facet_timing_lockstep.sh``). The mended
  frozen copy runs beside the current module on the same inputs, and every
  output of both is compared at every falling edge of ``clk_core``.
* Induction proof (``scripts/facet_timing_equivalence.sh``). Yosys pairs the
  registers and wires of the two versions by name, proves a base case from
  reset and proves by induction that the pairs never diverge.

Both scripts ran on commit ``9f4b25f`` of this branch. These runs are named
*lockstep* and *induction* below. Before the mends, at ``2ea6d9f``, both
passed against the unmended frozen copy.

2. Compared outputs and first cycle
===================================

The outputs fall into three groups by their reset, as the following table
shows.

.. table:: Outputs by reset

   ===============================================  ==========  ===========  =============================
   Outputs                                          Frozen      Current      Defined by the inputs from
   ===============================================  ==========  ===========  =============================
   pix_s2, line_facet, reg_hit, reg_rdata,          reset       reset        the reset
   reg_error, missed_count, rejected_count
   xraw_s2, facet_s2, first_s2                      no reset    no reset     the first pixel strobe
   phase_s2                                         no reset    reset to 0   the first pixel strobe after
                                                                             each reset (frozen)
   ===============================================  ==========  ===========  =============================

The registers without reset are loaded by the pixel clock gate, at the same
edge that sets ``pix_s2``. So the first cycle in which both versions are
defined by their inputs alone is the first cycle with ``pix_s2`` = 1 after
the first reset. Every output except ``phase_s2`` is compared from that cycle
to the end of the run, and every output of both versions must then be known
(0 or 1). Before it, differences are counted and reported but do not fail
the run.

A later reset clears the current phase register and leaves the frozen one
at its last value. This is the one difference that the timing commits make
on purpose (``d3bb6e3``). ``phase_s2`` is therefore held out of the
comparison from each reset until the next cycle with ``pix_s2`` = 1, and
compared in every other cycle, which includes every cycle in which the
resampler takes it.

3. Stimulus
===========

Two kinds of stimulus drive the pair.

* Bench runs. The ten runs of the top-level testbench that the design file
  lists (``workload``, ``lines``, ``pixels``, ``values``, ``apb``,
  ``reset_core``, ``reset_apb``, ``reset_both`` with seed 1,
  ``period_race``, ``table_reset``) are built with Verilator as the bench's
  own runs are. The check is bound into the design's ``u_facet_timing``
  instance and takes its inputs and outputs at its ports. Each run starts
  from its own random power-up state (``+verilator+rand+reset+2``, seeds 1
  to 10). Both versions use the behavioural clock gate here, because
  Verilator cannot read the kit cell.
* Random runs. ``tb/facet_timing_lockstep_tb.sv`` drives both versions under
  Icarus, four-state, with the kit's clock gate cell, for 400,000 cycles per
  seed, seeds 1 to 8.

The random ranges follow "Talkeetna-ScanRx block specification", section 2.2
and "Talkeetna-ScanRx interface", section 3. They are listed in the next
table.

.. table:: Random stimulus

   ======================  ================================================================
   Input                   Values
   ======================  ================================================================
   facet spin              1,280 to 4,095 valid samples per facet, one facet redrawn now
                           and then; lines end at the spin within 3 samples
   special lines           random doubled start below half a period; doubled start at the
                           half-period limit less 2 to plus 1; missing start; start at
                           the timeout limit less 1 to plus 1; early, late and
                           320 to 5,000 sample lines
   adc valid               every cycle, or 30% to 99% of cycles, by segment of 20,000
   sos_time_s0             0 to 15 on every cycle; sos_s0 also set on invalid cycles
   loop_shift (G)          0 to 15, by segment
   register port           address each cycle from FACET, LINE_COUNT, PERIOD[f],
                           INCREMENT[f], the 0x020 to 0x05F range and any address;
                           reg_valid once in 20 to 400 cycles, or in 5,000, by segment;
                           an access in the cycle of one start of scan in eight
   PERIOD data             [19:0] within 0x50000 to 0xFFFFF, or below 0x50000 in one
                           write of four; [31:20] zero in three writes of four, random
                           in the fourth
   FACET data              any 32-bit value
   rst_n                   low for 19 to 40 cycles at power-up and about once in
                           80,000 cycles
   status_clear            about once in 40,000 cycles
   scan_en                 0
   ======================  ================================================================

Until ``9f4b25f`` bits 31:20 of every PERIOD write were random. After mend
(b) almost every write then clamped to 0xFFFFF, so the random seeds wrote
no varied period, and none of them showed mend (a) (section 6). The two
edge cases read the frozen copy's ``elapsed``, ``ref_whole`` and
``timeout_limit``, because the stimulus's own sample count drifts from the
design's after a rejected or missed start.

4. Lockstep results
===================

Every run of lockstep passed, with no mismatch. The script's lines for run
period_race and its verdict read as follows.

::

   facet_timing_lockstep: frozen copy of b1fd885 mended by facet_timing_mends.patch, 7 lines added
   bench +test=period_race: lockstep: run bench period_race, 31274 cycles, 2 resets, 18013 pixels
   bench +test=period_race: lockstep: run bench period_race, outputs but phase_s2 compared in 30667
       cycles from cycle 608, before it 607 cycles differed (first at cycle 1: xraw_s2 first_s2)
   facet_timing_lockstep: PASS, 10 bench runs and 8 random seeds of 400000 cycles

The figures of run lockstep are given in the following table. Resets
include the one at power-up.

.. table:: Lockstep runs on 9f4b25f

   ==================  =========  ======  =======  ===========  ===========  ==========
   Run                 Cycles     Resets  Pixels   Compared     phase_s2     Mismatches
                                                   from cycle   held out
   ==================  =========  ======  =======  ===========  ===========  ==========
   bench workload      34,819     1       11,264   11,732       11,731       0
   bench lines         110,292    3       23,430   12,044       55,812       0
   bench pixels        196,282    6       71,552   11,994       59,795       0
   bench values        25,253     1       8,192    11,895       11,894       0
   bench apb           106,118    6       25,600   12,346       46,276       0
   bench reset_core    71,896     65      16,452   12,044       30,369       0
   bench reset_apb     46,058     1       11,142   12,044       12,043       0
   bench reset_both    139,712    55      26,332   697          69,484       0
   bench period_race   31,274     2       18,013   608          607          0
   bench table_reset   30,463     9       800      12,241       28,867       0
   random seed 1       400,000    7       85,085   1,852        22,045       0
   random seed 2       400,000    7       99,113   1,396        6,332        0
   random seed 3       400,000    5       93,307   3,243        8,711        0
   random seed 4       400,000    6       110,691  2,274        12,442       0
   random seed 5       400,000    10      105,597  2,815        21,150       0
   random seed 6       400,000    3       98,238   4,796        11,019       0
   random seed 7       400,000    8       113,319  3,111        16,783       0
   random seed 8       400,000    5       78,255   4,036        11,291       0
   ==================  =========  ======  =======  ===========  ===========  ==========

In all, 792,167 bench cycles and 3,200,000 random cycles were compared, and
every bench run also gave BENCH PASS. The random seeds sent 97 to 142
starts of scan each, with 3 to 22 doubled starts (2 to 17 at the
half-period limit), 3 to 6 starts at the timeout limit, 1 to 9 missing
starts, 194 to 623 PERIOD writes (49 to 184 of them above the range), 134
to 385 FACET writes and 3 to 12 writes in the cycle of a start of scan.

Before the first compared cycle, the bench runs differ in ``xraw_s2``,
``facet_s2`` and ``first_s2``, and in the outputs with reset before the first
reset, because the two versions power up in different random states. The
random runs, which power up unknown in both, show no difference there.
While ``phase_s2`` is held out, it differs in almost every cycle, and it
never differs in a compared cycle.

5. Induction proof
==================

The script prepares both versions alike. Each clock gate is replaced by a
behavioural latch gate (``tb/clock_gate_model.sv``), and ``formalff
-declockgate`` turns every gated register into a register on ``clk`` with
an enable. ``async2sync`` makes the asynchronous resets act within the
cycle. A check on the result finds 61 register cells in the frozen version
and 63 in the current one, all on ``clk``. ``equiv_make`` pairs signals of the
same name, which pairs every output, 177 signals and 1,528 bits in all. The
frozen ``interval_reg`` has no partner, but the frozen wire ``period_error``
(the interval less ``update_base``) pairs with the current register of that
name, which closes the induction over the period loop. ``scan_en`` is a
free input throughout. Run induction printed these lines.

::

   facet_timing_equivalence: frozen copy of b1fd885 mended by facet_timing_mends.patch, 7 lines added
   facet_timing_equivalence: base case proved, 177 paired signals equal in the reset cycle and the next
   facet_timing_equivalence: free_reset induction proved, 1522 $equiv cells, 1522 are proven and 0 are unproven
   facet_timing_equivalence: single_reset induction proved, 1528 $equiv cells, 1528 are proven and 0 are unproven
   facet_timing_equivalence: phase_s2 after a second reset differs, as expected; trace in .../phase_trace.log
   facet_timing_equivalence: PASS, equivalent at every output in every cycle after a single reset; every
       output but phase_s2 under any reset sequence

The steps are listed in the next table.

.. table:: Induction steps of run induction

   ============  ====================================  =========  ===========================
   Step          Assumptions                           Bound      Result
   ============  ====================================  =========  ===========================
   base          every register of both versions at    2 cycles   proved, 177 of 177 paired
                 zero, rst_n low in cycle 1 and high              signals equal
                 in cycle 2
   free_reset    rst_n free in every cycle,            1 cycle    proved, 1,522 of 1,522 bit
                 phase_s2 unpaired                                pairs
   single_reset  rst_n held high                       1 cycle    proved, 1,528 of 1,528 bit
                                                                  pairs
   phase_trace   zero start, rst_n low in cycle 1,     8 cycles   counterexample, as expected
                 free after it, scan_en at 0
   ============  ====================================  =========  ===========================

The base case was also solved without its assertions, to show that its
assumptions admit a trace. The zero start sets the frozen ``phase_s2`` to the
current register's reset value. Together, base and single_reset prove that
every output is equal in every cycle after a single reset from that state.
Base and free_reset prove that every output except ``phase_s2`` is equal in
every cycle under any sequence of resets. In the phase_trace counterexample
both versions show ``pix_s2`` = 1 and ``phase_s2`` = 31 in cycle 5, and a
reset in cycle 7 sets the current ``phase_s2`` to 0 while the frozen one
stays at 31. The whole script took about 75 s.

6. Before and after
===================

Each script was also run with the frozen copy unmended, or mended by one
hunk of the patch only, which was passed in ``LOCKSTEP_MENDS`` or
``EQUIVALENCE_MENDS``. The unmended runs used the scripts and testbench of
``2b00edb``. The lockstep runs with random PERIOD bits 31:20 and the
single-mend induction runs were made on ``09c2070``, the others on
``9f4b25f``. The RTL is that of ``1eeae27`` in every run. The results are
given in the following table.

.. table:: Runs by reference

   ===============  =========  ===================================  ============  ===============
   Reference        Random     Bench runs failed                    Random seeds  Verdict
                    PERIOD                                          failed
                    [31:20]
   ===============  =========  ===================================  ============  ===============
   unmended         random     apb, reset_both, period_race         1 to 8        FAIL, 11 of 18
   mend (a) only    random     apb, reset_both                      1 to 8        FAIL, 10 of 18
   mend (b) only    random     period_race                          none          FAIL, 1 of 18
   both mends       random     none                                 none          PASS
   mend (a) only    mostly 0   apb, reset_both                      1 to 8        FAIL, 10 of 18
   mend (b) only    mostly 0   period_race                          1             FAIL, 2 of 18
   both mends       mostly 0   none                                 none          PASS (lockstep)
   ===============  =========  ===================================  ============  ===============

Every mismatch printed in the failing runs is in ``reg_rdata``. Without mend
(b), run apb reads PERIOD as 0x50000 where the current module reads
0xFFFFF (636 mismatches), and run reset_both reads INCREMENT as 0x333333
against 0x100001 (44,939 mismatches). These are the quotients of the two
clamped periods. Without mend (a), run period_race reads INCREMENT as
0x2F5A44 against 0x271228 (2,764 mismatches), and with the new PERIOD data
random seed 1 reads 0x100001 against 0x186007 from cycle 273,505 (70
mismatches). So every difference of the unmended comparison belongs to one
of the two mends, each mend is needed for a pass, and none is left when both
are applied.

The induction behaves alike, as the next table shows.

.. table:: Induction by reference

   ===============  ================================================================
   Reference        Result
   ===============  ================================================================
   unmended         FAIL, base case: SAT proof finished - model found
   mend (a) only    FAIL, base case: SAT proof finished - model found
   mend (b) only    base case proved; FAIL, free_reset induction not proved, 1521 are
                    proven and 1 are unproven, unproven: queue_push
   both mends       PASS (induction)
   ===============  ================================================================

A failed induction step alone is no proof of a difference, since it can
start from a state that cannot be reached. Here run period_race shows that
the difference in ``queue_push`` is real.

7. Check of the mends patch
===========================

A copy of the patch whose first hunk expects ``reg_wdata[18:0]`` stopped
the lockstep script with "does not apply to the frozen copy" (1 out of 2
hunks FAILED), and a patch file without a hunk stopped the induction script
the same way. Each exited with 1 before any simulation or proof.

8. Not checked
==============

* No random seed reached mend (a) with the old PERIOD data, and only seed 1
  does with the new. Mend (a) rests mainly on run period_race and on the
  induction.
* ``scan_en`` is 0 in every simulation. The proof leaves it free, but on the
  behavioural gate, not the kit cell.
* The proof rests on the behavioural clock gate and on ``async2sync``, and
  the bench runs on the behavioural gate. Only the random runs use the kit
  cell.
* The proof's base case starts from all registers at zero. Other power-up
  states were simulated only: ten random states in the bench runs, and the
  unknown state in the random runs.
* The comparison is of facet timing RTL only. The third mend of ``1eeae27``
  (the facet table's write pin in ``correction``) is outside this module
  and is not covered here, and no netlist was compared.
