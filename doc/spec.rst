.. ===========================================================================
.. spec.rst
.. Talkeetna-ScanRx block specification
.. ===========================================================================

====================================
Talkeetna-ScanRx block specification
====================================

1. Design
=========

Talkeetna-ScanRx (level and top module ``scanrx``) is the scanner receiver
of an optical nut and fruit sorter. It takes four 12-bit ADC channels at
115 MHz (forward scatter, halo scatter and two fluorescence bands), recovers
the timing of the eight polygon facets, resamples each channel onto a grid of
1,024 pixels per line, corrects gain and position per facet and bin, keeps the
three previous lines, and sends one 64-bit feature pixel per pixel position to
the ejector classifier. It is hardened as one flat block on IHP SG13G2 with
seven single-port SRAM macros.

The block has two asynchronous clocks and two modes.

.. table:: Clocks, resets and modes

   ============  ==========================================================
   Name          Value
   ============  ==========================================================
   clk_core      8.695 ns (115 MHz), the ADC sample clock
   clk_apb       20 ns (50 MHz), asynchronous to clk_core
   rst_core_n    active low, asserted asynchronously, released through a
                 two-flop synchronizer on clk_core
   rst_apb_n     active low, asserted asynchronously, released through a
                 two-flop synchronizer on clk_apb
   func          scan_en = 0, test_mode = 0
   shift         scan_en = 1, test_mode = 1, both clocks at 40 ns
   ============  ==========================================================

The RTL is frozen at commit ``b1fd885`` with the outline of section 6.1.
Every later RTL change needs a reason from a report, a review or a failing
test, stated with the change, and the outline never grows.

The ports, the register map and every outcome that can be observed at them
are given in "Talkeetna-ScanRx interface". This document gives the function,
the pipeline, the memories, the floorplan and the budgets. The reference
model (``model/scanrx_model.py``) follows this document and is bit-exact with
the RTL at the feature-pixel port.

2. Function
===========

2.1 Time base
-------------

All timing rules count valid samples, that is cycles of clk_core in which
``adc_valid`` is 1. A cycle with ``adc_valid`` = 0 carries no sample and
changes no accumulator, counter or delay line. Sample index i counts valid
samples from the end of the clear sweep (section 4.4).

A start of scan is flagged by ``adc_sos`` = 1 on a valid sample. Its
sub-sample time t = ``adc_sos_time`` (0 to 15) states that the start of scan
lay t/16 of a sample period before that sample.

2.2 Facet timing
----------------

The facet-timing unit keeps, for each facet f = 0 to 7, a period P[f] in
samples and a pixel increment INC[f] in pixels per sample.

.. table:: Facet-timing state

   ===============  =======  ======  =================================================
   Name             Width    Format  Meaning
   ===============  =======  ======  =================================================
   P[f]             20       Q12.8   period of facet f in samples, reset 2048.0
   INC[f]           22       Q0.22   floor(2^40 / P[f]), pixels per sample
   facet_next       3        int     facet of the next line to start, reset 0
   line_facet       3        int     facet of the current (or last) line, reset 0
   ref_facet        3        int     facet whose period predicts the next start
   elapsed          14       int     valid samples since the last line start,
                                     saturating at 16383
   locked           1        flag    a line has started since reset
   measurable       1        flag    the last line began at an accepted start of
                                     scan and no timeout has occurred since
   t_last           4        int     sub-sample time of the last accepted start
   acc              32       Q10.22  pixel-position accumulator
   active           1        flag    the line still accepts pixel strobes
   inc_cur          22       Q0.22   INC of the current line's facet
   spp_cur          16       Q12.4   P[19:4] of the current line's facet,
                                     used for the phase
   ===============  =======  ======  =================================================

P[f] is kept within [1280.0, 4095.996] samples (0x50000 to 0xFFFFF); every
write and every loop update clamps to that range. INC[f] then lies below 0.8,
so the integer part of acc advances by at most one per sample. INC[f] is
recomputed by a sequential divider within 64 cycles of each change of P[f]; a
line uses the INC[f] value that stands when it starts.

**Accepting a start of scan.** A flagged valid sample is an accepted start of
scan when the clear sweep has ended and either ``locked`` = 0, or elapsed + 1
is at least floor(P[ref_facet] / 2) in whole samples (P[ref_facet][19:9]). A flagged
sample that fails this test is a doubled start of scan. It is ignored and
counted in the rejected count.

**At an accepted start of scan** (all in the same sample):

1. If ``measurable`` = 1, the interval T = 256 x (elapsed + 1) + 16 x
   (t_last - t), in Q12.8 samples from the previous start to this one,
   updates the period of the line that ends:
   P[line_facet] = clamp(P[line_facet] + (T - P[line_facet]) >>> G), where
   ``>>>`` is an arithmetic shift (rounding toward minus infinity) and G is the
   loop shift of the CONTROL register (reset 4).
2. The new line's facet is F = facet_next. Then line_facet = F,
   ref_facet = F, and facet_next = F + 1 (modulo 8).
3. inc_cur = INC[F] and spp_cur = P[F][19:4], both as they stood before the
   update of step 1.
4. acc = (t x inc_cur) >> 4, active = 1, elapsed = 0, t_last = t, locked = 1,
   measurable = 1, and pixel 0 of the new line is strobed with fraction
   f = acc[21:0]. The old line, if still active, ends here and strobes no
   pixel in this sample.

**On any other valid sample**, elapsed advances by one (saturating). If active = 1, acc
advances by inc_cur. When the integer part acc[31:22] changes, pixel
x_raw = acc[31:22] is strobed with fraction f = acc[21:0]. After the strobe of
pixel 1023 active is cleared, so a line holds exactly 1,024 pixels unless the
next start of scan comes early. A start of scan that comes late adds no pixel.

**Missing start of scan.** When ``locked`` = 1 and, on a valid sample that is
not an accepted start, the advanced elapsed is at least
floor(3 x P[ref_facet][19:8] / 2), the start of
the facet after ref_facet is taken as missed: elapsed decreases by
P[ref_facet][19:8], ref_facet and facet_next advance by one, measurable is
cleared, and the missed count advances. The line that was running is not
changed. At most one timeout is taken per sample.

The start and timeout tests read the whole-sample period of ref_facet from
a register, so they see a change of P[ref_facet] one clk_core cycle late. A
change of ref_facet itself, at a start or a timeout, is seen at once.

**Capture range.** A start is measured only when it comes at least
floor(P[ref_facet] / 2) and at most floor(3 x P[ref_facet][19:8] / 2) valid
samples after the previous accepted start. From the reset value of 2048.0
that is 1,024 to 3,072 samples, so a scan whose starts come more than 3,072
valid samples apart is never measured. Every line then times out,
facet_next advances by two or more per line and P keeps its reset value.
For a scan period of 3,072 samples or more, software writes PERIOD[f] with
the nominal period before the scan starts.

**Re-alignment.** A write to the FACET register sets facet_next. The line in
progress keeps its facet.

``adc_facet`` is line_facet through an output register at the west edge. It
shows the new line's facet from S2 of its start-of-scan sample (section 3.1),
that is in the third cycle after that sample is at the pins.

2.3 Filter phase
----------------

One pixel spans P / 1024 samples, so a pixel strobed with fraction f lies
d = (f / 2^22) x (P / 1024) samples before its strobe sample s. The filter
phase is

  phase = min(31, (f[21:10] x spp_cur) >> 21)

with spp_cur = P[19:4] of the line's facet. This is floor(32 x d) computed on
the top 12 fraction bits and the Q12.4 period, clamped to 31.

2.4 Resampler
-------------

Each channel has a delay line of TAPS + 1 samples that shifts on every valid
sample. For a pixel with strobe sample s, the window is w[k] = sample s - k,
k = 0 to TAPS - 1, the newest first. Samples before the first sample after
the clear sweep read as 0. The filter output is

  y = sat12(rnd10( sum over k of w[k] x c[phase][k] ))

with c[p][k] the signed 12-bit coefficient of phase p and tap k,
rnd10(a) = (a + 512) >> 10 for a >= 0 and -((-a + 512) >> 10) for a < 0
(round to nearest, ties away from zero), and sat12 clamping to 0 to 4095.

The coefficients of phase p interpolate at s - D, with
D = TAPS/2 - 1 + (p + 0.5)/32. Tap k, at x = k - D, takes the value
sinc(x) x w(x) with sinc(x) = sin(pi x) / (pi x) and the Blackman window

  w(x) = 0.42 + 0.5 cos(2 pi x / TAPS) + 0.08 cos(4 pi x / TAPS)

for -TAPS/2 < x < TAPS/2, which spans exactly TAPS samples centred on the
interpolation point. Each phase is normalized to unit sum, scaled by 1024
and rounded half away from zero. The residue, 1024 less the sum of the
rounded phase, is then added to its largest rounded tap (the one with the
lowest k where two are equal), so every phase sums to exactly 1024. The
table is fixed in the model, which writes the RTL package
``rtl/scanrx_coef_pkg.sv``. TAPS is 6.

The coefficient set is chosen once per pixel from its phase and broadcast to
the coefficient registers of all four channels.

2.5 Correction
--------------

The facet table holds 256 words, one for each facet and bin, at index
{facet, bin} with bin = x_raw[9:5]. Every pixel reads its own word.

.. table:: Facet-table word

   ========  ======  =======  ===================================
   Bits      Name    Format   Meaning
   ========  ======  =======  ===================================
   11:0      g_fsc   Q2.10    gain of the forward-scatter channel
   23:12     g_halo  Q2.10    gain of the halo channel
   35:24     g_fl1   Q2.10    gain of fluorescence band 1
   47:36     g_fl2   Q2.10    gain of fluorescence band 2
   63:48     offset  signed   position offset in pixels
   ========  ======  =======  ===================================

For each channel the corrected value is min(4095, (y x g + 512) >> 10), which
is rounding to nearest with ties away from zero, since both factors are
unsigned. The corrected position is x_c = clamp(x_raw + offset, 0, 1023).

**Revisit rule.** Each line keeps the highest x_c issued so far. A pixel that
is not pixel 0 of its line and whose x_c is at or below that highest value is
a revisit. The highest value then becomes max(highest, x_c).

2.6 Line buffer
---------------

Lines are numbered n = 0, 1, 2 and so on from the end of the clear sweep, 32
bits wide. Line n reads the stored words of lines n - 1, n - 2 and n - 3 at its
own x_c, and writes its own word into the slot that held line n - 3. The slot
of line n is n mod 3.

.. table:: Line-buffer word

   ========  =======  ================================================
   Bits      Name     Meaning
   ========  =======  ================================================
   10:0      run      run length of the pixel (section 2.7)
   42:11     line     line number n of the writer
   43        valid    1 for a pixel's word, 0 after the clear sweep
   63:44     -        not written (bit mask 0) and not read
   ========  =======  ================================================

A word read for line n - k is present when valid = 1 and line = n - k.
Otherwise it is absent and counts as a run of 0. The word of line n - 3 is
also absent for a revisit. A position that a line skipped keeps an older
word, whose line number no longer matches. A false match would need a word
2^32 lines old, about 21 hours of scanning.

A read returns the newest word written to its slot and address by every
pixel that precedes the reader. Section 4.2 gives the bypass that makes this
hold for writes that are still queued.

2.7 Halo width
--------------

A pixel is above threshold when its corrected halo value is greater than the
THRESHOLD register. Its run length is run = run_prev + 1 when it is above
threshold and 0 otherwise, where run_prev is the run of the previous pixel of
the same line and 0 for pixel 0. Its width is the largest of its own run and
the runs of the three present words of lines n - 1, n - 2 and n - 3 at its x_c.

2.8 Ratio
---------

With F1 and F2 the corrected fluorescence values,

  ratio = 0 when F1 + F2 = 0, else min(255, floor(256 x F1 / (F1 + F2)))

as an unsigned 8-bit fraction, truncated. F2 = 0 with F1 > 0 gives 255.

2.9 Feature pixel
-----------------

Each strobed pixel gives one feature pixel, in strobe order, with
``feat_valid`` = 1 for one cycle. There is no back-pressure.

.. table:: Feature-pixel fields (feat_data)

   ========  ==========  ===========================================
   Bits      Field       Content
   ========  ==========  ===========================================
   11:0      scatter     corrected forward-scatter value
   23:12     halo        corrected halo value
   31:24     ratio       F1 / (F1 + F2), section 2.8
   42:32     width       halo width, section 2.7
   52:43     x_c         corrected position
   55:53     facet       facet of the line
   56        first       1 for pixel 0 of a line
   63:57     line        line number n modulo 128
   ========  ==========  ===========================================

The fluorescence values themselves are not sent. The first bit and the line
field locate every pixel, since x_c can skip, repeat or clamp and a line can
end short.

3. Pipeline
===========

3.1 Stages
----------

The data path is one pipeline on clk_core with no stall. The registered
``adc_valid`` enables the delay lines, the accumulator and the timers. Each
pixel carries a valid bit that enables every later stage, together with
x_raw, facet and first. Stage n is the register written n edges after the
edge that captures a sample at the ``adc_*`` pins.

.. table:: Pipeline stages

   =====  =================================================================
   Stage  Work
   =====  =================================================================
   S0     input registers at the west edge
   S1     accumulator and timers, delay-line shift, pixel strobe with f and
          x_raw
   S2     phase; a shift flag records whether the delay line shifted at S2
   S3     coefficient ROM into the per-channel coefficient registers
          (broadcast); window capture from delay-line taps 1 to TAPS when
          the shift flag is set, else taps 0 to TAPS - 1
   S4     partial products (sample halves times coefficient)
   S5     products
   S6     adder tree, first levels
   S7     adder tree, last level; facet-table read clocked at this edge
   S8     round and saturate (filtered channels); table word captured with
          no logic before the flop
   S9     x_c, revisit flag; gain partial products
   S10    gain products; line-bank reads clocked at this edge
   S11    round and saturate (corrected channels), F1 + F2; bank read data
          captured with no logic before the flop
   S12    threshold compare, run length, width over four lines, write word
          into its bank queue; divider bits 8 and 7
   S13    divider bits 6 and 5
   S14    divider bits 4 and 3
   S15    divider bits 2 and 1
   S16    divider bit 0, clamp, feature record into the east-edge output
          register
   =====  =================================================================

The last contributing sample of a pixel is its strobe sample. The latency
from the cycle in which it is at the ``adc_*`` pins to the cycle in which
``feat_valid`` is 1 is 17 cycles, against a budget of 24.

3.2 Per-pixel context
---------------------

Every value that a later stage needs about its pixel travels with it. Line
number and slot index are kept at the line-buffer stage by counting the first
bits that pass it, so a later pixel can't change them for an earlier one.

3.3 Throughput
--------------

One pixel is strobed per 1/INC valid samples. At the nominal period of 2048
samples per facet this is one feature pixel per 2.0 valid cycles, whatever
TAPS is, because each tap has its own multiplier.

4. Memories
===========

4.1 Macros
----------

.. table:: SRAM macros

   ====================================  ===================================  =====  ====================
   Instance                              Macro                                Count  Use
   ====================================  ===================================  =====  ====================
   u_line_buffer.u_slot{0,1,2}.u_bank_   RM_IHPSG13_1P_512x64_c2_bm_bist      6      line slots, even and
   {even,odd}.u_macro                                                                 odd x_c
   u_correction.u_table.u_macro          RM_IHPSG13_1P_256x64_c2_bm_bist      1      facet table
   ====================================  ===================================  =====  ====================

Each macro sits behind a wrapper that ties the BIST pins off and ``A_DLY`` to
1. The bank of a pixel is x_c[0] and its address x_c[9:1]. Each bank writes 44
bits under its bit mask, so it has 57 driven inputs and 44 read outputs.

4.2 Bank access and write queue
-------------------------------

Every cycle each bank does at most one access, in this order of priority:

1. a pixel read at S10 (one per slot; a revisit reads no word from the slot
   of line n - 3),
2. the oldest entry of its write queue,
3. a clear-sweep write.

A word enters the queue of its bank at S12 and leaves it in order. A queue
entry holds only the address and the run. The line number written with it
comes from a register of the slot that holds the line now writing there,
because every queue drains within about 20 cycles while a slot is written by
a new line only three lines (at least 1,900 cycles) later. For the same
reason a bypass hit is present without a tag compare. A read
takes the newest matching word from, in order of precedence, the pixel one
stage ahead of it (entering a queue one edge after the read), the pixel two
stages ahead (entering at the read edge), the queue as it stands at the read
edge, and the SRAM.

**Pixel rate.** INC is below 0.8 (P at least 1280 samples), so a line
strobes at most four pixels in any five consecutive valid samples, which is
0.8 per valid sample on average. A start of scan that cuts a line gives the
only faster burst. Pixel 0 comes with acc below 0.75 and the next four
samples add less than 3.2, so the new line too strobes at most four of its
first five samples, but the old line's last four strobes and the new line's
pixels 0 to 3 can fall in eight consecutive cycles (t = 15, INC near 0.8).
No longer run of consecutive strobes occurs.

**Queue depth.** Within a bin x_c steps by exactly one or is clamped. A pixel
that is not a revisit has x_c above every earlier x_c of its line, so the
words of a line reach a bank at strictly rising addresses and, inside a bin,
alternately in the two banks. A revisit reads nothing from its write slot.
Only the line that writes a slot puts words into its queues. Within a line
each bank of the slot of line n - 3 sees at most 0.4 reads and 0.4 writes per
cycle inside a bin, and a bin step adds one read and one write to one bank,
so the queue of a bank holds at most two words.

At a start that cuts a line, the slot of the old line (line n - 1 of the new
one) takes no word after the two pixels ahead of the new line's pixel 0,
which enter their queues at its read edge and one edge later. That queue
therefore holds at most the two words above and these two, four in all, even
when every pixel of the burst reads the same bank of the slot. The new
line's own slot gets its first word at S12 of pixel 0, after every read of
it by the old line, and then stays within two words. The third slot is only
read. A queue has four entries, so the burst drops no word, also where bin
offsets put consecutive pixels in one bank. A queue is empty again within
about 20 cycles, since after the burst a bank is read in at most four of any
five cycles.

An arrival at a full queue whose head does not leave at the same edge is
dropped and sets the sticky overflow bit of STATUS. The testbench reads that
bit as 0 at the end of every case, over periods of 1,399 to 2,400 samples.

4.3 Facet table access
----------------------

A pixel reads its table word at S7. An APB table access other than a
TABLE_LO write uses the table in a cycle without a pixel read and waits at
most eight cycles for one, the longest run of consecutive pixels
(section 4.2). A write to the low half of a table word goes to a
32-bit staging register, which one register serves for the whole table and
which has no reset. A TABLE_HI write with no TABLE_LO write since power-up
therefore writes an undefined low half. A write to the high half writes the whole word,
the high half with the staged low half, in one SRAM write. A pixel whose table
read is clocked after that write uses the new word. Reads of either half
return the SRAM word.

4.4 Clear sweep
---------------

After core reset every bank is written with valid = 0 at addresses 0 to 511,
all six banks at once, in 512 cycles. Until the sweep ends, ``adc_valid`` is
ignored, no start of scan is accepted and STATUS shows the sweep as busy.

4.5 SRAM timing
---------------

At the slow corner the 512x64 macro gives read data 6.42 ns after its clock.
With 5% OCV, 0.261 ns setup uncertainty and the setup of a scan flop, about
1.1 ns is left, so read data goes into a flop at the macro's pin edge with no
logic in between. Input hold is up to 1.05 ns at the slow corner and 0.41 ns
at the fast one. Hold is met with delay cells at each pin edge, and the macro
clocks are not delayed.

5. Clocks, resets and test
==========================

5.1 Crossing
------------

Every APB access to core state crosses once. The APB side holds address,
write data and direction in flops without reset and toggles a request, which
reaches the core through a three-flop synchronizer. The core does the access,
leaves any read data in a register and toggles an acknowledge, which returns
through a three-flop synchronizer. ``apb_pready`` stays low until then.

Each domain also receives the other's pin reset through a two-flop
synchronizer of its own and uses it as a synchronous clear of its half of the
handshake. A reset of one domain therefore changes no flop of the other
asynchronously. The request and acknowledge synchronizers are one stage
longer than the reset synchronizers, so the receiving side sees the other
domain's reset no later than the cleared toggle.

5.2 Reset of each domain
------------------------

Each reset must be held low for at least 160 ns (eight clk_apb periods,
18.4 clk_core periods) with both clocks running. That covers the two-flop
release of its own domain, the three-flop toggle synchronizer of the other
domain and the two-flop reset synchronizer there.

.. table:: Effect of each reset

   ==========  ===================================================================
   Reset       Effect
   ==========  ===================================================================
   rst_core_n  clears the core pipeline, facet timing, registers of the core
               domain and the core half of the handshake; the facet table keeps
               its contents; the clear sweep runs after release; an APB access
               that starts while the APB side sees it, or is in flight when
               the APB side sees it assert, ends with ``apb_pslverr`` = 1
   rst_apb_n   clears the APB slave and its half of the handshake; the core
               keeps running and drops the acknowledge of an access in flight;
               ``apb_pready`` is 0 while the APB domain is in reset
   ==========  ===================================================================

The core reset reaches its flops in any order, and the facet table keeps
its contents whatever that order. Each term of the table's enable and
write pins is a flop that rst_core_n clears to 0 and that enters
uninverted, or a flop without reset, and the table address and write data
come from flops without reset. At an assertion the enable and write pins
can therefore only fall, and the address and data stay as they are. A
reset asserted in the clk_core cycle in which the core writes a TABLE_HI
word can cut that write short, so that word may hold the old word, the new
one or neither, and its access ends with ``apb_pslverr`` = 1. No other
word changes.

5.3 Clock gating and scan
-------------------------

Clock gates are instantiated through ``clock_gate`` (sg13g2_slgcp_1 with its
test enable on ``scan_en``). ``reset_sync`` passes the pin reset straight
through when ``test_mode`` is 1, so a shifted value never clears a domain.
Full scan replaces every flop. Chains 0 to 7 are on clk_core and balanced,
chain 8 is on clk_apb, and no chain ends on the first stage of a
synchronizer. In ``shift`` both clocks run at 40 ns and both resets are held
inactive. The SRAMs are not scanned.

6. Floorplan
============

6.1 Outline
-----------

The outline is derived from the synthesized design. The core holds the
standard-cell area of the synthesized netlist (after scan replacement the
flops grow, and repair adds buffers, which the starting utilization leaves
room for) plus the seven macros, at a starting utilization of 53%, in a
rectangle of 1.5:1. The figures of the synthesis that set the outline are
given below.

.. table:: Outline derivation

   ============================  ======================
   Figure                        Value
   ============================  ======================
   logic cells (TAPS = 6)        35,998
   standard-cell area            592,300 um2
   macro area                    993,800 um2
   core area at 53%              2,992,700 um2
   core                          2118.72 x 1413.72 um
   die                           2141.76 x 1428.84 um
   ============================  ======================

The die adds 11.52 um at each side and 7.56 um at top and bottom, so the
core stays on the site and row grid and the die within 0.1% of 1.5:1.

6.2 Regions
-----------

Data enter in the west, are filtered in the west region, corrected and
buffered in the middle and leave in the east. The SRAM pins all lie on one
long edge, so each macro row faces a logic band, and the macros are placed
in R0 (pins down) and MX (pins up) only.

.. table:: Regions from south to north

   ====================  =========  ==================================================
   Region                Height     Content
   ====================  =========  ==================================================
   south row             191.3 um   slot 0 even (column W) and odd (column E), MX
   band S                359.2 um   slot 0 and 1 controllers, halo width, ratio
                                    divider, output stage under the feat_* pins
   middle pair           385.2 um   slot 1 (R0) below slot 2 (MX), 2.52 um apart
   band N                359.2 um   correction at the facet table, slot 2 controller
   north row             118.8 um   facet table (R0) in column W; column E is logic
   ====================  =========  ==================================================

Columns W and E are 784.48 um wide and 80 um apart, with column E flush with
the east edge of the core. The west region takes the rest of the width,
about 462 um over the full height, and holds the ADC input registers, facet
timing and the resampler, with the APB slave in the north-west corner. The
gap between the columns carries a soft placement blockage where it runs
between macros. Each macro has an 8 um halo, and a further 7.56 um strip at
each pin edge is kept free in global placement for the hold delay cells of
the SRAM inputs.

The SRAM layout has Metal2 within 25 nm of its long edges and its n-wells
reach them, so two macros mirrored back to back would break the Metal2
spacing and the 1.8 um p-well width between n-wells. The rows of the middle
pair therefore stand 2.52 um apart.

After placement the cell density is 38.8% in the west region, 32.7% in band
S and 38.1% in band N, below the 60% limit (first placement, recorded in the
run records).

6.3 Power grid
--------------

The grid has Metal1 rails, TopMetal1 straps of 2.2 um at a pitch of 75.6 um
that are also the block's supply pins, and Metal5 straps of 2.0 um at a pitch
of 15 um over each SRAM, crossing its Metal4 supply pins. TopMetal2 is left
to the chip. Static IR drop is within 3% per rail.

7. Budgets
==========

.. table:: Port budgets

   ==========  ============  ==================  ========================================
   Ports       Clock         Outside delay       Inside
   ==========  ============  ==================  ========================================
   adc_* in    clk_core      5.65 ns max, 0 min  3.05 ns less uncertainty to the S0 flop
   adc_facet   clk_core      5.65 ns max, 0 min  straight from a flop at the west edge
   feat_*      clk_core      3.90 ns max, 0 min  straight from flops at the east edge
   apb_* in    clk_apb       10.0 ns max, 0 min  10 ns to the first APB flop
   apb_* out   clk_apb       10.0 ns max, 0 min  from APB flops
   ==========  ============  ==================  ========================================

Budgets count from the mean clock arrival at the registers. Each input is
driven by sg13g2_buf_4 and each output drives 20 fF.
