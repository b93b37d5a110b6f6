#!/usr/bin/env python3
"""Invert the truth table of one LUT4 in a written netlist"""
import os
import re
import sys


def main():
    path, pattern = sys.argv[1:3]
    wanted = re.compile(pattern)
    temporary = path + ".tmp"
    changed = None
    pending = []

    # Find the first LUT4 whose instance name matches, then rewrite its INIT
    with open(path) as source, open(temporary, "w") as target:
        target.write(f"// mutated: first LUT4 matching {pattern}\n")
        for line in source:
            if changed is None and line.startswith("  LUT4 #("):
                pending = [line]
                continue
            if pending:
                pending.append(line)
                if line.startswith("  ) "):
                    name = line[4:].strip().rstrip("(").strip().lstrip("\\")
                    if wanted.search(name):
                        for index, text in enumerate(pending):
                            found = re.search(r"\.INIT\(16'h([0-9a-fA-F]{4})\)", text)
                            if found:
                                old = int(found.group(1), 16)
                                new = old ^ 0xFFFF
                                pending[index] = text.replace(found.group(0), f".INIT(16'h{new:04x})")
                                changed = (name, old, new)
                    target.writelines(pending)
                    pending = []
                continue
            target.write(line)
    if changed is None:
        os.remove(temporary)
        sys.exit(f"mutate_lut: no LUT4 instance matches {pattern}")
    os.replace(temporary, path)
    print(f"mutate_lut: {changed[0]} INIT {changed[1]:04x} -> {changed[2]:04x}")


if __name__ == "__main__":
    main()
