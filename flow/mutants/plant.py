#!/usr/bin/env python3
"""Planted bug copies and verdicts"""
import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from draw import MINIMUM_LIVE, ROOT, TABLE, kind_of, read_table, row_text  # noqa: E402

COPIED = ["rtl", "sim", "flow", "model", "tests"]
BUILD_FAILURE = re.compile(r"FAIL .*(Verilator|Icarus)[^\n]* build")
CLOSING = re.compile(r"^(\d+ passed, \d+ failed|constraints: (?:PASS|FAIL), .*)$", re.M)


def set_status(table, row_id, status):
    """Change the status field of one row and leave every other byte of the table alone."""
    lines = table.read_text().split("\n")
    for index, text in enumerate(lines):
        fields = text.split("\t")
        if fields[0] == row_id:
            fields[-1] = status
            lines[index] = "\t".join(fields)
    table.write_text("\n".join(lines))


def make_copy(target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, target / folder, symlinks=True,
                        ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))


def prepare(args):
    rows = read_table(args.table)
    jobs = []
    changed = 0

    # Copy the tree and plant one fault in each copy
    for row in rows:
        if row["status"] != "live":
            print(f"mutants: {row['id']} {row['status']}, not run")
            continue
        lines = (ROOT / row["file"]).read_text().split("\n")
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            print(f"mutants: {row['id']} line gone, {row['file']}:{number} no longer holds the drawn line")
            set_status(args.table, row["id"], "line gone")
            changed += 1
            continue
        target = args.out / row["id"]
        make_copy(target)
        lines[number - 1] = row["mutated"]
        (target / row["file"]).write_text("\n".join(lines))
        print(f"mutants: {row['id']} planted in {target / row['file']}:{number} ({row['operator']})")
        jobs.append((row["id"], row["check"]))

    # Run every check once on an unchanged copy, so that a catch means something
    checks = sorted({check for _, check in jobs})
    if checks:
        make_copy(args.out / "base")
        print(f"mutants: unchanged copy in {args.out / 'base'} for {len(checks)} checks")
    jobs += [(f"base{index}", check) for index, check in enumerate(checks)]

    # Start the longest checks first
    order = {"sim/unit/select/run.sh": 0, "sim/unit/lane/run.sh": 1, "sim/unit/common/run.sh": 2}
    jobs.sort(key=lambda job: order.get(job[1], 3))
    (args.out / "jobs.txt").write_text("".join(f"{name} {check}\n" for name, check in jobs))
    (args.out / "changed.txt").write_text(f"{changed}\n")
    return 0


def closing_line(log):
    found = CLOSING.findall(log)
    return found[-1] if found else "no closing line"


def judge(args):
    rows = read_table(args.table)
    jobs = [line.split(" ", 1) for line in (args.out / "jobs.txt").read_text().splitlines()]
    checks = {name: check for name, check in jobs}
    changed = int((args.out / "changed.txt").read_text())
    failures = []

    def result(name):
        log_path, code_path = args.out / f"{name}.log", args.out / f"{name}.rc"
        log = log_path.read_text(errors="replace") if log_path.is_file() else ""
        code = int(code_path.read_text()) if code_path.is_file() else None
        return log, code

    def seconds(name):
        path = args.out / f"{name}.time"
        return int(path.read_text()) if path.is_file() else None

    # The checks must pass on the unchanged copy
    base_time = {}
    for name in sorted(n for n in checks if n.startswith("base")):
        log, code = result(name)
        base_time[checks[name]] = seconds(name)
        if code == 0:
            print(f"mutants: {checks[name]} passes on the unchanged copy in {seconds(name)} s: "
                  f"{closing_line(log)}")
        else:
            print(f"mutants: FAIL, {checks[name]} fails on the unchanged copy (status {code}): "
                  f"{closing_line(log)}, log {args.out / name}.log")
            failures.append(f"{checks[name]} fails unchanged")

    # A mutant is caught when its check fails
    caught = missed = 0
    for row in rows:
        name = row["id"]
        if name not in checks:
            continue
        log, code = result(name)
        where = f"{row['file']}:{row['line']} {row['operator']}"
        if code is None:
            print(f"mutants: {name} not run ({where})")
            failures.append(f"{name} not run")
        elif code == 124 and (base_time.get(row["check"]) or args.limit) * 2 <= args.limit:
            # A hang is caught, because the bench's own time-out fails it later. The limit
            # must be at least twice the unchanged run, or a slow run would pass for a hang.
            print(f"mutants: {name} caught by {row['check']} ({where}): no end within {args.limit} s, "
                  f"{base_time[row['check']]} s unchanged")
            caught += 1
        elif code == 124:
            print(f"mutants: {name} timed out ({where}) and the unchanged run took "
                  f"{base_time.get(row['check'])} s, more than half the limit, log {args.out / name}.log")
            failures.append(f"{name} timed out")
        elif BUILD_FAILURE.search(log):
            print(f"mutants: {name} does not build ({where}), log {args.out / name}.log")
            set_status(args.table, name, "does not build")
            changed += 1
        elif code != 0:
            print(f"mutants: {name} caught by {row['check']} ({where}): {closing_line(log)}")
            caught += 1
        else:
            print(f"mutants: {name} missed by {row['check']} ({where}): {closing_line(log)}")
            missed += 1

    # Keep the live minimum of the committed table
    rows = read_table(args.table)
    if args.table.resolve() == TABLE.resolve():
        for kind, minimum in MINIMUM_LIVE.items():
            live = sum(1 for row in rows if row["status"] == "live" and kind_of(row["file"]) == kind)
            if live < minimum:
                print(f"mutants: FAIL, {live} live {kind} rows, {minimum} needed")
                failures.append(f"{kind} rows below minimum")
    else:
        print(f"mutants: {args.table} is not the committed table, so its live minimum is not checked")
    if changed:
        print(f"mutants: FAIL, {changed} rows left the active set; draw one row of the same kind for "
              f"each with 'python3 flow/mutants/draw.py --rtl 1' or '--constraint 1' and commit the "
              f"table before the next run")
        failures.append("table changed")
    if missed:
        failures.append(f"{missed} missed")
    if failures:
        print(f"mutants: FAIL, {', '.join(failures)}")
    print(f"{caught} caught, {missed} missed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Plant the drawn faults in copies and judge the checks")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--out", type=Path, default=ROOT / "build/mutants")
    parser.add_argument("--limit", type=int, default=900, help="time limit of one check in seconds")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
