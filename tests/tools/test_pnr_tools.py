# ============================================================================
# test_pnr_tools.py : run summary and crossing check on doctored inputs
# ============================================================================

import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

from tool_loader import load

TOOLS = Path(__file__).resolve().parents[2] / "tools"

CTL = "$glbnet$ctl_clk"
TX = "$glbnet$tx_clk"

# Final timing report of a clean nextpnr-ecp5 0.11.1 run, cut down
CLEAN_LOG = """\
Info: constraining clock net 'ref_clk' to 25.00 MHz
Info: Routing complete.
Info: Router1 time 2093.24s
Info: Checksum: 0x8b8edf1e

Info: Critical path report for clock '$glbnet$tx_clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source ports[7].txport.mac.frame_cycle_TRELLIS_FF_Q_6.Q
Info:    routing  3.75  4.14 Net ports[7].txport.mac.frame_cycle[6] (31,48) -> (99,29)
Info:                          Sink ports[7].txport.mac.in_fcs_TRELLIS_FF_Q.DI
Info:                          Defined in:
Info:                               rtl/fh_tx_mac.sv:115.11-115.36
Info:      setup  0.00  4.14 Source ports[7].txport.mac.in_fcs_TRELLIS_FF_Q.DI
Info: 0.40 ns logic, 3.75 ns routing

Info: Critical path report for cross-domain path 'posedge $glbnet$ctl_clk' -> 'posedge $glbnet$tx_clk':
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source ctl.tx_guard_crossing.request_TRELLIS_FF_Q.Q
Info:    routing  1.20  1.60 Net ctl.tx_guard_crossing.request (83,23) -> (86,20)
Info:                          Sink ctl.tx_guard_crossing.sync_request.meta_TRELLIS_FF_Q.M
Info:      setup  0.00  1.60 Source ctl.tx_guard_crossing.sync_request.meta_TRELLIS_FF_Q.M
Info: 0.40 ns logic, 1.20 ns routing

Info: Max frequency for clock '$glbnet$ctl_clk': 71.97 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock  '$glbnet$tx_clk': 241.55 MHz (PASS at 125.00 MHz)

Info: Clock '$glbnet$tx90_clk' has no interior paths

Info: Max delay posedge $glbnet$ctl_clk -> posedge $glbnet$tx_clk: 1.60 ns

Info: Slack histogram:
Info:  legend: * represents 327 endpoint(s)
Info:          + represents [1,327) endpoint(s)
Info: [   130,   1258) |******+
Info: [  1258,   2386) |************************************************************ 
Info: [  2386,   3514) | 

Info: Program finished normally.
"""

# The lines nextpnr 0.11.1 adds for a hold violation (from a routed probe design)
HOLD_LINES = """\
Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for path 'posedge clk_late' -> 'posedge clk$TRELLIS_IO_IN':
Info:       type curr  total name
Info: clk-to-clk -1.44 -1.44 Net  (7,2) -> (7,3)
Info:                          Sink early_capture_TRELLIS_FF_Q.CLK
Info:   clk-skew -0.52 -1.96 Net  (7,2) -> (7,3)
Info:                          Sink early_capture_TRELLIS_FF_Q.CLK
Info:   clk-to-q  0.33 -1.63 Source late_launch_TRELLIS_FF_Q.Q
Info:    routing  0.52 -1.11 Net late_launch (7,2) -> (7,3)
Info:                          Sink early_capture_TRELLIS_FF_Q.M
Info:       hold -0.23 -1.34 Source early_capture_TRELLIS_FF_Q.M
Info: 0.10 ns logic, -1.44 ns routing

"""


def step(kind, delay, cell):
    return {"type": kind, "delay": delay, "from": {"cell": cell, "port": "Q", "loc": [1, 1]},
            "to": {"cell": cell, "port": "M", "loc": [1, 1]}}


def endpoint(cell, event, low, high):
    return {"cell": cell, "port": "M", "event": event, "delay": [low, high]}


def clean_report():
    request = "ctl.tx_guard_crossing.request_TRELLIS_FF_Q"
    meta = "ctl.tx_guard_crossing.sync_request.meta_TRELLIS_FF_Q"
    utilization = {key: {"used": 1, "available": 10} for key in
                   ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO", "IOLOGIC",
                    "SIOLOGIC", "DCCA", "TRELLIS_RAMW")}
    return {
        "utilization": utilization,
        "fmax": {CTL: {"achieved": 71.97, "constraint": 50}, TX: {"achieved": 241.55, "constraint": 125}},
        "critical_paths": [
            {"from": "posedge " + TX, "to": "posedge " + TX,
             "path": [step("clk-to-q", 0.40, "a"), step("routing", 3.75, "b")]},
            {"from": "posedge " + CTL, "to": "posedge " + TX,
             "path": [step("clk-to-q", 0.40, request), step("routing", 1.20, meta)]},
        ],
        "detailed_net_timings": [
            {"driver": request, "port": "Q", "event": "posedge " + CTL, "net": "request",
             "sources": [], "endpoints": [endpoint(meta, "posedge " + TX, 1.53, 1.60)]},
            {"driver": "ports[7].txport.mac.a_TRELLIS_FF_Q", "port": "Q", "event": "posedge " + TX, "net": "a",
             "sources": [], "endpoints": [endpoint("ports[7].txport.mac.b_TRELLIS_FF_Q", "posedge " + TX,
                                                   0.95, 1.02)]},
        ],
    }


def run(tool, tmp_path, report, log=None, *extra):
    report_path = tmp_path / "report.json"
    report_path.write_text(json.dumps(report))
    arguments = [sys.executable, str(TOOLS / tool), str(report_path)]
    if log is not None:
        log_path = tmp_path / "nextpnr.log"
        log_path.write_text(log)
        arguments.append(str(log_path))
    arguments += [str(argument) for argument in extra]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ============================================================================
# pnr_summary.py
# ============================================================================

def test_summary_passes_clean_run(tmp_path):
    status, output = run("pnr_summary.py", tmp_path, clean_report(), CLEAN_LOG)
    assert status == 0, output
    assert "hold: met, nextpnr reports no violation" in output
    assert "$glbnet$tx90_clk" in output


def test_summary_fails_on_hold_violation(tmp_path):
    log = CLEAN_LOG.replace("Info: Max frequency for clock '$glbnet$ctl_clk'",
                            HOLD_LINES + "Info: Max frequency for clock '$glbnet$ctl_clk'")
    status, output = run("pnr_summary.py", tmp_path, clean_report(), log)
    assert status == 1
    assert "hold: FAIL, nextpnr reports 1 violations" in output


def test_summary_fails_on_allowed_hold_violation(tmp_path):
    log = CLEAN_LOG.replace("Info: Max frequency for clock '$glbnet$ctl_clk'",
                            HOLD_LINES.replace("ERROR: Hold", "Warning: Hold")
                            + "Info: Max frequency for clock '$glbnet$ctl_clk'")
    status, output = run("pnr_summary.py", tmp_path, clean_report(), log)
    assert status == 1
    assert "hold: FAIL" in output


@pytest.mark.parametrize("line", [
    "Info: 3 Setup/max time violations",
    "Info: Max frequency for clock '$glbnet$tx_clk': fast",
    "Warning: something new in the timing report",
])
def test_summary_fails_on_unrecognised_timing_line(tmp_path, line):
    log = CLEAN_LOG.replace("Info: Slack histogram:", line + "\nInfo: Slack histogram:")
    status, output = run("pnr_summary.py", tmp_path, clean_report(), log)
    assert status == 1
    assert "not recognised: " + line in output


def test_summary_fails_on_missing_timing_report(tmp_path):
    log = CLEAN_LOG.split("Info: Routing complete.")[0]
    status, output = run("pnr_summary.py", tmp_path, clean_report(), log)
    assert status == 1
    assert "Routing complete." in output


def test_summary_fails_on_cut_log(tmp_path):
    log = CLEAN_LOG.replace("Info: Program finished normally.\n", "")
    status, output = run("pnr_summary.py", tmp_path, clean_report(), log)
    assert status == 1
    assert "Program finished normally." in output


def test_summary_fails_on_missed_clock(tmp_path):
    report = clean_report()
    report["fmax"][TX]["achieved"] = 88.86
    log = CLEAN_LOG.replace("Info: Max frequency for clock  '$glbnet$tx_clk': 241.55 MHz (PASS",
                            "ERROR: Max frequency for clock  '$glbnet$tx_clk': 88.86 MHz (FAIL")
    status, output = run("pnr_summary.py", tmp_path, report, log)
    assert status == 1
    assert "FAIL" in output


def test_summary_fails_on_clock_missing_from_log(tmp_path):
    log = CLEAN_LOG.replace("Info: Max frequency for clock  '$glbnet$tx_clk': 241.55 MHz (PASS at 125.00 MHz)\n",
                            "")
    status, output = run("pnr_summary.py", tmp_path, clean_report(), log)
    assert status == 1
    assert "differ from the report's" in output


def test_summary_fails_on_report_without_clocks(tmp_path):
    report = clean_report()
    report["fmax"] = {}
    status, output = run("pnr_summary.py", tmp_path, report, CLEAN_LOG)
    assert status == 1
    assert "no clock with an Fmax" in output


def test_summary_fails_on_missing_report_section(tmp_path):
    report = clean_report()
    del report["critical_paths"]
    status, output = run("pnr_summary.py", tmp_path, report, CLEAN_LOG)
    assert status != 0
    assert "no critical_paths section" in output


def test_summary_fails_on_short_same_clock_arrival(tmp_path):
    report = clean_report()
    report["detailed_net_timings"][1]["endpoints"][0]["delay"] = [0.30, 0.35]
    status, output = run("pnr_summary.py", tmp_path, report, CLEAN_LOG)
    assert status == 1
    assert "0.300    0.773  -0.473      1 FAIL" in output


def test_summary_clean_run_clears_hold_and_skew(tmp_path):
    status, output = run("pnr_summary.py", tmp_path, clean_report(), CLEAN_LOG)
    assert status == 0, output
    assert "against hold + skew 0.450, largest hold 0.323, placement not read:" in output
    assert "0.950    0.773   0.177      0 met" in output


def test_summary_fails_on_arrival_that_holds_only_without_skew(tmp_path, capsys):
    # The least arrival of the routed runs: above the hold figure, below hold and skew
    report = clean_report()
    mac = report["detailed_net_timings"][1]
    mac["endpoints"][0]["delay"] = [0.413, 0.52]
    mac["endpoints"].append(endpoint("ports[7].txport.mac.c_TRELLIS_FF_Q", "posedge " + TX, 0.70, 0.80))
    mac["endpoints"].append(endpoint("ports[7].txport.mac.d_TRELLIS_FF_Q", "posedge " + TX, 0.90, 0.95))
    status, output = run("pnr_summary.py", tmp_path, report, CLEAN_LOG)
    assert status == 1
    assert "hold: met, nextpnr reports no violation" in output
    assert "0.413    0.773  -0.360      2 FAIL ports[7].txport.mac.a_TRELLIS_FF_Q -> " \
           "ports[7].txport.mac.b_TRELLIS_FF_Q.M" in output

    summary = load("pnr_summary")
    summary.PRIMARY_SKEW_NS = 0.0
    assert summary.main([str(tmp_path / "report.json"), str(tmp_path / "nextpnr.log")]) == 0
    assert "0.413    0.323   0.090      0 met" in capsys.readouterr().out


def placement(cells, sink_type="DP16KD"):
    return {"modules": {"fh_top": {"cells": {
        name: {"type": "TRELLIS_FF" if "TRELLIS_FF" in name else sink_type,
               "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICE{slice_}"}}
        for name, (x, y, slice_) in cells.items()}}}}


@pytest.mark.parametrize("sink_tile, verdict", [((12, 30, "B"), "met"), ((13, 30, "A"), "FAIL")])
def test_summary_leaves_skew_out_within_one_tile(tmp_path, sink_tile, verdict):
    report = clean_report()
    mac = report["detailed_net_timings"][1]
    mac["endpoints"][0]["delay"] = [0.413, 0.52]
    cells = {mac["driver"]: (12, 30, "A"), mac["endpoints"][0]["cell"]: sink_tile}
    cells.update({entry["cell"]: (40, 40, "A") for net in report["detailed_net_timings"]
                  for entry in net["endpoints"] if entry["cell"] not in cells})
    cells.update({net["driver"]: (40, 41, "A") for net in report["detailed_net_timings"]
                  if net["driver"] not in cells})
    (tmp_path / "routed.json").write_text(json.dumps(placement(cells)))
    status, output = run("pnr_summary.py", tmp_path, report, CLEAN_LOG, tmp_path / "routed.json")
    assert status == (0 if verdict == "met" else 1), output
    assert "hold per input, no skew within one tile" in output
    # the sink is a flip-flop's M input, hold 0.232 ns
    required = "0.232" if verdict == "met" else "0.682"
    assert f"0.413    {required}" in output and verdict in output


def test_summary_takes_the_largest_hold_for_a_block_ram_input(tmp_path):
    report = clean_report()
    net = report["detailed_net_timings"][1]
    net["endpoints"][0]["delay"] = [0.70, 0.80]
    net["endpoints"][0]["cell"] = "store.banks.ram_DP16KD"
    net["endpoints"][0]["port"] = "ADA5"
    cells = {entry["cell"]: (40, 40, "A") for item in report["detailed_net_timings"]
             for entry in item["endpoints"]}
    cells.update({item["driver"]: (41, 40, "A") for item in report["detailed_net_timings"]})
    (tmp_path / "routed.json").write_text(json.dumps(placement(cells)))
    status, output = run("pnr_summary.py", tmp_path, report, CLEAN_LOG, tmp_path / "routed.json")
    assert status == 1, output
    assert "0.700    0.773  -0.073      1 FAIL" in output


def test_summary_fails_on_routed_netlist_without_placement(tmp_path):
    (tmp_path / "routed.json").write_text(json.dumps({"modules": {"fh_top": {"cells": {}}}}))
    status, output = run("pnr_summary.py", tmp_path, clean_report(), CLEAN_LOG, tmp_path / "routed.json")
    assert status != 0
    assert "no placed cell" in output


def test_summary_leaves_pin_data_out_of_the_hold_rule(tmp_path):
    # Pad data through the input delay line, as nextpnr reports it for a DDR input pin
    report = clean_report()
    pin = "du_rxd[0]$tr_io$IOL"
    report["detailed_net_timings"].append(
        {"driver": pin, "port": "INDD", "event": "posedge " + TX, "net": "du_rxd[0]$TRELLIS_IO_IN",
         "sources": [], "endpoints": [dict(endpoint(pin, "posedge " + TX, 0.60, 0.60), port="DI")]})
    status, output = run("pnr_summary.py", tmp_path, report, CLEAN_LOG)
    assert status == 0, output
    assert "0.950    0.773   0.177      0 met" in output


def test_summary_fails_on_other_error(tmp_path):
    log = "ERROR: Unable to place cell 'x'\n" + CLEAN_LOG
    status, output = run("pnr_summary.py", tmp_path, clean_report(), log)
    assert status == 1
    assert "Unable to place cell" in output


# ============================================================================
# check_crossings.py
# ============================================================================

def required_crossings_only(output):
    problems = [line for line in output.splitlines() if line.startswith("check_crossings.py:")]
    return problems and all("no arc of crossing" in line for line in problems)


def test_crossings_classify_and_bound(tmp_path):
    status, output = run("check_crossings.py", tmp_path, clean_report())
    assert "configuration mirror, handshake" in output
    assert "1.600    8.000 met" in output
    # A cut-down report lacks most crossings of the whole design
    assert status == 1 and required_crossings_only(output), output


def test_crossings_classify_du_flush(tmp_path):
    report = clean_report()
    report["fmax"]["$glbnet$dp_clk"] = {"achieved": 90.0, "constraint": 90.0}
    report["detailed_net_timings"].append(
        {"driver": "du_flush_TRELLIS_FF_Q", "port": "Q", "event": "posedge $glbnet$dp_clk",
         "net": "du_flush", "sources": [],
         "endpoints": [endpoint("ports[4].txport.sync_du_flush.meta_TRELLIS_FF_Q", "posedge " + TX,
                                2.0, 2.1)]})
    status, output = run("check_crossings.py", tmp_path, report)
    assert "DU-loss flush into the ports" in output and "unclassified" not in output, output
    assert status == 1 and required_crossings_only(output), output


def test_crossings_fail_on_unclassified_arc(tmp_path):
    report = clean_report()
    report["detailed_net_timings"][0]["endpoints"].append(
        endpoint("ports[3].txport.mac.state_TRELLIS_FF_Q", "posedge " + TX, 1.0, 1.2))
    status, output = run("check_crossings.py", tmp_path, report)
    assert status == 1
    assert "unclassified ctl -> tx: ctl.tx_guard_crossing.request_TRELLIS_FF_Q -> " \
           "ports[3].txport.mac.state_TRELLIS_FF_Q.M" in output


def test_crossings_classify_filter_table_crossing(tmp_path):
    report = clean_report()
    report["fmax"]["$glbnet$dp_clk"] = {"achieved": 95.0, "constraint": 90.0}
    crossing = "ctl.filter_crossing."
    for driver, sink in (("request", "sync_request.meta"), ("hold", "captured")):
        report["detailed_net_timings"].append(
            {"driver": crossing + driver + "_TRELLIS_FF_Q", "port": "Q", "event": "posedge " + CTL,
             "net": driver, "sources": [],
             "endpoints": [endpoint(crossing + sink + "_TRELLIS_FF_Q", "posedge $glbnet$dp_clk", 2.0, 2.4)]})
    status, output = run("check_crossings.py", tmp_path, report)
    assert "configuration syncs, handshake" in output and "configuration syncs, capture" in output
    assert status == 1 and required_crossings_only(output), output


def test_crossings_fail_on_exceeded_bound(tmp_path):
    report = clean_report()
    report["detailed_net_timings"][0]["endpoints"][0]["delay"] = [7.9, 8.2]
    report["critical_paths"][1]["path"][1]["delay"] = 7.8
    status, output = run("check_crossings.py", tmp_path, report)
    assert status == 1
    assert "EXCEEDED" in output


def test_crossings_fail_on_unexpected_direction(tmp_path):
    report = clean_report()
    report["detailed_net_timings"][0]["event"] = "posedge $glbnet$dp_clk"
    report["fmax"]["$glbnet$dp_clk"] = {"achieved": 90.0, "constraint": 90.0}
    status, output = run("check_crossings.py", tmp_path, report)
    assert status == 1
    assert "dp -> tx not expected" in output


def test_crossings_fail_when_nextpnr_reports_a_longer_pair(tmp_path):
    report = clean_report()
    report["critical_paths"][1]["path"][1]["delay"] = 5.0
    status, output = run("check_crossings.py", tmp_path, report)
    assert status == 1
    assert "longer than every arc found" in output


def test_crossings_fail_without_net_timings(tmp_path):
    report = clean_report()
    del report["detailed_net_timings"]
    status, output = run("check_crossings.py", tmp_path, report)
    assert status != 0
    assert "no detailed_net_timings section" in output


def test_crossings_fail_on_unknown_clock(tmp_path):
    report = copy.deepcopy(clean_report())
    report["fmax"]["$glbnet$other_clk"] = {"achieved": 10.0, "constraint": 10.0}
    status, output = run("check_crossings.py", tmp_path, report)
    assert status != 0
    assert "unknown clock" in output


# ============================================================================
# Routed probe
# ============================================================================

def test_summary_fails_on_routed_hold_violation(tmp_path):
    here = Path(__file__).resolve().parent
    netlist = tmp_path / "skew_probe.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -lib +/ecp5/cells_sim.v; "
                    f"read_verilog {here / 'skew_probe.v'}; "
                    f"synth_ecp5 -nowidelut -top skew_probe -json {netlist}"], check=True)
    routed = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", str(netlist), "--lpf", str(here / "skew_probe.lpf"), "--seed", "1",
                             "--report", str(tmp_path / "report.json"), "--detailed-timing-report",
                             "--log", str(tmp_path / "nextpnr.log")], capture_output=True)
    assert routed.returncode != 0
    log = (tmp_path / "nextpnr.log").read_text()
    assert "Hold/min time violations (showing 10 worst paths):" in log
    result = subprocess.run([sys.executable, str(TOOLS / "pnr_summary.py"), str(tmp_path / "report.json"),
                             str(tmp_path / "nextpnr.log")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "hold: FAIL, nextpnr reports 1 violations" in result.stdout
    assert "not recognised" not in result.stdout
