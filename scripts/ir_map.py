"""Static drop of both rails as one PNG, from the sign-off run's voltage files."""
import argparse
import csv
import struct
import sys
import zlib

import numpy as np

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "%": "101001010100101", "-": "000000111000000", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111", "M": "101111111101101", "A": "010101111101101", "X": "101101010101101",
    "m": "000000111111101", "=": "000111000111000",
}


def draw_text(image, x, y, string, scale=3):
    for char in string:
        glyph = GLYPHS[char]
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 255
        x += 4 * scale


def colours(value):
    stops = np.array([[0.0, 40, 40, 160], [0.35, 40, 170, 200], [0.6, 120, 200, 60],
                      [0.8, 250, 200, 40], [1.0, 220, 30, 30]])
    value = np.clip(value, 0.0, 1.0)
    return np.stack([np.interp(value, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], axis=-1).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_drops(path, supply):
    drops = []
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"ir_map: {error}")
    with stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            sys.exit(f"ir_map: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            drops.append((float(row["X location"]), float(row["Y location"]), row["Instance"].replace("\\", ""),
                          abs(float(row["Voltage"]) - supply) * 1e3))
    if not drops:
        sys.exit(f"ir_map: {path} holds no point")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--macros", required=True, help="register-file outlines from flow/macro_boxes.tcl")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die_width, die_height = arguments.die
    limit_mv = arguments.supply * 1e3 * arguments.limit_pct / 100
    macros = {}
    for line in open(arguments.macros):
        name, *box = line.split()
        macros[name] = tuple(map(float, box))
    if not macros:
        sys.exit("ir_map: no register file in the outline list")

    scale = 3
    width, height = int(die_width * scale), int(die_height * scale)
    panels = []
    for net, level in (("VDD", arguments.supply), ("VSS", 0.0)):
        drops = read_drops(f"{arguments.ir}/{net}.voltage.csv", level)
        worst = max(drop for *_, drop in drops)
        grid = np.full((height, width), -1.0)
        macro_drop = {}
        for x, y, name, drop in drops:
            if name in macros:
                macro_drop[name] = max(drop, macro_drop.get(name, 0.0))
                continue
            i = min(height - 1, max(0, int((die_height - y) * scale)))
            j = min(width - 1, max(0, int(x * scale)))
            window = grid[max(0, i - 1):i + 2, max(0, j - 1):j + 2]
            np.maximum(window, drop, out=window)

        # the limit sits at the middle of the scale
        image = np.full((height, width, 3), 70, np.uint8)
        shaded = colours(grid / limit_mv / 2.0)
        image[grid >= 0] = shaded[grid >= 0]
        for name, (x0, y0, x1, y1) in macros.items():
            i0, i1 = int((die_height - y1) * scale), int((die_height - y0) * scale)
            j0, j1 = int(x0 * scale), int(x1 * scale)
            image[i0:i1, j0:j1] = colours(np.array(macro_drop.get(name, 0.0) / limit_mv / 2.0))
            image[i0:i1, [j0, j1 - 1]] = 255
            image[[i0, i1 - 1], j0:j1] = 255
        banner = np.zeros((28, width, 3), np.uint8)
        draw_text(banner, 6, 6, f"{net} MAX {worst:.1f} mV = {100 * worst / (arguments.supply * 1e3):.2f}%")
        panels.append(np.vstack([banner, image]))
        print(f"ir_map: {net} worst drop {worst:.2f} mV over {len(drops)} points")

    bar = np.zeros((40, width, 3), np.uint8)
    bar[4:18, 10:width - 10] = colours(np.linspace(0.0, 1.0, width - 20))[None, :, :]
    middle = 10 + (width - 20) // 2
    bar[2:20, middle] = 255
    draw_text(bar, 10, 22, "0")
    draw_text(bar, middle - 20, 22, f"{limit_mv:.0f} mV")
    draw_text(bar, width - 80, 22, f"{2 * limit_mv:.0f} mV")
    write_png(arguments.out, np.vstack([panels[0], np.zeros((6, width, 3), np.uint8), panels[1], bar]))
    print(f"ir_map: wrote {arguments.out}")


if __name__ == "__main__":
    main()
