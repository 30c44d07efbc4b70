#!/usr/bin/env python3
# ============================================================================
# tally.py : top-level case results against the list of known failures
# ============================================================================
"""Usage: tally.py CASE_LIST RESULTS KNOWN_FAILURES [OUT_DIR]

Every case of CASE_LIST must have a PASS or FAIL line in RESULTS. A listed
known failure that fails is reported as such; one that passes, an unlisted
failure, or a case with no result fails the tally.

KNOWN_FAILURES holds one case a line, with tab-separated fields: the case
name, a regular expression and the reason. With OUT_DIR, a listed case counts
as a known failure only if it failed in that way alone: its checker found no
fault, the simulation finished, and every error line of OUT_DIR/CASE/sim.log
matches the expression, apart from the testbench's closing error count.
"""

import os
import re
import sys

# Lines of a simulation log that report a fault
ERROR_LINE = re.compile(r"tb_top: ERROR|%Error|%Fatal|FATAL")

# The testbench's closing lines after N errors of its own
CLOSING_COUNT = re.compile(r"%Fatal: \S*tb_top\.sv:\d+: Assertion failed in tb_top: tb_top: (\d+) errors$")
CLOSING_STOP = re.compile(r"%Error: \S*tb_top\.sv:\d+: Verilog \$stop$")


def read_known(path):
    known = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            sys.exit(f"tally.py: {path}:{number}: give the case, an expression and a reason, tab-separated")
        try:
            pattern = re.compile(fields[1])
        except re.error as error:
            sys.exit(f"tally.py: {path}:{number}: bad expression: {error}")
        known[fields[0].strip()] = (pattern, fields[2].strip())
    return known


def other_fault(case_dir, pattern):
    """The first sign that the case failed in a way other than its listed one, or None."""
    sim_log = os.path.join(case_dir, "sim.log")
    check_log = os.path.join(case_dir, "check.log")
    if not os.path.isfile(sim_log) or not os.path.isfile(check_log):
        return "no simulation or checker log in " + case_dir
    summary = [line.strip() for line in open(check_log, errors="replace") if line.strip()]
    if not summary or not re.fullmatch(r"\d+ passed, 0 failed", summary[-1]):
        return "checker: " + (summary[-1] if summary else "empty log")
    lines = [line.rstrip("\n") for line in open(sim_log, errors="replace")]
    if not any(line.startswith("tb_top: done") for line in lines):
        return "simulation did not finish"
    listed = 0
    for line in lines:
        if not ERROR_LINE.search(line):
            continue
        closing = CLOSING_COUNT.search(line)
        if closing:
            errors = sum(1 for other in lines if other.startswith("tb_top: ERROR"))
            if int(closing.group(1)) != errors:
                return line
            continue
        if CLOSING_STOP.search(line):
            continue
        if not pattern.search(line):
            return line
        listed += 1
    if listed == 0:
        return "no error line matches the listed one"
    return None


def main(argv):
    if len(argv) not in (3, 4):
        sys.exit(__doc__)
    cases = [line.split()[0] for line in open(argv[0]) if line.strip()]
    known = read_known(argv[2])
    out_dir = argv[3] if len(argv) == 4 else None
    outcome = {}
    for line in open(argv[1]):
        word, _, rest = line.partition(" ")
        if word in ("PASS", "FAIL"):
            outcome[rest.split(":")[0].strip()] = word

    passed = failed = expected = 0
    for case in cases:
        result = outcome.get(case)
        if result is None:
            print(f"FAIL {case}: no result")
            failed += 1
        elif result == "PASS" and case in known:
            print(f"FAIL {case}: passes but is listed as a known failure; take it off the list")
            failed += 1
        elif result == "PASS":
            passed += 1
        elif case in known:
            pattern, reason = known[case]
            fault = other_fault(os.path.join(out_dir, case), pattern) if out_dir else None
            if fault:
                print(f"FAIL {case}: listed as a known failure, but fails otherwise: {fault[:200]}")
                failed += 1
            else:
                print(f"known failure {case}: {reason}")
                expected += 1
        else:
            failed += 1
    print(f"{expected} known failures, listed in tests/top/known_failures.txt")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
