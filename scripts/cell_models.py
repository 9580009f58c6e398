#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser(description="Writes simulation models of the ASAP7 cells in every threshold flavour that the netlists use.")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="file to write")
    arguments = parser.parse_args()

    sources = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(arguments.kit, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if len(found) != 1:
            print(f"cell_models: expected one {group} model in {arguments.kit}, found {len(found)}", file=sys.stderr)
            return 1
        sources.append(found[0])

    text = []
    for path in sources:
        body = open(path).read()
        if "_SEQ_" in path:
            # Flop outputs change 10 ps after the edge. The clock tree has no
            # delay in these models, so a chain would otherwise race through
            # flops whose clock arrives a few evaluation steps later.
            body, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", body)
            if count == 0:
                print(f"cell_models: no flop output found in {path}", file=sys.stderr)
                return 1
        for flavor in FLAVORS:
            text.append(body.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}("))

    # taps, fillers and decaps have no logic
    for flavor in FLAVORS:
        for name in PHYSICAL:
            text.append(f"module {name}_ASAP7_75t_{flavor};\nendmodule\n")

    with open(arguments.out, "w") as output:
        output.write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
