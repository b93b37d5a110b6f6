#!/usr/bin/env python3
"""Constraint check"""
import argparse
import importlib.util
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Clock plan of the clock chapter, in MHz
CLOCKS = {
    ("PORT", "TTC_CLK"): 40.08,
    ("NET", "u_clocks.bunch_clk"): 40.08,
    ("PORT", "OSC_CLK"): 40.08,
    ("NET", "u_left.pll_out"): 240.48,
    ("NET", "u_left.eclk"): 240.48,
    ("NET", "u_left.sclk"): 120.24,
    ("NET", "u_right.pll_out"): 240.48,
    ("NET", "u_right.eclk"): 240.48,
    ("NET", "u_right.sclk"): 120.24,
    ("NET", "u_clocks.link_clk"): 72.144,
    ("NET", "u_clocks.sram_clk"): 100.2,
}

LOCATE = re.compile(r'^LOCATE COMP "([^"]+)" SITE "([^"]+)";$')
IOBUF = re.compile(r'^IOBUF PORT "([^"]+)" IO_TYPE=(\w+)((?: \w+=\w+)*);$')
FREQUENCY = re.compile(r'^FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz;$')


def statements(path):
    """Yield (line number, statement) for every line that is not blank or a comment."""
    for number, text in enumerate(path.read_text().split("\n"), start=1):
        text = text.strip()
        if text and not text.startswith("#"):
            yield number, text


def load_generator(root):
    spec = importlib.util.spec_from_file_location("make_pins", root / "flow/pins/make_pins.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_pins(path, make_pins, database):
    faults = []
    sites = defaultdict(list)
    iotypes = defaultdict(list)
    for number, text in statements(path):
        if match := LOCATE.match(text):
            sites[match.group(1)].append(match.group(2))
        elif match := IOBUF.match(text):
            iotypes[match.group(1)].append((match.group(2), match.group(3).split()))
        else:
            faults.append(f"{path.name}:{number}: unknown statement: {text}")

    # Compare every port with a fresh pin plan
    package_sites = make_pins.load_sites(database)
    plan = make_pins.build_plan(package_sites)
    faults += [f"pin plan: {fault}" for fault in make_pins.check_plan(plan, package_sites)]
    planned = {record["port"]: record for record in plan}
    for port, record in planned.items():
        wanted_options = ["DIFFRESISTOR=100"] if record["iotype"] == "LVDS" else []
        if sites[port] != [record["pin"]]:
            faults.append(f"{port}: SITE {sites[port] or 'missing'}, the pin plan has {record['pin']}")
        if iotypes[port] != [(record["iotype"], wanted_options)]:
            found = [f"{iotype} {' '.join(options)}".strip() for iotype, options in iotypes[port]]
            faults.append(f"{port}: IO_TYPE {found or 'missing'}, the pin plan has "
                          f"{' '.join([record['iotype']] + wanted_options)}")
    for port in sorted(set(sites) | set(iotypes)):
        if port not in planned:
            faults.append(f"{port}: constrained but not in the pin plan")
    return faults, len(planned)


def check_clocks(path, make_pins):
    faults = []
    found = defaultdict(list)
    for number, text in statements(path):
        if match := FREQUENCY.match(text):
            found[(match.group(1), match.group(2))].append(float(match.group(3)))
        else:
            faults.append(f"{path.name}:{number}: unknown statement: {text}")

    # Every clock of the plan once, at its frequency, and every clock pin among them
    for (kind, name), frequency in CLOCKS.items():
        values = found.pop((kind, name), [])
        if len(values) != 1 or abs(values[0] - frequency) > 1e-9:
            faults.append(f"FREQUENCY {kind} {name}: {values or 'missing'}, the clock plan has {frequency} MHz")
    for (kind, name), values in found.items():
        faults.append(f"FREQUENCY {kind} {name} {values} is not in the clock plan")
    for port in make_pins.CLOCK_FUNCTIONS:
        if ("PORT", port) not in CLOCKS:
            faults.append(f"clock input {port} has no FREQUENCY in the clock plan")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the constraints with the pin and clock plans")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree whose constraints are checked")
    parser.add_argument("--db", default=os.environ.get("TRELLIS_IODB",
                                                       "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
    args = parser.parse_args()

    pins = args.root / "flow/lpf/pins.lpf"
    clocks = args.root / "flow/lpf/clocks.lpf"
    for path in (pins, clocks, Path(args.db)):
        if not path.is_file():
            print(f"constraints: FAIL, {path} not found")
            return 1
    make_pins = load_generator(args.root)

    print(f"constraints: checking {pins} against the pin plan from {args.db}")
    faults, ports = check_pins(pins, make_pins, args.db)
    print(f"constraints: checking {clocks} against the clock plan")
    faults += check_clocks(clocks, make_pins)
    for fault in faults:
        print(f"constraints: FAIL, {fault}")
    if faults:
        print(f"constraints: FAIL, {len(faults)} faults")
        return 1
    print(f"constraints: PASS, {ports} ports and {len(CLOCKS)} clocks as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
