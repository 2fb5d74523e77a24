#!/usr/bin/env python3
# ===========================================================================
# scanrx_model.py
# Bit-exact reference model at the feature-pixel port
# ===========================================================================

from gen_coef import coef_table

TAPS = 6

# ---------------------------------------------------------------------------
# Sizes and formats
# ---------------------------------------------------------------------------

PHASES        = 32
FACETS        = 8
BINS          = 32
TABLE_WORDS   = FACETS * BINS
LINE_PIXELS   = 1024
SLOTS         = 3
SAMPLE_MAX    = 4095
FRACTION_BITS = 22
PERIOD_MIN    = 0x50000
PERIOD_MAX    = 0xFFFFF
PERIOD_RESET  = 0x80000
ELAPSED_MAX   = 16383
COUNT_MAX     = 255
LINE_MASK     = 0xFFFFFFFF
ACC_MASK      = 0xFFFFFFFF
LOOP_SHIFT    = 4
THRESHOLD     = 0x800
ID_VALUE      = 0x53520001

CHANNELS = ("fsc", "halo", "fl1", "fl2")
FSC, HALO, FL1, FL2 = range(4)

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ADDR_ID         = 0x000
ADDR_CONTROL    = 0x004
ADDR_THRESHOLD  = 0x008
ADDR_FACET      = 0x00C
ADDR_STATUS     = 0x010
ADDR_LINE_COUNT = 0x014
ADDR_PERIOD     = 0x020
ADDR_INCREMENT  = 0x040
ADDR_TABLE      = 0x800

# case file operations
OP_WRITE       = 1
OP_READ        = 2
OP_READ_ERROR  = 3

# A write that must end with apb_pslverr and change nothing.
OP_WRITE_ERROR = 4


class ModelError(Exception):
    pass


def period_addr(facet):
    return ADDR_PERIOD + 4 * facet


def increment_addr(facet):
    return ADDR_INCREMENT + 4 * facet


def table_lo_addr(index):
    return ADDR_TABLE + 8 * index


def table_hi_addr(index):
    return ADDR_TABLE + 8 * index + 4


def decode(addr):
    """Return (register, index) for a mapped address, None otherwise."""
    if addr & 3 or not 0 <= addr <= 0xFFF:
        raise ModelError(f"address 0x{addr:03x} is not a word address")
    if addr >= ADDR_TABLE:
        offset = addr - ADDR_TABLE
        return ("table_hi" if offset & 4 else "table_lo", offset >> 3)
    if ADDR_PERIOD <= addr < ADDR_PERIOD + 4 * FACETS:
        return ("period", (addr - ADDR_PERIOD) >> 2)
    if ADDR_INCREMENT <= addr < ADDR_INCREMENT + 4 * FACETS:
        return ("increment", (addr - ADDR_INCREMENT) >> 2)
    named = {
        ADDR_ID:         "id",
        ADDR_CONTROL:    "control",
        ADDR_THRESHOLD:  "threshold",
        ADDR_FACET:      "facet",
        ADDR_STATUS:     "status",
        ADDR_LINE_COUNT: "line_count",
    }
    if addr in named:
        return (named[addr], 0)
    return None


READ_ONLY = ("id", "line_count", "increment")


# ---------------------------------------------------------------------------
# Stimulus word
# ---------------------------------------------------------------------------

def pack_stim(valid, sos=0, sos_time=0, fsc=0, halo=0, fl1=0, fl2=0):
    return (valid << 53 | sos << 52 | sos_time << 48
            | fl2 << 36 | fl1 << 24 | halo << 12 | fsc)


def unpack_stim(word):
    return dict(
        valid=word >> 53 & 1,
        sos=word >> 52 & 1,
        sos_time=word >> 48 & 0xF,
        fl2=word >> 36 & 0xFFF,
        fl1=word >> 24 & 0xFFF,
        halo=word >> 12 & 0xFFF,
        fsc=word & 0xFFF,
    )


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def rnd10(value):
    if value >= 0:
        return (value + 512) >> 10
    return -((-value + 512) >> 10)


def sat12(value):
    return clamp(value, 0, SAMPLE_MAX)


def apply_gain(value, gain):
    return min(SAMPLE_MAX, (value * gain + 512) >> 10)


def ratio(f1, f2):
    total = f1 + f2
    if total == 0:
        return 0
    return min(255, (256 * f1) // total)


def increment_of(period):
    return (1 << 40) // period


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_feature(scatter, halo, ratio_value, width, x_c, facet, first, line):
    return (scatter | halo << 12 | ratio_value << 24 | width << 32
            | x_c << 43 | facet << 53 | first << 56 | (line & 0x7F) << 57)


# ---------------------------------------------------------------------------
# Interpretation choices
# ---------------------------------------------------------------------------

# A PERIOD write is clamped as a whole 32-bit value: any of bits 31:20 set
# is above the range.
def period_from_write(data):
    return clamp(data & 0xFFFFFFFF, PERIOD_MIN, PERIOD_MAX)


# A pixel lies d = f / 2^22 x P / 1024 samples before its strobe sample, as
# one pixel spans P / 1024 samples. floor(32 d) on f[21:10] and the Q12.4
# period P[19:4] therefore needs a shift by 21.
PHASE_SHIFT = 21


def filter_phase(fraction, spp):
    return min(PHASES - 1, ((fraction >> 10) * spp) >> PHASE_SHIFT)


# One staging register serves the whole table. TABLE_HI[i] commits the low
# half staged last, whichever index its TABLE_LO write named. The staged
# half is unknown from core reset until the first TABLE_LO write.
STAGED_UNKNOWN = None

# The model has no write queue, so STATUS[1] reads 0.
QUEUE_OVERFLOW = 0


# ---------------------------------------------------------------------------
# Pixel record
# ---------------------------------------------------------------------------

class Pixel:
    __slots__ = ("cycle", "sample", "line", "facet", "first", "x_raw",
                 "fraction", "phase", "index", "word", "filtered", "rounded",
                 "corrected", "x_c", "clamped", "revisit", "run", "width",
                 "reads", "ratio", "data")

    def __repr__(self):
        return (f"Pixel(line={self.line}, x_raw={self.x_raw}, x_c={self.x_c}, "
                f"phase={self.phase}, data=0x{self.data:016x})")


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class ScanRxModel:

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.coefs = coef_table(taps)

        # registers
        self.loop_shift = LOOP_SHIFT
        self.threshold = THRESHOLD
        self.missed = 0
        self.rejected = 0
        self.lines_started = 0
        self.table = [None] * TABLE_WORDS
        self.staged = STAGED_UNKNOWN

        # facet timing
        self.period = [PERIOD_RESET] * FACETS
        self.increment = [increment_of(PERIOD_RESET)] * FACETS
        self.facet_next = 0
        self.line_facet = 0
        self.ref_facet = 0
        self.elapsed = 0
        self.locked = False
        self.measurable = False
        self.t_last = 0
        self.acc = 0
        self.active = False
        self.inc_cur = 0
        self.spp_cur = 0

        # per line
        self.line = -1
        self.highest = 0
        self.run_prev = 0

        # samples and line buffer
        self.history = [[] for _ in CHANNELS]
        self.samples = 0
        self.cycles = 0
        self.slots = [[None] * LINE_PIXELS for _ in range(SLOTS)]
        self.events = []
        self.line_starts = []

    # -----------------------------------------------------------------------
    # APB
    # -----------------------------------------------------------------------

    def apb_write(self, addr, data):
        """Apply a write. Return True when the access ends with apb_pslverr."""
        target = decode(addr)
        if target is None or target[0] in READ_ONLY:
            return True
        name, index = target
        data &= 0xFFFFFFFF

        if name == "control":
            self.loop_shift = data & 0xF
        elif name == "threshold":
            self.threshold = data & 0xFFF
        elif name == "facet":
            self.facet_next = data & 7
        elif name == "status":
            self.missed = 0
            self.rejected = 0
        elif name == "period":
            self.set_period(index, period_from_write(data))
        elif name == "table_lo":
            self.staged = data
        elif name == "table_hi":
            if self.staged is STAGED_UNKNOWN:
                raise ModelError("TABLE_HI written before any TABLE_LO")
            self.table[index] = data << 32 | self.staged
        return False

    def apb_read(self, addr):
        """Return (data, error) of a read."""
        target = decode(addr)
        if target is None:
            return 0, True
        name, index = target

        if name == "id":
            return ID_VALUE, False
        if name == "control":
            return self.loop_shift, False
        if name == "threshold":
            return self.threshold, False
        if name == "facet":
            return self.line_facet | self.facet_next << 4 | int(self.locked) << 8, False
        if name == "status":
            return QUEUE_OVERFLOW << 1 | self.missed << 8 | self.rejected << 16, False
        if name == "line_count":
            return self.lines_started & LINE_MASK, False
        if name == "period":
            return self.period[index], False
        if name == "increment":
            return self.increment[index], False

        word = self.table[index]
        if word is None:
            raise ModelError(f"table word {index} read before it was written")
        if name == "table_lo":
            return word & 0xFFFFFFFF, False
        return word >> 32, False

    def set_period(self, facet, value):
        # INC follows at once here. The block takes up to 64 cycles, so cases
        # keep every start of facet f well clear of a change of P[f].
        self.period[facet] = clamp(value, PERIOD_MIN, PERIOD_MAX)
        self.increment[facet] = increment_of(self.period[facet])

    # -----------------------------------------------------------------------
    # Samples
    # -----------------------------------------------------------------------

    def cycle(self, word):
        """Present one clk_core cycle. Return the pixel strobed, or None."""
        fields = unpack_stim(word)
        pixel = None
        if fields["valid"]:
            pixel = self.sample(fields["fsc"], fields["halo"], fields["fl1"],
                                fields["fl2"], fields["sos"], fields["sos_time"])
        self.cycles += 1
        return pixel

    def sample(self, fsc, halo, fl1, fl2, sos=0, sos_time=0):
        """Present one valid sample. Return the pixel strobed, or None."""
        for channel, value in zip(self.history, (fsc, halo, fl1, fl2)):
            channel.append(value)

        strobe = self.facet_timing(sos, sos_time)
        pixel = None
        if strobe is not None:
            pixel = self.make_pixel(*strobe)
        self.samples += 1
        return pixel

    def log(self, kind):
        self.events.append((self.cycles, self.samples, kind))

    # -----------------------------------------------------------------------
    # Facet timing
    # -----------------------------------------------------------------------

    def facet_timing(self, sos, t):
        accepted = False
        if sos:
            half_period = self.period[self.ref_facet] >> 9
            if not self.locked or self.elapsed + 1 >= half_period:
                accepted = True
            else:
                # A doubled start of scan only loses its flag. Its sample
                # still counts, strobes and can take a timeout.
                self.rejected = min(COUNT_MAX, self.rejected + 1)
                self.log("rejected")

        if accepted:
            return self.start_line(t)

        self.elapsed = min(ELAPSED_MAX, self.elapsed + 1)
        strobe = None
        if self.active:
            before = self.acc >> FRACTION_BITS
            self.acc = (self.acc + self.inc_cur) & ACC_MASK
            x_raw = self.acc >> FRACTION_BITS
            if x_raw != before:
                strobe = (x_raw, self.acc & ((1 << FRACTION_BITS) - 1), False)
                if x_raw == LINE_PIXELS - 1:
                    self.active = False

        if self.locked:
            ref_samples = self.period[self.ref_facet] >> 8
            if self.elapsed >= (3 * ref_samples) // 2:
                self.elapsed -= ref_samples
                self.ref_facet = (self.ref_facet + 1) % FACETS
                self.facet_next = (self.facet_next + 1) % FACETS
                self.measurable = False
                self.missed = min(COUNT_MAX, self.missed + 1)
                self.log("missed")
        return strobe

    def start_line(self, t):
        facet = self.facet_next
        inc = self.increment[facet]
        spp = self.period[facet] >> 4

        # period loop
        if self.measurable:
            interval = 256 * (self.elapsed + 1) + 16 * (self.t_last - t)
            old = self.period[self.line_facet]
            self.set_period(self.line_facet, old + ((interval - old) >> self.loop_shift))
            if self.period[self.line_facet] != old:
                self.log(("period", self.line_facet))

        if self.active:
            self.log(("ended_early", self.line))
        self.line_facet = facet
        self.ref_facet = facet
        self.facet_next = (facet + 1) % FACETS
        self.inc_cur = inc
        self.spp_cur = spp
        self.acc = (t * inc) >> 4
        self.active = True
        self.elapsed = 0
        self.t_last = t
        self.locked = True
        self.measurable = True

        self.line += 1
        self.lines_started += 1
        self.log("accepted")
        self.line_starts.append((self.line, facet, self.cycles, inc, spp, t))
        return (self.acc >> FRACTION_BITS, self.acc & ((1 << FRACTION_BITS) - 1), True)

    # -----------------------------------------------------------------------
    # Pixel path
    # -----------------------------------------------------------------------

    def make_pixel(self, x_raw, fraction, first):
        pixel = Pixel()
        pixel.cycle = self.cycles
        pixel.sample = self.samples
        pixel.line = self.line
        pixel.facet = self.line_facet
        pixel.first = first
        pixel.x_raw = x_raw
        pixel.fraction = fraction

        # resampler
        pixel.phase = filter_phase(fraction, self.spp_cur)
        row = self.coefs[pixel.phase]
        newest = self.samples
        pixel.rounded = []
        for channel in self.history:
            total = 0
            for k in range(self.taps):
                if newest - k >= 0:
                    total += channel[newest - k] * row[k]
            pixel.rounded.append(rnd10(total))
        pixel.filtered = [sat12(value) for value in pixel.rounded]

        # correction
        pixel.index = self.line_facet * BINS + (x_raw >> 5)
        word = self.table[pixel.index]
        if word is None:
            raise ModelError(f"pixel reads table word {pixel.index}, never written")
        pixel.word = word
        gains = [word >> (12 * channel) & 0xFFF for channel in range(4)]
        pixel.corrected = [apply_gain(value, gain) for value, gain in zip(pixel.filtered, gains)]
        position = x_raw + signed16(word >> 48)
        pixel.x_c = clamp(position, 0, LINE_PIXELS - 1)
        pixel.clamped = position != pixel.x_c

        # revisit
        if first:
            pixel.revisit = False
            self.highest = pixel.x_c
        else:
            pixel.revisit = pixel.x_c <= self.highest
            self.highest = max(self.highest, pixel.x_c)

        # halo run
        if first:
            self.run_prev = 0
        above = pixel.corrected[HALO] > self.threshold
        pixel.run = self.run_prev + 1 if above else 0
        self.run_prev = pixel.run

        # line buffer
        line = self.line
        pixel.width = pixel.run
        pixel.reads = []
        for back in (1, 2, 3):
            expected = (line - back) & LINE_MASK
            stored = self.slots[(line - back) % SLOTS][pixel.x_c]
            present = stored is not None and stored[1] == expected
            if back == 3 and pixel.revisit:
                present = False
            pixel.reads.append((stored, expected, present))
            if present:
                pixel.width = max(pixel.width, stored[0])
        self.slots[line % SLOTS][pixel.x_c] = (pixel.run, line & LINE_MASK)

        # ratio and record
        pixel.ratio = ratio(pixel.corrected[FL1], pixel.corrected[FL2])
        pixel.data = pack_feature(pixel.corrected[FSC], pixel.corrected[HALO], pixel.ratio,
                                  pixel.width, pixel.x_c, pixel.facet, int(first), line)
        return pixel


# ---------------------------------------------------------------------------
# Case runner
# ---------------------------------------------------------------------------

def run_case(stim, accesses, taps=TAPS):
    """Run stim words with APB accesses (cycle, op, addr, data).

    Return (pixels, results, model), results holding (access, data, error)
    with the model's own outcome of every access.
    """
    model = ScanRxModel(taps)
    pixels = []
    results = []
    position = 0
    for earlier, later in zip(accesses, accesses[1:]):
        if later[0] < earlier[0]:
            raise ModelError(f"APB access at cycle {later[0]} follows one at {earlier[0]}")

    def apply(access):
        cycle, op, addr, data = access
        if op in (OP_WRITE, OP_WRITE_ERROR):
            error = model.apb_write(addr, data)
            results.append((access, data, error))
        else:
            value, error = model.apb_read(addr)
            results.append((access, value, error))

    for index, word in enumerate(stim):
        while position < len(accesses) and accesses[position][0] <= index:
            apply(accesses[position])
            position += 1
        pixel = model.cycle(word)
        if pixel is not None:
            pixels.append(pixel)
    while position < len(accesses):
        apply(accesses[position])
        position += 1
    return pixels, results, model
