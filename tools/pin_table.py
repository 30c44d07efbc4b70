#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table for the interface document, from the constraints
# ============================================================================
"""Usage: pin_table.py LPF IODB_JSON

Prints an RST simple table of every located pin with its direction, I/O
standard, bank, ball and the ball's special function.
"""

import json
import re
import sys

DIRECTION = {
    "ref_clk": "in", "reset_n": "in", "pps": "in", "spi_sclk": "in", "spi_cs_n": "in",
    "spi_mosi": "in", "spi_miso": "out, tri-state", "irq_n": "out, open drain",
    "du_rxc": "in", "du_rxd": "in", "du_rx_ctl": "in", "du_mdc": "out", "du_mdio": "inout",
    "du_phy_rst_n": "out", "du_phy_int_n": "in", "ru_txc": "out", "ru_txd": "out",
    "ru_tx_ctl": "out", "ru_mdc": "out", "ru_mdio": "inout", "ru_phy_rst_n": "out",
    "ru_phy_int_n": "in",
}


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    lpf = open(argv[0]).read()
    iodb = json.load(open(argv[1]))
    package = iodb["packages"]["CABGA381"]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    types = dict(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)', lpf))
    rows = []
    for name, site in re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', lpf):
        pio = package[site]
        info = meta[(pio["row"], pio["col"], pio["pio"])]
        base = name.split("[")[0]
        rows.append((name, DIRECTION[base], types[name], str(info["bank"]), site,
                     info.get("function", "")))
    widths = [max(len(r[i]) for r in rows + [("Pin", "Direction", "Standard", "Bank",
                                               "Ball", "Function")]) for i in range(6)]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(("Pin", "Direction", "Standard", "Bank", "Ball",
                                                "Function"), widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1:])
