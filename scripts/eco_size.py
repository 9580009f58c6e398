#!/usr/bin/env python3
import argparse
import re
import sys

GATE_LIMIT = 150
MOVED_PERCENT = 1
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# figure lines of the two layout steps, each with the words that mark a line as one
FUNCTIONAL = ("eco: frozen figures:",
              re.compile(r"eco: frozen figures: (\d+) cells added, (\d+) replaced, (\d+) resized, (\d+) moved of (\d+)"))
METAL_SPARES = ("patch cells bound to spares",
                re.compile(r"eco: (\d+) patch cells bound to spares, (\d+) spare buffers, (\d+) loads taken over"))
METAL_CELLS = ("none added, removed, resized or moved",
               re.compile(r"Cells: (\d+), none added, removed, resized or moved; "
                          r"components and supply wiring of the DEF as in the base"))


def placed_cells(path):
    """Standard cells of a DEF's components, without taps, fillers, decaps and macros."""
    declared = None
    listed = 0
    counted = 0
    section = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            declared = int(words[1])
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section and words[:1] == ["-"]:
            listed += 1
            master = words[2]
            if FLAVOR.search(master) and not master.startswith(PHYSICAL):
                counted += 1
    if declared is None or listed != declared:
        raise ValueError(f"{path}: {listed} components listed against {declared} declared")
    if counted == 0:
        raise ValueError(f"{path}: no placed standard cell")
    return counted


def figure(lines, kind, path):
    """The numbers of the one line of a figure; a marked line that does not parse fails."""
    marker, pattern = kind
    found = []
    for line in lines:
        if marker not in line:
            continue
        match = pattern.fullmatch(line)
        if match is None:
            raise ValueError(f"{path}: unparsed figure line: {line}")
        found.append(match)
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} lines with '{marker}', expected one")
    return [int(number) for number in found[0].groups()]


def main():
    parser = argparse.ArgumentParser(description="Holds a revision's layout change to the size limits of a late change.")
    parser.add_argument("--layout", required=True, choices=("functional_eco", "metal_eco"), help="the revision's layout step")
    parser.add_argument("--log", required=True, help="the layout step's log")
    parser.add_argument("--def", dest="base_def", required=True, help="the base's final DEF of the changed partition")
    arguments = parser.parse_args()

    try:
        lines = [line.rstrip("\n") for line in open(arguments.log)]
        if arguments.layout == "functional_eco":
            added, replaced, resized, moved, base = figure(lines, FUNCTIONAL, arguments.log)
            gates = {"added": added, "replaced": replaced}
        else:
            bound, buffers, loads = figure(lines, METAL_SPARES, arguments.log)

            # The metal-only step stops on any changed cell before it prints this line, so the line stands
            # for no cell moved.
            figure(lines, METAL_CELLS, arguments.log)
            gates = {"patch cells on spares": bound, "spare buffers": buffers}
            moved = 0
        cells = placed_cells(arguments.base_def)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL eco_size: the check could not run: {error}")
        return 1

    failures = []
    total = sum(gates.values())
    passed = total < GATE_LIMIT
    failures += [] if passed else ["gates"]
    parts = ", ".join(f"{count} {kind}" for kind, count in gates.items())
    print(f"{'PASS' if passed else 'FAIL'} eco_size/gates: {total} gates ({parts}), limit under {GATE_LIMIT}")

    passed = moved * 100 <= cells * MOVED_PERCENT
    failures += [] if passed else ["moved"]
    print(f"{'PASS' if passed else 'FAIL'} eco_size/moved: {moved} of {cells} placed cells moved ({100.0 * moved / cells:.2f}%), "
          f"limit {MOVED_PERCENT}% ({cells * MOVED_PERCENT // 100} cells)")

    if failures:
        print(f"FAIL eco_size: {' and '.join(failures)} over the limit in {arguments.log}")
        return 1
    print(f"PASS eco_size: {arguments.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
