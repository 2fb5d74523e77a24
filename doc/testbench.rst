.. ===========================================================================
.. testbench.rst
.. Top-level testbench runs and what they check
.. ===========================================================================

==========================
Talkeetna-ScanRx testbench
==========================

1. Design
=========

The testbench ``scanrx_tb`` (``tb/scanrx_tb.sv``) instantiates ``scanrx``
once as ``dut`` and checks it at its ports only. It is written from
"Talkeetna-ScanRx block specification" and "Talkeetna-ScanRx interface".
Verilator builds it with ``--binary --timing``, and each run is selected by
plusargs. Every run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the
number of failed checks. Each failed check prints one ``BENCH FAIL`` line
with the time, the case, the pixel or access, and the expected and seen
values, and a run stops after ten of them (``+max_fail=N`` changes this).
A second bench adds five checks and a reset skew model inside the design
(section 6).

The clocks are generated in whole picoseconds. clk_core takes its period
from ``+period_ns`` (8.695 ns by default) and clk_apb runs at 20 ns with an
unrelated phase. The ADC inputs and the APB inputs change on the falling
edge of their clock, and the outputs are sampled there, so that no check
depends on the order of events at a rising edge. A watchdog ends a run that
stops making progress.

2. Cases
========

Stimulus and expected results come from the reference model, which
``model/gen_cases.py`` writes into ``tests/cases``. Each case has four files
of hex text, one value per line, read with ``$readmemh``. Their formats are
given in the following table.

.. table:: Case files

   ===============  =====  ==========================================================
   File             Bits   Fields
   ===============  =====  ==========================================================
   <case>.stim.hex  54     53 adc_valid, 52 adc_sos, 51:48 adc_sos_time, 47:36 adc_fl2,
                           35:24 adc_fl1, 23:12 adc_halo, 11:0 adc_fsc, one line per
                           clk_core cycle
   <case>.apb.hex   80     79:56 stim cycle at which the access starts (0 before
                           traffic), 55:52 op, 51:40 byte address, 31:0 write data or
                           expected read data
   <case>.exp.hex   88     87:64 stim cycle of the pixel's strobe sample, 63:0 feat_data
   <case>.len.hex   32     lines of the stim, exp and apb files
   ===============  =====  ==========================================================

The op codes of an access are 1 (write), 2 (read and compare), 3 (read that
must end with ``apb_pslverr``) and 4 (write that must end with
``apb_pslverr``).

A case is played as follows:

1. Both resets are pulsed together for 160 ns.
2. The accesses with start cycle 0 are done in order.
3. STATUS is polled until bit 0 (clear sweep busy) reads 0. A read that
   completes within 512 clk_core cycles of the release must show the sweep
   busy, and one that starts more than 520 cycles after it must show it done.
4. The stim lines are presented one per clk_core cycle. The other accesses
   start in a parallel process at their stim cycle, in order.
5. After 64 further cycles every expected pixel must have arrived, and
   STATUS bits 0 and 1 (busy and queue overflow) must read 0.

Every ``feat_valid`` pixel is compared in order with the next expected one,
over all 64 bits, and a mismatch names each field that differs. Its latency,
from the cycle in which its strobe sample is on the ``adc_*`` pins to the
cycle in which ``feat_valid`` shows it, must be exactly 17 cycles (block
specification, section 3.1). A pixel outside a case, or after the last
expected one, fails the run.

3. Runs
=======

The runs, their content and the rules and review findings that they close
are listed in the following table. Finding ids refer to "Design review
findings".

.. table:: Runs

   ===================  =====================================================  ===========================
   Run                  Content                                                Rules and findings
   ===================  =====================================================  ===========================
   +test=workload       case workload, the sustained traffic that gives the    spec 3.1, 3.3
                        throughput and latency figures and the activity for
                        power
   +test=lines          cases lines, phase, unlocked and reference (see        DR-1, DR-2, spec 2.2, 2.3;
                        below)                                                 interface 3
   +test=pixels         cases revisit, bins, window, tags and queues           DR-3, DR-4, R2-2, R2-3,
                        (queues: see below)                                    R2-6, spec 2.5, 2.6, 4.2
   +test=values         case values                                            DR-5, spec 2.4, 2.8
   +test=apb            register reset values, fields, clamps and error        interface 2, 3, 4;
                        responses, table staging, the bench-built case of      spec 2.2, 2.7, 4.2, 4.3;
                        section 4, cases table_live and apb_regs               R2-4
   +test=reset_core     rst_core_n in mid-traffic and at every cycle of an     DR-6, R2-1, interface 4, 5;
                        access (section 5)                                     spec 4.4, 5.2
   +test=reset_apb      rst_apb_n in mid-traffic and at every cycle of an      DR-6, R2-1, interface 4, 5;
                        access (section 5)                                     spec 5.2
   +test=reset_both     both resets from a random state, together and          interface 4, 5; spec 5.2
                        overlapping in each order, each followed by case
                        window (``+seed=N``), then releases of rst_core_n
                        0 to 100 ns after rst_apb_n (section 5)
   +test=period_race    PERIOD writes placed against the loop update and the   spec 2.2; interface 3
                        divider start of their facet (see below)
   +test=table_reset    rst_core_n during pixel table reads after a register   spec 5.2; interface 3, 4
                        write, then every table word read back (see below)
   +test=table_skew     rst_core_n in each core cycle around a TABLE_HI        spec 5.2; interface 4
                        write in mid-line, with the reset skew model of
                        section 6 in the second bench, then every table
                        word read back (see below)
   +test=power_up       with ``+verilator+rand+reset+1``, every flop, latch    interface 3, 5; spec 5.2
                        and memory of the design starting at 1: register
                        reset values after one reset pulse, STATUS 0 after
                        the clear sweep, then case phase with no further
                        reset (see below)
   ===================  =====================================================  ===========================

Case queues fills the bank queues of block specification section 4.2 with
two words. PERIOD is at its minimum of 1280 samples, so pixels come in runs
of four cycles, and the table offset rises by one at every bin, so the last
pixel of a bin and the first of the next fall in the same bank. The start
time of each bright line puts every such pair at the head of a run of four,
so the first word still waits in its queue when the second enters. Bins 8,
16 and 24 start again at x_c 0, which gives the even queue 17 words of the
bin and the odd queue 15, so the waiting word stands in each of the four
entries of both queues in turn. Lines 0, 4 and 8, one in each slot, are above
the threshold over their whole length, so that every word has its own run,
and the three dark lines after each take those runs from its slot as their
width. A queued word that is lost or overwritten before it reaches its bank
therefore shows as a wrong width.

Case unlocked runs 16,624 valid samples, with short gaps, between the end of
the clear sweep and its first start of scan. That is past the timeout limit
of the reset period and past the saturation of the elapsed count (block
specification, section 2.2). FACET is written with 6 before traffic.
STATUS, LINE_COUNT and FACET are read three times in that stretch and must
show no missed start, no line, locked at 0 and facet_next at 6. The three
lines that follow must take facets 6, 7 and 0. A missed start taken before
the first line would advance facet_next and the missed count, so it would
show in these reads, in ``adc_facet``, and in the facet field and table
word of every pixel.

Case reference gives the even facets periods of 1,430 to 1,470 samples and
the odd facets 2,330 to 2,370, so that the half period and the timeout
limit of the facet whose period predicts the next start (``ref_facet``,
block specification section 2.2) lie far from those of the facet after
it. Four decisions each fall one way by the reference facet's limit and
the other way by the next facet's, at least 64 samples from both, which
the generator requires of the drawn periods. The start of facet 3 comes 0.65
of the period of facet 2 after its start and is taken. Facet 3 has a
doubled start 0.4 of its period after its own, which is rejected. The
start of facet 5 is missing and the next comes 2,800 samples after that of
facet 4, past facet 4's timeout limit, so the timeout skips facet 5 and the
start is taken for facet 6. The start of facet 0 is missing and the next
comes 3,000 samples after that of facet 7, short of facet 7's timeout
limit, so no timeout is taken and the start is taken for facet 0. STATUS,
FACET and the line facets then show one missed and one rejected start and
the facet order 0, 1, 2, 3, 4, 6, 7, 0, 1, 2, 3. Each of the four
outcomes, taken alone, would differ with the next facet's limits in place
of the reference facet's. On a scratch copy of the RTL in which the limit
registers take the period of facet_next in every cycle without a start and
keep the old reference facet's at a start (line 154 of ``facet_timing.sv``
with its condition inverted), run lines fails in case reference, first at
``adc_facet`` after the early start, and every other run passes (scratch
run w-m1).

Run power_up is given ``+verilator+rand+reset+1``, a run-time option of the
simulator that starts every variable of the design and of the testbench
that has no initial value at all ones, as flops without a reset may be at
power-up. It fails at once without that option. One pulse on both resets
must then give every register its reset value (STATUS 0x1 while the clear
sweep runs and 0 after it), and case phase plays after that pulse with no
further reset. A flop that the reset should clear but does not, and whose
1 reaches a compared port, shows here; STATUS bit 1, the sticky overflow
bit, is one that no input at the ports can set (section 8). On a scratch copy of
the RTL whose core reset leaves that bit alone (line 189 of
``apb_bridge.sv`` emptied), run power_up fails at its first STATUS read,
0x3 for 0x1, and at three later STATUS reads, and every other run passes
(scratch run w-m2). The run covers one power-up state; the
gate-level check of the sign-off command runs every run from three random
states and from all ones on the netlists.

A PERIOD write is clamped as a whole 32-bit value. Run apb writes each of
bits 31:20 alone, over bits 19:0 of 0, 0xABCDE and 0xFFFFF, and each must
read back as 0x000FFFFF, with every INCREMENT then at floor(2^40 /
0xFFFFF) = 0x00100001. Case apb_regs writes 0x00100000, 0x80000000 and
0x001ABCDE before its traffic, so the model's clamp is compared with the
RTL's there.

Run period_race checks that INCREMENT[f] follows a PERIOD[f] write that
lands in the cycle in which the divider takes f from its queue. The loop
shift G is 0, so the loop update at a start of scan sets P[f] to the
measured interval. Lines of about 1,410 constant samples, valid in every
cycle, take the eight facets in turn, and their pixels are not compared.
Near the end of each line the testbench fixes the clk_apb setup edge of a
PERIOD write to the line's facet, at least 0.5 ns from every clk_core edge,
and then places the start of scan that ends the line a number of clk_core
edges (the shift, -2 to 8) after the first clk_core edge that follows the
setup edge. Each shift is tried once in each of two passes. INCREMENT[f] is
read 64 clk_core cycles after the write has completed, then PERIOD[f], and
INCREMENT[f] must equal floor(2^40 / PERIOD[f]).

PERIOD[f] then reads either the written value or the measured interval,
whichever came last. The RTL lets a write that lands in the cycle of the
start or in the cycle after it cancel the loop update, and its divider
takes f from the queue two cycles after the start. The largest shift at
which the written value stands is therefore the one at which the write
lands with the start, and two shifts lower the write lands as the divider
takes f. A pass fails if the written value stands at a shift above one at
which it did not, or if its shifts do not reach two below that boundary.
In runs tests26-new and tests26-function both passes put the boundary at
shift 4, so the divider start is met at shift 2.

Run table_reset loads all 256 table words and then asserts rst_core_n eight
times in mid-line, each time just after a THRESHOLD write, so that the last
access before the reset is a write. The resets fall 0.6 or 1.0 ns before one
of four successive clk_core edges about 200 samples after a start of scan,
where pixels read the table in every other cycle, and each lasts at least
160 ns. The clear sweep is waited for after each one, and at the end every
word must read back as written (block specification, section 5.2).

Run table_skew also loads all 256 table words, and then makes 42 trials in
mid-line. Each trial starts a line, writes TABLE_LO of word 200 + trial
180 to 186 clk_core cycles after the start of scan, where pixels read the
table in every other cycle, and then starts the TABLE_HI write of that word
with the inverted word. rst_core_n falls 150 ps before the clk_core edge
that lies 5, 6, 7, 8, 9, 10 or 18 edges after the setup edge of the
TABLE_HI write, moved by whole clk_core cycles off the clk_apb edges, and
lasts at least 160 ns. Offsets 5 to 10 put the reset into the core cycles
in which the request reaches the table, and offset 18 lets the write end
normally. Each of the six passes over the seven offsets starts the write
one cycle later in the line. At the end a TABLE_HI write that ended
normally must read back as the new word, one that the reset cut off as
either the old or the new word, and every other word as first written. The
run fails unless some writes ended normally and some were cut off. The
reset skew model and the pin rule of section 6 are what this run is for;
the design's own bench runs it without them.

Every run also applies the following checks at every cycle, from the first
reset on.

.. table:: Checks in every cycle

   ======================================================  ==========================
   Check                                                   Source
   ======================================================  ==========================
   ``apb_pready`` is 1 only in an access phase and never   interface 2
   for two cycles in a row
   ``apb_prdata`` is 0 while ``apb_pready`` is 0           interface 2
   every access gets ``apb_pready`` within 64 clk_apb      interface 2
   cycles
   ``apb_pready`` is 0 while ``rst_apb_n`` is low          spec 5.2, interface 4
   ``feat_valid``, ``feat_data`` and ``adc_facet`` are 0   interface 1, spec 5.2
   while ``rst_core_n`` is low
   ``feat_data`` holds while ``feat_valid`` is 0           interface 1
   ``adc_facet`` shows the facet of the newest line start  spec 2.2
   of the case, except in the 5 cycles after a start
   ======================================================  ==========================

4. Bench-built case
===================

Run apb also plays a case that the testbench builds itself, so that the
facet-timing, correction, halo-width and line-buffer rules are checked
without the reference model. Every sample is the same (forward scatter
0x9A5, halo 0x801, F1 1000, F2 3000), and 32 samples precede the first
line. Each filter phase sums to 1024, so the filtered value equals
the sample and every field follows from the table word of the pixel's facet
and bin. The table gives each bin its own gains, halo gains of 0.5 and 1.0
put a bin below or above the reset threshold, and gains of 0 and 3.999
reach the ratio and saturation limits. Bin 31 of each facet clamps at x_c 0
and then revisits the positions up to the line end of its facet, and bins 0
to 30 of the next facet start at that line end. The first pixel of a line
therefore reads the word of the last pixel of the line before. The line
ends are given in the following table. The loop shift G is set to 6.

.. table:: Line end of each facet

   =====================  ==  ==  ==  ==  ==  ==  ==  ==
   Facet                  0   1   2   3   4   5   6   7
   Line end (x_c)         21  22  23  19  20  21  22  23
   =====================  ==  ==  ==  ==  ==  ==  ==  ==

The eight lines of the case are given in the following table.

.. table:: Lines of the bench-built case

   ====  =====  ==============  ===============================================================
   Line  Facet  Start (sample)  What it checks
   ====  =====  ==============  ===============================================================
   0     5      32              FACET re-alignment, a doubled start 100 samples in (rejected
                                count), a missed start 3072 samples in (missed count)
   1     7      3632            the facet after a missed start, no period update after a missed
                                start, sub-sample time 8
   2     0      5680            start two samples after the last strobe of line 1, period update
                                of facet 7 by floor(80 / 64) = 1, sub-sample time 3
   3     1      7727            start one sample after the last strobe of line 2
   4     2      9775            as line 2, for the next slot
   5     3      11822           as line 3, for the next slot
   6     4      13870           as line 2, for the next slot
   7     5      15917           as line 3, for the next slot
   ====  =====  ==============  ===============================================================

A line that starts one sample after the last strobe reads the word that the
pixel one stage ahead is still writing, and one that starts two samples
after reads the word of the pixel two stages ahead, which waits in its bank
queue (block specification, section 4.2). Each of the three slots meets
both. Because the line ends differ, the lines leave different numbers of
words in each bank, and the word read from a queue stands at a different
place in it at each of lines 2, 4 and 6. Every facet's line ends with one more bin
above the threshold than the line before, so only the newest word gives the
expected width.

FACET, STATUS and LINE_COUNT are read between the lines. From line 2 on,
600 samples after each start, PERIOD of the facet of the line before is
read, which checks its loop update, and is then written with a new value
and read back. No later line of the case has that facet. Every PERIOD and
INCREMENT is read at the end, and a STATUS write must then clear both
counts. From line 1 on, every 97 samples two table words are read and a
third is written again with its own value, so that table accesses meet the
pixels' table reads at every phase.

Run apb also times the increment. PERIOD is written for all eight facets
back to back, in eight bursts that each start one facet later than the one
before, so that every facet is once the first, once the second and so on of
a burst. PERIOD[2] is then written four more times with gaps of 0 to 24
clk_apb cycles, so that writes arrive while an increment is being computed.
Each INCREMENT read starts 64 clk_core cycles after the last write has
completed, newest facet first, so the core takes it at least 64 cycles
after the write that it checks (interface section 3). At the end of the
bench-built case, PERIOD is also written for the facet of the last period
update and of the running line, and must read back with its increment.

5. Reset runs
=============

Each reset pulse is asserted and released away from every clock edge, by at
least 0.5 ns, and lasts exactly 160 ns, the minimum of block specification
section 5.2. For an access at a given offset, the pulse starts 4 ns after
the clk_apb edge that lies that many cycles after the access's setup edge,
for offsets from -1 to 13. Each offset is tried for a write and a read of
THRESHOLD, both as the odd and as the even access since the last reset,
because the handshake toggles alternate (DR-6).

The outcomes that the reset runs require are listed in the following table.

.. table:: Reset outcomes

   ===========================================  =========================================================
   Event                                        Required outcome
   ===========================================  =========================================================
   rst_core_n in mid-traffic (run reset_core)   pixels before it match the start of the expected list,
                                                none appears after it while traffic runs on into the
                                                clear sweep, LINE_COUNT then reads 0 and the case
                                                played again matches exactly
   rst_core_n during an access                  ``apb_pslverr`` = 1, or a normal end if ``apb_pready``
                                                rose within 3 cycles of the assertion. A read that ends
                                                normally returns the right value. THRESHOLD then reads
                                                its reset value, so no write is replayed
   access in the first clk_apb cycle after      ``apb_pslverr`` = 1 and no effect, and the next access
   rst_core_n rises                             ends normally
   rst_apb_n in mid-traffic (run reset_apb)     the pixel stream matches exactly
   rst_apb_n during an access                   the master drops the access; THRESHOLD then holds the
                                                old value, or the written one if the setup edge came
                                                before the reset, and the next access returns correct
                                                data
   write held through rst_apb_n                 no response and no effect
   access in the first clk_apb cycle after      completes normally with correct data, also when it
   rst_apb_n rises                              starts with ``apb_penable`` already 1
   both resets, together or overlapping, from   reset values of CONTROL, THRESHOLD, FACET and PERIOD,
   random traffic and accesses                  no pixel during the sweep, LINE_COUNT 0, and case
                                                window matches exactly
   rst_apb_n released 60 ns before rst_core_n   an access in the first clk_apb cycle after the release
                                                of rst_apb_n ends with ``apb_pslverr`` = 1
   rst_apb_n released 0 to 100 ns before        a THRESHOLD write in the first clk_apb cycle after the
   rst_core_n, in steps of 2 ns                 release of rst_apb_n gets a response. If it ends with
                                                ``apb_pslverr`` = 1, THRESHOLD then reads its reset
                                                value, and if it ends normally, the written value
   ===========================================  =========================================================

In the last case the write meets the core in reset at every step past zero,
but the APB logic is itself still in reset, so both the row of interface
section 4 on an access during ``rst_core_n`` and the one on an access in the
first clk_apb cycle after ``rst_apb_n`` rises apply to it. The interface does
not say which one holds, so either end is accepted as long as THRESHOLD
agrees with it.

6. Checks inside the design
===========================

The bench check of the sign-off command does not let the testbench reach
inside the design, so the checks that need internal signals, and the reset
skew model of run table_skew, run in a
second bench (``[[extra_bench]]`` in ``signoff/scanrx.toml``). It is
``scanrx_tb`` with the checks bound into the design, on the same twelve
runs.
The coverage check runs it beside the design's own bench, and the bench
check does not. The mutant check also builds it, but on its flattened
netlist of the mutated design, in which ``correction`` and ``facet_timing``
are no longer modules and internal nets have no names. Only the table use
check is placed there, because it is bound to what the netlist keeps: the
block ports, the facet table macro and the kit clock gate cells. The
checks are given in the following table.

.. table:: Checks of the second bench

   ========================  ======================  ==================================================
   Check                     Bound into              Fails
   ========================  ======================  ==================================================
   ``table_pin_check``       ``correction``, at the  at any clk_core edge after the first core reset
                             pins of ``u_table``     at which ``write`` is 1 and ``enable`` is 0
   ``divider_race_monitor``  ``facet_timing``        run period_race, unless a PERIOD write changes
                                                     P[f] in the cycle in which the divider takes f
                                                     from its queue
   ``table_access_check``    ``correction``          at a second table access or staging load while
                                                     one ``tbl_req`` request is held, at either one
                                                     with no request, at a request that ends unserved
                                                     or is served the wrong way, and in any run but
                                                     period_race that makes no table request
   ``table_use_check``       ``scanrx``, the facet   at a macro write or staging load that no open
                             table macro and every   TABLE_HI or TABLE_LO write at the APB ports
                             ``sg13g2_slgcp_1``      accounts for, and in any run but period_race
                                                     without both kinds of table write
   ``table_reset_pins``      ``correction``, at the  where the facet table's ``enable`` or ``write``
                             pins of ``u_table``     rises between a core reset assertion and the next
                                                     clk_core edge, in every run; in run table_skew
                                                     also unless some assertions met a TABLE_HI write
                                                     waiting for a pixel's table read and some met
                                                     the cycle after a TABLE_HI table write
   ``bridge_reset_skew``     ``apb_bridge``          fails nothing: in run table_skew it holds
                                                     ``tbl_req`` at its value for 250 ps after each
                                                     core reset assertion and then clears it
   ========================  ======================  ==================================================

The reset skew model stands for a core reset that reaches the bridge's
request flop 250 ps after every other sink of the reset tree. Zero-delay
simulation clears all sinks at once, so a fault that rests on their order
shows only with such a model. The facet table keeps its contents over a
core reset (block specification, section 5.2), so at an assertion its
enable and write pins may only fall, in whatever order the reset reaches
their flops.

The pin checks are placed at the facet table's wrapper only. The line banks
drive their write pins in the same way on purpose, because the clear sweep
rewrites every bank word after a core reset. The monitor prints each PERIOD
write that it counts.

The table access check holds each APB table request to one use of the
facet table (Block specification, section 4.3). A TABLE_LO write must load
the staging register once (the enable of ``u_gate_staged``), and every
other request must reach the macro once with the request's write bit. A
macro access is counted where ``enable`` is 1 with no pixel read at S7
(``pix_s6``), or where ``write`` is 1. A request is judged from the clk_core
edge at which ``tbl_req`` is first seen until the edge at which it is seen
at 0, and a core reset drops a request that it cuts. Run period_race makes
no table request, so it is held to none.

The table use check is the same rule in the form that the mutant check can
run. An APB transfer that starts as a TABLE_HI or TABLE_LO write opens one
use of its kind, and the next macro write or staging load closes it. A
second use before the next such transfer fails. The clock gate part is
placed in every gate cell and judges only the one whose instance path
holds ``u_gate_staged``. Reads are not judged here, since a pixel's table
read and an APB table read cannot be told apart at the macro pins.

7. Figures
==========

Run workload prints ``FIGURE valid_cycles_per_pixel``, the valid input
cycles from the first to the last line start divided by the pixels of those
lines, to three decimals. Every run that compares pixels prints
``FIGURE latency_cycles``, the largest latency of its pixels. The
specification's limits are 2.0 and 24. Run workload also prints
``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns``, the simulation
times at which its traffic starts and ends, which can bound the power window.

8. Limits of the testbench
==========================

The following points are not checked, or only in part:

- The 32 filter phases (DR-2) are not visible at the ports. Their coverage
  rests on case phase.
- STATUS bit 1 is only required to be 0, since no input at the ports can
  fill a bank queue (block specification, section 4.2). The setting of the
  sticky bit and its clearing by a STATUS write are therefore not
  exercised. Its clearing by the core reset is seen only in run power_up,
  where the bit starts at 1.
- The bench holds twelve runs, the most that the sign-off command's bench
  check takes, so a further run means merging two.
- The interface does not give the outcome of a PERIOD write against the
  loop update of the same facet. Run period_race reads it back at the ports
  and places the divider start by the RTL's outcome (section 3), and the
  monitor of section 6 confirms from inside that the cycle is reached.
- INCREMENT is read 64 clk_core cycles after its PERIOD write has completed,
  in runs apb and period_race, so the core takes the read more than 64
  cycles after the write.
- The simulation has no delays, so a core reset that reaches the table's
  pins inside the macro's setup and hold window is judged by the pin rules
  of section 6 alone: a write pin that rises at a reset assertion fails
  them, while runs table_reset and table_skew read back the requested
  word. The reset skew model covers one order of the reset tree's sinks,
  the bridge's request flop 250 ps after the rest. The opposite order and
  other sinks are not modelled.
- The pin check samples the pins at both clock edges, not continuously.
- The scan ports are held at 0, since scan shift has its own simulation.
- ``apb_prdata`` in the response to a write is not compared, since the
  interface defines no read data there. For a TABLE_LO or TABLE_HI write
  the RTL returns the same half of the table word that the correction stage
  captured last (``word_s8``), from a pixel's table read or from an APB
  table read. With no pixel near the accesses this follows from their
  order, but a pixel read and an APB table read one clk_core cycle apart
  come in an order that the clock-domain crossing decides and the interface
  does not give.
- The table-request hold in the correction stage (``taken``) is not seen at
  the ports. With ``u_correction.start`` stuck at 0 in its logic, a request
  is served again in every cycle without a pixel read until it falls, one
  cycle after it is taken for a write and two for a read. This repeats the
  same SRAM write, reloads the same staged half or repeats the same read.
  Only a repeated read can change a port, and only when the APB read is
  served in the free cycle just before the last pixel table read ahead of a
  pause. The repeat then lands after that pixel read, and the response to
  the next table write carries the half of the word read over APB instead
  of the pixel's word. The unmutated RTL gives the same response when the
  read reaches the core one or two cycles later, so no rule at the ports
  tells them apart and the mutant survives the design's own bench. In a
  scratch copy of the testbench that printed every response, a sweep of the
  read's start over 60 clk_core cycles around a line end moved the change
  from the pixel's word to the read word up to four cycles earlier with the
  mutant, and the responses, pixels and ``adc_facet`` of the eight runs
  were unchanged.
  Inside the design the mutant is seen, because every TABLE_LO write loads
  the staging register twice. The table access check of section 6 failed
  it in nine of the ten runs (all but period_race) of a scratch build of
  the second bench on RTL with line 90 of ``correction.sv`` mutated, at the
  first table request of each run ("served again while still held"), and
  the same build on the unmutated RTL passed all ten runs. The table use
  check failed it in the same nine runs of the mutant check's own netlist
  build, and the mutant check now catches it (run s7b).
- The enable of clock gate ``u_gate_s8`` in the correction stage stuck at 1
  left the ports unchanged in every run and in the sweep above, and it is
  taken to be a power saving only. This was not proved.

The mutant check of the sign-off command (``signoff run
signoff/scanrx.toml --only mutants``) drew the same mutants before and after
case unlocked was added. Its results, with those of the coverage check, are
given in the following table for the commit before the case (``a94b1a6``),
the commit that adds it (``00ea6f4``), ``c4637ea``, which adds runs
period_race and table_reset and the second bench of section 6 on the
mended RTL (run tests26-function). ``473a152`` adds the table access check
(run s7) and ``40e283d`` the table use check (run s7b). The mends changed
the text of some expressions, so the draw of ``c4637ea`` is not the earlier
one. The last two commits change no RTL and keep the draw of ``c4637ea``.
``cb702a1`` mends the facet table's reset and adds run table_skew (run
fn-29, on that RTL with the documents of ``0097b4d``); its draw numbers the
u_gate_s8 enable 109. ``f9842f1`` adds case reference and run power_up
and changes no RTL, so it keeps that draw (run fn-32).

.. table:: Mutant and coverage results

   =======================  ========  ============  ============  ============  ============  ============  ============  ============
   Figure                   Bar       ``a94b1a6``   ``00ea6f4``   ``c4637ea``   ``473a152``   ``40e283d``   ``cb702a1``   ``f9842f1``
   =======================  ========  ============  ============  ============  ============  ============  ============  ============
   mutants caught, all      26 of 30  28 of 30      29 of 30      29 of 30      29 of 30      30 of 30      30 of 30      30 of 30
   mutants caught, control  14 of 20  19 of 20      19 of 20      19 of 20      19 of 20      19 of 20      19 of 20      19 of 20
   survivors                          7, 30, 107    7, 107        7, 108        7, 108        108           109           109
   lines covered            90%       98.6%         98.6%         98.6%         98.6%         98.6%         98.6%         99.4%
   branches covered         90%       96.9%         97.3%         97.3%         97.3%         97.3%         97.3%         99.1%
   =======================  ========  ============  ============  ============  ============  ============  ============  ============

Survivor 30, the timeout gate of facet timing stuck at 1, is caught by run
lines in case unlocked. Survivor 7 is the table-request hold and survivor
107 the enable of ``u_gate_s8``, both described above. In the draw of
``c4637ea`` that enable is mutant 108. The branch that case unlocked adds
to the coverage is the saturation of the elapsed count. Up to ``473a152``
the design's own bench alone gives the same figures as both benches. In
run s7 the table access check was in the second bench's file list but was
not elaborated in the mutant check's netlist build, so survivor 7 stood.
In run s7b the table use check catches mutant 7 (run table_reset, the
first that the mutant check reports), and the design's own bench alone
still gives 29 of 30 and 19 of 20. Mutant 108 is the only survivor, and
in run fn-29 on ``cb702a1`` the same enable, mutant 109, is the only one;
the design's own bench alone gives 29 of 30 and 19 of 20 there too, and
again in run fn-32 on ``f9842f1``. The coverage of ``f9842f1`` is that of
the design's own bench alone. Its rise over ``cb702a1`` comes from run
power_up's start at all ones: the overflow branch of the sticky bit, the
default state of the bridge's request machine and an aborted access in
the APB slave are each reached once there and in no other run (coverage
data of run fn-32, merged per run with ``verilator_coverage``). Branches
that only a start at all ones reaches show nothing of the design's
function after reset.

Case unlocked lengthens run lines from 624 to 959 us of simulated time and
from 1.1 to 1.6 s of wall time. With four jobs, the bench check took 29 s
on ``a94b1a6`` and 24 s on ``00ea6f4``, of which the eight runs took
11.4 s and 11.1 s together, and the mutant check took 225 s and 202 s. The
whole function group (lock, design, bench, coverage and mutants) took 202 s
on ``00ea6f4``. On ``c4637ea``, with three jobs, the bench check took 28 s
(run tests26-new), and its ten runs took 9.2 s of processor time together,
of which 0.40 s was run period_race and 0.36 s run table_reset. The whole
function group took 319 s there, with 125 s for coverage and 318 s for
mutants, which both build the second bench as well. With three jobs, the
bench check took 86 s, coverage 92 s and mutants 223 s on ``473a152`` (run
s7), and 122 s, 125 s and 288 s on ``40e283d`` (run s7b). With six jobs
on ``cb702a1`` (run fn-29) they took 46 s, 49 s and 132 s, and the eleven
runs 7.0 s of simulation together. With twelve jobs on ``f9842f1`` (run
fn-32) they took 35 s, 36 s and 108 s, and the twelve runs 10.3 s of
simulation together, of which run lines, with case reference, took 1.3 s
of wall time and run power_up 0.4 s.
