# ============================================================================
# test_mutants.py : row checks of the mutants.py run
# ============================================================================

import subprocess

import pytest

from tool_loader import load

mutants = load("mutants")

SOURCE = """\
module fh_sample (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  output logic busy
);
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      busy <= 1'b0;
    end
  end
endmodule
"""

EQUIVALENT = "equivalent by reading: busy is never read"

# id, file, line, operator, check, text, note
ROWS = [
    ("M01", "rtl/fh_sample.sv", "9", "zero-to-one", "unit-ctl", "busy <= 1'b0;", EQUIVALENT),
    ("M02", "rtl/fh_sample.sv", "10", "zero-to-one", "unit-ctl", "busy <= 1'b0;", EQUIVALENT),
    ("M03", "rtl/fh_sample.sv", "8", "and-to-or", "unit-ctl", "if (rst || clear) begin", EQUIVALENT),
    ("M04", "rtl/fh_sample.sv", "7", "or-to-and", "unit-ctl", "if (rst || clear) begin", ""),
    ("M05", "rtl/fh_sample.sv", "8", "or-to-and", "unit-ctl", "if (rst || clear) begin", ""),
]


@pytest.fixture
def checkout(tmp_path, monkeypatch):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "fh_sample.sv").write_text(SOURCE)
    (tmp_path / "tests").mkdir()
    table = ["# id\tfile\tline\toperator\tcheck\ttext\tnote"]
    table += ["\t".join(row) for row in ROWS]
    (tmp_path / "tests" / "mutants.tsv").write_text("\n".join(table) + "\n")
    monkeypatch.chdir(tmp_path)
    return tmp_path


@pytest.fixture(autouse=True)
def no_make(monkeypatch):
    def refuse(*args, **kwargs):
        pytest.fail(f"make was started: {args}")
    monkeypatch.setattr(subprocess, "run", refuse)


def run_rows(ids, capsys):
    status = mutants.run(ids)
    return status, capsys.readouterr().out.splitlines()


# ============================================================================
# Listed rows
# ============================================================================

def test_listed_row_on_its_line(checkout, capsys):
    status, output = run_rows(["M01"], capsys)
    assert status == 0
    assert output == [f"listed  M01 rtl/fh_sample.sv:9 zero-to-one: {EQUIVALENT}",
                      "0 passed, 0 failed"]


def test_listed_row_off_its_line_is_gone(checkout, capsys):
    status, output = run_rows(["M02"], capsys)
    assert status == 1
    assert output[0].startswith("GONE    M02 rtl/fh_sample.sv:10 zero-to-one: line changed")
    assert output[-1] == "0 passed, 1 failed"
    assert not any(line.startswith("listed") for line in output)


def test_listed_row_without_its_operator_is_gone(checkout, capsys):
    status, output = run_rows(["M03"], capsys)
    assert status == 1
    assert output[0] == "GONE    M03 rtl/fh_sample.sv:8 and-to-or: operator no longer applies"
    assert output[-1] == "0 passed, 1 failed"
    assert not any(line.startswith("listed") for line in output)


# ============================================================================
# Planted rows
# ============================================================================

def test_moved_row_is_gone_without_a_copy(checkout, capsys):
    status, output = run_rows(["M04"], capsys)
    assert status == 1
    assert output[0].startswith("GONE    M04 rtl/fh_sample.sv:7 or-to-and: line changed")
    assert output[-1] == "0 passed, 1 failed"
    assert not (checkout / "build" / "mutants").exists()


def test_row_on_its_line_is_planted_and_caught(checkout, capsys, monkeypatch):
    # Stand in for make so that the copy and its planted line can be inspected.
    seen = []

    def fake_make(command, **kwargs):
        copy = command[command.index("-C") + 1]
        seen.append((command[-1], (checkout / copy / "rtl" / "fh_sample.sv").read_text()))
        return subprocess.CompletedProcess(command, 2)
    monkeypatch.setattr(subprocess, "run", fake_make)

    status, output = run_rows(["M05"], capsys)
    assert status == 0
    assert output == ["caught  M05 rtl/fh_sample.sv:8 or-to-and by unit-ctl", "1 passed, 0 failed"]
    ((target, planted),) = seen
    assert target == "unit-ctl"
    assert planted.split("\n")[7] == "    if (rst && clear) begin"
    assert not (checkout / "build" / "mutants" / "M05").exists()
