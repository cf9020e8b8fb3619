#!/usr/bin/env python3
import re
import struct
import sys
import zlib

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes

def main():
    def_path, png_path, *lefs = sys.argv[1:]
    sizes = lef_sizes(lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    step = 2.0
    columns = int(die[2] / step) + 1
    rows = int(die[3] / step) + 1
    used = [[0.0] * columns for _ in range(rows)]
    macro = [[False] * columns for _ in range(rows)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        master = match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        x = float(match.group(3)) / units
        y = float(match.group(4)) / units
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width > 10:
            for row in range(int(y / step), min(rows, int((y + height) / step) + 1)):
                for column in range(int(x / step), min(columns, int((x + width) / step) + 1)):
                    macro[row][column] = True
            continue
        used[min(rows - 1, int((y + height / 2) / step))][min(columns - 1, int((x + width / 2) / step))] += width * height

    # FIGURES
    # Cell area over the row area of bins of 10 um, each bin with at least 20 um2 of rows.
    coarse = 10.0
    free = {}
    filled = {}
    row_height = min(height for width, height in sizes.values() if height > 0.2)
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x, y = float(match.group(1)) / units, float(match.group(2)) / units
        end = x + int(match.group(3)) * float(match.group(4)) / units
        while x < end - 1e-9:
            step_end = min(end, (int(x / coarse) + 1) * coarse)
            key = (int(x / coarse), int(y / coarse))
            free[key] = free.get(key, 0.0) + (step_end - x) * row_height
            x = step_end
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if match.group(2) not in sizes or match.group(2).startswith("FILLER"):
            continue
        width, height = sizes[match.group(2)]
        if width > 10:
            continue
        key = (int((float(match.group(3)) / units + width / 2) / coarse), int(float(match.group(4)) / units / coarse))
        filled[key] = filled.get(key, 0.0) + width * height
    shares = sorted(filled.get(key, 0.0) / area for key, area in free.items() if area >= 20.0)
    if not shares:
        raise SystemExit("density map: %s has no rows" % def_path)
    print("density: %d bins of %.0f um, median %.2f, 90th percentile %.2f, largest %.2f, %d over 0.85"
          % (len(shares), coarse, shares[len(shares) // 2], shares[int(len(shares) * 0.9)], shares[-1],
             sum(1 for share in shares if share > 0.85)))

    # Cells in grey by the share of their bin that they fill, macros in blue.
    scale = 5
    raw = bytearray()
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            if macro[row][column]:
                pixel = (40, 80, 160)
            else:
                level = min(255, int(255 * used[row][column] / (step * step)))
                pixel = (level, level, level)
            line += bytes(pixel) * scale
        for _ in range(scale):
            raw += b"\x00" + line

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw))) + chunk(b"IEND", b""))

if __name__ == "__main__":
    main()
