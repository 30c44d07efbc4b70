#!/usr/bin/env python3
# ============================================================================
# check_crossings.py : routed clock-crossing delays against their bound
# ============================================================================
"""Usage: check_crossings.py REPORT_JSON [MARGIN_NS]

Reads the detailed net timings of a nextpnr report (--detailed-timing-report)
and finds every arc whose launch and capture clocks differ. Each arc must
belong to one of the crossings of CROSSINGS, named by its sink and, for a
quasi-static bus, by its driver. Synchronizer inputs, Gray pointers, captures
and held requests are bounded by one period of the faster clock of the pair,
less MARGIN_NS (default 0), counting the arrival and the sink's setup time.
Reset assertions, pins into synchronizers and outputs to pins are listed
without a bound. Exits 1 when an arc exceeds its bound, an arc belongs to no
crossing or comes from a clock its crossing does not name, a crossing listed
as always present is missing, nextpnr's worst path of a clock pair is longer
than every arc found for that pair, or the report lacks a section or a
clock's target.
"""

import json
import re
import sys
from collections import defaultdict

CLOCK_NAMES = {
    "posedge $glbnet$ctl_clk": "ctl",
    "posedge $glbnet$dp_clk": "dp",
    "posedge $glbnet$tx_clk": "tx",
    "posedge $glbnet$du_rxc$TRELLIS_IO_IN": "du_rx",
    "<async>": "async",
}

# Setup times of the speed-8 database for the sink ports a crossing reaches
SETUP_NS = {"M": 0.0, "DI": 0.0, "CE": 0.0, "LSR": 0.287, "RSTB": 0.449, "I": 0.0, "T": 0.0}

FF = r"_TRELLIS_FF_Q(?:_\d+)?"
META = r"\.meta" + FF + r"\.(?:M|DI)"
PORTS = r"ports\[\d+\]\.txport\."
MIRRORS = r"ctl\.(?:dp_global_crossing|tx_guard_crossing|port_crossings\[\d+\]\.(?:dp|tx)_port_crossing)"
SYNCS = r"(?:ctl\.(?:rx_cfg|tod|trim|filter)_crossing|" + PORTS + r"remap_sync|time_dp\.sync_snapshot)"
COUNTERS = r"(?:rx|dp|tx)_counters\.held(?:_kind|_index|_group|_member)?" + FF

# Crossings: name, kind, clock pairs (launch>capture), sink pattern, driver
# pattern. Kinds with a bound: sync, capture, request, answer, model.
CROSSINGS = [
    ("DU FIFOs, pointers and flush", "sync", "du_rx>dp dp>du_rx",
     r"rx\.(?:data|record)_fifo\.sync_(?:read_pointer|write_pointer|request|acknowledge|read_reset)" + META, None),
    ("port FIFOs, pointers and flush", "sync", "dp>tx tx>dp",
     PORTS + r"(?:port|record)_fifo\.sync_(?:read_pointer|write_pointer|request|acknowledge|read_reset)" + META,
     None),
    ("configuration mirror, handshake", "sync", "ctl>dp ctl>tx dp>ctl tx>ctl",
     MIRRORS + r"\.sync_(?:request|acknowledge)" + META, None),
    ("configuration mirror, capture", "capture", "ctl>dp ctl>tx",
     r".*\.(?:M|DI|CE)", r"ctl\.registers\.\w+" + FF),
    ("transmit addresses and VLAN, capture", "capture", "ctl>tx",
     r"ctl\.port_crossings\[\d+\]\.(?:da|sa|vlan_id)" + FF + r"\.(?:M|DI|CE)", None),
    ("configuration syncs, handshake", "sync", "ctl>du_rx du_rx>ctl ctl>dp dp>ctl ctl>tx tx>ctl tx>dp dp>tx",
     SYNCS + r"\.sync_(?:request|acknowledge)" + META, None),
    ("configuration syncs, capture", "capture", "ctl>du_rx ctl>dp ctl>tx tx>dp",
     r".*\.(?:M|DI)", SYNCS + r"\.hold" + FF),
    ("register bridges, toggles and far reset", "sync",
     "ctl>du_rx ctl>dp ctl>tx du_rx>ctl dp>ctl tx>ctl",
     r"ctl\.bridges\[\d\]\.bridge\.sync_(?:request|answer|far_reset)" + META, None),
    ("register bridges, held request", "request", "ctl>du_rx ctl>dp ctl>tx",
     r".*\.(?:M|DI|CE|LSR)", r"ctl\.bridges\[\d\]\.bridge\.request_(?:addr|write)" + FF),
    ("register bridges, held request", "request", "ctl>du_rx ctl>dp ctl>tx",
     r"(?:" + COUNTERS + r"|ctl\.tx_(?:local_data|local_done|ns_latched)" + FF
     + r"|ctl\.bridges\[\d\]\.bridge\.(?:asking|accepted)" + FF + r")\.(?:M|DI|CE|LSR)", None),
    ("register bridges, held answer", "answer", "du_rx>ctl dp>ctl tx>ctl",
     r"ctl\.bridges\[\d\]\.bridge\.ctl_(?:data|ok)" + FF + r"\.(?:M|DI)", None),
    ("ingress history, Gray record count", "sync", "du_rx>ctl",
     r"ctl\.histories\[0\]\.history\.gray_count\.sync_count" + META, None),
    ("egress history counts, toggles", "sync", "ctl>tx tx>ctl",
     r"ctl\.sync_count_(?:request|answer)" + META, None),
    ("egress history counts, held history number", "request", "ctl>tx",
     r"ctl\.count_held" + FF + r"\.(?:M|DI|CE)", None),
    ("egress history counts, held count", "answer", "tx>ctl",
     r"ctl\.count_data" + FF + r"\.(?:M|DI)", None),
    ("header histories, read register clear", "model", "ctl>du_rx ctl>tx",
     r"ctl\.histories\[\d+\]\.history\.slots\.\d+\.\d+\.RSTB", None),
    ("clock monitor, activity toggle", "sync", "du_rx>ctl",
     r"ctl\.clock_monitor\.sync_activity" + META, None),
    ("status into ctl", "sync", "dp>ctl tx>ctl async>ctl",
     r"ctl\.sync_status" + META, None),
    ("time step toggle into ctl", "sync", "tx>ctl",
     r"ctl\.sync_time_step\.sync_toggle" + META, None),
    ("soft tx reset toggle", "sync", "ctl>tx",
     r"clocks\.sync_soft_tx\.sync_toggle" + META, None),
    ("ingress gate and numerology into du_rx", "sync", "dp>du_rx",
     r"sync_du_inputs" + META, None),
    ("du_rx and tx resets into dp", "sync", "du_rx>dp tx>dp",
     r"sync_dp_inputs" + META, None),
    ("DU-loss flush into the ports", "sync", "dp>tx",
     PORTS + r"sync_du_flush" + META, None),
    ("Gray time and valid flag into dp", "sync", "tx>dp",
     r"time_dp\.sync_(?:t64|valid)" + META, None),
    ("reset synchronizers, asynchronous assertion", "reset",
     "async>ctl async>tx async>dp async>du_rx ctl>tx ctl>dp ctl>du_rx",
     r"clocks\.(?:sync_(?:ctl|tx|dp|du)\.chain|(?:ctl|tx|dp|du)_rst|sync_soft_tx\.dst_rst)" + FF + r"\.LSR", None),
    ("pins into synchronizers", "pin", "async>ctl async>tx",
     r"(?:sync_pps|ctl\.spi\.sync_pins|ctl\.mdio_masters\[\d\]\.master\.sync_mdio)" + META, None),
    ("outputs to pins", "io", "ctl>async tx>async",
     r"[\w\[\]]+\$tr_io\.(?:I|T)", None),
]
BOUNDED = {"sync", "capture", "request", "answer", "model"}

# Path totals are sums of rounded steps
TOLERANCE_NS = 0.01

# Crossings every routed run of the whole design must show
REQUIRED = {name for name, kind, *_ in CROSSINGS if kind in BOUNDED}


def arcs(report):
    """Every arc of the detailed timings as (launch, capture, driver, sink, delay).
    nextpnr names one launch clock per net. Where a net carries several, the
    others are not named and launch is None."""
    for net in report["detailed_net_timings"]:
        by_sink = defaultdict(list)
        for endpoint in net["endpoints"]:
            by_sink[endpoint["cell"] + "." + endpoint["port"]].append(endpoint)
        launch_count = max(len(entries) // len({e["event"] for e in entries}) for entries in by_sink.values())
        for sink, entries in by_sink.items():
            for endpoint in entries:
                launch = net["event"] if launch_count == 1 else None
                yield launch, endpoint["event"], net["driver"], sink, endpoint["delay"][1]


def classify(driver, sink):
    for row in CROSSINGS:
        name, kind, pairs, sink_pattern, driver_pattern = row
        if not re.fullmatch(sink_pattern, sink):
            continue
        if driver_pattern and not re.fullmatch(driver_pattern, driver):
            continue
        return row
    return None


def main(argv):
    if len(argv) not in (1, 2):
        sys.exit(__doc__)
    margin = float(argv[1]) if len(argv) == 2 else 0.0
    with open(argv[0]) as handle:
        report = json.load(handle)
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            sys.exit(f"check_crossings.py: report has no {section} section")

    periods = {}
    for name, entry in report["fmax"].items():
        short = CLOCK_NAMES.get("posedge " + name)
        if short is None:
            sys.exit(f"check_crossings.py: unknown clock {name}")
        periods[short] = 1000.0 / entry["constraint"]

    # nextpnr's worst path of each clock pair, setup included
    reported = {}
    for path in report["critical_paths"]:
        source, capture = CLOCK_NAMES.get(path["from"]), CLOCK_NAMES.get(path["to"])
        if source is None or capture is None:
            sys.exit(f"check_crossings.py: unknown clock in {path['from']} -> {path['to']}")
        if source != capture:
            reported[(source, capture)] = sum(step["delay"] for step in path["path"])

    problems = []
    worst = {}
    counts = defaultdict(int)
    pairs = defaultdict(float)
    found = defaultdict(float)

    for launch, capture, driver, sink, arrival in arcs(report):
        if launch is not None and launch == capture:
            continue
        launch_name = CLOCK_NAMES.get(launch) if launch else None
        capture_name = CLOCK_NAMES.get(capture)
        if capture_name is None or (launch and launch_name is None):
            problems.append(f"unknown clock on {driver} -> {sink} ({launch} -> {capture})")
            continue
        row = classify(driver, sink)
        if row is None:
            problems.append(f"unclassified {launch_name or 'several clocks'} -> {capture_name}: {driver} -> {sink}")
            continue
        name, kind, allowed, _, _ = row
        allowed = {tuple(pair.split(">")) for pair in allowed.split()}
        launches = {source for source, capture in allowed if capture == capture_name}
        if not launches or (launch_name and launch_name not in launches):
            problems.append(f"{name}: {launch_name} -> {capture_name} not expected: {driver} -> {sink}")
            continue
        port = sink.rsplit(".", 1)[1]
        if port not in SETUP_NS:
            problems.append(f"{name}: no setup figure for port {port} of {sink}")
            continue
        delay = arrival + SETUP_NS[port]

        # An arrival on a net that carries several clocks comes from a clock
        # whose worst path to the capture clock is at least as long. One that
        # fits under no such path is the capture clock's own.
        if launch_name:
            sources = {launch_name}
        else:
            sources = {source for source in launches
                       if delay <= reported.get((source, capture_name), -1.0) + TOLERANCE_NS}
            if not sources:
                continue
        for source in sources:
            found[(source, capture_name)] = max(found[(source, capture_name)], delay)
        bound = None
        if kind in BOUNDED:
            clocks = [clock for clock in sources | {capture_name} if clock != "async"]
            missing = [clock for clock in clocks if clock not in periods]
            if missing:
                problems.append(f"no target for clock {missing[0]}")
                continue
            bound = min(periods[clock] for clock in clocks) - margin
            for source in sources:
                pair = (source, capture_name)
                pairs[pair] = max(pairs[pair], delay)
        counts[name] += 1
        key = name
        if key not in worst or delay - (bound or 0) > worst[key][0] - (worst[key][1] or 0):
            worst[key] = (delay, bound, kind, driver, sink)

    print("%-44s %5s %8s %8s %-8s %s" % ("crossing", "arcs", "worst", "bound", "result", "worst arc"))
    failed = False
    for name, kind, *_ in CROSSINGS:
        if name not in worst:
            continue
        delay, bound, kind, driver, sink = worst[name]
        if bound is None:
            result, bound_text = "listed", "-"
        else:
            result = "met" if delay <= bound else "EXCEEDED"
            failed |= delay > bound
            bound_text = "%8.3f" % bound
        print("%-44s %5d %8.3f %8s %-8s %s -> %s" % (name, counts[name], delay, bound_text, result, driver, sink))
        worst.pop(name)

    print()
    print("worst bounded arc per clock pair (ns):")
    for (source, capture), delay in sorted(pairs.items()):
        print("  %-6s -> %-6s %7.3f" % (source, capture, delay))

    for (source, capture), delay in sorted(reported.items()):
        if source == "async" and capture == "async":
            continue
        if delay > found.get((source, capture), 0.0) + TOLERANCE_NS:
            problems.append(f"nextpnr reports a {source} -> {capture} path of {delay:.3f} ns, "
                            f"longer than every arc found for the pair")
    for name in sorted(REQUIRED - set(counts)):
        problems.append(f"no arc of crossing \"{name}\" in the report")
    for problem in problems[:40]:
        print("check_crossings.py: " + problem)
    if len(problems) > 40:
        print(f"check_crossings.py: {len(problems) - 40} more problems")
    failed |= bool(problems)
    print("%s: %d arcs in %d crossings, %d clock pairs" % ("FAIL" if failed else "PASS", sum(counts.values()),
                                                           len(counts), len(pairs)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
