#!/usr/bin/env python3
# ============================================================================
# control_sets.py : flip-flop control sets of a synthesized netlist
# ============================================================================
"""Usage: control_sets.py SYNTH_JSON [TOP]

Counts the tile-level control sets of the ECP5 flip-flops: the clock net and
LSR net with their polarity and reset mode, which nextpnr makes the eight
flip-flops of a logic tile share. Also gives the sets of one flip-flop, the
sets of fewer than nine, and the fewest tiles that the flip-flops need when
each slice of two shares its clock enable.
"""

import collections
import json
import math
import sys

FLIP_FLOPS_PER_TILE = 8
SLICES_PER_TILE = 4
TILES = 10455


def tile_sets(module):
    sets = collections.defaultdict(collections.Counter)
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        pins = cell["connections"]
        params = cell.get("parameters", {})
        tile_key = (tuple(pins.get("CLK", [])), tuple(pins.get("LSR", [])),
                    params.get("SRMODE"), params.get("LSRMUX"), params.get("CLKMUX"))
        slice_key = (tuple(pins.get("CE", [])), params.get("CEMUX"))
        sets[tile_key][slice_key] += 1
    return sets


def summary(sets):
    sizes = [sum(enables.values()) for enables in sets.values()]
    tiles = 0
    for enables in sets.values():
        slices = sum(math.ceil(count / 2) for count in enables.values())
        tiles += math.ceil(slices / SLICES_PER_TILE)
    return {
        "flip_flops": sum(sizes),
        "sets": len(sets),
        "single": sum(1 for size in sizes if size == 1),
        "small": sum(1 for size in sizes if size < FLIP_FLOPS_PER_TILE + 1),
        "tiles": tiles,
    }


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    top = argv[2] if len(argv) == 3 else "fh_top"
    with open(argv[1]) as handle:
        netlist = json.load(handle)
    module = netlist.get("modules", {}).get(top)
    if module is None:
        print(f"control_sets: no module {top} in {argv[1]}", file=sys.stderr)
        return 1
    result = summary(tile_sets(module))
    if result["flip_flops"] == 0:
        print(f"control_sets: no TRELLIS_FF in {top}", file=sys.stderr)
        return 1
    print(f"flip-flops            {result['flip_flops']:>8}")
    print(f"tile-level sets       {result['sets']:>8}")
    print(f"  with one flip-flop  {result['single']:>8}")
    print(f"  with 1 to 8         {result['small']:>8}")
    print(f"fewest tiles          {result['tiles']:>8}  of {TILES} "
          f"({100 * result['tiles'] / TILES:.1f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
