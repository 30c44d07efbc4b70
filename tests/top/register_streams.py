#!/usr/bin/env python3
# =============================================================================
# register_streams.py : stream for the register port's own features
# =============================================================================
"""Writes tests/cases/register_port.stream.

Short C-plane and U-plane messages at line rate fill the ingress history
several times over and give ports 0 and 5 more than 64 copies each. Port 0
takes every section, port 5 only sections 0 and 1, so its copies of longer
messages are partial. Half the frames carry an 802.1Q tag. The expect file is
not written here: the top-level runner asks the model for it.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tools"))
sys.path.insert(0, os.path.join(ROOT, "refmodel"))

import gen_streams as gs  # noqa: E402
from fhref import frames as fr  # noqa: E402
from fhref import read_stream, run_model, write_stream  # noqa: E402

MESSAGES = 96


def build(seed):
    setup = gs.Setup(horizon_us=200.0)
    indices = [setup.add_eaxc(eaxc) for eaxc in (0x1001, 0x2002)]
    for port in setup.ports:
        port.enable = False
    setup.ports[0].enable = True
    setup.ports[5].enable = True
    for index in indices:
        setup.ports[0].take(index)
        setup.ports[5].take(index, sections=(0, 1))
    traffic = gs.Traffic(setup, seed=seed)
    rng = traffic.rng

    for number in range(MESSAGES):
        eaxc = setup.eaxcs[number % 2]
        vlan = (rng.randrange(8), 0, rng.randrange(1, 4095)) if rng.random() < 0.5 else None
        count = rng.randint(1, 4)
        kind = rng.choice(["c1", "c3", "u"])
        if kind == "u":
            sections = [fr.USection(i, 10 * i, rng.randint(1, 6), gs.BFP9) for i in range(count)]
            message = traffic.uplane(eaxc, sections, vlan=vlan)
        else:
            sections = [fr.CSection(i, 20 * i, 20, beam_id=rng.randrange(1 << 15))
                        for i in range(count)]
            message = traffic.cplane(eaxc, sections, direction=rng.choice([1, 1, 0]),
                                     section_type=1 if kind == "c1" else 3, vlan=vlan)
        traffic.place(message, 70.0)
    return traffic.stream(end_after_us=40.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=61)
    args = parser.parse_args()

    stream = build(args.seed)
    header = [
        "Written by tests/top/register_streams.py (seed %d), not by tools/gen_streams.py."
        % args.seed,
        "register_port: short messages at line rate, more than 64 copies on ports 0 and 5",
    ]
    path = os.path.join(args.out, "register_port.stream")
    write_stream(stream, path, header)
    prediction = run_model(read_stream(path))
    per_port = [sum(1 for copy in prediction.expect.copies if copy.port == p) for p in (0, 5)]
    print("register_port: %d frames, copies on ports 0 and 5: %d %d, end %.1f us" % (
        sum(1 for item in stream.items if item.kind == "frame"), per_port[0], per_port[1],
        stream.end_time / 1000))


if __name__ == "__main__":
    main()
