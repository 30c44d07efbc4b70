#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted faults in copies of the design, and their checks
# ============================================================================
"""Usage:
  mutants.py draw COUNT SEED [--constraints]   add COUNT rows to the table
  mutants.py run [ID...]                       plant each row in a copy, run its check

The table is tests/mutants.tsv. A row names a file, a line, the line's text and
an operator from the fixed list below. `run` copies the checkout into
build/mutants/ID, plants the fault and runs the row's check, which must fail.
A fault the check does not catch fails the run, unless its row is marked
equivalent with a reason; such a row is not planted, but its line and
operator are checked like any other. A row whose line is gone or whose copy
does not build is reported so that it can be taken out and another drawn.
"""

import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.tsv"
COLUMNS = ["id", "file", "line", "operator", "check", "text", "note"]

# Operators: name, pattern, replacement
RTL_OPERATORS = [
    ("eq-to-ne", r" == ", " != "),
    ("ne-to-eq", r" != ", " == "),
    ("and-to-or", r" && ", " || "),
    ("or-to-and", r" \|\| ", " && "),
    ("lt-to-le", r" < ", " <= "),
    ("ge-to-gt", r" >= ", " > "),
    ("gt-to-ge", r" > ", " >= "),
    ("one-to-zero", r"1'b1", "1'b0"),
    ("zero-to-one", r"1'b0", "1'b1"),
    ("drop-not", r"!(?=[A-Za-z_(])", ""),
    ("literal-plus-one", r"(?<![\w'.])(\d+)(?![\w'.])", None),
]
LPF_OPERATORS = [
    ("io-type-swap", r"LVCMOS25|LVCMOS33", None),
    ("site-duplicate", r'SITE "[A-Z]+\d+"', None),
    ("frequency-double", r"(\d+\.\d+) MHz", None),
]

# Which check must catch a fault in which file
CHECKS = [
    (r"rtl/fh_(rx|rx_mac|rx_parser|rgmii_rx|crc32)\.sv", "unit-rx"),
    (r"rtl/fh_(async_fifo|sync_bit|sync_pulse|cfg_sync|cfg_mirror|reset_copy)\.sv", "unit-cdc"),
    (r"rtl/fh_read_schedule\.sv", "unit-sched"),
    (r"rtl/fh_(store|store_writer|store_banks|read_engine|count_engine|frame_table|"
     r"reclaimer|dp_control)\.sv", "unit-store"),
    (r"rtl/fh_(portpath|builder|airtime|filter|port_queue|retimer)\.sv", "unit-portpath"),
    (r"rtl/fh_(txport|tx_mac|tx_copy_track|launch_gate|seq_ids|rgmii_tx)\.sv", "unit-txport"),
    (r"rtl/fh_(timebase|time_dp)\.sv", "unit-timebase"),
    (r"rtl/fh_(ctl|spi_slave|regfile|reg_bridge|counter_bank|history|history_reader|"
     r"mdio|clock_monitor)\.sv", "unit-ctl"),
    (r"constraints/fhmux\.lpf", "pins"),
]


def check_for(path):
    for pattern, target in CHECKS:
        if re.fullmatch(pattern, path):
            return target
    return None


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            rows.append(dict(zip(COLUMNS, fields + [""] * (len(COLUMNS) - len(fields)))))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# Generated and extended by tools/mutants.py draw; a row leaves only when\n"
                     "# its line is gone or its copy does not build.\n")
        handle.write("# " + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[c] for c in COLUMNS) + "\n")


def active_lines(path):
    """Lines compiled with SIM defined, outside comments, assertions and prints."""
    lines = open(path).read().split("\n")
    stack, active = [], []
    for number, line in enumerate(lines, 1):
        code = line.split("//")[0].strip()
        directive = re.match(r"`(ifdef|ifndef|else|endif)\b\s*(\w*)", code)
        if directive:
            kind, name = directive.groups()
            if kind in ("ifdef", "ifndef"):
                stack.append(name == "SIM" if kind == "ifdef" else name != "SIM")
            elif kind == "else" and stack:
                stack[-1] = not stack[-1]
            elif kind == "endif" and stack:
                stack.pop()
            continue
        if not all(stack) or not code:
            continue
        if re.search(r"\$(fatal|error|display|warning)|\bassert\b|verilator|^\s*(localparam|parameter)", code):
            continue
        active.append((number, line))
    return active


def code_part(text, path):
    """The part of a line an operator may touch: all of it in the pin file,
    the part before a comment in the RTL."""
    return text if path.endswith(".lpf") else text.split("//")[0]


def operators_for(path):
    return LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS


def apply(operator, text, path):
    for name, pattern, replacement in operators_for(path):
        if name != operator:
            continue
        match = re.search(pattern, code_part(text, path))
        if not match:
            return None
        if name == "literal-plus-one":
            new = str(int(match.group(1)) + 1)
        elif name == "io-type-swap":
            new = "LVCMOS33" if match.group(0) == "LVCMOS25" else "LVCMOS25"
        elif name == "site-duplicate":
            new = 'SITE "A6"'
            if match.group(0) == new:
                new = 'SITE "B6"'
        elif name == "frequency-double":
            new = "%.1f MHz" % (2 * float(match.group(1)))
        else:
            new = replacement
        return text[:match.start()] + new + text[match.end():]
    raise SystemExit(f"mutants.py: unknown operator {operator}")


def draw(count, seed, constraints):
    rows = read_table()
    taken = {(r["file"], r["line"]) for r in rows}
    rng = random.Random(seed)
    if constraints:
        files = ["constraints/fhmux.lpf"]
    else:
        files = sorted(f"rtl/{name}" for name in os.listdir("rtl")
                       if check_for(f"rtl/{name}"))
    candidates = []
    for path in files:
        for number, text in active_lines(path):
            names = [n for n, p, _ in operators_for(path)
                     if re.search(p, code_part(text, path))]
            if names and (path, str(number)) not in taken:
                candidates.append((path, number, text, names))
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    for _ in range(count):
        if not candidates:
            raise SystemExit("mutants.py: no line left to draw")
        path, number, text, names = candidates.pop(rng.randrange(len(candidates)))
        rows.append({"id": f"M{next_id:02d}", "file": path, "line": str(number),
                     "operator": rng.choice(names), "check": check_for(path),
                     "text": text.strip(), "note": ""})
        print("drew", rows[-1]["id"], path, number, rows[-1]["operator"])
        next_id += 1
    write_table(rows)


def run(ids):
    rows = [r for r in read_table() if not ids or r["id"] in ids]
    if not rows:
        raise SystemExit("mutants.py: the table has no row to run")
    caught = survived = skipped = 0
    constraint_caught = False
    for row in rows:
        label = f"{row['id']} {row['file']}:{row['line']} {row['operator']}"
        # A row listed as equivalent is checked against its line too, so that
        # its reason never stands for a line it was not written for.
        lines = open(row["file"]).read().split("\n")
        number = int(row["line"])
        if number > len(lines) or lines[number - 1].strip() != row["text"]:
            print(f"GONE    {label}: line changed, take the row out and draw another")
            survived += 1
            continue
        mutated = apply(row["operator"], lines[number - 1], row["file"])
        if mutated is None or mutated == lines[number - 1]:
            print(f"GONE    {label}: operator no longer applies")
            survived += 1
            continue
        if row["note"].startswith("equivalent"):
            print(f"listed  {label}: {row['note']}")
            skipped += 1
            continue

        copy = os.path.join("build", "mutants", row["id"])
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(".", copy, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        os.makedirs(os.path.join(copy, "build"))
        lines[number - 1] = mutated
        with open(os.path.join(copy, row["file"]), "w") as handle:
            handle.write("\n".join(lines))
        log = os.path.join("build", "mutants", row["id"] + ".log")
        with open(log, "w") as handle:
            result = subprocess.run(["make", "--no-print-directory", "-C", copy, row["check"]],
                                    stdout=handle, stderr=subprocess.STDOUT)
        text = open(log, errors="replace").read()
        # A lint warning that stops the build counts as a catch; a syntax or
        # elaboration error means the row does not build.
        broken = re.search(r"^%Error(-[A-Z]+)?: (?!Exiting due to \d+ warning)(?!.*\$(fatal|stop))",
                           text, re.M)
        if result.returncode == 0:
            print(f"SURVIVED {label}: {row['check']} passed with the fault ({log})")
            survived += 1
        elif re.search(r"Can't write file|No rule to make target", text):
            print(f"ERROR   {label}: the check could not run ({log})")
            survived += 1
        elif broken and not re.search(r"\d+ passed, \d+ failed", text):
            print(f"NOBUILD {label}: the copy does not build, take the row out ({log})")
            survived += 1
        else:
            print(f"caught  {label} by {row['check']}")
            caught += 1
            constraint_caught |= row["file"].endswith(".lpf")
        shutil.rmtree(copy, ignore_errors=True)

    if not ids and not constraint_caught:
        print("mutants.py: no constraint fault was caught")
        survived += 1
    if not ids and caught < 3:
        print("mutants.py: fewer than three faults caught")
        survived += 1
    print(f"{caught} passed, {survived} failed")
    return 1 if survived else 0


def main(argv):
    if not argv:
        sys.exit(__doc__)
    if argv[0] == "draw" and len(argv) >= 3:
        draw(int(argv[1]), int(argv[2]), "--constraints" in argv)
        return 0
    if argv[0] == "run":
        return run(argv[1:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
