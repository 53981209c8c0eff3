import argparse
import re
import struct
import zlib

# 3 x 5 digits and signs for the scale's labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
}

# blue through green and yellow to red, then magenta past the limit
RAMP = [(0.0, (40, 60, 160)), (0.35, (40, 170, 200)), (0.6, (90, 190, 80)), (0.8, (240, 210, 50)),
        (1.0, (220, 40, 30))]
OVER = (200, 0, 200)
EMPTY = (235, 235, 235)
OUTLINE = (40, 40, 40)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (max(fraction, 0.0) - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    with open(def_path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / units, int(y) / units
            blocks[name.replace("\\", "")] = (left, bottom, left + width, bottom + height)
    return die, blocks


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def panel(path, ideal, supply, limit, label, die, blocks, width):
    scale = width / (die[2] - die[0])
    map_height = round((die[3] - die[1]) * scale)
    height = map_height + 40

    def pixel_of(x, y):
        return (min(width - 1, max(0, int((x - die[0]) * scale))),
                min(map_height - 1, max(0, map_height - 1 - int((y - die[1]) * scale))))

    # worst drop of the pins in each pixel; a block is fed at one node, which stands for its whole footprint
    drop = [None] * (width * map_height)
    block_drop = {}
    worst = 0.0
    with open(path) as source:
        source.readline()
        for line in source:
            instance, _, _, x, y, volts = line.rstrip("\n").split(",")
            instance = instance.replace("\\", "")
            percent = 100 * abs(float(volts) - ideal) / supply
            worst = max(worst, percent)
            if instance in blocks:
                block_drop[instance] = max(block_drop.get(instance, 0.0), percent)
                continue
            column, row = pixel_of(float(x), float(y))
            index = row * width + column
            if drop[index] is None or drop[index] < percent:
                drop[index] = percent
    for name, percent in block_drop.items():
        left, bottom, right, top = blocks[name]
        column0, row1 = pixel_of(left, bottom)
        column1, row0 = pixel_of(right, top)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                drop[row * width + column] = percent

    # close the gaps between pins with their neighbours' figures
    for _ in range(3):
        grown = drop[:]
        for index, value in enumerate(drop):
            if value is not None:
                continue
            row, column = divmod(index, width)
            near = [drop[r * width + c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                    if 0 <= r < map_height and 0 <= c < width and drop[r * width + c] is not None]
            if near:
                grown[index] = max(near)
        drop = grown

    pixels = [EMPTY if value is None else colour(value / limit) for value in drop]
    pixels += [(255, 255, 255)] * (width * (height - map_height))
    for left, bottom, right, top in blocks.values():
        column0, row1 = pixel_of(left, bottom)
        column1, row0 = pixel_of(right, top)
        for column in range(column0, column1 + 1):
            pixels[row0 * width + column] = pixels[row1 * width + column] = OUTLINE
        for row in range(row0, row1 + 1):
            pixels[row * width + column0] = pixels[row * width + column1] = OUTLINE

    # scale from no drop to the limit, with its ends and the worst drop written beside it
    bar_left, bar_right, bar_top = 60, width - 260, map_height + 12
    for column in range(bar_left, bar_right):
        rgb = colour((column - bar_left) / (bar_right - bar_left - 1))
        for row in range(bar_top, bar_top + 14):
            pixels[row * width + column] = rgb

    def text(string, left, top, size=3):
        for position, character in enumerate(string):
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for bit, on in enumerate(glyph):
                if on == "1":
                    row, column = divmod(bit, 3)
                    for dy in range(size):
                        for dx in range(size):
                            pixels[(top + row * size + dy) * width + left + position * 4 * size + column * size + dx] = OUTLINE
    text("0%", 12, bar_top)
    text(f"{limit:.1f}%", bar_right + 8, bar_top)
    text(f"{label} {worst:.2f}%", bar_right + 90, bar_top)
    return pixels, height, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the sign-off ir check, with NET.voltage.csv")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros and hardened blocks")
    parser.add_argument("--supply", type=float, required=True, help="the supply that the drop is a share of")
    parser.add_argument("--limit", type=float, required=True, help="drop in percent at the top of the scale")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    # one map for each rail, the supply above the ground
    die, blocks = read_layout(arguments.layout, arguments.lef)
    pixels, height = [], 0
    for net, ideal in ((arguments.power, arguments.supply), (arguments.ground, 0.0)):
        rail, rail_height, worst = panel(f"{arguments.ir}/{net}.voltage.csv", ideal, arguments.supply, arguments.limit, net,
                                         die, blocks, arguments.width)
        pixels += rail
        height += rail_height
        print(f"{net}: worst drop {worst:.3f}%")
    write_png(arguments.output, pixels, arguments.width, height)
    print(f"{arguments.output}: {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
