#!/usr/bin/env python3
# ============================================================================
# tally.py : top-level case results against the list of known failures
# ============================================================================
"""Usage: tally.py CASE_LIST RESULTS KNOWN_FAILURES

Every case of CASE_LIST must have a PASS or FAIL line in RESULTS. A listed
known failure that fails is reported as such; one that passes, an unlisted
failure, or a case with no result fails the tally.
"""

import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    cases = [line.split()[0] for line in open(argv[0]) if line.strip()]
    known = {}
    for line in open(argv[2]):
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.strip().partition(" ")
            known[name] = reason.strip()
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
            print(f"known failure {case}: {known[case]}")
            expected += 1
        else:
            failed += 1
    print(f"{expected} known failures, listed in tests/top/known_failures.txt")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
