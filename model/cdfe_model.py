# ============================================================================
# cdfe_model.py      Bit-exact beat-level reference model of the CDFE
# ============================================================================

from collections import Counter, deque
from dataclasses import dataclass, field

# ============================================================================
# Sizes, limits and register map
# ============================================================================

LANES              = 8
COLUMNS            = 2048
OB_BEATS           = 8
ACTIVE_BEATS       = 256
ROW_BEATS          = OB_BEATS + ACTIVE_BEATS
OB_COLUMNS         = OB_BEATS * LANES
ROW_COLUMNS        = OB_COLUMNS + COLUMNS
LATENCY            = 20
UPDATE_MARGIN      = 32
PIXEL_MAX          = 4095
OUTPUT_MAX         = 65535
RATIO_MAX          = 256
BLEND_SHIFT_MAX    = 10
OB_ROWS_LOG2_MAX   = 4
GAIN_FIELD_BITS    = 14
GAIN_ONE           = 4096
GAIN_WIDTHS        = range(10, 15)
GAIN_WIDTH         = 10

ADDRESS_ID          = 0x0000
ADDRESS_CTRL        = 0x0004
ADDRESS_MERGE_RATIO = 0x0008
ADDRESS_MERGE       = 0x000C
ADDRESS_DEFECT      = 0x0010
ADDRESS_ROWNOISE    = 0x0014
ADDRESS_BLACK       = 0x0018
ADDRESS_FRAME       = 0x001C
ADDRESS_COMMIT      = 0x0020
ADDRESS_PIX_STATUS  = 0x0040
ADDRESS_BLACK_LONG  = 0x0044
ADDRESS_BLACK_SHORT = 0x0048
ADDRESS_ROW_NOISE   = 0x004C
ADDRESS_COEF        = 0x2000

STATUS_LONG_MISSING = 1 << 0
STATUS_ROW_ERROR    = 1 << 1
STATUS_LONG_LIVE    = 1 << 4
STATUS_SHORT_LIVE   = 1 << 5

COEF_RESERVED_MASK  = 0xF0004000

LONG  = 0
SHORT = 1


# ============================================================================
# Configuration
# ============================================================================

@dataclass(frozen=True)
class Settings:
    coef_enable:     bool = False
    badcol_enable:   bool = True
    black_enable:    bool = True
    rownoise_enable: bool = True
    defect_enable:   bool = True
    ratio:           int  = 0x40
    knee:            int  = 0xC00
    blend_shift:     int  = 9
    threshold:       int  = 0x100
    clip:            int  = 0x80
    black_shift:     int  = 2
    ob_rows_log2:    int  = 3
    active_rows:     int  = 0x600

    def __post_init__(self):
        widths = {
            "ratio":        9,
            "knee":         12,
            "blend_shift":  4,
            "threshold":    12,
            "clip":         12,
            "black_shift":  3,
            "ob_rows_log2": 3,
            "active_rows":  11,
        }
        for name, bits in widths.items():
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} = {value} does not fit {bits} bits")

    # field limits
    @property
    def effective_ratio(self):
        return min(self.ratio, RATIO_MAX)

    @property
    def effective_blend_shift(self):
        return min(self.blend_shift, BLEND_SHIFT_MAX)

    @property
    def measured_rows_log2(self):
        return min(self.ob_rows_log2, OB_ROWS_LOG2_MAX)

    # register words
    def register_writes(self):
        ctrl = (int(self.coef_enable)
                | int(self.badcol_enable) << 1
                | int(self.black_enable) << 2
                | int(self.rownoise_enable) << 3
                | int(self.defect_enable) << 4)
        return [
            (ADDRESS_CTRL,        ctrl),
            (ADDRESS_MERGE_RATIO, self.ratio),
            (ADDRESS_MERGE,       self.knee | self.blend_shift << 16),
            (ADDRESS_DEFECT,      self.threshold),
            (ADDRESS_ROWNOISE,    self.clip),
            (ADDRESS_BLACK,       self.black_shift | self.ob_rows_log2 << 4),
            (ADDRESS_FRAME,       self.active_rows),
        ]

    @classmethod
    def from_register_writes(cls, writes):
        words = dict(cls().register_writes())
        for address, data in writes:
            if address in words:
                words[address] = data
        ctrl = words[ADDRESS_CTRL]
        return cls(
            coef_enable=bool(ctrl & 1),
            badcol_enable=bool(ctrl >> 1 & 1),
            black_enable=bool(ctrl >> 2 & 1),
            rownoise_enable=bool(ctrl >> 3 & 1),
            defect_enable=bool(ctrl >> 4 & 1),
            ratio=words[ADDRESS_MERGE_RATIO] & 0x1FF,
            knee=words[ADDRESS_MERGE] & 0xFFF,
            blend_shift=words[ADDRESS_MERGE] >> 16 & 0xF,
            threshold=words[ADDRESS_DEFECT] & 0xFFF,
            clip=words[ADDRESS_ROWNOISE] & 0xFFF,
            black_shift=words[ADDRESS_BLACK] & 0x7,
            ob_rows_log2=words[ADDRESS_BLACK] >> 4 & 0x7,
            active_rows=words[ADDRESS_FRAME] & 0x7FF,
        )


@dataclass(frozen=True)
class Coefficient:
    gain:   int  = GAIN_ONE
    bad:    bool = False
    offset: int  = 0

    @classmethod
    def from_word(cls, word):
        return cls(
            gain=word & 0x3FFF,
            bad=bool(word >> 15 & 1),
            offset=signed(word >> 16 & 0xFFF, 12),
        )


def coefficient_word(gain, offset, bad=False):
    if not 0 <= gain < (1 << GAIN_FIELD_BITS) or not -2048 <= offset < 2048:
        raise ValueError("coefficient field out of range")
    return gain | int(bad) << 15 | (offset & 0xFFF) << 16


# ============================================================================
# Arithmetic
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def round_q4(value):
    return (value + 8) >> 4


# lane steps
def cds(reset, signal):
    return signal - reset


def apply_gain(x, gain, gain_width):
    g = gain >> (GAIN_FIELD_BITS - gain_width)
    return (x * g + (1 << (gain_width - 3))) >> (gain_width - 2)


def left_neighbour(column):
    return column - 2 if column >= 2 else column + 2


def right_neighbour(column):
    return column + 2 if column <= COLUMNS - 3 else column - 2


def average_pair(left, right):
    return (left + right + 1) >> 1


def clip_pixel(value):
    return clamp(value, 0, PIXEL_MAX)


def defect_kind(q, q_left, q_right, threshold):
    if q > max(q_left, q_right) + threshold:
        return "high"
    if q + threshold < min(q_left, q_right):
        return "low"
    return None


# estimator
def row_noise_estimate(ob_differences, reference, clip):
    total = sum(clamp(d - reference, -clip, clip) for d in ob_differences)
    return (total + 32) >> 6


def reference_mean(total, rows_log2):
    return (total + (1 << (rows_log2 + 1))) >> (rows_log2 + 2)


def black_mean(total, rows_log2):
    return (total + (1 << (rows_log2 + 6))) >> (rows_log2 + 7)


def frame_update(state, mean, shift):
    return state + ((mean - state) >> shift)


# merge
def scale_short(short, ratio):
    return (short * min(ratio, RATIO_MAX) + 8) >> 4


def blend_weight(long, knee, blend_shift):
    return clamp(long - knee, 0, 1 << min(blend_shift, BLEND_SHIFT_MAX))


def merge_pixel(short, long, ratio, knee, blend_shift):
    shift = min(blend_shift, BLEND_SHIFT_MAX)
    scaled = scale_short(short, ratio)
    product = (scaled - long) * blend_weight(long, knee, shift)
    half = 1 << (shift - 1) if shift > 0 else 0
    return clamp(long + ((product + half) >> shift), 0, OUTPUT_MAX)


# ============================================================================
# Port records
# ============================================================================

@dataclass(frozen=True)
class AdcCycle:
    valid:       bool  = False
    row_start:   bool  = False
    frame_start: bool  = False
    short:       bool  = False
    ob_row:      bool  = False
    reset:       tuple = (0,) * LANES
    signal:      tuple = (0,) * LANES


@dataclass
class OutputBeat:
    cycle:       int
    line_start:  bool
    line_end:    bool
    frame_start: bool
    frame_end:   bool
    pixels:      tuple
    undefined:   bool = False


def row_cycles(resets, signals, short=False, ob_row=False, frame_start=False):
    if len(resets) != ROW_COLUMNS or len(signals) != ROW_COLUMNS:
        raise ValueError("a row takes 64 OB and 2048 active columns")
    cycles = []
    for beat in range(ROW_BEATS):
        lanes = slice(beat * LANES, (beat + 1) * LANES)
        first = beat == 0
        cycles.append(AdcCycle(
            valid=True,
            row_start=first,
            frame_start=first and frame_start,
            short=first and short,
            ob_row=first and ob_row,
            reset=tuple(resets[lanes]),
            signal=tuple(signals[lanes]),
        ))
    return cycles


def idle_cycles(count):
    return [AdcCycle()] * count


# ============================================================================
# Pixel-domain state
# ============================================================================

@dataclass
class ExposureState:
    parity:          int  = 0
    next_row_index:  int  = 0
    reference_q:     int  = 0
    black_q:         int  = 0
    update_cycle:    int  = None
    previous_levels: tuple = None
    ob_rows_seen:    int  = 0
    measured_rows:   int  = 0
    measure_intact:  bool = True
    reference_total: int  = 0
    black_total:     int  = 0
    output_rows:     int  = 0

    def levels(self):
        return round_q4(self.reference_q), round_q4(self.black_q)


@dataclass
class DelayBank:
    tag:      tuple = None
    complete: bool  = False
    order:    int   = 0
    pixels:   list  = field(default_factory=lambda: [0] * COLUMNS)


@dataclass
class Row:
    exposure:     int
    ob:           bool
    processed:    bool
    settings:     Settings = None
    tag:          tuple    = None
    reference:    int      = 0
    black:        int      = 0
    noise:        int      = 0
    noise_used:   int      = 0
    measured:     bool     = False
    bank:         int      = None
    output_row:   int      = None
    beats:        int      = 0
    ob_values:    list     = field(default_factory=list)
    ob_total:     int      = 0
    black_total:  int      = 0
    beat_cycles:  list     = field(default_factory=lambda: [None] * ACTIVE_BEATS)
    coefficients: list     = field(default_factory=lambda: [None] * COLUMNS)
    gained:       list     = field(default_factory=lambda: [None] * COLUMNS)
    corrected:    list     = field(default_factory=lambda: [None] * COLUMNS)
    clipped:      list     = field(default_factory=lambda: [None] * COLUMNS)
    outputs:      list     = field(default_factory=list)


# ============================================================================
# Model
# ============================================================================

class ColumnFrontEnd:
    def __init__(self, settings=None, coefficients=None, gain_width=GAIN_WIDTH):
        if gain_width not in GAIN_WIDTHS:
            raise ValueError("gain width must be 10 to 14")
        self.gain_width = gain_width
        self.coefficient_words = list(coefficients) if coefficients else [0] * COLUMNS
        if len(self.coefficient_words) != COLUMNS:
            raise ValueError("one coefficient word per column")
        self.cycle = 0
        self.commit_registers = None
        self.commit_pending = False
        self.commit_valid = False
        self.events = Counter()
        self.timing_warnings = []
        self.pixel_reset()
        if settings is not None:
            self.commit(settings)

    # ------------------------------------------------------------------------
    # Resets, commit and register access
    # ------------------------------------------------------------------------

    def pixel_reset(self):
        self.shadow = [None, None]
        self.short_pending = None
        self.exposures = [ExposureState(), ExposureState()]
        self.banks = [DelayBank(), DelayBank()]
        self.next_bank = 0
        self.bank_writes = 0
        self.long_missing = False
        self.row_error = False
        self.last_row_noise = 0
        self.row = None
        self.pending_beats = deque()
        if self.commit_valid:
            self.commit_pending = True

    def apb_reset(self):
        self.commit_pending = False
        self.commit_valid = False

    def commit(self, settings):
        if self.commit_pending:
            return False
        self.commit_registers = settings
        self.commit_pending = True
        self.commit_valid = True
        return True

    def write_coefficient(self, column, word):
        self.coefficient_words[column] = word & 0xFFFFFFFF

    def read_coefficient(self, column):
        return self.coefficient_words[column]

    def read_register(self, address):
        address &= 0xFFFC
        if address == ADDRESS_PIX_STATUS:
            return (STATUS_LONG_MISSING * self.long_missing
                    | STATUS_ROW_ERROR * self.row_error
                    | STATUS_LONG_LIVE * (self.shadow[LONG] is not None)
                    | STATUS_SHORT_LIVE * (self.shadow[SHORT] is not None))
        if address in (ADDRESS_BLACK_LONG, ADDRESS_BLACK_SHORT):
            exposure = LONG if address == ADDRESS_BLACK_LONG else SHORT
            reference, black = self.exposures[exposure].levels()
            return (reference & 0xFFFF) << 16 | (black & 0xFFFF)
        if address == ADDRESS_ROW_NOISE:
            return self.last_row_noise & 0xFFFF
        if ADDRESS_COEF <= address < ADDRESS_COEF + 4 * COLUMNS:
            return self.coefficient_words[(address - ADDRESS_COEF) >> 2]
        raise ValueError(f"address {address:#06x} is not a pixel-domain register")

    def clear_status(self, mask):
        if mask & STATUS_LONG_MISSING:
            self.long_missing = False
        if mask & STATUS_ROW_ERROR:
            self.row_error = False

    # ------------------------------------------------------------------------
    # Cycle stepping
    # ------------------------------------------------------------------------

    def step(self, adc):
        self._capture(adc, self.cycle)
        beat = None
        if self.pending_beats and self.pending_beats[0].cycle <= self.cycle:
            beat = self.pending_beats.popleft()
            if beat.cycle != self.cycle:
                raise RuntimeError(f"beat for cycle {beat.cycle} missed its slot")
        self.cycle += 1
        return beat

    def run(self, cycles, drain=True):
        beats = [self.step(adc) for adc in cycles]
        if drain:
            while self.pending_beats:
                beats.append(self.step(AdcCycle()))
        return [beat for beat in beats if beat is not None]

    def _capture(self, adc, cycle):
        if not adc.valid:
            if self.row is not None:
                self._break_row()
            return

        if adc.row_start:
            if self.row is not None:
                self._break_row()
            self._start_row(adc, cycle)
        elif self.row is None:
            return

        self._take_beat(adc, cycle)

    # ------------------------------------------------------------------------
    # Row start
    # ------------------------------------------------------------------------

    def _start_row(self, adc, cycle):
        exposure = SHORT if adc.short else LONG
        state = self.exposures[exposure]
        if adc.frame_start:
            self._frame_start(exposure)

        settings = self.shadow[exposure]
        row = Row(exposure=exposure, ob=adc.ob_row, processed=settings is not None,
                  settings=settings)
        row.tag = (state.parity, state.next_row_index)
        state.next_row_index += 1
        self.row = row
        if not row.processed:
            return

        # estimator levels
        reference, black = state.levels()
        recent = state.update_cycle is not None and cycle - state.update_cycle < UPDATE_MARGIN
        if recent and state.previous_levels != (reference, black):
            self.timing_warnings.append((cycle, exposure))
        row.reference = reference
        row.black = black if settings.black_enable else 0

        # measured OB rows
        if row.ob:
            if state.ob_rows_seen < 1 << settings.measured_rows_log2:
                row.measured = True
            state.ob_rows_seen += 1

        # delay banks and output rows
        if exposure == LONG:
            row.bank = self.next_bank
            self.next_bank ^= 1
        elif not row.ob:
            row.bank = self._find_long_row(row.tag)
            if row.bank is None:
                self.long_missing = True
                self.events["long_missing_rows"] += 1
            row.output_row = state.output_rows
            state.output_rows += 1

    def _frame_start(self, exposure):
        if exposure == LONG and self.commit_pending:
            self.shadow[LONG] = self.commit_registers
            self.short_pending = self.commit_registers
            self.commit_pending = False
        elif exposure == SHORT and self.short_pending is not None:
            self.shadow[SHORT] = self.short_pending
            self.short_pending = None

        state = self.exposures[exposure]
        state.next_row_index = 0
        if self.shadow[exposure] is None:
            return
        state.parity ^= 1
        state.ob_rows_seen = 0
        state.measured_rows = 0
        state.measure_intact = True
        state.reference_total = 0
        state.black_total = 0
        state.output_rows = 0

    def _find_long_row(self, tag):
        matches = [i for i, bank in enumerate(self.banks) if bank.tag == tag]
        if not matches:
            return None
        return max(matches, key=lambda i: self.banks[i].order)

    # ------------------------------------------------------------------------
    # Beats
    # ------------------------------------------------------------------------

    def _take_beat(self, adc, cycle):
        row = self.row
        beat = row.beats
        row.beats += 1
        if row.processed:
            if beat < OB_BEATS:
                self._ob_beat(row, adc, beat)
            else:
                self._active_beat(row, adc, beat - OB_BEATS, cycle)

        if row.beats == ROW_BEATS:
            self._end_row(row, cycle)
            self.row = None

    def _ob_beat(self, row, adc, beat):
        row.ob_values.extend(cds(r, s) for r, s in zip(adc.reset, adc.signal))
        if beat < OB_BEATS - 1:
            return

        # row-noise estimate
        settings = row.settings
        row.noise = row_noise_estimate(row.ob_values, row.reference, settings.clip)
        row.noise_used = row.noise if settings.rownoise_enable else 0
        self.last_row_noise = row.noise
        self.events["ob_values_clipped"] += sum(
            abs(d - row.reference) > settings.clip for d in row.ob_values)
        if row.measured:
            row.ob_total = sum(row.ob_values)

    def _active_beat(self, row, adc, beat, cycle):
        row.beat_cycles[beat] = cycle
        for lane in range(LANES):
            column = beat * LANES + lane
            coefficient = self._coefficient(row.settings, column)
            x = cds(adc.reset[lane], adc.signal[lane]) - coefficient.offset
            row.coefficients[column] = coefficient
            row.gained[column] = apply_gain(x, coefficient.gain, self.gain_width)

        if beat == 0 and row.exposure == LONG:
            self._claim_bank(row)
        if beat > 0:
            self._finish_beat(row, beat - 1)
        if beat == ACTIVE_BEATS - 1:
            self._finish_beat(row, beat)

    def _coefficient(self, settings, column):
        if not settings.coef_enable:
            return Coefficient()
        coefficient = Coefficient.from_word(self.coefficient_words[column])
        if coefficient.bad and not settings.badcol_enable:
            return Coefficient(coefficient.gain, False, coefficient.offset)
        return coefficient

    def _claim_bank(self, row):
        bank = self.banks[row.bank]
        self.bank_writes += 1
        bank.tag = row.tag
        bank.complete = False
        bank.order = self.bank_writes

    # ------------------------------------------------------------------------
    # Column corrections
    # ------------------------------------------------------------------------

    def _corrected(self, row, column):
        if row.corrected[column] is None:
            if row.coefficients[column].bad:
                value = average_pair(row.gained[left_neighbour(column)],
                                     row.gained[right_neighbour(column)])
                self.events["bad_replaced"] += 1
            else:
                value = row.gained[column]
            row.corrected[column] = value
        return row.corrected[column]

    def _clipped(self, row, column):
        if row.clipped[column] is None:
            z = self._corrected(row, column) - row.black - row.noise_used
            if z < 0:
                self.events["clipped_low"] += 1
            elif z > PIXEL_MAX:
                self.events["clipped_high"] += 1
            row.clipped[column] = clip_pixel(z)
        return row.clipped[column]

    def _defect_corrected(self, row, column):
        q = self._clipped(row, column)
        if not row.settings.defect_enable:
            return q
        q_left = self._clipped(row, left_neighbour(column))
        q_right = self._clipped(row, right_neighbour(column))
        kind = defect_kind(q, q_left, q_right, row.settings.threshold)
        if kind is None:
            return q
        self.events["defect_" + kind] += 1
        return average_pair(q_left, q_right)

    # ------------------------------------------------------------------------
    # Beat completion, delay banks and merge
    # ------------------------------------------------------------------------

    def _finish_beat(self, row, beat):
        columns = range(beat * LANES, (beat + 1) * LANES)
        pixels = [self._defect_corrected(row, column) for column in columns]
        if row.measured:
            row.black_total += sum(self._corrected(row, c) - row.noise_used for c in columns)

        if row.exposure == LONG:
            self.banks[row.bank].pixels[columns.start:columns.stop] = pixels
        elif not row.ob:
            self._output_beat(row, beat, pixels)

    def _output_beat(self, row, beat, pixels):
        settings = row.settings
        if row.bank is None:
            merged = tuple(scale_short(short, settings.ratio) for short in pixels)
            undefined = False
        else:
            bank = self.banks[row.bank]
            longs = bank.pixels[beat * LANES:(beat + 1) * LANES]
            merged = tuple(self._merge(short, long, settings) for short, long in zip(pixels, longs))
            undefined = not bank.complete

        last = beat == ACTIVE_BEATS - 1
        output = OutputBeat(
            cycle=row.beat_cycles[beat] + LATENCY,
            line_start=beat == 0,
            line_end=last,
            frame_start=beat == 0 and row.output_row == 0,
            frame_end=last and row.output_row == settings.active_rows - 1,
            pixels=merged,
            undefined=undefined,
        )
        row.outputs.append(output)
        self.pending_beats.append(output)

    def _merge(self, short, long, settings):
        weight = blend_weight(long, settings.knee, settings.effective_blend_shift)
        if weight == 0:
            self.events["merge_long"] += 1
        elif weight == 1 << settings.effective_blend_shift:
            self.events["merge_short"] += 1
        else:
            self.events["merge_blend"] += 1
        return merge_pixel(short, long, settings.ratio, settings.knee, settings.blend_shift)

    # ------------------------------------------------------------------------
    # Row end, row errors and the frame update
    # ------------------------------------------------------------------------

    def _end_row(self, row, cycle):
        if not row.processed:
            return
        if row.exposure == LONG:
            self.banks[row.bank].complete = True
        if row.measured:
            self._measured_row_done(row, cycle)

    def _measured_row_done(self, row, cycle):
        state = self.exposures[row.exposure]
        state.reference_total += row.ob_total
        state.black_total += row.black_total
        state.measured_rows += 1
        rows_log2 = row.settings.measured_rows_log2
        if state.measured_rows < 1 << rows_log2 or not state.measure_intact:
            return

        shift = row.settings.black_shift
        state.previous_levels = state.levels()
        state.reference_q = frame_update(
            state.reference_q, reference_mean(state.reference_total, rows_log2), shift)
        state.black_q = frame_update(
            state.black_q, black_mean(state.black_total, rows_log2), shift)
        state.update_cycle = cycle
        self.events["frame_updates"] += 1

    def _break_row(self):
        row = self.row
        self.row = None
        if not row.processed:
            return
        self.row_error = True
        self.events["row_errors"] += 1
        for output in row.outputs:
            output.undefined = True
        if row.measured:
            self.exposures[row.exposure].measure_intact = False
