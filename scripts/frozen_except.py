#!/usr/bin/env python3
import argparse
import json
import re
import sys

BEGIN = "# except list: written by scripts/frozen_except.py from the revision's layout log, do not edit\n"
END = "# end of the written except list\n"


def layout_cells(path):
    """Cells that the layout change replaced and moved, as its log names them."""
    found = {"replaced": [], "moved": []}
    figures = None
    for line in open(path):
        match = re.match(r"eco: (replaced|moved): (.*)$", line.rstrip("\n"))
        if match:
            found[match.group(1)] = [name.strip() for name in match.group(2).split(",") if name.strip()]
        if line.startswith("eco: frozen figures:"):
            figures = line
    if figures is None:
        raise ValueError(f"{path}: no frozen figures, so the layout change did not finish")
    return found


def written_block(found):
    lines = [BEGIN]
    names = found["replaced"] + found["moved"]
    quoted = [json.dumps(name) for name in names]
    rows = []
    row = "except = ["
    for index, name in enumerate(quoted):
        piece = name + (", " if index < len(quoted) - 1 else "")
        if len(row) + len(piece) > 118:
            rows.append(row.rstrip() + "\n")
            row = "  "
        row += piece
    rows.append(row + "]\n")
    lines.extend(rows)
    lines.append(f"# replaced in place: {len(found['replaced'])}; moved by the repair to stay legal: {len(found['moved'])}\n")
    lines.append(END)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the except list of a revision's [frozen] table from its layout log.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs from the log")
    arguments = parser.parse_args()

    text = open(arguments.config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"FAIL frozen_except: {arguments.config} has no single written except list")
        return 1
    head, rest = text.split(BEGIN)
    current, tail = rest.split(END)
    block = written_block(layout_cells(arguments.log))
    if arguments.check:
        if BEGIN + current + END != block:
            print(f"FAIL frozen_except: the except list of {arguments.config} is stale against {arguments.log}; "
                  "write it again with scripts/frozen_except.py")
            return 1
        print(f"PASS frozen_except: {arguments.config} matches {arguments.log}")
        return 0
    open(arguments.config, "w").write(head + block + tail)
    print(f"wrote the except list of {arguments.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
