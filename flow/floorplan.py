# ============================================================================
# floorplan.py : placement regions for nextpnr-ecp5 (--pre-place)
# ============================================================================

import re

# ============================================================================
# Regions, inclusive tile coordinates (x 0 and 126 are the I/O columns)
# ============================================================================

# Each RU port's filter, queue and transmit port share one band beside its
# pins: ports 0 to 4 on the left, 5 to 9 on the right, top to bottom in pin
# order. The store, builder, receive unit, time base, counters and register
# port are left to the placer, which puts them between the bands.
COLUMNS = {"left": (1, 42), "right": (84, 125)}
BANDS   = [(1, 18), (19, 37), (38, 56), (57, 75), (76, 93)]

regions = {}
for port in range(10):
    side = "left" if port < 5 else "right"
    x0, x1 = COLUMNS[side]
    y0, y1 = BANDS[port % 5]
    name = f"port{port}"
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    regions[name] = 0

# ============================================================================
# Cells by instance path
# ============================================================================

patterns = [
    (re.compile(r"^portpath\.port\[(\d+)\]\."), "port{}"),
    (re.compile(r"^ports\[(\d+)\]\.txport\."),  "port{}"),
]

# Logic only. I/O logic sits at its pin and block RAM in fixed rows.
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

for name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    for pattern, region in patterns:
        match = pattern.match(name)
        if match:
            target = region.format(int(match.group(1)))
            ctx.constrainCellToRegion(name, target)
            regions[target] += 1
            break

for name, count in sorted(regions.items()):
    print(f"floorplan: {name} {count} cells")
