#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : routed clock-crossing delays against their bound
# ============================================================================
"""Usage: check_crossings.py REPORT_JSON [MARGIN_NS]

Every path between two of the design's clocks ends in a synchronizer, a Gray
pointer, a toggle or a quasi-static capture. Each of these tolerates a delay
of at most one period of the faster of its two clocks, less MARGIN_NS
(default 0). nextpnr reports the longest routed path of every clock pair, so
that path stands for the pair. Paths from or to a package pin are I/O budgets
and are listed apart. Exits 1 when a pair exceeds its bound, or when the
report lacks a section or a clock's target.
"""

import json
import sys


def clock_of(endpoint):
    edge, _, name = endpoint.partition(" ")
    return name if edge in ("posedge", "negedge") else None


def main(argv):
    if len(argv) not in (1, 2):
        sys.exit(__doc__)
    margin = float(argv[1]) if len(argv) == 2 else 0.0
    with open(argv[0]) as handle:
        report = json.load(handle)
    for section in ("fmax", "critical_paths"):
        if section not in report:
            sys.exit(f"check_crossings.py: report has no {section} section")

    periods = {name: 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}
    failed = False
    checked = 0

    print("%-40s %-40s %8s %8s %s" % ("from", "to", "delay", "bound", "result"))
    for path in report["critical_paths"]:
        source, target = clock_of(path["from"]), clock_of(path["to"])
        delay = sum(step["delay"] for step in path["path"])
        if source is None or target is None:
            print("%-40s %-40s %8.3f %8s %s" % (path["from"], path["to"], delay, "-", "I/O"))
            continue
        if source == target:
            continue
        missing = [clock for clock in (source, target) if clock not in periods]
        if missing:
            print(f"check_crossings.py: no target for clock {missing[0]}")
            failed = True
            continue
        bound = min(periods[source], periods[target]) - margin
        result = "met" if delay <= bound else "EXCEEDED"
        failed |= delay > bound
        checked += 1
        print("%-40s %-40s %8.3f %8.3f %s" % (source, target, delay, bound, result))

    if checked == 0:
        print("check_crossings.py: no path between two clocks in the report")
        failed = True
    print("%s: %d clock pairs checked" % ("FAIL" if failed else "PASS", checked))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
