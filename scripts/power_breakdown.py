#!/usr/bin/env python3
"""Power of the sign-off runs by level, cell group, unit and register group.

Reads power/instances.tsv and activity/activity.tcl of each sign-off run folder given
and prints reStructuredText tables. The macros' added power of the configuration is
not in instances.tsv, so it is given as a separate column.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

CLOCK_HZ = 1.0 / 0.889e-9

GROUPS = ("macros", "clock tree buffers", "clock gates", "flops", "hold delay cells",
          "port buffers", "combinational cells")

UNITS = {
    "gsoa_slice": (("u_intake", "intake"), ("u_ring", "ring interface"), ("u_table", "table"),
                   ("u_converter", "converter"), ("u_queue", "triangle queue")),
    "gsoa_merge": (("u_tokens", "token FIFO"), ("g_input", "input buffers"),
                   ("u_selector", "selector"), ("u_output", "output stage")),
    "gsoa": (("u_registers", "registers and counters"), ("u_counter", "registers and counters"),
             ("u_ahb_slave", "AHB-Lite slave and bridge"), ("u_bridge_core", "AHB-Lite slave and bridge"),
             ("u_token_intake", "token intake"), ("u_core_reset", "reset and test control")),
}


def group_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell):
        return "flops"
    if re.match(r"(clkbuf|clkload|clkdelay|clknet|queue_gate_clock)", name):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold delay cells"
    if re.match(r"(input|output)\d", name):
        return "port buffers"
    return "combinational cells"


def unit_of(level, name, group):
    for prefix, unit in UNITS[level]:
        if name.startswith(prefix):
            return unit
    if level == "gsoa" and group == "hold delay cells":
        return "hold delay cells (top)"
    if level == "gsoa" and (name.startswith("rebuffer") or group == "port buffers"):
        return "corridor and port buffers"
    if name.startswith("spare"):
        return "spare cells"
    return "added by the layout (clock, hold, ports, repair)"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in path.read_text().splitlines():
        found = pattern.match(line)
        if not found:
            if line.startswith("foreach"):
                break
            if line.strip():
                sys.exit(f"unparsed activity line: {line[:80]}")
            continue
        activity[found.group(1).replace("\\", "")] = float(found.group(2))
    return activity


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, one per level")
    parser.add_argument("--registers", action="store_true", help="also list the register groups")
    args = parser.parse_args()

    for run in map(pathlib.Path, args.runs):
        report = json.loads((run / "report.json").read_text())
        level = report.get("name", run.name)
        figures = {key: value["value"] if isinstance(value, dict) else value for key, value in report["figures"].items()}
        if level not in UNITS:
            level = run.name
        activity = read_activity(run / "activity" / "activity.tcl")

        groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        units = collections.defaultdict(lambda: [0.0, 0])
        registers = collections.defaultdict(lambda: {"flops": 0, "clock": [], "q": [], "gated": False, "mw": 0.0})
        lines = (run / "power" / "instances.tsv").read_text().splitlines()
        if not lines or not lines[0].startswith("instance\t"):
            sys.exit(f"{run}: instances.tsv has no header")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"{run}: unparsed instance line: {line[:80]}")
            name, cell = fields[:2]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            if cell.startswith(("FILLER", "TAPCELL", "TIEH", "TIEL", "DECAP")):
                continue
            group = group_of(name, cell)
            total = internal + switching + leakage
            entry = groups[group]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            entry[3] += 1
            unit = unit_of(level, name, group)
            units[unit][0] += total
            units[unit][1] += 1
            if group == "flops" and not name.startswith("spare"):
                register = registers[register_group(name)]
                register["flops"] += 1
                register["mw"] += total
                clock = activity.get(f"{name}.CLK")
                output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
                if clock is None or output is None:
                    sys.exit(f"{run}: no activity on {name}")
                register["clock"].append(clock / (2 * CLOCK_HZ))
                register["q"].append(output / CLOCK_HZ)

        added = figures.get("macro_power_mw", 0.0) - groups["macros"][0] - groups["macros"][1] - groups["macros"][2]
        print(f"{level}: {figures['power_mw']:.2f} mW over {figures.get('workload_ns', 0):.0f} ns\n")
        rows = []
        for group in GROUPS:
            internal, switching, leakage, count = groups[group]
            extra = added if group == "macros" else 0.0
            if group == "macros" and level == "gsoa":
                group = "partitions (their own runs)"
            rows.append((group, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                         f"{extra:.3f}", f"{internal + switching + leakage + extra:.3f}"))
        print(rst_table(("Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Added mW", "Total mW"), rows))
        rows = [(unit, count, f"{mw:.3f}") for unit, (mw, count) in sorted(units.items(), key=lambda item: -item[1][0])]
        print(rst_table(("Unit", "Cells", "mW (without added macro power)"), rows))
        if args.registers:
            rows = []
            for name, register in sorted(registers.items(), key=lambda item: -item[1]["mw"]):
                if register["mw"] < 0.005:
                    continue
                clock = sum(register["clock"]) / len(register["clock"])
                changes = max(register["q"])
                mean = sum(register["q"]) / len(register["q"])
                rows.append((name, register["flops"], "yes" if clock < 0.99 else "no", f"{clock:.3f}",
                             f"{mean:.3f}", f"{changes:.3f}", f"{register['mw']:.3f}"))
            print(rst_table(("Register group", "Flops", "Gated", "Clock share", "Mean bit toggles",
                             "Busiest bit toggles", "mW"), rows))


if __name__ == "__main__":
    main()
