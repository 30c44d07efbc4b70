# ============================================================================
# test_mem_clocks.py : memory clock check on doctored designs
# ============================================================================

import json
import subprocess

import pytest

from tool_loader import load

mem_clocks = load("check_mem_clocks")

CLOCKS = {"ctl_clk": 2, "dp_clk": 3, "tx_clk": 4, "du_rxc": 5}


# ============================================================================
# Doctored designs
# ============================================================================

def binary(value, width=32):
    return format(value, f"0{width}b")


def memory(name, write_clock, read_clock, width=4, abits=2, base=100):
    """One write port and one read port. A read clock of None leaves the
    read unclocked, with its data on nets base to base + width - 1."""
    address = list(range(base + 50, base + 50 + abits))
    return {
        "type": "$mem_v2",
        "parameters": {
            "MEMID": "\\" + name, "WIDTH": binary(width), "ABITS": binary(abits),
            "SIZE": binary(1 << abits), "RD_PORTS": binary(1), "WR_PORTS": binary(1),
            "RD_CLK_ENABLE": "0" if read_clock is None else "1", "WR_CLK_ENABLE": "1",
        },
        "port_directions": {"RD_ADDR": "input", "RD_CLK": "input", "RD_DATA": "output",
                            "RD_EN": "input", "WR_ADDR": "input", "WR_CLK": "input",
                            "WR_DATA": "input", "WR_EN": "input"},
        "connections": {
            "RD_ADDR": address, "RD_CLK": ["x" if read_clock is None else CLOCKS[read_clock]],
            "RD_DATA": list(range(base, base + width)), "RD_EN": ["1"],
            "WR_ADDR": address, "WR_CLK": [CLOCKS[write_clock]],
            "WR_DATA": list(range(base + 60, base + 60 + width)), "WR_EN": ["1"] * width,
        },
    }


def flip_flop(clock, d, q):
    return {"type": "$dff", "parameters": {"WIDTH": binary(1)},
            "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [CLOCKS[clock]], "D": [d], "Q": [q]}}


def gate(a, y):
    return {"type": "$not", "parameters": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [a], "Y": [y]}}


def design(extra=None):
    """Every listed crossing once, beside a single-clock memory and a
    history whose unclocked read is registered in ctl through a gate."""
    cells = {
        "rx.data_fifo.mem": memory("rx.data_fifo.mem", "du_rxc", "dp_clk", base=1000),
        "port_fifo": memory("ports[4].txport.port_fifo.mem", "dp_clk", "tx_clk", base=2000),
        "history0": memory("ctl.histories[0].history.slots", "du_rxc", None, base=3000),
        "history0.gate": gate(3000, 3500),
        "history0.register": flip_flop("ctl_clk", 3500, 3501),
        "history7": memory("ctl.histories[7].history.slots", "tx_clk", None, base=4000),
        "history7.register": flip_flop("ctl_clk", 4002, 4501),
        "queue": memory("portpath.port[0].queue.pool_memory", "dp_clk", "dp_clk", base=5000),
    }
    cells.update(extra or {})
    netnames = {name: {"bits": [bit]} for name, bit in CLOCKS.items()}
    return {"modules": {"fh_top": {"ports": {}, "cells": cells, "netnames": netnames}}}


def run(tmp_path, netlist, capsys):
    path = tmp_path / "design.json"
    path.write_text(json.dumps(netlist))
    status = mem_clocks.main(["check_mem_clocks.py", str(path)])
    return status, capsys.readouterr().out


# ============================================================================
# Checks
# ============================================================================

def test_listed_crossings_pass(tmp_path, capsys):
    status, output = run(tmp_path, design(), capsys)
    assert status == 0, output
    assert "4 memories on listed crossings, 0 problems" in output


def test_filter_table_written_on_ctl_fails(tmp_path, capsys):
    table = "portpath.port[3].filter.table_memory"
    status, output = run(tmp_path, design({"table": memory(table, "ctl_clk", "dp_clk", base=6000)}),
                         capsys)
    assert status == 1
    assert f"{table}: written on ctl_clk > dp_clk, not a listed crossing" in output


def test_unclocked_read_registered_in_another_clock_fails(tmp_path, capsys):
    extra = {"table": memory("portpath.port[3].filter.table_memory", "ctl_clk", None, base=6000),
             "table.register": flip_flop("dp_clk", 6001, 6500)}
    status, output = run(tmp_path, design(extra), capsys)
    assert status == 1
    assert "written on ctl_clk > dp_clk, not a listed crossing" in output


def test_listed_memory_on_other_clocks_fails(tmp_path, capsys):
    netlist = design()
    netlist["modules"]["fh_top"]["cells"]["rx.data_fifo.mem"] = memory(
        "rx.data_fifo.mem", "du_rxc", "tx_clk", base=1000)
    status, output = run(tmp_path, netlist, capsys)
    assert status == 1
    assert "rx.data_fifo.mem: written on du_rxc > tx_clk, but DU data and record FIFOs" in output


def test_unclocked_read_reaching_no_register_fails(tmp_path, capsys):
    netlist = design()
    del netlist["modules"]["fh_top"]["cells"]["history7.register"]
    status, output = run(tmp_path, netlist, capsys)
    assert status == 1
    assert "ctl.histories[7].history.slots: read port 0 reaches no register" in output


def test_unclocked_read_reaching_a_pin_fails(tmp_path, capsys):
    netlist = design()
    netlist["modules"]["fh_top"]["ports"] = {"out": {"direction": "output", "bits": [3500]}}
    status, output = run(tmp_path, netlist, capsys)
    assert status == 1
    assert "reaches output" in output


def test_missing_listed_crossing_fails(tmp_path, capsys):
    netlist = design()
    del netlist["modules"]["fh_top"]["cells"]["port_fifo"]
    status, output = run(tmp_path, netlist, capsys)
    assert status == 1
    assert "port data and record FIFOs: no memory of this crossing found" in output


def test_no_memories_fails(tmp_path, capsys):
    netlist = design()
    netlist["modules"]["fh_top"]["cells"] = {"register": flip_flop("dp_clk", 10, 11)}
    status, output = run(tmp_path, netlist, capsys)
    assert status == 1
    assert "no memories found" in output


def test_uncollected_memory_port_fails(tmp_path, capsys):
    port = {"type": "$memrd_v2", "parameters": {}, "port_directions": {}, "connections": {}}
    status, output = run(tmp_path, design({"read": port}), capsys)
    assert status == 1
    assert "unparsed cell read ($memrd_v2)" in output


@pytest.mark.parametrize("content", ["", "{\"modules\": {}}"])
def test_unreadable_design_fails(tmp_path, capsys, content):
    path = tmp_path / "design.json"
    path.write_text(content)
    assert mem_clocks.main(["check_mem_clocks.py", str(path)]) == 1


def test_missing_design_fails(tmp_path):
    assert mem_clocks.main(["check_mem_clocks.py", str(tmp_path / "none.json")]) == 1


# ============================================================================
# yosys's own output
# ============================================================================

SOURCE = """
module fh_top (input logic write_clk, input logic read_clk, input logic write,
               input logic [3:0] address, input logic [7:0] data, output logic [7:0] q);
  logic [7:0] table_memory [16];
  always_ff @(posedge write_clk) if (write) table_memory[address] <= data;
  always_ff @(posedge read_clk) q <= table_memory[address];
endmodule
"""


@pytest.mark.parametrize("read_clock, verdict", [("read_clk", 1), ("write_clk", 0)])
def test_yosys_design(tmp_path, monkeypatch, read_clock, verdict):
    source = tmp_path / "top.sv"
    source.write_text(SOURCE.replace("posedge read_clk", f"posedge {read_clock}"))
    output = tmp_path / "top.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang --top fh_top {source}; hierarchy -top fh_top; proc; flatten; "
                    f"opt_clean; memory_dff; memory_collect; write_json {output}"],
                   check=True)
    monkeypatch.setattr(mem_clocks, "CROSSING_MEMORIES", [])
    problems, _ = mem_clocks.check(json.loads(output.read_text()), "fh_top")
    assert (1 if problems else 0) == verdict, problems
    if verdict:
        assert problems == ["table_memory: written on write_clk > read_clk, not a listed crossing"]
