#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table for the interface document, from the constraints
# ============================================================================
"""Usage: pin_table.py [--document] LPF IODB_JSON

Prints an RST simple table of every located pin with its direction, I/O
standard, bank, ball and the ball's special function. With --document it
prints the whole pin and bank plan instead, and fails on a pin without a ball
or I/O standard, or on a bank with two I/O voltages.
"""

import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pins import BANK_VOLTAGE  # noqa: E402

DIRECTION = {
    "ref_clk": "in", "reset_n": "in", "pps": "in", "spi_sclk": "in", "spi_cs_n": "in",
    "spi_mosi": "in", "spi_miso": "out, tri-state", "irq_n": "out, open drain",
    "du_rxc": "in", "du_rxd": "in", "du_rx_ctl": "in", "du_mdc": "out", "du_mdio": "inout",
    "du_phy_rst_n": "out", "du_phy_int_n": "in", "ru_txc": "out", "ru_txd": "out",
    "ru_tx_ctl": "out", "ru_mdc": "out", "ru_mdio": "inout", "ru_phy_rst_n": "out",
    "ru_phy_int_n": "in",
}


INTERFACE = {
    "ref_clk": "reference", "reset_n": "board reset", "pps": "PPS",
    "spi_sclk": "SPI register port", "spi_cs_n": "SPI register port",
    "spi_mosi": "SPI register port", "spi_miso": "SPI register port", "irq_n": "host interrupt",
    "du_rxc": "DU RGMII receive", "du_rxd": "DU RGMII receive", "du_rx_ctl": "DU RGMII receive",
    "du_mdc": "DU PHY management", "du_mdio": "DU PHY management",
    "du_phy_rst_n": "DU PHY management", "du_phy_int_n": "DU PHY management",
}

FUNCTION = {
    "ref_clk": "25 MHz reference to PLL A and PLL B", "reset_n": "board reset, active low",
    "pps": "pulse per second, rising edge", "spi_sclk": "SPI clock, mode 0",
    "spi_cs_n": "SPI chip select, active low", "spi_mosi": "SPI data to the device",
    "spi_miso": "SPI data from the device", "irq_n": "interrupt to the host, active low",
    "du_rxc": "RGMII receive clock", "du_rxd": "RGMII receive data", "du_rx_ctl": "RGMII RX_CTL",
    "du_mdc": "MDC", "du_mdio": "MDIO", "du_phy_rst_n": "PHY reset, active low",
    "du_phy_int_n": "PHY interrupt, active low", "ru_txc": "RGMII transmit clock",
    "ru_txd": "RGMII transmit data", "ru_tx_ctl": "RGMII TX_CTL", "ru_mdc": "MDC",
    "ru_mdio": "MDIO", "ru_phy_rst_n": "PHY reset, active low",
    "ru_phy_int_n": "PHY interrupt, active low",
}

PORTS_PER_BUS = 5


def read_plan(lpf, iodb):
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
    return rows


def print_table(header, rows):
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def interface_of(name):
    base, index = name.split("[")[0], index_of(name)
    if base in INTERFACE:
        return INTERFACE[base]
    if base == "ru_txd":
        return f"RU {index // 4} RGMII transmit"
    if base in ("ru_txc", "ru_tx_ctl"):
        return f"RU {index} RGMII transmit"
    first = index * PORTS_PER_BUS
    return f"RU {first} to {first + PORTS_PER_BUS - 1} PHY management"


def port_of(name):
    base, index = name.split("[")[0], index_of(name)
    if base == "ru_txd":
        return index // 4
    if base in ("ru_txc", "ru_tx_ctl"):
        return index
    return None


def function_of(name):
    base, index = name.split("[")[0], index_of(name)
    if base == "ru_txd":
        return f"RU {index // 4} {FUNCTION[base]}, bit {index % 4}"
    if base in ("ru_txc", "ru_tx_ctl"):
        return f"RU {index} {FUNCTION[base]}"
    if base.startswith("ru_"):
        first = index * PORTS_PER_BUS
        return f"RU {first} to {first + PORTS_PER_BUS - 1} {FUNCTION[base]}"
    if base.startswith("du_"):
        text = f"DU {FUNCTION[base]}"
        return f"{text}, bit {index}" if base == "du_rxd" else text
    return FUNCTION[base]


def bank_interfaces(names):
    ports = sorted({port_of(name) for name in names if port_of(name) is not None})
    interfaces = []
    for name in names:
        if port_of(name) is not None:
            if len(ports) == 1:
                text = f"RU {ports[0]} RGMII transmit"
            elif ports == list(range(ports[0], ports[-1] + 1)):
                text = f"RU {ports[0]} to {ports[-1]} RGMII transmit"
            else:
                text = "RU " + ", ".join(str(p) for p in ports) + " RGMII transmit"
        else:
            text = interface_of(name)
        if text not in interfaces:
            interfaces.append(text)
    return interfaces


def volts(standard):
    match = re.fullmatch(r"LVCMOS(\d)(\d)", standard or "")
    if not match:
        raise ValueError(f"no I/O voltage for standard {standard}")
    return f"{match.group(1)}.{match.group(2)} V"


def bottom_edge(package, meta, last_row, pins):
    """The requirements' DU PHY edge against the balls of the bottom banks"""
    balls = [meta[(p["row"], p["col"], p["pio"])] for p in package.values()
             if p["row"] == last_row and (p["row"], p["col"], p["pio"]) in meta]
    banks = sorted({m["bank"] for m in balls})
    functions = sorted(m.get("function", "").split("/")[0] for m in balls)
    clock_capable = [f for f in functions if f.startswith("PCLK") or "GPLL" in f]
    du_pins = [p for p in pins if p[0].startswith("du_")]
    du_banks = sorted({p[2] for p in du_pins})
    if not balls or not du_pins or not all(functions):
        raise ValueError("bottom-edge balls or DU pins not as this plan reads them")
    return (f"The requirements place the DU PHY at the bottom edge. The bottom edge of "
            f"this package is bank {', '.join(str(b) for b in banks)} alone, with "
            f"{len(balls)} balls, every one a configuration pin ({', '.join(functions)}) and "
            f"{len(clock_capable) or 'none'} of them clock-capable, and its VCCIO supplies "
            f"the configuration port. The DU PHY needs {len(du_pins)} pins with RXC on a "
            f"primary clock input, so they are on bank "
            f"{' and '.join(du_banks)} at the right edge, beside RU 9, and the requirement "
            f"is not met.")


def document(lpf, iodb):
    package = iodb["packages"]["CABGA381"]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    sites = re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', lpf)
    types = dict(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)', lpf))
    errors = []

    balls_per_bank, edge_of_bank = {}, {}
    last_row = max(p["row"] for p in package.values())
    last_col = max(p["col"] for p in package.values())
    for ball, pio in package.items():
        bank = meta.get((pio["row"], pio["col"], pio["pio"]), {}).get("bank")
        balls_per_bank[bank] = balls_per_bank.get(bank, 0) + 1
        edge = ("top" if pio["row"] == 0 else "bottom" if pio["row"] == last_row else
                "left" if pio["col"] == 0 else "right" if pio["col"] == last_col else "inner")
        edge_of_bank.setdefault(bank, set()).add(edge)

    pins, bank_pins = [], {}
    for name, site in sites:
        if site not in package:
            errors.append(f"{name}: ball {site} not in CABGA381")
            continue
        if name not in types:
            errors.append(f"{name}: no IO_TYPE")
            continue
        pio = package[site]
        info = meta[(pio["row"], pio["col"], pio["pio"])]
        bank = info["bank"]
        try:
            voltage = volts(types[name])
        except ValueError as error:
            errors.append(f"{name}: {error}")
            continue
        pins.append((name, site, str(bank), voltage, types[name], DIRECTION[name.split("[")[0]],
                     function_of(name), info.get("function", "")))
        bank_pins.setdefault(bank, []).append((name, voltage))

    bank_rows = []
    for bank in sorted(b for b in balls_per_bank if b is not None):
        used = bank_pins.get(bank, [])
        voltages = sorted({v for _, v in used})
        if len(voltages) > 1:
            errors.append(f"bank {bank}: mixed I/O voltages {voltages}")
        if voltages:
            vccio = voltages[0]
        elif bank in BANK_VOLTAGE:
            vccio = f"{BANK_VOLTAGE[bank][0]}.{BANK_VOLTAGE[bank][1]} V, kept free"
        else:
            vccio = "not used"
        interfaces = bank_interfaces([name for name, _ in used])
        bank_rows.append((str(bank), "/".join(sorted(edge_of_bank[bank])), vccio,
                          f"{len(used)} of {balls_per_bank[bank]}",
                          ", ".join(interfaces) or "none"))

    clock_rows = []
    for name, site, bank, _, _, direction, _, ball_function in pins:
        base = name.split("[")[0]
        if base in ("ref_clk", "du_rxc", "ru_txc"):
            if base == "du_rxc" and not ball_function.startswith("PCLKT"):
                errors.append(f"du_rxc on {site} ({ball_function or 'no clock function'})")
            use = {"ref_clk": "PLL reference input", "du_rxc": "primary clock input",
                   "ru_txc": "forwarded clock, ODDR output"}[base]
            clock_rows.append((name, direction, site, bank, ball_function or "none", use))

    if errors:
        for line in errors:
            print("pin_table:", line, file=sys.stderr)
        return 1

    voltage_count = {}
    for _, _, _, voltage, _, _, _, _ in pins:
        voltage_count[voltage] = voltage_count.get(voltage, 0) + 1
    used_banks = sorted(int(b) for b in {p[2] for p in pins})
    print(""".. ===========================================================================
.. pins_banks.rst : pins, banks and I/O voltages
.. ===========================================================================
.. Generated by tools/pin_table.py --document from the constraints file and
.. the Trellis package data (iodb.json). Edit the generator, not this file.

=================
Pin and Bank Plan
=================

1 Design
========
""")
    summary = (f"The device has {len(pins)} signal pins in banks "
               f"{', '.join(str(b) for b in used_banks[:-1])} and {used_banks[-1]} of the "
               "CABGA381 package. " +
               " and ".join(f"{count} pins run at {voltage}" for voltage, count in
                            sorted(voltage_count.items())) +
               ". Every RGMII pin is LVCMOS25, and every RU output is set to the fast "
               "slew rate. The DU receive clock enters on a primary clock input ball and "
               "the reference on a PLL input ball.")
    print(textwrap.fill(summary, 80))
    print("""
2 Banks
=======

Each bank's VCCIO follows from the I/O standards of its pins. The banks are
listed below with the interfaces they hold.
""")
    print_table(("Bank", "Edge", "VCCIO", "Pins used", "Interfaces"), bank_rows)
    print()
    print(textwrap.fill(bottom_edge(package, meta, last_row, pins), 80, break_on_hyphens=False))
    print("""
3 Clock pins
============

The clock pins and the ball function each one uses are listed below. The RU
transmit clocks are outputs of DDR registers and need no clock-capable ball.
""")
    print_table(("Pin", "Direction", "Ball", "Bank", "Ball function", "Use"), clock_rows)
    print("""
4 Pins
======

Every pin is listed below with its ball, bank, VCCIO and I/O standard. The
last column gives the special function of the ball, where it has one.
""")
    print_table(("Pin", "Ball", "Bank", "VCCIO", "Standard", "Direction", "Function",
                 "Ball function"), pins)
    return 0


def main(argv):
    if argv and argv[0] == "--document":
        if len(argv) != 3:
            sys.exit(__doc__)
        return document(open(argv[1]).read(), json.load(open(argv[2])))
    if len(argv) != 2:
        sys.exit(__doc__)
    rows = read_plan(open(argv[0]).read(), json.load(open(argv[1])))
    print_table(("Pin", "Direction", "Standard", "Bank", "Ball", "Function"), rows)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
