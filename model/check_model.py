#!/usr/bin/env python3
"""Check the reference model and the committed testbench cases. Exits 1 on any failure."""

import argparse
import filecmp
import json
import os
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import izola_model as model  # noqa: E402
import gen_cases  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DIRECTION_COUNTS = range(2, len(model.DIRECTIONS) + 1)


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, condition, message):
        if not condition:
            self.count += 1
            print(f"FAIL {message}")
        return condition


def load_table(path):
    with open(path) as handle:
        raw = json.load(handle)
    table = {}
    for key, directions in raw.items():
        px, py = (int(value) for value in key.split(","))
        table[(px, py)] = tuple(directions)
    return table


# usable directions

def check_table(failures, table):
    positions = [(px, py) for py in range(6) for px in range(6)]
    failures.check(sorted(table) == sorted(positions), "usable table does not hold all 36 tile positions")

    for position in positions:
        px, py = position
        listed = table.get(position, ())
        native = model.native_colour(px, py) == model.wanted_colour(px, py)
        if native:
            failures.check(tuple(listed) == tuple(range(len(model.DIRECTIONS))),
                           f"native position {position} must list every direction, has {listed}")
            continue
        for direction in listed:
            failures.check(model.candidate_taps(px, py, direction) is not None,
                           f"position {position} lists {model.DIRECTIONS[direction][0]}, "
                           "which has no wanted-colour tap on either side inside the window")

    for count in DIRECTION_COUNTS:
        empty = [position for position in positions
                 if not [d for d in table.get(position, ()) if d < count]]
        if count >= 3:
            failures.check(not empty, f"NUM_DIRECTIONS {count}: no usable direction at {empty}")
            continue
        print(f"NUM_DIRECTIONS {count}: four-diagonal fallback at (x mod 6, y mod 6) = "
              + " ".join(f"({px},{py})" for px, py in empty))
        for px, py in empty:
            taps = model.fallback_taps(px, py)
            failures.check(None not in taps,
                           f"fallback position ({px},{py}) is missing a diagonal tap: {taps}")
            print(f"  ({px},{py}) diagonal taps at offsets {taps}")

    # hysteresis must be able to act: a choice among usable directions that the left neighbour can also make
    for count in DIRECTION_COUNTS:
        if count < 2:
            continue
        reachable = []
        for px, py in positions:
            here = [d for d in table.get((px, py), ()) if d < count]
            left = [d for d in table.get(((px - 1) % 6, py), ()) if d < count]
            if len(here) >= 2 and set(here) & set(left):
                reachable.append((px, py))
        print(f"NUM_DIRECTIONS {count}: hysteresis can keep the left choice at {len(reachable)} of 36 positions")
        if count >= 3:
            failures.check(len(reachable) > 0, f"NUM_DIRECTIONS {count}: hysteresis can never act")

    print("usable directions (bit d set when direction d is usable), rows y = 0 to 5, columns x = 0 to 5:")
    for py in range(6):
        masks = [sum(1 << d for d in table.get((px, py), ())) for px in range(6)]
        print("  " + " ".join(f"{mask:02X}" for mask in masks))


# binning

def cell_with_sum(total):
    pixels = []
    for _ in range(9):
        pixel = min(model.PIXEL_MAX, total)
        pixels.append(pixel)
        total -= pixel
    return [pixels[0:3], pixels[3:6], pixels[6:9]]


def check_binning(failures, bias):
    wrong = []
    for total in range(9 * model.PIXEL_MAX + 1):
        expected = (Fraction(total + 4, 9)).__floor__()
        binned = model.binning_frame(cell_with_sum(total), bias)[0][0]
        if binned != expected or binned > model.PIXEL_MAX:
            wrong.append((total, binned, expected))
    failures.check(not wrong, f"binning differs from floor((s+4)/9) at {len(wrong)} sums, "
                              f"first (s, model, expected) = {wrong[:3]}")
    print(f"binning: s = 0 to {9 * model.PIXEL_MAX} checked, {len(wrong)} wrong")


# committed cases

def check_cases(failures, cases_dir):
    with tempfile.TemporaryDirectory(prefix="izola_cases_") as scratch:
        for name in gen_cases.CASE_NAMES:
            case = gen_cases.build_case(name)
            fresh = os.path.join(scratch, name)
            gen_cases.write_case(case, fresh)
            committed = os.path.join(cases_dir, name)
            if not failures.check(os.path.isdir(committed), f"case {name} missing in {cases_dir}"):
                continue
            comparison = filecmp.dircmp(fresh, committed)
            failures.check(not comparison.left_only, f"case {name}: files missing {comparison.left_only}")
            failures.check(not comparison.right_only, f"case {name}: extra files {comparison.right_only}")
            _, mismatch, errors = filecmp.cmpfiles(fresh, committed, comparison.common_files, shallow=False)
            failures.check(not mismatch and not errors,
                           f"case {name}: {mismatch + errors} differ from a fresh run of gen_cases.py")
            frames = sum(1 for sof, _, _ in case.beats if sof)
            expected = frames * model.output_rows_per_frame(case.config) * model.beats_per_row(case.config)
            failures.check(len(case.beats) == expected,
                           f"case {name}: {len(case.beats)} beats where {frames} frames give {expected}")
            print(f"case {name}: {len(case.cycles)} input cycles, {len(case.beats)} output beats, "
                  f"row delay {case.row_delay}")
            if name == "rm_ties":
                check_tie_sensitivity(failures, case)


# rm_ties against single-bit faults of the scores and of the rows above the frame

class ClearedTap:
    """Frame whose row -1 reads with bit 0 clear in the columns of one lane."""

    def __init__(self, frame, lane, line_pixels):
        self.frame = frame
        self.lane = lane
        self.line_pixels = line_pixels

    def at(self, u, v):
        value = self.frame.at(u, v)
        if v == -1 and model.replace_column(u, self.line_pixels) % 3 == self.lane:
            value &= ~1
        return value


def differing_pixels(first, second):
    return sum(a != b for row_a, row_b in zip(first, second) for a, b in zip(row_a, row_b))


def check_tie_sensitivity(failures, case):
    count = gen_cases.NUM_DIRECTIONS
    hysteresis = case.config.hysteresis
    result = model.run_stream(case.cycles, case.config, case.gain_words, count)
    images = [[model.correct_row(raw, y, case.config, case.gain_words) for y, raw in enumerate(frame.rows)]
              for frame in result.accepted()]
    expected = [model.remosaic_frame(image, hysteresis, count) for image in images]

    def changed_pixels(change=None, view=None):
        with gen_cases.changed_scores(change, view):
            return sum(differing_pixels(model.remosaic_frame(image, hysteresis, count), rows)
                       for image, rows in zip(images, expected))

    # bit 0 of one lane's score register inverted, every direction that lane can select
    table = model.usable_table(count)
    print("rm_ties: output pixels changed by bit 0 of a score inverted (columns H V D A S T):")
    for lane in range(3):
        changes = []
        for direction in range(count):
            selectable = any(direction in table[(px, py)] for px in range(lane, 6, 3) for py in range(6))
            if not selectable:
                changes.append("-")
                continue

            def invert(x, y, scores, lane=lane, direction=direction):
                if x % 3 == lane:
                    scores[direction] ^= 1

            changed = changed_pixels(invert)
            failures.check(changed > 0, f"rm_ties: bit 0 of the {model.DIRECTIONS[direction][0]} score "
                                        f"inverted in lane {lane} changes no output pixel")
            changes.append(str(changed))
        print(f"  lane {lane}: " + " ".join(f"{text:>3}" for text in changes))

    # bit 0 of the replaced row -1 stuck at 0 at output row 0, where row 3 is the live row.
    # Only the scores read row -1 there, because no candidate of row 0 has its colour.
    reading = [(px, model.DIRECTIONS[direction][0]) for px in range(6) for direction in table[(px, 0)]
               if model.native_colour(px, 0) != model.wanted_colour(px, 0)
               and any(v == -1 for _, v in model.candidate_taps(px, 0, direction))]
    failures.check(not reading, f"candidates of output row 0 read row -1 at {reading}")
    line_pixels = case.config.line_pixels
    print("rm_ties: output pixels changed by bit 0 of row -1 stuck at 0 at output row 0:")
    for lane in range(3):

        def cleared(frame, x, y, lane=lane):
            return ClearedTap(frame, lane, line_pixels) if y == 0 else frame

        changed = changed_pixels(view=cleared)
        failures.check(changed > 0, f"rm_ties: bit 0 of row -1 stuck at 0 in lane {lane} changes no output pixel")
        print(f"  lane {lane}: {changed}")


# hand-worked examples

def check_examples(failures):
    for v, expected in ((-1, 3), (-2, 3)):
        failures.check(model.replace_row(v, 12) == expected, f"row {v} must be replaced by row {expected}")
    for line_pixels in (48, 6144):
        mapping = {-1: 3, -2: 3, -3: 3, -4: 0}
        mapping.update({line_pixels + i: line_pixels - 4 for i in range(3)})
        mapping.update({line_pixels + 3 + i: line_pixels - 1 for i in range(3)})
        for u, expected in mapping.items():
            failures.check(model.replace_column(u, line_pixels) == expected,
                           f"column {u} of {line_pixels} must be replaced by {expected}")

    failures.check(model.correct_pixel(100, 128) == 100, "unity gain changes a pixel")
    failures.check(model.correct_pixel(1023, 255) == 1023, "correction does not clip at 1023")
    failures.check(model.correct_pixel(3, 200) == 5, "correction rounding: (3 * 200 + 64) >> 7 = 5")
    config = model.Config(line_pixels=48, frame_rows=12, zone_origin=0, zone_width=12, zone_height=6)
    failures.check(model.gain_index(0, 0, config) == 0, "gain index of pixel (0, 0)")
    failures.check(model.gain_index(47, 11, config) == 36 * 12 + 2 + 3 * (1 + 2 * (2 + 3)),
                   "gain index of pixel (47, 11), zone 12")

    flat = [[500] * 48 for _ in range(12)]
    for count in DIRECTION_COUNTS:
        rows = model.remosaic_frame(flat, 16, count)
        failures.check(len(rows) == 9 and all(value == 500 for row in rows for value in row),
                       f"flat frame is not flat after remosaic with NUM_DIRECTIONS {count}")
    failures.check(model.binning_frame(flat) == [[500] * 16] * 4, "flat frame is not flat after binning")

    edge = [[100 if x < 24 else 900 for x in range(48)] for _ in range(12)]
    trace = []
    model.remosaic_frame(edge, 16, 4, trace=trace)
    near_edge = [(x, y, choice) for x, y, selection, choice, _ in trace
                 if 22 <= x <= 25 and 1 in model.usable_table(4)[(x % 6, y % 6)]]
    failures.check(near_edge and all(choice == 1 for _, _, choice in near_edge),
                   f"vertical edge: vertical not chosen at {[p for p in near_edge if p[2] != 1]}")
    blurred = [(x, y) for x, y, _, choice, value in trace
               if choice == 1 and value != (100 if x < 24 else 900)]
    failures.check(not blurred, f"vertical edge blurred where vertical is chosen, at {blurred[:4]}")

    cell = [[10, 20, 30], [40, 50, 60], [70, 80, 95]]
    failures.check(model.binning_frame(cell) == [[51]], "cell of sum 455 must bin to 51")
    failures.check(model.bin_mean(4503) == 500 and model.bin_mean(4504) == 500 and model.bin_mean(4505) == 501,
                   "binning rounding around 500.5")

    row = list(range(16))
    beats = model.row_beats(row, True)
    failures.check(len(beats) == 6 and beats[-1] == (False, False, 15), "16 binned pixels: partial last beat")
    failures.check(beats[0] == (True, True, 0 | 1 << 10 | 2 << 20), "first beat packing and markers")
    binning = model.Config(mode=model.MODE_BINNING, line_pixels=6144)
    failures.check(model.beats_per_row(binning) == 683, "6,144 pixels must bin to 683 beats")

    check_frame_control(failures)
    print("examples: done")


def check_frame_control(failures):
    config = model.Config(line_pixels=48, frame_rows=6, zone_width=12, zone_height=6)
    gains = gen_cases.unity_gains()
    image = [[(x * 7 + y * 13) % 1024 for x in range(48)] for y in range(6)]

    def frame_cycles(rows, blank=32):
        cycles = []
        for y, values in enumerate(rows):
            if y > 0:
                cycles.extend([gen_cases.IDLE] * blank)
            for beat in range(len(values) // 3):
                cycles.append((1, y == 0 and beat == 0, beat == 0, model.pack_beat(values[3 * beat:3 * beat + 3])))
        return cycles

    good = frame_cycles(image)
    gap = [gen_cases.IDLE] * 48
    result = model.run_stream(good + gap + good, config, gains)
    failures.check([f.status for f in result.frames] == ["accepted", "accepted"], "two good frames")
    failures.check(len(result.beats) == 2 * 3 * 16, "two good frames give 96 beats")

    short = frame_cycles(image[:3] + [image[3][:45]] + image[4:])
    result = model.run_stream(short + gap + good, config, gains)
    failures.check([(f.status, f.reason) for f in result.frames] == [("abandoned", "ROW_SHORT"), ("accepted", "")],
                   f"short row: {[(f.status, f.reason) for f in result.frames]}")
    failures.check(len(result.beats) == 3 * 16, "short row in row 3 leaves no certain beats")

    early = frame_cycles(image[:4]) + gap + good
    result = model.run_stream(early + gap + good, config, gains)
    failures.check([f.status for f in result.frames] == ["abandoned", "dropped", "accepted"],
                   f"early sof: {[(f.status, f.reason) for f in result.frames]}")

    tight = frame_cycles(image, blank=31)
    result = model.run_stream(tight + gap + good, config, gains)
    failures.check([(f.status, f.reason) for f in result.frames][0] == ("abandoned", "BLANK_SHORT"),
                   "31 idle cycles between rows must abandon the frame")

    # fills against pix_in_sof: the second sof comes 48 cycles after the first frame's last beat
    second_sof = len(good) + len(gap)
    result = model.run_stream(good + gap + good, config, gains, fill_cycles=14, write_cycles=[second_sof - 5])
    failures.check([f.status for f in result.frames] == ["accepted", "accepted"],
                   "a write 5 cycles before sof, with a row 0 set cached, must not drop the frame")
    result = model.run_stream(good + gap + good, config, gains, fill_cycles=60)
    failures.check([(f.status, f.reason) for f in result.frames] == [("accepted", ""), ("dropped", "SOF_EARLY")],
                   "a sof during the fill after a frame end must drop the frame")
    result = model.run_stream(good + gap + good, config, gains, fill_cycles=60, write_cycles=[second_sof - 12])
    failures.check([(f.status, f.reason) for f in result.frames] == [("accepted", ""), ("dropped", "SOF_EARLY")],
                   "a write during the fill after a frame end must not let a sof in before that fill ends")
    result = model.run_stream(good + gap + good, config, gains, fill_cycles=40, write_cycles=[second_sof - 12])
    failures.check([f.status for f in result.frames] == ["accepted", "accepted"],
                   "a sof during the fill queued behind a completed one must cancel it and start the frame")
    result = model.run_stream(good + gap + good, config, gains, fill_cycles=14, write_cycles=[10, second_sof - 5])
    failures.check([f.status for f in result.frames] == ["accepted", "accepted"],
                   "a write during an active frame starts no fill of its own")

    check_sof_disabled(failures, gains, good, gap)


def check_sof_disabled(failures, gains, good, gap):
    disabled = model.Config(enable=False, line_pixels=48, frame_rows=6)
    flag = 1 << model.ERROR_BITS["SOF_DISABLED"]
    dropped = (1 << model.ERROR_BITS["FRAME_DROPPED"]) | (1 << model.ERROR_BITS["SOF_EARLY"])
    short_gap = [gen_cases.IDLE] * 20
    for metal_rev, name, expected in ((model.METAL_REV_BASE, "base", 0), (model.METAL_REV_A1, "A1", flag)):
        result = model.run_stream(good, disabled, gains, metal_rev=metal_rev)
        failures.check([f.status for f in result.frames] == ["ignored"] and not result.beats,
                       f"{name}: a sof with ENABLE clear must be ignored")
        failures.check(result.errors() == expected, f"{name}: a sof with ENABLE clear gives ERRORS 0x{result.errors():02x}")

        # the blanking rule does not apply with ENABLE clear
        result = model.run_stream(good + short_gap + good, disabled, gains, metal_rev=metal_rev)
        failures.check([f.status for f in result.frames] == ["ignored", "ignored"] and result.errors() == expected,
                       f"{name}: a sof with ENABLE clear 20 cycles behind a beat gives ERRORS 0x{result.errors():02x}")

        # before a row 0 set is cached the sof is early whatever ENABLE holds
        lead = [gen_cases.IDLE] * 3
        result = model.run_stream(lead + good + gap + good, disabled, gains, fill_cycles=14,
                                  metal_rev=metal_rev, after_reset=True)
        failures.check([(f.status, f.reason) for f in result.frames] == [("dropped", "SOF_EARLY"), ("ignored", "SOF_DISABLED" if expected else "")],
                       f"{name}: sofs with ENABLE clear after a pixel reset: {[(f.status, f.reason) for f in result.frames]}")
        failures.check(result.errors() == dropped | expected,
                       f"{name}: sofs with ENABLE clear after a pixel reset give ERRORS 0x{result.errors():02x}")

    failures.check(model.info_value(model.METAL_REV_BASE, 6) == 0x06 and model.info_value(model.METAL_REV_A1, 6) == 0x16,
                   "INFO of the base revision and of A1 with NUM_DIRECTIONS 6")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--usable-table", help="JSON {\"x,y\": [directions]} to check in place of the model's own")
    parser.add_argument("--bin-bias", type=int, default=4, help="rounding bias handed to the model's binning")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="committed cases folder")
    parser.add_argument("--only", default="table,binning,cases,examples")
    args = parser.parse_args()

    failures = Failures()
    groups = args.only.split(",")
    if "table" in groups:
        table = load_table(args.usable_table) if args.usable_table else model.usable_table()
        check_table(failures, table)
    if "binning" in groups:
        check_binning(failures, args.bin_bias)
    if "cases" in groups:
        check_cases(failures, args.cases)
    if "examples" in groups:
        check_examples(failures)

    print(f"MODEL {'PASS' if failures.count == 0 else 'FAIL'} ({failures.count} failures)")
    sys.exit(1 if failures.count else 0)


if __name__ == "__main__":
    main()
