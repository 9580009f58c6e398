#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TAP_CELLS = ("TAPCELL", "FILLER", "DECAP")
PINS_PER_UM = 12.0
DENSITY_WINDOW = 10.0
CHAIN_LIMIT = 800
SCAN_ENABLE_FANOUT = 64
MUX_SUFFIX = "_scan_mux"

# targets of each level: utilization, highest routing layer, pin sides, scan chains by bit
TARGETS = {
    "slice": {
        "utilization": 0.46,
        "top_layer": "M6",
        "supply_layer": "M6",
        "sides": [("emit_*", "south"), ("*", "north")],
        "chains": {bit: "clk" for bit in range(6)},
    },
    "merge": {
        "utilization": 0.46,
        "top_layer": "M6",
        "supply_layer": "M6",
        "sides": [("slice0_*", "west"), ("slice1_*", "west"), ("slice2_*", "south"), ("slice3_*", "south"),
                  ("setup_*", "east"), ("*", "north")],
        "chains": {bit: "clk" for bit in range(8)},
    },
    "top": {
        "utilization": None,
        "top_layer": "M7",
        "supply_layer": "M9",
        "sides": [("emit*", "south"), ("setup_*", "east"), ("so_*", "north"), ("clk", "north"), ("*", "west")],
        "chains": {32: "clk", 33: "hclk"},
    },
}

DESIGNS = {"slice": "gsoa_slice", "merge": "gsoa_merge", "top": "gsoa"}
CHANNEL = 10.0
CHANNEL_TOLERANCE = 0.5

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    """Values of the plain 'set NAME VALUE' lines of a Tcl file; a braced list becomes its words."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end].replace("{", " ").replace("}", " ").split()
        else:
            settings[match.group(1)] = text[start:].split("\n", 1)[0].strip()
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in macros:
                    macro = None
    return macros


def def_statements(path):
    """DEF text as statements ending at ';', with the section they stand in."""
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "VIAS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in (section, "DESIGN"):
            section = None
            continue
        statement.extend(words)
        if words[-1] == ";":
            yield section, statement
            statement = []
    if statement:
        raise ValueError(f"{path}: unterminated statement {' '.join(statement[:6])}")


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "location": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "location": None}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["shapes"].append((words[index + 1], float(words[index + 3]), float(words[index + 4]),
                                          float(words[index + 7]), float(words[index + 8])))
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
                index += 1
            design["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            terminals = []
            index = 2
            while index < len(words) and words[index] != "+" and words[index] != ";":
                if words[index] == "(":
                    terminals.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    raise ValueError(f"{path}: net {words[1]} has an unread word {words[index]}")
            design["nets"][words[1]] = terminals
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return design


def microns(design, value):
    return value / design["units"]


def component_box(design, macros, name):
    component = design["components"][name]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = (microns(design, value) for value in component["location"])
    return (x, y, x + width, y + height)


def pin_box(design, name):
    pin = design["pins"][name]
    x, y, orient = pin["location"]
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    if orient in ("S", "FS"):
        y1, y2 = -y2, -y1
    if orient in ("S", "FN"):
        x1, x2 = -x2, -x1
    if orient in ("W", "E", "FW", "FE"):
        raise ValueError(f"pin {name} is turned ({orient}), which this check does not read")
    return layer, tuple(microns(design, value) for value in (x + x1, y + y1, x + x2, y + y2))


def edge_of(design, box):
    die = [microns(design, value) for value in design["die"]]
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.01 else None


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def facing(macros, component):
    """Side of the macro's bounding box on which its signal pins lie, after orientation."""
    macro = macros[component["master"]]
    width, height = macro["size"]
    xs = [(rect[0] + rect[2]) / 2 for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not xs:
        return None
    side = "west" if sum(xs) / len(xs) < width / 2 else "east"
    turns = {
        "N": {"west": "west", "east": "east"},
        "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west"},
        "FS": {"west": "west", "east": "east"},
        "W": {"west": "south", "east": "north"},
        "E": {"west": "north", "east": "south"},
        "FW": {"west": "north", "east": "south"},
        "FE": {"west": "south", "east": "north"},
    }
    return turns[component["orient"]][side]


def die_area_goal(limits_dir, level):
    """The specification's die area goal of a level, from its limits file."""
    path = os.path.join(limits_dir, f"{DESIGNS[level]}.limits.toml")
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise KeyError(f"{path} gives no single die_area_um2 goal")
    return float(goals[0]["max"])


def check_outline(report, level, placed, goal):
    die = [microns(placed, value) for value in placed["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline/die_area", width * height <= goal,
                 f"die {width:.3f} x {height:.3f} um = {width * height:.0f} um2, goal at most {goal:.0f}")
    if level == "top":
        report.check("outline/aspect", abs(width / height - 2.0) < 0.01, f"die {width:.3f} x {height:.3f} um, target 2:1")


def check_utilization(report, level, floorplan, macros, settings, core, halo):
    target = TARGETS[level]["utilization"]
    report.check("settings/utilization", target is None or abs(float(settings["utilization"]) - target) < 1e-6,
                 f"flow setting {settings.get('utilization')}, target {target}")
    cell_area = 0.0
    blocked = []
    for name, component in floorplan["components"].items():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK":
            box = component_box(floorplan, macros, name)
            blocked.append((max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                            min(core[2], box[2] + halo), min(core[3], box[3] + halo)))
        elif not component["master"].startswith(TAP_CELLS):
            cell_area += macro["size"][0] * macro["size"][1]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    utilization = cell_area / free
    if target is None:
        print(f"INFO utilization: {100 * utilization:.1f}% of the core outside blocks and halos (no target at this level)")
        return
    report.check("utilization", abs(utilization - target) <= 0.01,
                 f"{100 * utilization:.1f}% at the floorplan ({cell_area:.1f} um2 of cells in {free:.1f} um2), target {100 * target:.0f}% +-1")


def check_keepout(report, placed, macros, halo):
    blocks = [component_box(placed, macros, name) for name, component in placed["components"].items()
              if macros[component["master"]]["class"] == "BLOCK"]
    inside = []
    for name, component in placed["components"].items():
        if macros[component["master"]]["class"] == "BLOCK" or component["location"] is None:
            continue
        box = component_box(placed, macros, name)
        for block in blocks:
            if (box[0] < block[2] + halo - 1e-3 and box[2] > block[0] - halo + 1e-3
                    and box[1] < block[3] + halo - 1e-3 and box[3] > block[1] - halo + 1e-3):
                inside.append(name)
                break
    report.check("keepout", not inside, f"{len(inside)} cells within {halo} um of a block"
                 + (f", such as {inside[0]}" if inside else ""))
    unplaced = [name for name, component in placed["components"].items() if component["location"] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def check_pins(report, level, placed):
    rules = TARGETS[level]["sides"]
    wrong = []
    by_edge = {}
    for name, pin in signal_pins(placed).items():
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        layer, box = pin_box(placed, name)
        side = edge_of(placed, box)
        expected = next(side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern))
        if side != expected:
            wrong.append(f"{name} on {side}, not {expected}")
        centre = (box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
        by_edge.setdefault((side, layer), []).append(centre)
    report.check("pin_sides", not wrong, f"{len(wrong)} pins off their edge" + (f", such as {wrong[0]}" if wrong else ""))
    for (side, layer), centres in sorted(by_edge.items()):
        centres.sort()
        start = 0
        densest = 0
        for end, centre in enumerate(centres):
            while centre - centres[start] > DENSITY_WINDOW:
                start += 1
            densest = max(densest, end - start + 1)
        density = densest / DENSITY_WINDOW
        report.check(f"pin_density/{side}/{layer}", density <= PINS_PER_UM,
                     f"{len(centres)} pins, at most {density:.1f} per um over {DENSITY_WINDOW:.0f} um, limit {PINS_PER_UM:.0f}")


def check_layers(report, level, placed, settings):
    top = TARGETS[level]["top_layer"]
    layers = settings.get("signal_layers", "")
    highest = layers.split("-")[-1] if layers else None
    report.check("settings/routing_layers", highest == top, f"signals routed on {layers}, highest allowed {top}")
    high = [name for name, pin in signal_pins(placed).items()
            if pin["shapes"] and LAYER_ORDER.index(pin["shapes"][0][0]) > LAYER_ORDER.index(top)]
    report.check("pin_layers", not high, f"{len(high)} signal pins above {top}")
    supply = {shape[0] for name, pin in placed["pins"].items() if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
    expected = TARGETS[level]["supply_layer"]
    report.check("supply_pins", supply == {expected}, f"supply pins on {sorted(supply) or 'nothing'}, expected {expected}")


def check_macros(report, level, placed, macros, core, halo):
    def named(master):
        return sorted(name for name, component in placed["components"].items() if component["master"] == master)

    def flush(box, edges):
        sides = {"west": abs(box[0] - core[0]), "south": abs(box[1] - core[1]),
                 "east": abs(box[2] - core[2]), "north": abs(box[3] - core[3])}
        return all(sides[edge] < 0.06 for edge in edges)

    rules = []
    if level == "slice":
        banks = named("fakeregfile_128x64")
        tables = named("fakeregfile_32x46")
        report.check("macros/count", len(banks) == 3 and len(tables) == 1, f"{len(banks)} ring banks, {len(tables)} tables")
        rules = [(name, ["west"], "east") for name in banks[:2]] + [(name, ["east"], "west") for name in banks[2:] + tables]
    elif level == "merge":
        tokens = named("fakeregfile_128x64")
        report.check("macros/count", len(tokens) == 1, f"{len(tokens)} token macros")
        # upright against the north edge, clear of the west edge that holds both buses
        rules = [(name, ["north"], "west") for name in tokens]
    for name, edges, faces in rules:
        component = placed["components"][name]
        box = component_box(placed, macros, name)
        upright = component["orient"] in ("N", "FN", "S", "FS")
        report.check(f"macros/{name}", flush(box, edges) and facing(macros, component) == faces and upright,
                     f"{component['orient']} at ({box[0]:.3f}, {box[1]:.3f}), flush with {'/'.join(edges)}: {flush(box, edges)}, "
                     f"pins facing {facing(macros, component)}, expected {faces}, upright: {upright}")
    if level == "merge":
        # the west edge holds the buses of slices 0 and 1 over its whole height
        clear = all(component_box(placed, macros, name)[0] - core[0] > 2 * halo for name in tokens)
        report.check("macros/west_edge", clear, "token macro clear of the west edge: " + str(clear))


def check_partitions(report, placed, macros):
    die = [microns(placed, value) for value in placed["die"]]
    slices = sorted(name for name, component in placed["components"].items() if component["master"] == "gsoa_slice")
    merges = [name for name, component in placed["components"].items() if component["master"] == "gsoa_merge"]
    report.check("partitions/count", len(slices) == 4 and len(merges) == 1, f"{len(slices)} slices, {len(merges)} merges")
    if len(slices) != 4 or len(merges) != 1:
        return
    boxes = [component_box(placed, macros, name) for name in slices]
    merge = component_box(placed, macros, merges[0])
    ordered = all(boxes[index][2] <= boxes[index + 1][0] for index in range(3))
    report.check("partitions/order", ordered, "slices in cluster order from west to east")
    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(3)] + [merge[1] - max(box[3] for box in boxes[2:])]
    report.check("partitions/channels", all(abs(channel - CHANNEL) <= CHANNEL_TOLERANCE for channel in channels),
                 "channels " + ", ".join(f"{channel:.3f}" for channel in channels) + f" um, target {CHANNEL} +-{CHANNEL_TOLERANCE}")
    clearances = {"west": boxes[0][0] - die[0], "south": min(box[1] for box in boxes) - die[1],
                  "east": die[2] - max(boxes[3][2], merge[2]), "north": die[3] - merge[3]}
    report.check("partitions/clearance", all(value >= CHANNEL - CHANNEL_TOLERANCE for value in clearances.values())
                 and abs(clearances["north"] - CHANNEL) <= CHANNEL_TOLERANCE and abs(clearances["south"] - CHANNEL) <= CHANNEL_TOLERANCE,
                 ", ".join(f"{side} {value:.3f}" for side, value in clearances.items()) + f" um to the die edge, target {CHANNEL} +-{CHANNEL_TOLERANCE} north and south, at least {CHANNEL - CHANNEL_TOLERANCE} west and east")
    spans = merge[0] <= boxes[2][0] + 0.2 and merge[2] >= boxes[3][2] - 0.2
    report.check("partitions/merge", spans and abs(die[2] - merge[2] - CHANNEL) <= CHANNEL_TOLERANCE,
                 f"merge from x {merge[0]:.3f} to {merge[2]:.3f}, over slices 2 and 3: {spans}, {die[2] - merge[2]:.3f} um from the east edge")
    upright = all(placed["components"][name]["orient"] == "N" for name in slices + merges)
    report.check("partitions/orientation", upright, "every partition placed N: " + str(upright))
    under = []
    for index, box in enumerate(boxes):
        for name in signal_pins(placed):
            if name.startswith(f"emit{index}_"):
                layer, pin = pin_box(placed, name)
                if not box[0] <= pin[0] <= box[2]:
                    under.append(name)
    report.check("partitions/emit_pins", not under, f"{len(under)} emit pins outside their slice's span")


def build_netlist(design, macros):
    """Drivers and loads of each net, with pin directions from the LEF."""
    drivers = {}
    loads = {}
    on_pin = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            on_pin[(instance, pin)] = net
            if instance == "PIN":
                direction = design["pins"][pin]["direction"]
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append((instance, pin))
            else:
                master = macros[design["components"][instance]["master"]]
                direction = master["pins"][pin]["direction"]
                (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))
    return drivers, loads, on_pin


def is_buffer(master):
    return master.startswith(("BUF", "INV", "CKINV", "HB"))


def check_scan(report, level, placed, macros, settings):
    expected = TARGETS[level]["chains"]
    words = settings.get("scan_chains", [])
    flat = {}
    index = 0
    while index < len(words):
        domain = words[index]
        index += 1
        while index < len(words) and words[index].isdigit():
            flat[int(words[index])] = domain
            index += 1
    report.check("settings/scan_chains", flat == expected, f"flow chains {flat}, target {expected}")
    limit = int(settings.get("scan_chain_limit", "0"))
    report.check("settings/scan_chain_limit", 0 < limit <= CHAIN_LIMIT, f"flow limit {limit}, target {CHAIN_LIMIT}")
    exclude = settings.get("scan_exclude", [])

    drivers, loads, on_pin = build_netlist(placed, macros)
    masters = {name: component["master"] for name, component in placed["components"].items()}
    pins_of = {}
    for (instance, pin), net in on_pin.items():
        pins_of.setdefault(instance, {})[pin] = net

    def clock_of(instance):
        net = on_pin.get((instance, "CLK"))
        for _ in range(64):
            if net is None or not drivers.get(net):
                return None
            source, pin = drivers[net][0]
            if source == "PIN":
                return pin
            net = pins_of[source].get("CLK") or pins_of[source].get("A")
        return None

    def follow(net):
        """Scan inputs and scan outputs reached from a net, through buffers and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif is_buffer(masters[instance]) and pin == "A":
                output = pins_of[instance].get("Y")
                found.extend(follow(output) if output else [])
            elif pin == "SI":
                found.append((instance, pin))
            elif pin == "B1" and instance.endswith(MUX_SUFFIX):
                # a flop without a scan twin shifts through the mux on its D pin
                flop = instance[:-len(MUX_SUFFIX)]
                if flop in masters and pins_of[flop].get("D") == pins_of[instance].get("Y"):
                    found.append((flop, "D"))
        return found

    outputs = {instance: pins["QN"] for instance, pins in pins_of.items()
               if "QN" in pins and (masters.get(instance, "").startswith("SDFH") or f"{instance}{MUX_SUFFIX}" in masters)}

    on_chain = set()
    bad = []
    for bit, domain in sorted(expected.items()):
        start = on_pin.get(("PIN", f"scan_in[{bit}]"))
        if start is None:
            bad.append(f"scan_in[{bit}] drives nothing")
            continue
        net = start
        order = []
        end = None
        while True:
            reached = follow(net)
            if len(reached) != 1:
                bad.append(f"chain {bit} forks or stops after {len(order)} flops ({len(reached)} loads)")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                end = pin
                break
            if instance in on_chain or instance in order:
                bad.append(f"chain {bit} meets {instance} twice")
                break
            order.append(instance)
            net = outputs.get(instance)
            if net is None:
                bad.append(f"chain {bit} ends at {instance}, whose QN drives nothing")
                break
        on_chain.update(order)
        domains = {clock_of(instance) for instance in order}
        excluded = [instance for instance in order if any(fnmatch.fnmatchcase(instance, pattern) for pattern in exclude)]
        passed = (end == f"scan_out[{bit}]" and len(order) <= CHAIN_LIMIT and domains == {domain} and not excluded)
        report.check(f"scan/chain{bit}", passed,
                     f"{len(order)} flops from scan_in[{bit}] to {end}, clocks {sorted(str(item) for item in domains)}, "
                     f"expected {domain}, {len(excluded)} synchronizer first stages")
    for problem in bad:
        report.check("scan/trace", False, problem)

    registers = [name for name, master in masters.items()
                 if master.startswith(("SDF", "DFF", "DHL", "DLL")) and not master.startswith("DFFHQNV")]
    off = [name for name in registers if name not in on_chain
           and not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude)]
    report.check("scan/coverage", not off, f"{len(registers) - len(off)} of {len(registers)} registers on chains or excluded"
                 + (f", off: {', '.join(off[:4])}" if off else ""))

    # scan_en: a buffer tree whose leaves are the scan enables
    widest = 0
    leaves = 0
    pending = [on_pin.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        sinks = loads.get(net, [])
        widest = max(widest, len(sinks))
        for instance, pin in sinks:
            if instance != "PIN" and is_buffer(masters[instance]):
                pending.append(pins_of[instance].get("Y"))
            else:
                leaves += 1
    enables = sum(1 for name, master in masters.items() if master.startswith("SDFH"))
    report.check("scan/enable_tree", widest <= SCAN_ENABLE_FANOUT and leaves >= enables,
                 f"{leaves} loads reached from scan_en for {enables} scan flops, widest net {widest}, limit {SCAN_ENABLE_FANOUT}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the layout flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--settings", required=True, help="the level's setup.tcl")
    parser.add_argument("--lef-dir", help="folder of the partitions' abstracts")
    parser.add_argument("--limits", default="signoff", help="folder of the specification's limits files")
    arguments = parser.parse_args()

    report = Report()
    try:
        lefs = [os.path.join(PLATFORM, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(PLATFORM, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
        lefs += [os.path.join(PLATFORM, f"{name}.lef") for name in ("fakeregfile_128x64", "fakeregfile_32x46")]
        if arguments.lef_dir:
            lefs += sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
        missing = [path for path in lefs if not os.path.exists(path)]
        if missing:
            raise FileNotFoundError(f"missing {', '.join(missing)}")
        macros = read_lefs(lefs)
        settings = read_settings(arguments.settings)
        for key in ("core_margin", "macro_halo", "signal_layers", "scan_chains", "scan_chain_limit"):
            if key not in settings:
                raise KeyError(f"{arguments.settings} sets no {key}")
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        unknown = sorted({component["master"] for component in placed["components"].values()} - set(macros))
        if unknown:
            raise KeyError(f"no LEF for {', '.join(unknown[:4])}")

        margin = float(settings["core_margin"])
        halo = float(settings["macro_halo"])
        die = [microns(placed, value) for value in placed["die"]]
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

        check_outline(report, arguments.level, placed, die_area_goal(arguments.limits, arguments.level))
        check_utilization(report, arguments.level, floorplan, macros, settings, core, halo)
        check_keepout(report, placed, macros, halo)
        check_pins(report, arguments.level, placed)
        check_layers(report, arguments.level, placed, settings)
        if arguments.level == "top":
            check_partitions(report, placed, macros)
        else:
            check_macros(report, arguments.level, placed, macros, core, halo)
        check_scan(report, arguments.level, placed, macros, settings)
    except (OSError, ValueError, KeyError, IndexError, StopIteration, tomllib.TOMLDecodeError) as error:
        report.check("run", False, f"the check could not run: {error}")
    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
