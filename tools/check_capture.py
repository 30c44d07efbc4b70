#!/usr/bin/env python3
# =============================================================================
# check_capture.py : checks a testbench capture against the model
# =============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "refmodel"))

from fhref import FormatError, check, read_capture, read_expect, read_stream  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Check a capture against its expect file.")
    parser.add_argument("stream")
    parser.add_argument("expect")
    parser.add_argument("capture")
    parser.add_argument("--quiet", action="store_true", help="print only failures and the summary")
    args = parser.parse_args()

    try:
        stream = read_stream(args.stream)
        expect = read_expect(args.expect)
        capture = read_capture(args.capture)
    except (OSError, FormatError) as error:
        print("check_capture: %s" % error)
        print("0 passed, 1 failed")
        return 1

    result = check(stream, expect, capture)
    for message in result.messages:
        if not args.quiet or message.startswith("FAIL"):
            print(message)
    if result.passed == 0 and result.failed == 0:
        print("check_capture: nothing to check")
        result.failed = 1
    print(result.summary())
    return 0 if result.ok else 1


if __name__ == "__main__":
    sys.exit(main())
