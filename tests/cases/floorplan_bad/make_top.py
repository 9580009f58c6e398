#!/usr/bin/env python3
"""Writes top.def and lef/*.lef, a top layout with faults that check_floorplan.py must report (top_expected.txt)."""
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SLICE = (57.564, 82.62)
MERGE = (125.172, 47.52)


def nm(value):
    return round(value * 1000)


def main():
    os.makedirs(os.path.join(HERE, "lef"), exist_ok=True)
    for name, (width, height) in (("gsoa_slice", SLICE), ("gsoa_merge", MERGE)):
        with open(os.path.join(HERE, "lef", f"{name}.lef"), "w") as file:
            file.write(f"# written by make_top.py\nVERSION 5.8 ;\nMACRO {name}\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\nEND {name}\nEND LIBRARY\n")

    # a die too large and too wide, 15 um channels, the merge over slices 1 and 2 and mirrored
    components = [f"    - u_slice{index} gsoa_slice + FIXED ( {nm(10 + index * (SLICE[0] + 15))} {nm(10)} ) N ;" for index in range(4)]
    components.append(f"    - u_merge gsoa_merge + FIXED ( {nm(10 + SLICE[0] + 15)} {nm(10 + SLICE[1] + 10)} ) FN ;")

    # 130 setup pins within 10 um of the east edge on M4, and so_valid on the west edge
    pins = []
    for index in range(130):
        pins.append(f"    - setup_data[{index}] + NET setup_data[{index}] + DIRECTION OUTPUT + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER M4 ( -100 -12 ) ( 100 12 )\n"
                    f"        + PLACED ( {nm(400) - 100} {nm(120) + index * 72} ) N ;")
    pins.append("    - so_valid + NET so_valid + DIRECTION OUTPUT + USE SIGNAL\n"
                "      + PORT\n        + LAYER M4 ( -100 -12 ) ( 100 12 )\n"
                f"        + PLACED ( 100 {nm(90)} ) N ;")

    lines = ["# written by make_top.py: a top layout with faults that check_floorplan.py must report",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gsoa ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {nm(400)} {nm(180)} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS", "END DESIGN"]
    with open(os.path.join(HERE, "top.def"), "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
