#!/usr/bin/env python3
"""Spare cell groups of a level's final DEF against the mix and reach of its settings, with the list of
spares for a metal-only ECO."""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

SPARE = re.compile(r"spare_g(\d{3})_(\d+)")
SPARE_TIE = re.compile(r"spare_g(\d{3})_tie")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
TIES = ("TIEHI", "TIELO")
CLOCK_CELLS = ("BUF", "INV", "CKINV", "HB")
ENABLE_CELLS = ("BUF", "INV")
CHAIN_CELLS = ("BUF", "HB")
ENABLE_PORT = "scan_en"
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# hold repair strings up to 14 buffers on one chain hop of the routed top
HOP_BUFFERS = 24


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")


def read_settings(path):
    settings = {}
    for line in read_text(path).replace("\\\n", " ").splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)

    for name in ("SPARE_MIX", "SPARE_REACH"):
        if not settings.get(name):
            raise Unreadable(f"{path} sets no {name}")
    mix = {}
    for entry in settings["SPARE_MIX"].split():
        found = re.fullmatch(r"(\w+):([1-9]\d*)", entry)
        if not found or found.group(1) in mix:
            raise Unreadable(f"{path}: unparsed SPARE_MIX entry {entry}")
        mix[found.group(1)] = int(found.group(2))
    try:
        reach = float(settings["SPARE_REACH"])
    except ValueError:
        raise Unreadable(f"{path}: unparsed SPARE_REACH {settings['SPARE_REACH']}")
    if reach <= 0:
        raise Unreadable(f"{path}: SPARE_REACH {reach:g} is not positive")

    # the logic area leaves out the macros' halos and, where a level sets SPARE_CHANNEL_MAX, its channels
    area = {}
    for name in ("MACRO_HALO", "SPARE_CHANNEL_MAX"):
        if settings.get(name):
            try:
                area[name] = float(settings[name])
            except ValueError:
                raise Unreadable(f"{path}: unparsed {name} {settings[name]}")
    if "MACRO_HALO" not in area:
        raise Unreadable(f"{path} sets no MACRO_HALO")
    return mix, reach, area, settings.get("REVISION_TIES")


def read_lef(paths):
    macros = {}
    for path in paths:
        found = 0
        macro = pin = None
        properties = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) == 2:
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                found += 1
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": "INOUT", "use": "SIGNAL"}
            elif words[0] in ("DIRECTION", "USE") and pin is not None and len(words) > 1:
                macro["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif macro is macros.get(words[1]):
                    macro = None
        if not found:
            raise Unreadable(f"{path} holds no macro")
    return macros


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        raise Unreadable(f"{path} has no {name} section")
    entries = [entry.strip() for entry in text[start.end():end].split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(start.group(1)):
        raise Unreadable(f"{path} declares {start.group(1)} {name.lower()} and lists {len(entries)}")
    return entries


def read_def(path, lef):
    text = read_text(path)
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} gives no UNITS DISTANCE MICRONS")
    units = int(units.group(1))

    # components
    components = {}
    for entry in section(text, "COMPONENTS", path):
        found = re.fullmatch(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?", entry, re.S)
        if not found:
            raise Unreadable(f"{path}: unparsed component: {entry[:100]}")
        name, master, rest = plain(found.group(1)), found.group(2), found.group(3) or ""
        if master not in lef:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF holds")
        if lef[master]["size"] is None:
            raise Unreadable(f"{master} has no SIZE in its LEF")
        if name in components:
            raise Unreadable(f"{path}: component {name} is listed twice")
        place = None
        if re.search(r"\+\s+(PLACED|FIXED|COVER)\b", rest):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if not place or place.group(3) not in ORIENTATIONS:
                raise Unreadable(f"{path}: unparsed placement of {name}: {rest.strip()[:100]}")
            place = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
        components[name] = {"master": master, "place": place}

    # ports, whose direction is seen from inside the level
    ports = {}
    for entry in section(text, "PINS", path):
        found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        if not found:
            raise Unreadable(f"{path}: unparsed pin: {entry[:100]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        ports[plain(found.group(1))] = direction.group(1) if direction else "INOUT"

    # nets: the connections stand ahead of the first option
    net_of = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for entry in section(text, "NETS", path):
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        found = re.fullmatch(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*", head, re.S)
        if not found:
            raise Unreadable(f"{path}: unparsed net: {head[:100]}")
        net = plain(found.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2)):
            instance, pin = plain(instance), plain(pin)
            if (instance, pin) in net_of:
                raise Unreadable(f"{path}: {instance} {pin} is on nets {net_of[(instance, pin)]} and {net}")
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin not in ports:
                    raise Unreadable(f"{path}: net {net} names port {pin}, which PINS does not list")
                drives = ports[pin] in ("INPUT", "INOUT")
                takes = ports[pin] in ("OUTPUT", "INOUT")
            else:
                if instance not in components:
                    raise Unreadable(f"{path}: net {net} names instance {instance}, which COMPONENTS does not list")
                master = components[instance]["master"]
                if pin not in lef[master]["pins"]:
                    raise Unreadable(f"{path}: net {net} names pin {pin} of {instance}, which {master} does not have")
                direction = lef[master]["pins"][pin]["direction"]
                drives = direction in ("OUTPUT", "INOUT")
                takes = direction in ("INPUT", "INOUT")
            if drives:
                drivers[net].append((instance, pin))
            if takes:
                loads[net].append((instance, pin))
    return {"components": components, "lef": lef, "net_of": net_of, "drivers": drivers, "loads": loads}


def read_order(path):
    """The element ahead of every flop on the chains, as the instance and pin (or PIN and port) that drive it."""
    ahead = {}
    previous = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = [plain(word) for word in line.split()]
        if not words:
            continue
        if words[0] == "chain" and len(words) == 4:
            previous = ("PIN", words[2])
        elif previous and words[0] == "flop" and len(words) in (3, 4) and words[1] not in ahead:
            ahead[words[1]] = previous
            previous = (words[1], "QN")
        elif previous and words[0] == "lockup" and len(words) == 4:
            previous = (words[1], "Q")
        elif previous and words[0] == "block" and len(words) == 4 and words[3].isdigit():
            previous = (words[1], f"scan_out[{words[3]}]")
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ahead:
        raise Unreadable(f"{path} lists no flop")
    return ahead


def master_of(design, instance):
    return design["components"][instance]["master"]


def pins_of(design, instance, direction):
    pins = design["lef"][master_of(design, instance)]["pins"]
    return [pin for pin, entry in pins.items() if entry["direction"] == direction
            and entry["use"] not in ("POWER", "GROUND")]


def check_revision(design, pattern, fault):
    """Each revision bit's tie cell drives its net into the ID read, and a tie of the other value stands
    beside it with its output open, so that a change of the metal layers alone turns the bit over."""
    components = design["components"]
    ties = sorted(name for name in components if fnmatch.fnmatchcase(name, pattern))
    if not ties:
        fault("revision", f"no tie cell matches {pattern}")
    for name in ties:
        master = master_of(design, name)
        bit = re.search(r"revision_bit_(\d+)", name)
        if not master.startswith(("TIEHI", "TIELO")) or not bit:
            fault("revision", f"{name} {master} is no revision bit's tie cell")
            continue
        outputs = pins_of(design, name, "OUTPUT")
        net = design["net_of"].get((name, outputs[0])) if outputs else None
        if net is None or not design["loads"].get(net):
            fault("revision", f"{name} drives no load")
        partner = f"revision_alternate_{bit.group(1)}"
        if partner not in components:
            fault("revision", f"{name} has no {partner} beside it")
            continue
        other = master_of(design, partner)
        if not other.startswith(("TIEHI", "TIELO")) or other[:5] == master[:5]:
            fault("revision", f"{partner} is a {other}, not a tie of the other value to {name} {master}")
        loaded = [design["loads"].get(design["net_of"].get((partner, pin))) for pin in pins_of(design, partner, "OUTPUT")]
        if any(loaded):
            fault("revision", f"{partner} drives a load while {name} holds the bit")
        if components[name]["place"] is None or components[partner]["place"] is None:
            fault("revision", f"{name} or {partner} is not placed")
            continue
        tie_box, partner_box = box(design, name), box(design, partner)
        beside = abs(tie_box[1] - partner_box[1]) < 1e-3 and (abs(tie_box[2] - partner_box[0]) < 1e-3
                                                             or abs(partner_box[2] - tie_box[0]) < 1e-3)
        if not beside:
            fault("revision", f"{partner} at ({partner_box[0]:.3f}, {partner_box[1]:.3f}) does not abut {name} at "
                              f"({tie_box[0]:.3f}, {tie_box[1]:.3f})")
    return len(ties)


def named(connection):
    return f"port {connection[1]}" if connection[0] == "PIN" else f"{connection[0]} {connection[1]}"


def source(design, net, cells):
    """The driver of a net, followed back through cells of the given kinds, and the nets passed on the way."""
    passed = []
    while net is not None and net not in passed:
        passed.append(net)
        drivers = design["drivers"].get(net, [])
        if len(drivers) != 1:
            return None, passed
        instance, pin = drivers[0]
        if instance == "PIN" or not master_of(design, instance).startswith(cells):
            return drivers[0], passed
        inputs = pins_of(design, instance, "INPUT")
        if len(inputs) != 1:
            return drivers[0], passed
        net = design["net_of"].get((instance, inputs[0]))
    return None, passed


def tied(design, net):
    drivers = design["drivers"].get(net, [])
    return len(drivers) == 1 and drivers[0][0] != "PIN" and master_of(design, drivers[0][0]).startswith(TIES)


def origin(design, net):
    if net is None:
        return "the pin is open"
    drivers = design["drivers"].get(net, [])
    if not drivers:
        return f"net {net} has no driver"
    return f"net {net} is driven by {', '.join(named(driver) for driver in drivers)}"


def scan_loads(design, net, depth=0):
    """Loads of a scan output, followed through the buffers of repair, split into scan inputs and others."""
    inputs, others = [], []
    for instance, pin in design["loads"].get(net, []):
        if instance == "PIN":
            (inputs if pin.startswith("scan_out") else others).append((instance, pin))
            continue
        master = master_of(design, instance)
        if (master.startswith("SDFH") and pin == "SI" or master.startswith("DLL") and pin == "D"
                or design["lef"][master]["class"] == "BLOCK" and pin.startswith("scan_in")):
            inputs.append((instance, pin))
        elif master.startswith(CHAIN_CELLS) and depth < HOP_BUFFERS:
            for output in pins_of(design, instance, "OUTPUT"):
                if (instance, output) in design["net_of"]:
                    more_inputs, more_others = scan_loads(design, design["net_of"][(instance, output)], depth + 1)
                    inputs += more_inputs
                    others += more_others
        else:
            others.append((instance, pin))
    return inputs, others


def centre(design, name):
    component = design["components"][name]
    x, y, orient = component["place"]
    width, height = design["lef"][component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def box(design, name):
    component = design["components"][name]
    x, y, orient = component["place"]
    width, height = design["lef"][component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def box_distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def area(design, name):
    width, height = design["lef"][master_of(design, name)]["size"]
    return width * height


def check_flop(design, name, ahead, root, order_path, fault):
    net_of = design["net_of"]
    for pin in pins_of(design, name, "INPUT"):
        net = net_of.get((name, pin))
        if pin == "SE":
            driver, _ = source(design, net, ENABLE_CELLS)
            if driver != ("PIN", ENABLE_PORT):
                fault("input", f"{name} pin SE is not on the scan enable tree, {origin(design, net)}")
        elif pin == "CLK":
            _, passed = source(design, net, CLOCK_CELLS)
            if root not in passed:
                fault("input", f"{name} pin CLK is not on the core clock tree below net {root}, {origin(design, net)}")
        elif pin == "SI":
            driver, _ = source(design, net, CHAIN_CELLS)
            if name in ahead and driver != ahead[name]:
                found = named(driver) if driver else origin(design, net)
                fault("input", f"{name} pin SI is driven by {found}, the chain order puts {named(ahead[name])} ahead of it")
        elif not tied(design, net):
            fault("input", f"{name} pin {pin} is not tied, {origin(design, net)}")

    if name not in ahead:
        fault("chain", f"{name} is on no chain of {order_path}")
    for pin in pins_of(design, name, "OUTPUT"):
        inputs, others = scan_loads(design, net_of.get((name, pin)))
        for instance, load in others:
            fault("output", f"{name} pin {pin} drives {named((instance, load))}, which is no scan input")
        if not inputs:
            fault("chain", f"{name} pin {pin} reaches no scan input")


def check_gate(design, name, fault):
    net_of = design["net_of"]
    for pin in pins_of(design, name, "INPUT"):
        net = net_of.get((name, pin))
        if not tied(design, net):
            fault("input", f"{name} pin {pin} is not tied, {origin(design, net)}")
    for pin in pins_of(design, name, "OUTPUT"):
        loads = design["loads"].get(net_of.get((name, pin)), [])
        if loads:
            more = f" and {len(loads) - 1} more loads" if len(loads) > 1 else ""
            fault("output", f"{name} pin {pin} drives {named(loads[0])}{more}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="design", required=True, type=pathlib.Path, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="LEFs of every master")
    parser.add_argument("--settings", required=True, type=pathlib.Path, help="the level's settings, with SPARE_MIX and SPARE_REACH")
    parser.add_argument("--order", required=True, type=pathlib.Path, help="the level's scan_order.txt")
    parser.add_argument("--clock-root", required=True, help="port:NAME or inst:NAME, whose net is the core clock root")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of the hardened blocks, whose band and "
                        "channels lie outside the logic area")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="list of spares, written when the check passes")
    options = parser.parse_args()
    root_kind = re.fullmatch(r"(port|inst):(\S+)", options.clock_root)
    if not root_kind:
        parser.error(f"--clock-root {options.clock_root} is neither port:NAME nor inst:NAME")

    # a stale list must not outlive a failing check
    options.report.unlink(missing_ok=True)
    faults = []

    def fault(kind, text):
        faults.append((kind, text))

    def finish(summary):
        for kind, text in faults:
            print(f"FAIL {kind}: {text}")
        verdict = f"FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else "PASS"
        print(f"spares {options.level}: {verdict}{summary if not faults else ''}")
        sys.exit(1 if faults else 0)

    print(f"spares {options.level}: {options.design}")
    try:
        mix, reach, logic_area, revision_ties = read_settings(options.settings)
        lef = read_lef(options.lef)
        design = read_def(options.design, lef)
        ahead = read_order(options.order)
        kind, root_name = root_kind.groups()
        if kind == "port":
            root = design["net_of"].get(("PIN", root_name))
        elif root_name in design["components"]:
            outputs = [design["net_of"].get((root_name, pin)) for pin in pins_of(design, root_name, "OUTPUT")]
            root = outputs[0] if len(outputs) == 1 else None
        else:
            raise Unreadable(f"clock root instance {root_name} is not in {options.design}")
        if root is None:
            raise Unreadable(f"clock root {options.clock_root} drives no net in {options.design}")
    except Unreadable as error:
        fault("read", str(error))
        finish("")

    # spares and their groups, by name
    components = design["components"]
    groups = collections.defaultdict(dict)
    ties = {}
    for name in components:
        found = SPARE.fullmatch(name)
        if found:
            groups[int(found.group(1))][int(found.group(2))] = name
        elif SPARE_TIE.fullmatch(name):
            ties[name] = int(SPARE_TIE.fullmatch(name).group(1))
        elif name.startswith("spare_"):
            fault("name", f"{name} is named neither spare_gNNN_K nor spare_gNNN_tie")
    for group in ties.values():
        groups.setdefault(group, {})
    spares = [groups[group][index] for group in sorted(groups) for index in sorted(groups[group])]
    if not spares:
        fault("none", f"no spare cell in {options.design}")
        finish("")

    for name in spares + sorted(ties):
        if components[name]["place"] is None:
            fault("unplaced", f"{name} {components[name]['master']} is not placed")
    for name in spares:
        if master_of(design, name).startswith("SDFH"):
            check_flop(design, name, ahead, root, options.order, fault)
        else:
            check_gate(design, name, fault)

    revision_bits = check_revision(design, revision_ties, fault) if revision_ties else 0

    # a spare keeps its function where repair has swapped its threshold flavour, so the mix is matched without it
    for group in sorted(groups):
        held = collections.Counter(FLAVOUR.sub("", master_of(design, name)) for name in groups[group].values())
        for cell, count in mix.items():
            if held[FLAVOUR.sub("", cell)] < count:
                fault("mix", f"group g{group:03d} holds {held[FLAVOUR.sub('', cell)]} {cell}, the mix asks for {count}")

    # reach of the groups over the logic
    centres = {}
    for group in sorted(groups):
        points = [centre(design, name) for name in groups[group].values() if components[name]["place"]]
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    spare_cells = set(spares) | set(ties)
    placed = []
    farthest = None

    # the band above the hardened blocks and the channels between them lie outside the logic area, as do the
    # channels between macros: points whose distances to their two nearest macros add up to SPARE_CHANNEL_MAX
    macro_boxes = [box(design, name) for name, component in components.items()
                   if design["lef"][component["master"]]["class"] == "BLOCK" and component["place"]]
    block_bottoms = [box(design, name)[1] for name, component in components.items()
                     if component["master"] in options.blocks and component["place"]]
    if options.blocks and not block_bottoms:
        fault("read", f"no placed block of {' '.join(options.blocks)} in {options.design}")
        finish("")
    block_line = min(block_bottoms) - logic_area["MACRO_HALO"] - 1 if block_bottoms else None

    def outside_logic(x, y):
        if block_line is not None and y >= block_line:
            return True
        if "SPARE_CHANNEL_MAX" in logic_area and len(macro_boxes) > 1:
            nearest = sorted(box_distance(macro, x, y) for macro in macro_boxes)[:2]
            return sum(nearest) <= logic_area["SPARE_CHANNEL_MAX"]
        return False

    outside = []
    for name, component in components.items():
        master = component["master"]
        if design["lef"][master]["class"] == "BLOCK" or master.startswith(PHYSICAL):
            continue
        if component["place"] is None:
            if name not in spare_cells:
                fault("unplaced", f"{name} {master} is not placed")
            continue
        placed.append(name)
        if name in spare_cells or name.startswith("spare_") or not centres:
            continue
        x, y = centre(design, name)
        distance = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres.values()) ** 0.5
        if outside_logic(x, y):
            outside.append(distance)
            continue
        if farthest is None or distance > farthest[0]:
            farthest = (distance, name)
        if distance > reach:
            fault("reach", f"{name} {master} at ({x:.3f}, {y:.3f}) is {distance:.2f} um from the nearest group centre, "
                           f"more than {reach:g}")

    # figures
    spare_placed = [name for name in placed if name in spare_cells]
    spare_area = sum(area(design, name) for name in spare_placed)
    total_area = sum(area(design, name) for name in placed)
    print(f"  {len(groups)} groups, {len(spares)} spares and {len(ties)} tie cells")
    for cell, count in sorted(collections.Counter(master_of(design, name) for name in spares).items()):
        print(f"  {cell:28} {count:6}")
    if placed:
        print(f"  placed cells {len(placed)} with the spares and {len(placed) - len(spare_placed)} without, "
              f"spares {100 * len(spare_placed) / len(placed):.2f}%")
        print(f"  cell area {total_area:.2f} um2 with the spares and {total_area - spare_area:.2f} um2 without, "
              f"spares {100 * spare_area / total_area:.2f}%")
    if revision_bits:
        print(f"  {revision_bits} revision bits, each tie cell with a tie of the other value beside it")
    if outside:
        print(f"  {len(outside)} cells in the band and channels, outside the logic area, the farthest "
              f"{max(outside):.2f} um from a group centre")
    if farthest:
        print(f"  farthest logic cell {farthest[1]} at {farthest[0]:.2f} um from a group centre, reach {reach:g} um")

    if not faults:
        lines = [f"# spare cells of {options.level} in {options.design}",
                 "# x and y are the placement origin of the DEF in um",
                 f"# {'instance':18} {'cell':26} {'group':5} {'x':>10} {'y':>10} orientation"]
        for name in spares:
            x, y, orient = components[name]["place"]
            lines.append(f"{name:20} {master_of(design, name):26} g{SPARE.fullmatch(name).group(1)}  "
                         f"{x:10.3f} {y:10.3f} {orient}")
        # the revision bits' tie cells and their partners, in the group rev
        if revision_ties:
            for name in sorted(name for name in components if fnmatch.fnmatchcase(name, revision_ties)
                               or name.startswith("revision_alternate_")):
                x, y, orient = components[name]["place"]
                lines.append(f"{name:20} {master_of(design, name):26} rev   {x:10.3f} {y:10.3f} {orient}")
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text("\n".join(lines) + "\n")
    finish(f", {len(spares)} spares in {len(groups)} groups listed in {options.report}")


if __name__ == "__main__":
    main()
