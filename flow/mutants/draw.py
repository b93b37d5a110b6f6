#!/usr/bin/env python3
"""Planted bug draw"""
import argparse
import json
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "flow/mutants/table.txt"
COLUMNS = ["id", "file", "line", "original", "mutated", "operator", "check", "status"]
SEED = 7

# Files that may be drawn, each with the CI check that must catch a fault in it.
# Only units whose benches finish in a few minutes are listed, to keep CI short.
RTL_POOL = [
    ("rtl/lane/lane_receiver.sv", "sim/unit/lane/run.sh"),
    ("rtl/lane/lane_side.sv", "sim/unit/lane/run.sh"),
    ("rtl/common/ecc_ram.sv", "sim/unit/common/run.sh"),
    ("rtl/select/link_selector.sv", "sim/unit/select/run.sh"),
]
CONSTRAINT_POOL = [
    ("flow/lpf/pins.lpf", "flow/mutants/check_constraints.py"),
    ("flow/lpf/clocks.lpf", "flow/mutants/check_constraints.py"),
]
MINIMUM_LIVE = {"rtl": 3, "constraint": 1}

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


def kind_of(path):
    return "rtl" if path.startswith("rtl/") else "constraint"


# Table access
def read_table(path=TABLE):
    rows = []
    if not path.is_file():
        return rows
    lines = path.read_text().split("\n")
    if lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"draw: FAIL, {path} does not start with the column line")
    for text in lines[1:]:
        if text == "":
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"draw: FAIL, row with {len(fields)} fields in {path}: {text!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def row_text(row):
    return "\t".join(str(row[column]) for column in COLUMNS)


def append_rows(rows, path=TABLE):
    if not path.is_file():
        path.write_text("\t".join(COLUMNS) + "\n")
    with path.open("a") as handle:
        for row in rows:
            handle.write(row_text(row) + "\n")


# RTL operators
OPERAND = r"[A-Za-z_][\w.]*(?:\[[^\[\]]*\])*|\d+'[dhb][0-9a-fA-F_]+|\d+"
SIZED = re.compile(r"(\d+)'([dhb])([0-9a-fA-F_]+)\b")


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def depth_at(text, position):
    return text[:position].count("(") - text[:position].count(")")


def invert_condition(code):
    results = []
    for match in re.finditer(r"\b(if|while)\s*\(", code):
        open_index = match.end() - 1
        close_index = matching_paren(code, open_index)
        if close_index is None:
            continue
        condition = code[open_index + 1:close_index]
        results.append(code[:open_index + 1] + f"!({condition})" + code[close_index:])
    return results


def swap_equality(code):
    results = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        other = "!=" if match.group(1) == "==" else "=="
        results.append(code[:match.start()] + other + code[match.end():])
    return results


def format_sized(width, base, value):
    if base == "d":
        return f"{width}'d{value}"
    if base == "h":
        digits = (width + 3) // 4
        return f"{width}'h{value:0{digits}x}"
    return f"{width}'b{value:0{width}b}"


def constant_by_one(code):
    results = []
    for match in SIZED.finditer(code):
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        value = int(digits, {"d": 10, "h": 16, "b": 2}[base])
        changed = value + 1 if value + 1 < (1 << width) else value - 1
        results.append(code[:match.start()] + format_sized(width, base, changed) + code[match.end():])

    # Bare integers that follow an arithmetic or comparison operator, outside brackets
    for match in re.finditer(r"(?<=[+\-<>=]\s)(\d+)\b(?!')", code):
        if code[:match.start()].count("[") > code[:match.start()].count("]"):
            continue
        value = int(match.group(1))
        changed = value + 1 if value == 0 else value - 1
        results.append(code[:match.start()] + str(changed) + code[match.end():])
    return results


def swap_comparison(code):
    results = []
    pattern = re.compile(rf"({OPERAND})\s*(<=|>=|<|>)\s*({OPERAND})")
    for match in pattern.finditer(code):
        operator = match.group(2)
        before, after = code[match.start(2) - 1], code[match.end(2):match.end(2) + 1]
        if before in "<>-=!" or after in "<>=":
            continue

        # A <= outside parentheses is the nonblocking assignment
        if operator == "<=" and depth_at(code, match.start(2)) == 0:
            continue

        # Take whole operands only, bounded by operators that bind less tightly
        left_context = code[:match.start()].rstrip()
        right_context = code[match.end():].lstrip()
        if left_context and left_context[-1] not in "(=,?:&|!":
            continue
        if left_context.endswith("!") or right_context[:1] not in ("", ")", ";", ",", "?", ":", "&", "|"):
            continue
        left, right = match.group(1), match.group(3)
        if left == right:
            continue
        results.append(code[:match.start()] + f"{right} {operator} {left}" + code[match.end():])
    return results


def drop_or_term(code):
    results = []
    term = rf"(?:!|~)?(?:{OPERAND}|\w+\([^()]*\))"
    pattern = re.compile(rf"({term})\s*(\|\||\|)(?![|=])\s*({term})")
    for match in pattern.finditer(code):
        if match.group(2) == "|" and code[match.start(2) - 1] == "|":
            continue

        # Drop the right term only where it ends the OR, so precedence is kept
        right_context = code[match.end():].lstrip()
        if right_context[:1] not in ("", ")", ";", ",", "?", ":", "}"):
            if not (right_context.startswith("||") or (match.group(2) == "|" and right_context[:1] == "|")):
                continue
        if code[match.end():match.end() + 1] in ("(", "'", "[", "."):
            continue
        results.append(code[:match.end(1)] + code[match.end():])
    return results


RTL_OPERATORS = {
    "invert condition": invert_condition,
    "swap == and !=": swap_equality,
    "constant by one": constant_by_one,
    "swap comparison operands": swap_comparison,
    "drop OR term": drop_or_term,
}

SKIP_WORDS = re.compile(r"\$(error|fatal|display|info|warning|clog2)|\bassert\b|\bparameter\b|\blocalparam\b"
                        r"|\btypedef\b|\binput\b|\boutput\b|\bfor\s*\(|\bfunction\b")


def rtl_candidates(lines):
    """Yield (line number, operator, mutated line) for every eligible line."""
    conditional = 0
    in_block_comment = False
    for index, text in enumerate(lines):
        stripped = text.strip()

        # Skip simulation-only and synthesis-only branches
        if re.match(r"`(ifdef|ifndef)\b", stripped):
            conditional += 1
            continue
        if re.match(r"`endif\b", stripped):
            conditional -= 1
            continue
        if conditional or stripped.startswith("`"):
            continue

        if in_block_comment:
            if "*/" in stripped:
                in_block_comment = False
            continue
        if stripped.startswith("/*"):
            in_block_comment = "*/" not in stripped
            continue
        code, marker, comment = text.partition("//")
        if not code.strip() or SKIP_WORDS.search(code):
            continue

        # Elaboration checks and generate branches are not run by a bench
        if re.search(r"begin\s*:\s*gen_", code):
            continue
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if re.search(r"\$(error|fatal)", following):
            continue
        for name, operator in RTL_OPERATORS.items():
            for mutated in operator(code):
                if mutated != code:
                    yield index + 1, name, mutated + marker + comment


# Constraint operators
IO_TYPE_CHANGE = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}


def lpf_candidates(lines, free_sites):
    for index, text in enumerate(lines):
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        number = index + 1
        match = re.search(r"IO_TYPE=(\w+)", text)
        if match and match.group(1) in IO_TYPE_CHANGE:
            yield number, "change IO_TYPE", text[:match.start(1)] + IO_TYPE_CHANGE[match.group(1)] + text[match.end(1):]
        match = re.search(r'SITE "(\w+)"', text)
        if match:
            for site in free_sites(match.group(1)):
                yield number, "move site", text[:match.start(1)] + site + text[match.end(1):]
        match = re.search(r"FREQUENCY .* (\d+\.?\d*) MHz", text)
        if match:
            value = match.group(1)
            last = int(value[-1])
            changed = value[:-1] + str(last + 1 if last < 9 else last - 1)
            yield number, "change FREQUENCY", text[:match.start(1)] + changed + text[match.end(1):]
        yield number, "drop line", ""


def site_mover(pins_text):
    """Return a function that lists the free sites in the bank of a site."""
    database = json.loads(Path(IODB).read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    bank = {pin: metadata[(place["row"], place["col"], place["pio"])]
            for pin, place in database["packages"]["CABGA554"].items()}
    used = set(re.findall(r'SITE "(\w+)"', pins_text)) | set(re.findall(r"# \S+ on (\w+),", pins_text))

    def free_sites(site):
        return sorted(pin for pin in bank if bank[pin] == bank.get(site) and pin not in used)
    return free_sites


# Draw
def draw_row(row_id, kind, taken):
    rng = random.Random(f"{SEED}:{row_id}")
    pool = RTL_POOL if kind == "rtl" else CONSTRAINT_POOL
    path, check = rng.choice(pool)
    lines = (ROOT / path).read_text().split("\n")
    if kind == "rtl":
        candidates = list(rtl_candidates(lines))
    else:
        if not Path(IODB).is_file():
            raise SystemExit(f"draw: FAIL, {IODB} not found, so no site can be moved")
        mover = site_mover((ROOT / "flow/lpf/pins.lpf").read_text())
        candidates = list(lpf_candidates(lines, mover))
    numbers = sorted({number for number, _, _ in candidates if (path, number) not in taken})
    if not numbers:
        raise SystemExit(f"draw: FAIL, no line left to draw in {path}")

    # Pick the line, then the operator, then the place on the line
    number = rng.choice(numbers)
    operators = sorted({name for line, name, _ in candidates if line == number})
    operator = rng.choice(operators)
    mutated = rng.choice([text for line, name, text in candidates if line == number and name == operator])
    return {"id": row_id, "file": path, "line": number, "original": lines[number - 1], "mutated": mutated,
            "operator": operator, "check": check, "status": "live"}


def main():
    parser = argparse.ArgumentParser(description="Draw planted bugs into the mutant table")
    parser.add_argument("--rtl", type=int, default=0, help="RTL rows to add")
    parser.add_argument("--constraint", type=int, default=0, help="constraint rows to add")
    parser.add_argument("--fill", action="store_true", help="add rows until the live minimum is met")
    parser.add_argument("--table", type=Path, default=TABLE)
    args = parser.parse_args()

    rows = read_table(args.table)
    wanted = ["rtl"] * args.rtl + ["constraint"] * args.constraint
    if args.fill:
        for kind, minimum in MINIMUM_LIVE.items():
            live = sum(1 for row in rows if row["status"] == "live" and kind_of(row["file"]) == kind)
            wanted += [kind] * max(0, minimum - live - wanted.count(kind))
    if not wanted:
        print("draw: nothing to draw")
        return 0

    # Number new rows after every row ever drawn, so earlier draws never change
    taken = {(row["file"], int(row["line"])) for row in rows}
    new_rows = []
    for kind in wanted:
        row_id = f"m{len(rows) + len(new_rows) + 1:02d}"
        row = draw_row(row_id, kind, taken)
        if "\t" in row["original"] or "\t" in row["mutated"]:
            raise SystemExit(f"draw: FAIL, {row['file']}:{row['line']} holds a tab")
        taken.add((row["file"], row["line"]))
        new_rows.append(row)
        print(f"draw: {row_id} {row['file']}:{row['line']} {row['operator']}")
        print(f"draw:   - {row['original'].strip()}")
        print(f"draw:   + {row['mutated'].strip()}")
    append_rows(new_rows, args.table)
    print(f"draw: {len(new_rows)} rows added to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
