#!/usr/bin/env python3
"""Holds the Kanab-KGEN layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Outline and utilization (Kanab-KGEN requirements, Targets)
ASPECT = 1.2
ASPECT_TOLERANCE = 0.002
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005

# Keep-out over the monitor (Kanab-KGEN requirements, Floorplan)
KEEPOUT = 36.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")

# Macro plan (Kanab-KGEN architecture, Floorplan)
MATRIX_MASTER = "fakeram7_256x256"
SUPPORT_MASTER = "fakeram7_2048x39"
POLY_MASTER = "fakeram7_64x21"
STAGING_MASTER = "fakeram7_64x256"
MATRIX_WEST = 70.0
MIN_CHANNEL = 38.0
BAND_GAP = 0.48
TILE_GAP = 0.072
SUPPORT_WEST = 8.0
POLY_REACH = 10.0
SITE_WIDTH = 0.054
TRACK_PITCH = 0.048

# Pins (Kanab-KGEN requirements, Floorplan; architecture, Floorplan)
OUTPUT_STREAM_EAST = 130.0
MIDDLE_BAND = (0.25, 0.75)

# Threshold-voltage share (Kanab-KGEN requirements, Targets): SLVT at most 25% of cells.
# Physical-only cells (fill, taps, decap) are left out of the count, so they can't dilute it.
SLVT_SHARE = 0.25
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Layers
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"

# Scan (Kanab-KGEN requirements, Targets; architecture, Clock and scan structure)
SCAN_CHAINS = 16
CLOCK_PORTS = ("core_clk", "ctrl_clk")
RESET_PORTS = ("core_rst_n", "ctrl_rst_n")
ENABLE_PORT = "scan_en"
MAX_ENABLE_FANOUT = 64

# Room for the zeroization change beside the SRAM control and write-data registers
DENSITY_BIN = 10.8
DENSITY_LIMIT = 0.70
DENSITY_MIN_ROWS = 0.2

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV)")


class Report:
    def __init__(self):
        self.failures = []
        self.rows = []

    def check(self, group, passed, text):
        self.rows.append((group, "pass" if passed else "FAIL", text))
        if not passed:
            self.failures.append(f"{group}: {text}")

    def note(self, group, text):
        self.rows.append((group, "note", text))

    def print(self):
        width = max((len(row[0]) for row in self.rows), default=8)
        for group, state, text in self.rows:
            print(f"{group:<{width}}  {state:<4}  {text}")
        passed = sum(1 for row in self.rows if row[1] == "pass")
        print(f"check_floorplan: {passed} passed, {len(self.failures)} failed")


# LEF

def read_lefs(paths):
    masters = {}
    vias = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[macro.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
            }
        for via in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            vias[via.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", via.group(2)))
    return masters, vias


# DEF

def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    if orient in ("N", None):
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(-x1, -y1), (-x2, -y2)]
    elif orient == "FN":
        points = [(-x1, y1), (-x2, y2)]
    elif orient == "FS":
        points = [(x1, -y1), (x2, -y2)]
    elif orient == "E":
        points = [(y1, -x1), (y2, -x2)]
    elif orient == "W":
        points = [(-y1, x1), (-y2, x2)]
    elif orient == "FE":
        points = [(y1, x1), (y2, x2)]
    else:
        points = [(-y1, -x1), (-y2, -x2)]
    xs = [p[0] + ox for p in points]
    ys = [p[1] + oy for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    layout = {"unit": unit}

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = [tuple(int(v) / unit for v in p) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
    layout["die_points"] = points

    layout["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count, step = int(row.group(2)) / unit, int(row.group(3)) / unit, int(row.group(4)), int(row.group(6)) / unit
        layout["rows"].append((x, y, x + count * step, row.group(1)))

    layout["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        layout["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / unit, int(place.group(3)) / unit) if place else None,
            "orient": place.group(4) if place else None,
        }

    layout["pins"] = {}
    for statement in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        shapes = []
        status = "UNPLACED"
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            rects = [(layer, tuple(int(v) / unit for v in coords)) for layer, *coords in
                     re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if place:
                status = place.group(1)
                origin = (int(place.group(2)) / unit, int(place.group(3)) / unit)
                shapes += [(layer, transform(rect, origin, place.group(4))) for layer, rect in rects]
        layout["pins"][name] = {
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "status": status,
            "shapes": shapes,
        }

    layout["blockages"] = []
    for statement in re.split(r";", section(text, "BLOCKAGES")):
        kind = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
        if not kind:
            continue
        for coords in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            rect = tuple(int(v) / unit for v in coords)
            layout["blockages"].append((kind.group(2) or "PLACEMENT", rect))

    layout["vias"] = {}
    for statement in statements(section(text, "VIAS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layers = set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
        rule_layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if rule_layers:
            layers |= set(rule_layers.groups())
        layout["vias"][name] = layers

    layout["special_shapes"] = []
    for statement in statements(section(text, "SPECIALNETS")):
        net = re.match(r"-\s+(\S+)", statement).group(1)
        for segment in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b", statement)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", segment)
            if not head:
                continue
            layer, width = head.group(1), int(head.group(2)) / unit
            points = []
            for x, y, via in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*([A-Za-z_][\w\[\]]*)?", segment):
                px = points[-1][0] if x == "*" else int(x) / unit
                py = points[-1][1] if y == "*" else int(y) / unit
                points.append((px, py))
                if via:
                    layout["special_shapes"].append((net, "via", via, (px, py, px, py)))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                half = width / 2
                rect = (min(ax, bx) - (half if ax == bx else 0), min(ay, by) - (half if ay == by else 0),
                        max(ax, bx) + (half if ax == bx else 0), max(ay, by) + (half if ay == by else 0))
                layout["special_shapes"].append((net, "wire", layer, rect))

    layout["nets"] = {}
    layout["routed_layers"] = defaultdict(set)
    layout["signal_segments"] = []
    for statement in statements(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["nets"][name] = connections
        for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            layer = re.match(r"\s*(\S+)", segment)
            if not layer:
                continue
            layer = layer.group(1)
            layout["routed_layers"][layer].add(name)
            # the segment's extent: its points, with '*' repeating the last coordinate, and any RECT
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0]):
                px = points[-1][0] if x == "*" else int(x) / unit
                py = points[-1][1] if y == "*" else int(y) / unit
                points.append((px, py))
            if not points:
                continue
            box = [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", segment)
            if rect:
                dx1, dy1, dx2, dy2 = (int(v) / unit for v in rect.groups())
                box = [box[0] + dx1, box[1] + dy1, box[2] + dx2, box[3] + dy2]
            layout["signal_segments"].append((name, layer, tuple(box)))
    return layout


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(box, outer):
    """A possibly zero-width box (a via point or a straight wire's centre line) inside or across outer."""
    return box[0] < outer[2] and outer[0] < box[2] + 1e-9 and box[1] < outer[3] and outer[1] < box[3] + 1e-9 \
        if box[0] == box[2] or box[1] == box[3] else overlaps(box, outer)


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-3


def layer_level(name):
    match = re.match(r"[MV](\d+)$", name)
    return int(match.group(1)) if match else 0


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


# Settings of the flow

def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# Checks

def check_outline(report, layout, masters, floorplan, core):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", len(layout["die_points"]) == 2 or len(layout["die_points"]) == 4,
                 f"die is a rectangle {width:g} x {height:g} um")
    report.check("outline", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"width to height {width / height:.4f} (target {ASPECT})")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.note("outline", f"core {core[0]:g} {core[1]:g} {core[2]:g} {core[3]:g}, {core_area:.0f} um2")

    if floorplan:
        cells = macros = 0.0
        for component in floorplan["components"].values():
            master = masters[component["master"]]
            area = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macros += area
            elif master["class"] == "CORE":
                cells += area
        utilization = (cells + macros) / core_area
        report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {utilization:.4f} = ({cells:.0f} + {macros:.0f}) um2 / core (target {UTILIZATION})")

    placed_cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                       for c in layout["components"].values()
                       if not masters[c["master"]]["class"].startswith("BLOCK") and not PHYSICAL_ONLY.match(c["master"]))
    placed_macros = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                        for c in layout["components"].values() if masters[c["master"]]["class"].startswith("BLOCK"))
    report.note("utilization", f"placed utilization {(placed_cells + placed_macros) / core_area:.4f} "
                               f"with scan and repair, without fill, taps and decap ({placed_cells:.0f} um2 of cells)")


def keepout_box(layout):
    die = layout["die"]
    return (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])


def check_keepout(report, layout, masters, vias):
    keepout = keepout_box(layout)
    intruders = [name for name, c in layout["components"].items()
                 if c["origin"] and overlaps(component_box(c, masters), keepout)]
    report.check("keep-out", not intruders, f"no cell or macro in {keepout}" +
                 (f" ({len(intruders)} found, first {intruders[0]})" if intruders else ""))

    rows = [row for row in layout["rows"] if overlaps((row[0], row[1], row[2], row[1] + 0.27), keepout)]
    report.check("keep-out", not rows, f"no placement row enters it ({len(rows)} do)")

    blocked = {kind for kind, rect in layout["blockages"] if covers(rect, keepout)}
    report.check("keep-out", "PLACEMENT" in blocked, "placement blockage covers it")
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    report.check("keep-out", not missing, "routing blockages on M1 to M5 cover it" +
                 (f" (missing {' '.join(missing)})" if missing else ""))

    low = []
    for net, kind, name, rect in layout["special_shapes"]:
        if not overlaps(rect, keepout) and not (kind == "via" and covers(keepout, rect)):
            continue
        layers = {name} if kind == "wire" else layout["vias"].get(name) or vias.get(name, set())
        if any(layer_level(layer) and layer_level(layer) < 6 and layer.startswith("M") for layer in layers):
            low.append(f"{net} {kind} {name}")
    report.check("keep-out", not low, "no supply shape below M6 inside it" +
                 (f" ({len(low)} found, first {low[0]})" if low else ""))

    if layout["signal_segments"]:
        # a segment's layer is its own, or a via's lower layer: both must be M6 or above
        low = [(net, layer) for net, layer, box in layout["signal_segments"]
               if layer_level(layer) < 6 and touches(box, keepout)]
        report.check("keep-out", not low, "no signal wire or via below M6 inside it" +
                     (f" ({len(low)} found, first {low[0][0]} on {low[0][1]})" if low else ""))
    else:
        report.note("keep-out", "the layout has no signal routing, so routing inside it is not judged")

    pins = [name for name, pin in layout["pins"].items()
            if pin["use"] == "SIGNAL" and any(overlaps(rect, keepout) for _, rect in pin["shapes"])]
    report.check("keep-out", not pins, "no signal pin inside it" + (f" ({pins[0]})" if pins else ""))


def pin_center(pin):
    rects = [rect for _, rect in pin["shapes"]]
    return ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
            (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)


def pin_edge(pin, die):
    rects = [rect for _, rect in pin["shapes"]]
    edges = set()
    for rect in rects:
        if abs(rect[0] - die[0]) < 1e-6:
            edges.add("west")
        if abs(rect[2] - die[2]) < 1e-6:
            edges.add("east")
        if abs(rect[1] - die[1]) < 1e-6:
            edges.add("south")
        if abs(rect[3] - die[3]) < 1e-6:
            edges.add("north")
    return edges


def port_side(name):
    if name.startswith(("s_axis_", "s_axil_")) or name in CLOCK_PORTS + RESET_PORTS:
        return "west"
    if name.startswith(("m_axis_", "scan_")) or name == "irq":
        return "south"
    return None


def check_pins(report, layout):
    die = layout["die"]
    height = die[3] - die[1]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["status"] == "UNPLACED" or not pin["shapes"]]
    report.check("pins", not unplaced, f"{len(signal)} signal pins placed" +
                 (f" ({len(unplaced)} not, first {unplaced[0]})" if unplaced else ""))
    placed = {name: pin for name, pin in signal.items() if name not in unplaced}

    wrong = []
    unknown = []
    for name, pin in placed.items():
        side = port_side(name)
        if side is None:
            unknown.append(name)
        elif pin_edge(pin, die) != {side}:
            wrong.append(f"{name} on {'/'.join(sorted(pin_edge(pin, die))) or 'no edge'}, not {side}")
    report.check("pins", not unknown, "every port belongs to a planned group" + (f" ({unknown[0]})" if unknown else ""))
    report.check("pins", not wrong, "input stream, AXI4-Lite, clocks and resets west; output stream, irq and scan south" +
                 (f" ({len(wrong)} wrong, first {wrong[0]})" if wrong else ""))

    high = [name for name, pin in placed.items() if any(layer_level(layer) > TOP_SIGNAL_LAYER for layer, _ in pin["shapes"])]
    report.check("pins", not high, f"signal pins on M{TOP_SIGNAL_LAYER} or below" + (f" ({high[0]})" if high else ""))

    def ys(prefixes):
        return [pin_center(pin)[1] for name, pin in placed.items() if name.startswith(prefixes) or name in prefixes]

    def xs(prefixes):
        return [pin_center(pin)[0] for name, pin in placed.items() if name.startswith(prefixes) or name in prefixes]

    control, stream, clocks = ys(("s_axil_",)), ys(("s_axis_",)), ys(CLOCK_PORTS + RESET_PORTS)
    if control and stream:
        report.check("pins", min(control) > max(stream + clocks),
                     f"AXI4-Lite north of the input stream and clocks ({min(control):.1f} > {max(stream + clocks):.1f} um)")
    middle = (MIDDLE_BAND[0] * height, MIDDLE_BAND[1] * height)
    if stream or clocks:
        inside = all(middle[0] <= y <= middle[1] for y in stream + clocks)
        report.check("pins", inside, f"input stream, clocks and resets at mid height ({middle[0]:.0f} to {middle[1]:.0f} um)")
    output, south_east = xs(("m_axis_",)), xs(("irq", "scan_"))
    if output:
        report.check("pins", max(output) < OUTPUT_STREAM_EAST,
                     f"output stream west of x = {OUTPUT_STREAM_EAST:g} um (east end {max(output):.1f})")
    if output and south_east:
        report.check("pins", min(south_east) > max(output) and min(south_east) > OUTPUT_STREAM_EAST,
                     f"irq and scan east of the output stream (west end {min(south_east):.1f} um)")

    supply = [pin for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    full = all(pin["shapes"] and all(layer == SUPPLY_PIN_LAYER and rect[1] <= die[1] + 1e-6 and rect[3] >= die[3] - 1e-6
                                     for layer, rect in pin["shapes"] if rect[3] - rect[1] > 1.0)
               for pin in supply)
    report.check("pins", len(supply) == 2 and full, f"{len(supply)} supply pins, full-height {SUPPLY_PIN_LAYER} straps")


def check_macros(report, layout, masters, core, tile_pattern, band_pattern):
    macros = {name: c for name, c in layout["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    unfixed = [name for name, c in macros.items() if c["status"] not in ("FIXED", "COVER")]
    report.check("macros", not unfixed, f"{len(macros)} macros fixed" + (f" ({unfixed[0]} is not)" if unfixed else ""))
    if unfixed:
        return
    boxes = {name: component_box(c, masters) for name, c in macros.items()}

    outside = [name for name, box in boxes.items() if not covers(core, box)]
    report.check("macros", not outside, "inside the core" + (f" ({outside[0]} is not)" if outside else ""))
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("macros", not clashes, "no overlaps" + (f" ({clashes[0][0]} and {clashes[0][1]})" if clashes else ""))
    off_grid = [name for name, box in boxes.items() if not (on_grid(box[0], SITE_WIDTH) and on_grid(box[1], TRACK_PITCH))]
    report.check("macros", not off_grid, f"x on the {SITE_WIDTH} um site grid, y on the {TRACK_PITCH} um M4 track grid" +
                 (f" ({off_grid[0]} is not)" if off_grid else ""))

    # Matrix: tile t of band b from the instance name
    matrix = {}
    bad_names = []
    for name, c in macros.items():
        if c["master"] != MATRIX_MASTER:
            continue
        tile = re.search(tile_pattern, name.replace("\\", ""))
        band = re.search(band_pattern, name.replace("\\", ""))
        if tile and band:
            matrix[(int(tile.group(1)), int(band.group(1)))] = name
        else:
            bad_names.append(name)
    expected = {(tile, band) for tile in range(6) for band in range(3)}
    report.check("matrix", set(matrix) == expected and not bad_names,
                 f"18 {MATRIX_MASTER} found by tile and band" + (f" ({len(matrix)} matched)" if set(matrix) != expected else ""))
    if set(matrix) != expected:
        return

    wrong_orient = [f"tile {t} band {b} {ORIENT_NAMES.get(macros[n]['orient'])}" for (t, b), n in matrix.items()
                    if ORIENT_NAMES.get(macros[n]["orient"]) != ("MY" if t < 3 else "R0")]
    report.check("matrix", not wrong_orient, "tiles 0 to 2 MY (pins east), tiles 3 to 5 R0 (pins west)" +
                 (f" ({wrong_orient[0]})" if wrong_orient else ""))

    columns = {t: {boxes[matrix[(t, b)]][0] for b in range(3)} for t in range(6)}
    aligned = all(len(xs) == 1 for xs in columns.values())
    report.check("matrix", aligned, "each tile's three bands in one column")
    order = sorted(range(6), key=lambda t: min(columns[t]))
    report.check("matrix", order == [0, 3, 1, 4, 2, 5], f"columns west to east are tiles {order} (planned 0 3 1 4 2 5)")

    # The SRAMs block M1 to M4 over their outline, so stacked bands keep ten M4 tracks between them
    # for the lowest pins, and back-to-back tiles keep M4's spacing to wide metal.
    band_gaps = [boxes[matrix[(t, b + 1)]][1] - boxes[matrix[(t, b)]][3] for t in range(6) for b in range(2)]
    stacked = all(BAND_GAP - 1e-6 <= gap <= BAND_GAP + TRACK_PITCH for gap in band_gaps)
    report.check("matrix", stacked,
                 f"bands stacked {BAND_GAP:g} um apart, band 0 at the bottom (gaps {min(band_gaps):.3f} to {max(band_gaps):.3f} um)")
    keepout = keepout_box(layout)
    top = max(boxes[name][3] for name in matrix.values())
    report.check("matrix", keepout[1] - TRACK_PITCH - 1e-6 <= top <= keepout[1] + 1e-6,
                 f"band stack top {top:.3f} at the keep-out's lower edge {keepout[1]:.3f}")
    east = boxes[matrix[(5, 0)]][2]
    report.check("matrix", core[2] - SITE_WIDTH - 1e-6 <= east <= core[2] + 1e-6,
                 f"tile 5 flush with the core's east edge ({east:.3f} of {core[2]:.3f})")
    west = boxes[matrix[(0, 0)]][0]
    report.check("matrix", west >= MATRIX_WEST - SITE_WIDTH, f"matrix starts at x = {west:.3f} (from {MATRIX_WEST:g})")

    channels = [boxes[matrix[(k + 3, 0)]][0] - boxes[matrix[(k, 0)]][2] for k in range(3)]
    report.check("matrix", min(channels) >= MIN_CHANNEL,
                 f"lane channels {' '.join(f'{c:.2f}' for c in channels)} um wide (at least {MIN_CHANNEL:g})")
    backs = [boxes[matrix[(k + 1, 0)]][0] - boxes[matrix[(k + 3, 0)]][2] for k in range(2)]
    report.check("matrix", all(TILE_GAP - 1e-6 <= gap < TILE_GAP + 2 * SITE_WIDTH for gap in backs),
                 f"back-to-back tiles {TILE_GAP:g} um apart or one site more (gaps {' '.join(f'{g:.3f}' for g in backs)} um)")

    # West and south strips
    def single(master):
        found = [name for name, c in macros.items() if c["master"] == master]
        return found[0] if len(found) == 1 else None

    support, poly, staging = single(SUPPORT_MASTER), single(POLY_MASTER), single(STAGING_MASTER)
    report.check("strips", support and poly and staging, "one support, one polynomial and one staging SRAM")
    if not (support and poly and staging):
        return
    band0 = boxes[matrix[(0, 0)]][1]
    report.check("strips", ORIENT_NAMES.get(macros[support]["orient"]) == "MY" and abs(boxes[support][0] - SUPPORT_WEST) < SITE_WIDTH,
                 f"support SRAM MY (pins east) at x = {boxes[support][0]:.3f}")
    gap = max(boxes[poly][1] - boxes[support][3], boxes[support][1] - boxes[poly][3],
              boxes[poly][0] - boxes[support][2], boxes[support][0] - boxes[poly][2])
    report.check("strips", ORIENT_NAMES.get(macros[poly]["orient"]) == "MY" and gap <= POLY_REACH and boxes[poly][2] <= MATRIX_WEST,
                 f"polynomial SRAM MY beside the support SRAM ({gap:.2f} um apart)")
    report.check("strips", ORIENT_NAMES.get(macros[staging]["orient"]) == "MY" and boxes[staging][2] <= MATRIX_WEST
                 and boxes[staging][1] < band0 and abs(boxes[staging][0] - core[0]) < SITE_WIDTH
                 and abs(boxes[staging][1] - core[1]) < TRACK_PITCH,
                 "staging SRAM MY in the south-west corner of the core")


def check_layers(report, layout, settings):
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        levels = [layer_level(layer) for layer in re.findall(r"M\d+", value)]
        report.check("layers", bool(levels) and max(levels) <= TOP_SIGNAL_LAYER,
                     f"flow setting {key} = {value or 'missing'} stays at M{TOP_SIGNAL_LAYER} or below")
    high = sorted(layer for layer, nets in layout["routed_layers"].items() if layer_level(layer) > TOP_SIGNAL_LAYER)
    report.check("layers", not high, "no signal wiring above M7" + (f" ({' '.join(high)})" if high else ""))
    supply_top = {name for _, kind, name, _ in layout["special_shapes"] if kind == "wire"}
    report.check("layers", {"M8", "M9"} <= supply_top, "supply straps on M8 and M9")


def check_vt(report, layout):
    cells = [c["master"] for c in layout["components"].values()
             if "_ASAP7_75t_" in c["master"] and not PHYSICAL_ONLY.match(c["master"])]
    if not cells:
        report.check("vt", False, "no standard cell found, so the SLVT share can't be judged")
        return
    slvt = sum(1 for master in cells if master.endswith(SLVT_SUFFIX))
    share = slvt / len(cells)
    report.check("vt", share <= SLVT_SHARE, f"SLVT {slvt} of {len(cells)} cells ({share:.1%}, limit {SLVT_SHARE:.0%})")


# Connectivity

class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        for net, connections in layout["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.ports[pin] = net
                    if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                key = (owner.replace("\\", ""), pin)
                self.pin_net[key] = net
                direction = masters[self.components[owner]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = key
                else:
                    self.loads[net].append(key)
        self.by_name = {name.replace("\\", ""): c for name, c in self.components.items()}

    def master(self, inst):
        return self.by_name[inst]["master"]

    def net(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def source(self, net, memo):
        """Port behind a net, through buffers, inverters and clock gates."""
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = self.driver.get(net)
        result = None
        if driver and driver[0] == "PIN":
            result = driver[1]
        elif driver:
            inst = driver[0]
            master = self.master(inst)
            if master.startswith("ICG"):
                result = self.source(self.net(inst, "CLK"), memo)
            elif BUFFERS.match(master):
                result = self.source(self.net(inst, "A"), memo)
        memo[net] = result
        return result

    def scan_loads(self, net, seen=None):
        """Chain loads of a net: SI pins, lockup latch inputs and scan_out ports, through buffers."""
        seen = seen or set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = [("PIN", port) for port, port_net in self.ports.items() if port_net == net and port.startswith("scan_out")]
        for inst, pin in self.loads.get(net, []):
            master = self.master(inst)
            if pin == "SI":
                found.append((inst, pin))
            elif master.startswith("DLL") and pin == "D":
                found.append((inst, pin))
            elif BUFFERS.match(master) and pin == "A":
                found += self.scan_loads(self.net(inst, "Y"), seen)
        return found


def check_scan(report, layout, masters, settings):
    chains = settings.get("scan_chains")
    report.check("scan", chains == str(SCAN_CHAINS), f"flow setting scan_chains = {chains} (target {SCAN_CHAINS})")

    netlist = Netlist(layout, masters)
    flops = [name for name, c in netlist.by_name.items() if c["master"].startswith(("SDFH", "SDFL"))]
    plain = [name for name, c in netlist.by_name.items() if c["master"].startswith(("DFF", "ASYNC_DFF"))]
    report.check("scan", not plain, f"{len(flops)} scan flops, no plain flop left" + (f" ({plain[0]})" if plain else ""))
    if not flops:
        return
    stitched = [name for name in flops if netlist.net(name, "SI")]
    if not stitched:
        report.note("scan", "chains not stitched yet")
        return

    clock_memo = {}
    domain = {name: netlist.source(netlist.net(name, "CLK"), clock_memo) for name in flops}
    unclocked = [name for name, clock in domain.items() if clock not in CLOCK_PORTS]
    report.check("scan", not unclocked, "every scan flop on core_clk or ctrl_clk" + (f" ({unclocked[0]})" if unclocked else ""))
    data_memo = {}
    first_stage = {name for name in flops if netlist.source(netlist.net(name, "D"), data_memo) in RESET_PORTS}

    lengths = []
    problems = []
    visited = set()
    lockups = 0
    for chain in range(SCAN_CHAINS):
        net = netlist.ports.get(f"scan_in[{chain}]")
        length = 0
        previous = None
        latch_clock = None
        end = None
        while True:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops ({len(loads)} scan loads)")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                end = pin
                break
            if pin == "D":
                latch_clock = netlist.source(netlist.net(inst, "CLK"), clock_memo)
                net = netlist.net(inst, "Q")
                lockups += 1
                continue
            if inst in visited:
                problems.append(f"chain {chain} loops at {inst}")
                break
            visited.add(inst)
            if previous and domain[previous] != domain[inst]:
                if latch_clock != domain[previous]:
                    problems.append(f"chain {chain} passes from {domain[previous]} to {domain[inst]} at {inst} without a lockup latch")
            latch_clock = None
            previous = inst
            length += 1
            net = netlist.net(inst, "QN")
        lengths.append(length)
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end or 'nothing'}")
        if previous in first_stage:
            problems.append(f"chain {chain} ends on the synchronizer first stage {previous}")
    report.check("scan", not problems, f"{SCAN_CHAINS} chains from scan_in[k] to scan_out[k], {lockups} lockup latches" +
                 (f" ({len(problems)} faults, first: {problems[0]})" if problems else ""))
    report.check("scan", len(visited) == len(flops), f"{len(visited)} of {len(flops)} scan flops on a chain")
    if lengths:
        report.check("scan", max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")

    # scan_en reaches every SE through a tree of buffers
    enable = netlist.ports.get(ENABLE_PORT)
    reached = set()
    worst_fanout = 0
    stack = [enable]
    while stack:
        net = stack.pop()
        loads = netlist.loads.get(net, [])
        worst_fanout = max(worst_fanout, len(loads))
        for inst, pin in loads:
            if BUFFERS.match(netlist.master(inst)) and pin == "A":
                stack.append(netlist.net(inst, "Y"))
            else:
                reached.add((inst, pin))
    missing = [name for name in flops if (name, "SE") not in reached]
    report.check("scan", not missing, "scan_en reaches every SE pin" + (f" ({len(missing)} not, first {missing[0]})" if missing else ""))
    report.check("scan", worst_fanout <= MAX_ENABLE_FANOUT, f"scan_en tree fanout at most {worst_fanout} (limit {MAX_ENABLE_FANOUT})")


def check_density(report, layout, masters):
    netlist = Netlist(layout, masters)
    registers = set()
    for name, component in netlist.by_name.items():
        if component["master"] != MATRIX_MASTER:
            continue
        for pin in masters[MATRIX_MASTER]["pins"]:
            if not re.match(r"(wd_in|addr_in|ce_in|we_in)", pin):
                continue
            net = netlist.net(name, pin)
            for _ in range(8):
                driver = netlist.driver.get(net)
                if not driver or driver[0] == "PIN":
                    break
                master = netlist.master(driver[0])
                if SEQUENTIAL.match(master):
                    registers.add(driver[0])
                    break
                if not BUFFERS.match(master):
                    break
                net = netlist.net(driver[0], "A")
    if not registers:
        report.note("density", "no register drives the matrix inputs")
        return

    unit_rows = defaultdict(float)
    for x1, y, x2, _ in layout["rows"]:
        for bx in range(int(x1 // DENSITY_BIN), int(x2 // DENSITY_BIN) + 1):
            low, high = max(x1, bx * DENSITY_BIN), min(x2, (bx + 1) * DENSITY_BIN)
            if high > low:
                unit_rows[(bx, int((y + 0.135) // DENSITY_BIN))] += (high - low) * 0.27
    cell_area = defaultdict(float)
    wanted = set()
    for name, component in netlist.by_name.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or not component["origin"] or PHYSICAL_ONLY.match(component["master"]):
            continue
        width, height = master["size"]
        key = (int((component["origin"][0] + width / 2) // DENSITY_BIN), int((component["origin"][1] + height / 2) // DENSITY_BIN))
        cell_area[key] += width * height
        if name in registers:
            wanted.add(key)
    densities = [(cell_area[key] / unit_rows[key], key) for key in wanted
                 if unit_rows.get(key, 0) >= DENSITY_MIN_ROWS * DENSITY_BIN * DENSITY_BIN]
    if not densities:
        report.note("density", "no bin with rows holds a matrix input register")
        return
    worst, key = max(densities)
    report.check("density", worst < DENSITY_LIMIT,
                 f"{len(registers)} matrix control and write-data registers, densest {DENSITY_BIN:g} um bin "
                 f"{worst:.2f} at ({key[0] * DENSITY_BIN:.0f}, {key[1] * DENSITY_BIN:.0f}) um (limit {DENSITY_LIMIT})")


def core_box(layout, masters):
    boxes = [(x1, y, x2, y + 0.27) for x1, y, x2, _ in layout["rows"]]
    boxes += [component_box(c, masters) for c in layout["components"].values()
              if c["origin"] and masters[c["master"]]["class"].startswith("BLOCK")]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += [f"{master}.lef" for master in (MATRIX_MASTER, SUPPORT_MASTER, POLY_MASTER, STAGING_MASTER)]
    return [os.path.join(platform, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings")
    parser.add_argument("--lef", action="append", help="LEF files; default the ASAP7 platform's")
    parser.add_argument("--only", help="comma-separated groups: outline, keepout, pins, macros, layers, vt, scan, density")
    args = parser.parse_args()

    groups = set(args.only.split(",")) if args.only else {"outline", "keepout", "pins", "macros", "layers", "vt", "scan", "density"}
    lefs = args.lef or default_lefs()
    missing = [path for path in lefs + [args.placed] + ([args.floorplan] if args.floorplan else []) if not os.path.exists(path)]
    if missing:
        sys.exit(f"check_floorplan: missing {' '.join(missing)}")
    masters, vias = read_lefs(lefs)
    settings = read_settings(args.settings)
    layout = read_def(args.placed)
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {' '.join(unknown[:5])}")

    report = Report()
    core = core_box(layout, masters) if layout["rows"] else layout["die"]
    if "outline" in groups:
        floorplan = read_def(args.floorplan) if args.floorplan else None
        if not args.floorplan:
            report.check("utilization", False, "no floorplan DEF given, so the starting utilization is unchecked")
        check_outline(report, layout, masters, floorplan, core)
    if "keepout" in groups:
        check_keepout(report, layout, masters, vias)
    if "pins" in groups:
        check_pins(report, layout)
    if "macros" in groups:
        tile_pattern, band_pattern = settings.get("matrix_tile_pattern"), settings.get("matrix_band_pattern")
        if not (tile_pattern and band_pattern):
            report.check("macros", False, "flow settings matrix_tile_pattern and matrix_band_pattern missing")
        else:
            check_macros(report, layout, masters, core, tile_pattern, band_pattern)
    if "layers" in groups:
        check_layers(report, layout, settings)
    if "vt" in groups:
        check_vt(report, layout)
    if "scan" in groups:
        check_scan(report, layout, masters, settings)
    if "density" in groups:
        check_density(report, layout, masters)

    report.print()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
