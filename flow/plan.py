import argparse
import fnmatch
import math
import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# first track and pitch of the pin layers, as the platform's track file sets them
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}


def setting(name):
    return os.environ[name]


def number(name):
    return float(os.environ[name])


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macro["pins"][pin].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif macro is macros.get(words[1]):
                        macro = None
    return macros


def read_netlist(path, top):
    ports = []
    instances = []
    inside = False
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    instance = re.compile(r"\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = re.match(r"module\s+(\w+)", line).group(1) == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports.append((name, direction))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports.append((f"{name}[{bit}]", direction))
                continue
            found = instance.match(line)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
                instances.append((found.group(1), found.group(2).lstrip("\\")))
    return ports, instances


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def on_track(layer, value):
    first, pitch = TRACKS[layer]
    return first + round((value - first) / pitch) * pitch


def bit_order(name):
    found = re.match(r"(.*?)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def matching(ports, patterns):
    names = [name for name, _ in ports if any(re.fullmatch(pattern, name) for pattern in patterns)]
    return sorted(names, key=bit_order)


def spread(names, layer, low, high, edge_coordinate, vertical):
    places = []
    if not names:
        return places
    pitch = TRACKS[layer][1]
    step = (high - low) / len(names)
    last = None
    for index, name in enumerate(names):
        position = on_track(layer, low + (index + 0.5) * step)
        if last is not None and position < last + pitch:
            position = last + pitch
        last = position
        x, y = (position, edge_coordinate) if vertical else (edge_coordinate, position)
        places.append((name, layer, x, y))
    return places


def write_plan(path, plan):
    with open(path, "w") as out:
        for key in ("die_width", "die_height", "row_top", "band_bottom"):
            out.write(f"set {key} {plan[key]:.3f}\n")
        out.write(f"set core_area {{{' '.join(f'{value:.3f}' for value in plan['core'])}}}\n")
        out.write("set macro_places {\n")
        for name, x, y, orientation in plan["macros"]:
            out.write(f"  {{{name}}} {x:.3f} {y:.3f} {orientation}\n")
        out.write("}\n")
        out.write("set pin_places {\n")
        for name, layer, x, y in plan["pins"]:
            out.write(f"  {{{name}}} {layer} {x:.3f} {y:.3f}\n")
        out.write("}\n")
        out.write("set regions {\n")
        for name, patterns, box in plan.get("regions", []):
            out.write(f"  {name} {{{' '.join(patterns)}}} {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")


def write_figures(path, figures):
    with open(path, "w") as out:
        for key, value in figures.items():
            out.write(f"{key} {value:.3f}\n" if isinstance(value, float) else f"{key} {value}\n")


def plan_slice(arguments):
    lef = read_lef(arguments.lef)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    blocks = [(master, name) for master, name in instances if lef[master]["class"].startswith("BLOCK")]
    cell_area = sum(lef[master]["size"][0] * lef[master]["size"][1]
                    for master, _ in instances if lef[master]["class"].startswith("CORE"))

    # copy k of both buffers sits in row k from the north; buffer 0 on the west edge
    slots = {}
    for master, name in blocks:
        found = re.search(r"g_row\[(\d+)\].*g_buffer\[(\d+)\]", name)
        slots[name] = (int(found.group(1)), int(found.group(2)))
    macro_width, macro_height = lef[blocks[0][0]]["size"]
    rows = len({row for row, _ in slots.values()})
    columns_width = 2 * macro_width

    # stacked rows stand MACRO_ROW_GAP apart: the lowest pin of an SRAM lies 48 nm above its edge, and
    # against the SRAM below the router finds no access to it but through the SRAM's own supply strap;
    # each origin lies on the M4 pitch in y, so that the pins, which repeat at that pitch, are on tracks
    row_gap = number("MACRO_ROW_GAP")
    stack_height = rows * macro_height + (rows - 1) * row_gap
    gap_area = (rows - 1) * row_gap * columns_width

    # the channel takes the area up to its planned width and the assembler band along the south
    # edge the rest, never narrower than CHANNEL_MIN. The gaps between stacked rows count as free
    # area, though no row fits in them
    tap_width, tap_height = lef[setting("TAP_CELL")]["size"]
    utilization = number("CORE_UTILIZATION") / 100
    halo = number("MACRO_HALO")
    distance = number("TAP_DISTANCE")
    taps = 0.0
    for _ in range(4):
        free_area = (cell_area + taps) / utilization - gap_area
        channel = max(number("CHANNEL_MIN"), min(number("CHANNEL_WIDTH"), free_area / stack_height))
        band = max(0.0, (free_area - channel * stack_height) / (columns_width + channel))
        channel_taps = 2 + max(0, math.ceil((channel - 2 * halo) / distance) - 1)
        band_taps = 2 + max(0, math.ceil((columns_width + channel) / distance) - 1)
        taps = (stack_height * channel_taps + band * band_taps) / ROW_HEIGHT * tap_width * tap_height

    # the rails on the outer rows stay inside the die
    width = snap_up(columns_width + channel, SITE_WIDTH)
    margin = number("CORE_MARGIN")
    pitch = TRACKS["M4"][1]
    height = snap_up(band + stack_height, ROW_HEIGHT)
    while True:
        origins = [snap_down(margin + height - macro_height, pitch)]
        for _ in range(rows - 1):
            origins.append(snap_down(origins[-1] - row_gap - macro_height, pitch))
        if origins[-1] - margin >= band - 1e-6:
            break
        height += ROW_HEIGHT
    core = (0.0, margin, width, margin + height)

    macros = []
    for name, (row, buffer) in sorted(slots.items(), key=lambda item: item[1]):
        if buffer == 0:
            macros.append((name, 0.0, origins[row], "MY"))
        else:
            macros.append((name, width - macro_width, origins[row], "R0"))

    # north: the shader cluster's streams over the whole edge, the handshakes at the middle
    vertical = setting("PIN_LAYER_VERTICAL")
    die_height = height + 2 * margin
    edge = number("PIN_MARGIN")
    data = matching(ports, [r"vtx_data\[\d+\]"])
    north = (data[:len(data) // 2] + matching(ports, [r"vtx_(valid|ready|last)", r"idx_.*"])
             + data[len(data) // 2:])
    pins = spread(north, vertical, edge, width - edge, die_height, True)

    # south: the chains enter at the west end and leave at the east end, toward the neighbouring
    # slices; positions west of the clock, primitives east of it, the clock at the channel's middle
    middle = width / 2
    gap = number("CLOCK_PIN_GAP")
    west = (matching(ports, [r"scan_in\[\d+\]", "scan_en", "scan_mode", r"cfg_.*", "rst_n"])
            + matching(ports, [r"pos_(valid|ready|last)"]) + matching(ports, [r"pos_data\[\d+\]"]))
    east = (matching(ports, [r"prim_(valid|ready)"]) + matching(ports, [r"prim_data\[\d+\]"])
            + matching(ports, ["status_idle"]) + matching(ports, [r"scan_out\[\d+\]"]))
    pins += spread(west, vertical, edge, middle - gap, 0.0, True)
    pins.append(("clk", vertical, on_track(vertical, middle), 0.0))
    pins += spread(east, vertical, middle + gap, width - edge, 0.0, True)

    placed = {name for name, *_ in pins}
    missing = [name for name, _ in ports if name not in placed]
    if missing:
        raise SystemExit(f"ports without a place: {' '.join(missing)}")

    write_plan(arguments.plan, {"die_width": width, "die_height": die_height, "row_top": die_height,
                                "band_bottom": die_height, "core": core, "macros": macros, "pins": pins})
    write_figures(arguments.figures, {
        "cell_area_um2": cell_area, "tap_area_estimate_um2": taps, "outline_width_um": width,
        "outline_height_um": die_height, "channel_um": width - columns_width, "band_um": origins[-1] - margin,
        "macro_row_gap_um": origins[0] - origins[1] - macro_height,
        "planned_utilization_pct": 100 * (cell_area + taps) / (width * height - len(blocks) * macro_width * macro_height)})


def plan_top(arguments):
    lef = read_lef(arguments.lef + [arguments.block_lef])
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    block_name = next(name for name, macro in read_lef([arguments.block_lef]).items())
    block = lef[block_name]
    slices = sorted(name for master, name in instances if master == block_name)
    memories = [(master, name) for master, name in instances
                if master != block_name and lef[master]["class"].startswith("BLOCK")]
    cell_area = sum(lef[master]["size"][0] * lef[master]["size"][1]
                    for master, _ in instances if lef[master]["class"].startswith("CORE"))
    macro_area = sum(lef[master]["size"][0] * lef[master]["size"][1] for master, _ in memories)

    # slices in a row along the north edge, their origins on the site and M5 grid in x (0.432 um)
    # and on the row and M4 grid in y (2.16 um), so that their pins meet the top's tracks
    slice_width, slice_height = block["size"]
    pitch = snap_up(slice_width + number("SLICE_CHANNEL"), 0.432)
    channel = pitch - slice_width
    if channel > number("SLICE_CHANNEL_MAX"):
        raise SystemExit(f"channel of {channel:.3f} um between slices is over the limit")
    side = snap_up(number("SIDE_MARGIN"), 0.432)
    width = 2 * side + len(slices) * slice_width + (len(slices) - 1) * channel

    # the strip holds the top's cells at the core utilization, with its macros, under the slices
    tap_width, tap_height = lef[setting("TAP_CELL")]["size"]
    rows_estimate = number("STRIP_MIN") / ROW_HEIGHT
    taps = rows_estimate * (2 + width / number("TAP_DISTANCE")) * tap_width * tap_height
    needed = ((cell_area + taps) / (number("CORE_UTILIZATION") / 100) + macro_area) / width
    strip = snap_up(max(number("STRIP_MIN"), needed), 2.16)
    height = snap_up(strip + slice_height + number("NORTH_GAP"), ROW_HEIGHT)
    margin = number("CORE_MARGIN")
    core = (0.0, margin, width, height - margin)

    macros = [(name, side + index * pitch, strip, "R0") for index, name in enumerate(slices)]

    # the memories stand upright at both ends of the strip with their pins toward the centre, which
    # leaves the middle to the logic and M2 and M4 free across it: at each end a staging macro against
    # the die's edge, then a channel for its pins, then a column of two tile-state banks. A memory's pins
    # stand on its west edge in R0 and repeat at the M4 pitch, so each origin lies on that pitch in y.
    # Lying memories were tried, and their pins, side by side on M4 along the north edge, left the
    # router no access that kept clear of the memories' own supply straps
    staging = sorted(name for master, name in memories if lef[master]["size"][1] > 60)
    banks = sorted(name for master, name in memories if name not in staging)
    masters = dict((name, master) for master, name in memories)
    memory_width = lef[masters[staging[0]]]["size"][0]
    bank_height = lef[masters[banks[0]]]["size"][1]
    track_pitch = TRACKS["M4"][1]
    bottom = snap_up(margin, track_pitch)
    stacked = snap_up(bottom + bank_height + number("MACRO_ROW_GAP"), track_pitch)
    edge = number("MEMORY_EDGE")
    column = edge + memory_width + number("MEMORY_CHANNEL")
    if stacked + bank_height + number("MACRO_HALO") > strip or len(staging) != 2 or len(banks) != 4:
        raise SystemExit("the memories do not fit at the ends of the strip")
    macros.append((staging[0], edge, bottom, "MY"))
    macros.append((banks[0], column, bottom, "MY"))
    macros.append((banks[1], column, stacked, "MY"))
    macros.append((staging[1], width - edge - memory_width, bottom, "R0"))
    macros.append((banks[2], width - column - memory_width, bottom, "R0"))
    macros.append((banks[3], width - column - memory_width, stacked, "R0"))
    memory_end = column + memory_width
    centre = width / 2
    staging_length = lef[masters[staging[0]]]["size"][1]

    # north: each stream pin straight above the slice pin that it feeds
    pins = []
    block_pins = {name: shapes for name, shapes in block["pins"].items() if shapes}
    for name, _ in ports:
        found = re.match(r"(vtx|idx)(\d+)_(.*)$", name)
        if not found:
            continue
        index = int(found.group(2))
        layer, x0, y0, x1, y1 = block_pins[f"{found.group(1)}_{found.group(3)}"][0]
        pins.append((name, layer, side + index * pitch + (x0 + x1) / 2, height))

    # south: the write master at the centre, with the resets in its middle
    vertical = setting("PIN_LAYER_VERTICAL")
    span = len(staging) * staging_length / 2
    axi_west = matching(ports, [r"axi_aw.*", r"axi_wvalid", r"axi_wready", r"axi_wlast", r"axi_wstrb\[\d+\]"])
    axi_east = matching(ports, [r"axi_wdata\[\d+\]", r"axi_b.*"])
    pins += spread(axi_west, vertical, centre - span, centre - number("CLOCK_PIN_GAP"), 0.0, True)
    controls = matching(ports, ["rst_n", "por_n"])
    pins += spread(controls, vertical, centre + number("CLOCK_PIN_GAP"), centre + 2 * number("CLOCK_PIN_GAP"), 0.0, True)
    pins += spread(axi_east, vertical, centre + 2 * number("CLOCK_PIN_GAP"), centre + span, 0.0, True)

    # west: register port, its clock and reset, the test clock and the scan ports, above the strip beside
    # slice 0, since the staging macro stands against the west edge of the strip
    horizontal = setting("PIN_LAYER_HORIZONTAL")
    west = matching(ports, [r"scan_.*", "test_clk", "reg_clk", "reg_rst_n", r"csr_.*"])
    pins += spread(west, horizontal, strip + number("PIN_MARGIN"), height - margin - number("PIN_MARGIN"), 0.0, False)

    # the core clock enters just above the test clock, so that the shift-clock divider and the clock
    # multiplexers stand at one root and neither clock crosses the die ahead of them
    test_clock = next(y for name, _, _, y in pins if name == "test_clk")
    pins.append(("clk", horizontal, 0.0, on_track(horizontal, test_clock + number("CLOCK_PIN_GAP"))))

    placed = {name for name, *_ in pins}
    missing = [name for name, _ in ports if name not in placed]
    if missing:
        raise SystemExit(f"ports without a place: {' '.join(missing)}")

    # placement regions by hierarchy: register and test logic at the west end, each slice's merge
    # queue and position buffer at the top of the strip below it; a region is closed to other
    # cells, so each is sized to its own cells at REGION_DENSITY, flops counted as the scan flops
    # that replace them after the floorplan
    def region_height(patterns, region_width):
        area = 0.0
        for master, name in instances:
            if not any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
                continue
            found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
            if found:
                master = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
            area += lef[master]["size"][0] * lef[master]["size"][1]
        return snap_up(area / number("REGION_DENSITY") / region_width, 2 * ROW_HEIGHT)

    # the macros with their halos, which a region keeps clear of
    halo = number("MACRO_HALO")
    masters = dict((name, master) for master, name in memories)
    blocked = []
    for name, x, y, orientation in macros:
        if name not in masters:
            continue
        macro_width, macro_height = lef[masters[name]]["size"]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            macro_width, macro_height = macro_height, macro_width
        blocked.append((x - halo, y - halo, x + macro_width + halo, y + macro_height + halo))

    def widest_span(left, right, bottom):
        spans = [(left, right)]
        for x0, _, x1, y1 in blocked:
            if y1 > bottom:
                spans = [piece for low, high in spans for piece in ((low, min(high, x0)), (max(low, x1), high))
                         if piece[1] - piece[0] > SITE_WIDTH]
        low, high = max(spans, key=lambda span: span[1] - span[0])
        return snap_up(low, SITE_WIDTH), snap_down(high, SITE_WIDTH)

    west_end = number("WEST_END_WIDTH")
    patterns = setting("WEST_END_CELLS").split()
    # the west end sits beside the western column of banks
    left = snap_up(memory_end + halo, SITE_WIDTH)
    regions = [("west_end", patterns, (left, margin, left + west_end, margin + region_height(patterns, west_end)))]
    top = margin + snap_down(strip - halo - margin, ROW_HEIGHT)
    for index in range(len(slices)):
        patterns = [pattern.replace("INDEX", str(index)) for pattern in setting("BELOW_SLICE_CELLS").split()]
        left = side + index * pitch
        right = left + slice_width
        span = (left, right)
        for _ in range(4):
            span = widest_span(left, right, top - region_height(patterns, span[1] - span[0]))
        bottom = top - region_height(patterns, span[1] - span[0])
        regions.append((f"below_slice{index}", patterns, (span[0], bottom, span[1], top)))

    # the band: rows from the slices' halo up to the core's top edge, which hold a buffer under each stream
    # port. It is split over the slices at the middle of each channel, and each part is closed to all but
    # its slice's handshake register, which samples two of these ports
    band_bottom = margin + snap_up(strip + slice_height + halo - margin, ROW_HEIGHT)
    if height - margin - band_bottom < 2 * ROW_HEIGHT:
        raise SystemExit("the north gap leaves no rows above the slices' halo")
    for index in range(len(slices)):
        left = 0.0 if index == 0 else snap_down(side + index * pitch - channel / 2, SITE_WIDTH)
        right = width if index == len(slices) - 1 else snap_down(side + (index + 1) * pitch - channel / 2, SITE_WIDTH)
        patterns = [pattern.replace("INDEX", str(index)) for pattern in setting("BAND_CELLS").split()]
        regions.append((f"band_slice{index}", patterns, (left, band_bottom, right, height - margin)))

    write_plan(arguments.plan, {"die_width": width, "die_height": height, "row_top": strip,
                                "band_bottom": band_bottom, "core": core, "macros": macros, "pins": pins,
                                "regions": regions})
    write_figures(arguments.figures, {
        "cell_area_um2": cell_area, "die_width_um": width, "die_height_um": height,
        "strip_um": strip, "slice_channel_um": channel, "band_um": height - margin - band_bottom,
        "planned_utilization_pct": 100 * (cell_area + taps) / (width * (strip - margin) - macro_area)})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block-lef")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--figures", required=True)
    arguments = parser.parse_args()
    if arguments.level == "slice":
        plan_slice(arguments)
    else:
        plan_top(arguments)


if __name__ == "__main__":
    main()
