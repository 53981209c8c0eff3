from slice_model import TYPE_NULL, TYPE_TRIANGLE, Primitive

ADDRESS_STATUS = 0x08
ADDRESS_CULL = 0x0C
ADDRESS_TILE = 0x10
ADDRESS_POS_BASE = 0x14
ADDRESS_PRIM_BASE = 0x18
ADDRESS_BIN_BASE = 0x1C
ADDRESS_BATCH_BASE = 0x20
ADDRESS_TILE_BASE = 0x24
ADDRESS_BATCH_LIMIT = 0x28
ADDRESS_PRIM_LIMIT = 0x2C
ADDRESS_BIN_LIMIT = 0x30
ADDRESS_FRAME_CYCLES = 0x40

REGISTER_MASKS = {
    ADDRESS_CULL: 0x3,
    ADDRESS_TILE: 0x3,
    ADDRESS_POS_BASE: 0xFFFFFE00,
    ADDRESS_PRIM_BASE: 0xFFFFFFF0,
    ADDRESS_BIN_BASE: 0xFFFFFFF0,
    ADDRESS_BATCH_BASE: 0xFFFFFFF0,
    ADDRESS_TILE_BASE: 0xFFFFFFF0,
    ADDRESS_BATCH_LIMIT: 0x1FFF,
    ADDRESS_PRIM_LIMIT: 0x1FFFFF,
    ADDRESS_BIN_LIMIT: 0x7FFFFFF,
}

RESET_VALUES = {
    ADDRESS_BATCH_LIMIT: 0x1000,
    ADDRESS_PRIM_LIMIT: 0x100000,
    ADDRESS_BIN_LIMIT: 0x4000000,
}

STATUS_FLUSH_DONE = 1 << 1
STATUS_BATCH_FULL = 1 << 2
STATUS_PRIM_FULL = 1 << 3
STATUS_BIN_FULL = 1 << 4

TILE_COUNT = 1024
COUNT_MAX = 65535
FRAME_CYCLES_MAX = 0xFFFFFFFF

# BUSY runs from two cycles after the frame's first vertex handshake to three cycles after its last B
# handshake
BUSY_FROM_VERTEX = 2
BUSY_AFTER_RESPONSE = 3


class Registers:
    def __init__(self, setup=()):
        self.values = {address: RESET_VALUES.get(address, 0) for address in REGISTER_MASKS}
        for address, data in setup:
            if address in REGISTER_MASKS:
                self.values[address] = data & REGISTER_MASKS[address]

    def __getitem__(self, address):
        return self.values[address]


# frame cycles

def frame_cycles(first_vertex, last_response):
    if first_vertex is None:
        return 0
    first_busy = first_vertex + BUSY_FROM_VERTEX
    last_busy = last_response + BUSY_AFTER_RESPONSE
    return min(last_busy - first_busy + 1, FRAME_CYCLES_MAX)


def frame_cycles_read(access, first_vertex, last_response=None, held=0):
    # a read returns the BUSY cycles up to the end of its access cycle; held is the count before the frame,
    # and last_response stays None while the frame runs
    if first_vertex is None or access < first_vertex + BUSY_FROM_VERTEX - 1:
        return held
    first_busy = first_vertex + BUSY_FROM_VERTEX
    last = access if last_response is None else min(access, last_response + BUSY_AFTER_RESPONSE)
    return min(last - first_busy + 1, FRAME_CYCLES_MAX)


# bin entries

def encode_entry(delta, link):
    if (delta == 0 and link == 0) or (1 <= delta <= 127 and 1 <= link <= 255):
        return 1, (delta << 1) | (link << 8)
    return 3, 1 | (delta << 1) | ((link & 0x3FFFFFF) << 21)


def tile_excluded(primitive, tile_x, tile_y, tile_shift):
    size = 128 << tile_shift
    xs = primitive.screens[0::2]
    ys = primitive.screens[1::2]
    sign = -1 if primitive.negative else 1
    corners = [(tile_x * size + dx, tile_y * size + dy) for dx in (0, size) for dy in (0, size)]
    for edge in range(3):
        following = (edge + 1) % 3
        step_x = xs[following] - xs[edge]
        step_y = ys[following] - ys[edge]
        values = [sign * (step_x * (y - ys[edge]) - step_y * (x - xs[edge])) for x, y in corners]
        if max(values) < 0:
            return True
    return False


def candidate_tiles(primitive, tile_shift):
    x0, y0, x1, y1 = primitive.tiles
    test_edges = primitive.kind == TYPE_TRIANGLE and not primitive.clip
    tiles = []
    for tile_y in range(y0, y1 + 1):
        for tile_x in range(x0, x1 + 1):
            if test_edges and tile_excluded(primitive, tile_x, tile_y, tile_shift):
                continue
            tiles.append(tile_y * 32 + tile_x)
    return tiles


def primitive_record(primitive):
    slots = primitive.slots
    return slots[0] | (slots[1] << 6) | (slots[2] << 12) | (primitive.kind << 18) | (primitive.clip << 20)


def tile_state_word(state):
    last_prim, last_entry, count = state
    return last_prim | (last_entry << 20) | (count << 46)


# frame

class Frame:
    def __init__(self):
        self.memory = {}
        self.dontcare = []
        self.prim_count = 0
        self.batch_count = 0
        self.bin_count = 0
        self.status = STATUS_FLUSH_DONE
        self.entries = 0
        self.long_entries = 0
        self.position_records = 0
        self.entry_log = []

    def write(self, address, value, size):
        for offset in range(size):
            byte_address = address + offset
            if byte_address in self.memory:
                raise ValueError("byte 0x%08x written twice" % byte_address)
            if byte_address >> 32:
                raise ValueError("address beyond 32 bits")
            self.memory[byte_address] = (value >> (8 * offset)) & 0xFF

    def skip(self, address, size):
        self.dontcare.append((address, address + size - 1))

    def merge_dontcare(self):
        merged = []
        for first, last in sorted(self.dontcare):
            if merged and merged[-1][1] + 1 >= first:
                merged[-1] = (merged[-1][0], max(merged[-1][1], last))
            else:
                merged.append((first, last))
        for first, last in merged:
            if any(address in self.memory for address in range(first, last + 1)):
                raise ValueError("don't care range overlaps a written byte")
        self.dontcare = merged

    def counts(self):
        return [self.prim_count, self.batch_count, self.bin_count, self.status]


def split_prim_batches(words):
    batches = []
    current = []
    for word in words:
        primitive = Primitive(word)
        current.append(primitive)
        if primitive.end:
            batches.append(current)
            current = []
    if current:
        raise ValueError("prim stream ends inside a batch")
    return batches


def split_pos_batches(words):
    batches = []
    current = []
    for data, last in words:
        current.append(data)
        if last:
            batches.append(current)
            current = []
    if current:
        raise ValueError("pos stream ends inside a batch")
    return batches


def run_frame(prim_streams, pos_streams, setup):
    registers = Registers(setup)
    tile_shift = registers[ADDRESS_TILE]
    pos_base = registers[ADDRESS_POS_BASE]
    prim_base = registers[ADDRESS_PRIM_BASE]
    bin_base = registers[ADDRESS_BIN_BASE]
    batch_base = registers[ADDRESS_BATCH_BASE]
    tile_base = registers[ADDRESS_TILE_BASE]
    batch_limit = registers[ADDRESS_BATCH_LIMIT]
    prim_limit = registers[ADDRESS_PRIM_LIMIT]
    bin_limit = registers[ADDRESS_BIN_LIMIT]

    prim_batches = [split_prim_batches(stream) for stream in prim_streams]
    pos_batches = [split_pos_batches(stream) for stream in pos_streams]
    batch_total = sum(len(batches) for batches in prim_batches)
    for slice_number in range(4):
        expected = len(range(slice_number, batch_total, 4))
        if len(prim_batches[slice_number]) != expected or len(pos_batches[slice_number]) != expected:
            raise ValueError("slice %d does not hold batches n mod 4 == %d" % (slice_number, slice_number))

    frame = Frame()
    tiles = {}
    unit = 0
    number = 0
    started = 0
    bin_failed = False
    stopped = False

    # merge and binning
    for batch in range(batch_total):
        if batch >= batch_limit:
            if bin_failed:
                raise ValueError("BATCH_LIMIT reached after BIN_FULL is timing dependent")
            frame.status |= STATUS_BATCH_FULL
            break
        batch_started = False
        for primitive in prim_batches[batch % 4][batch // 4]:
            if primitive.kind != TYPE_NULL and number >= prim_limit:
                if bin_failed:
                    raise ValueError("PRIM_LIMIT reached after BIN_FULL is timing dependent")
                frame.status |= STATUS_PRIM_FULL
                stopped = True
                break
            if not batch_started:
                batch_started = True
                started = batch + 1
                if bin_failed:
                    frame.skip(batch_base + 4 * batch, 4)
                else:
                    frame.write(batch_base + 4 * batch, number, 4)
                    frame.batch_count += 1
            if primitive.kind == TYPE_NULL:
                continue

            if bin_failed:
                frame.skip(prim_base + 3 * number, 3)
                number += 1
                continue
            frame.write(prim_base + 3 * number, primitive_record(primitive), 3)
            frame.prim_count += 1

            for tile in candidate_tiles(primitive, tile_shift):
                state = tiles.get(tile, (0, 0, 0))
                last_prim, last_entry, count = state
                if count == 0:
                    size, entry = encode_entry(0, 0)
                else:
                    size, entry = encode_entry(number - last_prim, unit - last_entry)
                if unit + size > bin_limit:
                    frame.status |= STATUS_BIN_FULL
                    bin_failed = True
                    bin_started = started
                    break
                frame.write(bin_base + 2 * unit, entry, 2 * size)
                frame.entries += 1
                frame.long_entries += size == 3
                frame.entry_log.append((number, tile, unit, size))
                tiles[tile] = (number, unit, min(count + 1, COUNT_MAX))
                unit += size
            number += 1
        if stopped:
            break
    frame.bin_count = unit

    # positions
    if bin_failed:
        started = bin_started
    reached = started if frame.status & (STATUS_PRIM_FULL | STATUS_BIN_FULL) else batch_total
    for batch in range(min(batch_total, batch_limit)):
        records = pos_batches[batch % 4][batch // 4]
        for slot, data in enumerate(records):
            address = pos_base + 512 * batch + 8 * slot
            if batch < reached:
                frame.write(address, data, 8)
                frame.position_records += 1
            else:
                frame.skip(address, 8)

    # tile table
    for tile in range(TILE_COUNT):
        state = tiles.get(tile, (0, 0, 0))
        frame.write(tile_base + 8 * tile, tile_state_word(state), 8)

    frame.merge_dontcare()
    return frame
