#!/usr/bin/env python3
"""Logic cells by unit against the area plan"""
import argparse
import json
import re
import sys

# Budgets in logic cells, LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4
UNITS = [
    ("lanes", r"gen_lane\[|gen_lane_side\[|u_left\.|u_right\.", 11400),
    ("selectors", r"gen_link\[|u_events\.", 4800),
    ("router", r"u_router\.", 3600),
    ("engines", r"gen_region\[", 34400),
    ("tables", r"gen_table\[", 1600),
    ("builder", r"u_builder\.|u_output\.", 3200),
    ("spy", r"u_spy\.", 2600),
    ("timing", r"u_timing\.", 1900),
    ("registers", r"u_regs\.", 3400),
    ("top", r"", 800),
]
CAP = 68000
SPY_RESERVE = 2600
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


LISTED = False


def fail(message):
    # A cap listed in the known misses is reported and does not fail the run
    if LISTED:
        print(f"unit_cells: listed miss: {message}")
        sys.exit(0)
    print(f"unit_cells: FAIL {message}")
    sys.exit(1)


def listed_in(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"unit_cells: FAIL cannot read {path}: {error}")
        sys.exit(1)
    return any(line.split()[:2] == ["check", "budget"] for line in lines)


def packed_total(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.findall(r"Info:\s+TRELLIS_COMB:\s+(\d+)/\s*(\d+)", text)
    if not found:
        fail(f"{path} has no TRELLIS_COMB line")
    used, total = found[-1]
    return int(used), int(total)


# Every triplicated cell keeps a wire whose tmr_protected attribute gives its width
def protected_bits(module):
    total = 0
    for info in module.get("netnames", {}).values():
        value = info.get("attributes", {}).get("tmr_protected")
        if value is None:
            continue
        text = str(value).strip()
        total += int(text, 2) if text and set(text) <= {"0", "1"} else int(text)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist written after synth_ecp5")
    parser.add_argument("--pack-log", required=True, help="nextpnr log of the pack-only run")
    parser.add_argument("--top", default="pf_top")
    parser.add_argument("--max-bits", type=int, default=5000)
    parser.add_argument("--misses", help="known-miss list that may name this check")
    args = parser.parse_args()
    global LISTED
    LISTED = bool(args.misses) and listed_in(args.misses)

    # Sort every cell into the first unit whose instance pattern matches
    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.top} from {args.netlist}: {error}")
    patterns = [(name, re.compile("^(" + pattern + ")") if pattern else None, budget)
                for name, pattern, budget in UNITS]
    figures = {name: {"cells": 0, "ff": 0, "ebr": 0, "mult": 0} for name, _, _ in UNITS}
    for cell_name, cell in module.get("cells", {}).items():
        kind = cell.get("type")
        unit = "top"
        for name, pattern, _ in patterns:
            if pattern is not None and pattern.match(cell_name):
                unit = name
                break
        entry = figures[unit]
        entry["cells"] += WEIGHT.get(kind, 0)
        entry["ff"] += kind == "TRELLIS_FF"
        entry["ebr"] += kind == "DP16KD"
        entry["mult"] += kind == "MULT18X18D"

    # Print the unit table
    print(f"{'unit':12s} {'cells':>8s} {'budget':>8s} {'FF':>8s} {'EBR':>5s} {'MULT':>5s}")
    over = []
    for name, _, budget in UNITS:
        entry = figures[name]
        mark = ""
        if entry["cells"] > budget:
            mark = " over"
            over.append(name)
        print(f"{name:12s} {entry['cells']:8d} {budget:8d} {entry['ff']:8d} {entry['ebr']:5d} {entry['mult']:5d}{mark}")
    total = sum(entry["cells"] for entry in figures.values())
    print(f"{'sum':12s} {total:8d} {sum(b for _, _, b in UNITS):8d}")

    # Judge the packed total against the cap, with the spy reserved when it is absent
    used, device = packed_total(args.pack_log)
    reserve = SPY_RESERVE if figures["spy"]["cells"] == 0 else 0
    print(f"unit_cells: {used} logic cells after packing of {device}, spy reserve {reserve}, cap {CAP}")
    if over:
        print(f"unit_cells: over budget: {', '.join(over)}")
    bits = protected_bits(module)
    print(f"unit_cells: {bits} protected bits, cap {args.max_bits}")
    if bits == 0:
        print("unit_cells: FAIL no tmr_protected markers in the netlist")
        sys.exit(1)
    misses = []
    if bits > args.max_bits:
        misses.append(f"{bits} protected bits exceed {args.max_bits}")
    if used + reserve > CAP:
        misses.append(f"{used} + {reserve} logic cells exceed the cap of {CAP}")
    if misses:
        fail("; ".join(misses))
    if LISTED:
        print(f"unit_cells: FAIL both caps are met but {args.misses} lists them as missed")
        sys.exit(1)
    print("unit_cells: PASS")


if __name__ == "__main__":
    main()
