#!/usr/bin/env python3
"""Four-state checks from the control signal list"""
import re
import sys


def below_top(expression):
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_.\[\]]*)", r"u_dut.\1", expression)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: gen_checks.py control_signals.txt checks.svh [path forced to X]")
    source, target = sys.argv[1:3]
    forced = sys.argv[3] if len(sys.argv) == 4 else ""

    # Read the list
    entries = []
    with open(source) as f:
        for number, line in enumerate(f, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) < 3:
                sys.exit(f"{source} line {number}: expected a signal, a clock and a reset")
            entries.append((fields[0], fields[1], fields[2], " ".join(fields[3:])))
    if not entries:
        sys.exit(f"{source}: no signals")

    # Write one sampling block per signal
    resets = sorted({reset for _, _, reset, _ in entries})
    lines = []
    for reset in resets:
        lines.append(f"  bit asserted_{reset} = 0;")
        lines.append(f"  bit released_{reset} = 0;")
    lines.append("")

    # Watch every reset go high during the board reset. A reset that goes from X
    # straight to 0 never resets its domain, yet it counts as released.
    clocks = {}
    for _, clock, reset, _ in entries:
        clocks.setdefault(reset, clock)
    for reset, clock in sorted(clocks.items()):
        lines += [
            f"  always @(posedge u_dut.{clock})",
            f"    if (u_dut.{reset} === 1'b1) asserted_{reset} = 1;",
            "",
        ]
    for name, clock, reset, condition in entries:
        gate = f"checking && u_dut.{reset} === 1'b0"
        if condition:
            gate += f" && ({below_top(condition)})"
        lines += [
            f"  always @(posedge u_dut.{clock}) begin",
            f"    if (checking && u_dut.{reset} === 1'b0) released_{reset} = 1;",
            f"    if ({gate}) begin",
            f"      samples++;",
            f"      if ($isunknown(u_dut.{name})) unknown(\"{name}\", \"{clock}\", $sformatf(\"%b\", u_dut.{name}));",
            f"    end",
            f"  end",
            "",
        ]

    # Name every reset that never went in or never came out
    lines.append("  task automatic check_releases();")
    for reset in resets:
        lines.append(f"    if (!asserted_{reset}) never_asserted(\"{reset}\");")
        lines.append(f"    if (!released_{reset}) never_released(\"{reset}\");")
    lines.append("  endtask")
    lines.append("")

    # Force one signal below pf_top to X for a deliberate failure. Icarus rejects a
    # force on a variable that a port drives, so the target is normally the
    # register behind a listed signal, and only that one gets a force statement.
    lines.append("  task automatic force_unknown();")
    if forced:
        lines.append(f"    $display(\"[%0t] forcing {forced} to X\", $time);")
        lines.append(f"    force u_dut.{forced} = 'x;")
    lines.append("  endtask")
    lines.append("")
    lines.append(f"  localparam int SIGNALS = {len(entries)};")

    with open(target, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"gen_checks: {len(entries)} signals under {len(resets)} resets" +
          (f", {forced} forced to X" if forced else ""))


if __name__ == "__main__":
    main()
