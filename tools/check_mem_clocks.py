#!/usr/bin/env python3
# ============================================================================
# check_mem_clocks.py : memories written and read on different clocks
# ============================================================================
"""Usage: check_mem_clocks.py DESIGN_JSON [TOP]

DESIGN_JSON is yosys's JSON of the top after proc, flatten, memory_dff and
memory_collect. Exits 1 when a memory is written and read on different clocks
and is not one of the crossings of CROSSING_MEMORIES.
"""

import json
import re
import sys
from collections import defaultdict

# ============================================================================
# Memories allowed to cross
# ============================================================================

# Each is read only at addresses whose write has crossed with a Gray pointer
# or count (clock and reset plan, section 3). Pattern, write clock, read
# clock and crossing, clocks by their net names in the top.
CROSSING_MEMORIES = [
    (r"rx\.(?:data|record)_fifo\.mem", "du_rxc", "dp_clk", "DU data and record FIFOs"),
    (r"ports\[\d\]\.txport\.(?:port|record)_fifo\.mem", "dp_clk", "tx_clk", "port data and record FIFOs"),
    (r"ctl\.histories\[0\]\.history\.slots", "du_rxc", "ctl_clk", "ingress history, Gray record count"),
    (r"ctl\.histories\[(?:[1-9]|10)\]\.history\.slots", "tx_clk", "ctl_clk", "egress histories, held count"),
]

# ============================================================================
# Cells
# ============================================================================

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$aldff", "$aldffe", "$dffsr", "$dffsre"}
# Cells whose inputs carry no clock of their own and whose outputs follow them
PASSIVE_PREFIX = "$"
UNPARSED = {"$mem", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2",
            "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$sr"}


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def bits_of(mask, count):
    value = number(mask) if mask not in ("", None) else 0
    return [(value >> i) & 1 for i in range(count)]


class Memory:
    def __init__(self, name, cell):
        parameters, pins = cell["parameters"], cell["connections"]
        self.name = name
        self.width = number(parameters["WIDTH"])
        self.abits = number(parameters["ABITS"])
        self.read_ports = number(parameters["RD_PORTS"])
        self.write_ports = number(parameters["WR_PORTS"])
        self.read_clocked = bits_of(parameters["RD_CLK_ENABLE"], self.read_ports)
        self.write_clocked = bits_of(parameters["WR_CLK_ENABLE"], self.write_ports)
        self.pins = pins

    def read_clock(self, port):
        return self.pins["RD_CLK"][port] if self.read_clocked[port] else None

    def write_clock(self, port):
        return self.pins["WR_CLK"][port] if self.write_clocked[port] else None

    def read_data(self, port):
        return self.pins["RD_DATA"][port * self.width:(port + 1) * self.width]

    def read_port_of(self, pin, index):
        size = {"RD_ADDR": self.abits}.get(pin, 1)
        return index // size

    def write_port_of(self, pin, index):
        size = {"WR_ADDR": self.abits}.get(pin, self.width)
        return index // size


# ============================================================================
# Clock of each port
# ============================================================================

class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.outputs = set()
        for port in module.get("ports", {}).values():
            if port["direction"] in ("output", "inout"):
                self.outputs.update(b for b in port["bits"] if isinstance(b, int))

        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)

        self.memories = {}
        self.sinks = defaultdict(list)
        self.problems = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in UNPARSED:
                self.problems.append(f"unparsed cell {name} ({kind})")
                continue
            if kind == "$mem_v2":
                self.memories[name] = Memory(cell["parameters"]["MEMID"].lstrip("\\"), cell)
            directions = cell.get("port_directions")
            if directions is None:
                self.problems.append(f"cell {name} ({kind}) has no port directions")
                continue
            for pin, direction in directions.items():
                if direction != "output":
                    for index, bit in enumerate(cell["connections"].get(pin, [])):
                        if isinstance(bit, int):
                            self.sinks[bit].append((name, pin, index))

    def name_of(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        flat = [name for name in names if "." not in name and not name.startswith("$")]
        return min(flat or names, key=len)

    def clock_by_name(self, name):
        for bit, names in self.names.items():
            if name in names:
                return bit
        return None

    def reached_clocks(self, start):
        """Clocks of every register and clocked memory port that the bits of
        an unclocked read reach through logic, and the pins and cells where
        the search could not go on."""
        clocks, stops = set(), set()
        seen, work = set(start), list(start)
        while work:
            bit = work.pop()
            if bit in self.outputs:
                stops.add(f"output {self.name_of(bit)}")
            for name, pin, index in self.sinks[bit]:
                cell = self.cells[name]
                kind = cell["type"]
                following = []
                if kind in FLIP_FLOPS:
                    if pin == "CLK":
                        stops.add(f"clock pin of {name}")
                    else:
                        clocks.add(cell["connections"]["CLK"][0])
                elif kind == "$mem_v2":
                    memory = self.memories[name]
                    if pin.startswith("WR_"):
                        clock = memory.write_clock(memory.write_port_of(pin, index))
                        if clock is None:
                            stops.add(f"unclocked write of {memory.name}")
                        else:
                            clocks.add(clock)
                    elif pin == "RD_CLK":
                        stops.add(f"clock pin of {memory.name}")
                    else:
                        port = memory.read_port_of(pin, index)
                        clock = memory.read_clock(port)
                        if clock is None:
                            following = memory.read_data(port)
                        else:
                            clocks.add(clock)
                elif kind.startswith(PASSIVE_PREFIX):
                    for out, direction in cell["port_directions"].items():
                        if direction == "output":
                            following += cell["connections"][out]
                else:
                    stops.add(f"{kind} {name}")
                for next_bit in following:
                    if isinstance(next_bit, int) and next_bit not in seen:
                        seen.add(next_bit)
                        work.append(next_bit)
        return clocks, stops


def memory_clocks(design, memory):
    """Write clocks and read clocks of a memory, with any problems found."""
    problems = []
    writes, reads = set(), set()
    for port in range(memory.write_ports):
        clock = memory.write_clock(port)
        if clock is None or not isinstance(clock, int):
            problems.append(f"{memory.name}: write port {port} has no clock")
        else:
            writes.add(clock)
    for port in range(memory.read_ports):
        clock = memory.read_clock(port)
        if clock is not None:
            if not isinstance(clock, int):
                problems.append(f"{memory.name}: read port {port} has a constant clock")
            else:
                reads.add(clock)
            continue
        reached, stops = design.reached_clocks(
            [bit for bit in memory.read_data(port) if isinstance(bit, int)])
        for stop in sorted(stops):
            problems.append(f"{memory.name}: read port {port} reaches {stop}")
        if not reached and not stops:
            problems.append(f"{memory.name}: read port {port} reaches no register")
        reads |= reached
    return writes, reads, problems


# ============================================================================
# Check
# ============================================================================

def check(netlist, top):
    module = netlist.get("modules", {}).get(top)
    if module is None:
        return [f"no module {top}"], []
    design = Design(module)
    problems = list(design.problems)
    if not design.memories:
        problems.append("no memories found")

    allowed = []
    for pattern, write_name, read_name, crossing in CROSSING_MEMORIES:
        write_clock = design.clock_by_name(write_name)
        read_clock = design.clock_by_name(read_name)
        if write_clock is None or read_clock is None:
            problems.append(f"{crossing}: no net {write_name if write_clock is None else read_name}")
        allowed.append((re.compile(pattern), write_clock, read_clock, crossing))
    used = defaultdict(int)

    lines = []
    for memory in sorted(design.memories.values(), key=lambda m: m.name):
        if memory.write_ports == 0:
            continue
        writes, reads, found = memory_clocks(design, memory)
        problems += found
        clocks = writes | reads
        if len(clocks) < 2:
            continue
        names = (" ".join(sorted(design.name_of(c) for c in writes)) + " > "
                 + " ".join(sorted(design.name_of(c) for c in reads)))
        match = next((entry for entry in allowed if entry[0].fullmatch(memory.name)), None)
        if match is None:
            problems.append(f"{memory.name}: written on {names}, not a listed crossing")
            continue
        pattern, write_clock, read_clock, crossing = match
        used[crossing] += 1
        if writes != {write_clock} or reads != {read_clock}:
            problems.append(f"{memory.name}: written on {names}, but {crossing} is "
                            f"{design.name_of(write_clock)} > {design.name_of(read_clock)}")
            continue
        lines.append(f"{memory.name:48} {names:20} {crossing}")

    for _, _, _, crossing in CROSSING_MEMORIES:
        if used[crossing] == 0:
            problems.append(f"{crossing}: no memory of this crossing found")
    return problems, lines


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 1
    top = argv[2] if len(argv) == 3 else "fh_top"
    try:
        with open(argv[1]) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_mem_clocks.py: {error}", file=sys.stderr)
        return 1
    problems, lines = check(netlist, top)
    for line in lines:
        print(line)
    for problem in problems:
        print(f"check_mem_clocks.py: {problem}")
    print(f"{len(lines)} memories on listed crossings, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
