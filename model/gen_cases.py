#!/usr/bin/env python3
"""Write the testbench cases of izola_rms into tests/cases/ (or --out)."""

import argparse
import contextlib
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import izola_model as model  # noqa: E402

NUM_DIRECTIONS = 6
CASE_NAMES = ("rm_small", "bn_small", "rm_full", "bn_full", "rm_edges", "rm_ties", "gs_a", "gs_b", "rm_origin")
IDLE = (0, 0, 0, 0)
FRAME_GAP = 48
TRAILING_IDLE = 48
GAP_PROBABILITY = 0.2


@dataclass
class Case:
    name: str
    config: model.Config
    gain_words: list
    cycles: list
    beats: list
    row_delay: int = 0


def random_gains(rng):
    words = []
    for _ in range(model.GAIN_WORDS):
        word = 0
        for lane in range(4):
            word |= rng.randint(64, 255) << (8 * lane)
        words.append(word)
    return words


def unity_gains():
    return [0x80808080] * model.GAIN_WORDS


def random_frame(rng, rows, columns):
    return [[rng.randrange(1024) for _ in range(columns)] for _ in range(rows)]


def stream(frames, rng, gaps, blank_range):
    """Input cycles from the first beat on. gaps puts random idle cycles between the beats of a row."""
    cycles = []
    for index, image in enumerate(frames):
        if index > 0:
            cycles.extend([IDLE] * FRAME_GAP)
        for y, row in enumerate(image):
            if y > 0:
                cycles.extend([IDLE] * rng.randint(*blank_range))
            for beat in range(len(row) // 3):
                while gaps and beat > 0 and rng.random() < GAP_PROBABILITY:
                    cycles.append(IDLE)
                data = model.pack_beat(row[3 * beat:3 * beat + 3])
                cycles.append((1, y == 0 and beat == 0, beat == 0, data))
    cycles.extend([IDLE] * TRAILING_IDLE)
    return cycles


def finish(name, config, gain_words, cycles, row_delay=0):
    result = model.run_stream(cycles, config, gain_words, NUM_DIRECTIONS)
    statuses = {frame.status for frame in result.frames}
    if statuses != {"accepted"}:
        raise SystemExit(f"{name}: frames not all accepted: {statuses}")
    return Case(name, config, gain_words, cycles, result.beats, row_delay)


# edge picture

EDGE_LEVELS = (40, 180, 420, 700, 980)


def edge_profile(rng, length):
    """Sharp steps between random levels, with runs of one pixel for thin lines."""
    profile = []
    level = rng.choice(EDGE_LEVELS)
    while len(profile) < length:
        run = rng.choice((1, 1, 2, 3))
        profile.extend([level] * run)
        level = rng.choice([v for v in EDGE_LEVELS if v != level])
    return profile


# region orientations: the picture is constant along the named step
EDGE_ORIENTATIONS = {
    "vertical": lambda x, y: x,
    "horizontal": lambda x, y: y,
    "diagonal": lambda x, y: x - y,
    "antidiagonal": lambda x, y: x + y,
    "slope 2:1": lambda x, y: x - 2 * y,
    "slope 2:-1": lambda x, y: x + 2 * y,
}
EDGE_LAYOUT = (
    ("vertical", "horizontal", "diagonal", "antidiagonal"),
    ("slope 2:1", "slope 2:-1", "diagonal", "horizontal"),
    ("antidiagonal", "vertical", "slope 2:-1", "slope 2:1"),
)


def edge_picture(rng, rows, columns):
    band_height = rows // len(EDGE_LAYOUT)
    strip_width = columns // len(EDGE_LAYOUT[0])
    profiles = {name: edge_profile(rng, 4 * (rows + columns)) for name in EDGE_ORIENTATIONS}
    image = []
    for y in range(rows):
        band = EDGE_LAYOUT[min(y // band_height, len(EDGE_LAYOUT) - 1)]
        row = []
        for x in range(columns):
            name = band[x // strip_width]
            position = EDGE_ORIENTATIONS[name](x, y) + 2 * (rows + columns)
            row.append(profiles[name][position])
        image.append(row)
    return image


def edge_coverage(image, hysteresis, num_directions):
    """Directions that win by more than the hysteresis at each tile position, on raw scores."""
    frame = model.PaddedFrame(image)
    seen = {(px, py): set() for px in range(6) for py in range(6)}
    for y in range(len(image) - 3):
        for x in range(len(image[0])):
            scores = model.direction_scores(frame, x, y, num_directions)
            best = min(range(num_directions), key=lambda d: (scores[d], d))
            if all(scores[best] + hysteresis < scores[d] for d in range(num_directions) if d != best):
                seen[(x % 6, y % 6)].add(best)
    return seen


# tie picture

# Each strip is (first column, (a, b) below the top band, (a, b) of the top band).
# A plane scores 6 |a dx + b dy|, so a strip either ties two directions for the
# best score or lets one win outright, and the chain then carries that one into
# the tie on its right. In output row 1 no plane ties two usable directions whose
# candidates differ, which is why row 0 of the second frame is three times as
# steep as its strip.
TIE_FRAMES = (
    {"top_rows": 4, "strips": ((0, (1, 3), (1, 4)), (16, (2, 3), (-1, 4)), (32, (1, -3), (-1, 4)))},
    {"top_rows": 1, "strips": ((0, (1, -2), (3, -2)), (8, (2, -3), (6, -3)), (24, (1, 2), (3, 2)),
                               (32, (2, 3), (6, 3)))},
)
TIE_MIDDLE_ROW = 12


def tie_picture(layout, rows, columns):
    """Strips of planes, each meeting its left neighbour at the middle row and its top band at its middle column."""
    top_rows = layout["top_rows"]
    ends = [start for start, _, _ in layout["strips"][1:]] + [columns]
    image = [[0] * columns for _ in range(rows)]
    level = 0
    for (start, (a, b), (top_a, top_b)), end in zip(layout["strips"], ends):
        middle = (start + end) // 2
        top_level = level + a * (middle - start) + b * (top_rows - TIE_MIDDLE_ROW)
        for y in range(rows):
            for x in range(start, end):
                if y < top_rows:
                    image[y][x] = top_level + top_a * (x - middle) + top_b * (y - top_rows)
                else:
                    image[y][x] = level + a * (x - start) + b * (y - TIE_MIDDLE_ROW)
        level += a * (end - start)

    # centre the picture in the pixel range
    low = min(min(row) for row in image)
    high = max(max(row) for row in image)
    shift = (model.PIXEL_MAX + 1) // 2 - (low + high) // 2
    if low + shift < 0 or high + shift > model.PIXEL_MAX:
        raise SystemExit(f"rm_ties: picture spans {high - low + 1} levels, more than the pixel range")
    return [[value + shift for value in row] for row in image]


@contextlib.contextmanager
def changed_scores(change=None, view=None):
    """Run the model with its scores read through view(frame, x, y) and then altered by change(x, y, scores)."""
    original = model.direction_scores

    def changed(frame, x, y, num_directions):
        if view is not None:
            frame = view(frame, x, y)
        scores = original(frame, x, y, num_directions)
        if change is not None:
            change(x, y, scores)
        return scores

    model.direction_scores = changed
    try:
        yield
    finally:
        model.direction_scores = original


def nudge_moves_output(image, hysteresis, expected, x, y, direction, delta):
    def nudge(u, v, scores):
        if (u, v) == (x, y):
            scores[direction] += delta

    with changed_scores(nudge):
        return model.remosaic_frame(image, hysteresis, NUM_DIRECTIONS) != expected


def tie_coverage(image, hysteresis):
    """Tile positions, and output rows 0 and 1, where a score moved by one changes the output at some pixel."""
    trace = []
    expected = model.remosaic_frame(image, hysteresis, NUM_DIRECTIONS, trace=trace)
    covered = set()
    for index, (x, y, selection, choice, _) in enumerate(trace):
        keys = {(x % 6, y % 6)} | ({y} if y < 2 else set())
        if keys <= covered:
            continue
        previous = trace[index - 1][3] if x > 0 else None
        for direction in range(NUM_DIRECTIONS):
            if selection[direction] == model.UNUSABLE_SCORE:
                continue
            for delta in (1, -1) if selection[direction] > 0 else (1,):
                # only a nudge that moves this pixel's own choice is worth a full run
                nudged = list(selection)
                nudged[direction] += delta
                if model.select_direction(nudged, previous, hysteresis) == choice:
                    continue
                if nudge_moves_output(image, hysteresis, expected, x, y, direction, delta):
                    covered |= keys
                    break
            if keys <= covered:
                break
    return covered


# cases

def random_case(name, seed, config, frames, gaps, blank_range, row_delay=0):
    """Random gains, then random frames of the configured size, drawn in that order from one seed."""
    rng = random.Random(seed)
    gain_words = random_gains(rng)
    images = [random_frame(rng, config.frame_rows, config.line_pixels) for _ in range(frames)]
    cycles = stream(images, rng, gaps=gaps, blank_range=blank_range)
    return finish(name, config, gain_words, cycles, row_delay=row_delay)


def case_small(name, mode, seed):
    config = model.Config(mode=mode, line_pixels=48, frame_rows=12, zone_origin=0,
                          zone_width=12, zone_height=6, hysteresis=200)
    return random_case(name, seed, config, frames=2, gaps=True, blank_range=(32, 40))


def case_rm_full():
    config = model.Config(mode=model.MODE_REMOSAIC, line_pixels=6144, frame_rows=12,
                          zone_origin=6144, zone_width=1368, zone_height=6, hysteresis=16)
    row_period = 6144 // 3 + 32
    return random_case("rm_full", 3, config, frames=1, gaps=False, blank_range=(32, 32),
                       row_delay=3 * row_period)


def case_bn_full():
    config = model.Config(mode=model.MODE_BINNING, line_pixels=6144, frame_rows=6,
                          zone_origin=0, zone_width=684, zone_height=6, hysteresis=16)
    return random_case("bn_full", 4, config, frames=1, gaps=True, blank_range=(32, 40))


def case_rm_edges():
    rng = random.Random(8)
    config = model.Config(mode=model.MODE_REMOSAIC, line_pixels=48, frame_rows=24,
                          zone_origin=0, zone_width=12, zone_height=6, hysteresis=8)
    image = edge_picture(rng, 24, 48)
    seen = edge_coverage(image, config.hysteresis, NUM_DIRECTIONS)

    # a 2:1 slope seldom beats both its neighbours by the hysteresis, so one miss is allowed
    misses = sum(NUM_DIRECTIONS - len(directions) for directions in seen.values())
    thin = [position for position, directions in seen.items() if len(directions) < NUM_DIRECTIONS - 1]
    if thin or misses > 1:
        raise SystemExit(f"rm_edges: {misses} position and direction pairs without a clear win, "
                         f"positions missing two or more: {sorted(thin)}")
    cycles = stream([image], rng, gaps=True, blank_range=(32, 40))
    return finish("rm_edges", config, unity_gains(), cycles)


def case_rm_ties():
    rng = random.Random(9)
    config = model.Config(mode=model.MODE_REMOSAIC, line_pixels=48, frame_rows=24,
                          zone_origin=0, zone_width=12, zone_height=6, hysteresis=0)
    images = [tie_picture(layout, 24, 48) for layout in TIE_FRAMES]
    covered = set()
    for image in images:
        covered |= tie_coverage(image, config.hysteresis)
    missing = [(px, py) for py in range(6) for px in range(6) if (px, py) not in covered]
    missing += [row for row in (0, 1) if row not in covered]
    if missing:
        raise SystemExit(f"rm_ties: no exact tie that changes the output at {missing}")
    cycles = stream(images, rng, gaps=True, blank_range=(32, 40))
    return finish("rm_ties", config, unity_gains(), cycles)


def case_gain_swap(name):
    pixels = random.Random(6)
    gains = random.Random(7 if name == "gs_a" else 8)
    config = model.Config(mode=model.MODE_REMOSAIC, line_pixels=48, frame_rows=6,
                          zone_origin=0, zone_width=12, zone_height=6, hysteresis=16)
    cycles = stream([random_frame(pixels, 6, 48)], pixels, gaps=True, blank_range=(32, 40))
    return finish(name, config, random_gains(gains), cycles)


def case_rm_origin():
    # Pixel 0 lies in zone column 1 at offset 42 (ZONE_ORIGIN 90 is under two
    # zone widths), so the first zone edge falls at pixel 6. The offset has
    # bits 5, 3 and 1 set, and the other cases start at offset 0 or past
    # column 1.
    config = model.Config(mode=model.MODE_REMOSAIC, line_pixels=48, frame_rows=12,
                          zone_origin=90, zone_width=48, zone_height=6, hysteresis=16)
    return random_case("rm_origin", 10, config, frames=1, gaps=True, blank_range=(32, 40))


def build_case(name):
    if name == "rm_small":
        return case_small(name, model.MODE_REMOSAIC, 1)
    if name == "bn_small":
        return case_small(name, model.MODE_BINNING, 2)
    if name == "rm_full":
        return case_rm_full()
    if name == "bn_full":
        return case_bn_full()
    if name == "rm_edges":
        return case_rm_edges()
    if name == "rm_ties":
        return case_rm_ties()
    if name in ("gs_a", "gs_b"):
        return case_gain_swap(name)
    if name == "rm_origin":
        return case_rm_origin()
    raise SystemExit(f"unknown case {name}")


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    config = case.config

    regs = [f"{address:04X}{value:08X}" for address, value in config.register_writes()]
    write_lines(os.path.join(directory, "regs.hex"), regs + ["F" * 12])

    write_lines(os.path.join(directory, "gains.hex"), [f"{word:08X}" for word in case.gain_words])

    inputs = []
    for valid, sof, sol, data in case.cycles:
        word = (valid << 34) | (int(sof) << 33) | (int(sol) << 32) | data if valid else 0
        inputs.append(f"{word:09X}")
    write_lines(os.path.join(directory, "in.hex"), inputs + ["F" * 9])

    outputs = [f"{(1 << 34) | (int(sof) << 33) | (int(sol) << 32) | data:09X}"
               for sof, sol, data in case.beats]
    write_lines(os.path.join(directory, "out.hex"), outputs + ["F" * 9])

    meta = [len(case.cycles), len(case.beats), case.row_delay,
            config.line_pixels, config.frame_rows, config.mode]
    write_lines(os.path.join(directory, "meta.hex"), [f"{value:08X}" for value in meta] + ["F" * 8])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASE_NAMES))
    args = parser.parse_args()
    for name in args.cases:
        case = build_case(name)
        write_case(case, os.path.join(args.out, name))
        print(f"{name}: {len(case.cycles)} input cycles, {len(case.beats)} output beats")


if __name__ == "__main__":
    main()
