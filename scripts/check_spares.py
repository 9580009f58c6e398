#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def pin_directions(paths):
    """Direction of every pin of every cell, from the LEFs."""
    directions = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = pin = None
    return directions


def read_def(path):
    """Components with master and place in um, nets with their pins, and port places."""
    units = None
    components = {}
    nets = {}
    ports = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            name, master = statement[1], statement[2]
            x = y = None
            if "(" in statement:
                place = statement.index("(")
                x, y = float(statement[place + 1]) / units, float(statement[place + 2]) / units
            components[name.replace("\\", "")] = (master, x, y)
        elif section == "NETS" and statement[0] == "-":
            pins = []
            index = 2
            while index < len(statement) and statement[index] == "(":
                pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                index += 4
            nets[statement[1].replace("\\", "")] = pins
        elif section == "PINS" and statement[0] == "-":
            if "PLACED" in statement or "FIXED" in statement:
                keyword = "PLACED" if "PLACED" in statement else "FIXED"
                place = statement.index(keyword)
                ports[statement[1].replace("\\", "")] = (float(statement[place + 2]) / units, float(statement[place + 3]) / units)
        statement = []
    if units is None or not components or not nets:
        raise ValueError(f"{path}: no units, components or nets")
    return components, nets, ports


def kind(master):
    return FLAVOR.sub("", master)


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed level: ties, loads and the pool near each late change.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--need", action="append", default=[], metavar="CHANGE:KIND=COUNT,...",
                        help="spares that a late change needs near its logic")
    parser.add_argument("--near", action="append", default=[], metavar="CHANGE:PREFIX,...",
                        help="register name prefixes or ports that stand for a change's logic")
    parser.add_argument("--radius", type=float, default=30.0)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    lefs = arguments.lef or [os.path.join(PLATFORM, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    directions = pin_directions(lefs)
    components, nets, ports = read_def(arguments.def_path)
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    failures = 0

    def fail(item, text):
        nonlocal failures
        failures += 1
        print(f"FAIL {item}/{arguments.level}: {text}")

    if not spares:
        fail("spares", "no cell named spare_*")
        return 1

    # every pin of a spare, with its net
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    # a net that reaches only scan inputs and scan outputs, through buffers
    def scan_only(net, depth):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if not pin.startswith("scan_out"):
                    return False
            elif pin in ("QN", "Y"):
                continue
            elif pin == "SI":
                continue
            elif pin == "A" and kind(components[inst][0]).startswith(("BUF", "HB")) and depth < 8:
                if not scan_only(pin_net.get((inst, "Y")), depth + 1):
                    return False
            else:
                return False
        return True

    ties = {name for name, (master, x, y) in spares.items() if kind(master).startswith("TIE")}
    tie_nets = {pin_net[(name, pin)] for name in ties for pin in ("H", "L") if (name, pin) in pin_net}

    for name, (master, x, y) in sorted(spares.items()):
        if x is None:
            fail("placed", f"{name} has no place")
        if master not in directions:
            fail("cells", f"{name} is a {master}, which no LEF gives")
            continue
        for pin, direction in directions[master].items():
            net = pin_net.get((name, pin))
            loads = [(inst, other) for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
            if kind(master).startswith("TIE"):
                strangers = [inst for inst, other in loads if inst not in spares]
                if strangers:
                    fail("ties", f"{name} also drives {', '.join(strangers[:3])}")
            elif kind(master).startswith("SDFH"):
                if pin == "D" and net not in tie_nets:
                    fail("inputs", f"{name}/D is on {net}, not on a spare tie")
                if pin == "QN" and not scan_only(net, 0):
                    fail("outputs", f"{name}/QN drives more than a scan input")
                if pin in ("CLK", "SE") and net is None:
                    fail("inputs", f"{name}/{pin} is not connected")
            elif direction == "INPUT" and net not in tie_nets:
                fail("inputs", f"{name}/{pin} is on {net}, not on a spare tie")
            elif direction == "OUTPUT" and loads:
                fail("outputs", f"{name}/{pin} drives {', '.join(inst for inst, other in loads[:3])}")

    # the pool within the radius of each late change's logic
    anchors = {}
    for entry in arguments.near:
        change, names = entry.split(":", 1)
        for prefix in names.split(","):
            found = [(x, y) for name, (master, x, y) in components.items() if name.startswith(prefix) and x is not None]
            if prefix in ports:
                found.append(ports[prefix])
            if not found:
                fail("near", f"{prefix} of {change} matches no register or port")
            anchors.setdefault(change, []).extend(found)
    for entry in arguments.need:
        change, counts = entry.split(":", 1)
        if change not in anchors:
            fail("near", f"{change} has no --near")
            continue
        near = {}
        for name, (master, x, y) in spares.items():
            if x is None:
                continue
            if min(math.hypot(x - ax, y - ay) for ax, ay in anchors[change]) <= arguments.radius:
                near[kind(master)] = near.get(kind(master), 0) + 1
        for count in counts.split(","):
            cell, number = count.split("=")
            have = near.get(cell, 0)
            if have < int(number):
                fail("pool", f"{change} needs {number} {cell} within {arguments.radius:g} um, {have} stand there")
            else:
                print(f"PASS pool/{arguments.level}: {change} needs {number} {cell} within {arguments.radius:g} um, {have} stand there")

    shares = {}
    for name, (master, x, y) in spares.items():
        shares[kind(master)] = shares.get(kind(master), 0) + 1
    counted = sum(1 for name, (master, x, y) in components.items() if FLAVOR.search(master)
                  and not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    print(f"spares/{arguments.level}: {len(spares)} of {counted} placed cells ({100.0 * len(spares) / counted:.2f}%): "
          + ", ".join(f"{count} {cell}" for cell, count in sorted(shares.items())))
    if failures:
        print(f"check_spares: {failures} failures")
        return 1
    print(f"PASS spares/{arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
