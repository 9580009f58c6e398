#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLVT_LIMIT = 0.32
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_level(path, sizes):
    """Masters of the components, and the rows' area outside blocks, in um2."""
    units = None
    rows = []
    blocks = []
    masters = {}
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            if words[2] != "asap7sc7p5t":
                raise ValueError(f"{path}: rows of an unknown site {words[2]}")
            rows.append((float(words[3]), float(words[4]), int(words[7]) * int(words[9])))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            master = words[2]
            masters[master] = masters.get(master, 0) + 1
            if FLAVOR.search(master) is None:
                if master not in sizes:
                    raise KeyError(f"no LEF for {master}")
                place = words.index("(")
                x, y = float(words[place + 1]), float(words[place + 2])
                width, height = sizes[master]
                if words[place + 4] in ("W", "E", "FW", "FE"):
                    width, height = height, width
                blocks.append((x / units, y / units, x / units + width, y / units + height))
    if units is None or not masters:
        raise ValueError(f"{path}: no units or no components")

    # each row is 0.270 um tall and 0.054 um a site; blocks take their overlap out of it
    free = 0.0
    for x, y, count in rows:
        left, bottom = x / units, y / units
        right, top = left + count * 0.054, bottom + 0.270
        covered = sum(max(0.0, min(right, block[2]) - max(left, block[0]))
                      for block in blocks if block[1] < top and block[3] > bottom)
        free += (right - left - covered) * 0.270
    return masters, free


def main():
    parser = argparse.ArgumentParser(description="Cells, threshold flavours and utilization of each routed level and of the whole assembler.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a routed level; the top names its partitions' masters")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the partitions and macros")
    arguments = parser.parse_args()

    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += 0 if passed else 1

    try:
        cells = [os.path.join(PLATFORM, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
        macros = [os.path.join(PLATFORM, f"{name}.lef") for name in ("fakeregfile_128x64", "fakeregfile_32x46")]
        sizes = lef_sizes(cells + macros + arguments.lef)
        levels = {}
        for entry in arguments.level:
            name, path = entry.split("=", 1)
            masters, rows = read_level(path, sizes)
            cells = {"R": 0, "L": 0, "SL": 0}
            area = 0.0
            parts = {}
            for master, count in masters.items():
                flavor = FLAVOR.search(master)
                if flavor is None:
                    parts[master] = count
                    continue
                if master.startswith(PHYSICAL):
                    continue
                if master not in sizes:
                    raise KeyError(f"no size for {master}")
                cells[flavor.group(1)] += count
                area += count * sizes[master][0] * sizes[master][1]
            levels[name] = {"cells": cells, "area": area, "rows": rows, "parts": parts}

        for name, level in levels.items():
            total = sum(level["cells"].values())
            share = level["cells"]["SL"] / total
            print(f"INFO {name}: {total} cells ({level['cells']['R']} RVT, {level['cells']['L']} LVT, {level['cells']['SL']} SLVT), "
                  f"{level['area']:.1f} um2 of cells in {level['rows']:.1f} um2 of rows outside blocks, {100 * level['area'] / level['rows']:.1f}% used")
            check(f"slvt/{name}", share <= SLVT_LIMIT, f"{100 * share:.1f}% of {total} cells are SLVT, limit {100 * SLVT_LIMIT:.0f}%")

        # the whole assembler: the top's own cells and each partition instance's
        tops = [name for name, level in levels.items() if any(master in levels for master in level["parts"])]
        if len(tops) != 1:
            raise ValueError(f"expected one level that holds the others, found {len(tops)}")
        top = levels[tops[0]]
        whole = dict(top["cells"])
        area = top["area"]
        for master, count in top["parts"].items():
            if master.startswith("fakeregfile"):
                continue
            if master not in levels:
                raise KeyError(f"the top holds {count} of {master}, which is not given")
            for flavor, number in levels[master]["cells"].items():
                whole[flavor] += count * number
            area += count * levels[master]["area"]
        total = sum(whole.values())
        share = whole["SL"] / total
        print(f"INFO total: {total} cells ({whole['R']} RVT, {whole['L']} LVT, {whole['SL']} SLVT), {area:.1f} um2 of cells")
        check("slvt/total", share <= SLVT_LIMIT, f"{100 * share:.1f}% of {total} cells are SLVT, limit {100 * SLVT_LIMIT:.0f}%")
    except (OSError, ValueError, KeyError, IndexError) as error:
        check("run", False, f"the check could not run: {error}")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
