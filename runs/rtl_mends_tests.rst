.. ===========================================================================
.. rtl_mends_tests.rst
.. Tests of the three RTL mends, before and after
.. ===========================================================================

=============================
Tests of the three RTL mends
=============================

1. Faults and tests
===================

Commit ``1eeae27`` mends three faults of the RTL of ``59234ca``. In facet
timing, a change of P[f] in the cycle in which the divider takes f from its
queue was not queued, because ``queued[f]`` clears only at the end of that
cycle, while the divisor had been loaded before the change. INCREMENT[f]
then kept the replaced period's value (block specification, section 2.2).
The queue now pushes f again in that cycle. A PERIOD write clamped
``reg_wdata[19:0]`` only, so 0x00100000 landed at 0x50000, and the clamp now
takes the whole 32-bit value (interface, section 3). The facet table's write
pin was ``~pix_s6 & tbl_write``, 1 in every idle cycle after an APB write,
so a core reset during a pixel's table read could raise it inside the
macro's setup window (block specification, section 5.2). It is now
``table_access & tbl_write``.

Each mend has a test in the testbench, as given in the following table.
"Talkeetna-ScanRx testbench", sections 3 and 6, describes them.

.. table:: Tests of the mends

   =====  ============================================  ===========================================
   Fault  Test                                          Commit
   =====  ============================================  ===========================================
   1      run period_race, and the divider start        ``dc10b5e``, ``c4637ea`` (second bench)
          monitor of the second bench
   2      run apb, PERIOD writes with each of bits      ``cf38fc5``
          31:20 set; case apb_regs, three such writes
   3      pin check of the second bench at the table    ``c4637ea``; ``eebd6d7``
          wrapper; run table_reset
   =====  ============================================  ===========================================

The bench check of the sign-off command allows no reference inside the
design, so the two bound checks run in a second bench, which only the
coverage and mutants checks run. The mutants check builds that bench on a
flattened netlist, in which a bind into a module places nothing, so of the
two only coverage runs the bound checks. Commit ``74ec416`` first corrects
``now_ps()``, which gave whole nanoseconds under Verilator 5.046, because
run period_race places its write and its start of scan to the picosecond.

2. Runs
=======

Every sign-off run used three jobs. The RTL of ``59234ca`` was run in a
scratch checkout of that commit, with ``tb/``, ``design.json``,
``tests/cases`` and ``signoff/`` copied in from ``c4637ea`` and nothing else
changed. The runs are listed in the following table.

.. table:: Runs

   ============================  =========  ===================================  =========================
   Run                           RTL        Command                              Verdict
   ============================  =========  ===================================  =========================
   tests26-old                   59234ca    ``--only lock,design,bench``         FAIL (bench 12 of 14)
   tests26-old-coverage          59234ca    ``--only coverage``                  FAIL (runs do not pass)
   tests26-new                   1eeae27    ``--only lock,design,bench``         PARTIAL, all passed
   tests26-function              1eeae27    ``--only lock,design,bench,``        PARTIAL, all passed
                                            ``coverage,mutants``
   ============================  =========  ===================================  =========================

Run tests26-new was made on the tree of ``c4637ea`` and tests26-function
on that commit. A direct Verilator build of the same bench was also run on
a scratch copy of the old RTL in which the table is enabled during core
reset (``table_enable = pix_s6 | table_access | ~rst_n``), the bad input for
run table_reset.

3. Results
==========

The outcome of each test on either RTL is given in the following table.

.. table:: Outcomes before and after the mends

   ============================  ===========================================  ==============
   Test                          ``59234ca``                                  ``1eeae27``
   ============================  ===========================================  ==============
   run period_race               FAIL at shift 2 of both passes               PASS
   run apb                       FAIL, first at PERIOD[5] 0x00050000          PASS
   run table_reset               PASS                                         PASS
   other eight runs              PASS                                         PASS
   second bench, pin check       FAIL in all ten runs                         PASS
   second bench, divider start   2 hits in run period_race                    2 hits
   ============================  ===========================================  ==============

Run tests26-old reports::

   FAIL  bench        12 of 14 items passed, 23 s
           fail run/test=apb: BENCH FAIL: at 289193.3 ns, bench script access 72 (stim
           cycle 0): APB read of 0x034 expected 0x000fffff seen 0x00050000
           fail run/test=period_race: BENCH FAIL: at 66453.3 ns, period race line 4,
           shift 2: INCREMENT[4] reads 0x002f5a44, expected 0x00271228 = floor(2^40 /
           0x00068d5c)

The log of run period_race there shows both passes at the same place::

   BENCH FAIL: at 198973.3 ns, period race line 15, shift 2: INCREMENT[7] reads
   0x002f5183, expected 0x0022ac60 = floor(2^40 / 0x00076219)
   period race pass 0: write with the start at shift 4, at the divider start at shift 2
   period race pass 1: write with the start at shift 4, at the divider start at shift 2

In run tests26-old-coverage the second bench fails every run on the pin
check, for example in run table_reset, whose own checks pass there::

   BENCH PASS
   BENCH FAIL: scanrx_tb.dut.u_correction.u_table_pin_check: write 1 while enable 0
   at 25542 of 60921 clock edges

and its monitor sees the two planned writes of run period_race::

   divider race: at 65413.5 ns a PERIOD[4] write meets the divider start of its facet
   divider race: at 197968.8 ns a PERIOD[7] write meets the divider start of its facet

Run table_reset fails on the bad input at word 1, the word that the
THRESHOLD address selects::

   BENCH FAIL: at 163073.3 ns, APB read of 0x808: apb_prdata expected 0x1f3f1301
   seen 0xff4073ff

On ``1eeae27``, runs tests26-new and tests26-function pass every item of
lock, design and bench, and in tests26-function the monitor reports the same
two writes at the same times with both passes at shift 4.

4. Coverage and mutants
=======================

Run tests26-function gives the figures in the following table.

.. table:: Coverage and mutants of tests26-function

   =======================  ========  ======================  ========
   Figure                   Bar       Result                  Seconds
   =======================  ========  ======================  ========
   lines covered            90%       98.6% (613 of 622)      125
   branches covered         90%       97.3% (220 of 226)
   mutants caught, all      26 of 30  29 of 30                318
   mutants caught, control  14 of 20  19 of 20
   =======================  ========  ======================  ========

Two mutants survive. Mutant 7 holds ``u_correction.start`` at 0 in the
table-request hold (``taken | start``), and mutant 108 holds ``pix_s7`` at 1
in the enable of clock gate ``u_gate_s8``. Both are the survivors that the
testbench document describes in its limits, and neither touches a mended
line. Mutant 14 was set aside by rule and redrawn, and mutant 8 was
proved equivalent. The design's own bench alone gives the same coverage and
mutant figures, so the second bench adds no catch in this draw. Run
period_race caught five mutants (a queue entry, ``queued``,
``update_apply`` and ``inc_hit`` in facet timing, and ``adc_valid_s0``).

5. Not checked
==============

- The setup-window fault itself is not simulated, since the simulation
  has no delays. Run table_reset passes on the old RTL, and only the pin
  check of the second bench fails there.
- The bench check does not run the second bench, so CI sees the pin check
  and the divider-start monitor only through coverage.
- Run period_race places the divider start by the RTL's outcome of a write
  against the loop update, which the interface does not state. The monitor
  confirms the hit from inside.
- ``scripts/facet_timing_lockstep.sh`` compares facet timing with its frozen
  copy of ``b1fd885`` on the bench runs, which now include period_race and
  the above-range PERIOD writes of run apb. Its result is given in the next
  section. Its frozen copy was not changed.
- Gate-level simulation, layout and sign-off beyond the function group
  were not run.

6. Lockstep check
=================

``scripts/facet_timing_lockstep.sh`` was run once on ``68a3db3`` with one
random seed of 20,000 cycles (``LOCKSTEP_SEEDS=1 LOCKSTEP_CYCLES=20000
LOCKSTEP_JOBS=3``). It ends::

   facet_timing_lockstep: bench +test=apb failed, run bench apb, 636 mismatches
   facet_timing_lockstep: bench +test=reset_both +seed=1 failed, run bench reset_both,
   44939 mismatches
   facet_timing_lockstep: bench +test=period_race failed, run bench period_race,
   2764 mismatches
   facet_timing_lockstep: random +seed=1 failed, run random seed 1, 229 mismatches
   facet_timing_lockstep: FAIL, 4 of 11 runs failed

The script prints the first ten mismatches of each run, and all of them are
in ``reg_rdata``. In run apb the frozen copy reads PERIOD[5] as 0x50000
where the current one reads 0xFFFFF, after the write of bit 21 alone, and
in run period_race INCREMENT[4] differs after the planned write at shift 2.
Runs reset_both and the random seed write random 32-bit data to PERIOD. The
same command on a scratch checkout of ``1eeae27``, without these tests,
failed those two runs with the same mismatch counts (2 of 9 runs failed).
The script compares with the RTL before the mends, so it cannot pass again
until its frozen commit follows them.
