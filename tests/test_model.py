# Reference model checks

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / 'model'))
import bragg_model as model


def single_radius(radius, threshold, min_votes, offsets=None):
    settings = model.Settings(threshold=threshold, min_votes=min_votes)
    settings.radius[0] = radius
    settings.enable[0] = True
    if offsets is not None:
        settings.offsets[:model.SECTORS] = offsets
    return settings


def counts_with(points):
    counts = np.zeros((model.GRID, model.GRID, model.RADII), dtype=np.int64)
    for (row, col, k), value in points.items():
        counts[row, col, k] = value
    return counts


# Sector quantization

@pytest.mark.parametrize('minor, sector', [(0, 0), (24, 0), (25, 1), (77, 1), (78, 2), (136, 2), (137, 3), (209, 3), (210, 4), (256, 4)])
def test_sector_bounds_x_major(minor, sector):
    assert model.sector(256, minor) == sector
    assert model.sector(minor, 256) == 8 - sector


@pytest.mark.parametrize('gx, gy, sector', [
    (-256, 25, 15), (-256, 0, 16), (-256, -25, 17), (256, -25, 31), (256, -24, 0),
    (0, 5, 8), (0, -5, 24), (-5, 0, 16), (3, 3, 4), (-3, 3, 12), (-3, -3, 20), (3, -3, 28),
])
def test_sector_quadrants(gx, gy, sector):
    assert model.sector(gx, gy) == sector


def test_sector_follows_angle():
    gx, gy = np.meshgrid(np.arange(-300, 301, 7), np.arange(-300, 301, 5))
    gx = gx.ravel()
    gy = gy.ravel()
    keep = (gx != 0) | (gy != 0)
    gx = gx[keep]
    gy = gy[keep]
    angle = np.degrees(np.arctan2(gy, gx)) % 360.0
    distance = np.abs((angle / 11.25 + 0.5) % 1.0 - 0.5)
    clear = distance < 0.45
    expected = np.rint(angle / 11.25).astype(int) % 32
    assert np.array_equal(model.sector(gx, gy)[clear], expected[clear])


# Offset table

@pytest.mark.parametrize('field, value', [(0x3F, -1), (0x1F, 24), (0x20, -24), (0x18, 24), (0x19, 24), (0x28, -24), (0x27, -24), (0x00, 0), (0x05, 5)])
def test_offset_clamp(field, value):
    assert model.offset_field(field) == value


def test_offset_register_write():
    settings = model.Settings()
    settings.apply_write(model.ADDR_OFFSET + 4 * 37, 0x201F)
    settings.apply_write(model.ADDR_OFFSET + 4 * 38, 0x3F3F)
    assert tuple(settings.offsets[37]) == (24, -24)
    assert tuple(settings.offsets[38]) == (-1, -1)


def test_register_writes_round_trip():
    settings = model.Settings.circles((6, 0, 12, 24), threshold=300, min_votes=20)
    copy = model.Settings.from_writes(settings.register_writes())
    assert (copy.threshold, copy.min_votes, copy.radius, copy.enable) == (300, 20, [6, 0, 12, 24], [True, False, True, True])
    assert np.array_equal(copy.offsets[:32], settings.offsets[:32])
    assert np.array_equal(copy.offsets[64:], settings.offsets[64:])
    assert tuple(settings.offsets[3 * 32 + 8]) == (0, 24)


# Peak rule

def test_peaks_equal_counts_apart():
    counts = counts_with({(10, 10, 1): 40, (10, 11, 1): 30, (10, 12, 1): 40})
    assert model.find_peaks(counts, 16) == [(10, 10, 1), (10, 12, 1)]


def test_peaks_equal_neighbors_take_higher_address():
    assert model.find_peaks(counts_with({(20, 20, 2): 50, (20, 21, 2): 50}), 16) == [(20, 21, 2)]
    assert model.find_peaks(counts_with({(30, 30, 0): 60, (30, 30, 1): 60}), 16) == [(30, 30, 1)]
    assert model.find_peaks(counts_with({(40, 40, 0): 60, (41, 39, 0): 60}), 16) == [(41, 39, 0)]


def test_peaks_larger_neighbor_wins():
    assert model.find_peaks(counts_with({(5, 5, 0): 30, (6, 6, 1): 31}), 16) == [(6, 6, 1)]
    assert model.find_peaks(counts_with({(5, 5, 1): 31, (6, 6, 0): 30}), 16) == [(5, 5, 1)]


def test_peaks_minimum_and_border():
    counts = counts_with({(0, 0, 0): 5, (63, 63, 3): 5, (30, 30, 2): 4})
    assert model.find_peaks(counts, 5) == [(0, 0, 0), (63, 63, 3)]
    assert model.find_peaks(np.zeros((64, 64, 4), dtype=np.int64), 0) == []


# Votes

def test_vote_bounds():
    edge = model.Edges(np.array([120, 120, 24, 23]), np.array([120, 121, 24, 23]), np.array([0, 0, 1, 1]), np.zeros(4, np.int64))
    offsets = np.zeros((32, 2))
    offsets[0] = (7, 7)
    offsets[1] = (-24, -24)
    votes = model.cast_votes(edge, single_radius(7, 1, 1, offsets))
    assert sorted(zip(votes.row.tolist(), votes.col.tolist())) == [(0, 0), (63, 63)]


# Saturation

def test_accumulate_saturates():
    counts, saturated = model.accumulate([7] * 300, [9] * 300, [2] * 300)
    assert counts[7, 9, 2] == 255 and saturated
    counts, saturated = model.accumulate([7] * 255, [9] * 255, [2] * 255)
    assert counts[7, 9, 2] == 255 and not saturated


def test_saturation_flag_from_window():
    settings = single_radius(6, 100, 16)
    settings.radius[1] = 9
    records = model.disk_records(counts_with({(5, 5, 0): 255, (5, 5, 1): 255, (20, 20, 0): 254}), settings, 0)
    assert [(r.row, r.col, r.radius_index, r.saturation) for r in records] == [(5, 5, 1, True), (20, 20, 0, False)]


def test_count_never_exceeds_sources():
    # One source pixel per sector and target pixel, so a count stays at or below 4 x 32.
    rng = np.random.default_rng(5)
    settings = model.Settings.circles((3, 6, 12, 24), threshold=0, min_votes=1)
    for _ in range(4):
        pixels = rng.integers(0, 256, (128, 128), dtype=np.uint8)
        result = model.process_frame(model.Frame(pixels, False, False), settings, 0)
        assert result.counts.max() <= 128 and not result.saturated


# Centroid

def test_centroid_rounds_toward_zero():
    settings = single_radius(6, 100, 2)
    left = model.disk_records(counts_with({(30, 30, 0): 2, (30, 29, 0): 1}), settings, 0)[0]
    assert (left.x16, left.y16, left.window_sum) == (32 * 30 + 8 - 10, 32 * 30 + 8, 3)
    right = model.disk_records(counts_with({(30, 30, 0): 2, (30, 31, 0): 1}), settings, 0)[0]
    assert right.x16 == 32 * 30 + 8 + 10
    up = model.disk_records(counts_with({(30, 30, 0): 3, (29, 30, 0): 1, (29, 31, 0): 1}), settings, 0)[0]
    assert (up.x16, up.y16) == (32 * 30 + 8 + 6, 32 * 30 + 8 - 12)


# Whole frames

def test_single_bright_pixel():
    # Eight neighbors of a pixel of 10 have magnitude 20, and zero offsets make them vote in place.
    pixels = np.zeros((128, 128), dtype=np.uint8)
    pixels[60, 60] = 10
    settings = single_radius(3, 20, 1, offsets=np.zeros((32, 2)))
    result = model.run(settings.register_writes(), model.frame_beats(pixels))
    frame = result.frames[0]
    assert sorted(zip(frame.edges.y.tolist(), frame.edges.x.tolist())) == [(y, x) for y in (59, 60, 61) for x in (59, 60, 61) if (y, x) != (60, 60)]
    assert frame.counts[29:31, 29:31, 0].tolist() == [[1, 2], [2, 3]]
    disk = model.DiskRecord(False, 0, 3, 956, 956, 3, 8, 0)
    assert result.words() == [disk.word(), model.FrameEndRecord(False, False, False, False, 1, 0).word()]
    assert disk.word() == (1 << 62) | (3 << 54) | (956 << 43) | (956 << 32) | (3 << 24) | (8 << 12)


def test_sobel_step():
    pixels = np.zeros((128, 128), dtype=np.uint8)
    pixels[:, 70:] = 50
    gx, gy = model.sobel(pixels)
    assert gx[10 - 1, 69 - 1] == 200 and gx[10 - 1, 70 - 1] == 200 and gx[10 - 1, 71 - 1] == 0
    assert not gy.any()
    edge = model.edges(pixels, 200)
    assert set(edge.x.tolist()) == {69, 70} and set(edge.sector.tolist()) == {0}
    assert set(edge.y.tolist()) == set(range(1, 127))


def test_short_frame_center_rows():
    pixels = np.zeros((128, 128), dtype=np.uint8)
    pixels[4:] = 100
    beats = model.frame_beats(pixels)
    cut = 5 * model.BEATS_PER_ROW + 7
    beats = model.Beats(beats.sof[:cut], beats.eor[:cut], beats.data[:cut]) + model.frame_beats(pixels)
    settings = single_radius(24, 400, 1, offsets=np.tile([0, 24], (32, 1)))
    result = model.run(settings.register_writes(), beats)
    short, normal = result.frames
    assert short.frame.rows == 5 and short.end.short and not normal.end.short
    assert set(short.edges.y.tolist()) == {3}
    assert set(normal.edges.y.tolist()) == {3, 4}
    assert set(short.votes.row.tolist()) == {(3 + 24) >> 1}
    assert result.status == model.STATUS_SHORT_FRAME
    assert [record.frame for record in result.records()][-1] == 1


def test_tiny_short_frames():
    pixels = np.full((128, 128), 9, dtype=np.uint8)
    beats = model.frame_beats(pixels)
    one = model.Beats(beats.sof[:40], beats.eor[:40], beats.data[:40])
    result = model.run(model.Settings.circles((6, 0, 0, 0), 1, 1).register_writes(), one + one + model.frame_beats(pixels))
    assert [frame.frame.rows for frame in result.frames] == [1, 1, 128]
    assert [frame.end.short for frame in result.frames] == [True, True, False]


def test_long_frame_and_leading_beats():
    rng = np.random.default_rng(1)
    first = rng.integers(0, 256, (128, 128), dtype=np.uint8)
    second = rng.integers(0, 256, (128, 128), dtype=np.uint8)
    writes = model.Settings.circles((6, 9, 0, 0), threshold=900, min_votes=2).register_writes()
    clean = model.run(writes, model.frame_beats(first) + model.frame_beats(second))
    padded = model.run(writes, model.frame_beats(first) + model.filler_beats(64, 0xFFFF0000) + model.frame_beats(second))
    assert clean.words() == padded.words()
    assert clean.status & model.STATUS_LONG_FRAME == 0
    assert padded.status & model.STATUS_LONG_FRAME
    leading = model.run(writes, model.filler_beats(10) + model.frame_beats(first))
    assert leading.status & model.STATUS_LONG_FRAME and len(leading.frames) == 1


def test_open_frame_gives_no_records():
    pixels = np.zeros((128, 128), dtype=np.uint8)
    beats = model.frame_beats(pixels)
    result = model.run([], model.Beats(beats.sof[:100], beats.eor[:100], beats.data[:100]))
    assert result.frames == [] and result.open_beats == 100


@pytest.mark.parametrize('index, value', [(20 * 32 + 31, False), (50 * 32 + 5, True), (0, True)])
def test_end_of_row_error(index, value):
    rng = np.random.default_rng(2)
    pixels = rng.integers(0, 256, (128, 128), dtype=np.uint8)
    writes = model.Settings.circles((6, 0, 0, 0), threshold=900, min_votes=2).register_writes()
    clean = model.run(writes, model.frame_beats(pixels))
    beats = model.frame_beats(pixels)
    beats.eor[index] = value
    marked = model.run(writes, beats)
    assert not clean.frames[0].end.eor_error and marked.frames[0].end.eor_error
    assert [r.word() for r in marked.frames[0].disks] == [r.word() for r in clean.frames[0].disks]
    assert marked.status == model.STATUS_EOR_ERROR


def test_frame_end_layout():
    record = model.FrameEndRecord(False, True, True, True, 0x1234, 0x89ABCDEF)
    assert record.word() == (2 << 62) | (0b0111 << 52) | (0x1234 << 32) | 0x89ABCDEF


def test_frame_number_in_disk_records():
    record = model.DiskRecord(True, 3, 31, 2047, 2047, 255, 4095, 4096 + 5)
    assert record.word() == (1 << 62) | (1 << 61) | (3 << 59) | (31 << 54) | (2047 << 43) | (2047 << 32) | (255 << 24) | (4095 << 12) | 5


def test_read_hex_rejects_bad_count(tmp_path):
    path = tmp_path / 'bad.hex'
    path.write_text('// generated by model/make_cases.py\n3\n1\n2\n')
    with pytest.raises(ValueError):
        model.read_hex(path)
