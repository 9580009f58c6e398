#!/usr/bin/env python3
# A hand-off file must read no path easier than sign-off at its mode and corner. Its readback's worst slack is
# held to the worst of sign-off's register and output items of that configuration.

import json
import re
import sys
from pathlib import Path

# the readback prints slack to 0.01 ps
ROUNDING_PS = 0.05


def signoff_slack(report, mode, corner):
    checks = report.get("checks", {})
    if "slack" not in checks:
        raise ValueError("no slack check in the report")
    items = {item["name"]: item for item in checks["slack"].get("items", [])}
    figures = {}
    for side in ("setup", "hold"):
        values = []
        for kind in (side, "output_" + side):
            name = f"{kind}/{mode}/{corner}"
            if name not in items:
                raise ValueError(f"no item {name}")
            match = re.match(r"(-?[0-9.]+(?:e[-+]?\d+)?) ns", items[name]["text"])
            if not match:
                raise ValueError(f"item {name} not read: {items[name]['text']}")
            values.append(float(match.group(1)) * 1000.0)
        figures[side] = min(values)
    return figures


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: handoff_against_signoff.py FIGURES SIGNOFF_DIR ROW...")
    figures_path = Path(sys.argv[1])
    signoff_dir = Path(sys.argv[2])
    runs = {}
    for row in sys.argv[3:]:
        fields = row.split(":")
        if len(fields) != 5:
            sys.exit(f"hand-off row not read: {row}")
        runs[(fields[0], fields[1])] = fields[3]

    lines = figures_path.read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["revision", "level", "mode", "corner"]:
        sys.exit(f"{figures_path}: no header")
    failures = 0
    compared = 0
    table = [["revision", "level", "mode", "corner", "readback_setup", "signoff_setup", "readback_hold",
              "signoff_hold", "verdict"]]
    for line in lines[1:]:
        words = line.split()
        if len(words) < 6:
            print(f"FAIL line not read: {line}")
            failures += 1
            continue
        revision, level, mode, corner, setup, hold = words[:6]
        verdict = "pass"
        signoff = {"setup": None, "hold": None}
        try:
            run = runs[(revision, level)]
            report = json.loads((signoff_dir / run / "report.json").read_text())
            signoff = signoff_slack(report, mode, corner)
            readback = {"setup": float(setup), "hold": float(hold)}
            for side in ("setup", "hold"):
                if readback[side] > signoff[side] + ROUNDING_PS:
                    verdict = "easier"
                    print(f"FAIL {revision} {level} {mode} {corner}: {side} reads {readback[side]:.2f} ps, "
                          f"sign-off {signoff[side]:.2f} ps")
        except (KeyError, ValueError, OSError) as error:
            verdict = "not_compared"
            print(f"FAIL {revision} {level} {mode} {corner}: {error}")
        if verdict != "pass":
            failures += 1
        compared += 1
        table.append([revision, level, mode, corner, setup,
                      "-" if signoff["setup"] is None else f"{signoff['setup']:.2f}", hold,
                      "-" if signoff["hold"] is None else f"{signoff['hold']:.2f}", verdict])

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if not compared:
        print("FAIL no readback to compare")
        failures += 1
    print(f"{'PASSED' if not failures else 'FAILED'}: {compared} readbacks against sign-off, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
