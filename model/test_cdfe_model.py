# ============================================================================
# test_cdfe_model.py      Hand-computed checks of the CDFE model
# ============================================================================

from dataclasses import replace

import pytest

import cdfe_model as cdfe
import make_golden
from cdfe_model import ColumnFrontEnd, Settings, coefficient_word

# ============================================================================
# Traffic helpers
# ============================================================================

# knee at full scale keeps the blend weight at 0, so the output is the long pixel
PASS_LONG = Settings(
    coef_enable=False,
    badcol_enable=False,
    black_enable=False,
    rownoise_enable=False,
    defect_enable=False,
    ratio=256,
    knee=4095,
    blend_shift=0,
    active_rows=1,
)


def row(active=0, ob=0, short=False, ob_row=False, frame_start=False):
    active = [active] * cdfe.COLUMNS if isinstance(active, int) else list(active)
    ob = [ob] * cdfe.OB_COLUMNS if isinstance(ob, int) else list(ob)
    differences = ob + active
    resets = [min(max(100, -d), 4095 - d) for d in differences]
    signals = [r + d for r, d in zip(resets, differences)]
    return cdfe.row_cycles(resets, signals, short, ob_row, frame_start)


def empty_slot():
    return cdfe.idle_cycles(cdfe.ROW_BEATS)


def output_rows(beats):
    assert len(beats) % cdfe.ACTIVE_BEATS == 0
    rows = []
    for first in range(0, len(beats), cdfe.ACTIVE_BEATS):
        rows.append([p for beat in beats[first:first + cdfe.ACTIVE_BEATS] for p in beat.pixels])
    return rows


def long_output(active, settings, coefficients=None, gain_width=12, ob=0):
    model = ColumnFrontEnd(settings, coefficients, gain_width)
    traffic = row(active, ob, frame_start=True) + row(0, short=True, frame_start=True)
    (pixels,) = output_rows(model.run(traffic))
    return pixels


def unity_coefficients():
    return [coefficient_word(cdfe.GAIN_ONE, 0) for _ in range(cdfe.COLUMNS)]


# ============================================================================
# Registers and coefficient words
# ============================================================================

def test_reset_values_match_register_map():
    assert dict(Settings().register_writes()) == {
        0x0004: 0x0000001E,
        0x0008: 0x00000040,
        0x000C: 0x00090C00,
        0x0010: 0x00000100,
        0x0014: 0x00000080,
        0x0018: 0x00000032,
        0x001C: 0x00000600,
    }


def test_settings_round_trip_and_field_limits():
    settings = Settings(coef_enable=True, ratio=300, blend_shift=15, ob_rows_log2=6, active_rows=4)
    assert Settings.from_register_writes(settings.register_writes()) == settings
    assert settings.effective_ratio == 256
    assert settings.effective_blend_shift == 10
    assert settings.measured_rows_log2 == 4
    with pytest.raises(ValueError):
        Settings(ratio=512)


def test_coefficient_word_fields():
    word = coefficient_word(5120, -300, bad=True) | cdfe.COEF_RESERVED_MASK
    assert word == 0xFED4D400
    decoded = cdfe.Coefficient.from_word(word)
    assert (decoded.gain, decoded.bad, decoded.offset) == (5120, True, -300)


def test_gain_width_limits():
    for width in (9, 15):
        with pytest.raises(ValueError):
            ColumnFrontEnd(gain_width=width)


# ============================================================================
# Lane arithmetic
# ============================================================================

def test_cds_offset_and_gain_rounding():
    assert cdfe.cds(100, 1100) == 1000
    assert cdfe.apply_gain(1000 - 50, 5120, 12) == 1188
    assert cdfe.apply_gain(-3, 5120, 12) == -4
    assert cdfe.apply_gain(1, 6144, 12) == 2
    assert cdfe.apply_gain(-1, 6144, 12) == -1
    for width in cdfe.GAIN_WIDTHS:
        for x in (-6142, -1, 0, 1, 6143):
            assert cdfe.apply_gain(x, cdfe.GAIN_ONE, width) == x


def test_gain_width_drops_low_gain_bits():
    assert cdfe.apply_gain(1000, 0x1FFF, 14) == 2000
    assert cdfe.apply_gain(1000, 0x1FFF, 12) == 1999
    assert cdfe.apply_gain(1000, 0x1FFF, 10) == 1996
    assert cdfe.apply_gain(1000, 4096 + 15, 14) == 1004
    assert cdfe.apply_gain(1000, 4096 + 15, 10) == 1000


@pytest.mark.parametrize("gain_width, expected", [(10, 1996), (12, 1999), (14, 2000)])
def test_gain_through_the_model(gain_width, expected):
    coefficients = unity_coefficients()
    coefficients[5] = coefficient_word(5120, 50)
    coefficients[6] = coefficient_word(cdfe.GAIN_ONE, -300)
    coefficients[7] = coefficient_word(cdfe.GAIN_ONE, 2047)
    coefficients[8] = coefficient_word(0x1FFF, 0)
    active = [100] * cdfe.COLUMNS
    active[5] = 1000
    active[7] = 0
    active[8] = 1000
    settings = replace(PASS_LONG, coef_enable=True)
    pixels = long_output(active, settings, coefficients, gain_width)
    assert pixels[5] == 1188
    assert pixels[6] == 400
    assert pixels[7] == 0
    assert pixels[8] == expected
    assert pixels[9] == 100


def test_coefficients_ignored_without_coef_enable():
    coefficients = [coefficient_word(8192, 100, bad=True)] * cdfe.COLUMNS
    pixels = long_output(700, replace(PASS_LONG, badcol_enable=True), coefficients)
    assert pixels == [700] * cdfe.COLUMNS


def test_bad_columns_at_edges_and_middle():
    active = [200] * cdfe.COLUMNS
    for column, value in {0: 50, 2: 300, 3: 301, 4: 411, 998: 500, 1002: 601,
                          2044: 777, 2045: 1234}.items():
        active[column] = value
    bad = {0, 1, 2, 1000, 2046, 2047}
    coefficients = [coefficient_word(cdfe.GAIN_ONE, 0, c in bad) for c in range(cdfe.COLUMNS)]
    coefficients[2] = coefficient_word(5120, 0, bad=True)

    settings = replace(PASS_LONG, coef_enable=True, badcol_enable=True)
    pixels = long_output(active, settings, coefficients)
    expected = list(active)
    expected[0] = 375
    expected[1] = 301
    expected[2] = 231
    expected[1000] = 551
    expected[2046] = 777
    expected[2047] = 1234
    assert pixels == expected

    pixels = long_output(active, replace(settings, badcol_enable=False), coefficients)
    assert pixels[0] == 50 and pixels[1] == 200 and pixels[2] == 375 and pixels[1000] == 200


def test_neighbour_mirroring_and_pair_rounding():
    assert [cdfe.left_neighbour(c) for c in (0, 1, 2, 2046, 2047)] == [2, 3, 0, 2044, 2045]
    assert [cdfe.right_neighbour(c) for c in (0, 1, 2045, 2046, 2047)] == [2, 3, 2047, 2044, 2045]
    assert cdfe.average_pair(-5, -2) == -3
    assert cdfe.average_pair(-5, -3) == -4
    assert cdfe.average_pair(5, 2) == 4


def test_clip_low_and_high():
    coefficients = unity_coefficients()
    for column in (11, 12, 13):
        coefficients[column] = coefficient_word(8192, 0)
    active = [100] * cdfe.COLUMNS
    active[10] = -50
    active[11] = 3000
    active[12] = 2047
    active[13] = 2048
    active[14] = 4095
    pixels = long_output(active, replace(PASS_LONG, coef_enable=True), coefficients)
    assert pixels[10:15] == [0, 4095, 4094, 4095, 4095]


# ============================================================================
# Defect correction
# ============================================================================

DEFECT_ROW = {0: 1500, 1: 1050, 3: 1300, 500: 899, 501: 900, 598: 1001, 600: 3000,
              1000: 1100, 2046: 1101, 2047: 300}


def defect_row():
    active = [1000] * cdfe.COLUMNS
    for column, value in DEFECT_ROW.items():
        active[column] = value
    return active


def test_defect_high_low_and_none_with_mirroring():
    settings = replace(PASS_LONG, defect_enable=True, threshold=100)
    pixels = long_output(defect_row(), settings)
    expected = defect_row()
    expected[0] = 1000
    expected[1] = 1300
    expected[3] = 1025
    expected[500] = 1000
    expected[600] = 1001
    expected[2046] = 1000
    expected[2047] = 1000
    assert pixels == expected


def test_defect_disabled_keeps_pixels():
    assert long_output(defect_row(), replace(PASS_LONG, threshold=100)) == defect_row()


def test_defect_comparison_without_overflow():
    assert cdfe.defect_kind(4095, 0, 0, 4095) is None
    assert cdfe.defect_kind(0, 4095, 4095, 4094) == "low"
    assert cdfe.defect_kind(0, 4095, 4095, 4095) is None


# ============================================================================
# Merge
# ============================================================================

def test_merge_below_knee_follows_long():
    assert cdfe.scale_short(100, 256) == 1600
    assert cdfe.merge_pixel(100, 1500, 256, 3000, 9) == 1500


def test_merge_inside_blend_rounds_down():
    assert cdfe.merge_pixel(210, 3200, 256, 3000, 9) == 3263
    assert cdfe.merge_pixel(190, 3201, 256, 3000, 9) == 3138


def test_merge_saturated_gives_scaled_short():
    assert cdfe.merge_pixel(1000, 4095, 256, 3000, 9) == 16000
    assert cdfe.merge_pixel(4095, 4095, 256, 0, 9) == 65520


def test_merge_blend_shift_zero_and_ten():
    assert cdfe.merge_pixel(100, 3000, 256, 3000, 0) == 3000
    assert cdfe.merge_pixel(100, 3001, 256, 3000, 0) == 1600
    assert cdfe.merge_pixel(300, 3500, 256, 3000, 10) == 4135
    assert cdfe.merge_pixel(300, 3500, 256, 3000, 15) == 4135
    assert cdfe.blend_weight(4095, 0, 15) == 1024


def test_ratio_above_256_acts_as_256():
    assert cdfe.scale_short(100, 255) == 1594
    assert cdfe.scale_short(100, 300) == 1600
    assert cdfe.scale_short(100, 511) == 1600
    assert cdfe.merge_pixel(1000, 4095, 511, 3000, 9) == 16000


def test_missing_long_row_gives_scaled_short():
    model = ColumnFrontEnd(replace(PASS_LONG, active_rows=2))
    first = row(300, frame_start=True) + row(100, short=True, frame_start=True)
    beats = model.run(first, drain=False)
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_LONG_MISSING == 0

    beats += model.run(row(100, short=True))
    rows = output_rows(beats)
    assert rows == [[300] * cdfe.COLUMNS, [1600] * cdfe.COLUMNS]
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_LONG_MISSING
    assert beats[-1].frame_end and not any(beat.undefined for beat in beats)

    model.clear_status(cdfe.STATUS_LONG_MISSING)
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_LONG_MISSING == 0


def test_short_ob_row_without_long_row_is_not_missing():
    model = ColumnFrontEnd(PASS_LONG)
    traffic = row(0, frame_start=True) + row(0, short=True, ob_row=True, frame_start=True)
    traffic += row(0, short=True, ob_row=True)
    assert model.run(traffic) == []
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_LONG_MISSING == 0


# ============================================================================
# Row noise
# ============================================================================

def test_row_noise_estimate_with_clipping():
    assert cdfe.row_noise_estimate([5] * 60 + [100] * 4, 0, 10) == 5
    assert cdfe.row_noise_estimate([5] * 60 + [100] * 4, 0, 4095) == 11
    assert cdfe.row_noise_estimate([-3] * 64, 0, 4095) == -3
    assert cdfe.row_noise_estimate([70] * 64, 64, 100) == 6
    assert cdfe.row_noise_estimate([-100] * 64, 0, 20) == -20


def test_row_noise_subtracted_from_its_own_row():
    settings = replace(PASS_LONG, rownoise_enable=True, clip=10)
    model = ColumnFrontEnd(settings)
    beats = model.run(row(500, [5] * 60 + [100] * 4, frame_start=True), drain=False)
    assert model.read_register(cdfe.ADDRESS_ROW_NOISE) == 5
    beats += model.run(row(0, -3, short=True, frame_start=True))
    assert model.read_register(cdfe.ADDRESS_ROW_NOISE) == 0xFFFD
    assert output_rows(beats) == [[495] * cdfe.COLUMNS]

    settings = replace(settings, rownoise_enable=False)
    assert long_output(500, settings, ob=[5] * 60 + [100] * 4) == [500] * cdfe.COLUMNS


# ============================================================================
# Reference and black level
# ============================================================================

PEDESTAL_SETTINGS = replace(PASS_LONG, black_enable=True, rownoise_enable=True, clip=4095,
                            black_shift=2, ob_rows_log2=0)


def ob_frame(active=80, ob=64):
    return (row(active, ob, ob_row=True, frame_start=True)
            + row(active, ob, short=True, ob_row=True, frame_start=True))


def test_black_level_converges_to_pedestal():
    model = ColumnFrontEnd(PEDESTAL_SETTINGS)
    history = []
    for frame in range(40):
        assert model.run(ob_frame()) == []
        state = model.exposures[cdfe.LONG]
        history.append((state.reference_q, state.black_q))
        if frame == 2:
            assert model.read_register(cdfe.ADDRESS_BLACK_LONG) == 0x00250013
            assert model.read_register(cdfe.ADDRESS_BLACK_SHORT) == 0x00250013
    assert history[:3] == [(256, 64), (448, 176), (592, 308)]
    assert model.read_register(cdfe.ADDRESS_BLACK_LONG) == 0x00400050
    assert model.read_register(cdfe.ADDRESS_BLACK_SHORT) == 0x00400050


def test_black_level_applies_to_later_rows_of_the_frame():
    settings = replace(PEDESTAL_SETTINGS, black_shift=0)
    model = ColumnFrontEnd(settings)
    traffic = ob_frame() + row(80, 64) + row(0, 64, short=True)
    assert output_rows(model.run(traffic)) == [[64] * cdfe.COLUMNS]
    assert model.read_register(cdfe.ADDRESS_BLACK_LONG) == 0x00400010
    assert model.timing_warnings == []


def test_update_waits_for_all_measured_rows():
    settings = replace(PEDESTAL_SETTINGS, black_shift=0, ob_rows_log2=1)
    model = ColumnFrontEnd(settings)
    model.run(row(80, 64, ob_row=True, frame_start=True))
    assert model.read_register(cdfe.ADDRESS_BLACK_LONG) == 0
    model.run(row(80, 64, ob_row=True))
    assert model.read_register(cdfe.ADDRESS_BLACK_LONG) == 0x00400010


def test_frame_with_too_few_ob_rows_makes_no_update():
    settings = replace(PEDESTAL_SETTINGS, black_shift=0, ob_rows_log2=1)
    model = ColumnFrontEnd(settings)
    model.run(row(80, 64, ob_row=True, frame_start=True) + row(80, 64)
              + row(80, 64, ob_row=True, frame_start=True))
    assert model.read_register(cdfe.ADDRESS_BLACK_LONG) == 0


def test_negative_black_level_reads_signed():
    settings = replace(PEDESTAL_SETTINGS, black_shift=0)
    model = ColumnFrontEnd(settings)
    model.run(row(-40, 0, ob_row=True, frame_start=True))
    assert model.read_register(cdfe.ADDRESS_BLACK_LONG) == 0x0000FFD8


def test_update_too_close_to_next_row_is_flagged():
    settings = replace(PEDESTAL_SETTINGS, black_shift=0)
    model = ColumnFrontEnd(settings)
    model.run(row(80, 64, ob_row=True, frame_start=True) + cdfe.idle_cycles(30) + row(80, 64))
    assert len(model.timing_warnings) == 1
    model = ColumnFrontEnd(settings)
    model.run(row(80, 64, ob_row=True, frame_start=True) + cdfe.idle_cycles(31) + row(80, 64))
    assert model.timing_warnings == []


# ============================================================================
# Delay banks and tags
# ============================================================================

def interleaved_frames(frame_bases, rows_per_frame, long_value, short_value=7):
    slots = {}
    for frame, base in enumerate(frame_bases):
        for r in range(rows_per_frame):
            ob_row = r == 0
            slots[base + 2 * r] = row(long_value(frame, r), ob_row=ob_row, frame_start=r == 0)
            slots[base + 2 * r + 3] = row(short_value, short=True, ob_row=ob_row,
                                          frame_start=r == 0)
    traffic = []
    for slot in range(max(slots) + 1):
        traffic += slots.get(slot, empty_slot())
    return traffic


def long_value(frame, r):
    return 100 + 10 * r + 1000 * frame


@pytest.mark.parametrize("frame_bases", [(0, 6), (0, 8), (0, 12)])
def test_tag_pairing_across_frame_boundary(frame_bases):
    model = ColumnFrontEnd(replace(PASS_LONG, active_rows=2))
    beats = model.run(interleaved_frames(frame_bases, 3, long_value))
    assert output_rows(beats) == [[v] * cdfe.COLUMNS for v in (110, 120, 1110, 1120)]
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_LONG_MISSING == 0
    starts = [i for i, beat in enumerate(beats) if beat.frame_start]
    ends = [i for i, beat in enumerate(beats) if beat.frame_end]
    assert starts == [0, 512] and ends == [511, 1023]


def test_settings_change_between_overlapping_frames():
    first = replace(PASS_LONG, ratio=256, knee=0, blend_shift=0, active_rows=2)
    second = replace(first, ratio=64)
    model = ColumnFrontEnd(first)
    traffic = interleaved_frames((0, 6), 3, lambda frame, r: 500, short_value=100)
    boundary = 6 * cdfe.ROW_BEATS
    beats = model.run(traffic[:boundary], drain=False)
    assert model.commit(second)
    assert not model.commit(first)
    beats += model.run(traffic[boundary:])
    assert output_rows(beats) == [[v] * cdfe.COLUMNS for v in (1600, 1600, 400, 400)]


# ============================================================================
# Latency, markers and processed rows
# ============================================================================

def test_latency_and_output_markers():
    model = ColumnFrontEnd(replace(PASS_LONG, active_rows=2))
    gap = cdfe.idle_cycles(5)
    traffic = []
    for r in range(4):
        traffic += row(r, ob_row=r == 0, frame_start=r == 0) + gap
        traffic += row(r, short=True, ob_row=r == 0, frame_start=r == 0) + gap
    short_beat_cycles = [t for t, adc in enumerate(traffic) if adc.row_start and adc.short]

    seen = []
    for t, adc in enumerate(traffic + cdfe.idle_cycles(40)):
        beat = model.step(adc)
        if beat is not None:
            assert beat.cycle == t
            seen.append(beat)

    assert len(seen) == 3 * cdfe.ACTIVE_BEATS
    for n, beat in enumerate(seen):
        output_row, a = divmod(n, cdfe.ACTIVE_BEATS)
        start = short_beat_cycles[output_row + 1]
        assert beat.cycle == start + cdfe.OB_BEATS + a + 20
        assert beat.line_start == (a == 0)
        assert beat.line_end == (a == 255)
        assert beat.frame_start == (a == 0 and output_row == 0)
        assert beat.frame_end == (a == 255 and output_row == 1)
        assert beat.pixels == (output_row + 1,) * cdfe.LANES


def test_rows_discarded_until_settings_load():
    model = ColumnFrontEnd(PASS_LONG)
    assert model.run(row(5, short=True)) == []
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) == 0

    model.run(row(300, frame_start=True))
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) == cdfe.STATUS_LONG_LIVE
    assert model.run(row(5, short=True)) == []
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) == cdfe.STATUS_LONG_LIVE

    beats = model.run(row(5, short=True, frame_start=True))
    assert output_rows(beats) == [[300] * cdfe.COLUMNS]
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) == (
        cdfe.STATUS_LONG_LIVE | cdfe.STATUS_SHORT_LIVE)


def test_pixel_reset_reloads_committed_settings():
    settings = replace(PASS_LONG, ratio=128, knee=0)
    model = ColumnFrontEnd(settings)
    model.run(row(300, frame_start=True) + row(5, short=True, frame_start=True))
    model.pixel_reset()
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) == 0
    assert model.run(row(5, short=True, frame_start=True)) == []
    beats = model.run(row(300, frame_start=True) + row(50, short=True, frame_start=True))
    assert output_rows(beats) == [[400] * cdfe.COLUMNS]


def test_apb_reset_stops_the_resend_after_a_pixel_reset():
    model = ColumnFrontEnd(PASS_LONG)
    model.run(row(300, frame_start=True) + row(5, short=True, frame_start=True))
    model.apb_reset()
    model.pixel_reset()
    assert model.run(row(300, frame_start=True) + row(5, short=True, frame_start=True)) == []
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) == 0


def test_coefficient_written_between_frames_applies_to_next_frame():
    model = ColumnFrontEnd(replace(PASS_LONG, coef_enable=True), unity_coefficients())
    frame = row(300, frame_start=True) + row(5, short=True, frame_start=True)
    first = output_rows(model.run(frame))[0]
    model.write_coefficient(5, coefficient_word(8192, 100))
    assert model.read_register(cdfe.ADDRESS_COEF + 4 * 5) == 0x00642000
    second = output_rows(model.run(frame))[0]
    assert first[5] == 300 and second[5] == 400 and second[4] == 300


def test_row_errors_end_the_row_and_traffic_resumes():
    model = ColumnFrontEnd(replace(PASS_LONG, active_rows=3))
    cut_short = row(0, short=True, frame_start=True)[:100] + cdfe.idle_cycles(1)
    traffic = row(300, frame_start=True) + cut_short
    beats = model.run(traffic, drain=False)
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_ROW_ERROR
    model.clear_status(cdfe.STATUS_ROW_ERROR)

    # long row 1 is cut by the start of long row 2
    traffic = row(400)[:50] + row(500) + cdfe.idle_cycles(10)
    traffic += row(0, short=True) + row(0, short=True)
    beats += model.run(traffic)
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_ROW_ERROR

    undefined = [beat for beat in beats if beat.undefined]
    defined = [beat for beat in beats if not beat.undefined]
    assert len(undefined) == (100 - cdfe.OB_BEATS - 1) + cdfe.ACTIVE_BEATS
    assert output_rows(defined) == [[500] * cdfe.COLUMNS]
    assert defined[-1].frame_end


def test_valid_beats_outside_a_row_are_ignored():
    model = ColumnFrontEnd(PASS_LONG)
    stray = cdfe.AdcCycle(valid=True, frame_start=True, short=True, signal=(999,) * cdfe.LANES)
    traffic = row(300, frame_start=True) + [stray] * 3 + row(5, short=True, frame_start=True)
    assert output_rows(model.run(traffic)) == [[300] * cdfe.COLUMNS]
    assert model.read_register(cdfe.ADDRESS_PIX_STATUS) & cdfe.STATUS_ROW_ERROR == 0


# ============================================================================
# Golden vectors
# ============================================================================

def read_hex(name):
    return [int(line, 16) for line in (make_golden.OUTPUT_DIRECTORY / name).read_text().split()]


def unpack_lanes(bus, bits):
    return tuple(bus >> (bits * lane) & ((1 << bits) - 1) for lane in range(cdfe.LANES))


def test_golden_files_match_the_model():
    files, _ = make_golden.golden_files()
    for name, text in files.items():
        assert (make_golden.OUTPUT_DIRECTORY / name).read_text() == text, name


def test_golden_files_decode_and_replay():
    writes, cycles, beats = read_hex("sizes.hex")
    config = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex("config.hex")]
    adc = read_hex("adc.hex")
    expected = read_hex("expected.hex")
    assert (len(config), len(adc), len(expected)) == (writes, cycles, beats)
    assert config[-1] == (cdfe.ADDRESS_COMMIT, 1)

    coefficients = [0] * cdfe.COLUMNS
    for address, data in config:
        if address >= cdfe.ADDRESS_COEF:
            coefficients[(address - cdfe.ADDRESS_COEF) >> 2] = data
    settings = Settings.from_register_writes(config)
    assert settings.coef_enable and settings.active_rows == 4

    traffic = [cdfe.AdcCycle(
        valid=bool(word >> 196 & 1),
        row_start=bool(word >> 195 & 1),
        frame_start=bool(word >> 194 & 1),
        short=bool(word >> 193 & 1),
        ob_row=bool(word >> 192 & 1),
        reset=unpack_lanes(word >> 96, 12),
        signal=unpack_lanes(word, 12),
    ) for word in adc]
    replayed = ColumnFrontEnd(settings, coefficients).run(traffic)
    decoded = [(beat >> 128, unpack_lanes(beat, 16)) for beat in expected]
    assert decoded == [(b.line_start << 3 | b.line_end << 2 | b.frame_start << 1 | b.frame_end,
                        b.pixels) for b in replayed]
