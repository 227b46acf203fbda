from dataclasses import dataclass, field

PIXEL_MAX = 1023
GAIN_WORDS = 486
UNUSABLE_SCORE = 4095
BLANK_MIN_CYCLES = 32

DIRECTIONS = (
    ("horizontal", 1, 0),
    ("vertical", 0, 1),
    ("diagonal", 1, 1),
    ("antidiagonal", 1, -1),
    ("slope 2:1", 2, 1),
    ("slope 2:-1", 2, -1),
)
FALLBACK_RAYS = ((1, 1), (-1, -1), (1, -1), (-1, 1))

# window of output pixel (x, y), as offsets
WINDOW_TOP = -2
WINDOW_BOTTOM = 3
WINDOW_LEFT = -4
WINDOW_RIGHT = 4

REGISTER_OFFSETS = {
    "CTRL": 0x00,
    "LINE_PIXELS": 0x0C,
    "FRAME_ROWS": 0x10,
    "ZONE_ORIGIN": 0x14,
    "ZONE_WIDTH": 0x18,
    "ZONE_HEIGHT": 0x1C,
    "HYSTERESIS": 0x20,
}
MODE_REMOSAIC = 0
MODE_BINNING = 1

# INFO.METAL_REV of the base revision and of revision A1, which adds ERRORS.SOF_DISABLED
METAL_REV_BASE = 0
METAL_REV_A1 = 1

ERROR_BITS = {
    "FRAME_DROPPED": 0,
    "SOF_EARLY": 1,
    "ROW_SHORT": 2,
    "ROW_LONG": 3,
    "BLANK_SHORT": 4,
    "SOF_DISABLED": 5,
}


def info_value(metal_rev, num_directions):
    return (metal_rev << 4) | num_directions


@dataclass
class Config:
    enable: bool = True
    mode: int = MODE_REMOSAIC
    line_pixels: int = 6144
    frame_rows: int = 6
    zone_origin: int = 0
    zone_width: int = 1368
    zone_height: int = 1008
    hysteresis: int = 16

    def register_writes(self):
        """Register writes in the order the testbench makes them, CTRL last."""
        writes = [
            (REGISTER_OFFSETS["LINE_PIXELS"], self.line_pixels),
            (REGISTER_OFFSETS["FRAME_ROWS"], self.frame_rows),
            (REGISTER_OFFSETS["ZONE_ORIGIN"], self.zone_origin),
            (REGISTER_OFFSETS["ZONE_WIDTH"], self.zone_width),
            (REGISTER_OFFSETS["ZONE_HEIGHT"], self.zone_height),
            (REGISTER_OFFSETS["HYSTERESIS"], self.hysteresis),
        ]
        ctrl = (1 if self.enable else 0) | (self.mode << 1)
        writes.append((REGISTER_OFFSETS["CTRL"], ctrl))
        return writes


# colour codes: Gr 0, R 1, B 2, Gb 3

def native_colour(x, y):
    return (x // 3) % 2 + 2 * ((y // 3) % 2)


def wanted_colour(x, y):
    return x % 2 + 2 * (y % 2)


# crosstalk correction

def gain_index(x, y, config):
    sensor_column = config.zone_origin + x
    zone_column = min(8, sensor_column // config.zone_width)
    zone_row = min(5, y // config.zone_height)
    zone = 9 * zone_row + zone_column
    pc = x % 3
    pr = y % 3
    cc = (x // 3) % 2
    cr = (y // 3) % 2
    return 36 * zone + pc + 3 * (cc + 2 * (pr + 3 * cr))


def gain_of(gain_words, index):
    return (gain_words[index // 4] >> (8 * (index % 4))) & 0xFF


def correct_pixel(pixel, gain):
    return min(PIXEL_MAX, (pixel * gain + 64) >> 7)


def correct_row(raw_row, y, config, gain_words):
    return [correct_pixel(pixel, gain_of(gain_words, gain_index(x, y, config)))
            for x, pixel in enumerate(raw_row)]


# edge replacement

def _nearest_same_cell(index, size):
    """Nearest index in 0..size-1 with the same cell parity, floor(i/3) mod 2."""
    if 0 <= index < size:
        return index
    parity = (index // 3) % 2
    step = 1 if index < 0 else -1
    candidate = 0 if index < 0 else size - 1
    while (candidate // 3) % 2 != parity:
        candidate += step
    return candidate


def replace_row(v, frame_rows):
    return _nearest_same_cell(v, frame_rows)


def replace_column(u, line_pixels):
    return _nearest_same_cell(u, line_pixels)


# usable directions

def _inside_window(du, dv):
    return WINDOW_LEFT <= du <= WINDOW_RIGHT and WINDOW_TOP <= dv <= WINDOW_BOTTOM


def nearest_on_ray(x, y, dx, dy, colour):
    """Smallest k >= 1 with a pixel of the colour at (x + k dx, y + k dy) inside the window."""
    k = 1
    while _inside_window(k * dx, k * dy):
        if native_colour(x + k * dx, y + k * dy) == colour:
            return k
        k += 1
    return None


def candidate_taps(x, y, direction):
    """Offsets (a, b) of the candidate's two taps, or None where the direction is unusable.

    A ray with a wanted-colour pixel on one side only gives that pixel as both taps.
    """
    _, dx, dy = DIRECTIONS[direction]
    colour = wanted_colour(x, y)
    forward = nearest_on_ray(x, y, dx, dy, colour)
    backward = nearest_on_ray(x, y, -dx, -dy, colour)
    if forward is None and backward is None:
        return None
    a = None if forward is None else (forward * dx, forward * dy)
    b = None if backward is None else (-backward * dx, -backward * dy)
    return (a or b), (b or a)


def fallback_taps(x, y):
    """Offsets of the nearest wanted-colour pixel on each diagonal ray, None for a missing one."""
    colour = wanted_colour(x, y)
    taps = []
    for dx, dy in FALLBACK_RAYS:
        k = nearest_on_ray(x, y, dx, dy, colour)
        taps.append(None if k is None else (k * dx, k * dy))
    return taps


def usable_table(num_directions=len(DIRECTIONS)):
    """{(x mod 6, y mod 6): tuple of usable direction indices} from the rule."""
    table = {}
    for py in range(6):
        for px in range(6):
            if native_colour(px, py) == wanted_colour(px, py):
                table[(px, py)] = tuple(range(num_directions))
            else:
                table[(px, py)] = tuple(d for d in range(num_directions)
                                        if candidate_taps(px, py, d) is not None)
    return table


# remosaic

@dataclass
class _TilePlan:
    native: bool
    usable: tuple
    candidates: dict
    fallback: list


def _tile_plans(num_directions, table):
    plans = {}
    for (px, py), usable in table.items():
        usable = tuple(d for d in usable if d < num_directions)
        candidates = {d: candidate_taps(px, py, d) for d in usable}
        plans[(px, py)] = _TilePlan(
            native=native_colour(px, py) == wanted_colour(px, py),
            usable=usable,
            candidates=candidates,
            fallback=fallback_taps(px, py),
        )
    return plans


class PaddedFrame:
    """Corrected frame with the replaced rows above and columns on both sides."""

    def __init__(self, image):
        rows = len(image)
        columns = len(image[0])
        self.left = -WINDOW_LEFT
        self.top = -WINDOW_TOP
        column_map = [replace_column(u, columns)
                      for u in range(WINDOW_LEFT, columns + 2 * WINDOW_RIGHT)]
        self.rows = []
        for v in range(WINDOW_TOP, rows):
            source = image[replace_row(v, rows)]
            self.rows.append([source[u] for u in column_map])

    def at(self, u, v):
        return self.rows[v + self.top][u + self.left]


def direction_scores(frame, x, y, num_directions):
    scores = []
    for _, dx, dy in DIRECTIONS[:num_directions]:
        near = abs(frame.at(x + dx, y + dy) - frame.at(x - dx, y - dy))
        far = abs(frame.at(x + 2 * dx, y + 2 * dy) - frame.at(x - 2 * dx, y - 2 * dy))
        scores.append(near + far)
    return scores


def select_direction(scores, previous, hysteresis):
    best = min(range(len(scores)), key=lambda d: (scores[d], d))
    if previous is None:
        return best
    if scores[previous] <= scores[best] + hysteresis:
        return previous
    return best


def remosaic_row(frame, y, line_pixels, hysteresis, num_directions, plans, trace=None):
    out = []
    previous = None
    for x in range(line_pixels):
        plan = plans[(x % 6, y % 6)]
        scores = direction_scores(frame, x, y, num_directions)
        selection = [scores[d] if d in plan.usable else UNUSABLE_SCORE
                     for d in range(num_directions)]
        choice = select_direction(selection, previous, hysteresis)
        previous = choice

        if plan.native:
            value = frame.at(x, y)
        elif plan.usable:
            (au, av), (bu, bv) = plan.candidates[choice]
            value = (frame.at(x + au, y + av) + frame.at(x + bu, y + bv) + 1) >> 1
        else:
            total = sum(frame.at(x + u, y + v) for u, v in plan.fallback)
            value = (total + 2) >> 2
        out.append(value)
        if trace is not None:
            trace.append((x, y, tuple(selection), choice, value))
    return out


def remosaic_frame(image, hysteresis, num_directions=4, table=None, trace=None):
    """Output rows 0 to FRAME_ROWS - 4 of a corrected frame."""
    if table is None:
        table = usable_table(num_directions)
    plans = _tile_plans(num_directions, table)
    frame = PaddedFrame(image)
    line_pixels = len(image[0])
    return [remosaic_row(frame, y, line_pixels, hysteresis, num_directions, plans, trace)
            for y in range(len(image) - 3)]


# binning

def bin_mean(total, bias=4):
    return (total + bias) // 9


def binning_frame(image, bias=4):
    """FRAME_ROWS / 3 rows of LINE_PIXELS / 3 binned pixels."""
    rows = []
    for j in range(len(image) // 3):
        cells = []
        for i in range(len(image[0]) // 3):
            total = sum(image[3 * j + r][3 * i + c] for r in range(3) for c in range(3))
            cells.append(bin_mean(total, bias))
        rows.append(cells)
    return rows


# beats

def pack_beat(pixels):
    word = 0
    for lane, pixel in enumerate(pixels):
        word |= pixel << (10 * lane)
    return word


def unpack_beat(word):
    return [(word >> (10 * lane)) & PIXEL_MAX for lane in range(3)]


def row_beats(row, first_row):
    """(sof, sol, data) for one output row. A short last beat is padded with zeros."""
    beats = []
    for start in range(0, len(row), 3):
        lanes = row[start:start + 3]
        sof = first_row and start == 0
        beats.append((sof, start == 0, pack_beat(lanes)))
    return beats


def frame_output_rows(image, config, num_directions=4, table=None, bias=4):
    if config.mode == MODE_BINNING:
        return binning_frame(image, bias)
    return remosaic_frame(image, config.hysteresis, num_directions, table)


def emission_row(output_row, mode):
    """Input row during which an output row leaves."""
    if mode == MODE_BINNING:
        return 3 * output_row + 2
    return output_row + 3


def beats_per_row(config):
    if config.mode == MODE_BINNING:
        return -(-config.line_pixels // 9)
    return config.line_pixels // 3


def output_rows_per_frame(config):
    if config.mode == MODE_BINNING:
        return config.frame_rows // 3
    return config.frame_rows - 3


# frame control

@dataclass
class Frame:
    start_cycle: int
    status: str
    reason: str = ""
    rows: list = field(default_factory=list)
    row_in_progress: int = 0
    beats: list = field(default_factory=list)


@dataclass
class StreamResult:
    frames: list
    beats: list

    def accepted(self):
        return [frame for frame in self.frames if frame.status == "accepted"]

    def errors(self):
        """ERRORS after the stream, set by the reasons of the frames.

        A beat on which several conditions hold gives only its first reason, in
        the order SOF_EARLY, ROW_SHORT, ROW_LONG, BLANK_SHORT.
        """
        value = 0
        for frame in self.frames:
            if frame.status in ("dropped", "abandoned"):
                value |= 1 << ERROR_BITS["FRAME_DROPPED"]
            if frame.reason in ERROR_BITS:
                value |= 1 << ERROR_BITS[frame.reason]
        return value


def run_stream(cycles, config, gain_words, num_directions=4, table=None,
               fill_cycles=0, bias=4, write_cycles=(), metal_rev=METAL_REV_A1, after_reset=False):
    """Frames and output beats of a stream of (valid, sof, sol, data) cycles.

    The pixel domain starts in the wait state with a complete row 0 set in its
    cache, or with after_reset as the pixel reset leaves it: beats dropped and
    the first row 0 fill started at cycle 0. A row 0 fill is taken to last
    fill_cycles cycles. One starts at every
    frame end and abandonment, and at every cycle in write_cycles (a register or
    gain write seen by the pixel domain) outside an active frame, behind the
    fill in progress if there is one. The fills only decide whether a
    pix_in_sof starts a frame. Every row is corrected with gain_words, so a
    stream whose writes change the gains of zone row 0 shortly before a
    pix_in_sof is outside the model. With ENABLE clear a pix_in_sof that finds
    a row 0 set cached gives an ignored frame, which revision A1 flags with
    SOF_DISABLED and the base revision (metal_rev 0) does not flag.
    """
    line_pixels = config.line_pixels
    frame_rows = config.frame_rows
    frames = []
    state = "wait"
    fill_end = -1
    fill_pending = False
    cached = True
    if after_reset:
        state = "drop"
        cached = False
        fill_end = fill_cycles
    writes = sorted(write_cycles)
    current = None
    row = []
    last_beat = None

    def advance(t):
        """Completes the fills that end by cycle t."""
        nonlocal fill_end, fill_pending, cached
        while 0 <= fill_end <= t:
            cached = True
            if fill_pending:
                fill_pending = False
                fill_end += fill_cycles
            else:
                fill_end = -1

    def start_fill(t):
        nonlocal fill_end, fill_pending
        advance(t)
        if fill_end > t:
            fill_pending = True
        else:
            fill_end = t + fill_cycles
            advance(t)

    def restart(t):
        nonlocal state, fill_end, fill_pending, cached
        state = "drop"
        cached = False
        fill_pending = False
        fill_end = t + fill_cycles

    def abandon(t, reason):
        current.status = "abandoned"
        current.reason = reason
        current.row_in_progress = len(current.rows)
        if reason == "SOF_EARLY":
            frames.append(Frame(start_cycle=t, status="dropped", reason=reason))
        restart(t)

    for t, (valid, sof, sol, data) in enumerate(cycles):
        while writes and writes[0] <= t:
            if state != "active":
                start_fill(writes[0])
            writes.pop(0)
        if not valid:
            continue
        frame_start = sof and sol
        pixels = unpack_beat(data)
        idle = None if last_beat is None else t - last_beat - 1
        last_beat = t

        if state in ("wait", "drop"):
            if not frame_start:
                continue
            advance(t)
            if not cached:
                # a pix_in_sof during the fill that follows a frame end or abandonment
                frames.append(Frame(start_cycle=t, status="dropped", reason="SOF_EARLY"))
                state = "drop"
                continue
            if not config.enable:
                # the blanking rule is not checked, because no frame starts
                reason = "SOF_DISABLED" if metal_rev >= METAL_REV_A1 else ""
                frames.append(Frame(start_cycle=t, status="ignored", reason=reason))
                continue
            current = Frame(start_cycle=t, status="active")
            frames.append(current)
            if idle is not None and idle < BLANK_MIN_CYCLES:
                abandon(t, "BLANK_SHORT")
                continue
            # the frame cancels any fill in progress and keeps the cache as it stands
            fill_end = -1
            fill_pending = False
            state = "active"
            row = list(pixels)
            continue

        if frame_start:
            abandon(t, "SOF_EARLY")
            continue
        if sol and len(row) < line_pixels:
            abandon(t, "ROW_SHORT")
            continue
        if not sol and len(row) >= line_pixels:
            abandon(t, "ROW_LONG")
            continue
        if sol and idle < BLANK_MIN_CYCLES:
            abandon(t, "BLANK_SHORT")
            continue

        if sol:
            current.rows.append(row)
            row = list(pixels)
        else:
            row.extend(pixels)

        if len(row) == line_pixels and len(current.rows) == frame_rows - 1:
            current.rows.append(row)
            current.status = "accepted"
            current.row_in_progress = frame_rows
            restart(t)
            state = "wait"

    if state == "active":
        current.status = "incomplete"
        current.row_in_progress = len(current.rows)

    beats = []
    for frame in frames:
        if frame.status not in ("accepted", "abandoned", "incomplete"):
            continue
        corrected = [correct_row(raw, y, config, gain_words) for y, raw in enumerate(frame.rows)]
        output = _certain_rows(corrected, frame.row_in_progress, config, num_directions, table, bias)
        for index, out_row in enumerate(output):
            frame.beats.extend(row_beats(out_row, index == 0))
        beats.extend(frame.beats)
    return StreamResult(frames=frames, beats=beats)


def _certain_rows(corrected, row_in_progress, config, num_directions, table, bias):
    """Output rows that leave during input rows before row_in_progress.

    Beats that leave during the faulty row of an abandoned frame are unspecified,
    so an abandoned frame contributes only the rows before it.
    """
    if len(corrected) < 4:
        return []
    rows = frame_output_rows(corrected, config, num_directions, table, bias)
    return [r for index, r in enumerate(rows)
            if emission_row(index, config.mode) < row_in_progress]
