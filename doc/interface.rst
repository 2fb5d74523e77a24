.. ===========================================================================
.. interface.rst
.. Talkeetna-ScanRx ports, registers and outcomes
.. ===========================================================================

===============================
Talkeetna-ScanRx interface
===============================

1. Ports
========

The block has four interfaces, each on its own edge. The function behind the
ports is given in "Talkeetna-ScanRx block specification".

.. table:: Ports

   ==================  ===  =====  ========  =====  =====================================
   Port                Dir  Width  Clock     Edge   Meaning
   ==================  ===  =====  ========  =====  =====================================
   clk_core            in   1      -         south  core and ADC sample clock, 115 MHz,
                                                    under the gap between the macro
                                                    columns
   clk_apb             in   1      -         south  APB clock, 50 MHz
   rst_core_n          in   1      async     south  core reset, active low
   rst_apb_n           in   1      async     south  APB reset, active low
   scan_en             in   1      static    south  scan shift enable
   test_mode           in   1      static    south  test mode, bypasses reset synchronizers
   scan_in             in   9      shift     south  scan chain inputs
   scan_out            out  9      shift     south  scan chain outputs
   adc_valid           in   1      clk_core  west   sample valid
   adc_fsc             in   12     clk_core  west   forward-scatter sample, unsigned
   adc_halo            in   12     clk_core  west   halo-scatter sample, unsigned
   adc_fl1             in   12     clk_core  west   fluorescence band 1 sample, unsigned
   adc_fl2             in   12     clk_core  west   fluorescence band 2 sample, unsigned
   adc_sos             in   1      clk_core  west   start of scan, qualified by adc_valid
   adc_sos_time        in   4      clk_core  west   sub-sample time of the start, 1/16 sample
   adc_facet           out  3      clk_core  west   facet of the current line
   feat_valid          out  1      clk_core  east   one cycle per feature pixel
   feat_data           out  64     clk_core  east   feature pixel
   apb_psel            in   1      clk_apb   north  APB3 select
   apb_penable         in   1      clk_apb   north  APB3 enable
   apb_pwrite          in   1      clk_apb   north  APB3 write
   apb_paddr           in   12     clk_apb   north  byte address, word aligned
   apb_pwdata          in   32     clk_apb   north  write data
   apb_prdata          out  32     clk_apb   north  read data
   apb_pready          out  1      clk_apb   north  transfer done
   apb_pslverr         out  1      clk_apb   north  transfer failed
   ==================  ===  =====  ========  =====  =====================================

All ``adc_*`` inputs are sampled on the rising edge of clk_core with no logic
ahead of their flops. ``adc_facet``, ``feat_valid`` and ``feat_data`` change
only on the rising edge of clk_core and come straight from flops. The APB
ports follow APB3 on clk_apb.

``feat_data`` holds its last value while ``feat_valid`` is 0, and both are 0
after core reset. The feature-pixel fields are given in the block
specification, section 2.9.

2. APB transfers
================

An access starts in the first clk_apb cycle in which ``apb_psel`` is 1 and the
slave is idle, whether ``apb_penable`` is 0 (setup phase) or already 1. Address,
direction and write data are taken in that cycle and must stay stable, as
APB3 requires, until ``apb_pready`` is 1. The access then crosses into the
core, is done there and is acknowledged back. ``apb_pready`` is 1 for exactly
one cycle of the access phase, with ``apb_prdata`` and ``apb_pslverr`` valid
in that cycle.

The length of an access that the core serves, from the cycle in which it
starts to the cycle with ``apb_pready`` = 1, both counted, is given below for
clk_core at 115 MHz and clk_apb at 50 MHz in any phase.

.. table:: Access length

   ================================  ==============
   Access                            clk_apb cycles
   ================================  ==============
   register access, TABLE_LO write   8 or 9
   TABLE_HI write                    8 to 13
   table read                        9 to 13
   ================================  ==============

The request toggles at the end of the first cycle and is sampled by a
clk_core edge at most one clk_core period later. The core toggles the
acknowledge 6 clk_core cycles after that edge for a register access or a
TABLE_LO write, 6 + w cycles for a TABLE_HI write and 7 + w for a table read,
where w (0 to 8) counts the cycles spent waiting for a cycle without a
pixel's table read (block specification, section 4.3). Without crossing
delay the acknowledge thus reaches the APB side x = 52.2 to 60.9 ns after
the end of the first cycle for a register access, and at most 130.4 ns
(TABLE_HI write) or 139.1 ns (table read) after it. The next clk_apb edge
samples it, and ``apb_pready`` is 1 in the cycle after the third edge that
follows, so the access lasts 6 + floor(x / 20 ns) cycles. The two crossing
paths (clock to output, wire and setup, each at most 8.0 ns by the block's
constraints) add to x. A register access stays at 8 or 9 cycles, but a
table access with the full pixel wait takes 13 cycles once they add more
than 0.9 ns (table read) or 9.6 ns (TABLE_HI write). RTL simulation, which
has no crossing delay, gives at most 12.

``rst_core_n`` reaches the APB side through a two-flop synchronizer. An
access ends normally only if that synchronizer still shows the core running
in the cycle before ``apb_pready`` rises. For the shortest access (8 cycles)
its first flop must then take the low no earlier than the sixth clk_apb edge
after the one that begins the access, which in RTL simulation needs
``rst_core_n`` to fall 5 or more cycles after the access starts. The path
from the pin to that flop (at most 8.0 ns) and the sampling window of the
flop can bring this up to 8 ns earlier, so a core reset asserted less than
4 clk_apb cycles after an access starts always ends it with
``apb_pslverr`` = 1.

``apb_pslverr`` is 1 for:

- an address that no register or table word decodes,
- a write to a read-only register,
- an access that starts while the APB side sees the core in reset, or that
  is in flight when the APB side sees the core enter reset (2 to 3 clk_apb
  cycles after ``rst_core_n`` falls).

Reads return 0 in the bits that a register does not define. ``apb_prdata`` is
0 when ``apb_pready`` is 0. In the response to a write its value is not
defined.

3. Registers
============

The registers are 32 bits wide, in the core domain unless stated otherwise,
and are reset by ``rst_core_n``.

.. table:: Register map

   =============  ===============  ======  ===========  =============================================
   Offset         Name             Access  Reset        Fields
   =============  ===============  ======  ===========  =============================================
   0x000          ID               R       0x53520001   block identifier
   0x004          CONTROL          RW      0x00000004   [3:0] loop shift G
   0x008          THRESHOLD        RW      0x00000800   [11:0] halo threshold
   0x00C          FACET            RW      0x00000000   read: [2:0] line_facet, [6:4] facet_next,
                                                        [8] locked; write: [2:0] facet_next
   0x010          STATUS           R/C     0x00000001   [0] clear sweep busy, [1] queue overflow,
                                                        [15:8] missed count, [23:16] rejected count
   0x014          LINE_COUNT       R       0x00000000   lines started since core reset
   0x020 + 4f     PERIOD[f]        RW      0x00080000   [19:0] P[f], Q12.8 samples
   0x040 + 4f     INCREMENT[f]     R       0x00200000   [21:0] INC[f], Q0.22
   0x800 + 8i     TABLE_LO[i]      RW      -            table word i, bits 31:0
   0x804 + 8i     TABLE_HI[i]      RW      -            table word i, bits 63:32
   =============  ===============  ======  ===========  =============================================

Notes on the registers:

- STATUS: any write clears bit 1 and both counts. Bit 0 is 1 from core reset
  until the clear sweep ends. The counts saturate at 255.
- PERIOD: the whole 32-bit write value is clamped to 0x50000 to 0xFFFFF, so
  a value with any of bits 31:20 set gives 0xFFFFF. INCREMENT[f] follows
  within 64 clk_core cycles.
- FACET: a write sets facet_next, the facet of the next line. The line in
  progress keeps its facet.
- Table index i is {facet, bin}, 0 to 255. A write of TABLE_LO goes to a
  staging register and changes no table word. A write of TABLE_HI writes
  word i as {apb_pwdata, staged low half} in one SRAM write. Reads return the
  SRAM word. The table is not reset.

4. Outcomes where requests meet
===============================

Every case below in which two requests can meet on one address or resource
has the outcome stated, or is stated as free.

.. table:: Outcomes

   ====================================  ===========================================================
   Case                                  Outcome
   ====================================  ===========================================================
   line-bank read against a queued or    the read returns the newest word written by every pixel
   in-flight write to the same address   that precedes the reader
   two pixels of one line at one x_c     the later pixel is a revisit: it reads line n - 3 as
   (revisit)                             absent, and its word replaces the earlier one
   APB table write against a pixel's     a pixel whose table read (stage S7) is clocked after the
   table read                            SRAM write uses the new word; one clocked before uses the
                                         old word. The SRAM write is done in the first cycle
                                         without a pixel read after the request reaches the core
   TABLE_LO written, TABLE_HI not yet    pixels keep using the old word; reads return the old word
   two TABLE_LO writes in a row          the second replaces the staged half
   APB register write against the        order is free within one pixel time; the new value applies
   pixel that uses it                    from the first sample or pixel after the write is done
   APB access during rst_core_n, or      ends with apb_pslverr = 1 and no effect on registers. A
   in flight when it asserts less than   table write that the core had already done stays done
   4 clk_apb cycles after the access
   starts
   rst_core_n asserted while an access   order is free: the access ends either normally or with
   is in flight, 4 or more clk_apb       apb_pslverr = 1
   cycles after it started
   rst_core_n asserted in the clk_core   that word may hold the old word, the new one or neither,
   cycle in which the core writes a      and the access ends with apb_pslverr = 1; every other
   TABLE_HI word into the table          table word keeps its contents, in whatever order the
                                         reset reaches the core's flops
   access in the first clk_apb cycle     ends with apb_pslverr = 1, since the APB side sees the core
   after rst_core_n rises, rst_apb_n     reset released 2 to 3 clk_apb cycles later
   having risen 2 or more clk_apb
   cycles earlier
   APB access during rst_apb_n           apb_pready stays 0; nothing is started
   access in the first clk_apb cycle     apb_pready stays 0 until the APB logic leaves reset, 2
   after rst_apb_n rises, rst_core_n     clk_apb cycles after the rise; the access then completes
   having risen 2 or more clk_apb        normally
   cycles earlier
   access in the first clk_apb cycle     ends either normally or with apb_pslverr = 1 (free)
   after both resets have risen, less
   than 2 clk_apb cycles apart
   rst_apb_n while an access is in       the core completes the access it has taken and drops the
   flight                                acknowledge; the master sees no response
   start of scan during the clear        ignored, as are all samples; no line starts
   sweep
   start of scan earlier than half a     ignored and counted as rejected (doubled start of scan)
   period after the last accepted one
   FACET write against a start of scan   order is free within one sample: the line takes either
   in the same cycle                     the written or the old facet_next
   FACET write against a missed start    facet_next takes the written value, and ref_facet still
   of scan (timeout) in the same cycle   advances by one
   PERIOD[f] write against a start of    the line uses INC[f] and P[f] as they stand at its start;
   scan of facet f                       INC[f] may lag P[f] by up to 64 cycles
   PERIOD[f] write against the loop      the written value stands
   update of P[f], in the cycle of the
   start that ends a line of facet f or
   the next
   CONTROL write against a loop update   the update uses either the old or the new G
   STATUS write against a missed or      order is free
   rejected count step or a queue
   overflow in the same cycle
   ====================================  ===========================================================

5. Reset
========

Each reset is held low for at least 160 ns with both clocks running. After
``rst_core_n`` rises, the core leaves reset two clk_core cycles later and the
clear sweep then takes 512 cycles, during which the ADC port ignores every
sample. After ``rst_apb_n`` rises, the APB slave leaves reset two clk_apb
cycles later. A reset of one domain changes no flop of the other domain
asynchronously.
