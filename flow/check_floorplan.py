import argparse
import re
import statistics
import sys

# targets of the specification, which the flow's settings must also name
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
SLICE_CHANNEL_MAX = 12.0
# the slices' halo and the band of port buffers above them
NORTH_GAP_MAX = 7.0
CHAINS = 4
CHAIN_BALANCE = 0.10
TOP_LAYER = {"pa_slice": "M6", "alioth_pa": "M7"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# ports by edge
SIDES = {
    "pa_slice": [
        (r"(vtx|idx)_.*", "north"),
        (r"(prim|pos|status|cfg|scan)_.*|rst_n|clk", "south"),
    ],
    "alioth_pa": [
        (r"(vtx|idx)\d+_.*", "north"),
        (r"axi_.*|rst_n|por_n", "south"),
        (r"csr_.*|clk|reg_clk|reg_rst_n|test_clk|scan_.*", "west"),
    ],
}


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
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
                    macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macro["pins"][pin]["shapes"].append(tuple(map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif macro is macros.get(words[1]):
                        macro = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "rows": [], "supply_pins": {}}
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    for found in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, found.groups())
        design["rows"].append((x / units, y / units, count_x * step_x / units))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        component = {"master": master, "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=place.group(4))
        design["components"][name] = component

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";")[1:]:
        found = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not found or re.search(r"\+ USE (POWER|GROUND)", entry):
            if found:
                design["supply_pins"][found.group(1)] = re.findall(r"\+ LAYER (\S+)", entry)
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][found.group(1)] = {
            "net": found.group(2), "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None}

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";")[1:]:
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", found.group(2).split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", found.group(2)))
        design["nets"][found.group(1)] = {"connections": connections, "layers": layers}

    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        design["special"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", section))
    return design


def placed_box(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(orient, x, y, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_side(component, lef):
    """The edge of a placed macro that most of its signal pins lie on."""
    macro = lef[component["master"]]
    width, height = macro["size"]
    x0, y0, x1, y1 = placed_box(component, lef)
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL" or not pin["shapes"]:
            continue
        left, bottom, right, top = pin["shapes"][0]
        x, y = transform(component["orient"], (left + right) / 2, (bottom + top) / 2, width, height)
        gaps = {"west": x, "east": (x1 - x0) - x, "south": y, "north": (y1 - y0) - y}
        counts[min(gaps, key=gaps.get)] += 1
    return max(counts, key=counts.get)


def edge_of(pin, die):
    gaps = {"west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"]),
            "south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"])}
    return min(gaps, key=gaps.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    """A miss listed in the pending file under floorplan/LEVEL/check_name stays open and does not fail the run;
    on a later stage than the placed one, the key is floorplan/LEVEL/STAGE/check_name."""

    def __init__(self, level, pending_path, stage=None):
        self.failed = 0
        self.prefix = f"floorplan/{level}/" + (f"{stage}/" if stage else "")
        self.pending = {}
        self.seen = set()
        with open(pending_path) as pending:
            for line in pending:
                words = line.split(maxsplit=1)
                if not words or ":" in words[0] or not words[0].startswith(self.prefix):
                    continue
                if "/" not in words[0][len(self.prefix):]:
                    self.pending[words[0]] = words[1].strip() if len(words) > 1 else ""

    def check(self, name, passed, detail):
        key = f"{self.prefix}{name.replace(' ', '_')}"
        self.seen.add(key)
        if key in self.pending and passed:
            print(f"FAIL {name}: {detail}; it passes, so its row {key} must leave the pending file")
            self.failed += 1
        elif key in self.pending:
            print(f"OPEN {name}: {detail}; listed as {key}")
        else:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
            if not passed:
                self.failed += 1

    def finish(self):
        for key in sorted(set(self.pending) - self.seen):
            print(f"FAIL pending row {key} names no check of this script")
            self.failed += 1
        print(f"{self.failed} failed")
        sys.exit(1 if self.failed else 0)


def utilization(design, lef, settings, top=None, extra=0.0):
    """Cells and taps, and an extra cell area, over the core less the macros, the core cut off at top where given."""
    margin = float(settings.get("CORE_MARGIN", 0))
    x0, y0, x1, y1 = design["die"]
    core = (x0, y0 + margin, x1, min(y1 - margin, top) if top else y1 - margin)
    macro_area = cell_area = 0.0
    for component in design["components"].values():
        width, height = lef[component["master"]]["size"]
        if lef[component["master"]]["class"].startswith("BLOCK"):
            left, bottom, right, upper = placed_box(component, lef)
            macro_area += (right - left) * max(0.0, min(upper, core[3]) - max(bottom, core[1]))
        else:
            cell_area += width * height
    return 100 * (cell_area + extra) / ((core[2] - core[0]) * (core[3] - core[1]) - macro_area)


def chain_step(design, lef, instance, pin):
    """How a chain goes on through a load: 0 scan flop, 1 lockup latch, 2 hardened block,
    3 scan output port, 4 buffer, inverter or hold delay cell, 5 anything else, which a chain never takes."""
    if instance == "PIN":
        return 3 if pin.startswith("scan_out") else 5
    master = design["components"][instance]["master"]
    if master.startswith("SDFH") and pin == "SI":
        return 0
    if master.startswith("DLL") and pin == "D":
        return 1
    if lef[master]["class"].startswith("BLOCK") and pin.startswith("scan_in"):
        return 2
    if master.startswith(("BUF", "INV", "HB")) and pin == "A":
        return 4
    return 5


# how far the trace follows buffers on one hop: hold repair strings up to 14 buffers on the routed top's
# hop from the last slice to the scan outputs (the shift simulation clocks data through all of them)
HOP_BUFFERS = 24


def clock_root(design, net_of, drivers, net):
    """The net above a clock tree's buffers, inverters and clock gates, such as a clock multiplexer's
    output."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        master = design["components"][drivers[net]]["master"]
        if master.startswith(("BUF", "INV")):
            net = net_of.get((drivers[net], "A"))
        elif master.startswith("ICG"):
            net = net_of.get((drivers[net], "CLK"))
        else:
            break
    return net


def leads_on(design, lef, sinks, drivers, net, depth):
    """Whether a net reaches a chain element directly or through at most depth buffers, as repair
    leaves it on a long chain hop."""
    steps = [(chain_step(design, lef, *sink), sink) for sink in sinks.get(net, [])]
    if any(step < 4 for step, _ in steps):
        return True
    return depth > 0 and any(leads_on(design, lef, sinks, drivers, drivers.get((sink[0], "Y")), depth - 1)
                             for step, sink in steps if step == 4 and drivers.get((sink[0], "Y")))


def trace_chains(design, lef):
    """Each chain from its scan input port to its scan output port, through scan flops,
    buffers, lockup latches and hardened blocks."""
    sinks = {}
    drivers = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            sinks.setdefault(net, []).append((instance, pin))
            drivers[(instance, pin)] = net
    chains = []
    for port in sorted(design["pins"], key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)]):
        found = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not found:
            continue
        chain = {"index": int(found.group(1)), "flops": [], "latches": [], "blocks": [], "sequence": [], "end": None}
        net = design["pins"][port]["net"]
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            following = None
            for instance, pin in sorted(sinks.get(net, []), key=lambda sink: chain_step(design, lef, *sink)):
                step = chain_step(design, lef, instance, pin)
                if step == 0:
                    chain["flops"].append(instance)
                    chain["sequence"].append(("flop", instance))
                    following = drivers.get((instance, "QN"))
                elif step == 1:
                    chain["latches"].append(instance)
                    chain["sequence"].append(("latch", instance))
                    following = drivers.get((instance, "Q"))
                elif step == 2:
                    chain["blocks"].append(instance)
                    chain["sequence"].append(("block", instance))
                    following = drivers.get((instance, pin.replace("scan_in", "scan_out")))
                elif step == 3:
                    chain["end"] = pin
                elif step == 4:
                    candidate = drivers.get((instance, "Y"))
                    if candidate and leads_on(design, lef, sinks, drivers, candidate, HOP_BUFFERS):
                        following = candidate
                if following or chain["end"]:
                    break
            net = following
        chains.append(chain)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["pa_slice", "alioth_pa"])
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", help="a stage after detailed placement, such as final, whose misses are listed apart")
    arguments = parser.parse_args()

    level = arguments.level
    report = Report(level, arguments.pending, arguments.stage)
    settings = read_settings(arguments.settings)
    lef = read_lef(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    design = read_def(arguments.placed)
    die = design["die"]
    halo = float(settings["MACRO_HALO"])
    blocks = {name: component for name, component in design["components"].items()
              if lef[component["master"]]["class"].startswith("BLOCK")}
    cells = {name: component for name, component in design["components"].items() if name not in blocks}

    # routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", top_layer == TOP_LAYER[level],
                 f"MAX_ROUTING_LAYER {top_layer}, specified {TOP_LAYER[level]}")
    limit = LAYERS.index(TOP_LAYER[level])
    high_pins = [name for name, pin in design["pins"].items() if LAYERS.index(pin["layer"]) > limit]
    report.check("pin layers", not high_pins, f"{len(high_pins)} ports above {TOP_LAYER[level]} {high_pins[:5]}")
    high_wires = [name for name, net in design["nets"].items()
                  if any(LAYERS.index(layer) > limit for layer in net["layers"] if layer in LAYERS)]
    report.check("signal wire layers", not high_wires, f"{len(high_wires)} nets above {TOP_LAYER[level]}")
    supply_limit = limit if level == "pa_slice" else LAYERS.index("M9")
    high_supply = sorted(layer for layer in design["special"] if layer in LAYERS and LAYERS.index(layer) > supply_limit)
    report.check("supply layers", not high_supply, f"layers above the limit: {high_supply}")
    if level == "pa_slice":
        layers = sorted({layer for shapes in design["supply_pins"].values() for layer in shapes})
        report.check("supply pins", sorted(design["supply_pins"]) == ["VDD", "VSS"] and layers == [settings["PDN_PIN_LAYER"]] == ["M6"],
                     f"ports {sorted(design['supply_pins'])} on {layers}")

    # placement
    unplaced = [name for name, component in design["components"].items() if component["status"] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:5]}")

    # pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            wrong.append((name, "unplaced"))
            continue
        expected = next((side for pattern, side in SIDES[level] if re.fullmatch(pattern, name)), None)
        side = edge_of(pin, die)
        if expected and side != expected:
            wrong.append((name, side))
    report.check("pin sides", not wrong, f"{len(wrong)} ports off their edge {wrong[:5]}")

    # keep-outs around macros and blocks
    halos = [(name, (x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3))
             for name, (x0, y0, x1, y1) in ((name, placed_box(component, lef)) for name, component in blocks.items())]
    intruders = []
    for name, component in cells.items():
        if component["status"] is None:
            continue
        box = placed_box(component, lef)
        for macro, keep_out in halos:
            if overlap(box, keep_out):
                intruders.append((name, macro))
                break
    report.check("halos", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")
    outside = [name for name, component in blocks.items()
               if not (die[0] <= placed_box(component, lef)[0] and placed_box(component, lef)[2] <= die[2]
                       and die[1] <= placed_box(component, lef)[1] and placed_box(component, lef)[3] <= die[3])]
    report.check("macros inside the die", not outside, f"{outside}")

    if level == "pa_slice":
        figure = utilization(floorplan, lef, settings)
        report.check("utilization at the floorplan", abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{figure:.2f}% against {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

        # the spares join the cells of the floorplan's netlist
        spare_area = sum(lef[component["master"]]["size"][0] * lef[component["master"]]["size"][1]
                         for name, component in design["components"].items() if name.startswith("spare_"))
        with_spares = utilization(floorplan, lef, settings, extra=spare_area)
        report.check("utilization with the spares", spare_area > 0 and abs(with_spares - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{with_spares:.2f}% with {spare_area:.1f} um2 of spares, against {UTILIZATION:.0f} +- "
                     f"{UTILIZATION_TOLERANCE:.0f}")

        # vertex cache: buffer 0 on the west edge mirrored, buffer 1 on the east edge in R0, copy k in row k
        wrong = []
        rows = {}
        for name, component in blocks.items():
            found = re.search(r"g_row\\?\[(\d+)\\?\].*g_buffer\\?\[(\d+)\\?\]", name)
            row, buffer = int(found.group(1)), int(found.group(2))
            x0, y0, x1, y1 = placed_box(component, lef)
            rows.setdefault(row, set()).add(round(y0, 2))
            side = pin_side(component, lef)
            if buffer == 0 and not (component["orient"] == "FN" and x0 <= die[0] + 1e-3 and side == "east"):
                wrong.append((name, component["orient"], side))
            if buffer == 1 and not (component["orient"] == "N" and x1 >= die[2] - 1e-3 and side == "west"):
                wrong.append((name, component["orient"], side))
        ordered = [min(rows[row]) for row in sorted(rows)]
        report.check("macro orientation", not wrong, f"{len(wrong)} macros off plan {wrong}")
        report.check("macro rows", all(len(ys) == 1 for ys in rows.values()) and ordered == sorted(ordered, reverse=True),
                     f"row bottoms from copy 0: {ordered}")
    else:
        slices = sorted((name for name, component in blocks.items() if "scan_in[0]" in lef[component["master"]]["pins"]))
        boxes = [placed_box(blocks[name], lef) for name in slices]
        figure = utilization(floorplan, lef, settings, top=min(box[1] for box in boxes))
        print(f"NOTE utilization of the strip below the slices at the floorplan: {figure:.2f}%")
        channels = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
        report.check("slice channels", channels and max(channels) <= SLICE_CHANNEL_MAX and min(channels) > 0,
                     f"{', '.join(f'{value:.3f}' for value in channels)} um, at most {SLICE_CHANNEL_MAX:.0f}")
        report.check("slices in a row", len({round(box[1], 3) for box in boxes}) == 1
                     and all(blocks[name]["orient"] == "N" for name in slices),
                     f"bottoms {[round(box[1], 3) for box in boxes]}, orientations {[blocks[name]['orient'] for name in slices]}")
        north_gap = die[3] - boxes[0][3]
        report.check("slices along the north edge", 0 < north_gap <= NORTH_GAP_MAX,
                     f"{north_gap:.3f} um to the die edge, at most {NORTH_GAP_MAX:.0f}")

        # stream ports above their slice
        wrong = []
        for name, pin in design["pins"].items():
            found = re.match(r"(?:vtx|idx)(\d+)_", name)
            if found and not boxes[int(found.group(1))][0] <= pin["x"] <= boxes[int(found.group(1))][2]:
                wrong.append(name)
        report.check("stream ports above their slice", not wrong, f"{len(wrong)} off {wrong[:5]}")

        # a buffer under each stream port, in the band above the slices
        band_bottom = max(box[3] for box in boxes) + halo
        reach = float(settings["PORT_BUFFER_REACH"])
        net_of = {(instance, cell_pin): net for net, entry in design["nets"].items()
                  for instance, cell_pin in entry["connections"]}
        stream_nets = set()
        far = []
        worst = 0.0
        for name, pin in design["pins"].items():
            if not re.match(r"(?:vtx|idx)\d+_", name):
                continue
            stream_nets.add(pin["net"])
            loads = [(instance, cell_pin) for instance, cell_pin in design["nets"][pin["net"]]["connections"]
                     if instance != "PIN"]
            if len(loads) != 1 or not cells.get(loads[0][0], {}).get("master", "").startswith("BUF"):
                far.append((name, "no buffer"))
                continue
            buffer = cells[loads[0][0]]
            x0, y0, x1, y1 = placed_box(buffer, lef)
            distance = abs((x0 + x1) / 2 - pin["x"]) + abs((y0 + y1) / 2 - pin["y"])
            worst = max(worst, distance)
            if distance > reach or y0 < band_bottom - 1e-3:
                far.append((name, round(distance, 2)))
            stream_nets.add(net_of.get((loads[0][0], "Y" if loads[0][1] == "A" else "A")))
        report.check("stream port buffers", stream_nets and not far,
                     f"{len(far)} of the stream ports without a buffer in the band within {reach:.0f} um {far[:5]}, "
                     f"farthest {worst:.2f} um")

        # cells only in the strip below the slices, and in the band above them the stream ports' buffers, the
        # cells on their nets, each slice's handshake register, taps and fill
        strip_top = min(box[1] for box in boxes)
        on_stream = {instance for net in stream_nets for instance, _ in design["nets"].get(net, {"connections": []})["connections"]}
        members = [pattern.replace("INDEX", r"\d+").replace(".", r"\.").replace("*", ".*")
                   for pattern in settings["BAND_CELLS"].split()]
        above = []
        stray = []
        for name, component in cells.items():
            if component["status"] is None:
                continue
            x0, y0, x1, y1 = placed_box(component, lef)
            if y1 <= strip_top + 1e-3:
                continue
            if y0 < band_bottom - 1e-3:
                above.append(name)
            elif not (name in on_stream or component["master"].startswith(("TAPCELL", "FILLER", "DECAP"))
                      or any(re.fullmatch(pattern, name.replace("\\", "")) for pattern in members)):
                stray.append(name)
        report.check("cells in the strip", not above,
                     f"{len(above)} cells between {strip_top:.3f} um and the band at {band_bottom:.3f} um {above[:3]}")
        report.check("cells in the band", not stray, f"{len(stray)} cells in the band that it does not hold {stray[:5]}")

        # memories turned with their pins to the logic: lying ones up, upright ones toward the centre
        wrong = []
        for name, component in blocks.items():
            if name in slices:
                continue
            x0, y0, x1, y1 = placed_box(component, lef)
            side = pin_side(component, lef)
            if x1 - x0 > y1 - y0:
                expected = "north"
            else:
                expected = "east" if (x0 + x1) / 2 < (die[0] + die[2]) / 2 else "west"
            if side != expected:
                wrong.append((name, component["orient"], side, expected))
        report.check("macro orientation", not wrong, f"{len(wrong)} macros with pins away from the logic {wrong}")

    # scan chains
    chains = trace_chains(design, lef)
    lengths = [len(chain["flops"]) for chain in chains]
    report.check("chain count", len(chains) == CHAINS and all(chain["end"] == f"scan_out[{chain['index']}]" for chain in chains),
                 f"{len(chains)} chains, ends {[chain['end'] for chain in chains]}")
    if lengths:
        mean = statistics.mean(lengths)
        worst = max(abs(length - mean) / mean for length in lengths) if mean else 1.0
        report.check("chain balance", mean > 0 and worst <= CHAIN_BALANCE,
                     f"lengths {lengths}, {100 * worst:.1f}% from the mean")
    on_chains = {flop for chain in chains for flop in chain["flops"]}
    scan_flops = {name for name, component in cells.items() if component["master"].startswith("SDFH")}
    plain = sorted(name for name, component in cells.items() if re.match(r"DFF|DHL|DLL", component["master"])
                   and name not in {latch for chain in chains for latch in chain["latches"]})
    report.check("every scan flop on a chain", on_chains == scan_flops,
                 f"{len(scan_flops - on_chains)} scan flops off the chains; not scanned: {plain}")
    tails = [chain["flops"][-1] for chain in chains if chain["flops"]]
    bad_tails = [tail for tail in tails if re.search(r"sync\.stage1", tail.replace("\\", ""))]
    report.check("chain ends", not bad_tails, f"chains ending on a synchronizer's first stage: {bad_tails}")
    # a latch between every two slices of a chain, and every latch on the clock of the flop or slice that
    # launches into it, which also holds for the latches between the core and register trees
    if level == "alioth_pa":
        net_of = {(instance, pin): net for net, entry in design["nets"].items() for instance, pin in entry["connections"]}
        drivers = {net: instance for (instance, pin), net in net_of.items() if pin in ("Y", "GCLK")}
        bare_hops = 0
        wrong = []
        for chain in chains:
            sequence = chain["sequence"]
            for position, (kind, name) in enumerate(sequence):
                if kind != "latch":
                    continue
                launching_kind, launching = sequence[position - 1] if position else (None, None)
                launching_pin = "clk" if launching_kind == "block" else "CLK"
                if launching is None or clock_root(design, net_of, drivers, net_of.get((name, "CLK"))) \
                        != clock_root(design, net_of, drivers, net_of.get((launching, launching_pin))):
                    wrong.append(name)
            places = [position for position, (kind, _) in enumerate(sequence) if kind == "block"]
            bare_hops += sum(1 for first, second in zip(places, places[1:])
                             if not any(kind == "latch" for kind, _ in sequence[first + 1:second]))
        report.check("lockup latches", all(chain["blocks"] for chain in chains) and not bare_hops and not wrong,
                     f"slices per chain {[len(chain['blocks']) for chain in chains]}, "
                     f"latches {[len(chain['latches']) for chain in chains]}, {bare_hops} hops between slices "
                     f"without a latch, {len(wrong)} latches not on the clock that launches into them {wrong[:3]}")

    # scan enable tree: every SE pin reached from the port through buffers, none over the fanout
    loads = {}
    driver_of = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            if instance == "PIN" or pin in ("Y", "QN", "Q", "L", "H", "GCLK"):
                driver_of[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    tree = {design["pins"]["scan_en"]["net"]}
    frontier = list(tree)
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            if instance != "PIN" and design["components"][instance]["master"].startswith(("BUF", "INV")):
                for output, (driver, _) in driver_of.items():
                    if driver == instance and output not in tree:
                        tree.add(output)
                        frontier.append(output)
    enables = [(name, net) for net, entry in design["nets"].items() for name, pin in entry["connections"] if pin == "SE"]
    stray = [name for name, net in enables if net not in tree]
    fanout = max(len(loads.get(net, [])) for net in tree)
    limit = int(settings["SCAN_ENABLE_FANOUT"])
    report.check("scan enable tree", enables and not stray and fanout <= limit,
                 f"{len(enables)} SE pins over {len(tree)} nets, {len(stray)} off the tree, largest fanout {fanout} of {limit}")

    report.finish()


if __name__ == "__main__":
    main()
