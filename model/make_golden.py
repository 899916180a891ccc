#!/usr/bin/env python3
# ============================================================================
# make_golden.py      Golden APB, ADC and formatter vectors from the model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

import cdfe_model as cdfe
from cdfe_model import ColumnFrontEnd, Settings, coefficient_word

# ============================================================================
# Scenario
# ============================================================================

SEED             = 0xCDFE
FRAMES           = 3
ROWS_PER_FRAME   = 5
OB_ROWS          = 1
PEDESTAL         = 64
EXPOSURE_RATIO   = 16
MAX_ROW_GAP      = 3
BAD_COLUMNS      = (0, 1, 513, 515, 1200, 1777, 2046, 2047)
GAIN_RANGE       = (3277, 5325)
OFFSET_RANGE     = (-300, 300)
DEFECTS_PER_ROW  = 6
OUTPUT_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases" / "golden"

SETTINGS = Settings(
    coef_enable=True,
    badcol_enable=True,
    black_enable=True,
    rownoise_enable=True,
    defect_enable=True,
    ratio=EXPOSURE_RATIO * 16,
    knee=2800,
    blend_shift=8,
    threshold=400,
    clip=48,
    black_shift=1,
    ob_rows_log2=0,
    active_rows=ROWS_PER_FRAME - OB_ROWS,
)

# frame 1 overlaps frame 0, and frame 2 follows frame 1 after one empty slot
FRAME_BASES = (0, 2 * ROWS_PER_FRAME, 4 * ROWS_PER_FRAME + 2)


# ============================================================================
# Configuration
# ============================================================================

def make_coefficients(rng):
    words = []
    for column in range(cdfe.COLUMNS):
        word = coefficient_word(rng.randint(*GAIN_RANGE), rng.randint(*OFFSET_RANGE),
                                column in BAD_COLUMNS)
        if rng.random() < 0.125:
            word |= rng.getrandbits(32) & cdfe.COEF_RESERVED_MASK
        words.append(word)
    return words


def apb_writes(coefficients):
    writes = [(cdfe.ADDRESS_COEF + 4 * column, word) for column, word in enumerate(coefficients)]
    writes += SETTINGS.register_writes()
    writes.append((cdfe.ADDRESS_COMMIT, 1))
    return writes


# ============================================================================
# Scene and samples
# ============================================================================

def scene_level(rng):
    pick = rng.random()
    if pick < 0.45:
        return rng.randint(0, 2400)
    if pick < 0.65:
        return rng.randint(2400, 3400)
    return rng.randint(3400, 62000)


def make_scene(rng):
    radiance = []
    while len(radiance) < cdfe.COLUMNS:
        level = scene_level(rng)
        radiance += [max(0, level + rng.randint(-20, 20)) for _ in range(rng.randint(16, 128))]
    radiance = radiance[:cdfe.COLUMNS]

    # hot and cold pixels
    for _ in range(DEFECTS_PER_ROW):
        column = rng.randrange(cdfe.COLUMNS)
        radiance[column] = radiance[column] + 2500 if rng.random() < 0.5 else 0
    return radiance


def row_samples(rng, radiance, short):
    row_noise = rng.randint(-12, 12)
    differences = []
    for _ in range(cdfe.OB_COLUMNS):
        differences.append(PEDESTAL + row_noise + rng.randint(-3, 3))
    for outlier in rng.sample(range(cdfe.OB_COLUMNS), 2):
        differences[outlier] += rng.choice((-300, 400))

    for column in range(cdfe.COLUMNS):
        light = radiance[column] // EXPOSURE_RATIO if short else radiance[column]
        differences.append(PEDESTAL + row_noise + light + rng.randint(-3, 3))

    resets = [rng.randint(150, 350) for _ in differences]
    signals = [cdfe.clamp(reset + d, 0, cdfe.PIXEL_MAX) for reset, d in zip(resets, differences)]
    return resets, signals


# ============================================================================
# ADC traffic
# ============================================================================

def random_lanes(rng):
    return tuple(rng.getrandbits(12) for _ in range(cdfe.LANES))


def idle(rng, count):
    cycles = []
    for _ in range(count):
        stray = rng.random() < 0.1
        cycles.append(cdfe.AdcCycle(
            valid=stray,
            frame_start=rng.random() < 0.5,
            short=rng.random() < 0.5,
            ob_row=rng.random() < 0.5,
            reset=random_lanes(rng),
            signal=random_lanes(rng),
        ))
    return cycles


def row_traffic(rng, resets, signals, short, ob_row, frame_start):
    cycles = cdfe.row_cycles(resets, signals, short, ob_row, frame_start)

    # markers on later beats must be ignored
    for beat in range(1, cdfe.ROW_BEATS):
        cycle = cycles[beat]
        cycles[beat] = cdfe.AdcCycle(
            valid=True,
            frame_start=rng.random() < 0.1,
            short=rng.random() < 0.5,
            ob_row=rng.random() < 0.5,
            reset=cycle.reset,
            signal=cycle.signal,
        )
    return cycles


def make_slots(rng):
    slots = {}
    for frame, base in enumerate(FRAME_BASES):
        for r in range(ROWS_PER_FRAME):
            ob_row = r < OB_ROWS
            radiance = [0] * cdfe.COLUMNS if ob_row else make_scene(rng)
            for short, slot in ((False, base + 2 * r), (True, base + 2 * r + 3)):
                resets, signals = row_samples(rng, radiance, short)
                slots[slot] = (resets, signals, short, ob_row, r == 0)
    return slots


def make_traffic(rng):
    slots = make_slots(rng)
    traffic = idle(rng, 16)

    # a short row of an earlier frame, discarded before the settings load
    resets, signals = row_samples(rng, make_scene(rng), True)
    traffic += row_traffic(rng, resets, signals, True, False, False) + idle(rng, 2)

    for slot in range(max(slots) + 1):
        if slot in slots:
            traffic += row_traffic(rng, *slots[slot])
        else:
            traffic += idle(rng, cdfe.ROW_BEATS)
        traffic += idle(rng, rng.randint(0, MAX_ROW_GAP))
    return traffic + idle(rng, 32)


# ============================================================================
# Reference run and checks
# ============================================================================

def run_model(coefficients, traffic, gain_width):
    model = ColumnFrontEnd(SETTINGS, coefficients, gain_width)
    beats = model.run(traffic, drain=False)
    if model.pending_beats:
        raise SystemExit("traffic ends before the last output beat")

    status = model.read_register(cdfe.ADDRESS_PIX_STATUS)
    expected_beats = FRAMES * SETTINGS.active_rows * cdfe.ACTIVE_BEATS
    problems = []
    if model.timing_warnings:
        problems.append(f"rows start too soon after a frame update: {model.timing_warnings}")
    if any(beat.undefined for beat in beats):
        problems.append("undefined output beats")
    if len(beats) != expected_beats:
        problems.append(f"{len(beats)} output beats, expected {expected_beats}")
    if status & (cdfe.STATUS_LONG_MISSING | cdfe.STATUS_ROW_ERROR):
        problems.append(f"PIX_STATUS = {status:#x}")
    for event in ("bad_replaced", "defect_high", "defect_low", "clipped_low", "clipped_high",
                  "merge_long", "merge_blend", "merge_short", "ob_values_clipped"):
        if model.events[event] == 0:
            problems.append(f"no {event} events")
    if model.events["frame_updates"] != 2 * FRAMES:
        problems.append(f"{model.events['frame_updates']} frame updates")
    if problems:
        raise SystemExit("golden scenario check failed: " + "; ".join(problems))
    return model, beats


# ============================================================================
# File formats
# ============================================================================

def lane_bus(values, bits):
    return sum(value << (bits * lane) for lane, value in enumerate(values))


def config_lines(writes):
    return [f"{address:04x}{data:08x}" for address, data in writes]


def adc_lines(traffic):
    lines = []
    for adc in traffic:
        flags = (adc.valid << 4 | adc.row_start << 3 | adc.frame_start << 2
                 | adc.short << 1 | adc.ob_row)
        lines.append(f"{flags:02x}{lane_bus(adc.reset, 12):024x}{lane_bus(adc.signal, 12):024x}")
    return lines


def expected_lines(beats):
    lines = []
    for beat in beats:
        markers = (beat.line_start << 3 | beat.line_end << 2
                   | beat.frame_start << 1 | beat.frame_end)
        lines.append(f"{markers:x}{lane_bus(beat.pixels, 16):032x}")
    return lines


def golden_files(gain_width=cdfe.GAIN_WIDTH):
    rng = random.Random(SEED)
    coefficients = make_coefficients(rng)
    writes = apb_writes(coefficients)
    traffic = make_traffic(rng)
    model, beats = run_model(coefficients, traffic, gain_width)
    files = {
        "sizes.hex":    [f"{len(writes):08x}", f"{len(traffic):08x}", f"{len(beats):08x}"],
        "config.hex":   config_lines(writes),
        "adc.hex":      adc_lines(traffic),
        "expected.hex": expected_lines(beats),
    }
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}, model


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write or check the CDFE golden vectors.")
    parser.add_argument("--output", type=Path, default=OUTPUT_DIRECTORY)
    parser.add_argument("--gain-width", type=int, default=cdfe.GAIN_WIDTH)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    arguments = parser.parse_args()

    files, model = golden_files(arguments.gain_width)
    if arguments.check:
        stale = [name for name, text in files.items()
                 if not (arguments.output / name).is_file()
                 or (arguments.output / name).read_text() != text]
        if stale:
            print("golden vectors out of date: " + ", ".join(stale))
            return 1
    else:
        arguments.output.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (arguments.output / name).write_text(text)

    writes, cycles, beats = (int(line, 16) for line in files["sizes.hex"].split())
    print(f"{writes} register writes, {cycles} ADC cycles, {beats} output beats")
    for address in (cdfe.ADDRESS_BLACK_LONG, cdfe.ADDRESS_BLACK_SHORT, cdfe.ADDRESS_ROW_NOISE):
        print(f"register {address:#06x} after the traffic: {model.read_register(address):#010x}")
    print("events: " + ", ".join(f"{name} {count}" for name, count in sorted(model.events.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
