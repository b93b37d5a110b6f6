#!/usr/bin/env python3
"""Line coverage of the RTL from a merged lcov file"""
import argparse
import collections
import os
import re
import sys


def read_exclusions(path):
    """Groups of (reason, [(file, function, first, last)]) from the exclusion file"""
    groups = []
    if not os.path.isfile(path):
        sys.exit(f"coverage: FAIL, the exclusion file {path} is missing")
    with open(path) as f:
        for number, text in enumerate(f, 1):
            text = text.split("#")[0].strip()
            if not text:
                continue
            if text.startswith("reason:"):
                groups.append((text[len("reason:"):].strip(), []))
                continue
            fields = text.split()
            if not groups or not groups[-1][0]:
                sys.exit(f"coverage: FAIL, {path} line {number}: an entry needs a reason line above it")
            if len(fields) == 3 and fields[1] == "function":
                groups[-1][1].append((fields[0], fields[2], 0, 0))
            elif len(fields) == 3 and fields[1] == "lines" and re.fullmatch(r"\d+-\d+", fields[2]):
                first, last = (int(value) for value in fields[2].split("-"))
                groups[-1][1].append((fields[0], "", first, last))
            else:
                sys.exit(f"coverage: FAIL, {path} line {number}: expected a file and "
                         f"'function name' or 'lines first-last'")
    if not groups:
        sys.exit(f"coverage: FAIL, {path} has no groups")
    return groups


def find_function(root, path, name):
    """Lines of a function, from its header to its endfunction and the blank and
    comment lines after it, which Verilator counts with the function's last statement"""
    try:
        with open(os.path.join(root, path)) as f:
            source = f.read().split("\n")
    except OSError:
        sys.exit(f"coverage: FAIL, excluded file {path} is missing")
    header = re.compile(r"\bfunction\b.*\b" + re.escape(name) + r"\s*\(")
    for index, text in enumerate(source):
        if header.search(text):
            for end in range(index, len(source)):
                if re.match(r"\s*endfunction\b", source[end]):
                    while end + 1 < len(source) and re.fullmatch(r"\s*(//.*)?", source[end + 1]):
                        end += 1
                    return index + 1, end + 1
    sys.exit(f"coverage: FAIL, no function {name} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="merged coverage in lcov format")
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--table", required=True, help="per-file table to write")
    parser.add_argument("--target", type=float, default=90.0, help="total line coverage needed, in percent")
    parser.add_argument("--files", help="RTL file list, to name the files that have no counted lines")
    parser.add_argument("--exclusions", help="groups of RTL lines left out of the count, each with its reason")
    args = parser.parse_args()

    # Collect hit and instrumented lines of every RTL file
    lines = collections.defaultdict(dict)
    current = None
    with open(args.info) as f:
        for text in f:
            text = text.strip()
            if text.startswith("SF:"):
                path = os.path.relpath(os.path.abspath(os.path.join(args.root, text[3:])), args.root)
                current = path if path.startswith("rtl/") else None
            elif text.startswith("DA:") and current:
                number, count = text[3:].split(",")[:2]
                lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))
            elif text == "end_of_record":
                current = None
    if not lines:
        sys.exit("coverage: no RTL lines in " + args.info)

    # Leave out the listed lines, printing every group with its reason
    if args.exclusions:
        hit_before = sum(1 for counts in lines.values() for count in counts.values() if count > 0)
        total_before = sum(len(counts) for counts in lines.values())
        print(f"coverage: before exclusions {100.0 * hit_before / total_before:.1f}% "
              f"({hit_before} of {total_before} lines)")
        for reason, entries in read_exclusions(args.exclusions):
            print(f"coverage: excluded, {reason}")
            for path, name, first, last in entries:
                resolved = find_function(args.root, path, name) if name else (first, last)
                counted = lines.get(path, {})
                dropped = [number for number in counted if resolved[0] <= number <= resolved[1]]
                ran = [number for number in dropped if counted[number] > 0]
                if ran:
                    sys.exit(f"coverage: FAIL, {path} line {ran[0]} is excluded but ran "
                             f"({args.exclusions})")
                for number in dropped:
                    del counted[number]
                what = f"function {name}" if name else "lines"
                print(f"  {path} {what} {resolved[0]}-{resolved[1]}: {len(dropped)} counted lines")

    # Write the table per file, per unit folder and in total
    rows = []
    units = collections.defaultdict(lambda: [0, 0])
    for path in sorted(lines):
        if not lines[path]:
            continue
        hit = sum(1 for count in lines[path].values() if count > 0)
        total = len(lines[path])
        rows.append((path, hit, total))
        unit = path.split("/")[1]
        units[unit][0] += hit
        units[unit][1] += total
    hit_all = sum(row[1] for row in rows)
    total_all = sum(row[2] for row in rows)
    percent = 100.0 * hit_all / total_all

    # Continuous assignments and declarations carry no line points
    listed = []
    if args.files:
        with open(args.files) as f:
            listed = [text.split("#")[0].strip() for text in f if text.split("#")[0].strip()]

    with open(args.table, "w") as f:
        f.write(f"{'file':<36} {'hit':>6} {'lines':>6} {'cover':>7}\n")
        for path, hit, total in rows:
            f.write(f"{path:<36} {hit:>6} {total:>6} {100.0 * hit / total:>6.1f}%\n")
        for path in listed:
            if not lines.get(path):
                f.write(f"{path:<36} {'-':>6} {0:>6} {'-':>7}\n")
        f.write("\n")
        f.write(f"{'unit':<36} {'hit':>6} {'lines':>6} {'cover':>7}\n")
        for unit in sorted(units):
            hit, total = units[unit]
            f.write(f"rtl/{unit + '/':<32} {hit:>6} {total:>6} {100.0 * hit / total:>6.1f}%\n")
        f.write(f"{'total':<36} {hit_all:>6} {total_all:>6} {percent:>6.1f}%\n")
    with open(args.table) as f:
        sys.stdout.write(f.read())

    if percent < args.target:
        print(f"coverage: FAIL, RTL line coverage {percent:.1f}% ({hit_all} of {total_all} lines) "
              f"is below {args.target:g}%")
        sys.exit(1)
    print(f"coverage: PASS, RTL line coverage {percent:.1f}% ({hit_all} of {total_all} lines), "
          f"target {args.target:g}%")


if __name__ == "__main__":
    main()
