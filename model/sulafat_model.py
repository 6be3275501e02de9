from dataclasses import dataclass, field

COLUMNS = 1024
SPANS = 32
SPAN_PIXELS = 32
GRID_COLUMNS = 33
GRID_ROWS = 61
WINDOW_ROWS = 16
ROW_BEATS = 256
LAST_LAYER_ROW = 2047
MESH_WORDS = 256

MASK32 = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat32(value):
    return saturate(value, 32)


def sat24(value):
    return saturate(value, 24)


# test patterns

def hash32(a):
    a &= MASK32
    a ^= a >> 16
    a = (a * 0x7FEB352D) & MASK32
    a ^= a >> 15
    a = (a * 0x846CA68B) & MASK32
    a ^= a >> 16
    return a


def premul(h):
    alpha = h >> 24
    red = min(h & 0xFF, alpha)
    green = min((h >> 8) & 0xFF, alpha)
    blue = min((h >> 16) & 0xFF, alpha)
    return (alpha << 24) | (blue << 16) | (green << 8) | red


def texel_pattern(column, row, seed):
    return premul(hash32(((row << 10) | column) ^ seed))


def upstream_pattern(pixel, seed):
    return premul(hash32(pixel ^ seed))


# configuration

@dataclass
class Config:
    enable: bool = True
    guard: int = 1
    first_row: int = 0
    last_row: int = LAST_LAYER_ROW
    lines: int = 8
    pose: tuple = ((1 << 20, 0, 0), (0, 1 << 20, 0), (0, 0, 1 << 20))
    texel_seed: int = 0
    upstream_seed: int = 0
    even_words: int = 0
    odd_words: int = 0

    def words(self):
        control = int(self.enable) | (self.guard << 8)
        rows = self.first_row | (self.last_row << 16)
        pose = [entry & 0xFFFFFF for row in self.pose for entry in row]
        return ([control, rows, self.lines] + pose
                + [self.texel_seed, self.upstream_seed, self.even_words, self.odd_words])

    @classmethod
    def from_words(cls, words):
        pose = [signed(word, 24) for word in words[3:12]]
        return cls(enable=bool(words[0] & 1),
                   guard=(words[0] >> 8) & 0xF,
                   first_row=words[1] & 0x7FF,
                   last_row=(words[1] >> 16) & 0x7FF,
                   lines=words[2] & 0x7FF,
                   pose=(tuple(pose[0:3]), tuple(pose[3:6]), tuple(pose[6:9])),
                   texel_seed=words[12],
                   upstream_seed=words[13],
                   even_words=words[14],
                   odd_words=words[15])


# mesh vertices

def vertex_address(grid_row, column):
    number = (grid_row // 2) * GRID_COLUMNS + column
    return grid_row % 2, number // 4, number % 4


def pack_mesh(vertices):
    """vertices maps (grid_row, column) to (x, y) as s16 with 4 fraction bits"""
    memories = ([0] * MESH_WORDS, [0] * MESH_WORDS)
    used = [0, 0]
    for (grid_row, column), (x, y) in vertices.items():
        parity, word, lane = vertex_address(grid_row, column)
        lane_bits = (x & 0xFFFF) | ((y & 0xFFFF) << 16)
        memories[parity][word] |= lane_bits << (32 * lane)
        used[parity] = max(used[parity], word + 1)
    return memories[0], memories[1], used[0], used[1]


def read_vertex(mesh_even, mesh_odd, grid_row, column):
    parity, word, lane = vertex_address(grid_row, column)
    memory = mesh_odd if parity else mesh_even
    lane_bits = memory[word] >> (32 * lane)
    return signed(lane_bits, 16), signed(lane_bits >> 16, 16)


# line interpolation

def interpolate_line(mesh_even, mesh_odd, line):
    grid_row = line >> 5
    weight = line & 31
    points = []
    for column in range(GRID_COLUMNS):
        x0, y0 = read_vertex(mesh_even, mesh_odd, grid_row, column)
        x1, y1 = read_vertex(mesh_even, mesh_odd, grid_row + 1, column)
        xl = x0 * (32 - weight) + x1 * weight
        yl = y0 * (32 - weight) + y1 * weight
        points.append((xl, yl))
    return points


# pose

def apply_pose_row(pose_row, xl, yl):
    m0, m1, m2 = pose_row
    total = m0 * xl + m1 * yl + (m2 << 9)
    return sat32(total >> 13)


def line_end_points(config, mesh_even, mesh_odd, line):
    """returns the 33 end points (EU, EV, EQ) of a line"""
    points = interpolate_line(mesh_even, mesh_odd, line)
    return [tuple(apply_pose_row(config.pose[i], xl, yl) for i in range(3))
            for xl, yl in points]


# span stepping

def span_values(start, end):
    step = end - start
    accumulator = 32 * start
    values = []
    for _ in range(SPAN_PIXELS):
        values.append(accumulator >> 5)
        accumulator += step
    return values


# reciprocal

SEED = [(1 << 16) * 512 // (512 + 2 * k + 1) for k in range(256)]


def reciprocal(q, seed=None):
    """returns (r1, p) for a positive s32 q"""
    table = SEED if seed is None else seed
    p = q.bit_length() - 1
    mant = q << (31 - p)
    idx = (mant >> 23) & 0xFF
    r0 = table[idx]
    m24 = mant >> 8
    t = m24 * r0
    e = ((1 << 40) - t) >> 16
    r1 = (r0 * e) >> 15
    return r1, p


# texel coordinates

def texel_coordinate(value, r1, p):
    """returns (integer part, 8-bit fraction)"""
    scaled = sat24((value * r1) >> (16 + p))
    return scaled >> 8, scaled & 0xFF


# texel reads

class TexelReader:
    MISS_COLUMN = "column"
    MISS_ROWS = "rows"
    MISS_WINDOW = "window"

    def __init__(self, config):
        self.config = config
        self.base = config.first_row
        self.rows = {}
        self.misses = {self.MISS_COLUMN: 0, self.MISS_ROWS: 0, self.MISS_WINDOW: 0}
        self.lowest_read = None
        self.highest_read = None

    def row(self, row):
        if row not in self.rows:
            seed = self.config.texel_seed
            self.rows[row] = [texel_pattern(column, row, seed) for column in range(COLUMNS)]
        return self.rows[row]

    def miss_reason(self, column, row):
        if column < 0 or column >= COLUMNS:
            return self.MISS_COLUMN
        if row < self.config.first_row or row > self.config.last_row:
            return self.MISS_ROWS
        if row < self.base or row > self.base + WINDOW_ROWS - 1:
            return self.MISS_WINDOW
        return None

    def read(self, column, row):
        reason = self.miss_reason(column, row)
        if reason is not None:
            self.misses[reason] += 1
            return 0
        if self.lowest_read is None or row < self.lowest_read:
            self.lowest_read = row
        if self.highest_read is None or row > self.highest_read:
            self.highest_read = row
        return self.row(row)[column]


# row framing

def row_framing(lasts, first_beat=0):
    """lasts holds row_tlast of consecutive taken beats, the first being beat first_beat of a row"""
    beats = range(first_beat, first_beat + len(lasts))
    return any(bool(last) != (beat % ROW_BEATS == ROW_BEATS - 1) for beat, last in zip(beats, lasts))


# window

def retire_rows(base, lowest, guard):
    if lowest is None:
        return base
    return max(base, min(lowest - guard, LAST_LAYER_ROW))


# bilinear filter

def lerp(a, b, f):
    return a + (((b - a) * f + 128) >> 8)


def channel(pixel, index):
    return (pixel >> (8 * index)) & 0xFF


def bilinear(t00, t10, t01, t11, fx, fy):
    result = 0
    for index in range(4):
        top = lerp(channel(t00, index), channel(t10, index), fx)
        bottom = lerp(channel(t01, index), channel(t11, index), fx)
        result |= lerp(top, bottom, fy) << (8 * index)
    return result


# blend

def blend_channel(source, destination, source_alpha):
    q = (destination * (255 - source_alpha) + 127) // 255
    return min(255, source + q)


def blend(source, destination):
    source_alpha = source >> 24
    result = 0
    for index in range(4):
        value = blend_channel(channel(source, index), channel(destination, index), source_alpha)
        result |= value << (8 * index)
    return result


# frame

@dataclass
class LineStatistics:
    base: int
    lowest: object = None
    highest: object = None
    outside: int = 0
    misses: int = 0


@dataclass
class Frame:
    pixels: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    misses: dict = field(default_factory=dict)
    lowest_read: object = None
    highest_read: object = None
    final_base: int = 0

    @property
    def bases(self):
        return [line.base for line in self.lines]


def pixel_source(reader, u, v, q, statistics):
    """filters one pixel, returns its source colour and its texel row or None"""
    if q <= 0:
        statistics.outside += 1
        return 0, None
    r1, p = reciprocal(q)
    x, fx = texel_coordinate(u, r1, p)
    y, fy = texel_coordinate(v, r1, p)
    t00 = reader.read(x, y)
    t10 = reader.read(x + 1, y)
    t01 = reader.read(x, y + 1)
    t11 = reader.read(x + 1, y + 1)
    source = bilinear(t00, t10, t01, t11, fx, fy)
    checked = y if 0 <= x < COLUMNS else None
    return source, checked


def render_line(config, mesh_even, mesh_odd, line, reader, pixels):
    statistics = LineStatistics(base=reader.base)
    misses_before = sum(reader.misses.values())
    points = line_end_points(config, mesh_even, mesh_odd, line)
    for span in range(SPANS):
        start, end = points[span], points[span + 1]
        us = span_values(start[0], end[0])
        vs = span_values(start[1], end[1])
        qs = span_values(start[2], end[2])
        for i in range(SPAN_PIXELS):
            pixel = line * COLUMNS + span * SPAN_PIXELS + i
            destination = upstream_pattern(pixel, config.upstream_seed)
            source, row = pixel_source(reader, us[i], vs[i], qs[i], statistics)
            pixels.append(blend(source, destination))
            if row is not None:
                if statistics.lowest is None or row < statistics.lowest:
                    statistics.lowest = row
                if statistics.highest is None or row > statistics.highest:
                    statistics.highest = row
    statistics.misses = sum(reader.misses.values()) - misses_before
    reader.base = retire_rows(reader.base, statistics.lowest, config.guard)
    return statistics


def render_frame(config, mesh_even, mesh_odd):
    frame = Frame()
    if not config.enable:
        for pixel in range(config.lines * COLUMNS):
            frame.pixels.append(upstream_pattern(pixel, config.upstream_seed))
        frame.lines = [LineStatistics(base=config.first_row) for _ in range(config.lines)]
        frame.final_base = config.first_row
        return frame
    reader = TexelReader(config)
    for line in range(config.lines):
        frame.lines.append(render_line(config, mesh_even, mesh_odd, line, reader, frame.pixels))
    frame.final_base = reader.base
    frame.misses = dict(reader.misses)
    frame.lowest_read = reader.lowest_read
    frame.highest_read = reader.highest_read
    return frame
