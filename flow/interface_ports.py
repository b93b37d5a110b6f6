#!/usr/bin/env python3
"""Port table for the interface document"""
import re
import sys
from pathlib import Path

# Direction and clock of each port group, by name pattern
GROUPS = [
    (r"LANE_[AB]_P", "in", "lane, 480.96 Mb/s, mesochronous to TTC_CLK"),
    (r"TTC_CLK", "in", "bunch clock, 40.08 MHz"),
    (r"OSC_CLK", "in", "local oscillator, 40.08 MHz"),
    (r"TTC_", "in", "bunch clock (TTC_CLK)"),
    (r"SPI_MISO", "out", "link clock, changes after SPI_SCLK falls"),
    (r"SPI_", "in", "asynchronous, sampled on the link clock"),
    (r"BUSY", "out", "bunch clock"),
    (r"RESET_N", "in", "asynchronous"),
    (r"UCLK", "out", "bunch clock, forwarded"),
    (r"LFF_N|LDOWN_N", "in", "UCLK"),
    (r"U", "out", "UCLK"),
    (r"SRAM_CLK", "out", "SRAM clock, 100.2 MHz, forwarded"),
    (r"SRAM_DQ", "inout", "SRAM_CLK"),
    (r"SRAM_", "out", "SRAM_CLK"),
]


def main():
    lpf = Path(sys.argv[1]).read_text()
    out = Path(sys.argv[2])
    sites = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', lpf))
    types = dict(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', lpf))
    banks = {}
    bank = None
    for line in lpf.splitlines():
        match = re.match(r"# Bank (\d+)", line)
        if match:
            bank = match.group(1)
        match = re.match(r'LOCATE COMP "([^"]+)"', line)
        if match:
            banks[match.group(1)] = bank
    if not sites:
        sys.exit("interface_ports: no LOCATE lines in " + sys.argv[1])

    def natural(name):
        return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]

    rows = []
    for port in sorted(sites, key=natural):
        group = next((g for g in GROUPS if re.match(g[0], port)), None)
        if group is None:
            sys.exit(f"interface_ports: no direction for {port}")
        if port not in types:
            sys.exit(f"interface_ports: no IO_TYPE for {port}")
        rows.append((port, sites[port], banks.get(port, "?"), types[port], group[1], group[2]))

    lines = [
        ".. Generated from the pin constraints by"
        " python3 flow/interface_ports.py flow/lpf/pins.lpf doc/interface_ports.inc."
        " Do not edit.",
        "",
        ".. list-table:: Ports",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Site",
        "     - Bank",
        "     - Standard",
        "     - Direction",
        "     - Clock",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        for field in row[1:]:
            lines.append(f"     - {field}")
    out.write_text("\n".join(lines) + "\n")
    print(f"interface_ports: {len(rows)} ports")


if __name__ == "__main__":
    main()
