#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small picture of a routed design's placement
# ============================================================================
"""Usage: placement_png.py ROUTED_JSON OUT_PNG [LEGEND_TXT]

Each placed cell paints its tile, coloured by the top-level instance that owns
it (the first component of its hierarchical name). The legend goes to
LEGEND_TXT, or to OUT_PNG with the suffix .txt.
"""

import colorsys
import json
import re
import struct
import sys
import zlib

def palette(count):
    """Distinct colours, hues spread by the golden ratio, two brightness levels."""
    colours = []
    for i in range(count):
        hue = (i * 0.618033988749895) % 1.0
        value = 1.0 if i % 2 == 0 else 0.7
        colours.append(tuple(int(255 * c) for c in colorsys.hsv_to_rgb(hue, 0.85, value)))
    return colours

SCALE = 4
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def owner(name):
    name = name.lstrip("\\$")
    return name.split(".")[0] if "." in name else "(top)"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(argv):
    if len(argv) not in (2, 3):
        sys.exit(__doc__)
    with open(argv[0]) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    cells = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), owner(name)))
    if not cells:
        sys.exit("placement_png.py: no placed cell found")

    owners = sorted({o for _, _, o in cells})
    colour = dict(zip(owners, palette(len(owners))))
    # LFE5U-85F tile grid, so every picture shows the whole die
    width = max([127] + [x + 1 for x, _, _ in cells])
    height = max([96] + [y + 1 for _, y, _ in cells])
    pixels = [[(24, 24, 24)] * (width * SCALE) for _ in range(height * SCALE)]
    counts = {o: 0 for o in owners}
    for x, y, o in cells:
        counts[o] += 1
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                row[x * SCALE + dx] = colour[o]
    write_png(argv[1], width * SCALE, height * SCALE, pixels)

    legend = argv[2] if len(argv) == 3 else argv[1].rsplit(".", 1)[0] + ".txt"
    with open(legend, "w") as handle:
        for o in owners:
            handle.write("%-28s rgb%-16s %7d cells\n" % (o, colour[o], counts[o]))


if __name__ == "__main__":
    main(sys.argv[1:])
