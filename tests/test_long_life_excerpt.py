"""The long-life excerpt's generator on a small sign-off tree built from tests/cases/long_life, and its
stop on a report that lacks a slack line or a constraint it must show."""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "long_life"
SCRIPT = ROOT / "scripts" / "long_life_excerpt.py"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def tree(base):
    for mode in ("func", "shift"):
        for corner in CORNERS:
            folder = base / "signoff" / "timing" / mode / corner
            folder.mkdir(parents=True)
            for name in ("effective.sdc", "setup.rpt", "hold.rpt"):
                shutil.copy(CASES / name, folder / name)
    (base / "clocks").mkdir()
    shutil.copy(CASES / "clocks.log", base / "clocks" / "ss_100C_1v60.log")
    shutil.copy(CASES / "trunk_ndr.tcl", base / "trunk_ndr.tcl")


def run(base):
    out = base / "excerpt.rst"
    result = subprocess.run([sys.executable, str(SCRIPT), "--signoff", str(base / "signoff"),
                             "--checks", str(base / "clocks"), "--rule", str(base / "trunk_ndr.tcl"),
                             "--commit", "0000000", "--out", str(out)], capture_output=True, text=True)
    return result, out


def test_excerpt_written(tmp_path):
    tree(tmp_path)
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "set_timing_derate -cell_delay -late 1.113000" in text
    assert "set_max_transition -clock_path 0.400000" in text
    assert "``rst_n`` to ``u_core_reset.meta`` (group asynchronous)" in text
    assert "u_sweep.sweep_next[6]`` to ``u_tracker.ar_below_watermark`` at +0.551 ns" in text
    assert "+0.115 ns" in text
    assert "clk trunk: 6196 nets" in text
    assert "FAIL 1 of 6196 trunk nets" in text
    assert "0.6 and 0.6 um width" in text
    assert "clock_trunk_root_1_out 12 13.8; clock_branch8_head_54_balance_57_out 3 0.0" in text.replace("\n  ", " ")\
        or "clock_branch8_head_54_balance_57_out 3 0.0; clock_trunk_root_1_out 12 13.8" in text
    assert "   * - balancing cells\n     - 1\n     - 3\n     - 0.0 um" in text


def test_stops_without_slack(tmp_path):
    tree(tmp_path)
    report = tmp_path / "signoff" / "timing" / "shift" / "ff_n40C_1v95" / "hold.rpt"
    report.write_text(report.read_text().replace("slack (MET)", ""))
    result, out = run(tmp_path)
    assert result.returncode != 0
    assert "lacks its start, end, group or slack" in result.stderr
    assert not out.exists()


def test_stops_without_derate(tmp_path):
    tree(tmp_path)
    sdc = tmp_path / "signoff" / "timing" / "func" / "tt_025C_1v80" / "effective.sdc"
    sdc.write_text("\n".join(line for line in sdc.read_text().splitlines() if "derate" not in line))
    result, out = run(tmp_path)
    assert result.returncode != 0
    assert "no set_timing_derate" in result.stderr
    assert not out.exists()


def test_stops_without_trunk_verdicts(tmp_path):
    tree(tmp_path)
    log = tmp_path / "clocks" / "ss_100C_1v60.log"
    log.write_text("\n".join(line for line in log.read_text().splitlines() if not line.startswith("FAIL")))
    result, out = run(tmp_path)
    assert result.returncode != 0
    assert "two trunk verdicts" in result.stderr


def test_stops_on_uncounted_net(tmp_path):
    tree(tmp_path)
    log = tmp_path / "clocks" / "ss_100C_1v60.log"
    log.write_text("\n".join(line for line in log.read_text().splitlines() if "balance_57_out, 3" not in line))
    result, out = run(tmp_path)
    assert result.returncode != 0
    assert "do not match its verdicts" in result.stderr
