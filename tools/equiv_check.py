#!/usr/bin/env python3
# ============================================================================
# equiv_check.py : bounded equivalence of units against a released commit
# ============================================================================
"""Usage:
  equiv_check.py [--commit REV] [--new-root DIR] [--table FILE] [--build DIR]
                 [--depth N] [--timeout S] [--solver yices|z3] [--jobs N] [UNIT...]

Each row of the table names a unit. The unit's sources are taken at REV with
git show and again from DIR (the checkout by default), each copy is elaborated
alone, and a wrapper drives both copies from the same free inputs. After a
common reset every output must be equal in every step up to the row's depth.
The run prints one line per unit and exits non-zero unless every unit passes.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_COMMIT = "4e76c95"
DEFAULT_TABLE = "tests/equiv/units.txt"
DEFAULT_BUILD = "build/equiv"

RESULTS = ("PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT")


class TableError(Exception):
    pass


# ============================================================================
# Unit table
# ============================================================================

@dataclass
class Unit:
    name: str
    module: str
    sources: list
    parameters: list
    clocks: list           # groups of port names, each group one free clock
    resets: list           # (port, active_high)
    reset_cycles: int
    depth: int
    qualified: dict = field(default_factory=dict)   # output -> qualifying outputs
    line: int = 0
    multiclock: bool = field(init=False)

    def __post_init__(self):
        self.multiclock = len(self.clocks) > 1

    def clock_ports(self):
        return [port for group in self.clocks for port in group]


NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
PARAMETER = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*=[0-9A-Za-z_']+$")


def parse_table(text):
    """Rows of: name module sources parameters clocks resets reset_cycles depth
    and, optionally, outputs compared only while their qualifiers are high."""
    units = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) not in (8, 9):
            raise TableError(f"line {number}: {len(fields)} fields, 8 or 9 expected")
        name, module, sources, parameters, clocks, resets, cycles, depth = fields[:8]

        for word in (name, module):
            if not NAME.match(word):
                raise TableError(f"line {number}: bad name {word!r}")

        source_list = sources.split(",")
        if any(not s or not s.endswith((".sv", ".v")) for s in source_list):
            raise TableError(f"line {number}: bad source list {sources!r}")

        parameter_list = []
        if parameters != "-":
            parameter_list = parameters.split(",")
            for item in parameter_list:
                if not PARAMETER.match(item):
                    raise TableError(f"line {number}: bad parameter {item!r}")

        clock_groups = [group.split("=") for group in clocks.split(",")]
        for group in clock_groups:
            for port in group:
                if not NAME.match(port):
                    raise TableError(f"line {number}: bad clock {port!r}")

        reset_list = []
        for item in resets.split(","):
            port, _, polarity = item.partition(":")
            if not NAME.match(port) or polarity not in ("high", "low"):
                raise TableError(f"line {number}: bad reset {item!r}")
            reset_list.append((port, polarity == "high"))

        if not cycles.isdigit() or not 1 <= int(cycles) <= 200:
            raise TableError(f"line {number}: bad reset cycles {cycles!r}")
        if not depth.isdigit() or not 1 <= int(depth) <= 2000:
            raise TableError(f"line {number}: bad depth {depth!r}")

        qualified = {}
        if len(fields) == 9 and fields[8] != "-":
            for item in fields[8].split(","):
                output, _, qualifiers = item.partition("@")
                names = [output] + qualifiers.split("+")
                if not qualifiers or any(not NAME.match(n) for n in names):
                    raise TableError(f"line {number}: bad qualified output {item!r}")
                if output in qualified:
                    raise TableError(f"line {number}: output {output} qualified twice")
                qualified[output] = qualifiers.split("+")

        # A depth that ends inside the reset would check nothing.
        shortest = int(cycles) * (2 if len(clock_groups) > 1 else 1) + 4
        if int(depth) < shortest:
            raise TableError(f"line {number}: depth {depth} below {shortest}, "
                             f"too short to pass the reset")

        ports = [p for g in clock_groups for p in g] + [p for p, _ in reset_list]
        if len(set(ports)) != len(ports):
            raise TableError(f"line {number}: a clock or reset is named twice")
        if any(u.name == name for u in units):
            raise TableError(f"line {number}: unit {name} named twice")

        units.append(Unit(name, module, source_list, parameter_list, clock_groups,
                          reset_list, int(cycles), int(depth), qualified, number))
    if not units:
        raise TableError("no units in the table")
    return units


# ============================================================================
# Ports from the elaborated netlist
# ============================================================================

def module_ports(netlist, module):
    """(name, direction, width) of each port of module in a yosys JSON netlist."""
    modules = netlist.get("modules", {})
    if module not in modules:
        raise ValueError(f"module {module} not in netlist")
    ports = modules[module].get("ports", {})
    if not ports:
        raise ValueError(f"module {module} has no ports")
    result = []
    for name, port in ports.items():
        direction = port.get("direction")
        if direction not in ("input", "output"):
            raise ValueError(f"port {name}: direction {direction!r} not supported")
        result.append((name, direction, len(port["bits"])))
    return result


def compare_ports(gold, gate):
    """Messages for every port that differs between the two copies."""
    gold_map = {n: (d, w) for n, d, w in gold}
    gate_map = {n: (d, w) for n, d, w in gate}
    problems = []
    for name in sorted(set(gold_map) | set(gate_map)):
        if name not in gate_map:
            problems.append(f"port {name} missing in the new unit")
        elif name not in gold_map:
            problems.append(f"port {name} missing in the released unit")
        elif gold_map[name] != gate_map[name]:
            problems.append(f"port {name} {gold_map[name]} against {gate_map[name]}")
    return problems


# ============================================================================
# Wrapper
# ============================================================================

def wrapper_text(unit, ports):
    """Two Verilog modules: equiv_pair holds both copies and the reset
    sequencer, equiv_top holds the pair and one assert per output."""
    clock_ports = unit.clock_ports()
    reset_ports = {port: high for port, high in unit.resets}
    names = {n for n, _, _ in ports}
    for port in clock_ports + list(reset_ports):
        if port not in names:
            raise ValueError(f"{port} is not a port of {unit.module}")
        if next(d for n, d, _ in ports if n == port) != "input":
            raise ValueError(f"{port} is not an input of {unit.module}")

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    clock_inputs = [group[0] for group in unit.clocks]
    free_inputs = [(n, w) for n, d, w in ports
                   if d == "input" and n not in clock_ports and n not in reset_ports]
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    if not outputs:
        raise ValueError(f"{unit.module} has no outputs")
    widths = dict(outputs)
    for output, qualifiers in unit.qualified.items():
        if output not in widths:
            raise ValueError(f"{output} is not an output of {unit.module}")
        for qualifier in qualifiers:
            if widths.get(qualifier) != 1 or qualifier == output:
                raise ValueError(f"qualifier {qualifier} is not another one-bit output")

    inputs = [f"  input wire {name}" for name in clock_inputs]
    inputs += [f"  input wire {vector(w)}{n}" for n, w in free_inputs]
    pair_outputs = ["  output wire reset_done"]
    for n, w in outputs:
        pair_outputs += [f"  output wire {vector(w)}gold_{n}", f"  output wire {vector(w)}gate_{n}"]

    # Pair: reset sequencer and both copies
    lines = ["module equiv_pair (", ",\n".join(inputs + pair_outputs), ");", ""]
    width = max(8, unit.reset_cycles.bit_length() + 1)
    done_terms = []
    for clock in clock_inputs:
        count = f"edges_{clock}"
        lines.append(f"  reg [{width - 1}:0] {count} = 0;")
        lines.append(f"  always @(posedge {clock})")
        lines.append(f"    if ({count} < {unit.reset_cycles}) {count} <= {count} + 1;")
        done_terms.append(f"{count} >= {unit.reset_cycles}")
    lines.append(f"  assign reset_done = {' && '.join(done_terms)};")
    lines.append("")
    for port, high in reset_ports.items():
        lines.append(f"  wire {port} = {'!' if high else ''}reset_done;")
    for group in unit.clocks:
        for port in group[1:]:
            lines.append(f"  wire {port} = {group[0]};")
    lines.append("")
    for copy in ("gold", "gate"):
        connections = []
        for n, d, _ in ports:
            signal_name = f"{copy}_{n}" if d == "output" else n
            connections.append(f"    .{n}({signal_name})")
        lines += [f"  {copy} {copy}_unit (", ",\n".join(connections), "  );", ""]
    lines.append("endmodule")
    pair = "\n".join(lines) + "\n"

    # Checks
    lines = ["module equiv_top (", ",\n".join(inputs), ");", ""]
    lines.append("  wire reset_done;")
    for n, w in outputs:
        lines.append(f"  wire {vector(w)}gold_{n}, gate_{n};")
    lines.append("")
    connections = [f"    .{name}({name})" for name in clock_inputs]
    connections += [f"    .{n}({n})" for n, _ in free_inputs]
    connections.append("    .reset_done(reset_done)")
    for n, _ in outputs:
        connections += [f"    .gold_{n}(gold_{n})", f"    .gate_{n}(gate_{n})"]
    lines += ["  equiv_pair pair (", ",\n".join(connections), "  );", ""]
    lines.append("  always @* begin")
    lines.append("    if (reset_done) begin")
    for n, _ in outputs:
        check = f"equal_{n}: assert (gold_{n} == gate_{n});"
        if n in unit.qualified:
            condition = " && ".join(f"gold_{q}" for q in unit.qualified[n])
            check = f"if ({condition}) {check}"
        lines.append(f"      {check}")
    lines += ["    end", "  end", "", "endmodule"]
    return pair, "\n".join(lines) + "\n"


# ============================================================================
# Result of a run
# ============================================================================

def read_result(status_text, log_text):
    """(result, step, failed asserts) from the status file and log of sby."""
    words = status_text.split()
    result = words[0] if words and words[0] in RESULTS else "UNKNOWN"
    if "TIMEOUT" in status_text:
        result = "TIMEOUT"
    step = None
    failed = []
    for line in log_text.splitlines():
        match = re.search(r"Assert failed in \S+: (\S+)", line)
        if match:
            failed.append(match.group(1).split(".")[-1].removeprefix("\\"))
        match = re.search(r"failed assertion \S*?([^\s.]+) at .* step (\d+)", line)
        if match:
            failed.append(match.group(1).removeprefix("\\"))
            step = int(match.group(2))
        match = re.search(r"BMC failed!|Assert failed", line)
        if match and step is None:
            checked = re.findall(r"Checking assertions in step (\d+)", log_text)
            if checked:
                step = int(checked[-1])
    failed = [f.removeprefix("equal_") for f in dict.fromkeys(failed)]
    return result, step, failed


# ============================================================================
# One unit
# ============================================================================

def run(command, cwd, log, timeout=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=20)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


def expand_sources(patterns, root, commit):
    """Source paths of one copy. A glob is expanded in the tree or at the commit."""
    paths = []
    for pattern in patterns:
        if "*" not in pattern:
            paths.append(pattern)
        elif commit:
            listing = subprocess.run(["git", "ls-tree", "--name-only", commit,
                                      str(Path(pattern).parent) + "/"],
                                     cwd=ROOT, capture_output=True, text=True, check=True)
            matched = [p for p in listing.stdout.split() if Path(p).match(pattern)]
            paths += sorted(matched, key=lambda p: (not p.endswith("_pkg.sv"), p))
        else:
            matched = [str(p.relative_to(root)) for p in root.glob(pattern)]
            paths += sorted(matched, key=lambda p: (not p.endswith("_pkg.sv"), p))
    if not paths:
        raise FileNotFoundError("no sources")
    return paths


def read_source(path, root, commit):
    if commit:
        shown = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True)
        if shown.returncode != 0:
            raise FileNotFoundError(f"{path} not in {commit}")
        return shown.stdout
    if not (root / path).is_file():
        raise FileNotFoundError(f"{root / path} missing")
    return (root / path).read_bytes()


def folder_sources(folder, root, commit):
    if commit:
        listing = subprocess.run(["git", "ls-tree", "--name-only", commit, folder + "/"],
                                 cwd=ROOT, capture_output=True, text=True, check=True)
        return [p for p in listing.stdout.split() if p.endswith(".sv")]
    return [str(p.relative_to(root)) for p in sorted((root / folder).glob("*.sv"))]


def fetch_sources(unit, commit, new_root, work):
    """Copy the released and new sources into work/gold and work/gate. The
    other files of their folders go to a library beside them, from which a
    module that a unit has begun to use is loaded by its file name."""
    copies = {}
    for copy, source in (("gold", commit), ("gate", None)):
        files = []
        listed = expand_sources(unit.sources, new_root, source)
        for path in listed:
            target = work / copy / path
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_bytes(read_source(path, new_root, source))
            files.append(str(target.relative_to(work)))

        libraries = []
        for folder in sorted({str(Path(path).parent) for path in listed}):
            library = work / copy / "library" / folder
            library.mkdir(parents=True)
            for path in folder_sources(folder, new_root, source):
                if path not in listed:
                    (library / Path(path).name).write_bytes(read_source(path, new_root, source))
            libraries.append(str(library.relative_to(work)))
        copies[copy] = (files, libraries)
    return copies


def elaborate_script(unit, copies):
    parameters = " ".join(f"-G {p}" for p in unit.parameters)
    commands = []
    for copy, (files, libraries) in copies.items():
        search = " ".join(f"-y {library}" for library in libraries)
        commands += [
            f"read_slang -D SYNTHESIS --top {unit.module} {parameters} {search} -Y .sv "
            f"{' '.join(files)}",
            f"hierarchy -top {unit.module}",
            "proc",
            "flatten",
            f"hierarchy -top {unit.module}",
            "chformal -remove",
            f"rename {unit.module} {copy}",
            f"write_rtlil {copy}.il",
            f"write_json {copy}.json",
            "design -reset",
        ]
    return "\n".join(commands) + "\n"


def sby_text(unit, depth, solver):
    options = ["mode bmc", f"depth {depth}"]
    if unit.multiclock:
        options.append("multiclock on")
    return "\n".join([
        "[options]", *options, "",
        "[engines]", f"smtbmc {solver}", "",
        "[script]",
        "read_rtlil gold.il",
        "read_rtlil gate.il",
        "read_verilog -formal pair.v checks.v",
        "prep -top equiv_top",
        "memory_nordff",
        "flatten",
        *(["clk2fflogic"] if unit.multiclock else []),
        "formalff -setundef -clk2ff -ff2anyinit",
        "opt -fast", "",
        "[files]", "gold.il", "gate.il", "pair.v", "checks.v", "",
    ])


def check_unit(unit, args):
    work = Path(args.build) / unit.name
    depth = args.depth or unit.depth
    start = time.monotonic()

    def elapsed():
        return f"in {time.monotonic() - start:.0f} s"

    def fail(reason):
        return False, f"FAIL {unit.name} {reason} {elapsed()}"

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Sources and elaboration of both copies
    try:
        copies = fetch_sources(unit, args.commit, Path(args.new_root), work)
    except (FileNotFoundError, subprocess.CalledProcessError) as error:
        return fail(f"sources: {error}")
    (work / "elaborate.ys").write_text(elaborate_script(unit, copies))
    status = run(["yosys", "-q", "-s", "elaborate.ys"], work, work / "elaborate.log")
    if status != 0:
        return fail(f"yosys error, see {work / 'elaborate.log'}")

    # Wrapper from the ports of both copies
    try:
        gold = module_ports(json.loads((work / "gold.json").read_text()), "gold")
        gate = module_ports(json.loads((work / "gate.json").read_text()), "gate")
    except (ValueError, KeyError, OSError) as error:
        return fail(f"ports: {error}")
    problems = compare_ports(gold, gate)
    if problems:
        return fail("ports differ: " + "; ".join(problems))
    try:
        pair, checks = wrapper_text(unit, gold)
        (work / "pair.v").write_text(pair)
        (work / "checks.v").write_text(checks)
    except ValueError as error:
        return fail(f"wrapper: {error}")

    # Bounded model check
    (work / "equiv.sby").write_text(sby_text(unit, depth, args.solver))
    status = run(["sby", "-f", "equiv.sby"], work, work / "sby.log", args.timeout)
    log_text = (work / "sby.log").read_text(errors="replace")
    if status is None:
        return fail(f"undecided, stopped after {args.timeout} s at depth {depth}")
    status_file = work / "equiv" / "status"
    status_text = status_file.read_text() if status_file.exists() else ""
    result, step, failed = read_result(status_text, log_text)

    if result == "PASS" and status == 0:
        if f"Checking assertions in step {depth - 1}.." not in log_text:
            return fail(f"passed without reaching step {depth - 1}, see {work / 'sby.log'}")
        return True, f"PASS {unit.name} depth {depth} {elapsed()}"
    if result == "FAIL":
        where = f"step {step}" if step is not None else "step unknown"
        outputs = ",".join(failed) if failed else "unknown"
        return fail(f"counterexample at {where} (reset {unit.reset_cycles} cycles"
                    f"{' of each clock' if unit.multiclock else ''}), outputs {outputs},"
                    f" trace {work / 'equiv'}")
    return fail(f"{result.lower()} result (sby exit {status}), see {work / 'sby.log'}")


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("units", nargs="*")
    parser.add_argument("--commit", default=DEFAULT_COMMIT)
    parser.add_argument("--new-root", default=str(ROOT))
    parser.add_argument("--table", default=str(ROOT / DEFAULT_TABLE))
    parser.add_argument("--build", default=str(ROOT / DEFAULT_BUILD))
    parser.add_argument("--depth", type=int)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--solver", default="yices", choices=("yices", "z3"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args(argv)
    args.build = str(Path(args.build).resolve())
    args.new_root = str(Path(args.new_root).resolve())

    try:
        units = parse_table(Path(args.table).read_text())
    except (OSError, TableError) as error:
        print(f"FAIL table {args.table}: {error}")
        return 1
    if args.units:
        unknown = set(args.units) - {u.name for u in units}
        if unknown:
            print(f"FAIL units not in the table: {' '.join(sorted(unknown))}")
            return 1
        units = [u for u in units if u.name in args.units]

    solver_tool = {"yices": "yices-smt2", "z3": "z3"}[args.solver]
    missing = [t for t in ("git", "yosys", "sby", "yosys-smtbmc", solver_tool)
               if shutil.which(t) is None]
    if missing:
        for unit in units:
            print(f"FAIL {unit.name} missing tool {' '.join(missing)}")
        return 1
    if subprocess.run(["git", "rev-parse", "--verify", f"{args.commit}^{{commit}}"],
                      cwd=ROOT, capture_output=True).returncode != 0:
        print(f"FAIL commit {args.commit} not found")
        return 1

    passed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(check_unit, unit, args) for unit in units]
        for unit, future in zip(units, futures):
            try:
                ok, line = future.result()
            except Exception as error:
                ok, line = False, f"FAIL {unit.name} check stopped: {error!r}"
            passed += ok
            print(line, flush=True)
    print(f"equiv: {passed} passed, {len(units) - passed} failed against {args.commit}")
    return 0 if passed == len(units) else 1


if __name__ == "__main__":
    sys.exit(main())
