import numpy as np
import pytest

import grs_model as model
from grs_model import Copy

FULL = [[1, 1, 1], [1, 1, 1], [1, 1, 1]]


def window(*bits):
    return [bits[0:3], bits[3:6], bits[6:9]]


# gray value

@pytest.mark.parametrize("phase_y", range(8))
@pytest.mark.parametrize("phase_x", range(8))
def test_full_coverage_saturates(phase_x, phase_y):
    assert model.gray_window(FULL, phase_x, phase_y) == 255


@pytest.mark.parametrize(
    "bits, phase_x, phase_y, gray",
    [
        (window(0, 0, 0, 0, 1, 0, 0, 0, 0), 0, 0, 64),
        (window(0, 0, 0, 0, 1, 0, 0, 0, 0), 5, 2, 64),
        (window(1, 0, 0, 0, 0, 0, 0, 0, 0), 3, 5, 15),
        (window(0, 0, 1, 0, 0, 0, 0, 0, 0), 3, 5, 9),
        (window(0, 0, 0, 0, 0, 0, 1, 0, 0), 3, 5, 25),
        (window(0, 0, 0, 0, 0, 0, 0, 0, 1), 3, 5, 15),
        (window(1, 0, 0, 1, 0, 0, 1, 0, 0), 2, 4, 96),
        (window(0, 0, 1, 0, 0, 1, 0, 0, 1), 2, 4, 32),
        (window(1, 1, 0, 1, 1, 0, 1, 1, 0), 0, 3, 255),
        (window(1, 1, 0, 1, 1, 0, 1, 1, 0), 1, 3, 240),
        (window(0, 0, 0, 1, 1, 1, 0, 0, 0), 7, 6, 128),
        (window(0, 0, 0, 0, 0, 0, 1, 1, 1), 7, 6, 96),
        (window(1, 1, 1, 1, 1, 1, 0, 0, 0), 4, 0, 255),
        (window(1, 1, 1, 1, 1, 1, 0, 0, 0), 4, 1, 240),
        (window(1, 0, 1, 0, 1, 0, 1, 0, 1), 1, 7, 64 + 7 + 49 + 1 + 7),
    ],
)
def test_gray_hand_values(bits, phase_x, phase_y, gray):
    assert model.gray_window(bits, phase_x, phase_y) == gray


def test_gray_values_match_window():
    rng = np.random.default_rng(11)
    lines, width = 3, 40
    bitmap = (rng.random((2 * lines + 1, 2 * width + 1)) < 0.5).astype(np.uint8)
    phase_x = rng.integers(0, 8, (lines, width))
    phase_y = rng.integers(0, 8, (lines, width))
    covered = rng.random((lines, width)) < 0.8
    gray = model.gray_values(bitmap, covered, phase_x, phase_y)
    for line in range(lines):
        for x in range(width):
            bits = bitmap[2 * line:2 * line + 3, 2 * x:2 * x + 3]
            want = model.gray_window(bits, phase_x[line, x], phase_y[line, x]) if covered[line, x] else 0
            assert gray[line, x] == want


def test_column_past_line_end_reads_zero():
    units = 3
    rows = model.band_rows(units)
    bitmap = np.ones((rows, model.SOURCE_COLUMNS), np.uint8)
    beats = model.bitmap_beats(bitmap)
    table = [Copy(0, 4096, 0, 12, 7, 0).to_word()]
    result = model.run_frame(units, 1, table, 1, beats)
    assert result.gray[0, 5, 4094] == 255
    assert result.gray[0, 5, 4095] == (1 + 8) * 16


# quantizer

@pytest.mark.parametrize(
    "carry, level, residual",
    [
        (0, 0, 0),
        (2175, 0, 136),
        (2176, 1, -136),
        (4352 * 5 - 9, 5, -1),
        (4352 * 5 - 8, 5, 0),
        (4352 * 5 + 7, 5, 0),
        (4352 * 5 + 8, 5, 1),
        (-100, 0, -6),
        (-8, 0, 0),
        (-9, 0, -1),
        (-2176, 0, -136),
        (-2177, 0, -136),
        (65280, 15, 0),
        (67455, 15, 136),
        (67456, 15, 136),
    ],
)
def test_quantize_ties(carry, level, residual):
    assert model.quantize(carry) == (level, residual)


def test_diffuse_hand_worked():
    # worked by hand from the carry formula
    levels, residuals = model.diffuse_line([128, 128, 128], None)
    assert levels == [8, 7, 8]
    assert residuals == [-128, 88, -89]

    levels, residuals = model.diffuse_line([0, 255, 17], residuals)
    assert levels == [0, 15, 1]
    assert residuals == [-23, -7, -25]


def test_residual_bound_random():
    rng = np.random.default_rng(12)
    above = None
    for line in range(64):
        kind = line % 4
        if kind == 0:
            gray = rng.integers(0, 256, 1024)
        elif kind == 1:
            gray = rng.choice([0, 255, 8, 247, 25, 26], 1024)
        elif kind == 2:
            gray = np.full(1024, 255)
        else:
            gray = rng.integers(0, 15, 1024) * 17 + 8
        levels, residuals = model.diffuse_line(gray, above)
        assert max(abs(value) for value in residuals) <= model.RESIDUAL_LIMIT
        assert 0 <= min(levels) and max(levels) <= model.LEVEL_MAX
        above = residuals


def test_band_carry_and_frame_start():
    units = 3
    rng = np.random.default_rng(13)
    bitmap = (rng.random((2 * 8 * units + 1, model.SOURCE_COLUMNS)) < 0.4).astype(np.uint8)
    beats = model.bitmap_beats(bitmap[:8 * units + 1]) + model.bitmap_beats(bitmap[8 * units:])
    table = [Copy(0, 4096, 0, 24, 3, 6).to_word()]
    result = model.run_frame(units, 2, table, 1, beats)
    first, _ = model.diffuse_line(result.gray[0, 0], None)
    assert list(result.levels[0, 0]) == first
    carried, _ = model.diffuse_line(result.gray[1, 0], result.residuals[0, -1])
    assert list(result.levels[1, 0]) == carried


# copy table rules

def test_copy_word_fields():
    copy = Copy(4095, 4096, 65535, 65535, 7, 7)
    assert Copy.from_word(copy.to_word()) == copy
    assert Copy(1, 0, 0, 0).to_word() == 1
    assert Copy(0, 1, 0, 0).to_word() == 1 << 12
    assert Copy(0, 0, 1, 0).to_word() == 1 << 25
    assert Copy(0, 0, 0, 1).to_word() == 1 << 41
    assert Copy(0, 0, 0, 0, 1, 0).to_word() == 1 << 57
    assert Copy(0, 0, 0, 0, 0, 1).to_word() == 1 << 60
    assert Copy.from_word(1 << 63) == Copy(0, 0, 0, 0)


def test_active_list_order_and_overflow():
    units = 3
    copies = [Copy(200 * number, 150, 0, 12) for number in range(18)]
    copies[2] = Copy(400, 0, 0, 12)
    copies[5] = Copy(1000, 150, 4, 0)
    active, overflow = model.active_list(copies, units, 0)
    assert active == [0, 1, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17]
    assert not overflow

    copies.append(Copy(3800, 150, 11, 1))
    active, overflow = model.active_list(copies, units, 0)
    assert len(active) == 16 and 18 not in active
    assert overflow


def test_band_edges():
    units = 3
    assert Copy(0, 200, 12, 1).meets_band(units, 1)
    assert not Copy(0, 200, 12, 1).meets_band(units, 0)
    assert Copy(0, 200, 0, 12).meets_band(units, 0)
    assert not Copy(0, 200, 0, 12).meets_band(units, 1)
    assert Copy(0, 200, 10, 65535).meets_band(units, 5000)


def test_segments_by_index_and_overflow():
    copies = [Copy(100, 10, 0, 4, 1, 1), Copy(10, 10, 0, 4, 2, 2), Copy(50, 10, 0, 4, 3, 3)]
    found, overflow = model.tile_segments(copies, [0, 1, 2], 2, 0)
    assert [segment.index for segment in found] == [0, 1]
    assert (found[0].first, found[0].last) == (100, 109)
    assert overflow

    found, overflow = model.tile_segments(copies, [0, 1, 2], 4, 0)
    assert found == [] and not overflow


def test_span_clipped_at_line_end():
    copies = [Copy(4000, 8191, 0, 4, 5, 6)]
    found, _ = model.tile_segments(copies, [0], 0, 31)
    assert (found[0].first, found[0].last) == (4000 - 31 * 128, 127)


def test_overlap_lower_index_wins():
    units = 3
    copies = [Copy(300, 200, 0, 12, 1, 2), Copy(200, 200, 0, 12, 3, 4)]
    walk = model.walk_band(copies, units, 0)
    assert walk.owner[0, 199] == -1
    assert walk.owner[0, 200] == 1
    assert walk.owner[0, 299] == 1
    assert walk.owner[0, 300] == 0
    assert walk.owner[0, 499] == 0
    assert (walk.phase_x[0, 350], walk.phase_y[0, 350]) == (1, 2)
    assert (walk.phase_x[0, 250], walk.phase_y[0, 250]) == (3, 4)
    assert not walk.segment_overflows


def test_descriptor_word():
    first = model.Segment(0, 3, 100, 5, 6)
    second = model.Segment(1, 101, 127, 7, 1)
    word = model.descriptor_word([first, second])
    assert word & 0x7F == 3
    assert word >> 7 & 0x7F == 100
    assert word >> 14 & 0x7 == 5
    assert word >> 17 & 0x7 == 6
    assert word >> 20 & 1 == 1
    assert word >> 21 & 0x7F == 101
    assert word >> 28 & 0x7F == 127
    assert word >> 35 & 0x7 == 7
    assert word >> 38 & 0x7 == 1
    assert word >> 41 & 1 == 1
    assert word >> 42 == 0
    assert model.descriptor_word([]) == 0


# streams

def test_source_bit_order():
    units = 3
    bitmap = np.zeros((model.band_rows(units), model.SOURCE_COLUMNS), np.uint8)
    bitmap[2, 256 + 5] = 1
    beats = model.bitmap_beats(bitmap)
    assert beats[model.band_rows(units) + 2] == 1 << 5
    assert sum(1 for beat in beats if beat) == 1
    assert model.band_bitmap(beats, units, 0)[2, 261] == 1


def test_source_flags():
    units = 3
    rows = model.band_rows(units)
    flags = model.standard_flags(units, 2)
    assert not model.source_error(flags, units, 2)
    flips = (
        (0, model.FLAG_TUSER),
        (rows, model.FLAG_TUSER),
        (rows - 1, model.FLAG_TLAST),
        (4, model.FLAG_TLAST),
    )
    for beat, flip in flips:
        broken = list(flags)
        broken[beat] ^= flip
        assert model.source_error(broken, units, 2)


def test_output_order():
    units = 3
    lines = model.band_lines(units)
    levels = np.zeros((1, lines, model.LINE_PIXELS), np.int32)
    levels[0, 1, 0] = 3
    levels[0, 0, 2] = 9
    levels[0, lines - 1, 4095] = 15
    result = model.FrameResult(units, 1, [], [], None, levels, None, model.STATUS_DONE)
    values = result.beat_values(0)
    assert len(values) == model.band_output_beats(units)
    assert values[0] == 3 << 4 | 9 << (4 * 24)
    assert values[-1] == 15 << 124
    assert result.beat_hex(0)[-1] == "f" + "0" * 31
    assert sum(1 for value in values if value) == 2


def test_hex_files(tmp_path):
    path = tmp_path / "values.hex"
    model.write_hex(path, ["00ff", "1"])
    assert path.read_text().splitlines()[0] == model.GENERATED_BANNER
    assert model.read_hex(path) == [0xFF, 1]
