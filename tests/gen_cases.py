#!/usr/bin/env python3
"""Frame cases for the top-level testbench, with the reference model as oracle.

Besides the workload frame they cover the copy table rules, full active lists, every
phase pair, a copy table reload over one source (reload_a, reload_b) and wrong source
stream flags.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "model"))

import grs_model as model  # noqa: E402
from grs_model import Copy  # noqa: E402

DEFAULT_UNITS = 8
DEFAULT_ROOT = pathlib.Path(__file__).resolve().parent / "cases"


class Canvas:
    def __init__(self, rows):
        self.bits = np.zeros((rows, model.SOURCE_COLUMNS), np.uint8)

    @property
    def rows(self):
        return self.bits.shape[0]

    def rectangle(self, row, column, height, width, value=1):
        self.bits[max(row, 0):max(row + height, 0), max(column, 0):max(column + width, 0)] = value

    def stroke(self, start, end, width):
        (row0, column0), (row1, column1) = start, end
        margin = int(np.ceil(width / 2)) + 1
        top = max(int(min(row0, row1)) - margin, 0)
        bottom = min(int(max(row0, row1)) + margin + 1, self.rows)
        left = max(int(min(column0, column1)) - margin, 0)
        right = min(int(max(column0, column1)) + margin + 1, model.SOURCE_COLUMNS)
        if top >= bottom or left >= right:
            return
        rows, columns = np.mgrid[top:bottom, left:right].astype(float)
        rows += 0.5
        columns += 0.5
        direction = np.array([row1 - row0, column1 - column0], float)
        length = max(np.hypot(*direction), 1e-9)
        along = ((rows - row0) * direction[0] + (columns - column0) * direction[1]) / length
        along = np.clip(along, 0.0, length)
        nearest_row = row0 + along * direction[0] / length
        nearest_column = column0 + along * direction[1] / length
        inside = np.hypot(rows - nearest_row, columns - nearest_column) <= width / 2
        self.bits[top:bottom, left:right] |= inside.astype(np.uint8)

    def disk(self, row, column, radius):
        top = max(int(row - radius) - 1, 0)
        bottom = min(int(row + radius) + 2, self.rows)
        left = max(int(column - radius) - 1, 0)
        right = min(int(column + radius) + 2, model.SOURCE_COLUMNS)
        if top >= bottom or left >= right:
            return
        rows, columns = np.mgrid[top:bottom, left:right]
        inside = np.hypot(rows + 0.5 - row, columns + 0.5 - column) <= radius
        self.bits[top:bottom, left:right] |= inside.astype(np.uint8)

    def noise(self, rng, row, column, height, width, density):
        block = self.bits[max(row, 0):row + height, column:column + width]
        block[...] = rng.random(block.shape) < density


def draw_routing(canvas, rng, first, last):
    # manhattan wires and blocks
    for _ in range(40):
        width = int(rng.integers(2, 12))
        row = int(rng.integers(-4, canvas.rows))
        column = int(rng.integers(first, last - 64))
        canvas.rectangle(row, column, width, int(rng.integers(40, last - column)))
    for _ in range(40):
        width = int(rng.integers(2, 12))
        column = int(rng.integers(first, last - width))
        row = int(rng.integers(-20, canvas.rows))
        canvas.rectangle(row, column, int(rng.integers(10, canvas.rows + 20)), width)
    for _ in range(12):
        canvas.rectangle(
            int(rng.integers(-10, canvas.rows)),
            int(rng.integers(first, last - 40)),
            int(rng.integers(6, 40)),
            int(rng.integers(10, 40)),
        )


def draw_pads(canvas, rng, first, last):
    # round and square pads with traces
    for column in range(first + 24, last - 24, 56):
        row = int(rng.integers(10, max(canvas.rows - 10, 11)))
        radius = float(rng.uniform(5, 18))
        if rng.random() < 0.5:
            canvas.disk(row, column, radius)
        else:
            side = int(2 * radius)
            canvas.rectangle(row - side // 2, column - side // 2, side, side)
        end = (row + rng.uniform(-60, 60), column + rng.uniform(-40, 40))
        canvas.stroke((row, column), end, float(rng.integers(1, 5)))


def draw_angled(canvas, rng, first, last):
    # thin lines at several widths and angles
    angles = [0, 7, 15, 30, 45, 60, 75, 90, 105, 135, 160]
    widths = [1, 1.5, 2, 3, 4, 6]
    column = first + 20
    while column < last - 20:
        angle = np.radians(angles[int(rng.integers(len(angles)))])
        width = widths[int(rng.integers(len(widths)))]
        length = float(rng.uniform(60, 400))
        row = float(rng.uniform(0, canvas.rows))
        end = (row + length * np.sin(angle), column + length * np.cos(angle))
        canvas.stroke((row, column), end, width)
        column += int(rng.integers(6, 30))


def draw_noise(canvas, rng, first, last):
    # random areas at several densities
    densities = [0.05, 0.25, 0.5, 0.75, 0.95]
    block = (last - first) // len(densities)
    for number, density in enumerate(densities):
        canvas.noise(rng, 0, first + number * block, canvas.rows, block, density)


def draw_solid(canvas, rng, first, last):
    # a white area with holes, and a black area with specks
    middle = (first + last) // 2
    canvas.rectangle(0, first, canvas.rows, middle - first)
    for _ in range(6):
        canvas.rectangle(
            int(rng.integers(0, canvas.rows)),
            int(rng.integers(first, middle - 20)),
            int(rng.integers(2, 20)),
            int(rng.integers(2, 20)),
            value=0,
        )
    for _ in range(6):
        canvas.rectangle(int(rng.integers(0, canvas.rows)), int(rng.integers(middle, last - 4)), 1, 1)


def layout(rng, rows):
    canvas = Canvas(rows)
    draw_routing(canvas, rng, 0, 1024)
    draw_pads(canvas, rng, 1024, 2048)
    draw_angled(canvas, rng, 2048, 3072)
    draw_noise(canvas, rng, 3072, 4096)
    draw_solid(canvas, rng, 4096, 5120)
    draw_routing(canvas, rng, 5120, 6144)
    draw_angled(canvas, rng, 6144, 7168)
    draw_pads(canvas, rng, 7168, 7936)
    draw_noise(canvas, rng, 7936, 8192)

    # noise patches under every copy
    for column in range(96, model.SOURCE_COLUMNS - 64, 352):
        height = int(rng.integers(24, 64))
        canvas.noise(rng, int(rng.integers(0, max(rows - height, 1))), column, height, 48, 0.5)
    return canvas.bits


def fine_pattern(rng, rows):
    canvas = Canvas(rows)
    density = np.linspace(0.3, 0.7, model.SOURCE_COLUMNS)
    canvas.bits[...] = rng.random(canvas.bits.shape) < density
    for column in range(0, model.SOURCE_COLUMNS, 512):
        canvas.bits[:, column + 40:column + 72] = np.indices((rows, 32)).sum(axis=0) % 2
        canvas.bits[:, column + 100:column + 132] = np.arange(32) % 3 == 0
        canvas.bits[1::3, column + 160:column + 192] = 1
    return canvas.bits


def reachable_gray(phase_x, phase_y):
    values = set()
    for pattern in range(512):
        bits = [pattern >> position & 1 for position in range(9)]
        values.add(model.gray_window([bits[0:3], bits[3:6], bits[6:9]], phase_x, phase_y))
    return values


def frame_beats(bitmap, units, bands):
    rows = 8 * units
    beats = []
    for band in range(bands):
        beats += model.bitmap_beats(bitmap[rows * band:rows * band + rows + 1])
    return beats


def frame_rows(units, bands):
    return 8 * units * bands + 1


def workload_table(units):
    lines = model.band_lines(units)
    first_row = lines + 5
    second_row = 2 * lines + 6
    third_end = 3 * lines + 10
    copies = [
        Copy(0, 1300, second_row, third_end - second_row, 1, 2),
        Copy(900, 1200, 0, first_row, 3, 3),
        Copy(3300, 790, first_row, second_row - first_row, 6, 7),
        Copy(0, 900, 0, first_row, 0, 0),
        Copy(2700, 1396, second_row, third_end - second_row, 7, 0),
        Copy(5, 1495, first_row, second_row - first_row, 1, 4),
        Copy(3000, 1096, 0, first_row, 4, 4),
        Copy(1500, 1200, first_row, second_row - first_row, 5, 3),
        Copy(1300, 1400, second_row, third_end - second_row, 1, 3),
        Copy(2100, 900, 0, first_row, 1, 1),
    ]
    return copies


def full_table(units, rng):
    lines = model.band_lines(units)
    copies = [
        Copy(2000, 600, lines // 3, lines, 3, 5),
        Copy(0, 1000, 0, lines * 2 // 3, 0, 0),
        Copy(100, 0, 0, lines, 1, 1),
        Copy(500, 1000, lines // 6, lines // 3, 6, 2),
        Copy(1200, 300, 3, 0, 2, 2),
        Copy(1600, 10, 0, lines, 1, 3),
        Copy(1615, 10, 0, lines, 4, 5),
        Copy(1630, 10, 0, lines, 7, 7),
        Copy(3900, 500, lines // 4, lines, 7, 7),
        Copy(3000, 300, lines * 3 // 4, lines // 2, 4, 1),
    ]

    # twelve more copies in band 0, the last four beyond the active list
    for number in range(12):
        copies.append(Copy(1700 + 140 * number, 130, 0, lines // 4, number % 8, (number * 3) % 8))

    copies.append(Copy(0, 4096, lines + lines // 2 - 2, 4, 1, 7))
    copies.append(Copy(3500, 8191, lines, lines // 4, 2, 3))

    # the end line needs 17 bits
    copies.append(Copy(3300, 150, lines // 2, 65535, 6, 6))

    # filler that never meets the frame
    while len(copies) < model.COPY_TABLE_ENTRIES:
        copies.append(
            Copy(
                int(rng.integers(0, 4096)),
                int(rng.choice([0, int(rng.integers(1, 8192))])),
                int(rng.integers(2 * lines, 65536)),
                int(rng.choice([0, int(rng.integers(1, 65536))])),
                int(rng.integers(0, 8)),
                int(rng.integers(0, 8)),
            )
        )

    # copies of band 1 at the end of the table
    copies[250] = Copy(200, 400, lines + lines // 2, lines // 4, 5, 3)
    copies[255] = Copy(1000, 800, 2 * lines - 3, 10, 2, 6)
    return copies


def dense_table(units, bands):
    # sixteen copies a band side by side, each with its own first and end line,
    # and every copy boundary inside a tile so that each list entry is once
    # segment a and once segment b
    lines = model.band_lines(units)
    firsts = [0, 3, 7, 1, 5, 2, 6, 4, 9, 11, 8, 10, 1, 6, 3, 5]
    ends = [31, 26, 22, 29, 24, 30, 27, 21, 25, 28, 23, 20, 30, 26, 29, 27]
    copies = []
    for band in range(bands):
        for slot in range(model.MAX_ACTIVE_COPIES):
            first = firsts[(slot + 3 * band) % 16] * lines // 32
            end = ends[(slot + 5 * band) % 16] * lines // 32
            phase_x = (3 * slot + band) % 8
            phase_y = (5 * slot + 2 * band) % 8
            copies.append(Copy(256 * slot + 64, 256, lines * band + first, end - first, phase_x, phase_y))

    # the last entry meets no band, so the walker ends each list on a clipped end line
    copies.append(Copy(0, 4096, 60000, 100, 0, 0))
    return copies


def phase_table(units):
    lines = model.band_lines(units)
    copies = []
    for pair in range(64):
        band, slot = divmod(pair, 16)
        copies.append(Copy(256 * slot, 256, lines * band, lines, pair % 8, pair // 8))
    return copies


def reload_tables(units):
    lines = model.band_lines(units)
    first = [
        Copy(0, 1024, 0, lines // 2, 0, 0),
        Copy(1024, 1024, 0, lines // 2, 4, 4),
        Copy(2048, 2048, 0, lines, 7, 7),
        Copy(0, 700, lines // 2, lines // 2, 2, 6),
        Copy(700, 700, lines // 2, lines // 2, 6, 2),
        Copy(1400, 648, lines // 2, lines // 2, 3, 1),
    ]
    second = [
        Copy(200, 1800, 3, lines - 6, 6, 1),
        Copy(2000, 1500, 0, lines, 1, 6),
        Copy(3600, 400, lines // 3, lines, 3, 3),
    ]
    return first, second


def error_flags(units):
    rows = model.band_rows(units)
    flags = model.standard_flags(units, 1)
    flags[0] &= ~model.FLAG_TUSER
    flags[3 * rows + 4] |= model.FLAG_TUSER
    flags[5 * rows + rows - 1] &= ~model.FLAG_TLAST
    flags[10 * rows + 3] |= model.FLAG_TLAST
    return flags


def write_case(root, name, units, bands, copies, beats, flags, intended):
    words = [copy.to_word() for copy in copies]
    result = model.run_frame(units, bands, words, len(words), beats, flags)
    if result.status != intended:
        raise SystemExit(
            f"{name}: model status 0x{result.status:02x} ({model.status_names(result.status)}),"
            f" case wants 0x{intended:02x} ({model.status_names(intended)})"
        )

    expected = [line for band in range(bands) for line in result.beat_hex(band)]
    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    params = [bands, len(words), result.status, len(beats), len(expected)]
    model.write_hex(folder / "params.hex", [f"{value:08x}" for value in params])
    table = words + [0] * (model.COPY_TABLE_ENTRIES - len(words))
    model.write_hex(folder / "copies.hex", [f"{word:016x}" for word in table])
    model.write_hex(folder / "source.hex", [f"{beat:064x}" for beat in beats])
    model.write_hex(folder / "source_flags.hex", [f"{flag:x}" for flag in flags])
    model.write_hex(folder / "expected.hex", expected)

    size = sum(path.stat().st_size for path in folder.iterdir())
    print(
        f"{name:14s} {bands} bands {len(words):3d} copies status 0x{result.status:02x}"
        f" ({model.status_names(result.status)}), {len(beats)} source beats,"
        f" {len(expected)} exposure beats, {size / 1024:.0f} KiB"
    )
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--units", type=int, default=DEFAULT_UNITS, help="LINE_UNITS, default 8")
    parser.add_argument("--out", type=pathlib.Path, help="case folder root, default tests/cases at U = 8")
    arguments = parser.parse_args()
    units = arguments.units
    model.check_units(units)
    if arguments.out is None and units != DEFAULT_UNITS:
        parser.error("cases at another LINE_UNITS need --out, tests/cases holds U = 8")
    root = arguments.out or DEFAULT_ROOT
    root.mkdir(parents=True, exist_ok=True)

    done = model.STATUS_DONE
    standard = model.standard_flags

    # workload
    bitmap = layout(np.random.default_rng(1), frame_rows(units, 3))
    result = write_case(
        root, "workload", units, 3, workload_table(units), frame_beats(bitmap, units, 3), standard(units, 3), done
    )
    reachable = {0}
    for copy in workload_table(units):
        reachable |= reachable_gray(copy.phase_x, copy.phase_y)
    missing = reachable - set(np.unique(result.gray).tolist())
    if missing:
        raise SystemExit(f"workload: gray values {sorted(missing)} never occur")
    if not np.isin(np.arange(16), result.levels).all():
        raise SystemExit("workload: not every level occurs")
    steps = model.band_steps(units)
    pixels = model.band_lines(units) * model.LINE_PIXELS
    print(
        f"{'':14s} ideal band steps P = {steps}, {pixels} pixels per band,"
        f" {pixels / steps:.2f} pixels per step"
    )

    # copy table rules
    bitmap = layout(np.random.default_rng(2), frame_rows(units, 2))
    beats = frame_beats(bitmap, units, 2)
    write_case(root, "copies_none", units, 1, [], beats[:model.frame_source_beats(units, 1)], standard(units, 1), done)
    lines = model.band_lines(units)
    one = [Copy(300, 2000, lines // 6, lines * 5 // 8, 5, 3)]
    write_case(root, "copies_one", units, 1, one, beats[:model.frame_source_beats(units, 1)], standard(units, 1), done)
    overflows = done | model.STATUS_COPY_OVERFLOW | model.STATUS_SEGMENT_OVERFLOW
    full = full_table(units, np.random.default_rng(3))
    write_case(root, "copies_full", units, 2, full, beats, standard(units, 2), overflows)
    bitmap = fine_pattern(np.random.default_rng(7), frame_rows(units, 3))
    write_case(
        root, "copies_dense", units, 3, dense_table(units, 3), frame_beats(bitmap, units, 3), standard(units, 3), done
    )

    # phases
    bitmap = fine_pattern(np.random.default_rng(4), frame_rows(units, 4))
    write_case(root, "phases", units, 4, phase_table(units), frame_beats(bitmap, units, 4), standard(units, 4), done)

    # copy table reload
    bitmap = layout(np.random.default_rng(5), frame_rows(units, 1))
    beats = frame_beats(bitmap, units, 1)
    first, second = reload_tables(units)
    write_case(root, "reload_a", units, 1, first, beats, standard(units, 1), done)
    write_case(root, "reload_b", units, 1, second, beats, standard(units, 1), done)

    # source flags
    bitmap = layout(np.random.default_rng(6), frame_rows(units, 1))
    halves = [Copy(0, 2048, 0, lines, 2, 2), Copy(2048, 2048, 0, lines, 5, 5)]
    error = done | model.STATUS_SOURCE_ERROR
    write_case(root, "source_errors", units, 1, halves, frame_beats(bitmap, units, 1), error_flags(units), error)


if __name__ == "__main__":
    main()
