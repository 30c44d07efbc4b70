#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : utilization, clocks and crossings of a nextpnr run
# ============================================================================
"""Usage: pnr_summary.py REPORT_JSON NEXTPNR_LOG

Prints resource use against the device, each clock's Fmax against its
target, the worst path of every clock pair, and exits 1 when a clock misses
its target, a section of the report is missing or the log has an error.
"""

import json
import re
import sys

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"), ("flip-flop", "TRELLIS_FF"), ("EBR", "DP16KD"),
    ("PLL", "EHXPLLL"), ("I/O", "TRELLIS_IO"), ("I/O logic", "IOLOGIC"),
    ("I/O logic, S", "SIOLOGIC"), ("global buffer", "DCCA"), ("LUT RAM", "TRELLIS_RAMW"),
]


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    with open(argv[0]) as handle:
        report = json.load(handle)
    with open(argv[1], errors="replace") as handle:
        log = handle.read()
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            sys.exit(f"pnr_summary.py: report has no {section} section")

    failed = False
    print("%-14s %8s %8s %6s" % ("resource", "used", "device", "use"))
    for label, key in RESOURCES:
        entry = report["utilization"].get(key)
        if entry is None:
            print(f"pnr_summary.py: no {key} in utilization")
            failed = True
            continue
        used, avail = entry["used"], entry["available"]
        print("%-14s %8d %8d %5.1f%%" % (label, used, avail, 100.0 * used / max(avail, 1)))

    print()
    print("%-34s %10s %10s %6s" % ("clock", "Fmax MHz", "target", "result"))
    for clock, entry in sorted(report["fmax"].items()):
        ok = entry["achieved"] >= entry["constraint"]
        failed |= not ok
        print("%-34s %10.2f %10.2f %6s" % (clock, entry["achieved"], entry["constraint"],
                                            "met" if ok else "FAIL"))

    print()
    print("worst path per clock pair (ns):")
    for path in report["critical_paths"]:
        total = sum(step["delay"] for step in path["path"])
        first = path["path"][0]["from"]["cell"] if path["path"] else "?"
        last = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        print("  %-22s -> %-22s %7.3f  %s -> %s" % (path["from"], path["to"], total, first, last))

    errors = [line for line in log.splitlines() if re.match(r"^ERROR:", line)]
    for line in errors:
        print(line)
    if errors or failed:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
