.. ===========================================================================
.. reference_power_up_tests.rst
.. Case reference and run power_up against two one-line faults
.. ===========================================================================

===========================================================
Case reference and run power_up against two one-line faults
===========================================================

1. Faults
=========

Commit ``f9842f1`` adds case reference to run lines and the new run
power_up, and changes no RTL ("Talkeetna-ScanRx testbench", section 3). Each
was run against a scratch copy of the RTL of ``f9842f1`` with one line
changed, as given in the following table. Neither copy is committed.

.. table:: Faults

   =======  ==============================  ======================================  ==========================
   Run      Line                            Change                                  Seen at
   =======  ==============================  ======================================  ==========================
   w-m1     ``rtl/facet_timing.sv``, 154    ``end else if (accept) begin`` to       ``adc_facet``, pixels,
                                            ``end else if (!(accept)) begin``       APB reads
   w-m2     ``rtl/apb_bridge.sv``, 189      ``overflow_sticky <= 1'b0;`` to ``;``   ``apb_prdata`` of STATUS
   =======  ==============================  ======================================  ==========================

2. Results
==========

Each run is ``signoff run signoff/scanrx.toml --only design,bench -j 3`` from
the root of its scratch copy (sign-off command 1.6d). Runs w-m1old and
w-m2old put the bench, cases, ``design.json`` and ``signoff/scanrx.toml`` of
``e4d0e07`` over the same changed RTL.

.. table:: Bench check on the faults

   ========  ======================  ==========================================================
   Run       Bench check             Failing run and first failure
   ========  ======================  ==========================================================
   w-m1      fail, 15 of 16 items    test=lines: ``adc_facet is 1 at core cycle 126088,
                                     expected 2 (case reference)``
   w-m2      fail, 15 of 16 items    test=power_up,verilator+rand+reset+1: ``bench script
                                     access 0 (stim cycle 0): APB read of 0x010 expected
                                     0x00000001 seen 0x00000003``
   w-m1old   pass, 15 of 15 items    none
   w-m2old   pass, 15 of 15 items    none
   ========  ======================  ==========================================================

In run w-m2 the run also failed at three later STATUS reads (0x2 for 0),
and ended with ``BENCH FAIL: 4 failed checks in run power_up``. In run w-m1
the run stopped at its tenth failure. The same bench binary run with
``+max_fail=1000000`` printed 33,425 failures, all in case reference:
18,583 on ``adc_facet``, 7,412 on pixel latency and the rest on pixel
fields.

On the unmodified tree, run fn-32 (``signoff run signoff/scanrx.toml --only
lock,design,bench,coverage,mutants -j 12``) gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 36 s
           note: lines: 99.4% by the design's own bench alone, which is what binds at a release
           note: branches: 99.1% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 108 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 109 (control): rtl/correction.sv:157: u_correction.pix_s7 stuck at 1 in 'pix_s7 | read_pending', in the logic of u_correction.u_gate_s8.enable

The same coverage and mutant checks on a clean copy of ``e4d0e07`` (run
w-old) gave 98.6% of lines and 97.3% of branches, and the same mutant
verdicts except that mutant 7 is now first caught in run values of the
second bench instead of run table_reset.

3. Checks seen to fail
======================

- Run power_up without ``+verilator+rand+reset+1``: ``BENCH FAIL: at 20.0
  ns, run power_up needs +verilator+rand+reset+1, so that it starts from
  all ones``.
- ``model/gen_cases.py`` with the decision margin of case reference raised
  from 64 to 400 samples: ``gen_cases: reference: early start: 934.9
  samples against 719.2 and 1165.6``.

4. Open
=======

No input at the ports can set STATUS bit 1, so its setting and its
clearing by a STATUS write are not exercised at the ports; run power_up
sees only its clearing by the core reset. Run power_up covers one
power-up state, all ones.
