#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py : coverage runs checked, RTL line coverage summarized
# ============================================================================
"""Usage:
  coverage_summary.py runs CASE_LIST RESULTS CASE_DIR
  coverage_summary.py lines MERGED ANNOTATED_DIR REQUIRED_PERCENT SUMMARY RTL_FILE...

runs: every case of CASE_LIST must have run to an end of its own (exit 0, or
exit 1 from a $fatal or $error of the testbench or the RTL) and written a
non-empty CASE_DIR/NAME/coverage.dat. Its PASS or FAIL verdict is not judged.

lines: reads the tree that verilator_coverage --annotate-all --annotate-min 1
wrote from the merged data MERGED and counts, per RTL file, the lines that carry
a coverage point and those of them that ran. A line marked '~' ran, with a
branch on it never taken, so it counts as covered. Lines compiled only in simulation (`ifdef SIM, `ifndef
SYNTHESIS) are counted apart and left out of the figure checked against
REQUIRED_PERCENT. The table goes to stdout and to SUMMARY.
"""

import os
import re
import sys

# ============================================================================
# Case runs
# ============================================================================

def read_results(path):
    results = {}
    for line in open(path):
        word, _, rest = line.partition(" ")
        if word in ("PASS", "FAIL"):
            results[rest.split(":")[0].strip()] = line.strip()
    return results


def crash_reason(result, case_dir):
    """Why the run of a case does not count, or None."""
    if result is None:
        return "no result line"
    log = os.path.join(case_dir, "sim.log")
    if not os.path.isfile(log):
        return "the simulation did not start: " + result
    if "simulation killed" in result:
        return "time-out: " + result
    match = re.search(r"simulation exit (\d+)", result)
    status = int(match.group(1)) if match else 0
    if status not in (0, 1):
        return f"exit status {status}: {result}"
    if status == 1:
        text = open(log, errors="replace").read()
        if not re.search(r"%(Fatal|Error): \S+:\d+: Assertion failed", text):
            return "exit 1 without a $fatal or $error of the testbench or RTL, see " + log

    coverage = os.path.join(case_dir, "coverage.dat")
    if not os.path.isfile(coverage):
        return "no coverage file " + coverage
    with open(coverage, errors="replace") as handle:
        if not any(line.startswith("C '") for line in handle):
            return "no coverage point in " + coverage
    return None


def check_runs(case_list, results_path, cases_dir):
    for path in (case_list, results_path):
        if not os.path.isfile(path):
            print(f"FAIL coverage runs: no {path}")
            return 1
    names = [line.split()[0] for line in open(case_list) if line.strip()]
    if not names:
        print(f"FAIL coverage runs: {case_list} holds no case")
        return 1
    results = read_results(results_path)
    crashed = 0
    for name in names:
        reason = crash_reason(results.get(name), os.path.join(cases_dir, name))
        if reason:
            print(f"FAIL coverage run {name}: {reason}")
            crashed += 1
    failed = sum(1 for name in names if results.get(name, "").startswith("FAIL"))
    print(f"coverage runs: {len(names) - crashed} of {len(names)} cases wrote coverage"
          f" ({failed} with a FAIL verdict, not judged here)")
    return 1 if crashed else 0

# ============================================================================
# Simulation-only lines
# ============================================================================

DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def simulation_only(source_lines):
    """Line numbers inside an arm compiled only for simulation."""
    stack = []          # [macro, directive] of each open conditional
    lines = set()
    for number, text in enumerate(source_lines, 1):
        match = DIRECTIVE.match(text)
        if match:
            kind, macro = match.groups()
            if kind in ("ifdef", "ifndef"):
                stack.append([macro, kind])
            elif kind == "elsif":
                if not stack or "SIM" in (macro, stack[-1][0]) or stack[-1][0] == "SYNTHESIS":
                    raise ValueError(f"line {number}: `elsif on SIM or SYNTHESIS is not handled")
                stack[-1] = [macro, "ifdef"]
            elif kind == "else":
                if not stack:
                    raise ValueError(f"line {number}: `else without `ifdef")
                stack[-1][1] = "ifndef" if stack[-1][1] == "ifdef" else "ifdef"
            elif not stack:
                raise ValueError(f"line {number}: `endif without `ifdef")
            else:
                stack.pop()
            continue
        if any(entry in (["SIM", "ifdef"], ["SYNTHESIS", "ifndef"]) for entry in stack):
            lines.add(number)
    if stack:
        raise ValueError("unterminated `ifdef")
    return lines

# ============================================================================
# Annotated files
# ============================================================================

POINT = re.compile(r"^([ %~])(\d{6,}) (.*)$")
HEADER = "//      // verilator_coverage annotation"


def read_annotated(path, source_lines):
    """Marker per line number for every line that carries a coverage point."""
    text = open(path, errors="replace").read().split("\n")
    # The annotation ends with a blank line of its own after the last newline
    while text and text[-1].strip() == "" and len(text) - 1 > len(source_lines):
        text.pop()
    if not text or text[0] != HEADER:
        raise ValueError(f"{path}: no annotation header")
    if len(text) - 1 != len(source_lines):
        raise ValueError(f"{path}: {len(text) - 1} lines, the source has {len(source_lines)}")
    markers = {}
    for number, (line, source) in enumerate(zip(text[1:], source_lines), 1):
        match = POINT.match(line)
        if match:
            markers[number] = match.group(1)
            body = match.group(3)
        elif line.startswith(" " * 8):
            body = line[8:]
        else:
            raise ValueError(f"{path}:{number}: unknown annotation")
        if body != source:
            raise ValueError(f"{path}:{number}: annotated text differs from the source")
    return markers


def files_with_points(merged):
    names = set()
    for line in open(merged, errors="replace"):
        match = re.search("\x01f\x02([^\x01']*)", line)
        if match:
            names.add(os.path.basename(match.group(1)))
    return names


def summarize(merged, annotated_dir, required, summary_path, rtl_files):
    for path in (merged, annotated_dir):
        if not os.path.exists(path):
            print(f"FAIL line coverage: no {path}")
            return 1
    measured = files_with_points(merged)
    rows = []
    for rtl in rtl_files:
        source_lines = open(rtl).read().split("\n")
        if source_lines[-1] == "":
            source_lines.pop()
        annotated = os.path.join(annotated_dir, os.path.basename(rtl))
        if os.path.basename(rtl) in measured and not os.path.isfile(annotated):
            print(f"FAIL line coverage: {rtl} has coverage points but no annotated file")
            return 1
        try:
            markers = read_annotated(annotated, source_lines) if os.path.isfile(annotated) else {}
            simulation = simulation_only(source_lines)
        except ValueError as error:
            print(f"FAIL line coverage: {rtl}: {error}")
            return 1
        row = {"file": rtl, "lines": 0, "covered": 0, "partial": 0, "sim_lines": 0, "sim_covered": 0}
        for number, marker in markers.items():
            prefix = "sim_" if number in simulation else ""
            row[prefix + "lines"] += 1
            row[prefix + "covered"] += marker != "%"
            if not prefix and marker == "~":
                row["partial"] += 1
        rows.append(row)

    total = {key: sum(row[key] for row in rows)
             for key in ("lines", "covered", "partial", "sim_lines", "sim_covered")}
    if total["lines"] == 0:
        print(f"FAIL line coverage: no coverage point on any RTL line in {annotated_dir}")
        return 1

    def percent(covered, lines):
        return f"{100.0 * covered / lines:6.1f}" if lines else "     -"

    report = [f"{'file':<28} {'lines':>6} {'covered':>8} {'missed':>7} {'%':>6} {'partial':>8}"
              f" {'sim lines':>10} {'sim covered':>12}"]
    for row in rows + [dict(total, file="total")]:
        report.append(f"{row['file']:<28} {row['lines']:>6} {row['covered']:>8}"
                      f" {row['lines'] - row['covered']:>7} {percent(row['covered'], row['lines'])}"
                      f" {row['partial']:>8} {row['sim_lines']:>10} {row['sim_covered']:>12}")
    with_simulation = (total["covered"] + total["sim_covered"], total["lines"] + total["sim_lines"])
    report.append(f"simulation-only lines included: {with_simulation[0]} of {with_simulation[1]},"
                  f" {percent(*with_simulation).strip()} %")

    # Compared without a division, so a total on the limit is not lost to rounding
    passed = total["covered"] * 100 >= required * total["lines"]
    verdict = "PASS" if passed else "FAIL"
    report.append(f"{verdict} line coverage {total['covered']} of {total['lines']} RTL lines,"
                  f" {percent(total['covered'], total['lines']).strip()} %, required {required:g} %")
    with open(summary_path, "w") as handle:
        handle.write("# Written by tools/coverage_summary.py\n" + "\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1

# ============================================================================
# Command line
# ============================================================================

def main(argv):
    if len(argv) == 4 and argv[0] == "runs":
        return check_runs(*argv[1:])
    if len(argv) >= 6 and argv[0] == "lines":
        try:
            required = float(argv[3])
        except ValueError:
            sys.exit(f"coverage_summary.py: required percentage {argv[3]} is not a number")
        return summarize(argv[1], argv[2], required, argv[4], argv[5:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
