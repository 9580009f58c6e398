import re
import types

import pya as db
import pya as lay

# inputs as klayout -rd variables: def_file, lefs (space separated), png, width
arguments = types.SimpleNamespace(def_path=def_file, lef=lefs.split(), png=png, width=int(globals().get("width", 1600)))

sizes = {}
for path in arguments.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

units = None
die = None
components = []
section = None
statement = []
for line in open(arguments.def_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        die = [number / units for number in numbers]
    elif words[0] == "COMPONENTS":
        section = "COMPONENTS"
    elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
        section = None
    elif section == "COMPONENTS":
        statement.extend(words)
        if statement[-1] == ";":
            if statement[0] == "-" and "(" in statement:
                place = statement.index("(")
                x, y = float(statement[place + 1]) / units, float(statement[place + 2]) / units
                orientation = statement[place + 4]
                components.append((statement[1].replace("\\", ""), statement[2], x, y, orientation))
            statement = []
if units is None or die is None or not components:
    raise SystemExit(f"{arguments.def_path}: no units, die or components")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cell", "block", "spare", "group"], 1)}
top.shapes(layers["die"]).insert(db.DBox(die[0], die[1], die[-2], die[-1]))

groups = {}
for name, master, x, y, orientation in components:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if master not in sizes:
        raise SystemExit(f"no LEF for {master}")
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box)
        group = name.rsplit("_", 2)[0]
        groups[group] = groups.get(group, db.DBox()) + box
    elif not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
        top.shapes(layers["block"]).insert(box)
    else:
        top.shapes(layers["cell"]).insert(box)

# a frame around each group, a little larger than its cells
margin = 1.0
for box in groups.values():
    frame = box.enlarged(margin, margin)
    outer = db.DPolygon(frame)
    inner = db.DPolygon(frame.enlarged(-0.3, -0.3))
    region = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
    top.shapes(layers["group"]).insert(region)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
styles = {
    "die": ("#000000", 1),
    "cell": ("#b0b0b0", 0),
    "block": ("#6080c0", 0),
    "spare": ("#e00000", 0),
    "group": ("#e00000", 0),
}
for name, (color, hollow) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die[0], die[1], die[-2], die[-1]).enlarged(2, 2))
height = int(arguments.width * (die[-1] - die[1] + 4) / (die[-2] - die[0] + 4))
view.save_image(arguments.png, arguments.width, height)
print(f"wrote {arguments.png}: {len(groups)} spare groups")
