import argparse
import collections
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

# colours of the function groups, largest group first, then of the fixed kinds
GROUP_COLOURS = [0xE67E22, 0x2980B9, 0x27AE60, 0x8E44AD, 0xC0392B, 0xD4AC0D, 0x16A085, 0x6D4C41, 0x00B8D4,
                 0xF1948A, 0x7DCEA0, 0x1A5276]
OTHER_COLOUR = 0xC8CED6
NORTH_COLOUR = 0xFF00CC
SPARE_COLOUR = 0x000000
MACRO_COLOUR = 0x2C3E50
BLOCK_COLOUR = 0xAFC4DE
DIE_COLOUR = 0x8A99AA
PIN_COLOUR = 0xC0392B

# a split group's parts smaller than this share of the cells fold back into the group
PART_SHARE = 0.03

# nets of more cells than this, such as clocks, resets and enables, tie no cell to a group
LOCAL_FANOUT = 16

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_masters(paths):
    """Size and class of every cell, block and macro that the LEF files define. The kit's files share the
    folder of the first, the technology LEF, and a BLOCK from another folder is a hardened level's abstract."""
    masters = {}
    kit = os.path.dirname(os.path.abspath(paths[0]))
    for path in paths:
        name = None
        hardened = os.path.dirname(os.path.abspath(path)) != kit
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "hardened": hardened}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    return masters


def statements(lines):
    """The DEF statements of one section, each from its dash to its semicolon."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            break
        if stripped.startswith("-"):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Die, placed components, signal pins and each net's components, in database units."""
    layout = {"units": 1000, "die": None, "components": {}, "pins": [], "nets": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                for statement in statements(stream):
                    found = COMPONENT.match(statement)
                    if found:
                        name, master, x, y, orient = found.groups()
                        layout["components"][name] = (master, int(x), int(y), orient)
            elif words[:1] == ["PINS"]:
                for statement in statements(stream):
                    if "USE POWER" in statement or "USE GROUND" in statement:
                        continue
                    shape = PIN_LAYER.search(statement)
                    placed = PIN_PLACED.search(statement)
                    if shape and placed:
                        layout["pins"].append((tuple(int(value) for value in shape.groups()),
                                               (int(placed.group(1)), int(placed.group(2)), placed.group(3))))
            elif words[:1] == ["NETS"]:
                for statement in statements(stream):
                    head = statement.split("+", 1)[0]
                    cells = {name for name in CONNECTION.findall(head) if name != "PIN"}
                    if 1 < len(cells) <= LOCAL_FANOUT:
                        layout["nets"].append(cells)
    return layout


def group_of(name):
    """The first level of the name below the top, generate blocks passed through, with indices dropped."""
    parts = [re.sub(r"\\?\[\d+\\?\]", "", part) for part in name.split(".")]
    parts = [part for part in parts if part]
    while len(parts) > 1 and parts[0].startswith("g_"):
        parts.pop(0)
    if len(parts) < 2 or "$" in parts[0]:
        return None
    return parts[0]


def assign_groups(cells, nets, most):
    """Named cells take the group of their name; synthesis's unnamed cells take the group of the nearest
    named cell through the netlist; big groups are split one level further down."""
    groups = {name: group_of(name) for name in cells}
    counts = collections.Counter(group for group in groups.values() if group)
    named = sum(counts.values())
    for group, count in list(counts.items()):
        if count > named / 5:
            for name in cells:
                if groups[name] == group:
                    below = group_of(name.split(".", 1)[1]) if "." in name else None
                    groups[name] = f"{group}.{below}" if below else group

    neighbours = collections.defaultdict(set)
    for net in nets:
        members = [name for name in net if name in groups]
        for name in members:
            neighbours[name].update(members)
    frontier = [name for name, group in groups.items() if group]
    while frontier:
        reached = []
        for name in frontier:
            for other in neighbours[name]:
                if groups[other] is None:
                    groups[other] = groups[name]
                    reached.append(other)
        frontier = reached

    counts = collections.Counter(group for group in groups.values() if group)
    for name, group in groups.items():
        if group and "." in group and counts[group] < PART_SHARE * len(cells):
            groups[name] = group.split(".")[0]
    counts = collections.Counter(group for group in groups.values() if group)
    kept = [group for group, _ in counts.most_common(most)]
    return {name: group if group in kept else None for name, group in groups.items()}, kept


def label_of(group):
    return " ".join(re.sub(r"^u_", "", part).replace("_", " ") for part in group.split("."))


def footprint(master, x, y, orient, masters, units):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--groups", type=int, default=len(GROUP_COLOURS))
    arguments = parser.parse_args()

    masters = read_masters(arguments.lef)
    design = read_def(arguments.layout)
    units = design["units"]
    die = db.Box(*design["die"])

    # cells, macros and hardened blocks; fill and taps are left out
    kinds = {"macro": [], "block": [], "cell": {}}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters:
            continue
        kind = masters[master]["class"]
        box = footprint(master, x, y, orient, masters, units)
        if kind.startswith("BLOCK") and masters[master]["hardened"]:
            kinds["block"].append(box)
        elif kind.startswith("BLOCK"):
            kinds["macro"].append(box)
        elif kind.startswith("CORE") and not kind.endswith(("SPACER", "WELLTAP")):
            kinds["cell"][name] = box
    groups, kept = assign_groups(kinds["cell"], design["nets"], arguments.groups)

    # cells above the hardened blocks' north edge stand out whatever their group
    north = max((box.top for box in kinds["block"]), default=None)

    picture = db.Layout()
    picture.dbu = 1.0 / units
    top = picture.create_cell("picture")
    styles = []

    def layer(label, colour, frame=None, pattern=0):
        index = picture.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, label, colour, frame if frame is not None else colour, pattern))
        return top.shapes(index)

    die_shapes = layer(None, 0xEEF1F5, DIE_COLOUR)
    die_shapes.insert(die)
    block_shapes = layer("slices" if kinds["block"] else None, BLOCK_COLOUR, 0x1F3A5F)
    for box in kinds["block"]:
        block_shapes.insert(box)
    group_shapes = {group: layer(label_of(group), colour) for group, colour in zip(kept, GROUP_COLOURS)}
    other_shapes = layer("other logic", OTHER_COLOUR)
    above = {name for name, box in kinds["cell"].items() if north is not None and box.bottom >= north}
    # pins first, so that the port buffers of the band under the north pins are drawn over them
    pin_shapes = layer(None, PIN_COLOUR)
    grow = die.width() // 400
    for (x1, y1, x2, y2), (x, y, _) in design["pins"]:
        pin_shapes.insert(db.Box(x + x1, y + y1, x + x2, y + y2).enlarged(grow, grow))
    north_shapes = layer("above the slices", NORTH_COLOUR) if above else None
    # spare cells and the revision bits' other ties, drawn a little larger, since each is a few sites wide
    spares = {name for name in kinds["cell"] if name.startswith(("spare_", "revision_alternate"))}
    spare_shapes = layer("spare cells", SPARE_COLOUR) if spares else None
    for name, box in kinds["cell"].items():
        if name in spares:
            spare_shapes.insert(box.enlarged(grow, grow))
        elif name in above:
            north_shapes.insert(box)
        else:
            group_shapes.get(groups[name], other_shapes).insert(box)
    macro_shapes = layer("SRAM macros", MACRO_COLOUR, 0x000000)
    for box in kinds["macro"]:
        macro_shapes.insert(box)

    # legend below the die, a swatch and a label for each shown kind
    entries = [(index, label) for index, label, *_ in styles if label]
    text_height = die.width() / 70
    columns = 4
    column_width = die.width() / columns
    legend_shapes = layer(None, 0x222222)
    generator = db.TextGenerator.default_generator()
    for number, (index, label) in enumerate(entries):
        x = die.left + (number % columns) * column_width
        y = die.bottom - (number // columns + 1) * text_height * 2.2
        swatch = db.Box(round(x), round(y), round(x + text_height * 1.6), round(y + text_height))
        top.shapes(picture.layer(index, 0)).insert(swatch)
        text = generator.text(label, picture.dbu, text_height * picture.dbu / generator.dheight())
        legend_shapes.insert(text.moved(round(x + text_height * 2.2), round(y)))

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "picture.oas")
        picture.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(path, True)
        view.max_hier()
        properties = view.begin_layers()
        while not properties.at_end():
            current = properties.current()
            number = current.source_layer
            _, _, colour, frame, pattern = styles[number - 1]
            current.fill_color = colour
            current.frame_color = frame
            current.dither_pattern = pattern
            current.width = 1
            view.set_layer_properties(properties, current)
            properties.next()
        view.zoom_fit()
        box = top.dbbox()
        margin = box.width() / 80
        view.zoom_box(box.enlarged(margin, margin))
        width = arguments.width
        height = round(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
        view.save_image(arguments.output, width, height)


if __name__ == "__main__":
    main()
