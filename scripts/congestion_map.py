#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Picture of global routing overflow
# ============================================================================

import argparse
import re
import struct
import sys
import zlib


def read_overflow(path):
    cells = []
    with open(path) as report:
        text = report.read()
    for entry in text.split("violation type: ")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if usage and box:
            cells.append((*map(float, box.groups()), int(usage.group(3)), entry.startswith("Vertical")))
    return cells


def read_def(path):
    die = None
    macros = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif "RM_IHPSG13" in line and "PLACED" in line or "RM_IHPSG13" in line and "FIXED" in line:
                place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                master = re.search(r"(RM_IHPSG13_\w+)", line).group(1)
                macros.append((master, int(place.group(1)), int(place.group(2)), place.group(3)))
            elif line.startswith("UNITS"):
                units = float(line.split()[3])
    return die, units, macros


SIZES = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Overflow of the global routes as a picture")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=3.6, help="um per pixel")
    options = parser.parse_args()

    cells = read_overflow(options.report)
    die, units, macros = read_def(options.layout)
    if die is None or not macros:
        sys.exit("congestion_map: no die area or SRAM in " + options.layout)
    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    width = int(die_w / options.scale) + 1
    height = int(die_h / options.scale) + 1
    pixels = bytearray([255] * width * height * 3)

    def paint(x0, y0, x1, y1, colour, blend=False):
        for y in range(max(0, int(y0 / options.scale)), min(height, int(y1 / options.scale) + 1)):
            for x in range(max(0, int(x0 / options.scale)), min(width, int(x1 / options.scale) + 1)):
                at = ((height - 1 - y) * width + x) * 3
                if blend:
                    pixels[at:at + 3] = bytes(min(pixels[at + k], colour[k]) for k in range(3))
                else:
                    pixels[at:at + 3] = bytes(colour)

    for master, x, y, orient in macros:
        w, h = SIZES.get(master, (0, 0))
        paint(x / units, y / units, x / units + w, y / units + h, (170, 170, 200))

    # overflow from yellow (1 track) to red (20 tracks or more)
    total = 0
    for x0, y0, x1, y1, overflow, vertical in cells:
        total += overflow
        level = min(overflow, 20) / 20.0
        paint(x0, y0, x1, y1, (255, int(230 * (1 - level)), 0), blend=True)

    write_png(options.output, width, height, pixels)
    print(f"congestion_map: {len(cells)} gcells over capacity, {total} tracks short, {options.output}")


if __name__ == "__main__":
    main()
