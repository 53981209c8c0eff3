import random
import shutil
from pathlib import Path

from slice_model import (TOPOLOGY_FAN, TOPOLOGY_STRIP, TYPE_LINE, TYPE_NULL, TYPE_POINT,
                         TYPE_TRIANGLE, Primitive, Vertex, float_bits, make_index, make_vertex, run_slice)
from top_model import (ADDRESS_BATCH_BASE, ADDRESS_BATCH_LIMIT, ADDRESS_BIN_BASE, ADDRESS_BIN_LIMIT, ADDRESS_CULL,
                       ADDRESS_POS_BASE, ADDRESS_PRIM_BASE, ADDRESS_PRIM_LIMIT, ADDRESS_STATUS, ADDRESS_TILE,
                       ADDRESS_TILE_BASE, RESET_VALUES, candidate_tiles, run_frame)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

SCREEN_MAX = 0xFFFF
END = 1 << 23
WINDOW = 0x200000
MASK64 = (1 << 64) - 1


class FrameSpec:
    def __init__(self, generator, width, height, tile_shift, cull_back, front_ccw):
        self.random = generator
        self.width = width
        self.height = height
        self.tile_shift = tile_shift
        self.cull_back = cull_back
        self.front_ccw = front_ccw
        self.batch_limit = RESET_VALUES[ADDRESS_BATCH_LIMIT]
        self.prim_limit = RESET_VALUES[ADDRESS_PRIM_LIMIT]
        self.bin_limit = RESET_VALUES[ADDRESS_BIN_LIMIT]
        self.offsets = None
        self.batches = []
        self.copies = 1

    def tile_size(self):
        return 128 << self.tile_shift

    def screen(self, ratio, size):
        value = round((ratio * 0.5 + 0.5) * size * 16)
        return max(0, min(SCREEN_MAX, value))

    def vertex(self, screen_x, screen_y):
        w = self.random.uniform(1.0, 4.0)
        z_ratio = self.random.uniform(0.05, 0.95)
        x = (2 * screen_x / (16 * self.width) - 1) * w
        y = (2 * screen_y / (16 * self.height) - 1) * w
        return self.encode(float_bits(x), float_bits(y), float_bits(z_ratio * w), float_bits(w), screen_x, screen_y)

    def clip_vertex(self, x, y, z, w, screen=None):
        if screen is None:
            screen = (self.screen(x / w, self.width), self.screen(y / w, self.height))
        return self.encode(float_bits(x), float_bits(y), float_bits(z), float_bits(w), screen[0], screen[1])

    def encode(self, x, y, z, w, screen_x, screen_y):
        depth = self.random.randrange(1 << 24)
        flags = self.random.randrange(256)
        return make_vertex(x, y, z, w, screen_x, screen_y, depth, flags)

    def batch(self, vertices, words):
        if not 1 <= len(vertices) <= 64 or not words:
            raise ValueError("batch needs 1 to 64 vertices and at least one index word")
        words = list(words)
        words[-1] |= END
        self.batches.append((list(vertices), words))


# geometry

def grid_patch(spec, origin_x, origin_y, spacing, size=8, jitter=0, flip=()):
    vertices = []
    for row in range(size):
        for column in range(size):
            screen_x = origin_x + column * spacing + spec.random.randint(-jitter, jitter)
            screen_y = origin_y + row * spacing + spec.random.randint(-jitter, jitter)
            vertices.append(spec.vertex(screen_x, screen_y))
    words = []
    number = 0
    for row in range(size - 1):
        for column in range(size - 1):
            first = row * size + column
            for slots in ((first, first + 1, first + size), (first + 1, first + size + 1, first + size)):
                if number in flip:
                    slots = (slots[0], slots[2], slots[1])
                words.append(make_index(*slots))
                number += 1
    return vertices, words


def band_path(count, per_row, start_x, start_y, step_x, step_y, generator, gap=0):
    origins = []
    for number in range(count):
        row = number // per_row
        column = number % per_row
        if row % 2:
            column = per_row - 1 - column
        origins.append((start_x + column * step_x + generator.randint(0, gap), start_y + row * step_y))
    return origins


def area2(points):
    (x0, y0), (x1, y1), (x2, y2) = points
    return (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0)


def two_tile_primitive(spec, first, second, kind):
    size = spec.tile_size()
    margin = 8
    reach = min(size - margin, 96)
    horizontal = first[1] == second[1]
    if horizontal:
        boundary = second[0] * size
        across = first[1] * size
    else:
        boundary = second[1] * size
        across = first[0] * size

    def point(side):
        along = boundary + side * spec.random.randint(margin, reach)
        other = across + spec.random.randint(margin, size - margin)
        return (along, other) if horizontal else (other, along)

    if kind == TYPE_LINE:
        return [point(-1), point(1)]
    while True:
        points = [point(-1), point(1), point(spec.random.choice((-1, 1)))]
        if area2(points) != 0:
            return front(spec, points)


def front(spec, points):
    if (area2(points) > 0) != bool(spec.front_ccw):
        return [points[0], points[2], points[1]]
    return list(points)


def list_batches(spec, primitives):
    vertices = []
    words = []
    for kind, points in primitives:
        if len(vertices) + len(points) > 64:
            spec.batch(vertices, words)
            vertices = []
            words = []
        slots = list(range(len(vertices), len(vertices) + len(points)))
        vertices += [spec.vertex(x, y) for x, y in points]
        words.append(make_index(*slots, kind=kind))
    spec.batch(vertices, words)


def corner_triangle(spec, centre, radius):
    while True:
        points = [(centre[0] + spec.random.randint(-radius, radius), centre[1] + spec.random.randint(-radius, radius))
                  for _ in range(3)]
        if area2(points) != 0:
            return points


# cases

def mesh_frame(generator, batches, cull_fraction=0.0, bands=2):
    spec = FrameSpec(generator, 1024, 1024, 2, 1, 1)
    spacing = 39
    per_row = (batches + bands - 1) // bands
    origins = band_path(batches, per_row, 96, 384, 7 * spacing, 1024, generator, gap=48)
    for origin_x, origin_y in origins:
        flip = ()
        if cull_fraction:
            flip = set(generator.sample(range(98), round(98 * cull_fraction)))
        vertices, words = grid_patch(spec, origin_x, origin_y + generator.randint(-32, 32), spacing, jitter=4, flip=flip)
        spec.batch(vertices, words)
    return spec


def case_workload(generator):
    return [mesh_frame(generator, 40)]


def case_strip(generator):
    spec = FrameSpec(generator, 1024, 1024, 2, 1, 0)
    spacing = 39
    for number in range(24):
        origin_x = 128 + (number % 12) * (33 * spacing) + generator.randint(0, 32)
        origin_y = 480 + (number // 12) * 1024 + generator.randint(-24, 24)
        vertices = []
        for index in range(64):
            column = index // 2
            row = index % 2
            jitter_x = generator.randint(-3, 3)
            jitter_y = generator.randint(-3, 3)
            vertices.append(spec.vertex(origin_x + column * spacing + jitter_x, origin_y + row * spacing + jitter_y))
        words = [make_index(index, topology=TOPOLOGY_STRIP) for index in range(64)]
        spec.batch(vertices, words)
    return [spec]


def case_multitile(generator):
    spec = FrameSpec(generator, 512, 512, 1, 1, 1)
    spacing = 120
    origins = band_path(24, 8, 64, 128, 7 * spacing + 16, 7 * spacing + 448, generator, gap=8)
    for origin_x, origin_y in origins:
        vertices, words = grid_patch(spec, origin_x, origin_y, spacing, jitter=20)
        spec.batch(vertices, words)
    return [spec]


def fresh_frame(generator, tile_shift, pairs):
    size = 32 * (8 << tile_shift)
    spec = FrameSpec(generator, size, size, tile_shift, 1, 1)
    primitives = []
    for number, (first, second) in enumerate(pairs):
        kind = TYPE_TRIANGLE if number % 3 == 0 else TYPE_LINE
        primitives.append((kind, two_tile_primitive(spec, first, second, kind)))
    list_batches(spec, primitives)
    return spec


def case_fresh(generator):
    rows = [((2 * index, row), (2 * index + 1, row)) for row in range(32) for index in range(16)]
    columns = [((column, 2 * index), (column, 2 * index + 1)) for column in range(32) for index in range(16)]
    dominoes = []
    for block_y in range(0, 32, 2):
        for block_x in range(0, 32, 2):
            if generator.random() < 0.5:
                dominoes += [((block_x, block_y + row), (block_x + 1, block_y + row)) for row in (0, 1)]
            else:
                dominoes += [((block_x + column, block_y), (block_x + column, block_y + 1)) for column in (0, 1)]
    generator.shuffle(dominoes)
    return [fresh_frame(generator, 1, rows), fresh_frame(generator, 2, columns), fresh_frame(generator, 0, dominoes)]


def case_culled(generator):
    return [mesh_frame(generator, 24, cull_fraction=0.25)]


def mixed_first(generator):
    spec = FrameSpec(generator, 512, 512, 1, 1, 1)

    # lines and points
    points = [(20 * 16, 20 * 16), (70 * 16, 22 * 16), (200 * 16, 100 * 16), (203 * 16, 180 * 16),
              (31 * 16, 33 * 16), (50 * 16, 47 * 16), (300 * 16, 300 * 16), (350 * 16, 420 * 16),
              (128 * 16, 128 * 16), (511 * 16, 511 * 16), (0, 0), (17 * 16 + 5, 250 * 16 + 9)]
    vertices = [spec.vertex(x, y) for x, y in points]
    words = [make_index(0, 1, kind=TYPE_LINE), make_index(2, 3, kind=TYPE_LINE), make_index(4, 5, kind=TYPE_LINE),
             make_index(8, kind=TYPE_POINT), make_index(6, 7, kind=TYPE_LINE), make_index(9, kind=TYPE_POINT),
             make_index(7, 6, kind=TYPE_LINE), make_index(10, kind=TYPE_POINT), make_index(11, kind=TYPE_POINT)]
    spec.batch(vertices, words)

    # line strip with restart
    points = [(60 * 16 + 3 * index * 16, 200 * 16 + (index % 3) * 20 * 16) for index in range(8)]
    vertices = [spec.vertex(x, y) for x, y in points]
    words = [make_index(index, topology=TOPOLOGY_STRIP, kind=TYPE_LINE, restart=int(index == 4)) for index in range(8)]
    spec.batch(vertices, words)

    # fans with restart, then a strip after a restart
    vertices = []
    for centre_x, centre_y, radius in ((150, 150, 30), (400, 80, 12)):
        vertices.append(spec.vertex(centre_x * 16, centre_y * 16))
        for step in range(5 if radius == 30 else 3):
            angle = [(1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0)][step]
            vertices.append(spec.vertex((centre_x + angle[0] * radius) * 16, (centre_y + angle[1] * radius) * 16))
    for index in range(4):
        vertices.append(spec.vertex((420 + 5 * (index // 2)) * 16 + 3, (300 + 5 * (1 - index % 2)) * 16))
    words = []
    for index in range(len(vertices)):
        if index < 10:
            words.append(make_index(index, topology=TOPOLOGY_FAN, restart=int(index == 6)))
        else:
            words.append(make_index(index, topology=TOPOLOGY_STRIP, restart=int(index == 10)))
    spec.batch(vertices, words)

    # clip triangle and list triangles
    vertices = [
        spec.clip_vertex(-0.5, -0.5, 0.5, 1.0),
        spec.clip_vertex(0.5, -0.5, 0.5, 1.0),
        spec.clip_vertex(0.0, -1.0, -0.5, -1.0),
    ]
    words = []
    for centre in ((40 * 16, 40 * 16), (255 * 16, 257 * 16), (100 * 16, 300 * 16)):
        points = front(spec, corner_triangle(spec, centre, 160))
        slots = list(range(len(vertices), len(vertices) + 3))
        vertices += [spec.vertex(x, y) for x, y in points]
        words.append(make_index(*slots))
    base = len(vertices)
    vertices += [
        spec.clip_vertex(-0.2, 0.1, -0.1, 1.0),
        spec.clip_vertex(0.3, 0.2, -0.3, 2.0),
        spec.clip_vertex(0.1, 0.3, -0.2, -0.5),
    ]
    words.append(make_index(base, base + 1, base + 2))
    words.append(make_index(3, 4, 5, kind=3))
    words.append(make_index(6, 7, 8, topology=3))
    words.append(make_index(9, 10, 11))
    words.append(make_index(0, 1, 2))
    spec.batch(vertices, words)

    # one vertex
    spec.batch([spec.vertex(100 * 16, 400 * 16)], [make_index(0, kind=TYPE_POINT)])
    return spec


def mixed_second(generator):
    spec = FrameSpec(generator, 320, 320, 0, 1, 0)

    # zero area, off-screen and facing
    vertices = [spec.vertex(x * 16, y * 16) for x, y in ((10, 10), (20, 20), (30, 30), (40, 12), (50, 60))]
    words = [make_index(0, 1, 2), make_index(3, 3, 4)]
    outside = [
        (-1.5, 0.0, 0.5, 1.0), (-1.2, 0.2, 0.5, 1.0), (-2.0, -0.3, 0.5, 1.0),
        (1.1, 0.0, 0.5, 1.0), (1.3, 0.5, 0.5, 1.0), (1.05, -0.5, 0.5, 1.0),
        (0.0, -1.1, 0.5, 1.0), (0.5, -1.3, 0.5, 1.0), (-0.5, -1.01, 0.5, 1.0),
        (0.0, 1.1, 0.5, 1.0), (0.5, 1.2, 0.5, 1.0), (-0.5, 1.5, 0.5, 1.0),
        (0.0, 0.0, -0.1, 1.0), (0.2, 0.1, -0.5, 2.0), (0.1, 0.3, -0.01, 1.0),
        (0.0, 0.0, 1.1, 1.0), (0.2, 0.1, 2.5, 2.0), (0.1, 0.3, 1.01, 1.0),
    ]
    for number in range(6):
        base = len(vertices)
        for x, y, z, w in outside[3 * number:3 * number + 3]:
            vertices.append(spec.clip_vertex(x, y, z, w))
        words.append(make_index(base, base + 1, base + 2))
    base = len(vertices)
    vertices += [spec.clip_vertex(-1.1, -0.8, 0.5, 1.0), spec.clip_vertex(-0.85, -1.1, 0.5, 1.0),
                 spec.clip_vertex(-0.8, -0.8, 0.5, 1.0)]
    words.append(make_index(base, base + 2, base + 1))
    words.append(make_index(base, base + 1, base + 2))
    base = len(vertices)
    vertices += [spec.vertex(x * 16, y * 16) for x, y in ((100, 100), (104, 100), (100, 104))]
    words.append(make_index(base, base + 2, base + 1))
    words.append(make_index(base, base + 1, base + 2))
    words.append(make_index(0, 2, 1))
    spec.batch(vertices, words)

    # one vertex, strip word
    spec.batch([spec.vertex(60 * 16, 60 * 16)], [make_index(0, topology=TOPOLOGY_STRIP)])

    # all culled
    vertices = [spec.vertex(x * 16, y * 16) for x, y in ((30, 200), (40, 200), (30, 210), (40, 210), (50, 220), (35, 205))]
    words = [make_index(0, 1, 2), make_index(1, 3, 2), make_index(0, 1, 4), make_index(0, 5, 3)]
    spec.batch(vertices, words)

    # strip of two vertices
    vertices = [spec.vertex(80 * 16, 80 * 16), spec.vertex(90 * 16, 85 * 16)]
    spec.batch(vertices, [make_index(0, topology=TOPOLOGY_STRIP), make_index(1, topology=TOPOLOGY_STRIP)])

    # restart before the last two vertices
    vertices = [spec.vertex((120 + 6 * (index // 2)) * 16 + 7, (140 + 6 * (index % 2)) * 16 + 2) for index in range(10)]
    words = [make_index(index, topology=TOPOLOGY_STRIP, restart=int(index == 8)) for index in range(10)]
    spec.batch(vertices, words)

    # beyond the grid, clamped to the last tile
    vertices = []
    for points in (((250, 200), (262, 205), (250, 215)), ((265, 100), (300, 110), (280, 130)),
                   ((290, 200), (300, 240), (310, 210))):
        vertices += [spec.vertex(x * 16, y * 16) for x, y in front(spec, points)]
    spec.batch(vertices, [make_index(0, 1, 2), make_index(3, 4, 5), make_index(6, 7, 8)])

    # small mesh, clockwise front
    vertices, words = grid_patch(spec, 60 * 16, 100 * 16, 40, size=4, jitter=3)
    words = [make_index(word & 63, (word >> 12) & 63, (word >> 6) & 63) for word in words]
    spec.batch(vertices, words)

    # lines with w at or below zero, line fan, point strip
    vertices = [
        spec.vertex(20 * 16, 250 * 16),
        spec.encode(float_bits(0.3), float_bits(0.2), float_bits(0.5), 0x80000000, 160 * 16, 160 * 16),
        spec.clip_vertex(2.0, 0.1, 0.5, 1.0),
        spec.clip_vertex(0.5, 0.2, 0.2, -0.5),
    ]
    vertices += [spec.vertex(x * 16, y * 16) for x, y in ((200, 20), (230, 25), (240, 60), (205, 70))]
    vertices += [spec.vertex(x * 16 + 5, y * 16 + 11) for x, y in ((7, 7), (8, 8), (255, 255))]
    words = [make_index(2, 3, kind=TYPE_LINE)]
    words += [make_index(slot, topology=TOPOLOGY_FAN, kind=TYPE_LINE, restart=int(slot == 4)) for slot in (4, 5, 6, 7)]
    words += [make_index(slot, topology=TOPOLOGY_STRIP, kind=TYPE_POINT) for slot in (8, 9, 10)]
    words.append(make_index(0, 1, kind=TYPE_LINE))
    spec.batch(vertices, words)
    return spec


def mixed_third(generator):
    spec = FrameSpec(generator, 1536, 1024, 3, 0, 1)
    tile = spec.tile_size()

    # mixed winding on two tiles, then a run on a third
    for tile_x in (1, 3):
        flip = set(generator.sample(range(98), 49))
        vertices, words = grid_patch(spec, tile_x * tile + 200, tile + 180, 80, jitter=6, flip=flip)
        spec.batch(vertices, words)
    vertices, words = grid_patch(spec, 5 * tile + 300, 2 * tile + 260, 80, size=6, jitter=6)
    spec.batch(vertices, words)

    # revisits after a large clockwise triangle
    vertices = []
    words = []
    for place in ((1, 1), None, (3, 1), (22, 14), (1, 1)):
        if place is None:
            points = [(2040 * 16, 200 * 16), (200 * 16, 2040 * 16), (2040 * 16, 2040 * 16)]
        else:
            points = corner_triangle(spec, (place[0] * tile + tile // 2, place[1] * tile + tile // 2), 200)
        slots = list(range(len(vertices), len(vertices) + 3))
        vertices += [spec.vertex(x, y) for x, y in points]
        words.append(make_index(*slots))
    spec.batch(vertices, words)

    # medium triangles at tile corners, both windings
    vertices = []
    words = []
    for number in range(21):
        corner = (generator.randint(9, 20) * tile, generator.randint(1, 12) * tile)
        points = corner_triangle(spec, corner, 900)
        slots = list(range(len(vertices), len(vertices) + 3))
        vertices += [spec.vertex(x, y) for x, y in points]
        words.append(make_index(*slots))
    spec.batch(vertices, words)
    return spec


def case_mixed(generator):
    frames = [mixed_first(generator), mixed_second(generator), mixed_third(generator)]
    frames[0].offsets = (0xE00, 0xFF0, 0xFE0, 0x7F0, 0x10)
    return frames


def case_limits(generator):
    batch_frame = mesh_frame(generator, 10, bands=1)
    batch_frame.batch_limit = 6

    prim_frame = mesh_frame(generator, 10, bands=1)
    prim_frame.prim_limit = 5 * 98 + 37

    bin_frame = mesh_frame(generator, 10, bands=1)
    first, after = batch_range(bin_frame, 5)
    probe = build_frame(bin_frame, "limits", 2)
    entries = [entry for entry in probe.top.entry_log if first <= entry[0] < after]
    chosen = [entry for entry in entries if sum(other[0] == entry[0] for other in entries) >= 2][0]
    bin_frame.bin_limit = chosen[2] + chosen[3]
    return [batch_frame, prim_frame, bin_frame]


# 2^20 points numbered 0 to 0xFFFFF in 256 batches, each slice's first batch repeated 64 times, then a
# batch whose one point is culled, so that its batch table word holds 0x100000, and one visible point
# beyond PRIM_LIMIT
NUMBERING_BATCHES = 256
NUMBERING_POINTS = 4096


def case_numbering(generator):
    spec = FrameSpec(generator, 1024, 1024, 2, 1, 1)
    size = spec.tile_size()
    firsts = []
    for slice_number in range(4):
        vertices = [spec.vertex((slot % 8) * size + size // 2 + 16 * slice_number, (slot // 8) * size + size // 2)
                    for slot in range(64)]
        words = [make_index(word % 64, kind=TYPE_POINT) for word in range(NUMBERING_POINTS)]
        firsts.append((vertices, words))
    for batch in range(NUMBERING_BATCHES):
        spec.batch(*firsts[batch % 4])
    spec.batch([spec.clip_vertex(9.0, 0.0, 0.5, 1.0)], [make_index(0, kind=TYPE_POINT)])
    spec.batch([spec.vertex(size // 2, size // 2)], [make_index(0, kind=TYPE_POINT)])
    spec.copies = NUMBERING_BATCHES // 4
    return [spec]


def batch_range(spec, batch):
    first = sum(len(words) for vertices, words in spec.batches[:batch])
    return first, first + len(spec.batches[batch][1])


def case_errors(generator):
    return [mesh_frame(generator, 8, bands=1)]


def backlog_frame(generator, first):
    # eight batches of small mesh triangles. Batch 0 is held back by the bench before its last word, so
    # slices 1 to 3 fill their primitive queues behind it; batch s of those slices (1 to 3) has first + s - 1
    # triangles and ends in a strip word that completes no primitive, so its null batch-end primitive
    # passes the assembler's stages while the queue reaches its bound, at another place in every frame.
    # Batches 4 to 7 follow with 16 triangles on nine vertices
    spec = FrameSpec(generator, 1024, 1024, 2, 1, 1)
    spacing = 39
    origins = band_path(8, 4, 96, 384, 7 * spacing, 1024, generator, gap=48)
    for number, (origin_x, origin_y) in enumerate(origins):
        vertices, words = grid_patch(spec, origin_x, origin_y + generator.randint(-32, 32), spacing,
                                     size=4 if number < 4 else 3, jitter=4)
        if number == 0:
            words = words[:8]
        elif number < 4:
            words = words[:first + number - 1]
            words.append(make_index(generator.randrange(len(vertices)), topology=TOPOLOGY_STRIP, restart=1))
        else:
            # few vertices, so that the batch is loaded while the merge still waits for batch 0, and every
            # triangle twice, so that its words fill the queue
            words = words + words
        spec.batch(vertices, words)
    return spec


def case_backlog(generator):
    return [backlog_frame(generator, first) for first in range(1, 11)]


# clipping and planes, outcode probes for the slice and top benches

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF
ONE = 0x3F800000
OUTCODE_BITS = 6

# one outcode bit each (left, right, bottom, top, near, far) at w = 1
PLANE_REFERENCES = [(-2.0, 0.0, 0.5), (2.0, 0.0, 0.5), (0.0, -2.0, 0.5), (0.0, 2.0, 0.5), (0.0, 0.0, -0.5),
                    (0.0, 0.0, 2.0)]
REFERENCE_SCREENS = [(96 * 16, 96 * 16), (160 * 16, 96 * 16)]
COMPACT_SCREENS = [(1600, 1600), (1664, 1600)]


def signed(magnitude, negative):
    return (magnitude & MAGNITUDE) | (SIGN if negative else 0)


def near_magnitudes(base):
    values = [base]
    if base > 0:
        values.append(base - 1)
    if base < MAGNITUDE:
        values.append(base + 1)
    return values


def probe_vertices(generator):
    # keys of x, y and z just inside, on and just outside the planes at w, both signs of w
    bases = [ONE, 0x00000001, 0x00800000, 0x7F7FFFFF, 0x2AAAAAAA, 0x55555555, 0x40490FDB, 0x3A83126F,
             0x7F800000, 0x7FC00001]
    bases += [base ^ MAGNITUDE for base in bases]
    bases += [generator.randrange(2, MAGNITUDE - 1) for _ in range(4)]
    bases = sorted(set(bases))
    vertices = []
    for base in bases:
        for w_negative in (0, 1):
            choices = [(magnitude, negative) for magnitude in near_magnitudes(base) for negative in (0, 1)]
            for number in range(len(choices)):
                x = choices[number]
                y = choices[(number + 2) % len(choices)]
                z = choices[(number + 4) % len(choices)]
                vertices.append((signed(*x), signed(*y), signed(*z), signed(base, w_negative)))

    # a single bit above or below w, and one-hot magnitudes against -0 and +0
    for bit in range(31):
        flag = 1 << bit
        base = generator.randrange(1, MAGNITUDE) & ~flag
        for w_negative in (0, 1):
            vertices.append((signed(base | flag, bit % 2), signed(base | flag, 1 - bit % 2),
                             signed(base | (flag - 1), w_negative), signed(base, w_negative)))
            vertices.append((signed(base | (flag - 1), 1 - w_negative), signed(base, bit % 2),
                             signed(base | flag, 1), signed(base | flag, w_negative)))
        for negative in (0, 1):
            vertices.append((signed(flag, negative), signed(flag, 1 - negative), signed(flag, negative), SIGN))
        vertices.append((SIGN, 0, 0, signed(flag, 1)))
        vertices.append((0, SIGN, SIGN, signed(flag, 0)))
    for signs in range(16):
        vertices.append(tuple(SIGN if (signs >> number) & 1 else 0 for number in range(4)))
    return vertices


def probe_screen(spec, tile_shift, compact):
    # away from the line through the reference screens, so no probe triangle has zero area
    if compact:
        return spec.random.randrange(1536, 1728), spec.random.randrange(1616, 1728)
    limit = min(SCREEN_MAX, (4096 << tile_shift) + 256)
    while True:
        screen_x = spec.random.randrange(limit)
        screen_y = spec.random.randrange(limit)
        if abs(screen_y - REFERENCE_SCREENS[0][1]) > 8:
            return screen_x, screen_y


def oriented(spec, order, screens):
    points = [screens[slot] for slot in order]
    if spec.cull_back and (area2(points) > 0) != bool(spec.front_ccw):
        order = [order[0], order[2], order[1]]
    return order


def probe_batches(spec, vertices, per_batch, compact=False):
    # each vertex against two references of one plane in every row, so a probe is culled exactly when
    # the vertex has that plane's outcode bit. Compact probes stay on a few tiles and leave out those
    # that would survive clip-flagged, since each of those lists every tile.
    batches = []
    for start in range(0, len(vertices), per_batch):
        words = []
        data = []
        screens = []
        for x, y, z in PLANE_REFERENCES:
            for screen in COMPACT_SCREENS if compact else REFERENCE_SCREENS:
                data.append(spec.clip_vertex(x, y, z, 1.0, screen))
                screens.append(screen)
        for number, (x, y, z, w) in enumerate(vertices[start:start + per_batch]):
            slot = len(data)
            screen = probe_screen(spec, spec.tile_shift, compact)
            data.append(spec.encode(x, y, z, w, screen[0], screen[1]))
            screens.append(screen)
            outcode = Vertex(data[-1]).outcode()
            clip_left_out = compact and Vertex(data[-1]).clip()
            kept = [not clip_left_out or (outcode >> plane) & 1 for plane in range(OUTCODE_BITS)]
            if not clip_left_out or outcode:
                words.append(make_index(slot, kind=TYPE_POINT))
            for plane in range(OUTCODE_BITS):
                first = 2 * plane
                order = oriented(spec, [slot, first, first + 1], screens)
                for row in range(3):
                    if kept[plane]:
                        words.append(make_index(*(order[3 - row:] + order[:3 - row])))
            plane = number % OUTCODE_BITS
            line = [slot, 2 * plane + number % 2]
            if number % 4 >= 2:
                line.reverse()
            if kept[plane]:
                words.append(make_index(*line, kind=TYPE_LINE))
        batches.append((data, words))
    return batches


def edge_batches(spec, count):
    # screen positions at tile edges and at and beyond the edge of the grid
    size = 128 << spec.tile_shift
    grid = 32 * size
    values = [0, 1, size - 1, size, 2 * size + 1, grid - size, grid - 1, grid, grid + 1, SCREEN_MAX]
    values = [value for value in values if value <= SCREEN_MAX]
    batches = []
    for _ in range(count):
        data = []
        words = []
        while len(data) + 3 <= 60:
            points = []
            for _ in range(3):
                points.append((spec.random.choice(values + [spec.random.randrange(SCREEN_MAX + 1)]),
                               spec.random.choice(values + [spec.random.randrange(SCREEN_MAX + 1)])))
            if area2(points) == 0:
                continue
            if spec.cull_back:
                points = front(spec, points)
            slot = len(data)
            data += [spec.clip_vertex(0.1, -0.1, 0.5, 1.0, point) for point in points]
            words.append(make_index(slot, slot + 1, slot + 2))
            words.append(make_index(slot + spec.random.randrange(3), kind=TYPE_POINT))
            words.append(make_index(slot + spec.random.randrange(3), slot + spec.random.randrange(3), kind=TYPE_LINE))
        batches.append((data, words))
    return batches


def grid_edge_batches(spec, count):
    # small primitives at and beyond the right and bottom edges of the grid, which stay on a few tiles
    size = 128 << spec.tile_shift
    grid = 32 * size
    across = [grid - size, grid - 1, grid, grid + 1, grid + size, SCREEN_MAX]
    across = [value for value in across if value <= SCREEN_MAX]
    batches = []
    for _ in range(count):
        data = []
        words = []
        while len(data) + 3 <= 60:
            points = []
            band = spec.random.randrange(31) * size
            corner = spec.random.randrange(4) == 0
            for _ in range(3):
                edge = spec.random.choice(across)
                other = spec.random.choice(across) if corner else band + spec.random.randrange(2 * size)
                points.append((edge, other) if len(data) % 2 == 0 else (other, edge))
            if area2(points) == 0:
                continue
            if spec.cull_back:
                points = front(spec, points)
            slot = len(data)
            data += [spec.clip_vertex(0.1, -0.1, 0.5, 1.0, point) for point in points]
            words.append(make_index(slot, slot + 1, slot + 2))
            words.append(make_index(slot + spec.random.randrange(3), kind=TYPE_POINT))
            words.append(make_index(slot + spec.random.randrange(3), slot + spec.random.randrange(3), kind=TYPE_LINE))
        batches.append((data, words))
    return batches


def clip_batches(spec):
    # clip-flagged triangles keep zero area and either winding, and lines and points with w at or below 0
    data = []
    screens = []
    for number in range(24):
        w = [-1.0, -0.0, 0.0, -1e-30][number % 4]
        x, y, z = [spec.random.uniform(-0.5, 0.5) for _ in range(3)]
        screen = (spec.random.randrange(SCREEN_MAX + 1), spec.random.randrange(SCREEN_MAX + 1))
        data.append(spec.clip_vertex(x * abs(w), y * abs(w), z * abs(w), w, screen))
        screens.append(screen)
    inside = len(data)
    for _ in range(6):
        screen = (spec.random.randrange(SCREEN_MAX + 1), spec.random.randrange(SCREEN_MAX + 1))
        data.append(spec.clip_vertex(0.2, 0.3, 0.4, 1.0, screen))
        screens.append(screen)
    data.append(spec.clip_vertex(0.2, 0.3, 0.4, 1.0, screens[0]))
    data.append(spec.clip_vertex(-0.2, 0.1, 0.6, 1.0, screens[0]))
    words = []
    for number in range(24):
        partner = inside + number % 6
        words.append(make_index(number, inside + 6, inside + 7))
        words.append(make_index(partner, number, (partner - inside + 1) % 6 + inside))
        words.append(make_index(partner, (partner - inside + 1) % 6 + inside, number))
        words.append(make_index(number, partner, kind=TYPE_LINE))
        words.append(make_index(number, kind=TYPE_POINT))
    return [(data, words)]


def history_batches(spec, count):
    # strips and fans over scattered slots, with restarts and list words between their words
    batches = []
    for _ in range(count):
        size = spec.random.randint(3, 64)
        data = []
        for _ in range(size):
            screen = (spec.random.randrange(4096), spec.random.randrange(4096))
            data.append(spec.clip_vertex(spec.random.uniform(-0.9, 0.9), spec.random.uniform(-0.9, 0.9),
                                         spec.random.uniform(0.1, 0.9), 1.0, screen))
        words = []
        topology = spec.random.choice((TOPOLOGY_STRIP, TOPOLOGY_FAN))
        kind = spec.random.choice((TYPE_TRIANGLE, TYPE_TRIANGLE, TYPE_LINE, TYPE_POINT, 3))
        for _ in range(spec.random.randint(1, 90)):
            chance = spec.random.random()
            if chance < 0.1:
                topology = spec.random.choice((TOPOLOGY_STRIP, TOPOLOGY_FAN))
                kind = spec.random.choice((TYPE_TRIANGLE, TYPE_TRIANGLE, TYPE_LINE, TYPE_POINT, 3))
                words.append(make_index(spec.random.randrange(size), topology=topology, kind=kind, restart=1))
            elif chance < 0.2:
                slots = [spec.random.randrange(size) for _ in range(3)]
                words.append(make_index(*slots, topology=spec.random.choice((0, 3)),
                                        kind=spec.random.choice((TYPE_POINT, TYPE_LINE, TYPE_TRIANGLE, 3)),
                                        restart=spec.random.randrange(2)))
            else:
                words.append(make_index(spec.random.randrange(size), topology=topology, kind=kind))
        batches.append((data, words))
    return batches


def null_batches(spec, count):
    # batches whose last word completes no primitive, with up to 64 vertices, so that the words of the
    # next batch often arrive before its vertices are written
    batches = []
    for _ in range(count):
        size = spec.random.randint(24, 64)
        data = []
        for _ in range(size):
            screen = (spec.random.randrange(4096), spec.random.randrange(4096))
            data.append(spec.clip_vertex(spec.random.uniform(-0.9, 0.9), spec.random.uniform(-0.9, 0.9),
                                         spec.random.uniform(0.1, 0.9), 1.0, screen))
        words = [make_index(*[spec.random.randrange(size) for _ in range(3)]) for _ in range(spec.random.randint(0, 3))]
        words.append(make_index(spec.random.randrange(size), topology=TOPOLOGY_STRIP, restart=spec.random.randrange(2)))
        batches.append((data, words))
    return batches


def clipping_frame(generator, tile_shift, cull_back, front_ccw, vertices):
    spec = FrameSpec(generator, 32 * (8 << tile_shift), 32 * (8 << tile_shift), tile_shift, cull_back, front_ccw)
    batches = probe_batches(spec, vertices, 20)
    batches += edge_batches(spec, 2)
    batches += clip_batches(spec)
    batches += history_batches(spec, 8)
    batches += null_batches(spec, 24)
    spec.random.shuffle(batches)

    for vertices_of_batch, words in batches:
        spec.batch(vertices_of_batch, words)
    return spec


def planes_frame(generator, tile_shift, cull_back, front_ccw, vertices):
    spec = FrameSpec(generator, 32 * (8 << tile_shift), 32 * (8 << tile_shift), tile_shift, cull_back, front_ccw)
    batches = probe_batches(spec, vertices, 20, compact=True)
    batches += grid_edge_batches(spec, 2)
    spec.random.shuffle(batches)
    for vertices_of_batch, words in batches:
        spec.batch(vertices_of_batch, words)
    return spec


def case_planes(generator):
    # a clip vertex with no outcode bit would have no probe that is culled
    vertices = []
    for x, y, z, w in probe_vertices(generator):
        vertex = Vertex(make_vertex(x, y, z, w, 0, 0, 0, 0))
        if not vertex.clip() or vertex.outcode():
            vertices.append((x, y, z, w))
    generator.shuffle(vertices)
    share = (len(vertices) + 3) // 4
    settings = [(3, 1, 0), (2, 1, 1), (1, 0, 0), (0, 0, 1)]
    return [planes_frame(generator, tile_shift, cull_back, front_ccw, vertices[share * number:share * (number + 1)])
            for number, (tile_shift, cull_back, front_ccw) in enumerate(settings)]


def case_clipping(generator):
    vertices = probe_vertices(generator)
    generator.shuffle(vertices)
    share = (len(vertices) + 3) // 4
    settings = [(0, 1, 1), (1, 1, 0), (2, 0, 1), (3, 0, 0)]
    return [clipping_frame(generator, tile_shift, cull_back, front_ccw, vertices[share * number:share * (number + 1)])
            for number, (tile_shift, cull_back, front_ccw) in enumerate(settings)]


CASES_LIST = [
    ("workload", case_workload, 1),
    ("strip", case_strip, 2),
    ("multitile", case_multitile, 3),
    ("fresh", case_fresh, 4),
    ("culled", case_culled, 5),
    ("mixed", case_mixed, 6),
    ("limits", case_limits, 7),
    ("errors", case_errors, 8),
    ("clipping", case_clipping, 9),
    ("planes", case_planes, 10),
    ("backlog", case_backlog, 11),
    ("numbering", case_numbering, 12),
]

# a clip-flagged primitive lists all 1,024 tiles, so these cases hold the slice files alone
SLICE_CASES = {"clipping"}

REGION_STARTS = {"mixed": 0x80000000}

# the numbering frame has 3 MB of primitive records
WINDOWS = {"numbering": 0x400000}


# frame build

class BuiltFrame:
    pass


def frame_bases(spec, case, frame_number):
    region = REGION_STARTS.get(case, 0) + frame_number * 0x01000000
    offsets = spec.offsets
    if offsets is None:
        generator = random.Random("%s %d" % (case, frame_number))
        offsets = [512 * generator.randrange(8)] + [16 * generator.randrange(256) for _ in range(4)]
    window = WINDOWS.get(case, WINDOW)
    return [region + number * window + offset for number, offset in enumerate(offsets)]


def build_frame(spec, case, frame_number):
    built = BuiltFrame()
    built.vertex_writes = [[] for _ in range(4)]
    built.index_words = [[] for _ in range(4)]
    for number, (vertices, words) in enumerate(spec.batches):
        slice_number = number % 4
        built.vertex_writes[slice_number] += [(data, index == len(vertices) - 1) for index, data in enumerate(vertices)]
        built.index_words[slice_number] += words

    built.prims = []
    built.positions = []
    built.sources = []
    for slice_number in range(4):
        sources = []
        prims, positions = run_slice(built.vertex_writes[slice_number], built.index_words[slice_number],
                                     spec.cull_back, spec.front_ccw, spec.tile_shift, sources)
        built.prims.append(prims)
        built.positions.append(positions)
        built.sources.append(sources)
    built.prim_count = sum(Primitive(word).kind != TYPE_NULL for prims in built.prims for word in prims)

    bases = frame_bases(spec, case, frame_number)
    built.setup = [
        (ADDRESS_STATUS, 0x7E),
        (ADDRESS_CULL, spec.cull_back | (spec.front_ccw << 1)),
        (ADDRESS_TILE, spec.tile_shift),
        (ADDRESS_POS_BASE, bases[0]),
        (ADDRESS_PRIM_BASE, bases[1]),
        (ADDRESS_BIN_BASE, bases[2]),
        (ADDRESS_BATCH_BASE, bases[3]),
        (ADDRESS_TILE_BASE, bases[4]),
        (ADDRESS_BATCH_LIMIT, spec.batch_limit),
        (ADDRESS_PRIM_LIMIT, spec.prim_limit),
        (ADDRESS_BIN_LIMIT, spec.bin_limit),
    ]
    built.batch_count = len(spec.batches)
    built.copies = spec.copies
    built.blocks = [(len(spec.batches[slice_number][0]), len(spec.batches[slice_number][1]))
                    for slice_number in range(4)]
    built.top = None
    if case in SLICE_CASES:
        return built
    built.top = run_frame(built.prims, built.positions, built.setup)

    # streams stay inside their windows
    primitives = sum(Primitive(word).kind != TYPE_NULL for prims in built.prims for word in prims)
    extents = [512 * len(spec.batches), 3 * primitives, 2 * built.top.bin_count, 4 * len(spec.batches), 8192]
    if max(extents) > WINDOWS.get(case, WINDOW) - 0x1000:
        raise ValueError("stream window too small")
    return built


# output

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def image_checksum(memory):
    total = 0
    for address, byte in memory.items():
        term = (((address << 8) | byte) * 0x9E3779B97F4A7C15) & MASK64
        term ^= term >> 29
        total = (total + term) & MASK64
    return total


def write_repeated_frame(built, folder):
    folder.mkdir(parents=True)
    streams = [built.vertex_writes[slice_number] for slice_number in range(4)]
    streams += [built.index_words[slice_number] for slice_number in range(4)]
    heads = [vertices for vertices, words in built.blocks] + [words for vertices, words in built.blocks]
    kept = []
    for stream, head in zip(streams, heads):
        if stream[:head * built.copies] != stream[:head] * built.copies:
            raise ValueError("stream does not start with a repeated block")
        kept.append(stream[:head] + stream[head * built.copies:])
    for slice_number in range(4):
        write_lines(folder / ("vtx%d.hex" % slice_number),
                    [(last << 256) | data for data, last in kept[slice_number]], 65)
        write_lines(folder / ("idx%d.hex" % slice_number), kept[4 + slice_number], 8)
    write_lines(folder / "repeat.hex", [(head << 32) | built.copies for head in heads], 16)

    # the batch table stands in memory.hex, and the whole image as a byte count and a checksum
    top = built.top
    batch_base = built.setup[6][1]
    memory = sorted((address, byte) for address, byte in top.memory.items()
                    if batch_base <= address < batch_base + 4 * built.batch_count)
    write_lines(folder / "memory.hex", [(address << 8) | byte for address, byte in memory], 10)
    write_lines(folder / "image.hex", [len(top.memory), image_checksum(top.memory)], 16)
    write_lines(folder / "setup.hex", [(address << 32) | data for address, data in built.setup], 10)
    write_lines(folder / "dontcare.hex", [(first << 32) | last for first, last in top.dontcare], 16)
    write_lines(folder / "counts.hex", top.counts(), 8)
    sizes = [len(stream) for stream in kept]
    sizes += [len(prims) for prims in built.prims]
    sizes += [len(memory), len(built.setup), len(top.dontcare), top.prim_count]
    write_lines(folder / "sizes.hex", sizes, 8)


def write_frame(built, folder):
    if built.copies > 1:
        write_repeated_frame(built, folder)
        return
    folder.mkdir(parents=True)
    for slice_number in range(4):
        write_lines(folder / ("vtx%d.hex" % slice_number),
                    [(last << 256) | data for data, last in built.vertex_writes[slice_number]], 65)
        write_lines(folder / ("idx%d.hex" % slice_number), built.index_words[slice_number], 8)
        write_lines(folder / ("prim%d.hex" % slice_number), built.prims[slice_number], 40)
        write_lines(folder / ("pos%d.hex" % slice_number),
                    [(last << 64) | data for data, last in built.positions[slice_number]], 17)
    write_lines(folder / "setup.hex", [(address << 32) | data for address, data in built.setup], 10)
    sizes = [len(writes) for writes in built.vertex_writes]
    sizes += [len(words) for words in built.index_words]
    sizes += [len(prims) for prims in built.prims]
    top = built.top
    if top is None:
        for slice_number in range(4):
            write_lines(folder / ("source%d.hex" % slice_number), built.sources[slice_number], 8)
        sizes += [0, len(built.setup), 0, built.prim_count]
    else:
        memory = sorted(top.memory.items())
        write_lines(folder / "memory.hex", [(address << 8) | byte for address, byte in memory], 10)
        write_lines(folder / "dontcare.hex", [(first << 32) | last for first, last in top.dontcare], 16)
        write_lines(folder / "counts.hex", top.counts(), 8)
        sizes += [len(memory), len(built.setup), len(top.dontcare), top.prim_count]
    write_lines(folder / "sizes.hex", sizes, 8)


def check_expectations(case, frames):
    for built in frames:
        kinds = [Primitive(word) for prims in built.prims for word in prims]
        if case in ("workload", "strip", "multitile", "fresh", "errors"):
            if any(primitive.kind == TYPE_NULL or primitive.clip for primitive in kinds):
                raise ValueError("%s: culled or clip-flagged primitive" % case)
        if case == "fresh":
            for primitive in kinds:
                if len(candidate_tiles(primitive, built.setup[2][1])) != 2:
                    raise ValueError("fresh: primitive not on two tiles")
            if built.top.bin_count != 1024 or built.top.long_entries:
                raise ValueError("fresh: tiles not fresh")


def figures(frames):
    if frames[0].top is None:
        return [len(frames), sum(built.batch_count for built in frames), sum(built.prim_count for built in frames),
                "", "", ""]
    prims = sum(built.top.prim_count for built in frames)
    batches = sum(built.top.batch_count for built in frames)
    entries = sum(built.top.entries for built in frames)
    long_entries = sum(built.top.long_entries for built in frames)
    units = sum(built.top.bin_count for built in frames)
    vertices = sum(built.top.position_records for built in frames)
    bits = (64 * vertices + 24 * prims + 16 * units) / prims
    return [len(frames), batches, prims, "%.2f" % (entries / prims), long_entries, "%.1f" % bits]


def folder_size(folder):
    files = [path for path in folder.rglob("*.hex")]
    lines = sum(path.read_text().count("\n") for path in files)
    size = sum(path.stat().st_size for path in files)
    return lines, size


README_HEAD = """Test cases
==========

The files below this folder, apart from ``spares/``, are generated by ``model/gen_cases.py`` from the
reference model in ``model/`` and must not be edited by hand. To regenerate them, run ``python3 model/gen_cases.py`` from
the top of the repository. The generator uses fixed seeds, so a run reproduces the same files.

Each case has one folder per frame (``f0``, ``f1`` and so on) in the case file formats of the interface
specification. Every frame writes the status register to clear its flags and then programs the cull
and tile registers, the five bases and the three limits, so frames are independent. The streams of
different frames use different addresses.

Cases
-----

=========== ===================================================================================
case        content
=========== ===================================================================================
workload    indexed mesh of small front-facing triangles, 32-pixel tiles, none culled
strip       triangle strips of 64 vertices and 62 triangles, clockwise front
multitile   mesh on 16-pixel tiles with about two tile updates per primitive
fresh       primitives on two fresh tiles, along rows, along columns and in random order
culled      indexed mesh with a quarter of the triangles back-facing
mixed       points, lines, strips, fans, restarts, clipping, outcode culls, short batches and
            long-form bin entries over three frames with different tile sizes
limits      BATCH_LIMIT, PRIM_LIMIT and BIN_LIMIT reached, one frame each
errors      short frame for AXI error responses
clipping    vertices just inside, on and just outside every clip plane with both signs of *w*, -0
            and +0, each probed in every vertex position of points, lines and triangles, screen
            positions at and beyond the edge of the grid for every tile size, clip-flagged
            triangles of zero area and either winding, strips and fans over scattered slots with
            restarts and list words between their words, batches that end in a null primitive,
            four frames, slice files only
planes      the probes of ``clipping`` on a few tiles, without those that would survive
            clip-flagged, and small primitives at and beyond the grid edge, four frames with the
            four tile sizes
backlog     ten frames of eight batches of small mesh triangles; in frame f the first batch of
            slice s (1 to 3) holds f + s triangles and ends in a strip word that completes no
            primitive, and the second holds 16 triangles on nine vertices, for the bench to hold
            slice 0 back while the other slices fill their primitive queues
numbering   256 batches of 4,096 visible list points numbering primitives 0 to 0xFFFFF, then a
            batch whose one point is outcode culled and a batch of one visible point beyond
            PRIM_LIMIT, in the repeated form below
=========== ===================================================================================

Figures
-------

The generator prints these figures from the model. A case with slice files only has no figures of
the top. Bits per primitive are the position, primitive record and bin entry bits written, divided by
the primitives numbered, to compare with the 128 bits of one AXI beat.

"""

README_TAIL = """
Limit frames
------------

In the third frame of ``limits`` the bin limit stops the frame. The binner may see the failing
entry after the merge has taken more primitives, so PRIM_COUNT and BATCH_COUNT in ``counts.hex``
(and the primitive count in ``sizes.hex``) are the least values the block can report. The primitive
records, batch table words and position records that the merge may have written after that point
are listed in ``dontcare.hex``. In every limit frame the vertices and index words past the limit may
not all be accepted, so the testbench issues the flush once the frame's FULL flag is set.

The ``errors`` case holds the memory of an error-free run. Its testbench injects the error
responses and expects STATUS.AXI_ERROR in addition to the status in ``counts.hex``.

Slice cases
-----------

Every clip-flagged primitive lists all 1,024 tiles, so the many of ``clipping`` would make a large
memory image. That case therefore has the slice files, ``setup.hex`` and ``sizes.hex`` alone, with no
memory, count or don't-care files, and only the slice testbench runs it. Its ``sizes.hex`` gives 0
memory and don't-care lines, and as the primitive count the primitives that are not null. For each
slice it also has ``sourceS.hex``, which gives for every prim word the number of the index word that
yields it, so that the testbench can measure the latency of every primitive.

Repeated frames
---------------

The ``numbering`` frame has over a million index words and about 5 MB of records, so its files hold a
repeated form. Each ``vtxS.hex`` and ``idxS.hex`` holds the slice's first batch once and then the rest
of its stream, and ``repeat.hex`` gives for each stream (vertices of slices 0 to 3, then index words)
the lines of that batch in bits 63:32 and the number of times it is sent in bits 31:0. The model runs
on the expanded streams. ``memory.hex`` holds the batch table alone, and ``image.hex`` gives the
number of bytes of the whole image and their checksum, the sum modulo 2^64 of *t* xor (*t* >> 29)
over every byte, with *t* = ((address << 8) | byte) x 0x9E3779B97F4A7C15 modulo 2^64. The case has
no ``primS.hex`` or ``posS.hex``, so the slice testbench does not run it.

Spare check
-----------

``spares/`` holds a small hand-written layout (``spares.def``, with its chain order and settings) on the
kit's cells, with two groups of spares. ``spares/run_cases.py`` runs ``flow/check_spares.py`` on it and on
variants that it writes into a work folder, one for each fault that the check must find (an input not
tied, a loaded output, a flop off the clock tree or the chains, a group short of a cell, logic out of
reach, a revision tie cell without its partner of the other value beside it or without a load, unreadable
files), and fails unless the clean layout passes and every variant fails with its own
fault line. ``make spare-cases`` runs it.
"""


def write_readme(rows):
    header = ["case", "frames", "batches", "primitives", "updates per primitive", "long forms",
              "bits per primitive", "lines", "bytes"]
    table = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    (CASES / "README.rst").write_text(README_HEAD + "\n".join(lines) + "\n" + README_TAIL)


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    rows = []
    for case, build, seed in CASES_LIST:
        generator = random.Random(seed)
        specs = build(generator)
        frames = [build_frame(spec, case, number) for number, spec in enumerate(specs)]
        check_expectations(case, frames)
        folder = CASES / case
        if folder.exists():
            shutil.rmtree(folder)
        for number, built in enumerate(frames):
            write_frame(built, folder / ("f%d" % number))
        lines, size = folder_size(folder)
        row = [case] + figures(frames) + [lines, size]
        rows.append(row)
        print(" ".join(str(value) for value in row))
    write_readme(rows)


if __name__ == "__main__":
    main()
