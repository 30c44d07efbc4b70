#!/usr/bin/env python3
# =============================================================================
# reset_streams.py : full-rate streams with a soft reset in mid-traffic
# =============================================================================
"""Writes tests/cases/reset_{du,dp,tx}_midtraffic.stream.

The traffic is that of full_rate, built with the generator's own classes. The
reset falls while a frame is arriving, copies are on the RU wires and others
wait in the queues for their windows. Frames
are kept clear of the spans around a reset whose outcome the model cannot
call (section 5.5 of the verification formats). The expect files are not
written here: the top-level runner asks the model for them.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, os.path.join(ROOT, "refmodel"))

import gen_streams as gs  # noqa: E402
from fhref import frames as fr  # noqa: E402
from fhref import Item, read_stream, run_model, write_stream  # noqa: E402

# quiet span after the reset, in us, and traffic after it
SPANS = {
    "du": (10.5, 100.0),
    "dp": (531.0, 60.0),
    "tx": (10.5, 60.0),
}


def build(domain, seed):
    quiet_us, after_us = SPANS[domain]
    traffic = gs.Traffic(gs.full_rate_setup(), seed=seed)
    gs.full_rate_traffic(traffic, 80.0)

    # C-plane copies still queued for their windows at the reset, then a
    # U-plane frame in its window whose copies are on the wires at the reset.
    # The classes differ, so the early heads do not hold the last copy back.
    for number in range(8):
        sections = [fr.CSection(i, 20 * i, 20, beam_id=number) for i in range(6)]
        traffic.place(traffic.cplane(0x1001 + (number % 2), sections), 160.0)
    traffic.place(traffic.uplane(0x2001, [fr.USection(0, 0, 53, gs.BFP9)]), 70.0)
    last = traffic.items[-1]
    wire_ns = (8 + len(last.data)) * traffic.byte_ns
    t_reset = last.t + 6000.0
    traffic.event(Item("reset", t_reset, domain=domain))

    traffic.t_next = max(traffic.t_next, t_reset + quiet_us * 1000)
    gs.full_rate_traffic(traffic, after_us)
    stream = traffic.stream(end_after_us=40.0)
    return stream, t_reset, t_reset < last.t + wire_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=41)
    args = parser.parse_args()

    for number, domain in enumerate(("du", "dp", "tx")):
        name = "reset_%s_midtraffic" % domain
        stream, t_reset, in_frame = build(domain, args.seed + number)
        header = [
            "Written by tests/top/reset_streams.py (seed %d), not by tools/gen_streams.py."
            % (args.seed + number),
            "%s: full-rate traffic, soft %s reset at %.1f ns%s" % (
                name, domain, t_reset, " inside a frame" if in_frame else ""),
        ]
        path = os.path.join(args.out, name + ".stream")
        write_stream(stream, path, header)
        prediction = run_model(read_stream(path))
        sent = sum(1 for copy in prediction.expect.copies)
        print("%-22s reset at %9.1f ns, %3d frames, %4d copies predicted, end %.1f us" % (
            name, t_reset, sum(1 for i in stream.items if i.kind == "frame"), sent,
            stream.end_time / 1000))


if __name__ == "__main__":
    main()
