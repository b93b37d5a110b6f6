#!/usr/bin/env python3
"""Triplicated flip-flop count."""

import argparse
import json
import re
import sys
import time

CELL_NAME = re.compile(r"^(?P<group>.+)\.gen_bit\[(?P<bit>\d+)\]\.[^.]+$")
COPIES = ("a", "b", "c")


def fail(message):
    print(f"check_tmr: FAIL {message}")
    sys.exit(1)


def attribute_int(value):
    if isinstance(value, int):
        return value
    text = value.strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def load_top(path, top_name):
    started = time.time()
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    if top_name:
        if top_name not in modules:
            fail(f"{path} has no module {top_name}")
        name = top_name
    else:
        tops = [n for n, m in modules.items() if attribute_int(m.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top modules, name one with --top")
        name = tops[0]
    print(f"check_tmr: read {path} ({name}, {time.time() - started:.1f} s)")
    return name, modules[name], modules


# Every tmr_reg, reset_sync_tmr and triplicated sync_level keeps a wire whose
# tmr_protected attribute gives its number of protected bits. Each copy is a
# TRELLIS_FF named <cell>...gen_bit[<bit>].<leaf> with tmr_copy set to a, b or c.
def markers_of(module):
    markers = {}
    for net, info in module.get("netnames", {}).items():
        value = info.get("attributes", {}).get("tmr_protected")
        if value is None:
            continue
        bits = attribute_int(value)
        if bits <= 0:
            continue
        path = net.rsplit(".", 1)[0] if "." in net else ""
        markers[path] = bits
    return markers


# A module that keeps an inout port, such as the spy buffer, stays a submodule
# in the elaborated netlist, so its markers are collected through its instance
def markers_below(modules, module, prefix=""):
    markers = {f"{prefix}{path}" if path else prefix.rstrip("."): bits
               for path, bits in markers_of(module).items()}
    for name, cell in module.get("cells", {}).items():
        child = modules.get(cell.get("type"))
        if child is None or attribute_int(child.get("attributes", {}).get("blackbox", "0")):
            continue
        markers.update(markers_below(modules, child, f"{prefix}{name}."))
    return markers


def check_log(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    needed = {
        "read_slang": "Executing SLANG frontend",
        "elaboration": "Build succeeded: 0 errors",
        "synth_ecp5": ("Executing SYNTH_ECP5 pass", "Executing SYNTH_LATTICE pass"),
        "end of script": "End of script",
    }
    missing = []
    for step, lines in needed.items():
        if not any(line in text for line in ([lines] if isinstance(lines, str) else lines)):
            missing.append(step)
    if missing:
        fail(f"{path} does not show {', '.join(missing)}")
    if "TMR_UNPROTECTED" in text:
        fail(f"{path} was built with TMR_UNPROTECTED")
    print(f"check_tmr: {path} shows elaboration and synth_ecp5 completed")


def owner_of(group, markers):
    # Walk up the hierarchy to the nearest marked cell
    path = group
    while True:
        if path in markers:
            return path
        if "." not in path:
            return "" if "" in markers else None
        path = path.rsplit(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="JSON netlist written after synth_ecp5")
    parser.add_argument("--rtl", help="JSON netlist written straight after read_slang")
    parser.add_argument("--log", help="Yosys log of the synthesis run")
    parser.add_argument("--top", help="top module name")
    parser.add_argument("--list", action="store_true", help="print every protected cell")
    args = parser.parse_args()

    if args.log:
        check_log(args.log)

    # Collect the markers
    top, module, modules = load_top(args.netlist, args.top)
    markers = markers_below(modules, module)
    if not markers:
        fail(f"no tmr_protected markers in {args.netlist}, so nothing can be checked")
    print(f"check_tmr: {len(markers)} protected cells, {sum(markers.values())} protected bits in the netlist")

    # Compare with the elaborated RTL
    if args.rtl:
        _, rtl_module, rtl_modules = load_top(args.rtl, top)
        rtl_markers = markers_below(rtl_modules, rtl_module)
        if not rtl_markers:
            fail(f"no tmr_protected markers in {args.rtl}")
        print(f"check_tmr: {len(rtl_markers)} protected cells, {sum(rtl_markers.values())} protected bits after elaboration")
        lost = sorted(set(rtl_markers) - set(markers))
        changed = sorted(p for p in rtl_markers if p in markers and markers[p] != rtl_markers[p])
        extra = sorted(set(markers) - set(rtl_markers))
        for path in lost[:20]:
            print(f"check_tmr: marker lost in synthesis: {path or top}")
        for path in changed[:20]:
            print(f"check_tmr: marker width changed: {path or top} {rtl_markers[path]} -> {markers[path]}")
        for path in extra[:20]:
            print(f"check_tmr: marker not in the elaborated RTL: {path or top}")
        if lost or changed or extra:
            fail(f"{len(lost)} markers lost, {len(changed)} changed, {len(extra)} unexpected")

    # Count the copies of every protected bit
    found = {}
    strays = []
    flip_flops = 0
    for name, cell in module.get("cells", {}).items():
        if cell.get("type") != "TRELLIS_FF":
            continue
        copy = cell.get("attributes", {}).get("tmr_copy")
        if copy is None:
            continue
        flip_flops += 1
        copy = copy.strip()
        match = CELL_NAME.match(name)
        owner = owner_of(match.group("group"), markers) if match else None
        if copy not in COPIES or owner is None:
            strays.append(name)
            continue
        key = (owner, int(match.group("bit")))
        found.setdefault(key, []).append(copy)
    print(f"check_tmr: {flip_flops} flip-flops carry tmr_copy")

    problems = []
    for path, bits in sorted(markers.items()):
        for bit in range(bits):
            copies = sorted(found.pop((path, bit), []))
            if copies != list(COPIES):
                problems.append(f"{path or top} bit {bit}: copies {''.join(copies) or 'none'}")
        if args.list:
            print(f"check_tmr: {path or top} {bits} bits")
    for (path, bit), copies in sorted(found.items()):
        problems.append(f"{path or top} bit {bit}: beyond the marked width, copies {''.join(sorted(copies))}")
    for name in strays:
        problems.append(f"{name}: tmr_copy flip-flop outside any marked cell")

    for line in problems[:40]:
        print(f"check_tmr: {line}")
    if len(problems) > 40:
        print(f"check_tmr: ... and {len(problems) - 40} more")
    if problems:
        fail(f"{len(problems)} protected bits without exactly three copies")

    print(f"check_tmr: PASS {len(markers)} cells, {sum(markers.values())} bits, three copies each")


if __name__ == "__main__":
    main()
