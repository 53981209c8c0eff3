import argparse
import os
import re


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        components[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units,
                                      found.group(5))
    straps = {}
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for entry in section.split(";"):
        net = re.search(r"-\s+(\S+)", entry)
        if not net:
            continue
        for found in re.finditer(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
            width, x, y0, x1, y1 = found.groups()
            if x1 not in ("*", x):
                continue
            straps.setdefault(net.group(1), []).append(
                (int(x) / units, int(width) / units, int(y0) / units, int(y1) / units))
    return die, components, straps


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True, help="the top's DEF with its power grid")
    parser.add_argument("--slice-def", required=True, help="the slice's placed DEF, for its macro columns")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    pitch = float(os.environ["BUMP_PITCH"])
    pad = float(os.environ["BUMP_PAD"])

    die, components, straps = read_def(arguments.top_def)
    _, slice_components, _ = read_def(arguments.slice_def)
    sizes = read_sizes(arguments.lef)

    # the slices' macro columns in the top's coordinates
    columns = []
    for name, (master, x, y, orient) in components.items():
        if master != "pa_slice":
            continue
        for inner_master, inner_x, inner_y, inner_orient in slice_components.values():
            if inner_master in sizes and inner_master.startswith("fakeram"):
                width, height = sizes[inner_master]
                columns.append((x + inner_x, x + inner_x + width, y + inner_y, y + inner_y + height))
    columns = sorted(set(tuple(round(value, 3) for value in column) for column in columns))

    def under(net, x, y):
        points = []
        for centre, width, low, high in straps.get(net, []):
            if abs(centre - x) <= pad / 2 - width / 2:
                points += [(round(centre, 3), round(y + offset, 3)) for offset in (-pad / 4, 0.0, pad / 4)
                           if low <= y + offset <= high]
        return points

    # the bump grid fits the die with its pads inside; its offsets and the checkerboard's phase are
    # chosen so that the most VDD pads lie over a macro column, and then for the most feed points
    count_x = int((die[2] - die[0] - pad) // pitch) + 1
    count_y = int((die[3] - die[1] - pad) // pitch) + 1
    spare_x = die[2] - die[0] - pad - (count_x - 1) * pitch
    spare_y = die[3] - die[1] - pad - (count_y - 1) * pitch
    first_y = die[1] + pad / 2 + spare_y / 2
    best = None
    for step in range(int(spare_x / 0.25) + 1):
        first_x = die[0] + pad / 2 + step * 0.25
        for phase in (0, 1):
            covered = points = 0
            for row in range(count_y):
                for column in range(count_x):
                    net = "VDD" if (row + column + phase) % 2 == 0 else "VSS"
                    x = first_x + column * pitch
                    y = first_y + row * pitch
                    fed = under(net, x, y)
                    if not fed:
                        points = None
                        break
                    points += len(fed)
                    covered += net == "VDD" and any(left < x + pad / 2 and x - pad / 2 < right and bottom <= y <= top
                                                    for left, right, bottom, top in columns)
                if points is None:
                    break
            if points is not None and (best is None or (covered, points) > best[:2]):
                best = (covered, points, first_x, phase)
    if best is None:
        raise SystemExit("no bump grid has an M9 strap of its net under every pad")
    covered, _, first_x, phase = best

    # each pad feeds its net at three points along every strap of that net under it
    sources = {"VDD": [], "VSS": []}
    bumps = []
    for row in range(count_y):
        for column in range(count_x):
            net = "VDD" if (row + column + phase) % 2 == 0 else "VSS"
            points = under(net, first_x + column * pitch, first_y + row * pitch)
            sources[net] += points
            bumps.append((net, len(points)))

    with open(arguments.output, "w") as out:
        out.write("# generated by flow/bump_map.py from the top's power grid: pads of "
                  f"{pad:g} um on a {pitch:g} um pitch, each fed at the M9 straps under it\n")
        out.write("[power]\n")
        for net, points in sources.items():
            out.write(f"sources.{net} = [\n")
            for x, y in points:
                out.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    vdd = sum(1 for net, *_ in bumps if net == "VDD")
    print(f"{len(bumps)} bumps, {count_x} x {count_y}, {vdd} VDD, {covered} of them over the slices' macro columns, "
          f"{sum(len(points) for points in sources.values())} feed points")


if __name__ == "__main__":
    main()
