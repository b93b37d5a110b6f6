#!/usr/bin/env python3
"""Pin plan generator for the LFE5U-85F-7BG554.

Reads the Trellis I/O database, places every top-level port, checks the
plan and writes flow/lpf/pins.lpf and doc/pins.rst.
"""
import argparse
import json
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
SIDE_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8


class PlanError(Exception):
    pass


def load_sites(db_path):
    """Return {pin: site} for the package, with bank and function."""
    with open(db_path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for pin, place in database["packages"][PACKAGE].items():
        meta = metadata[(place["row"], place["col"], place["pio"])]
        sites[pin] = {
            "pin": pin,
            "row": place["row"],
            "col": place["col"],
            "pio": place["pio"],
            "bank": meta["bank"],
            "function": meta.get("function", ""),
        }
    return sites


def bank_sites(sites, bank):
    return sorted((s for s in sites.values() if s["bank"] == bank),
                  key=lambda s: (s["row"], s["col"], s["pio"]))


def complement(sites, site):
    """Return the B or D site paired with an A or C site, or None."""
    partner = {"A": "B", "C": "D"}.get(site["pio"])
    for other in sites.values():
        if (other["row"], other["col"], other["pio"]) == (site["row"], site["col"], partner):
            return other
    return None


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def build_plan(sites):
    """Place every port. Returns a list of port records."""
    plan = []

    def put(port, site, iotype, direction, group, negative=None):
        plan.append({"port": port, "pin": site["pin"], "bank": site["bank"], "iotype": iotype,
                     "direction": direction, "group": group,
                     "negative": negative["pin"] if negative else None,
                     "negative_name": port.replace("_P[", "_N[") if negative else None})

    # Lanes on the lower eight PIO groups of each side bank, SRAM on the rest
    for bank, copy in ((6, "A"), (3, "B")):
        side = bank_sites(sites, bank)
        rows = sorted({s["row"] for s in side})
        lane_rows = rows[-8:]
        true_sides = [s for s in side if s["row"] in lane_rows and s["pio"] in "AC"]
        for index, site in enumerate(true_sides):
            put(f"LANE_{copy}_P[{index}]", site, "LVDS", "input", f"copy {copy} lanes",
                negative=complement(sites, site))

    left_rest = [s for s in bank_sites(sites, 6) if s["row"] not in sorted({x["row"] for x in bank_sites(sites, 6)})[-8:]]
    right_rest = [s for s in bank_sites(sites, 3) if s["row"] not in sorted({x["row"] for x in bank_sites(sites, 3)})[-8:]]

    # SRAM device 0 on the left, device 1 on the right, the shared bus split between them
    left = bank_sites(sites, 7) + left_rest
    right = bank_sites(sites, 2) + right_rest
    left_ports = bits("SRAM_DQ", 36) + ["SRAM_BW_N[0]", "SRAM_CLK[0]"] + bits("SRAM_A", 10)
    right_ports = ([f"SRAM_DQ[{index}]" for index in range(36, 72)] + ["SRAM_BW_N[1]", "SRAM_CLK[1]"]
                   + [f"SRAM_A[{index}]" for index in range(10, 20)])
    bottom_ports = ["SRAM_A[20]", "SRAM_CE_N", "SRAM_WE_N", "SRAM_OE_N", "SRAM_ADV_N", "SRAM_CKE_N",
                    "SRAM_ZZ"]
    for ports, pool in ((left_ports, left), (right_ports, right), (bottom_ports, bank_sites(sites, 4))):
        if len(ports) > len(pool):
            raise PlanError(f"{len(ports)} SRAM ports for {len(pool)} sites")
        for port, site in zip(ports, pool):
            direction = "bidir" if port.startswith("SRAM_DQ") else "output"
            put(port, site, "LVCMOS25", direction, "SRAM")

    # Bank 0 clock pins by function, the rest nearest the clock pins first
    top = bank_sites(sites, 0)
    by_function = {s["function"]: s for s in top}
    put("TTC_CLK", by_function["PCLKT0_0"], "LVCMOS33", "input", "timing receiver")
    put("OSC_CLK", by_function["PCLKT0_1"], "LVCMOS33", "input", "local oscillator")
    plain = sorted((s for s in top if "PCLK" not in s["function"] and "GPLL" not in s["function"]),
                   key=lambda s: (-s["col"], s["pio"]))
    bank0_ports = ([("TTC_L1A", "input", "timing receiver"), ("TTC_ECR", "input", "timing receiver"),
                    ("TTC_BCR", "input", "timing receiver")]
                   + [(port, "input", "timing receiver") for port in bits("TTC_TTYPE", 8)]
                   + [("TTC_TTYPE_STB", "input", "timing receiver"), ("TTC_READY", "input", "timing receiver"),
                      ("SPI_SCLK", "input", "SPI"), ("SPI_CS_N", "input", "SPI"), ("SPI_MOSI", "input", "SPI"),
                      ("SPI_MISO", "output", "SPI"), ("BUSY", "output", "misc"), ("RESET_N", "input", "misc")])
    if len(bank0_ports) > len(plain):
        raise PlanError("bank 0 is full")
    for (port, direction, group), site in zip(bank0_ports, plain):
        put(port, site, "LVCMOS33", direction, group)

    # Output link across bank 1, away from the PLL input pair
    link = [s for s in bank_sites(sites, 1) if "GPLL" not in s["function"]]
    link_ports = ([(port, "output") for port in bits("UD", 32)]
                  + [("UCTRL_N", "output"), ("UWEN_N", "output"), ("UCLK", "output"),
                     ("URESET_N", "output"), ("LFF_N", "input"), ("LDOWN_N", "input")])
    if len(link_ports) > len(link):
        raise PlanError("bank 1 is full")
    for (port, direction), site in zip(link_ports, link):
        put(port, site, "LVCMOS33", direction, "output link")

    return plan


EXPECTED_PORTS = (
    bits("LANE_A_P", 16) + bits("LANE_B_P", 16)
    + ["TTC_CLK", "TTC_L1A", "TTC_ECR", "TTC_BCR"] + bits("TTC_TTYPE", 8) + ["TTC_TTYPE_STB", "TTC_READY"]
    + ["OSC_CLK", "SPI_SCLK", "SPI_CS_N", "SPI_MOSI", "SPI_MISO", "BUSY", "RESET_N"]
    + bits("UD", 32) + ["UCTRL_N", "UWEN_N", "UCLK", "URESET_N", "LFF_N", "LDOWN_N"]
    + bits("SRAM_DQ", 72) + bits("SRAM_A", 21)
    + ["SRAM_CE_N", "SRAM_WE_N", "SRAM_OE_N", "SRAM_ADV_N", "SRAM_CKE_N", "SRAM_ZZ"]
    + bits("SRAM_BW_N", 2) + bits("SRAM_CLK", 2)
)

CLOCK_FUNCTIONS = {"TTC_CLK": "PCLKT0_0", "OSC_CLK": "PCLKT0_1"}


def check_plan(plan, sites, expected=EXPECTED_PORTS):
    """Return a list of faults in the plan."""
    faults = []

    # Every port exactly once, and nothing else
    placed = Counter(record["port"] for record in plan)
    for port in expected:
        if placed[port] == 0:
            faults.append(f"port {port} has no site")
    for port, count in placed.items():
        if count > 1:
            faults.append(f"port {port} is placed {count} times")
        if port not in expected:
            faults.append(f"port {port} is not a top-level port")

    # Every site at most once, complements included
    used = Counter()
    for record in plan:
        used[record["pin"]] += 1
        if record["negative"]:
            used[record["negative"]] += 1
    for pin, count in used.items():
        if count > 1:
            faults.append(f"site {pin} is used {count} times")

    # Sites exist, avoid the configuration bank and keep one VCCIO per bank
    voltages = defaultdict(set)
    for record in plan:
        site = sites.get(record["pin"])
        if site is None:
            faults.append(f"{record['port']}: site {record['pin']} is not in {PACKAGE}")
            continue
        if site["bank"] == CONFIG_BANK:
            faults.append(f"{record['port']}: site {record['pin']} is in configuration bank {CONFIG_BANK}")
        if record["iotype"] not in VCCIO:
            faults.append(f"{record['port']}: unknown IO_TYPE {record['iotype']}")
            continue
        voltages[site["bank"]].add(VCCIO[record["iotype"]])
    for bank, levels in voltages.items():
        if len(levels) > 1:
            faults.append(f"bank {bank} mixes VCCIO {sorted(levels)}")

    # Differential inputs on a true pair of a side bank
    for record in plan:
        if record["iotype"] != "LVDS":
            continue
        site = sites.get(record["pin"])
        if site is None:
            continue
        pair = complement(sites, site)
        if site["pio"] not in "AC" or pair is None:
            faults.append(f"{record['port']}: site {record['pin']} is not the true side of a pair")
        elif record["negative"] != pair["pin"]:
            faults.append(f"{record['port']}: complement {record['negative']} is not {pair['pin']}")
        if site["bank"] not in SIDE_BANKS:
            faults.append(f"{record['port']}: bank {site['bank']} has no LVDS input with IDDRX2F")

    # Clock inputs on their primary clock pins
    for record in plan:
        wanted = CLOCK_FUNCTIONS.get(record["port"])
        site = sites.get(record["pin"])
        if wanted and site and site["function"] != wanted:
            faults.append(f"{record['port']}: site {record['pin']} is not {wanted}")

    return faults


def port_key(port):
    name, _, rest = port.partition("[")
    return (name, int(rest[:-1]) if rest else -1)


def write_lpf(plan, path):
    lines = ["# Pin plan for LFE5U-85F-7BG554. Generated by flow/pins/make_pins.py from the",
             "# Trellis I/O database; edit the generator, not this file.", ""]
    for bank in sorted({record["bank"] for record in plan}):
        records = [r for r in plan if r["bank"] == bank]
        voltage = VCCIO[records[0]["iotype"]]
        lines.append(f"# Bank {bank}, VCCIO {voltage} V")
        for record in sorted(records, key=lambda r: port_key(r["port"])):
            lines.append(f'LOCATE COMP "{record["port"]}" SITE "{record["pin"]}";')
            extra = " DIFFRESISTOR=100" if record["iotype"] == "LVDS" else ""
            lines.append(f'IOBUF PORT "{record["port"]}" IO_TYPE={record["iotype"]}{extra};')
            if record["negative"]:
                lines.append(f'# {record["negative_name"]} on {record["negative"]}, the complement of the pair')
        lines.append("")
    path.write_text("\n".join(lines))


BANK_USE = {
    0: "timing receiver, local oscillator, SPI, BUSY and RESET_N",
    1: "output link",
    2: "SRAM device 1 data",
    3: "copy B lanes and SRAM device 1",
    4: "SRAM address and control",
    6: "copy A lanes and SRAM device 0",
    7: "SRAM device 0 data",
}

DOC_HEAD = """.. Generated by flow/pins/make_pins.py from the Trellis I/O database. Edit the generator, not this file.

Pin and bank plan
=================

The image uses {used} of the {total} user pins of the CABGA554 package (the
complement pins of the 32 LVDS pairs included). Bank 8 holds the
configuration pins and carries no user signal. Each side keeps its sixteen
lane pairs in one bank, so that one edge clock (ECLK) serves all of them, and
the eight lowest PIO groups of that bank carry the lanes. The SRAM takes the
remaining pins of banks 6 and 3, all of banks 7 and 2, and 7 of the 14 pins
of bank 4. Device 0 (SRAM_DQ[35:0]) sits on the left side and device 1
(SRAM_DQ[71:36]) on the right side, and each has its own SRAM_BW_N and
SRAM_CLK line on its side. The shared address lines are split between the two
sides (SRAM_A[9:0] left, SRAM_A[19:10] right), and SRAM_A[20] and the shared
control lines are in bank 4.

You regenerate this page and the pin constraints with::

    python3 flow/pins/make_pins.py

The generator stops with an error when a site is used twice, a bank would mix
2.5 V and 3.3 V, an LVDS port is not on the true side of a pair in a side
bank, a clock input is not on its primary clock pin, or a port has no site.
``python3 flow/pins/make_pins.py --check`` compares the committed files with
a fresh run and fails when they differ.

LVDS inputs
-----------

Only the true (P) port of each lane is a port of the top level. Its
``IO_TYPE=LVDS`` makes the complement pin part of the same input buffer, and
nextpnr-ecp5 rejects a separate port placed on the complement (``cannot place
differential IO at location PIOD``). The complement (N) pins are listed here
and as comments in the constraints so that the board can be checked against
them. On-chip 100 ohm termination is switched on with ``DIFFRESISTOR=100``.

SRAM pins
---------

The spy buffer drives every SRAM pin on the SRAM clock (100.2 MHz). Each
address, control and byte-write pin leaves from its output register, and each
SRAM_DQ pin has its own output, output-enable and input registers in its I/O
cell. SRAM_CLK[1:0] leave through one ODDRX1F each, inverted (D0 low, D1
high), so the devices sample half a cycle after the FPGA launches. While the
SRAM domain is in reset, SRAM_CE_N, SRAM_WE_N, SRAM_OE_N, SRAM_CKE_N,
SRAM_ZZ and SRAM_BW_N are high, SRAM_ADV_N is low, SRAM_A is zero, SRAM_DQ is
released and SRAM_CLK is low. After the reset SRAM_OE_N, SRAM_CKE_N and
SRAM_ZZ go low and stay low. The timing at the device pins is budgeted, on
assumed device and board figures, in the Spy buffer chapter, section
Interface timing budget.

Output link pins
----------------

UD[31:0], UCTRL_N, UWEN_N and URESET_N leave from their output registers on
the bunch clock, and UCLK leaves through an ODDRX1F with D0 low and D1 high,
so it rises in the middle of each word. LFF_N and LDOWN_N are captured in the
input registers of their I/O cells on the bunch clock. The timing at the
mezzanine and at the LFF_N and LDOWN_N registers is budgeted, on assumed
board and mezzanine figures, in the Interface chapter, section Output link
timing budget.

Timing receiver pins
--------------------

TTC_CLK enters on PCLKT0_0 and drives the bunch clock through the DCSC. The
other thirteen timing receiver inputs, TTC_READY included, are captured in
the input registers of their I/O cells on the bunch clock, with no delay
cell. Their setup and hold are budgeted, on assumed receiver and board
figures and an estimated clock insertion delay, in the Timing, trigger and
busy chapter, section Interface timing budget.

Banks
-----

.. list-table:: Bank use
   :header-rows: 1

   * - Bank
     - VCCIO
     - Sites
     - Used
     - Use
"""


def write_doc(plan, sites, path):
    totals = Counter(s["bank"] for s in sites.values())
    used = Counter()
    for record in plan:
        used[record["bank"]] += 2 if record["negative"] else 1
    text = [DOC_HEAD.format(used=sum(used.values()), total=len(sites))]
    for bank in sorted(totals):
        records = [r for r in plan if r["bank"] == bank]
        voltage = f"{VCCIO[records[0]['iotype']]} V" if records else "configuration"
        text.append(f"   * - {bank}\n     - {voltage}\n     - {totals[bank]}\n     - {used[bank]}\n"
                    f"     - {BANK_USE.get(bank, 'not used')}")
    text.append("")
    for bank in sorted({record["bank"] for record in plan}):
        records = sorted((r for r in plan if r["bank"] == bank), key=lambda r: port_key(r["port"]))
        title = f"Bank {bank}"
        text.append(f"{title}\n{'~' * len(title)}\n")
        text.append(f".. list-table:: Bank {bank}, VCCIO {VCCIO[records[0]['iotype']]} V")
        text.append("   :header-rows: 1\n")
        text.append("   * - Port\n     - Site\n     - Direction\n     - IO_TYPE\n     - Function")
        for record in records:
            function = sites[record["pin"]]["function"] or ""
            text.append(f"   * - {record['port']}\n     - {record['pin']}\n     - {record['direction']}\n"
                        f"     - {record['iotype']}\n     - {function}")
            if record["negative"]:
                function = sites[record["negative"]]["function"] or ""
                text.append(f"   * - {record['negative_name']}\n     - {record['negative']}\n"
                            f"     - complement\n     - LVDS\n     - {function}")
        text.append("")
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", default=os.environ.get("TRELLIS_IODB", DEFAULT_DB))
    parser.add_argument("--lpf", default=str(ROOT / "flow/lpf/pins.lpf"))
    parser.add_argument("--doc", default=str(ROOT / "doc/pins.rst"))
    parser.add_argument("--check", action="store_true", help="compare with the committed files")
    args = parser.parse_args()

    print(f"make_pins: reading {args.db}")
    if not Path(args.db).is_file():
        print(f"make_pins: FAIL, {args.db} not found", file=sys.stderr)
        return 1
    sites = load_sites(args.db)
    print(f"make_pins: {len(sites)} sites in {PACKAGE}")

    try:
        plan = build_plan(sites)
    except PlanError as error:
        print(f"make_pins: FAIL, {error}", file=sys.stderr)
        return 1
    faults = check_plan(plan, sites)
    for fault in faults:
        print(f"make_pins: FAIL, {fault}", file=sys.stderr)
    if faults:
        return 1
    print(f"make_pins: {len(plan)} ports placed, no fault found")

    lpf_path, doc_path = Path(args.lpf), Path(args.doc)
    if args.check:
        scratch = ROOT / "build/io/pins_check"
        scratch.mkdir(parents=True, exist_ok=True)
        write_lpf(plan, scratch / "pins.lpf")
        write_doc(plan, sites, scratch / "pins.rst")
        stale = [str(p) for p, q in ((lpf_path, scratch / "pins.lpf"), (doc_path, scratch / "pins.rst"))
                 if not p.is_file() or p.read_text() != q.read_text()]
        for name in stale:
            print(f"make_pins: FAIL, {name} differs from a fresh run", file=sys.stderr)
        return 1 if stale else 0

    lpf_path.parent.mkdir(parents=True, exist_ok=True)
    write_lpf(plan, lpf_path)
    write_doc(plan, sites, doc_path)
    print(f"make_pins: wrote {lpf_path} and {doc_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
