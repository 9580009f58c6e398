#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M3", "M5"]
SCALE_TOP = 150.0
COLOURS = [
    (0.0, (20, 20, 90)),
    (50.0, (40, 120, 220)),
    (80.0, (60, 190, 90)),
    (100.0, (250, 220, 40)),
    (120.0, (240, 110, 20)),
    (150.0, (170, 0, 0)),
]
BLOCKED = (150, 150, 150)
FONT = ["-font", "DejaVu-Sans", "-pointsize", "14", "-fill", "black"]


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def section(text, name, path):
    found = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        raise InputError(f"{path}: no {name} section")
    return found.group(1)


def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            obstructions = []
            obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            layer = None
            for line in obs.group(1).splitlines() if obs else []:
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    obstructions.append((layer, *map(float, words[1:5])))
            macros[name] = (float(size.group(1)), float(size.group(2)), obstructions)
    if not macros:
        raise InputError("no macro in the LEF files")
    return macros


def placed(rect, width, height, orientation):
    lx, ly, hx, hy = rect
    if orientation == "N":
        return lx, ly, hx, hy
    if orientation == "S":
        return width - hx, height - hy, width - lx, height - ly
    if orientation == "FN":
        return width - hx, ly, width - lx, hy
    if orientation == "FS":
        return lx, height - hy, hx, height - ly
    raise InputError(f"macro orientation {orientation} is not handled")


def special_wires(text):
    wires = []
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT" and index + 8 < len(tokens):
            layer = tokens[index + 1]
            numbers = [tokens[index + k] for k in (3, 4, 7, 8)]
            wires.append((layer, *map(int, numbers)))
            index += 10
            continue
        if token not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            index += 1
            continue
        layer, width = tokens[index + 1], int(tokens[index + 2])
        index += 3
        points = []
        while index < len(tokens) and tokens[index] not in ("NEW", ";", "-"):
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = tokens.index(")", index) + 1
            else:
                index += 1
        if width == 0:
            continue
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            wires.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return wires


def read_def(path, macros):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    units = int(units.group(1))
    die = tuple(map(int, die.groups()))

    # gcell edges, the last gcell running to the die edge
    edges = {}
    for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text, re.M):
        lines = int(start) + int(step) * np.arange(int(count))
        high = die[2] if axis == "X" else die[3]
        if lines[-1] < high:
            lines = np.append(lines, high)
        edges[axis] = lines
    if set(edges) != {"X", "Y"}:
        raise InputError(f"{path}: no GCELLGRID (write the DEF after global routing)")

    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        positions = int(start) + int(step) * np.arange(int(count))
        key = (layer, axis)
        tracks[key] = np.union1d(tracks.get(key, np.array([], int)), positions)

    instances = []
    components = section(text, "COMPONENTS", path)
    for statement in components.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macros:
            continue
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                instances.append((words[1], words[2], int(words[at + 1]), int(words[at + 2]), words[at + 3]))

    obstructions = special_wires(section(text, "SPECIALNETS", path))
    outlines = []
    for name, master, x, y, orientation in instances:
        width, height, rects = macros[master]
        outlines.append((name, x, y, x + round(width * units), y + round(height * units)))
        for layer, *rect in rects:
            lx, ly, hx, hy = placed(rect, width, height, orientation)
            obstructions.append((layer, x + round(lx * units), y + round(ly * units),
                                 x + round(hx * units), y + round(hy * units)))
    return units, die, edges, tracks, outlines, obstructions


def read_guides(path, layers):
    # boxes by layer, and the x extent of each net
    text = read_text(path)
    boxes = {layer: [] for layer in layers}
    spans = []
    for name, body in re.findall(r"^(\S+)\s*\n\(\n(.*?)^\)", text, re.S | re.M):
        low, high = None, None
        for line in body.splitlines():
            words = line.split()
            if len(words) != 5:
                raise InputError(f"{path}: net {name}: cannot parse '{line}'")
            x0, y0, x1, y1 = map(int, words[:4])
            low = x0 if low is None else min(low, x0)
            high = x1 if high is None else max(high, x1)
            if words[4] in boxes:
                boxes[words[4]].append((x0, y0, x1, y1))
        if low is not None:
            spans.append((low, high))
    if not spans:
        raise InputError(f"{path}: no route guides")
    return {layer: np.array(found, int).reshape(-1, 4) for layer, found in boxes.items()}, np.array(spans)


def cells(edges, low, high):
    first = np.searchsorted(edges, low, side="right") - 1
    last = np.searchsorted(edges, high, side="left") - 1
    return np.clip(first, 0, len(edges) - 2), np.clip(last, 0, len(edges) - 2)


def demand(boxes, x_edges, y_edges, horizontal):
    # A gcell takes the mean of the wires across its two boundaries along the
    # layer, so that a wire ending in it counts half and a pin patch not at all.
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    crossings = np.zeros((rows, columns + 1))
    if not horizontal:
        crossings = np.zeros((columns, rows + 1))
        boxes = boxes[:, [1, 0, 3, 2]]
        x_edges, y_edges = y_edges, x_edges
    along_first, along_last = cells(x_edges, boxes[:, 0], boxes[:, 2])
    across_first, across_last = cells(y_edges, boxes[:, 1], boxes[:, 3])
    for a0, a1, c0, c1 in zip(along_first, along_last, across_first, across_last):
        if a1 > a0:
            crossings[c0:c1 + 1, a0 + 1:a1 + 1] += 1
    count = np.full(crossings.shape[1] - 1, 2.0)
    count[[0, -1]] = 1.0
    result = (crossings[:, :-1] + crossings[:, 1:]) / count
    return result if horizontal else result.T


def capacity(layer, tracks, obstructions, x_edges, y_edges, horizontal):
    # A track counts by the share of the gcell's length over which it is clear
    # of supply wires and macro obstructions, by half a pitch on each side.
    positions = tracks.get((layer, "Y" if horizontal else "X"))
    if positions is None:
        raise InputError(f"no tracks for {layer}")
    along, across = (x_edges, y_edges) if horizontal else (y_edges, x_edges)
    pitch = float(np.median(np.diff(positions))) if len(positions) > 1 else 0.0
    owner = np.searchsorted(across, positions, side="right") - 1
    inside = (owner >= 0) & (owner < len(across) - 1)
    result = np.zeros((len(across) - 1, len(along) - 1))
    np.add.at(result, owner[inside], 1.0)
    lengths = np.diff(along).astype(float)
    for name, x0, y0, x1, y1 in obstructions:
        if name != layer:
            continue
        a0, a1, c0, c1 = (x0, x1, y0, y1) if horizontal else (y0, y1, x0, x1)
        hit = positions[(positions > c0 - pitch / 2) & (positions < c1 + pitch / 2)]
        if not len(hit):
            continue
        rows = np.searchsorted(across, hit, side="right") - 1
        rows = rows[(rows >= 0) & (rows < len(across) - 1)]
        share = np.clip(np.minimum(along[1:], a1) - np.maximum(along[:-1], a0), 0, None) / lengths
        np.add.at(result, rows, -share)
    result = np.clip(result, 0, None)
    return result if horizontal else result.T


def colour(percent, free):
    stops = np.array([stop for stop, _ in COLOURS])
    image = np.zeros(percent.shape + (3,), np.uint8)
    clipped = np.clip(percent, 0, SCALE_TOP)
    for channel in range(3):
        image[..., channel] = np.interp(clipped, stops, [rgb[channel] for _, rgb in COLOURS]).round()
    image[~free] = BLOCKED
    return image


def panel(percent, free, scale, x_edges, y_edges, outlines):
    image = np.repeat(np.repeat(colour(percent, free)[::-1], scale, 0), scale, 1)
    height, width = image.shape[:2]

    def pixel(value, edges):
        return int(round(np.interp(value, edges, np.arange(len(edges))) * scale))

    for name, x0, y0, x1, y1 in outlines:
        left, right = pixel(x0, x_edges), min(pixel(x1, x_edges), width - 1)
        top, bottom = height - 1 - pixel(y1, y_edges), height - 1 - pixel(y0, y_edges)
        top, bottom = max(top, 0), min(bottom, height - 1)
        for thickness in range(2):
            image[top:bottom + 1, [left + thickness, right - thickness]] = 255
            image[[top + thickness, bottom - thickness], left:right + 1] = 255
    framed = np.zeros((height + 2, width + 2, 3), np.uint8)
    framed[1:-1, 1:-1] = image
    return framed


def write_png(path, panels, titles, legend):
    margin, gap, bar_height = 20, 28, 14
    width = max(image.shape[1] for image in panels)
    bar = np.linspace(0, SCALE_TOP, width)[None, :].repeat(bar_height, 0)
    bar = colour(bar, np.ones_like(bar, bool))
    offsets = list(gap + np.cumsum([0] + [image.shape[0] + gap for image in panels]))
    bar_top = offsets.pop()
    canvas = np.full((bar_top + bar_height + 60, width + 2 * margin, 3), 255, np.uint8)
    for top, image in zip(offsets, panels):
        canvas[top:top + image.shape[0], margin:margin + image.shape[1]] = image
    canvas[bar_top:bar_top + bar_height, margin:margin + width] = bar

    ppm = Path(path).with_suffix(".ppm")
    with open(ppm, "wb") as file:
        file.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
        file.write(canvas.tobytes())
    labels = []
    for top, title in zip(offsets, titles):
        labels += ["-annotate", f"+{margin}+{top - 8}", title]
    for percent in range(0, int(SCALE_TOP) + 1, 25):
        x = margin + int(percent / SCALE_TOP * (width - 1))
        labels += ["-annotate", f"+{max(x - 12, 0)}+{bar_top + bar_height + 16}", f"{percent}%"]
    labels += ["-annotate", f"+{margin}+{bar_top + bar_height + 40}", legend]
    try:
        subprocess.run(["convert", str(ppm), *FONT, *labels, str(path)], check=True, capture_output=True, text=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"convert failed: {getattr(error, 'stderr', '') or error}")
    ppm.unlink()


def summary(name, percent, free, x_edges, y_edges, units, outlines):
    lines = []
    valid = np.where(free & np.isfinite(percent), percent, np.nan)
    row, column = np.unravel_index(np.nanargmax(valid), valid.shape)
    centre = ((x_edges[column] + x_edges[column + 1]) / 2 / units, (y_edges[row] + y_edges[row + 1]) / 2 / units)
    lines.append(f"{name}: highest {np.nanmax(valid):.0f}% at ({centre[0]:.1f}, {centre[1]:.1f}) um, "
                 f"mean {np.nanmean(valid):.0f}%, {int(np.sum(valid > 100))} gcells over 100%, "
                 f"{int(np.sum(np.isinf(percent)))} gcells with wires and no free track")
    for macro, x0, y0, x1, y1 in outlines:
        strip = valid[:, (x_edges[1:] > x0) & (x_edges[:-1] < x1)]
        over = strip[y_edges[1:] > y0]
        below = strip[y_edges[1:] <= y0]
        lines.append(f"{name} in the column of {macro}: highest {np.nanmax(over):.0f}% and mean "
                     f"{np.nanmean(over):.0f}% over it, highest {np.nanmax(below):.0f}% and mean {np.nanmean(below):.0f}% below it")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Congestion map of a global route from its guides.")
    parser.add_argument("--guide", required=True, help="guide file written by global_route -guide_file")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level with its GCELLGRID")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros to draw and block")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        units, die, edges, tracks, outlines, obstructions = read_def(arguments.def_file, macros)
        boxes, spans = read_guides(arguments.guide, HORIZONTAL + VERTICAL)
        x_edges, y_edges = edges["X"], edges["Y"]
        scale = max(1, 900 // (len(x_edges) - 1))
        panels, titles, report = [], [], []
        report.append(f"design {arguments.title}: die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
                      f"{len(x_edges) - 1} x {len(y_edges) - 1} gcells, {len(spans)} routed nets")
        for name, layers, horizontal in (("horizontal", HORIZONTAL, True), ("vertical", VERTICAL, False)):
            used = sum(demand(boxes[layer], x_edges, y_edges, horizontal) for layer in layers)
            free = sum(capacity(layer, tracks, obstructions, x_edges, y_edges, horizontal) for layer in layers)
            percent = np.where(free > 0, 100.0 * used / np.maximum(free, 1e-9), np.where(used > 0, np.inf, 0.0))
            open_cells = (free > 0) | (used > 0)
            panels.append(panel(percent, open_cells, scale, x_edges, y_edges, outlines))
            places = ", ".join(f"{macro} at x {x0 / units:.3f} um" for macro, x0, *_ in outlines)
            titles.append(f"{arguments.title} {name} ({' '.join(layers)}), {places}".strip())
            report += summary(name, percent, open_cells, x_edges, y_edges, units, outlines)
        for macro, x0, y0, x1, y1 in outlines:
            across = int(np.sum((spans[:, 0] < x0) & (spans[:, 1] > x1)))
            report.append(f"nets whose guides span the column of {macro} ({x0 / units:.3f} to {x1 / units:.3f} um): {across}")
        gcell = (x_edges[1] - x_edges[0]) / units
        legend = (f"wires in the route guides over free tracks, per {gcell:.2f} um gcell, "
                  f"white box the macro, black frame the die edge, grey no tracks")
        write_png(arguments.png, panels, titles, legend)
    except InputError as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
