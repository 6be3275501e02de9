import math
import sys
from dataclasses import dataclass
from pathlib import Path

import sulafat_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

FRAME_CENTRE = (512.0, 960.0)


def fixed(value, fraction_bits, bits):
    scaled = round(value * (1 << fraction_bits))
    if model.saturate(scaled, bits) != scaled:
        raise ValueError(f"{value} does not fit s{bits} with {fraction_bits} fraction bits")
    return scaled


# pose

def pose(angle=0.0, perspective=(0.0, 0.0), centre=FRAME_CENTRE, horizon=None):
    """rotation by angle degrees about centre, then a projective row

    Q is 1.0 at the centre and changes by perspective[0] per column and perspective[1]
    per row. With horizon set, Q is 1.0 at texel column 0 and zero at that column.
    """
    cosine, sine = math.cos(math.radians(angle)), math.sin(math.radians(angle))
    cx, cy = centre
    rows = [
        (cosine, -sine, cx - cosine * cx + sine * cy),
        (sine, cosine, cy - sine * cx - cosine * cy),
    ]
    if horizon is None:
        a, b = perspective
        rows.append((a, b, 1.0 - a * cx - b * cy))
    else:
        rows.append((-1.0 / horizon, perspective[1], 1.0))
    return tuple(tuple(fixed(entry, 20, 24) for entry in row) for row in rows)


# lens meshes

def barrel(scale, k, offset=(0.0, 0.0), centre=FRAME_CENTRE):
    """texel position of output pixel (column, line) through a barrel lens"""
    cx, cy = centre

    def mapping(column, line):
        dx, dy = column - cx, line - cy
        factor = scale * (1.0 + k * (dx * dx + dy * dy) / (512.0 * 512.0))
        return cx + dx * factor + offset[0], cy + dy * factor + offset[1]
    return mapping


def identity(row_offset=0.0):
    """pixel (c, L) to texel (c + 0.5, L + 0.25 + row_offset)

    The last span ends at 1023.0 rather than 1024.5, because a quad at x = 1023 reads
    column 1024 and would miss.
    """
    def mapping(column, line):
        x = column + 0.5 if column < model.COLUMNS else 1023.0
        return x, line + 0.25 + row_offset
    return mapping


def build_mesh(mapping, lines):
    last_grid_row = ((lines - 1) >> 5) + 1
    vertices = {}
    for grid_row in range(last_grid_row + 1):
        for column in range(model.GRID_COLUMNS):
            x, y = mapping(32 * column, 32 * grid_row)
            vertices[(grid_row, column)] = (fixed(x, 4, 16), fixed(y, 4, 16))
    return model.pack_mesh(vertices)


# cases

@dataclass
class Case:
    name: str
    purpose: str
    config: model.Config
    mapping: object
    misses: tuple = ()
    outside: bool = False
    window_fit: bool = True


def row_jump_mapping():
    lens = barrel(0.97, 0.002, offset=(0.0, -18.0))

    def mapping(column, line):
        x, y = lens(column, line)
        return x, y + (640.0 if line >= 32 else 0.0)
    return mapping


def layer_edges():
    """left half of a line on texel column 0, right half on texel row 0"""
    def mapping(column, line):
        if column <= 512:
            return 0.0, (512 - column) / 64.0
        return (column - 512) / 2.0, 0.0
    return mapping


def base_jump():
    """every line on rows 40 to 55, with x as in identity"""
    def mapping(column, line):
        x = column + 0.5 if column < model.COLUMNS else 1023.0
        return x, 40.25 + 14.0 * column / model.COLUMNS
    return mapping


def define_cases():
    return [
        Case("workload",
             "sustained warp of a lens mesh with rotation and mild perspective, no misses",
             model.Config(guard=1, lines=48, texel_seed=0x5A17A7, upstream_seed=0x0C0FFEE,
                          pose=pose(0.3, perspective=(0.03 / 1024, 0.0))),
             barrel(0.97, 0.0042, offset=(0.0, -8.0))),
        Case("identity",
             "identity pose, pixel (c, L) to texel (c + 0.5, L + 0.25)",
             model.Config(guard=1, lines=8, texel_seed=0x1D, upstream_seed=0x2E),
             identity()),
        Case("row_jump",
             "rows advance about 21 per line, so whole windows retire between lines",
             model.Config(guard=2, lines=40, texel_seed=0x70A, upstream_seed=0x70B,
                          pose=pose(0.2)),
             row_jump_mapping(), misses=("window",), window_fit=False),
        Case("bottom_edge",
             "last row 14 in view, rows past it read transparent",
             model.Config(guard=0, lines=24, last_row=14, texel_seed=0xB07, upstream_seed=0xB08,
                          pose=pose(-0.4)),
             barrel(0.98, 0.003, offset=(8.0, -1.0)), misses=("rows",)),
        Case("first_row_20",
             "identity shifted down 20 rows with first row 20",
             model.Config(guard=3, lines=16, first_row=20, texel_seed=0xF20,
                          upstream_seed=0xF21),
             identity(20.0)),
        Case("misses",
             "columns below 0 and above 1023, a horizon with Q not positive past it",
             model.Config(guard=4, lines=8, texel_seed=0x3155, upstream_seed=0x3156,
                          pose=pose(horizon=800.0, perspective=(0.0, -1.0 / 4096))),
             lambda column, line: (1.1 * column - 40.0, line + 4.0),
             misses=("column", "window"), outside=True, window_fit=False),
        Case("disabled",
             "layer disabled, every pixel is the upstream pixel",
             model.Config(enable=False, guard=1, lines=4, texel_seed=0xD15, upstream_seed=0xD16),
             identity()),
        Case("layer_edges",
             "U exactly zero on the left half of each line and V on the right half, with Q varying",
             model.Config(guard=1, lines=4, texel_seed=0xED6, upstream_seed=0xED7,
                          pose=pose(perspective=(0.5 / 256, 0.05), centre=(0.0, 0.0))),
             layer_edges()),
        Case("base_jump",
             "line 0 reads rows 40 to 55 outside the first window, so base jumps from 0 to 40 "
             "past the rows received during line 0",
             model.Config(guard=0, lines=4, texel_seed=0xB1, upstream_seed=0xB2),
             base_jump(), misses=("window",), window_fit=False),
    ]


# statistics

def line_ranges(numbers):
    ranges = []
    for number in numbers:
        if ranges and ranges[-1][1] == number - 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in ranges)


def rows_per_line(frame):
    return [line.highest + 2 - line.lowest for line in frame.lines if line.lowest is not None]


def summary(case, frame, even_words, odd_words):
    config = case.config
    spans = rows_per_line(frame)
    checked = [line for line in frame.lines if line.lowest is not None]
    misses = frame.misses
    missed = [number for number, line in enumerate(frame.lines) if line.misses]
    lines = [
        f"case {case.name}: {case.purpose}",
        f"lines {config.lines}, layer {'enabled' if config.enable else 'disabled'}, "
        f"guard {config.guard}, rows {config.first_row} to {config.last_row}",
        f"mesh words: even {even_words}, odd {odd_words}",
    ]
    if config.enable:
        lines += [
            f"texel misses: {sum(misses.values())} (column {misses['column']}, "
            f"rows {misses['rows']}, window {misses['window']})",
            f"lines with texel misses: {line_ranges(missed) or 'none'}",
            f"outside pixels: {sum(line.outside for line in frame.lines)}",
            f"rows per line: {min(spans)} to {max(spans)}" if spans else "rows per line: none",
            f"rows referenced: {min(line.lowest for line in checked)} to "
            f"{max(line.highest for line in checked) + 1}" if checked else "rows referenced: none",
            f"rows read from the window: {frame.lowest_read} to {frame.highest_read}",
            f"last row needed: {frame.highest_read}",
            f"base: {frame.bases[0]} on line 0, {frame.bases[-1]} on line {config.lines - 1}",
        ]
    return lines


def check_case(case, frame):
    config = case.config
    if not config.enable:
        return
    spans = rows_per_line(frame)
    for reason, count in frame.misses.items():
        assert (count > 0) == (reason in case.misses), f"{case.name}: {reason} misses {count}"
    outside = sum(line.outside for line in frame.lines)
    assert (outside > 0) == case.outside, f"{case.name}: outside pixels {outside}"
    if case.window_fit:
        assert spans and max(spans) < model.WINDOW_ROWS - config.guard, \
            f"{case.name}: rows per line {max(spans)} do not fit the window"
        assert frame.misses["window"] == 0, f"{case.name}: window misses"


# files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def generate(case):
    even, odd, even_words, odd_words = build_mesh(case.mapping, case.config.lines)
    case.config.even_words = even_words
    case.config.odd_words = odd_words
    frame = model.render_frame(case.config, even, odd)
    check_case(case, frame)

    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "config.hex", [f"{word:08x}" for word in case.config.words()])
    write_lines(folder / "mesh_even.hex", [f"{word:032x}" for word in even])
    write_lines(folder / "mesh_odd.hex", [f"{word:032x}" for word in odd])
    write_lines(folder / "expected.hex", [f"{pixel:08x}" for pixel in frame.pixels])
    write_lines(folder / "bases.hex", [f"{base:03x}" for base in frame.bases + [frame.final_base]])
    text = summary(case, frame, even_words, odd_words)
    write_lines(folder / "summary.txt", text)
    return text


def main():
    names = sys.argv[1:]
    for case in define_cases():
        if names and case.name not in names:
            continue
        for line in generate(case):
            print(line)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
