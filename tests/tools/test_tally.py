# ============================================================================
# test_tally.py : verdicts of the top-level case tally
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

TOP = Path(__file__).resolve().parents[2] / "tests" / "top"
TALLY = TOP / "tally.py"

CASE = "latency_sweep_short"
EXPRESSION = r"^tb_top: ERROR latency: [0-9.]+ us is above the limit of 10\.000 us$"
REASON = "later pieces of many extents leave their sections late"

LATE = "tb_top: ERROR latency: 10.659 us is above the limit of 10.000 us"
DONE = "tb_top: done at 1874.2 us, capture in build/cases/latency_sweep_short/capture.txt"
CLEAN = "1207 passed, 0 failed"


def closing(count):
    return [f"%Fatal: /work/tests/top/tb_top.sv:2815: Assertion failed in tb_top: tb_top: {count} errors",
            "%Error: /work/tests/top/tb_top.sv:2815: Verilog $stop"]


def listed_run(*errors):
    return ["tb_top: configured at 12.4 us",
            "tb_top: latency of 5012 sections in 860 copies: worst 10.659 us (port 2), 1 above the limit of 10.000 us",
            *errors,
            "tb_top: port 0: 212 frames, no gap below 1000 bytes",
            DONE]


def write_case(out_dir, name, sim_lines, summary=CLEAN):
    folder = out_dir / name
    folder.mkdir(parents=True)
    (folder / "sim.log").write_text("\n".join(sim_lines) + "\n")
    (folder / "check.log").write_text(summary + "\n")


def known_line(name, expression, reason):
    return f"{name}\t{expression}\t{reason}"


def tally(tmp_path, cases, results, known=(), known_path=None):
    case_list = tmp_path / "cases.list"
    case_list.write_text("".join(f"{name} tests/cases/{name}.stream\n" for name in cases))
    results_path = tmp_path / "cases.results"
    results_path.write_text("".join(line + "\n" for line in results))
    if known_path is None:
        known_path = tmp_path / "known_failures.txt"
        known_path.write_text("# case, expression, reason\n" + "".join(line + "\n" for line in known))
    out_dir = tmp_path / "cases"
    out_dir.mkdir(exist_ok=True)
    run = subprocess.run([sys.executable, str(TALLY), str(case_list), str(results_path),
                          str(known_path), str(out_dir)],
                         capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def tally_listed(tmp_path, sim_lines, summary=CLEAN):
    write_case(tmp_path / "cases", CASE, sim_lines, summary)
    results = ["PASS reset_du_midtraffic: checker 368 passed, 0 failed, 41 s",
               f"FAIL {CASE}: simulation exit 1: {LATE}; checker {summary}, 95 s"]
    return tally(tmp_path, ["reset_du_midtraffic", CASE], results,
                 [known_line(CASE, EXPRESSION, REASON)])


# ============================================================================
# Plain results
# ============================================================================

def test_all_pass_none_listed(tmp_path):
    status, output = tally(tmp_path, ["reset_du_midtraffic", "reset_tx_midtraffic"],
                           ["PASS reset_du_midtraffic: checker 368 passed, 0 failed, 41 s",
                            "PASS reset_tx_midtraffic: checker 512 passed, 0 failed, 44 s"])
    assert status == 0
    assert output.splitlines()[-1] == "2 passed, 0 failed"


def test_listed_case_that_passes(tmp_path):
    status, output = tally(tmp_path, [CASE], [f"PASS {CASE}: checker {CLEAN}, 95 s"],
                           [known_line(CASE, EXPRESSION, REASON)])
    assert status == 1
    assert f"FAIL {CASE}: passes but is listed" in output


def test_unlisted_failure(tmp_path):
    write_case(tmp_path / "cases", "reset_dp_midtraffic", listed_run(LATE) + closing(1))
    status, output = tally(tmp_path, ["reset_dp_midtraffic"],
                           [f"FAIL reset_dp_midtraffic: simulation exit 1: {LATE}; checker {CLEAN}, 40 s"],
                           [known_line(CASE, EXPRESSION, REASON)])
    assert status == 1
    assert output.splitlines()[-1] == "0 passed, 1 failed"


def test_case_without_result(tmp_path):
    status, output = tally(tmp_path, ["reset_du_midtraffic", "reset_tx_midtraffic"],
                           ["PASS reset_du_midtraffic: checker 368 passed, 0 failed, 41 s"])
    assert status == 1
    assert "FAIL reset_tx_midtraffic: no result" in output


# ============================================================================
# Listed failures
# ============================================================================

def test_listed_failure_in_its_own_way(tmp_path):
    status, output = tally_listed(tmp_path, listed_run(LATE) + closing(1))
    assert status == 0
    assert f"known failure {CASE}: {REASON}" in output
    assert output.splitlines()[-1] == "1 passed, 0 failed"


def test_design_assertion_beside_listed_error(tmp_path):
    assertion = "%Error: /work/rtl/fh_x.sv:10: Assertion failed in tb_top.dut.u_x: section count overflow"
    status, output = tally_listed(tmp_path, listed_run(LATE, assertion) + closing(1))
    assert status == 1
    assert f"FAIL {CASE}: listed as a known failure, but fails otherwise" in output
    assert assertion in output
    assert "known failure " + CASE not in output


def test_checker_fault(tmp_path):
    status, output = tally_listed(tmp_path, listed_run(LATE) + closing(1), "1206 passed, 1 failed")
    assert status == 1
    assert f"FAIL {CASE}" in output
    assert "checker: 1206 passed, 1 failed" in output


@pytest.mark.parametrize("count", [2, 0])
def test_closing_count_disagrees(tmp_path, count):
    status, output = tally_listed(tmp_path, listed_run(LATE) + closing(count))
    assert status == 1
    assert f"FAIL {CASE}" in output
    assert f"tb_top: {count} errors" in output


def test_no_listed_error_line(tmp_path):
    write_case(tmp_path / "cases", CASE, listed_run())
    status, output = tally(tmp_path, [CASE],
                           [f"FAIL {CASE}: simulation killed after 3600 s of wall time"],
                           [known_line(CASE, EXPRESSION, REASON)])
    assert status == 1
    assert "no error line matches" in output


def test_simulation_not_finished(tmp_path):
    unfinished = [line for line in listed_run(LATE) if line != DONE]
    status, output = tally_listed(tmp_path, unfinished + closing(1))
    assert status == 1
    assert f"FAIL {CASE}" in output
    assert "did not finish" in output


def test_case_folder_missing(tmp_path):
    status, output = tally(tmp_path, [CASE], [f"FAIL {CASE}: simulation exit 1: {LATE}; checker {CLEAN}, 95 s"],
                           [known_line(CASE, EXPRESSION, REASON)])
    assert status == 1
    assert f"FAIL {CASE}" in output
    assert "no simulation or checker log" in output


# ============================================================================
# List format
# ============================================================================

@pytest.mark.parametrize("line, message", [
    (f"{CASE}\t{REASON}", "tab-separated"),
    (known_line(CASE, "^tb_top: ERROR (latency", REASON), "bad expression"),
])
def test_malformed_list_line(tmp_path, line, message):
    status, output = tally(tmp_path, [CASE], [f"PASS {CASE}: checker {CLEAN}, 95 s"], [line])
    assert status != 0
    assert "known_failures.txt:2" in output
    assert message in output


# ============================================================================
# Committed list
# ============================================================================

def committed_expression(name):
    for line in (TOP / "known_failures.txt").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == name:
            return fields[1]
    pytest.fail(f"{name} is not in known_failures.txt")


def test_committed_expression():
    expression = re.compile(committed_expression(CASE))
    assert expression.search(LATE)
    assert not expression.search("tb_top: ERROR copy on port 0 late")


@pytest.mark.parametrize("error, status", [
    (LATE, 0),
    ("tb_top: ERROR copy on port 0 late", 1),
])
def test_committed_list(tmp_path, error, status):
    write_case(tmp_path / "cases", CASE, listed_run(error) + closing(1))
    result, output = tally(tmp_path, [CASE],
                           [f"FAIL {CASE}: simulation exit 1: {error}; checker {CLEAN}, 95 s"],
                           known_path=TOP / "known_failures.txt")
    assert result == status
    assert ("known failure " + CASE in output) == (status == 0)
