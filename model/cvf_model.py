# -----------------------------------------------------------------------------
# cvf_model.py    bit-exact reference model of the cost-volume filter
# -----------------------------------------------------------------------------

import sys
from dataclasses import dataclass

import numpy as np

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

STRIP_POS     = 24
STRIP_OUT     = 22
SIDE          = 9
DISPLACEMENTS = SIDE * SIDE
ROW_BEATS     = 2 * DISPLACEMENTS
BEAT_ENTRIES  = 4

# STATUS bits
COMMIT_PENDING  = 1 << 0
CORE_BUSY       = 1 << 1
CORE_CONFIGURED = 1 << 2
EARLY_START     = 1 << 4
EARLY_LAST      = 1 << 5
MISSING_LAST    = 1 << 6
NO_START        = 1 << 7
ERROR_FLAGS     = EARLY_START | EARLY_LAST | MISSING_LAST | NO_START

# Register offsets
REG_ID        = 0x000
REG_CTRL      = 0x004
REG_STATUS    = 0x008
REG_FRAMES    = 0x00C
REG_VOL_SIZE  = 0x010
REG_SHIFTS    = 0x014
REG_SCALE2    = 0x018
REG_WEIGHT1   = (0x020, 0x024, 0x028)
REG_WEIGHT2   = (0x030, 0x034, 0x038)
REG_SAT1      = 0x040
REG_SAT2      = 0x044
CONFIG_REGS   = (REG_VOL_SIZE, REG_SHIFTS, REG_SCALE2) + REG_WEIGHT1 + REG_WEIGHT2
ID_VALUE      = 0x43564631

CTRL_COMMIT       = 1 << 0
CTRL_CLEAR_ERRORS = 1 << 1

SAT_BITS          = 27


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def strips(cols):
    return -(-cols // STRIP_OUT)


# -----------------------------------------------------------------------------
# Rounding and saturation
# -----------------------------------------------------------------------------

def rne(x, k):
    if k == 0:
        return x
    q = x >> k
    m = x - (q << k)
    half = 1 << (k - 1)
    if m > half:
        return q + 1
    if m < half:
        return q
    return q + (q & 1)


def sat8(x):
    return max(-128, min(127, x))


def rne_array(x, k):
    # Operands stay below 2^36, so every intermediate fits int64 even at k = 63.
    x = np.asarray(x, dtype=np.int64)
    if k == 0:
        return x.copy()
    q = x >> np.int64(k)
    m = x - (q << np.int64(k))
    half = np.int64(1) << np.int64(k - 1)
    tie_up = (m == half) & ((q & 1) == 1)
    return q + ((m > half) | tie_up).astype(np.int64)


def sat8_array(x):
    return np.clip(x, -128, 127).astype(np.int64)


def clamps(x):
    """Rounded values that sat8 changes."""
    return int(np.count_nonzero((x < -128) | (x > 127)))


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

IDENTITY = (0, 0, 0, 0, 1, 0, 0, 0, 0)


@dataclass(frozen=True)
class Config:
    cols:    int = 960
    rows:    int = 540
    weight1: tuple = IDENTITY
    shift1:  int = 0
    weight2: tuple = IDENTITY
    scale2:  int = 1
    shift2:  int = 0

    def __post_init__(self):
        assert 1 <= self.cols <= 1024 and 1 <= self.rows <= 1024
        assert len(self.weight1) == 9 and len(self.weight2) == 9
        assert all(-128 <= w <= 127 for w in self.weight1 + self.weight2)
        assert 0 <= self.shift1 < 32 and 0 <= self.shift2 < 64
        assert 0 <= self.scale2 < 65536

    @property
    def strips(self):
        return strips(self.cols)

    @property
    def frame_beats(self):
        return ROW_BEATS * self.strips * self.rows

    def registers(self):
        """Values of VOL_SIZE to WEIGHT2_2 in the order of CONFIG_REGS."""
        def pack(taps):
            words = []
            for first in (0, 4, 8):
                word = 0
                for byte, tap in enumerate(taps[first:first + 4]):
                    word |= (tap & 0xFF) << (8 * byte)
                words.append(word)
            return words
        values = [(self.cols - 1) | ((self.rows - 1) << 16),
                  self.shift1 | (self.shift2 << 8),
                  self.scale2]
        return values + pack(self.weight1) + pack(self.weight2)

    @classmethod
    def from_registers(cls, values):
        def unpack(words):
            taps = []
            for word in words:
                taps += [signed8(word >> (8 * byte)) for byte in range(4)]
            return tuple(taps[:9])
        return cls(cols=(values[0] & 0x3FF) + 1,
                   rows=((values[0] >> 16) & 0x3FF) + 1,
                   shift1=values[1] & 0x1F,
                   shift2=(values[1] >> 8) & 0x3F,
                   scale2=values[2] & 0xFFFF,
                   weight1=unpack(values[3:6]),
                   weight2=unpack(values[6:9]))


# -----------------------------------------------------------------------------
# Beats
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class InBeat:
    data:  int
    start: bool = False
    last:  bool = False


@dataclass(frozen=True)
class OutBeat:
    data:  int
    keep:  int
    start: bool
    last:  bool


def strip_row_costs(cfg, strip, beats):
    """Costs of one strip row as [dv, du, position], zeroed outside the volume."""
    assert len(beats) == ROW_BEATS
    costs = np.zeros((DISPLACEMENTS, STRIP_POS), dtype=np.int64)
    for d in range(DISPLACEMENTS):
        low, high = beats[2 * d], beats[2 * d + 1]
        for q in range(16):
            costs[d, q] = signed8(low >> (8 * q))
        for q in range(8):
            costs[d, 16 + q] = signed8(high >> (8 * q))
    columns = STRIP_OUT * strip - 1 + np.arange(STRIP_POS)
    costs[:, (columns < 0) | (columns >= cfg.cols)] = 0
    return costs.reshape(SIDE, SIDE, STRIP_POS)


# -----------------------------------------------------------------------------
# Passes
# -----------------------------------------------------------------------------

def pass1_rounded(cfg, costs):
    """Pass-1 values of one strip row after rounding, before sat8, [d, position]."""
    padded = np.zeros((SIDE + 2, SIDE + 2, STRIP_POS), dtype=np.int64)
    padded[1:-1, 1:-1, :] = costs
    s1 = np.zeros((SIDE, SIDE, STRIP_POS), dtype=np.int64)
    for i in range(3):
        for j in range(3):
            s1 += cfg.weight1[3 * i + j] * padded[i:i + SIDE, j:j + SIDE, :]
    return rne_array(s1, cfg.shift1).reshape(DISPLACEMENTS, STRIP_POS)


def pass1(cfg, costs):
    """Pass-1 results of one strip row, [d, position]."""
    return sat8_array(pass1_rounded(cfg, costs))


def pass2_rounded(cfg, strip, above, centre, below):
    """Pass-2 values of the interior positions 1 to n after rounding, before sat8."""
    n = min(STRIP_OUT, cfg.cols - STRIP_OUT * strip)
    s2 = np.zeros((DISPLACEMENTS, n), dtype=np.int64)
    for i, row in enumerate((above, centre, below)):
        if row is None:
            continue
        padded = np.zeros((DISPLACEMENTS, STRIP_POS + 2), dtype=np.int64)
        padded[:, 1:-1] = row
        for j in range(3):
            # position q reads q + j - 1, padded index q + j
            s2 += cfg.weight2[3 * i + j] * padded[:, 1 + j:1 + j + n]
    product = s2 * cfg.scale2
    return rne_array(product, cfg.shift2)


def pack_entries(entries, first, last):
    """Beats of one group of entries, lowest column first."""
    beats = []
    for base in range(0, len(entries), BEAT_ENTRIES):
        chunk = entries[base:base + BEAT_ENTRIES]
        data = 0
        for i, value in enumerate(chunk):
            data |= (int(value) & 0xFF) << (8 * i)
        beats.append(OutBeat(data, (1 << len(chunk)) - 1, False, False))
    if first:
        beats[0] = OutBeat(beats[0].data, beats[0].keep, True, beats[0].last)
    if last:
        beats[-1] = OutBeat(beats[-1].data, beats[-1].keep, beats[-1].start, True)
    return beats


def filter_frame_counts(cfg, beats):
    """Output beats of one complete frame, with its SAT1 and SAT2 counts."""
    assert len(beats) == cfg.frame_beats
    out = []
    sat1 = sat2 = 0
    for s in range(cfg.strips):
        y = []
        for r in range(cfg.rows):
            base = ROW_BEATS * (s * cfg.rows + r)
            rounded = pass1_rounded(cfg, strip_row_costs(cfg, s, beats[base:base + ROW_BEATS]))
            sat1 += clamps(rounded)
            y.append(sat8_array(rounded))
        for r in range(cfg.rows):
            above = y[r - 1] if r > 0 else None
            below = y[r + 1] if r < cfg.rows - 1 else None
            rounded = pass2_rounded(cfg, s, above, y[r], below)
            sat2 += clamps(rounded)
            result = sat8_array(rounded)
            for d in range(DISPLACEMENTS):
                first = s == 0 and r == 0 and d == 0
                last = s == cfg.strips - 1 and r == cfg.rows - 1 and d == DISPLACEMENTS - 1
                out += pack_entries(result[d], first, last)
    return out, sat1, sat2


def filter_frame(cfg, beats):
    """Output beats of one complete frame of cfg.frame_beats input words."""
    return filter_frame_counts(cfg, beats)[0]


# -----------------------------------------------------------------------------
# Volumes and streams
# -----------------------------------------------------------------------------

def volume_beats(cfg, volume, rng=None):
    """Stream words of a volume [row, column, d]; unused bytes are random if rng is given."""
    assert volume.shape == (cfg.rows, cfg.cols, DISPLACEMENTS)

    def filler(count):
        if rng is None:
            return [0] * count
        return [int(v) for v in rng.integers(-128, 128, count)]

    words = []
    for s in range(cfg.strips):
        columns = STRIP_OUT * s - 1 + np.arange(STRIP_POS)
        inside = (columns >= 0) & (columns < cfg.cols)
        for r in range(cfg.rows):
            noise = filler(DISPLACEMENTS * (STRIP_POS + 8)) if rng is not None else None
            for d in range(DISPLACEMENTS):
                costs = []
                for q in range(STRIP_POS):
                    if inside[q]:
                        costs.append(int(volume[r, columns[q], d]))
                    else:
                        costs.append(noise[d * 32 + q] if noise else 0)
                costs += noise[d * 32 + 24:d * 32 + 32] if noise else [0] * 8
                low = sum((c & 0xFF) << (8 * q) for q, c in enumerate(costs[:16]))
                high = sum((c & 0xFF) << (8 * q) for q, c in enumerate(costs[16:]))
                words += [low, high]
    return words


def frame_stream(words):
    return [InBeat(w, start=(i == 0), last=(i == len(words) - 1)) for i, w in enumerate(words)]


@dataclass
class Frame:
    cfg:      object
    words:    list
    starter:  int        # stream index of the start beat
    complete: int        # stream index of the beat whose handling ends the frame


def load_stream(beats, configs):
    """Frames that the loader builds from a beat stream, and the flags each beat raises.

    configs[i] is the live set when beat i is offered; only start beats use it.
    """
    frames = []
    flags = [0] * len(beats)
    current = None
    for index, beat in enumerate(beats):
        while True:
            if current is None:
                if not beat.start:
                    flags[index] |= NO_START
                    break
                current = Frame(configs[index], [], index, -1)
            elif beat.start:
                flags[index] |= EARLY_START
                current.words += [0] * (current.cfg.frame_beats - len(current.words))
                current.complete = index
                frames.append(current)
                current = None
                continue
            n = len(current.words)
            current.words.append(beat.data)
            ending = n == current.cfg.frame_beats - 1
            if ending and not beat.last:
                flags[index] |= MISSING_LAST
            elif beat.last and not ending:
                flags[index] |= EARLY_LAST
                current.words += [0] * (current.cfg.frame_beats - len(current.words))
            if beat.last or ending:
                current.complete = index
                frames.append(current)
                current = None
            break
    return frames, flags, current


def expected_stream(beats, configs):
    """Result beats of a beat stream, its STATUS error flags and its frame count.

    configs[i] is the live set when beat i is offered. A frame left open at
    the end of the stream gives no results.
    """
    frames, flags, _ = load_stream(beats, configs)
    results = []
    for frame in frames:
        results += filter_frame(frame.cfg, frame.words)
    status = 0
    for flag in flags:
        status |= flag
    return results, status, len(frames)


# -----------------------------------------------------------------------------
# Direct formulation, for the self-check
# -----------------------------------------------------------------------------

def direct_pass1(cfg, volume):
    """Pass-1 values, rounded but not clamped, straight from the formulas."""
    w1 = cfg.weight1

    def cost(r, x, dv, du):
        if 0 <= dv < SIDE and 0 <= du < SIDE:
            return int(volume[r, x, SIDE * dv + du])
        return 0

    values = {}
    for r in range(cfg.rows):
        for x in range(cfg.cols):
            for dv in range(SIDE):
                for du in range(SIDE):
                    s1 = sum(w1[3 * i + j] * cost(r, x, dv + i - 1, du + j - 1)
                             for i in range(3) for j in range(3))
                    values[r, x, SIDE * dv + du] = rne(s1, cfg.shift1)
    return values


def direct_entries(cfg, volume):
    """Results in output order, straight from the formulas over the whole volume."""
    w2 = cfg.weight2
    y = {key: sat8(value) for key, value in direct_pass1(cfg, volume).items()}

    def ypad(r, x, d):
        if 0 <= r < cfg.rows and 0 <= x < cfg.cols:
            return y[r, x, d]
        return 0

    entries = []
    for s in range(cfg.strips):
        n = min(STRIP_OUT, cfg.cols - STRIP_OUT * s)
        for r in range(cfg.rows):
            for d in range(DISPLACEMENTS):
                for q in range(1, n + 1):
                    x = STRIP_OUT * s - 1 + q
                    s2 = sum(w2[3 * i + j] * ypad(r + i - 1, x + j - 1, d)
                             for i in range(3) for j in range(3))
                    entries.append(sat8(rne(s2 * cfg.scale2, cfg.shift2)))
    return entries


def direct_counts(cfg, volume):
    """SAT1 and SAT2 of a frame straight from the formulas over the whole volume.

    A column is computed in pass 1 by every strip whose 24 positions hold it,
    and sent by exactly one strip, so SAT2 needs no strip geometry.
    """
    w2 = cfg.weight2

    def holders(x):
        return sum(1 for s in range(cfg.strips) if 0 <= x - (STRIP_OUT * s - 1) < STRIP_POS)

    y = {}
    sat1 = 0
    for (r, x, d), value in direct_pass1(cfg, volume).items():
        if sat8(value) != value:
            sat1 += holders(x)
        y[r, x, d] = sat8(value)

    def ypad(r, x, d):
        if 0 <= r < cfg.rows and 0 <= x < cfg.cols:
            return y[r, x, d]
        return 0

    sat2 = 0
    for r in range(cfg.rows):
        for x in range(cfg.cols):
            for d in range(DISPLACEMENTS):
                s2 = sum(w2[3 * i + j] * ypad(r + i - 1, x + j - 1, d)
                         for i in range(3) for j in range(3))
                value = rne(s2 * cfg.scale2, cfg.shift2)
                if sat8(value) != value:
                    sat2 += 1
    return sat1, sat2


def beats_to_entries(beats):
    """Entries of output beats, checking keep shapes."""
    entries = []
    for beat in beats:
        assert beat.keep in (0b0001, 0b0011, 0b0111, 0b1111), beat
        for i in range(4):
            if beat.keep >> i & 1:
                entries.append(signed8(beat.data >> (8 * i)))
    return entries


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

def random_config(rng, cols, rows):
    return Config(cols=cols, rows=rows,
                  weight1=tuple(int(v) for v in rng.integers(-128, 128, 9)),
                  shift1=int(rng.integers(0, 12)),
                  weight2=tuple(int(v) for v in rng.integers(-128, 128, 9)),
                  scale2=int(rng.integers(0, 65536)),
                  shift2=int(rng.integers(10, 30)))


def selftest():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: expected {wanted}, got {seen}")

    # Rounding by hand
    rounding = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4),
                ((1, 1), 0), ((-1, 1), 0), ((3, 1), 2), ((-3, 1), -2),
                ((6, 2), 2), ((10, 2), 2), ((-6, 2), -2), ((-10, 2), -2),
                ((3, 2), 1), ((-3, 2), -1), ((5, 2), 1), ((-5, 2), -1),
                ((27, 1), 14), ((42, 0), 42), ((-42, 0), -42),
                ((16384, 15), 0), ((49152, 15), 2), ((-16384, 15), 0), ((-49152, 15), -2),
                ((147456, 31), 0), ((-147456, 31), 0), ((1 << 30, 31), 0),
                ((3 << 30, 31), 2), ((-(1 << 30), 31), 0),
                ((1 << 62, 63), 0), ((-1, 63), 0), ((147456 * 65535, 63), 0),
                ((147456 * 65535, 0), 147456 * 65535)]
    for (x, k), wanted in rounding:
        expect(f"rne({x}, {k})", rne(x, k), wanted)
    for x, wanted in ((200, 127), (-200, -128), (127, 127), (-128, -128), (0, 0)):
        expect(f"sat8({x})", sat8(x), wanted)

    # Vector rounding against the scalar form
    rng = np.random.default_rng(7)
    values = np.concatenate([rng.integers(-(1 << 35), 1 << 35, 4000),
                             rng.integers(-300, 300, 600),
                             np.array([147456 * 65535, -147456 * 65535, 0, -1, 1])])
    for k in range(64):
        vector = rne_array(values, k)
        for x, v in zip(values[:200].tolist() + values[-10:].tolist(),
                        vector[:200].tolist() + vector[-10:].tolist()):
            if rne(int(x), k) != v:
                failures.append(f"rne_array({x}, {k}) = {v}, scalar {rne(int(x), k)}")
                break

    # One position by hand: W = H = 1, all costs 3, all pass-1 taps 1
    cfg = Config(cols=1, rows=1, weight1=(1,) * 9, shift1=1,
                 weight2=(0, 0, 0, 0, 3, 0, 0, 0, 0), scale2=5, shift2=2)
    volume = np.full((1, 1, DISPLACEMENTS), 3, dtype=np.int64)
    beats = filter_frame(cfg, volume_beats(cfg, volume, np.random.default_rng(1)))
    expect("hand frame length", len(beats), DISPLACEMENTS)
    hand = {0: 22, 4: 34, 40: 52, 80: 22, 8: 22, 36: 34}
    for d, wanted in hand.items():
        expect(f"hand entry d={d}", signed8(beats[d].data), wanted)
        expect(f"hand keep d={d}", beats[d].keep, 1)
    expect("hand flags", [(b.start, b.last) for b in (beats[0], beats[1], beats[80])],
           [(True, False), (False, False), (False, True)])

    # Saturation at the rounding boundaries, W = H = 1. Pass 1 sums 2 c(du) +
    # c(du+1) with c = edge at even du and c = step at odd du, so the 36
    # entries at even du < 8 hold 2 edge + step and nothing else clamps.
    pair = (0, 0, 0, 0, 2, 1, 0, 0, 0)
    for edge, step, wanted in ((-128, -1, 0), (-128, -2, 36), (-128, -3, 36), (-128, 1, 0),
                               (127, -1, 0), (127, 0, 0), (127, 1, 36), (127, 2, 36)):
        cfg = Config(cols=1, rows=1, weight1=pair, shift1=1)
        costs = [edge if (d % SIDE) % 2 == 0 else step for d in range(DISPLACEMENTS)]
        volume = np.array(costs, dtype=np.int64).reshape(1, 1, DISPLACEMENTS)
        _, sat1, sat2 = filter_frame_counts(cfg, volume_beats(cfg, volume, rng))
        expect(f"SAT1 of 2 x {edge} + {step} at SHIFT1 = 1", (sat1, sat2), (wanted, 0))
    # Pass 2 through SCALE2 = 257 and SHIFT2 = 1: -1 gives -128.5, 1 gives 128.5
    cfg = Config(cols=1, rows=1, scale2=257, shift2=1)
    costs = [(-1, 0, 1, 2, -2)[d % 5] for d in range(DISPLACEMENTS)]
    volume = np.array(costs, dtype=np.int64).reshape(1, 1, DISPLACEMENTS)
    _, sat1, sat2 = filter_frame_counts(cfg, volume_beats(cfg, volume, rng))
    expect("SAT2 at SCALE2 = 257", (sat1, sat2), (0, 16 + 16 + 16))
    # Everything clamps: SAT1 counts the halo twice, SAT2 the volume once
    cfg = Config(cols=30, rows=2, weight1=(-128,) * 9, weight2=(127,) * 9, scale2=65535)
    volume = np.full((2, 30, DISPLACEMENTS), -128, dtype=np.int64)
    _, sat1, sat2 = filter_frame_counts(cfg, volume_beats(cfg, volume, rng))
    expect("SAT1 and SAT2 of a full clamp", (sat1, sat2),
           ((30 + 2) * 2 * DISPLACEMENTS, 30 * 2 * DISPLACEMENTS))

    # Strips against the direct formulas
    for trial, (cols, rows) in enumerate(((1, 1), (5, 2), (23, 3), (30, 1), (45, 2), (44, 1))):
        cfg = random_config(rng, cols, rows)
        volume = rng.integers(-128, 128, (rows, cols, DISPLACEMENTS))
        beats, sat1, sat2 = filter_frame_counts(cfg, volume_beats(cfg, volume, rng))
        expect(f"counts vs direct, {cols} x {rows}", (sat1, sat2), direct_counts(cfg, volume))
        if trial == 4 and min(sat1, sat2) == 0:
            failures.append(f"counts vs direct, {cols} x {rows}: a count is 0, nothing compared")
        seen = beats_to_entries(beats)
        wanted = direct_entries(cfg, volume)
        if seen != wanted:
            first = next(i for i, (a, b) in enumerate(zip(seen, wanted)) if a != b) \
                if len(seen) == len(wanted) else -1
            failures.append(f"strips vs direct, {cols} x {rows}: first difference at entry {first}")
        starts = [i for i, b in enumerate(beats) if b.start]
        lasts = [i for i, b in enumerate(beats) if b.last]
        expect(f"frame flags {cols} x {rows}", (starts, lasts), ([0], [len(beats) - 1]))

    # Loader cases by hand, N = 162 for W = H = 1
    cfg = Config(cols=1, rows=1)
    n = cfg.frame_beats

    def run(marks):
        beats = [InBeat(i + 1, start, last) for i, (start, last) in enumerate(marks)]
        frames, flags, open_frame = load_stream(beats, [cfg] * len(beats))
        flag_or = 0
        for f in flags:
            flag_or |= f
        return [(f.starter, f.complete, f.words.count(0)) for f in frames], flag_or, open_frame

    plain = [(True, False)] + [(False, False)] * (n - 2) + [(False, True)]
    expect("loader plain", run(plain)[:2], ([(0, n - 1, 0)], 0))
    early_start = [(True, False)] * 1 + [(False, False)] * 9 + plain
    expect("loader early start", run(early_start)[:2],
           ([(0, 10, n - 10), (10, 10 + n - 1, 0)], EARLY_START))
    early_last = [(True, False)] + [(False, False)] * 4 + [(False, True)] + plain
    expect("loader early last", run(early_last)[:2],
           ([(0, 5, n - 6), (6, 6 + n - 1, 0)], EARLY_LAST))
    missing = plain[:-1] + [(False, False)] + [(False, False), (False, True)] + plain
    expect("loader missing last", run(missing)[:2],
           ([(0, n - 1, 0), (n + 2, 2 * n + 1, 0)], MISSING_LAST | NO_START))
    both = [(True, False)] * 1 + [(False, False)] * 3 + [(True, True)] + plain
    expect("loader start and last", run(both)[:2],
           ([(0, 4, n - 4), (4, 4, n - 1), (5, 5 + n - 1, 0)], EARLY_START | EARLY_LAST))
    open_frame = run([(True, False)] * 1 + [(False, False)] * 3)[2]
    expect("loader open frame", open_frame is not None and len(open_frame.words), 4)
    beats = [InBeat(0, True, True), InBeat(0, False, False)]
    results, status, count = expected_stream(beats, [cfg] * 2)
    expect("stream of a zero frame", (len(results), status, count,
                                      all(b.data == 0 for b in results)),
           (DISPLACEMENTS, EARLY_LAST | NO_START, 1, True))

    for line in failures:
        print("SELFTEST FAIL", line)
    print("SELFTEST", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if selftest() else 1)
