# usage: clock_tree_picture.py GEOMETRY.txt OUT.png [WIDTH]
# GEOMETRY is what clock_tree_picture.tcl writes. ImageMagick draws each panel from a vector script and stacks them.
import os
import re
import shutil
import subprocess
import sys
import tempfile

geometry, out = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600


def fail(message):
    print(f"clock_picture: FAIL {message}")
    sys.exit(1)


if not os.path.isfile(geometry):
    fail(f"missing geometry {geometry}")
tool = shutil.which("magick") or shutil.which("convert")
if tool is None:
    fail("ImageMagick (magick or convert) not found")

# geometry records
fields = {"database": 1, "level": 1, "die": 4, "core": 4, "group": 5, "sram": 5, "band": 2, "keepout": 4, "port": 3,
          "pin": 3, "wire": 5, "cell": 4}
database = None
level = None
die = None
core = None
band = None
groups, srams, keepouts, ports, pins, wires, cells = [], [], [], [], [], [], []
with open(geometry) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words or words[0] not in fields or len(words) != fields[words[0]] + 1:
            fail(f"unparsed line {number} of {geometry}: {line.rstrip()}")
        kind, rest = words[0], words[1:]
        try:
            if kind == "database":
                database = rest[0]
            elif kind == "level":
                level = rest[0]
            elif kind == "die":
                die = [float(value) for value in rest]
            elif kind == "core":
                core = [float(value) for value in rest]
            elif kind == "band":
                band = [float(value) for value in rest]
            elif kind in ("group", "sram"):
                (groups if kind == "group" else srams).append((rest[0], [float(value) for value in rest[1:]]))
            elif kind == "keepout":
                keepouts.append([float(value) for value in rest])
            elif kind in ("port", "pin"):
                (ports if kind == "port" else pins).append((rest[0], float(rest[1]), float(rest[2])))
            elif kind == "wire":
                wires.append((rest[0], *[float(value) for value in rest[1:]]))
            else:
                cells.append((rest[0], rest[1], float(rest[2]), float(rest[3])))
        except ValueError:
            fail(f"unparsed line {number} of {geometry}: {line.rstrip()}")
if level not in ("track_formatter", "track_group"):
    fail(f"{geometry} names no level of the design")
if database is None or die is None or (band is None and level == "track_formatter") or not cells or not wires:
    fail(f"{geometry} lacks the database, the die, the band, cells or wires")

# the build folder holds <level>/<stage>.odb
build = os.path.basename(os.path.dirname(os.path.dirname(database)))
stage = os.path.basename(database)

# wire classes: colour, width in pixels, shape
wire_styles = {
    "track_formatter": {
        "tree": ("#c8c8c8", 0.8, "straight"),
        "cluster": ("#2ca02c", 1.2, "straight"),
        "balance": ("#7b3fb5", 1.5, "straight"),
        "trunk": ("#1f4fbf", 3.2, "arc_north"),
        "tap": ("#1f4fbf", 2.6, "manhattan"),
        "core": ("#e8600a", 2.2, "arc_south"),
        "sram": ("#8c4a1c", 2.0, "manhattan"),
    },
    "track_group": {
        "leaf": ("#d4d4d4", 0.5, "thin"),
        "tree": ("#c8c8c8", 0.8, "straight"),
        "branch": ("#8fd18f", 0.9, "straight"),
        "root": ("#2ca02c", 1.4, "straight"),
        "gate": ("#505050", 1.4, "straight"),
        "balance": ("#7b3fb5", 1.5, "straight"),
        "tap": ("#1f4fbf", 2.0, "straight"),
        "sram": ("#8c4a1c", 2.0, "manhattan"),
        "core": ("#e8600a", 3.0, "manhattan"),
    },
}[level]
# cell purposes: fill, marker size in pixels, shape, legend text
cell_styles = {
    "track_formatter": {
        "tree": ("#a8a8a8", 2.5, "dot", "tree builder's buffer"),
        "gate": ("#505050", 6, "square", "clock gate"),
        "cluster": ("#2ca02c", 11, "circle", "cluster root"),
        "sram": ("#8c4a1c", 11, "circle", "SRAM tap"),
        "tap": ("#16b3c9", 13, "triangle", "group tap"),
        "trunk": ("#1f4fbf", 12, "square", "trunk repeater"),
        "switch": ("#e8600a", 13, "diamond", "core clock switch"),
        "entry": ("#d62728", 15, "diamond", "entry buffer"),
        "balance": ("#b06ee8", 7, "circle", "balance cell"),
    },
    "track_group": {
        "leaf": ("#3a8f3a", 3.5, "dot", "leaf buffer"),
        "tree": ("#a8a8a8", 2.5, "dot", "other buffer"),
        "branch": ("#8fd18f", 6, "circle", "branch buffer"),
        "gate": ("#505050", 7, "square", "clock gate"),
        "driver": ("#d62728", 9, "triangle", "gate driver"),
        "balance": ("#b06ee8", 7, "circle", "balance cell"),
        "column": ("#2ca02c", 11, "circle", "column root"),
        "gates": ("#16b3c9", 11, "circle", "gate root"),
        "trunk": ("#1f4fbf", 12, "square", "trunk root, repeater, branch"),
        "switch": ("#e8600a", 13, "diamond", "core clock switch"),
    },
}[level]
for kind, *_ in wires:
    if kind not in wire_styles:
        fail(f"unknown wire class {kind} in {geometry}")
for purpose, *_ in cells:
    if purpose not in cell_styles:
        fail(f"unknown cell purpose {purpose} in {geometry}")


def text(x, y, value, size=13, colour="#000000", anchor="start", font="DejaVu-Sans"):
    return ["push graphic-context", f"font '{font}'", f"font-size {size}", f"fill '{colour}'", "stroke none",
            f"text-anchor {anchor}", f"text {x:.1f},{y:.1f} \"{value}\"", "pop graphic-context"]


def marker(x, y, purpose):
    fill, size, shape, _ = cell_styles[purpose]
    half = size / 2
    outline = "none" if shape == "dot" else "#202020"
    lines = ["push graphic-context", f"fill '{fill}'", f"stroke '{outline}'", "stroke-width 0.8"]
    if shape in ("dot", "circle"):
        lines.append(f"circle {x:.1f},{y:.1f} {x + half:.1f},{y:.1f}")
    elif shape == "square":
        lines.append(f"rectangle {x - half:.1f},{y - half:.1f} {x + half:.1f},{y + half:.1f}")
    elif shape == "diamond":
        lines.append(f"polygon {x:.1f},{y - half:.1f} {x + half:.1f},{y:.1f} {x:.1f},{y + half:.1f} "
                     f"{x - half:.1f},{y:.1f}")
    else:
        lines.append(f"polygon {x:.1f},{y - half:.1f} {x + half:.1f},{y + half:.1f} {x - half:.1f},{y + half:.1f}")
    lines.append("pop graphic-context")
    return lines


def panel(heading, window, labels):
    # the window (x0 y0 x1 y1 in um) across the whole width, under a heading line
    margin = 12
    heading_height = 30
    scale = (width - 2 * margin) / (window[2] - window[0])
    height = heading_height + round((window[3] - window[1]) * scale) + margin

    def point(x, y):
        return margin + (x - window[0]) * scale, heading_height + (window[3] - y) * scale

    def rectangle(box, stroke, fill, stroke_width=1.0, dash=None):
        x0, y0 = point(box[0], box[3])
        x1, y1 = point(box[2], box[1])
        lines = ["push graphic-context", f"stroke '{stroke}'", f"fill '{fill}'", f"stroke-width {stroke_width}"]
        if dash:
            lines.append(f"stroke-dasharray {dash}")
        lines += [f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "pop graphic-context"]
        return lines

    # wires along the band bow away from its centre line, the trunk to the groups north and the core trunk south,
    # so that segments lying on the one line stay apart
    def wire(kind, x0, y0, x1, y1):
        colour, stroke_width, shape = wire_styles[kind]
        (px0, py0), (px1, py1) = point(x0, y0), point(x1, y1)
        lines = ["push graphic-context", "fill none", f"stroke '{colour}'", f"stroke-width {stroke_width}",
                 "stroke-linecap round", "stroke-linejoin round"]
        # the group's wires to the registers are drawn without anti-aliasing, which keeps the file under 300 kB
        if shape == "thin":
            lines.append("stroke-antialias 0")
        if shape.startswith("arc") and abs(px1 - px0) > 4:
            bow = min(0.3 * abs(px1 - px0), 120) * (-1 if shape == "arc_north" else 1)
            lines.append(f"path 'M {px0:.1f} {py0:.1f} Q {(px0 + px1) / 2:.1f} {(py0 + py1) / 2 + bow:.1f} "
                         f"{px1:.1f} {py1:.1f}'")
        elif shape == "manhattan":
            lines.append(f"polyline {px0:.1f},{py0:.1f} {px0:.1f},{py1:.1f} {px1:.1f},{py1:.1f}")
        else:
            lines.append(f"line {px0:.1f},{py0:.1f} {px1:.1f},{py1:.1f}")
        lines.append("pop graphic-context")
        return lines

    draw = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}"]

    # floorplan
    draw += rectangle(die, "#000000", "#ffffff", 1.2)
    if band:
        draw += rectangle([die[0], band[0], die[2], band[1]], "none", "#f6f3e6")
    if core:
        draw += rectangle(core, "#808080", "none", 1.0, "4 3")
    for name, box in groups:
        draw += rectangle(box, "#1f4e9a", "#e3ebf7", 1.5)
        x, y = point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        draw += text(x, y + 10, name, 28, "#9fb3d6", "middle")
    for name, box in srams:
        draw += rectangle(box, "#a05a00", "#fbe3c2", 1.5)
        x, y = point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        index = re.search(r"g_(\w+\[\d+\])", name)
        draw += text(x, y + 5, index.group(1) if index else name, 12, "#a05a00", "middle")
    for box in keepouts:
        draw += rectangle(box, "#c00000", "none", 1.5, "6 4")
        x, y = point(box[0], box[1])
        draw += text(x + 3, y - 4, "keep-out", 11, "#c00000")

    # wires below the markers, faintest first
    order = list(wire_styles)
    for kind, x0, y0, x1, y1 in sorted(wires, key=lambda item: order.index(item[0])):
        draw += wire(kind, x0, y0, x1, y1)
    for name, x, y in pins:
        px, py = point(x, y)
        draw += ["push graphic-context", "fill '#000000'", "stroke none",
                 f"circle {px:.1f},{py:.1f} {px + 3:.1f},{py:.1f}", "pop graphic-context"]
    for name, x, y in ports:
        px, py = point(x, y)
        draw += ["push graphic-context", "fill '#000000'", "stroke none",
                 f"polygon {px:.1f},{py - 7:.1f} {px + 9:.1f},{py:.1f} {px:.1f},{py + 7:.1f}", "pop graphic-context"]
        # a port on the south edge is named above its marker
        draw += text(px + 2, py + 20 if py + 20 < height - margin else py - 10, name, 12)
    order = list(cell_styles)
    for purpose, name, x, y in sorted(cells, key=lambda item: order.index(item[0])):
        draw += marker(*point(x, y), purpose)

    # names of the designed cells, each on the nearest free line above or below its marker with a leader to it, and
    # the switch's cells under the one name
    if labels:
        taken = []
        named = set()
        for purpose, name, x, y in sorted(cells, key=lambda item: item[2]):
            if purpose == "switch":
                name = name.split("/")[0]
            elif purpose == "gate" and "/" in name:
                name = name.split("/")[-2]
            if purpose not in labels or name in named or not window[0] <= x <= window[2]:
                continue
            named.add(name)
            px, py = point(x, y)
            label_width = 6.6 * len(name) + 4
            centre = min(max(px, margin + label_width / 2), width - margin - label_width / 2)
            for offset in (-26, 30, -42, 46, -58, 62, -74, 78, -90, 94):
                box = (centre - label_width / 2, py + offset - 11, centre + label_width / 2, py + offset + 2)
                if all(box[2] < other[0] or box[0] > other[2] or box[3] < other[1] or box[1] > other[3]
                       for other in taken):
                    break
            taken.append(box)
            draw += ["push graphic-context", "stroke '#606060'", "stroke-width 0.6",
                     f"line {px:.1f},{py:.1f} {centre:.1f},{py + offset + (3 if offset < 0 else -11):.1f}",
                     "pop graphic-context"]
            draw += ["push graphic-context", "fill '#ffffffc0'", "stroke none",
                     f"rectangle {box[0]:.1f},{box[1]:.1f} {box[2]:.1f},{box[3]:.1f}", "pop graphic-context"]
            draw += text(centre, py + offset, name, 11, anchor="middle")

    # shapes beyond the window are cut off by the heading and the bottom margin
    draw += ["push graphic-context", "fill white", "stroke none", f"rectangle 0,0 {width},{heading_height - 1}",
             f"rectangle 0,{height - margin + 1} {width},{height}", "pop graphic-context"]

    # heading and scale bar
    draw += text(margin, 21, heading, 15, font="DejaVu-Sans-Bold")
    bar = 200 if window[2] - window[0] < 2000 else 500
    right = width - margin
    draw += ["push graphic-context", "stroke '#000000'", "stroke-width 2",
             f"line {right - bar * scale:.1f},15 {right:.1f},15", "pop graphic-context"]
    draw += text(right - bar * scale - 6, 20, f"{bar} um", 12, anchor="end")
    return draw


def legend():
    margin = 12
    counts = {}
    for purpose, *_ in cells:
        counts[purpose] = counts.get(purpose, 0) + 1
    wire_counts = {}
    for kind, *_ in wires:
        wire_counts[kind] = wire_counts.get(kind, 0) + 1
    if level == "track_formatter":
        purposes = ["entry", "trunk", "tap", "switch", "cluster", "balance", "sram", "gate", "tree"]
        kinds = [("trunk", "clk trunk to the group taps and pins"), ("core", "switch output and core trunk"),
                 ("sram", "SRAM tap to A_CLK"), ("cluster", "cluster root nets"), ("tree", "tree builder's nets")]
    else:
        purposes = ["switch", "trunk", "column", "gates", "gate", "driver", "branch", "leaf", "balance", "tree"]
        kinds = [("core", "port, switch and trunk"), ("tap", "trunk to column and gate roots"),
                 ("sram", "trunk root to A_CLK"), ("gate", "gate root to gate, gate to driver"),
                 ("root", "column root or driver to branches"), ("branch", "branch to leaves or branches"),
                 ("leaf", "leaf to registers, every pin"), ("balance", "balance cell to its load"),
                 ("tree", "other buffers' nets")]
        # the group's wires are counted too, since the picture cannot show how many lie on top of each other
        kinds = [(kind, f"{label} ({wire_counts.get(kind, 0)})") for kind, label in kinds]
    marker_rows = (len(purposes) + 4) // 5
    wire_top = 16 + 24 * marker_rows + 4
    height = wire_top + 24 * ((len(kinds) - 1) // 5) + 28
    draw = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}"]
    column_width = (width - 2 * margin) / 5
    for index, purpose in enumerate(purposes):
        x = margin + 10 + (index % 5) * column_width
        y = 16 + (index // 5) * 24
        draw += marker(x, y, purpose)
        draw += text(x + 14, y + 5, f"{cell_styles[purpose][3]} ({counts.get(purpose, 0)})", 13)
    for index, (kind, label) in enumerate(kinds):
        x = margin + (index % 5) * column_width
        y = wire_top + (index // 5) * 24
        colour, stroke_width, _ = wire_styles[kind]
        draw += ["push graphic-context", f"stroke '{colour}'", f"stroke-width {max(stroke_width, 1.5)}",
                 f"line {x:.1f},{y} {x + 30:.1f},{y}", "pop graphic-context"]
        draw += text(x + 38, y + 5, label, 13)
    return draw


title = [f"viewbox 0 0 {width} 40", "fill white", f"rectangle 0,0 {width},40"]
title += text(12, 28, f"{level} core clock tree, build {build}, {stage}", 20, font="DejaVu-Sans-Bold")
title += text(width - 12, 28, database, 12, "#505050", "end")

if level == "track_formatter":
    # the die, then the band in two overlapping halves at about twice the scale, where the names fit
    labelled = ("entry", "trunk", "tap", "switch", "cluster", "sram")
    middle = (die[0] + die[2]) / 2
    overlap = 50.0
    reach = [band[0] - 25.0, band[1] + 25.0]
    panels = [
        title,
        panel("die", die, ()),
        panel(f"band, west half (x {die[0]:.0f} to {middle + overlap:.0f} um)",
              [die[0], reach[0], middle + overlap, reach[1]], labelled),
        panel(f"band, east half (x {middle - overlap:.0f} to {die[2]:.0f} um)",
              [middle - overlap, reach[0], die[2], reach[1]], labelled),
        legend(),
    ]
else:
    # the die, then the corner of the port, the switch, the gate roots and the clock gates at a larger scale, where
    # the gates' names fit
    points = [(x, y) for purpose, name, x, y in cells if purpose in ("switch", "gates", "gate", "driver")]
    points += [(x, y) for name, x, y in ports]
    pad = 40.0
    corner = [max(die[0], min(x for x, y in points) - pad), max(die[1], min(y for x, y in points) - pad),
              min(die[2], max(x for x, y in points) + pad), min(die[3], max(y for x, y in points) + pad)]
    panels = [
        title,
        panel("die", die, ("trunk", "column", "gates", "switch")),
        panel(f"switch, trunk root, gate roots, clock gates and their drivers "
              f"(x {corner[0]:.0f} to {corner[2]:.0f} um, y {corner[1]:.0f} to {corner[3]:.0f} um)",
              corner, ("trunk", "gates", "switch", "gate")),
        legend(),
    ]

if os.path.exists(out):
    os.remove(out)
with tempfile.TemporaryDirectory() as folder:
    images = []
    for index, draw in enumerate(panels):
        script = os.path.join(folder, f"panel{index}.mvg")
        with open(script, "w") as handle:
            handle.write("\n".join(draw) + "\n")
        images.append(f"mvg:{script}")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    # a palette of 256 colours keeps the file small, since beside the edges the picture has only a few
    result = subprocess.run([tool, *images, "-append", "+repage", "-strip", "-colors", "256", f"PNG8:{out}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        fail(f"ImageMagick could not draw {out}: {result.stderr.strip()}")
print(f"clock_picture: {level} {out} from {database}, {len(cells)} cells and {len(wires)} wires")
