"""Release judgement of the place-and-route summary"""
import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import pnr_summary  # noqa: E402

LPF = """FREQUENCY PORT "OSC_CLK" 40.08 MHz;
FREQUENCY NET "u_clocks.bunch_clk" 40.08 MHz;
FREQUENCY NET "u_clocks.link_clk" 72.144 MHz;
FREQUENCY NET "u_clocks.sram_clk" 100.2 MHz;
FREQUENCY NET "u_left.sclk" 120.24 MHz;
FREQUENCY NET "u_right.sclk" 120.24 MHz;
"""

CLOCKS = {
    "OSC_CLK$TRELLIS_IO_IN": 40.08, "$glbnet$u_clocks.bunch_clk": 40.08,
    "$glbnet$u_clocks.link_clk": 72.144, "$glbnet$u_clocks.sram_clk": 100.2,
    "$glbnet$u_left.sclk": 120.24, "$glbnet$u_right.sclk": 120.24,
}


def make_seed(folder, status=0, fmax=None, crossing=5.0, holds=0, routed=True):
    folder.mkdir(parents=True)
    (folder / "exit_status").write_text(f"{status}\n")
    lines = ["Info: Device utilisation:", "Info:          TRELLIS_COMB: 60000/  83640    71%"]
    if routed:
        lines.append("Info: Routing complete.")
    lines.append(f"Info: Max delay posedge $glbnet$u_left.sclk -> posedge $glbnet$u_clocks.link_clk: {crossing:.2f} ns")
    lines.append("Info: Max delay <async> -> posedge $glbnet$u_clocks.link_clk: 30.00 ns")
    if holds:
        lines.append(f"Info: {holds} Hold/min time violations (showing 10 worst paths):")
    (folder / "nextpnr.log").write_text("\n".join(lines) + "\n")
    entries = fmax if fmax is not None else {name: {"achieved": mhz * 1.1, "constraint": mhz}
                                             for name, mhz in CLOCKS.items()}
    (folder / "report.json").write_text(json.dumps({"fmax": entries}))
    return folder


def judge(tmp_path, folder, names=None):
    lpf = tmp_path / "clocks.lpf"
    lpf.write_text(LPF)
    targets, nets = pnr_summary.read_targets(lpf)
    faults, _ = pnr_summary.judge_seed(folder, targets, nets, names)
    return faults


def test_clean_seed_passes(tmp_path):
    assert judge(tmp_path, make_seed(tmp_path / "s1")) == []


def test_failed_run_fails(tmp_path):
    assert any("status 1" in f for f in judge(tmp_path, make_seed(tmp_path / "s1", status=1)))


def test_setup_miss_fails(tmp_path):
    fmax = {name: {"achieved": mhz * 1.1, "constraint": mhz} for name, mhz in CLOCKS.items()}
    fmax["$glbnet$u_clocks.link_clk"]["achieved"] = 70.0
    assert any("reaches 70.00" in f for f in judge(tmp_path, make_seed(tmp_path / "s1", fmax=fmax)))


def test_missing_clock_fails(tmp_path):
    fmax = {name: {"achieved": mhz * 1.1, "constraint": mhz} for name, mhz in CLOCKS.items()}
    del fmax["$glbnet$u_clocks.sram_clk"]
    assert any("sram_clk is missing" in f for f in judge(tmp_path, make_seed(tmp_path / "s1", fmax=fmax)))


def test_default_constraint_fails(tmp_path):
    fmax = {name: {"achieved": mhz * 1.1, "constraint": mhz} for name, mhz in CLOCKS.items()}
    fmax["$glbnet$stray_clock"] = {"achieved": 300.0, "constraint": 12.0}
    assert any("no target" in f for f in judge(tmp_path, make_seed(tmp_path / "s1", fmax=fmax)))


def test_hold_violation_fails(tmp_path):
    assert any("hold" in f for f in judge(tmp_path, make_seed(tmp_path / "s1", holds=3)))


def test_crossing_over_bound_fails(tmp_path):
    faults = judge(tmp_path, make_seed(tmp_path / "s1", crossing=8.5))
    assert any("exceeds 8.317" in f for f in faults)


def test_unrouted_run_fails(tmp_path):
    assert any("routing" in f for f in judge(tmp_path, make_seed(tmp_path / "s1", routed=False)))


def test_unknown_frequency_net_fails(tmp_path):
    names = {"u_clocks.bunch_clk", "u_clocks.link_clk", "u_clocks.sram_clk", "u_left.sclk"}
    faults = judge(tmp_path, make_seed(tmp_path / "s1"), names=names)
    assert faults == ["FREQUENCY NET u_right.sclk names no net of the netlist"]


@pytest.mark.parametrize("first, others, expected", [
    (True, [False, False, True], 0), (False, [True, True, True], 1), (True, [False, False, False], 1)])
def test_release_rule(tmp_path, monkeypatch, first, others, expected):
    lpf = tmp_path / "clocks.lpf"
    lpf.write_text(LPF)
    seeds = []
    for index, good in enumerate([first] + others, start=1):
        seeds.append(str(make_seed(tmp_path / f"seed{index}", status=0 if good else 1)))
    monkeypatch.setattr(sys, "argv", ["pnr_summary.py", "--release", "--lpf", str(lpf)] + seeds)
    assert pnr_summary.main() == expected
