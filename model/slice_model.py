import struct

TOPOLOGY_LIST = 0
TOPOLOGY_STRIP = 1
TOPOLOGY_FAN = 2

TYPE_POINT = 0
TYPE_LINE = 1
TYPE_TRIANGLE = 2
TYPE_NULL = 3

GRID_LAST = 31


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def key(bits):
    magnitude = bits & 0x7FFFFFFF
    if bits >> 31:
        return -magnitude
    return magnitude


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# vertex write

def make_vertex(x, y, z, w, screen_x, screen_y, depth, flags):
    word = x | (y << 32) | (z << 64) | (w << 96)
    word |= screen_x << 128
    word |= screen_y << 144
    word |= depth << 160
    word |= flags << 184
    return word


class Vertex:
    def __init__(self, word):
        self.x = field(word, 0, 32)
        self.y = field(word, 32, 32)
        self.z = field(word, 64, 32)
        self.w = field(word, 96, 32)
        self.screen_x = field(word, 128, 16)
        self.screen_y = field(word, 144, 16)
        self.position = field(word, 128, 64)

    def outcode(self):
        x = key(self.x)
        y = key(self.y)
        z = key(self.z)
        w = key(self.w)
        code = 0
        if x < -w:
            code |= 1
        if x > w:
            code |= 2
        if y < -w:
            code |= 4
        if y > w:
            code |= 8
        if z < 0:
            code |= 16
        if z > w:
            code |= 32
        return code

    def clip(self):
        return key(self.w) <= 0


# index word

def make_index(a, b=0, c=0, topology=TOPOLOGY_LIST, kind=TYPE_TRIANGLE, restart=0, end=0):
    word = a | (b << 6) | (c << 12)
    word |= topology << 18
    word |= kind << 20
    word |= restart << 22
    word |= end << 23
    return word


def index_end(word):
    return field(word, 23, 1)


# prim word

def make_prim(kind, end=0, clip=0, negative=0, slots=(0, 0, 0), tiles=(0, 0, 0, 0), screens=(0, 0, 0, 0, 0, 0)):
    word = kind | (end << 2) | (clip << 3) | (negative << 4)
    for number, slot in enumerate(slots):
        word |= slot << (8 + 6 * number)
    for number, tile in enumerate(tiles):
        word |= tile << (26 + 5 * number)
    for number, value in enumerate(screens):
        word |= value << (48 + 16 * number)
    return word


class Primitive:
    def __init__(self, word):
        self.word = word
        self.kind = field(word, 0, 2)
        self.end = field(word, 2, 1)
        self.clip = field(word, 3, 1)
        self.negative = field(word, 4, 1)
        self.slots = [field(word, 8 + 6 * number, 6) for number in range(3)]
        self.tiles = [field(word, 26 + 5 * number, 5) for number in range(4)]
        self.screens = [field(word, 48 + 16 * number, 16) for number in range(6)]


NULL_PRIMITIVE = make_prim(TYPE_NULL, end=1)


# primitive formation

def assemble(word, history):
    a = field(word, 0, 6)
    b = field(word, 6, 6)
    c = field(word, 12, 6)
    topology = field(word, 18, 2)
    kind = field(word, 20, 2)
    restart = field(word, 22, 1)
    if kind == 3:
        kind = TYPE_TRIANGLE
    if topology == 3:
        topology = TOPOLOGY_LIST

    if topology == TOPOLOGY_LIST:
        return kind, [a, b, c][:kind + 1]

    if restart:
        history.clear()
    history.append(a)
    count = len(history)
    if kind == TYPE_POINT:
        return kind, [a]
    if kind == TYPE_LINE:
        if count < 2:
            return None
        return kind, [history[-2], history[-1]]
    if count < 3:
        return None
    if topology == TOPOLOGY_FAN:
        return kind, [history[0], history[-2], history[-1]]
    if (count - 3) % 2 == 0:
        return kind, [history[-3], history[-2], history[-1]]
    return kind, [history[-2], history[-3], history[-1]]


def tile_of(value, tile_shift):
    return min(GRID_LAST, value >> (7 + tile_shift))


def cull_and_bin(kind, vertices, cull_back, front_ccw, tile_shift):
    common = vertices[0].outcode()
    for vertex in vertices[1:]:
        common &= vertex.outcode()
    if common:
        return None

    clip = any(vertex.clip() for vertex in vertices)
    negative = 0
    if clip:
        tiles = (0, 0, GRID_LAST, GRID_LAST)
    else:
        if kind == TYPE_TRIANGLE:
            x0, y0 = vertices[0].screen_x, vertices[0].screen_y
            x1, y1 = vertices[1].screen_x, vertices[1].screen_y
            x2, y2 = vertices[2].screen_x, vertices[2].screen_y
            area2 = (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0)
            if area2 == 0:
                return None
            front = area2 > 0 if front_ccw else area2 < 0
            if cull_back and not front:
                return None
            negative = int(area2 < 0)
        tile_xs = [tile_of(vertex.screen_x, tile_shift) for vertex in vertices]
        tile_ys = [tile_of(vertex.screen_y, tile_shift) for vertex in vertices]
        tiles = (min(tile_xs), min(tile_ys), max(tile_xs), max(tile_ys))
    return int(clip), negative, tiles


# slice

def split_batches(items, is_last):
    batches = []
    current = []
    for item in items:
        current.append(item)
        if is_last(item):
            batches.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a batch")
    return batches


def run_slice(vertex_writes, index_words, cull_back, front_ccw, tile_shift, sources=None):
    # sources, when given, receives for each prim word the number of the index word that yields it
    vertex_batches = split_batches(vertex_writes, lambda write: write[1])
    index_batches = split_batches(index_words, index_end)
    if len(vertex_batches) != len(index_batches):
        raise ValueError("vertex and index batch counts differ")

    pos_words = [(field(data, 128, 64), last) for data, last in vertex_writes]

    prim_words = []
    number = 0
    for writes, words in zip(vertex_batches, index_batches):
        if len(writes) > 64:
            raise ValueError("batch holds more than 64 vertices")
        slots = [Vertex(data) for data, last in writes]
        history = []
        for word in words:
            end = index_end(word)
            primitive = assemble(word, history)
            result = None
            if primitive is not None:
                kind, order = primitive
                for slot in order:
                    if slot >= len(slots):
                        raise ValueError("slot %d beyond the batch's %d vertices" % (slot, len(slots)))
                vertices = [slots[slot] for slot in order]
                outcome = cull_and_bin(kind, vertices, cull_back, front_ccw, tile_shift)
                if outcome is not None:
                    clip, negative, tiles = outcome
                    screens = []
                    for vertex in vertices:
                        screens += [vertex.screen_x, vertex.screen_y]
                    padded_slots = order + [0] * (3 - len(order))
                    screens += [0] * (6 - len(screens))
                    result = make_prim(kind, end, clip, negative, padded_slots, tiles, screens)
            if result is not None:
                prim_words.append(result)
            elif end:
                prim_words.append(NULL_PRIMITIVE)
            if sources is not None and len(sources) < len(prim_words):
                sources.append(number)
            number += 1
    return prim_words, pos_words
