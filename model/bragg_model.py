# Bragg-disk locator reference model

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

WIDTH = 128
FRAME_ROWS = 128
BEATS_PER_ROW = 32
FRAME_BEATS = FRAME_ROWS * BEATS_PER_ROW
GRID = 64
RADII = 4
SECTORS = 32
SECTOR_BOUNDS = (25, 78, 137, 210)
OFFSET_LIMIT = 24
COUNT_MAX = 255

ADDR_THRESHOLD = 0x00C
ADDR_MIN_VOTES = 0x010
ADDR_RADII = 0x014
ADDR_OFFSET = 0x200

STATUS_SHORT_FRAME = 1 << 1
STATUS_LONG_FRAME = 1 << 2
STATUS_EOR_ERROR = 1 << 3
STATUS_SATURATED = 1 << 4

RECORD_DISK = 0b01
RECORD_FRAME_END = 0b10


# Settings and register decoding

def offset_field(value):
    value &= 0x3F
    if value >= 32:
        value -= 64
    return max(-OFFSET_LIMIT, min(OFFSET_LIMIT, value))


def circle_offsets(radius):
    angles = np.radians(11.25 * np.arange(SECTORS))
    dx = [int(round(radius * np.cos(angle))) for angle in angles]
    dy = [int(round(radius * np.sin(angle))) for angle in angles]
    return np.array([dx, dy], dtype=np.int64).T


@dataclass
class Settings:
    threshold: int = 0x7FF
    min_votes: int = 0x10
    radius: list = field(default_factory=lambda: [0] * RADII)
    enable: list = field(default_factory=lambda: [False] * RADII)
    offsets: np.ndarray = field(default_factory=lambda: np.zeros((RADII * SECTORS, 2), dtype=np.int64))

    @classmethod
    def circles(cls, radii, threshold, min_votes):
        settings = cls(threshold=threshold, min_votes=min_votes)
        for k, radius in enumerate(radii):
            if radius:
                settings.radius[k] = radius
                settings.enable[k] = True
                settings.offsets[SECTORS * k:SECTORS * (k + 1)] = np.clip(circle_offsets(radius), -OFFSET_LIMIT, OFFSET_LIMIT)
        return settings

    def apply_write(self, address, data):
        address &= 0xFFC
        if address == ADDR_THRESHOLD:
            self.threshold = data & 0x7FF
        elif address == ADDR_MIN_VOTES:
            self.min_votes = data & 0xFF
        elif address == ADDR_RADII:
            for k in range(RADII):
                byte = (data >> (8 * k)) & 0xFF
                self.radius[k] = byte & 0x1F
                self.enable[k] = bool(byte & 0x80)
        elif ADDR_OFFSET <= address < ADDR_OFFSET + 4 * RADII * SECTORS:
            index = (address - ADDR_OFFSET) >> 2
            self.offsets[index, 0] = offset_field(data)
            self.offsets[index, 1] = offset_field(data >> 8)

    def radii_word(self):
        word = 0
        for k in range(RADII):
            word |= ((self.radius[k] & 0x1F) | (0x80 if self.enable[k] else 0)) << (8 * k)
        return word

    def register_writes(self):
        writes = [(ADDR_THRESHOLD, self.threshold), (ADDR_MIN_VOTES, self.min_votes), (ADDR_RADII, self.radii_word())]
        for k in range(RADII):
            if not self.enable[k]:
                continue
            for sector in range(SECTORS):
                index = SECTORS * k + sector
                dx, dy = (int(v) for v in self.offsets[index])
                writes.append((ADDR_OFFSET + 4 * index, (dx & 0x3F) | ((dy & 0x3F) << 8)))
        return writes

    @classmethod
    def from_writes(cls, writes):
        settings = cls()
        for address, data in writes:
            settings.apply_write(address, data)
        return settings


# Beat stream

@dataclass
class Beats:
    sof: np.ndarray
    eor: np.ndarray
    data: np.ndarray

    @classmethod
    def empty(cls):
        return cls(np.zeros(0, bool), np.zeros(0, bool), np.zeros(0, np.uint32))

    def __len__(self):
        return len(self.data)

    def __add__(self, other):
        return Beats(np.concatenate([self.sof, other.sof]), np.concatenate([self.eor, other.eor]), np.concatenate([self.data, other.data]))

    def words(self):
        return [(int(e) << 33) | (int(s) << 32) | int(d) for s, e, d in zip(self.sof, self.eor, self.data)]

    @classmethod
    def from_words(cls, words):
        words = np.asarray(words, dtype=np.uint64)
        return cls(((words >> 32) & 1).astype(bool), ((words >> 33) & 1).astype(bool), (words & 0xFFFFFFFF).astype(np.uint32))


def frame_beats(pixels):
    pixels = np.ascontiguousarray(pixels, dtype=np.uint8)
    data = pixels.reshape(-1).view('<u4').astype(np.uint32)
    count = len(data)
    index = np.arange(count)
    return Beats(index == 0, index % BEATS_PER_ROW == BEATS_PER_ROW - 1, data)


def filler_beats(count, value=0):
    index = np.arange(count)
    return Beats(np.zeros(count, bool), index % BEATS_PER_ROW == BEATS_PER_ROW - 1, np.full(count, value, np.uint32))


@dataclass
class Frame:
    pixels: np.ndarray
    short: bool
    eor_error: bool

    @property
    def rows(self):
        return self.pixels.shape[0]


@dataclass
class Stream:
    frames: list
    long_frame: bool
    open_beats: int


def split_frames(beats):
    starts = np.flatnonzero(beats.sof)
    if len(starts) == 0:
        return Stream([], len(beats) > 0, 0)

    frames = []
    dropped = int(starts[0])
    open_beats = 0
    for i, start in enumerate(starts):
        end = int(starts[i + 1]) if i + 1 < len(starts) else len(beats)
        span = end - start
        if span < FRAME_BEATS and i + 1 == len(starts):
            open_beats = span
            break
        taken = min(span, FRAME_BEATS)
        dropped += span - taken
        rows = taken // BEATS_PER_ROW
        expected = np.arange(taken) % BEATS_PER_ROW == BEATS_PER_ROW - 1
        eor_error = bool(np.any(beats.eor[start:start + taken] != expected))

        # unpack pixel 0 from bits 7:0
        data = np.ascontiguousarray(beats.data[start:start + rows * BEATS_PER_ROW], dtype='<u4')
        pixels = data.view(np.uint8).reshape(rows, WIDTH)
        frames.append(Frame(pixels.copy(), span < FRAME_BEATS, eor_error))
    return Stream(frames, dropped > 0, open_beats)


# Edge filter

def sobel(pixels):
    p = pixels.astype(np.int64)
    up = p[:-2]
    mid = p[1:-1]
    down = p[2:]
    gx = (up[:, 2:] + 2 * mid[:, 2:] + down[:, 2:]) - (up[:, :-2] + 2 * mid[:, :-2] + down[:, :-2])
    gy = (down[:, :-2] + 2 * down[:, 1:-1] + down[:, 2:]) - (up[:, :-2] + 2 * up[:, 1:-1] + up[:, 2:])
    return gx, gy


def sector(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    ax = np.abs(gx)
    ay = np.abs(gy)
    flat = ax >= ay
    k = np.zeros(np.broadcast(gx, gy).shape, dtype=np.int64)
    for bound in SECTOR_BOUNDS:
        k += np.where(flat, 256 * ay >= bound * ax, 256 * ax >= bound * ay)
    q = np.where(flat, k, 8 - k)
    return np.where(gy >= 0, np.where(gx >= 0, q, 16 - q), np.where(gx < 0, 16 + q, (32 - q) % 32))


@dataclass
class Edges:
    y: np.ndarray
    x: np.ndarray
    sector: np.ndarray
    magnitude: np.ndarray


def edges(pixels, threshold):
    if pixels.shape[0] < 3:
        empty = np.zeros(0, np.int64)
        return Edges(empty, empty, empty, empty)
    gx, gy = sobel(pixels)
    magnitude = np.abs(gx) + np.abs(gy)
    y, x = np.nonzero(magnitude >= threshold)
    return Edges(y + 1, x + 1, sector(gx[y, x], gy[y, x]), magnitude[y, x])


# Votes

@dataclass
class Votes:
    source_y: np.ndarray
    source_x: np.ndarray
    radius: np.ndarray
    row: np.ndarray
    col: np.ndarray


def cast_votes(edge, settings):
    parts = []
    for k in range(RADII):
        if not settings.enable[k]:
            continue
        offset = settings.offsets[SECTORS * k + edge.sector]
        vx = edge.x + offset[:, 0]
        vy = edge.y + offset[:, 1]
        inside = (vx >= 0) & (vx < WIDTH) & (vy >= 0) & (vy < FRAME_ROWS)
        parts.append((edge.y[inside], edge.x[inside], np.full(int(inside.sum()), k), vy[inside] >> 1, vx[inside] >> 1))
    if not parts:
        empty = np.zeros(0, np.int64)
        return Votes(empty, empty, empty, empty, empty)
    return Votes(*(np.concatenate(column).astype(np.int64) for column in zip(*parts)))


def accumulate(row, col, radius):
    totals = np.zeros((GRID, GRID, RADII), dtype=np.int64)
    np.add.at(totals, (np.asarray(row), np.asarray(col), np.asarray(radius)), 1)
    return np.minimum(totals, COUNT_MAX), bool(np.any(totals > COUNT_MAX))


# Peaks and records

NEIGHBORS = [(dr, dc, dk) for dr in (-1, 0, 1) for dc in (-1, 0, 1) for dk in (-1, 0, 1) if (dr, dc, dk) != (0, 0, 0)]


def padded(counts):
    grid = np.zeros((GRID + 2, GRID + 2, RADII + 2), dtype=np.int64)
    grid[1:-1, 1:-1, 1:-1] = counts
    return grid


def neighbor(grid, dr, dc, dk):
    return grid[1 + dr:GRID + 1 + dr, 1 + dc:GRID + 1 + dc, 1 + dk:RADII + 1 + dk]


def find_peaks(counts, min_votes):
    grid = padded(counts)
    counts = np.asarray(counts, dtype=np.int64)
    peak = (counts >= min_votes) & (counts > 0)
    for offset in NEIGHBORS:
        other = neighbor(grid, *offset)
        if offset < (0, 0, 0):
            peak &= counts >= other
        else:
            peak &= counts > other
    return [tuple(int(v) for v in point) for point in np.argwhere(peak)]


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


@dataclass
class DiskRecord:
    saturation: bool
    radius_index: int
    radius: int
    x16: int
    y16: int
    count: int
    window_sum: int
    frame: int
    row: int = 0
    col: int = 0

    def word(self):
        return ((RECORD_DISK << 62) | (int(self.saturation) << 61) | ((self.radius_index & 0x3) << 59)
                | ((self.radius & 0x1F) << 54) | ((self.x16 & 0x7FF) << 43) | ((self.y16 & 0x7FF) << 32)
                | ((self.count & 0xFF) << 24) | ((self.window_sum & 0xFFF) << 12) | (self.frame & 0xFFF))


@dataclass
class FrameEndRecord:
    settings_reset: bool
    saturated: bool
    eor_error: bool
    short: bool
    disks: int
    frame: int

    def word(self):
        return ((RECORD_FRAME_END << 62) | (int(self.settings_reset) << 55) | (int(self.saturated) << 54)
                | (int(self.eor_error) << 53) | (int(self.short) << 52) | ((self.disks & 0xFFFF) << 32)
                | (self.frame & 0xFFFFFFFF))


def disk_records(counts, settings, frame_number):
    grid = padded(counts)
    records = []
    for row, col, k in find_peaks(counts, settings.min_votes):
        window = grid[row:row + 3, col:col + 3, k:k + 3]
        plane = grid[row:row + 3, col:col + 3, k + 1]
        total = int(plane.sum())
        moment_x = int((plane * np.array([-1, 0, 1])[None, :]).sum())
        moment_y = int((plane * np.array([-1, 0, 1])[:, None]).sum())
        records.append(DiskRecord(
            saturation=bool(np.any(window == COUNT_MAX)),
            radius_index=k,
            radius=settings.radius[k],
            x16=32 * col + 8 + divide_toward_zero(32 * moment_x, total),
            y16=32 * row + 8 + divide_toward_zero(32 * moment_y, total),
            count=int(counts[row, col, k]),
            window_sum=total,
            frame=frame_number,
            row=row,
            col=col,
        ))
    return records


@dataclass
class FrameResult:
    number: int
    frame: Frame
    edges: Edges
    votes: Votes
    counts: np.ndarray
    saturated: bool
    disks: list
    end: FrameEndRecord

    def records(self):
        return self.disks + [self.end]


def process_frame(frame, settings, number):
    edge = edges(frame.pixels, settings.threshold)
    votes = cast_votes(edge, settings)
    counts, saturated = accumulate(votes.row, votes.col, votes.radius)
    disks = disk_records(counts, settings, number)
    end = FrameEndRecord(False, saturated, frame.eor_error, frame.short, len(disks), number)
    return FrameResult(number, frame, edge, votes, counts, saturated, disks, end)


@dataclass
class CaseResult:
    frames: list
    status: int
    open_beats: int

    def records(self):
        return [record for result in self.frames for record in result.records()]

    def words(self):
        return [record.word() for record in self.records()]


def run(writes, beats):
    settings = Settings.from_writes(writes)
    stream = split_frames(beats)
    results = [process_frame(frame, settings, number) for number, frame in enumerate(stream.frames)]
    status = STATUS_LONG_FRAME if stream.long_frame else 0
    for result in results:
        status |= STATUS_SHORT_FRAME if result.end.short else 0
        status |= STATUS_EOR_ERROR if result.end.eor_error else 0
        status |= STATUS_SATURATED if result.saturated else 0
    return CaseResult(results, status, stream.open_beats)


# Bank load estimate

def bank_of(row, col):
    return (col & 7) ^ ((row & 3) << 1)


def bank_load(votes):
    beat = (votes.source_y * BEATS_PER_ROW + (votes.source_x >> 2)).astype(np.int64)
    word = votes.row * GRID + votes.col
    key = np.unique(beat * GRID * GRID + word)
    beat_of_word = key // (GRID * GRID)
    word = key % (GRID * GRID)
    bank = bank_of(word // GRID, word % GRID)
    per_bank = np.bincount(beat_of_word * 8 + bank, minlength=FRAME_BEATS * 8).reshape(-1, 8)
    return {
        'votes': len(votes.row),
        'words': len(key),
        'conflict_beats': int(np.count_nonzero(per_bank.max(axis=1) > 2)),
        'excess_words': int(np.maximum(per_bank - 2, 0).sum()),
    }


def beat_fill(edge):
    beat = edge.y * BEATS_PER_ROW + (edge.x >> 2)
    fill = np.bincount(np.bincount(beat, minlength=FRAME_BEATS), minlength=5)
    return [int(v) for v in fill[1:5]]


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split('//', 1)[0].strip()
            if text:
                values.append(int(text, 16))
    if not values or values[0] != len(values) - 1:
        raise ValueError(f'{path}: entry count {values[0] if values else "missing"} does not match {len(values) - 1} entries')
    return values[1:]


def load_case(prefix):
    writes = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(f'{prefix}.cfg.hex')]
    beats = Beats.from_words(read_hex(f'{prefix}.px.hex'))
    return writes, beats, read_hex(f'{prefix}.rec.hex')


def describe(word):
    kind = word >> 62
    if kind == RECORD_DISK:
        x16 = (word >> 43) & 0x7FF
        y16 = (word >> 32) & 0x7FF
        return (f'disk  frame {word & 0xFFF:4d} k {(word >> 59) & 3} r {(word >> 54) & 0x1F:2d} '
                f'x {x16 / 16:7.3f} y {y16 / 16:7.3f} count {(word >> 24) & 0xFF:3d} '
                f'sum {(word >> 12) & 0xFFF:4d}{" sat" if (word >> 61) & 1 else ""}')
    if kind == RECORD_FRAME_END:
        flags = [name for bit, name in ((55, 'settings_reset'), (54, 'saturated'), (53, 'eor_error'), (52, 'short')) if (word >> bit) & 1]
        return f'end   frame {word & 0xFFFFFFFF:4d} disks {(word >> 32) & 0xFFFF:3d} {" ".join(flags)}'
    return f'bad type {kind}'


def main(argv):
    parser = argparse.ArgumentParser(description='Recompute the records of a case and compare them with its record file.')
    parser.add_argument('cases', nargs='+', help='case path without extension, for example tests/cases/smoke')
    parser.add_argument('--list', action='store_true', help='print every record')
    options = parser.parse_args(argv)

    failed = 0
    for prefix in options.cases:
        writes, beats, expected = load_case(prefix)
        result = run(writes, beats)
        words = result.words()
        if options.list:
            for word in words:
                print(f'{word:016x}  {describe(word)}')
        mismatch = next((i for i, (a, b) in enumerate(zip(words, expected)) if a != b), None)
        if mismatch is None and len(words) != len(expected):
            mismatch = min(len(words), len(expected))
        if mismatch is None:
            print(f'{prefix}: {len(words)} records match')
        else:
            failed += 1
            print(f'{prefix}: first mismatch at record {mismatch} of {len(expected)}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
