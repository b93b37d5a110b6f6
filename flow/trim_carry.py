#!/usr/bin/env python3
"""Carry-out trim of a synthesized netlist"""
# nextpnr-ecp5 ends every carry chain whose last COUT is connected with a feed-out
# cell (one CCU2C, two logic cells), even when nothing reads that net. Yosys leaves
# the last carry out of most adders connected to a net without readers, so this
# script disconnects every CCU2C carry out that no cell and no port reads.
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place")
    parser.add_argument("--top", default="pf_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"trim_carry: cannot read module {args.top} from {args.netlist}: {error}")

    # Collect every bit that a cell input or a module port reads
    read = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        read.update(bit for bit in port["bits"] if isinstance(bit, int))

    # Disconnect the carry outs that nothing reads
    chains = trimmed = 0
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        chains += 1
        bits = cell["connections"].get("COUT", [])
        if len(bits) == 1 and isinstance(bits[0], int) and bits[0] not in read:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1
    if chains == 0:
        sys.exit("trim_carry: no CCU2C cell in the netlist")

    with open(args.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"trim_carry: {trimmed} of {chains} CCU2C carry outs had no reader and were disconnected")


if __name__ == "__main__":
    main()
