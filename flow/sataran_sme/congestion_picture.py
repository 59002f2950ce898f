# Congestion map of the top

import os
import re
import struct
import sys
import zlib

# Read the die, the blocks and the congestion report
def read_def(path):
    die = None
    units = 1000
    blocks = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:2] + numbers[-2:]]
            else:
                match = pattern.match(line)
                if match and (match.group(2).startswith("fakeram") or match.group(2) == "sme_lane"):
                    blocks.append((match.group(2), int(match.group(4)) / units, int(match.group(5)) / units,
                                   match.group(6)))
            if line.startswith("PINS"):
                break
    return die, blocks


def read_report(path):
    cells = []
    # The router writes no report when no gcell is crowded
    if not os.path.exists(path):
        return cells
    excess = None
    direction = None
    with open(path) as file:
        for line in file:
            match = re.search(r"violation type: (\w+)", line)
            if match:
                direction = match.group(1)
            match = re.search(r"congestion:(\d+)", line)
            if match:
                excess = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and excess is not None:
                cells.append((direction, excess) + tuple(float(value) for value in match.groups()))
                excess = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, picture = sys.argv[1:4]
    lef_sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}
    lane_lef = os.environ.get("LANE_LEF", "build/sme_lane/sme_lane.lef")
    with open(lane_lef) as file:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read())
        lef_sizes["sme_lane"] = (float(match.group(1)), float(match.group(2)))
    die, blocks = read_def(def_path)
    cells = read_report(report_path)
    width = 1200
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def box(x1, y1, x2, y2, colour, outline=False):
        left = max(0, int((x1 - die[0]) * scale))
        right = min(width - 1, int((x2 - die[0]) * scale))
        top = max(0, height - 1 - int((y2 - die[1]) * scale))
        bottom = min(height - 1, height - 1 - int((y1 - die[1]) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if outline and top < row < bottom and left < column < right:
                    continue
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Draw the blocks, then each crowded gcell coloured by its excess
    for master, x, y, orient in blocks:
        block_width, block_height = lef_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            block_width, block_height = block_height, block_width
        box(x, y, x + block_width, y + block_height, (60, 60, 90))
        box(x, y, x + block_width, y + block_height, (140, 140, 190), outline=True)
    top_excess = max([cell[1] for cell in cells] + [1])
    for direction, excess, x1, y1, x2, y2 in sorted(cells, key=lambda cell: cell[1]):
        share = min(1.0, excess / max(4.0, top_excess / 2.0))
        if direction == "Horizontal":
            colour = (255, int(200 * (1 - share)), 0)
        else:
            colour = (int(200 * (1 - share)), 255, 255)
        box(x1, y1, x2, y2, colour)
    write_png(picture, width, height, pixels)
    horizontal = sum(cell[1] for cell in cells if cell[0] == "Horizontal")
    vertical = sum(cell[1] for cell in cells if cell[0] == "Vertical")
    print(f"congestion picture: wrote {picture}, {len(cells)} crowded gcells, "
          f"{horizontal} tracks short horizontally and {vertical} vertically")


main()
