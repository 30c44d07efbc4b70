#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pin plan against the top's ports and the package banks
# ============================================================================
"""Usage: check_pins.py LPF TOP_SV IODB_JSON

Fails unless every top-level port bit has exactly one LOCATE and one IO_TYPE,
no ball is used twice, every bank holds one I/O voltage and the one the pin
plan gives it, the DU receive clock is on PCLKT3_0, the reference is on a PLL
input, and both input clocks carry their FREQUENCY.
"""

import json
import re
import sys

BANK_VOLTAGE = {0: "33", 1: "25", 2: "25", 3: "25", 6: "25", 7: "25"}
CLOCKS = {"ref_clk": 25.0, "du_rxc": 125.0}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|tri|wire)?\s*(?:tri\s*)?"
                  r"(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")


def port_bits(top_text):
    params = {"NUM_PORTS": 10}
    bits = []
    for line in top_text.split(");", 1)[0].splitlines():
        match = PORT.match(line.split("//")[0])
        if not match:
            continue
        width, name = match.group(2), match.group(3)
        if width is None:
            bits.append(name)
            continue
        high = eval(width[1:-1].split(":")[0], {}, params)
        bits.extend(f"{name}[{i}]" for i in range(high + 1))
    return bits


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    lpf = open(argv[0]).read()
    bits = port_bits(open(argv[1]).read())
    iodb = json.load(open(argv[2]))
    package = iodb["packages"]["CABGA381"]
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    errors = []

    sites = {}
    for name, site in re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', lpf):
        if name in sites:
            errors.append(f"{name}: located twice")
        sites[name] = site
    types = {}
    for name, rest in re.findall(r'IOBUF\s+PORT\s+"([^"]+)"\s+([^;]*);', lpf):
        match = re.search(r"IO_TYPE=(\w+)", rest)
        if name in types:
            errors.append(f"{name}: IO_TYPE given twice")
        types[name] = match.group(1) if match else None

    if not bits:
        errors.append("no port found in the top")
    for bit in bits:
        if bit not in sites:
            errors.append(f"{bit}: no LOCATE")
        if not types.get(bit):
            errors.append(f"{bit}: no IO_TYPE")
    for name in set(sites) | set(types):
        if name not in bits:
            errors.append(f"{name}: constrained but not a port of the top")

    used = {}
    bank_voltage = {}
    for name, site in sites.items():
        if site in used:
            errors.append(f"ball {site}: used by {used[site]} and {name}")
        used[site] = name
        if site not in package:
            errors.append(f"{name}: ball {site} not in CABGA381")
            continue
        pio = package[site]
        info = meta.get((pio["row"], pio["col"], pio["pio"]), {})
        bank = info.get("bank")
        voltage = re.sub(r"\D", "", types.get(name) or "")
        if bank not in BANK_VOLTAGE:
            errors.append(f"{name}: ball {site} in bank {bank}, which the plan leaves unused")
        elif voltage != BANK_VOLTAGE[bank]:
            errors.append(f"{name}: {types.get(name)} in bank {bank}, planned at "
                          f"{BANK_VOLTAGE[bank][0]}.{BANK_VOLTAGE[bank][1]} V")
        bank_voltage.setdefault(bank, set()).add(voltage)
        function = info.get("function", "")
        if name == "du_rxc" and function != "PCLKT3_0":
            errors.append(f"du_rxc on {site} ({function or 'no clock function'}), not PCLKT3_0")
        if name == "ref_clk" and "GPLL" not in function and "PCLK" not in function:
            errors.append(f"ref_clk on {site}, which is neither a PLL input nor clock-capable")
    for bank, voltages in bank_voltage.items():
        if len(voltages) > 1:
            errors.append(f"bank {bank}: mixed I/O voltages {sorted(voltages)}")

    for clock, mhz in CLOCKS.items():
        match = re.search(r'FREQUENCY\s+PORT\s+"%s"\s+([\d.]+)\s*MHz' % clock, lpf)
        if not match:
            errors.append(f"{clock}: no FREQUENCY")
        elif abs(float(match.group(1)) - mhz) > 1e-6:
            errors.append(f"{clock}: FREQUENCY {match.group(1)} MHz, expected {mhz}")

    for line in errors:
        print("check_pins:", line)
    print(f"check_pins: {len(bits)} pins, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
