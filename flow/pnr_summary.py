#!/usr/bin/env python3
"""Place-and-route summary and release judgement"""
import argparse
import json
import re
import sys
from pathlib import Path

# Clock domains that every full run must time, as net names after the global
# buffer prefix and the I/O suffix are taken off
REQUIRED_CLOCKS = [
    "u_clocks.bunch_clk", "u_clocks.link_clk", "u_clocks.sram_clk",
    "u_left.sclk", "u_right.sclk", "OSC_CLK",
]

FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;', re.M)
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS = re.compile(r"^Info: Max delay\s+(\S+ \S+|<async>)\s+->\s+(\S+ \S+|<async>)\s*:\s*([\d.]+) ns", re.M)
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")


def clock_name(name):
    """Net name of a clock as nextpnr prints it, without the global and I/O decorations"""
    name = name.strip()
    for prefix in ("posedge ", "negedge "):
        if name.startswith(prefix):
            name = name[len(prefix):]
    name = name.removeprefix("$glbnet$")
    return name.removesuffix("$TRELLIS_IO_IN")


def read_targets(lpf):
    text = Path(lpf).read_text()
    targets = {name: float(mhz) for _, name, mhz in FREQUENCY.findall(text)}
    nets = [name for kind, name, _ in FREQUENCY.findall(text) if kind == "NET"]
    if not targets:
        raise SystemExit(f"pnr_summary: no FREQUENCY line in {lpf}")
    return targets, nets


def netlist_names(netlist, top):
    """Every net name of the flattened top module of a Yosys JSON netlist"""
    data = json.loads(Path(netlist).read_text())
    module = data["modules"].get(top)
    if module is None:
        raise SystemExit(f"pnr_summary: {netlist} has no module {top}")
    return set(module["netnames"])


def judge_seed(out, targets, nets, names):
    """Write summary.txt for one seed and return its faults"""
    faults = []
    lines = []

    # Completion of the run
    status_file = out / "exit_status"
    log = out / "nextpnr.log"
    report = out / "report.json"
    if not status_file.is_file():
        faults.append("no exit status, the run did not finish")
    elif status_file.read_text().strip() != "0":
        faults.append(f"nextpnr exited with status {status_file.read_text().strip()}")
    if not log.is_file():
        faults.append("no nextpnr log")
        text = ""
    else:
        text = log.read_text(errors="replace")

    # Device utilisation, last report in the log
    util = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
    if not util:
        faults.append("no utilisation section in the log")
    seen = {}
    for kind, used, total, percent in util:
        seen[kind] = (int(used), int(total), int(percent))
    lines.append("utilisation:")
    for kind, (used, total, percent) in seen.items():
        if used:
            lines.append(f"  {kind:18s} {used:7d} / {total:7d}  {percent:3d}%")

    # Constrained nets that the netlist does not hold, which nextpnr would ignore
    if names is not None:
        for net in nets:
            if net not in names:
                faults.append(f"FREQUENCY NET {net} names no net of the netlist")

    # Fmax and constraint of every clock, from the report of the routed design
    fmax = {}
    if report.is_file():
        try:
            fmax = json.loads(report.read_text()).get("fmax", {})
        except json.JSONDecodeError as error:
            faults.append(f"report.json does not parse: {error}")
    else:
        faults.append("no report.json, the run stopped before timing analysis")
    periods = {}
    lines.append("clocks:")
    for clock, entry in sorted(fmax.items()):
        name = clock_name(clock)
        achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
        target = targets.get(name)
        verdict = "PASS" if achieved >= constraint else "FAIL"
        lines.append(f"  {name:40s} {achieved:8.2f} MHz  {verdict} at {constraint:.3f} MHz")
        if target is not None and abs(constraint - target) > 0.005:
            faults.append(f"clock {name} constrained to {constraint:.3f} MHz, the plan gives {target} MHz")
        if target is None and not any(abs(constraint - value) <= 0.005 for value in targets.values()):
            faults.append(f"clock {name} has no target of the plan ({constraint:.3f} MHz)")
        if verdict == "FAIL":
            faults.append(f"clock {name} reaches {achieved:.2f} MHz against {constraint:.3f} MHz")
        periods[name] = 1000.0 / constraint
    for name in REQUIRED_CLOCKS:
        if fmax and name not in periods:
            faults.append(f"clock {name} is missing from the timing report")

    # Judge hold and the crossings on the report after routing only
    routed = text.rfind("Info: Routing complete.")
    if routed < 0:
        faults.append("routing did not complete")
    final = text[routed:] if routed >= 0 else ""

    # Hold, from the violation count that nextpnr prints after routing
    holds = sum(int(count) for count in HOLD_COUNT.findall(final))
    hold_errors = len(re.findall(r"^ERROR: Hold", final, re.M))
    lines.append(f"hold violations: {holds}")
    if holds or hold_errors:
        faults.append(f"{max(holds, hold_errors)} hold violations")

    # Every crossing below the shorter period of its two clocks, last report in the log
    crossings = {}
    for source, sink, delay in CROSS.findall(final):
        if "<async>" in (source, sink):
            continue
        crossings[(clock_name(source), clock_name(sink))] = float(delay)
    lines.append("crossings (routed max delay, bound):")
    for (source, sink), delay in sorted(crossings.items()):
        if source == sink:
            continue
        if source not in periods or sink not in periods:
            faults.append(f"crossing {source} -> {sink} has an unconstrained clock")
            continue
        bound = min(periods[source], periods[sink])
        verdict = "ok" if delay <= bound else "OVER"
        lines.append(f"  {source} -> {sink}: {delay:.2f} ns, {bound:.3f} ns {verdict}")
        if delay > bound:
            faults.append(f"crossing {source} -> {sink} at {delay:.2f} ns exceeds {bound:.3f} ns")

    runtime = out / "runtime_s"
    if runtime.is_file():
        lines.append(f"runtime: {runtime.read_text().strip()} s")
    for error in re.findall(r"^ERROR: .*$", text, re.M)[:10]:
        lines.append(error)
    lines.append("faults:" if faults else "faults: none")
    lines.extend(f"  {fault}" for fault in faults)

    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+", type=Path, help="seed folders, the committed seed first")
    parser.add_argument("--lpf", default="flow/lpf/clocks.lpf")
    parser.add_argument("--netlist", help="synthesized netlist, to check the constrained net names")
    parser.add_argument("--top", default="pf_top")
    parser.add_argument("--release", action="store_true",
                        help="pass only if the first seed and one of the others meet every check")
    args = parser.parse_args()

    targets, nets = read_targets(args.lpf)
    names = netlist_names(args.netlist, args.top) if args.netlist else None

    # Judge and report every seed
    clean = []
    for out in args.seeds:
        faults, summary = judge_seed(out, targets, nets, names)
        print(f"pnr_summary: {out}")
        print(summary, end="")
        clean.append(not faults)

    if not args.release:
        return 0 if all(clean) else 1
    if len(args.seeds) < 4:
        print(f"pnr_summary: FAIL, a release needs four seeds, {len(args.seeds)} given")
        return 1
    others = sum(clean[1:])
    print(f"pnr_summary: committed seed {'meets' if clean[0] else 'misses'} every check, "
          f"{others} of {len(args.seeds) - 1} other seeds meet every check")
    if clean[0] and others:
        print("pnr_summary: release place and route passed")
        return 0
    print("pnr_summary: FAIL, release place and route")
    return 1


if __name__ == "__main__":
    sys.exit(main())
