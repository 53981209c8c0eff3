import struct
import sys

from slice_model import run_slice
from top_model import FRAME_CYCLES_MAX, encode_entry, frame_cycles, frame_cycles_read, run_frame

results = {"passed": 0, "failed": 0}


def expect(name, actual, expected):
    if actual == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s: got %s, expected %s" % (name, show(actual), show(expected)))


def show(value):
    if isinstance(value, int):
        return hex(value)
    if isinstance(value, list):
        return "[" + ", ".join(show(item) for item in value) + "]"
    return repr(value)


# packers typed from the format tables

def bits(value):
    if isinstance(value, float):
        return struct.unpack("<I", struct.pack("<f", value))[0]
    return value


def vertex_word(x, y, z, w, screen_x, screen_y, depth=0, flags=0):
    word = bits(x) | (bits(y) << 32) | (bits(z) << 64) | (bits(w) << 96)
    return word | (screen_x << 128) | (screen_y << 144) | (depth << 160) | (flags << 184)


def index_word(a, b=0, c=0, topology=0, kind=2, restart=0, end=0):
    return a | (b << 6) | (c << 12) | (topology << 18) | (kind << 20) | (restart << 22) | (end << 23)


def prim_word(kind, end, clip, negative, slots, tiles, screens):
    word = kind | (end << 2) | (clip << 3) | (negative << 4)
    word |= (slots[0] << 8) | (slots[1] << 14) | (slots[2] << 20)
    word |= (tiles[0] << 26) | (tiles[1] << 31) | (tiles[2] << 36) | (tiles[3] << 41)
    for number, value in enumerate(screens):
        word |= value << (48 + 16 * number)
    return word


NULL = 0x7
NEGATIVE_TINY = 0x80000001
NEGATIVE_ZERO = 0x80000000


def on_screen(screen_x, screen_y):
    return vertex_word(0.0, 0.0, 0.5, 1.0, screen_x, screen_y)


def one_batch(vertices, words, cull_back=1, front_ccw=1, tile_shift=0):
    writes = [(word, number == len(vertices) - 1) for number, word in enumerate(vertices)]
    prims, positions = run_slice(writes, words, cull_back, front_ccw, tile_shift)
    return prims


def bytes_at(memory, address, size):
    return [memory.get(address + offset) for offset in range(size)]


# facing: v0 (10, 10), v1 (20, 10), v2 (10, 20) pixels, area2 = 160 * 160 > 0 (counter-clockwise)

def check_facing():
    vertices = [on_screen(160, 160), on_screen(320, 160), on_screen(160, 320)]
    ccw = [index_word(0, 1, 2, end=1)]
    cw = [index_word(0, 2, 1, end=1)]
    kept_ccw = prim_word(2, 1, 0, 0, (0, 1, 2), (1, 1, 2, 2), (160, 160, 320, 160, 160, 320))
    kept_cw = prim_word(2, 1, 0, 1, (0, 2, 1), (1, 1, 2, 2), (160, 160, 160, 320, 320, 160))

    expect("literal ccw word", kept_ccw, 0x014000a000a0014000a000a0042084204006)
    expect("ccw, front ccw", one_batch(vertices, ccw, 1, 1), [kept_ccw])
    expect("ccw, front cw", one_batch(vertices, ccw, 1, 0), [NULL])
    expect("ccw, front cw, no cull", one_batch(vertices, ccw, 0, 0), [kept_ccw])
    expect("cw, front ccw", one_batch(vertices, cw, 1, 1), [NULL])
    expect("cw, front cw", one_batch(vertices, cw, 1, 0), [kept_cw])
    expect("cw, front ccw, no cull", one_batch(vertices, cw, 0, 1), [kept_cw])


def check_zero_area():
    vertices = [on_screen(160, 160), on_screen(320, 320), on_screen(480, 480)]
    expect("zero area, cull", one_batch(vertices, [index_word(0, 1, 2, end=1)], 1, 1), [NULL])
    expect("zero area, no cull", one_batch(vertices, [index_word(0, 1, 2, end=1)], 0, 1), [NULL])
    repeated = [index_word(0, 0, 1, end=1)]
    expect("repeated slot", one_batch(vertices, repeated, 0, 0), [NULL])


# outcodes: all three vertices outside one plane are culled, two of three are kept

def check_outcodes():
    screens = [(160, 160), (320, 160), (160, 320)]
    kept = prim_word(2, 1, 0, 0, (0, 1, 2), (1, 1, 2, 2), (160, 160, 320, 160, 160, 320))
    planes = {
        "left": (-2.0, 0.0, 0.5, 1.0),
        "right": (2.0, 0.0, 0.5, 1.0),
        "bottom": (0.0, -2.0, 0.5, 1.0),
        "top": (0.0, 2.0, 0.5, 1.0),
        "near": (0.0, 0.0, -0.5, 1.0),
        "far": (0.0, 0.0, 2.0, 1.0),
    }
    for name, clip in planes.items():
        outside = [vertex_word(*clip, x, y) for x, y in screens]
        expect("outcode %s, three outside" % name, one_batch(outside, [index_word(0, 1, 2, end=1)]), [NULL])
        mixed = outside[:2] + [on_screen(*screens[2])]
        expect("outcode %s, two outside" % name, one_batch(mixed, [index_word(0, 1, 2, end=1)]), [kept])

    on_plane = [vertex_word(1.0, -1.0, 1.0, 1.0, x, y) for x, y in screens]
    expect("outcode on the planes", one_batch(on_plane, [index_word(0, 1, 2, end=1)]), [kept])


# key(-0) == key(+0); negative values compare by magnitude

def check_keys():
    screens = [(160, 160), (320, 160), (160, 320)]
    kept = prim_word(2, 1, 0, 0, (0, 1, 2), (1, 1, 2, 2), (160, 160, 320, 160, 160, 320))
    cases = [
        ("z = -0 is not near", (0.0, 0.0, NEGATIVE_ZERO, 1.0), [kept]),
        ("z = -tiny is near", (0.0, 0.0, NEGATIVE_TINY, 1.0), [NULL]),
        ("x = -1.0, w = 1.0 is not left", (-1.0, 0.0, 0.5, 1.0), [kept]),
        ("x = -1.0000001, w = 1.0 is left", (0xBF800001, 0.0, 0.5, 1.0), [NULL]),
        ("y = -3.0, w = 2.0 is bottom", (0.0, -3.0, 0.5, 2.0), [NULL]),
        ("z = w = 2.0 is not far", (0.0, 0.0, 2.0, 2.0), [kept]),
    ]
    for name, clip, expected in cases:
        vertices = [vertex_word(*clip, x, y) for x, y in screens]
        expect(name, one_batch(vertices, [index_word(0, 1, 2, end=1)]), expected)

    whole = prim_word(2, 1, 1, 0, (0, 1, 2), (0, 0, 31, 31), (160, 160, 320, 160, 160, 320))
    for name, w in (("w = -0 is clip", NEGATIVE_ZERO), ("w = +0 is clip", 0.0)):
        vertices = [on_screen(160, 160), on_screen(320, 160), vertex_word(0.0, 0.0, 0.0, w, 160, 320)]
        expect(name, one_batch(vertices, [index_word(0, 1, 2, end=1)]), [whole])
    vertices = [on_screen(160, 160), on_screen(320, 160), vertex_word(0.0, 0.0, 0.0, 0x00000001, 160, 320)]
    expect("w = +tiny is not clip", one_batch(vertices, [index_word(0, 1, 2, end=1)]), [kept])


# clip case: 512 x 512 screen, 16-pixel tiles, C has w = -1

def clip_case_prims(cull_back, front_ccw):
    vertices = [
        vertex_word(-0.5, -0.5, 0.5, 1.0, 128 * 16, 128 * 16),
        vertex_word(0.5, -0.5, 0.5, 1.0, 384 * 16, 128 * 16),
        vertex_word(0.0, -1.0, -0.5, -1.0, 256 * 16, 512 * 16),
    ]
    return one_batch(vertices, [index_word(0, 1, 2, end=1)], cull_back, front_ccw, 1)


def check_clip_case():
    expected = prim_word(2, 1, 1, 0, (0, 1, 2), (0, 0, 31, 31), (2048, 2048, 6144, 2048, 4096, 8192))
    expect("clip case", clip_case_prims(1, 1), [expected])
    expect("clip case, back-facing under cw front", clip_case_prims(1, 0), [expected])

    prims = clip_case_prims(1, 1)
    setup = [(0x10, 1), (0x14, 0x1000), (0x18, 0x2000), (0x1C, 0x3000), (0x20, 0x4000), (0x24, 0x5000)]
    frame = run_frame([prims, [], [], []], [[(0x11, 0), (0x22, 0), (0x33, 1)], [], [], []], setup)
    expect("clip case units", frame.bin_count, 1024)
    expect("clip case entries all fresh", [frame.memory.get(0x3000 + k) for k in range(2048)], [0] * 2048)
    expect("clip case tile 5 state", bytes_at(frame.memory, 0x5000 + 8 * 5, 8), [0, 0, 0x50, 0, 0, 0x40, 0, 0])
    expect("clip case tile 1023 state", bytes_at(frame.memory, 0x5000 + 8 * 1023, 8),
           [0, 0, 0xF0, 0x3F, 0, 0x40, 0, 0])
    expect("clip case record", bytes_at(frame.memory, 0x2000, 3), [0x40, 0x20, 0x18])
    expect("clip case positions", bytes_at(frame.memory, 0x1000, 24), [0x11] + [0] * 7 + [0x22] + [0] * 7 + [0x33] + [0] * 7)
    expect("clip case counts", frame.counts(), [1, 1, 1024, 0x2])


# strips, fans and restarts

def check_strips():
    units = [(0, 16), (0, 0), (16, 16), (16, 0), (100, 100), (120, 100), (100, 120)]
    vertices = [on_screen(x, y) for x, y in units]

    def screens(*slots):
        values = []
        for slot in slots:
            values += list(units[slot])
        return values + [0] * (6 - len(values))

    words = [index_word(slot, topology=1, restart=int(slot == 4), end=int(slot == 6)) for slot in range(7)]
    expected = [
        prim_word(2, 0, 0, 0, (0, 1, 2), (0, 0, 0, 0), screens(0, 1, 2)),
        prim_word(2, 0, 0, 0, (2, 1, 3), (0, 0, 0, 0), screens(2, 1, 3)),
        prim_word(2, 1, 0, 0, (4, 5, 6), (0, 0, 0, 0), screens(4, 5, 6)),
    ]
    expect("strip with restart", one_batch(vertices, words), expected)

    words = [index_word(slot, topology=1, restart=int(slot == 3), end=int(slot == 4)) for slot in range(5)]
    expect("restart before the last two", one_batch(vertices[:5], words), [expected[0], NULL])

    fan_units = [(64, 64), (96, 64), (96, 96), (64, 96)]
    fan_vertices = [on_screen(x, y) for x, y in fan_units]
    words = [index_word(slot, topology=2, end=int(slot == 3)) for slot in range(4)]
    expected = [
        prim_word(2, 0, 0, 0, (0, 1, 2), (0, 0, 0, 0), (64, 64, 96, 64, 96, 96)),
        prim_word(2, 1, 0, 0, (0, 2, 3), (0, 0, 0, 0), (64, 64, 96, 96, 64, 96)),
    ]
    expect("fan", one_batch(fan_vertices, words), expected)

    lines = [
        prim_word(1, 0, 0, 0, (0, 1, 0), (0, 0, 0, 0), (64, 64, 96, 64, 0, 0)),
        prim_word(1, 1, 0, 0, (1, 2, 0), (0, 0, 0, 0), (96, 64, 96, 96, 0, 0)),
    ]
    for topology, name in ((1, "line strip"), (2, "line fan as strip")):
        words = [index_word(slot, topology=topology, kind=1, end=int(slot == 2)) for slot in range(3)]
        expect(name, one_batch(fan_vertices[:3], words), lines)

    words = [index_word(slot, topology=1, kind=0, end=int(slot == 1)) for slot in range(2)]
    points = [prim_word(0, 0, 0, 0, (0, 0, 0), (0, 0, 0, 0), (64, 64, 0, 0, 0, 0)),
              prim_word(0, 1, 0, 0, (1, 0, 0), (0, 0, 0, 0), (96, 64, 0, 0, 0, 0))]
    expect("point strip", one_batch(fan_vertices[:2], words), points)


# batch end

def check_batch_end():
    vertices = [on_screen(160, 160), on_screen(320, 160), on_screen(160, 320)]
    two = [index_word(0, topology=1), index_word(1, topology=1, end=1)]
    expect("strip of two vertices", one_batch(vertices[:2], two), [NULL])

    single = [index_word(0, kind=0, end=1)]
    expect("one vertex point", one_batch(vertices[:1], single),
           [prim_word(0, 1, 0, 0, (0, 0, 0), (1, 1, 1, 1), (160, 160, 0, 0, 0, 0))])

    last_culled = [index_word(0, 1, 2), index_word(0, 2, 1, end=1)]
    expect("last primitive culled", one_batch(vertices, last_culled),
           [prim_word(2, 0, 0, 0, (0, 1, 2), (1, 1, 2, 2), (160, 160, 320, 160, 160, 320)), NULL])

    writes = [(vertices[0], False), (vertices[1], False), (vertices[2], True), (vertices[2], True)]
    words = [index_word(0, 1, 2, end=1), index_word(0, topology=1, end=1)]
    prims, positions = run_slice(writes, words, 1, 1, 0)
    expect("two batches", prims,
           [prim_word(2, 1, 0, 0, (0, 1, 2), (1, 1, 2, 2), (160, 160, 320, 160, 160, 320)), NULL])
    expect("pos words", positions, [(160 | (160 << 16), False), (320 | (160 << 16), False),
                                    (160 | (320 << 16), True), (160 | (320 << 16), True)])


# top: merge order, numbering, batch table, records, short and long entries

def point(slot, tile_x, tile_y, end=0, tile_shift=0):
    size = 128 << tile_shift
    x = tile_x * size + 3
    y = tile_y * size + 5
    return prim_word(0, end, 0, 0, (slot, 0, 0), (tile_x, tile_y, tile_x, tile_y), (x, y, 0, 0, 0, 0))


def single_positions(count):
    return [[(0x100 * (slice_number + 1) + batch, True) for batch in range(count[slice_number])] for slice_number in range(4)]


BASES = [(0x14, 0x10000), (0x18, 0x20000), (0x1C, 0x30000), (0x20, 0x40000), (0x24, 0x50000)]


def check_merge():
    triangle = prim_word(2, 0, 0, 0, (1, 2, 3), (0, 0, 0, 0), (10, 10, 40, 10, 10, 40))
    streams = [
        [point(0, 5, 0, end=1), point(4, 5, 0), point(5, 6, 0, end=1)],
        [NULL],
        [triangle, point(7, 5, 0, end=1)],
        [NULL],
    ]
    frame = run_frame(streams, single_positions([2, 1, 1, 1]), BASES)
    expect("batch table", [bytes_at(frame.memory, 0x40000 + 4 * batch, 4) for batch in range(5)],
           [[0, 0, 0, 0], [1, 0, 0, 0], [1, 0, 0, 0], [3, 0, 0, 0], [3, 0, 0, 0]])
    expect("triangle record", bytes_at(frame.memory, 0x20000 + 3, 3), [0x81, 0x30, 0x08])
    expect("point records", bytes_at(frame.memory, 0x20000 + 6, 6), [0x07, 0x00, 0x00, 0x04, 0x00, 0x00])
    expect("position of batch 4", bytes_at(frame.memory, 0x10000 + 512 * 4, 8), [0x01, 0x01, 0, 0, 0, 0, 0, 0])
    expect("position of batch 3", bytes_at(frame.memory, 0x10000 + 512 * 3, 8), [0x00, 0x04, 0, 0, 0, 0, 0, 0])

    # tile (5, 0): p0 at U0 fresh, p2 at U2 delta 2 link 2, p3 at U3 delta 1 link 1
    expect("short entries", bytes_at(frame.memory, 0x30000, 8), [0, 0, 0, 0, 0x04, 0x02, 0x02, 0x01])
    expect("tile 5 state", bytes_at(frame.memory, 0x50000 + 40, 8), [3, 0, 0x30, 0, 0, 0xC0, 0, 0])
    expect("tile 6 state", bytes_at(frame.memory, 0x50000 + 48, 8), [4, 0, 0x40, 0, 0, 0x40, 0, 0])
    expect("merge counts", frame.counts(), [5, 5, 5, 0x2])


def check_long_entry():
    clip = prim_word(2, 0, 1, 0, (0, 1, 2), (0, 0, 31, 31), (0, 0, 0, 0, 0, 0))
    streams = [[point(0, 5, 0), clip, point(3, 5, 0, end=1)], [], [], []]
    frame = run_frame(streams, single_positions([1, 0, 0, 0]), BASES)

    # U0 fresh, clip entry on tile 5 at U6 (delta 1, link 6), then U1025 delta 1 link 1019
    expect("short after point", bytes_at(frame.memory, 0x30000 + 2 * 6, 2), [0x02, 0x06])
    expect("long entry", bytes_at(frame.memory, 0x30000 + 2 * 1025, 6), [0x03, 0x00, 0x60, 0x7F, 0x00, 0x00])
    expect("long entry units", frame.bin_count, 1028)
    expect("tile 5 after long", bytes_at(frame.memory, 0x50000 + 40, 8), [2, 0, 0x10, 0x40, 0, 0xC0, 0, 0])
    expect("long count", frame.long_entries, 1)

    expect("short at 127, 255", encode_entry(127, 255), (1, 0xFFFE))
    expect("long at delta 128", encode_entry(128, 1), (3, 0x200101))
    expect("long at link 256", encode_entry(1, 256), (3, 0x20000003))
    expect("long at link 0", encode_entry(1, 0), (3, 0x3))


# edge test, tile shift 0 (128 units)

def check_edges():
    def triangle_tiles(points, cull_back=1):
        vertices = [on_screen(x, y) for x, y in points]
        prims = one_batch(vertices, [index_word(0, 1, 2, end=1)], cull_back, 1, 0)
        frame = run_frame([prims, [], [], []], [[(0, False), (0, False), (0, True)], [], [], []], BASES)
        states = {}
        for tile in range(1024):
            word = sum(frame.memory[0x50000 + 8 * tile + k] << (8 * k) for k in range(8))
            if word:
                states[tile] = word
        return frame.bin_count, sorted(states)

    # hypotenuse x + y = 250 misses tile (1, 1), whose nearest corner has x + y = 256
    excluded = [(16, 16), (234, 16), (16, 234)]
    expect("edge excludes tile (1, 1)", triangle_tiles(excluded), (3, [0, 1, 32]))

    # hypotenuse x + y = 256 touches the corner (128, 128), which the closed tile holds
    touching = [(16, 16), (240, 16), (16, 240)]
    expect("edge keeps touching tile", triangle_tiles(touching), (4, [0, 1, 32, 33]))

    clockwise = [excluded[0], excluded[2], excluded[1]]
    expect("negated edges, cw", triangle_tiles(clockwise, cull_back=0), (3, [0, 1, 32]))

    line = prim_word(1, 1, 0, 0, (0, 1, 0), (0, 0, 1, 1), (16, 16, 240, 240, 0, 0))
    frame = run_frame([[line], [], [], []], [[(0, False), (0, True)], [], [], []], BASES)
    expect("line keeps every candidate", frame.bin_count, 4)


# limits

def check_limits():
    positions = [[(0x11, True)], [(0x21, False), (0x22, True)], [(0x31, True)], []]
    streams = [[point(0, 1, 0, end=1)], [point(0, 3, 0), point(1, 4, 0, end=1)], [point(0, 2, 0, end=1)], []]

    frame = run_frame(streams, positions, BASES + [(0x2C, 2)])
    expect("prim limit counts", frame.counts(), [2, 2, 2, 0xA])
    expect("prim limit batch word", bytes_at(frame.memory, 0x40000 + 4, 4), [1, 0, 0, 0])
    expect("prim limit stops record", bytes_at(frame.memory, 0x20000 + 6, 3), [None] * 3)
    expect("prim limit positions", bytes_at(frame.memory, 0x10000 + 512, 1), [0x21])
    expect("prim limit batch 2 positions", frame.dontcare, [(0x10000 + 1024, 0x10000 + 1031)])

    frame = run_frame(streams, positions, BASES + [(0x28, 1)])
    expect("batch limit counts", frame.counts(), [1, 1, 1, 0x6])
    expect("batch limit drops positions", bytes_at(frame.memory, 0x10000 + 512, 1), [None])
    expect("batch limit dontcare", frame.dontcare, [])

    frame = run_frame(streams, positions, BASES + [(0x30, 1)])
    expect("bin limit units", frame.bin_count, 1)
    expect("bin limit status", frame.status, 0x12)
    expect("bin limit leaves tile 3", bytes_at(frame.memory, 0x50000 + 8 * 3, 8), [0] * 8)
    expect("bin limit keeps tile 1", bytes_at(frame.memory, 0x50000 + 8, 8), [0, 0, 0, 0, 0, 0x40, 0, 0])
    expect("bin limit least counts", frame.counts(), [2, 2, 1, 0x12])
    expect("bin limit dontcare", frame.dontcare, [(0x10400, 0x10407), (0x20006, 0x2000B), (0x40008, 0x4000B)])


# frame cycles, vertex handshake in cycle 100 and last B handshake in cycle 5100

def check_frame_cycles():
    expect("frame cycles", frame_cycles(100, 5100), 5002)
    expect("frame without vertices", frame_cycles(None, 5100), 0)
    expect("frame cycles saturate", frame_cycles(0, 1 << 32), FRAME_CYCLES_MAX)
    expect("read before the restart", frame_cycles_read(100, 100, held=7), 7)
    expect("read in the restart cycle", frame_cycles_read(101, 100, held=7), 0)
    expect("read in the first busy cycle", frame_cycles_read(102, 100, held=7), 1)
    expect("read while running", frame_cycles_read(3000, 100), 2899)
    expect("read in the last busy cycle", frame_cycles_read(5103, 100, 5100), 5002)
    expect("read after the flush", frame_cycles_read(9000, 100, 5100), 5002)
    expect("read while running saturates", frame_cycles_read(1 << 33, 0), FRAME_CYCLES_MAX)


def main():
    for check in (check_facing, check_zero_area, check_outcodes, check_keys, check_clip_case, check_strips,
                  check_batch_end, check_merge, check_long_entry, check_edges, check_limits, check_frame_cycles):
        try:
            check()
        except Exception as error:
            results["failed"] += 1
            print("FAIL %s raised %r" % (check.__name__, error))
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
