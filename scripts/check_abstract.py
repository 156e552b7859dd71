#!/usr/bin/env python3
"""Holds the ECO's abstract and SRAM placement to the frozen ones, and each abstract's keep-out corner free."""

import argparse
import os
import re
import sys

# Keep-out over the monitor (Kanab-KGEN requirements, Floorplan): the block may use M6 and above there
KEEPOUT = 36.0
TOP_FREE_LEVEL = 6


def nanometres(text):
    return round(float(text) * 1000)


def layer_level(name):
    match = re.match(r"[MV](\d+)$", name)
    return int(match.group(1)) if match else None


def below_free_level(layer):
    level = layer_level(layer)
    return level is not None and level < TOP_FREE_LEVEL


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def microns(rect):
    return " ".join(f"{value / 1000:g}" for value in rect)


# LEF abstract

def read_shapes(lines, where):
    """(layer, rectangle in nm) of LAYER and RECT statements; anything else there is refused."""
    shapes = []
    layer = None
    for number, line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) >= 6 and words[5] == ";":
            x1, y1, x2, y2 = (nanometres(value) for value in words[1:5])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] not in ("PORT", "END"):
            raise ValueError(f"line {number}: '{line.strip()}' in {where} is not read")
    return shapes


def read_abstract(path):
    with open(path) as lef:
        lines = list(enumerate(lef.read().split("\n"), 1))
    macros = [(number, line.split()[1]) for number, line in lines if re.match(r"\s*MACRO\s+\S+", line)]
    if len(macros) != 1:
        raise ValueError(f"{len(macros)} macros, not one")
    name = macros[0][1]
    start = macros[0][0]
    end = next((number for number, line in lines if number > start and line.split() == ["END", name]), None)
    if end is None:
        raise ValueError(f"no END {name}")
    body = lines[start:end - 1]

    abstract = {"name": name, "pins": {}, "obstructions": []}
    size = [re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for _, line in body]
    size = [match for match in size if match]
    if len(size) != 1:
        raise ValueError("no single SIZE")
    abstract["size"] = (nanometres(size[0].group(1)), nanometres(size[0].group(2)))

    index = 0
    while index < len(body):
        number, line = body[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            close = next((k for k in range(index + 1, len(body)) if body[k][1].split() == ["END", pin]), None)
            if close is None:
                raise ValueError(f"line {number}: pin {pin} has no END")
            text = body[index + 1:close]
            direction = [entry[1].split()[1] for entry in text if entry[1].split()[:1] == ["DIRECTION"]]
            use = [entry[1].split()[1] for entry in text if entry[1].split()[:1] == ["USE"]]
            port = [entry for entry in text if entry[1].split()[:1] not in (["DIRECTION"], ["USE"], ["SHAPE"])]
            abstract["pins"][pin] = {
                "direction": direction[0] if direction else "INPUT",
                "use": use[0] if use else "SIGNAL",
                "shapes": sorted(read_shapes(port, f"pin {pin}")),
            }
            index = close + 1
        elif words[:1] == ["OBS"]:
            close = next((k for k in range(index + 1, len(body)) if body[k][1].split() == ["END"]), None)
            if close is None:
                raise ValueError(f"line {number}: OBS has no END")
            abstract["obstructions"] += read_shapes(body[index + 1:close], "OBS")
            index = close + 1
        else:
            index += 1
    return abstract


def keepout_corner(size):
    width, height = size
    side = nanometres(KEEPOUT)
    return (width - side, height - side, width, height)


# DEF placement of the SRAMs

def read_blocks(paths):
    """Names of the macros that the LEFs give as blocks."""
    blocks = set()
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", macro.group(2), re.M):
                blocks.add(macro.group(1))
    return blocks


def read_components(path):
    """{instance: (master, status, x, y, orientation)}, read from the COMPONENTS section alone."""
    components = {}
    statement = ""
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = bool(re.match(r"\s*COMPONENTS\s+\d+\s*;", line))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement, re.S)
            if not match:
                raise ValueError(f"can't read the component '{statement.strip()}'")
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            components[match.group(1).replace("\\", "")] = (
                match.group(2),
                place.group(1) if place else "UNPLACED",
                int(place.group(2)) if place else None,
                int(place.group(3)) if place else None,
                place.group(4) if place else None,
            )
            statement = ""
        else:
            raise ValueError("no complete COMPONENTS section")
    return components


# Checks

class Report:
    def __init__(self):
        self.rows = []

    def check(self, group, passed, text):
        self.rows.append((group, "pass" if passed else "FAIL", text))

    def print(self):
        width = max((len(row[0]) for row in self.rows), default=8)
        for group, state, text in self.rows:
            print(f"{group:<{width}}  {state:<4}  {text}")
        passed = sum(1 for row in self.rows if row[1] == "pass")
        failed = len(self.rows) - passed
        print(f"check_abstract: {passed} passed, {failed} failed")
        return failed


def describe(pin):
    shapes = ", ".join(f"{layer} ({microns(rect)})" for layer, rect in pin["shapes"])
    return f"{pin['direction']} {pin['use']} {shapes or 'no shape'}"


def check_pins(report, frozen, eco):
    report.check("outline", frozen["size"] == eco["size"],
                 f"ECO size {microns(eco['size'])} um, frozen {microns(frozen['size'])} um")
    missing = sorted(set(frozen["pins"]) - set(eco["pins"]))
    extra = sorted(set(eco["pins"]) - set(frozen["pins"]))
    report.check("pins", not missing and not extra, f"{len(eco['pins'])} pins in the ECO abstract, {len(frozen['pins'])} frozen" +
                 (f" (missing {' '.join(missing[:3])})" if missing else "") + (f" (new {' '.join(extra[:3])})" if extra else ""))
    changed = [name for name in sorted(set(frozen["pins"]) & set(eco["pins"])) if frozen["pins"][name] != eco["pins"][name]]
    text = "direction, use, layer, shape and place of every pin as frozen"
    if changed:
        first = changed[0]
        text += (f" ({len(changed)} differ, first {first}: {describe(eco['pins'][first])} in the ECO, "
                 f"{describe(frozen['pins'][first])} frozen)")
    report.check("pins", not changed, text)


def check_keepout(report, label, abstract):
    corner = keepout_corner(abstract["size"])
    inside = [(layer, rect) for layer, rect in abstract["obstructions"] if below_free_level(layer) and overlaps(rect, corner)]
    report.check("keep-out", not inside, f"{label} abstract has no obstruction below M{TOP_FREE_LEVEL} in ({microns(corner)})" +
                 (f" ({len(inside)} found, first {inside[0][0]} ({microns(inside[0][1])}))" if inside else ""))
    pins = sorted(name for name, pin in abstract["pins"].items()
                  if any(below_free_level(layer) and overlaps(rect, corner) for layer, rect in pin["shapes"]))
    report.check("keep-out", not pins, f"{label} abstract has no pin shape below M{TOP_FREE_LEVEL} there" +
                 (f" ({pins[0]})" if pins else ""))
    layers = sorted({layer for layer, _ in abstract["obstructions"] if below_free_level(layer)}, key=layer_level)
    report.check("keep-out", bool(layers), f"{label} abstract has obstructions below M{TOP_FREE_LEVEL} elsewhere "
                 f"({' '.join(layers) or 'none, so it blocks nothing'})")


def check_macros(report, frozen, eco, blocks):
    frozen_srams = {name: place for name, place in frozen.items() if place[0] in blocks}
    eco_srams = {name: place for name, place in eco.items() if place[0] in blocks}
    report.check("macros", bool(frozen_srams), f"{len(frozen_srams)} SRAMs in the frozen DEF")
    missing = sorted(set(frozen_srams) - set(eco_srams))
    extra = sorted(set(eco_srams) - set(frozen_srams))
    report.check("macros", not missing and not extra, f"{len(eco_srams)} SRAMs in the ECO DEF under the frozen names" +
                 (f" (missing {' '.join(missing[:3])})" if missing else "") + (f" (new {' '.join(extra[:3])})" if extra else ""))
    moved = []
    for name in sorted(set(frozen_srams) & set(eco_srams)):
        if eco_srams[name] != frozen_srams[name]:
            master, status, x, y, orient = eco_srams[name]
            was = frozen_srams[name]
            moved.append(f"{name} {master} {status} ({x} {y}) {orient}, frozen {was[0]} {was[1]} ({was[2]} {was[3]}) {was[4]}")
    report.check("macros", not moved, "master, place and orientation of every SRAM as frozen" +
                 (f" ({len(moved)} differ, first {moved[0]})" if moved else ""))


def load(reader, path):
    try:
        return reader(path)
    except ValueError as error:
        sys.exit(f"check_abstract: {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen-lef", required=True, help="abstract of the frozen design")
    parser.add_argument("--frozen-def", required=True, help="routed DEF of the frozen design")
    parser.add_argument("--eco-lef", required=True, help="abstract of the ECO")
    parser.add_argument("--eco-def", required=True, help="routed DEF of the ECO")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of each SRAM master")
    args = parser.parse_args()

    paths = [args.frozen_lef, args.frozen_def, args.eco_lef, args.eco_def] + args.macro_lef
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit(f"check_abstract: missing {' '.join(missing)}")
    frozen = load(read_abstract, args.frozen_lef)
    eco = load(read_abstract, args.eco_lef)
    frozen_components = load(read_components, args.frozen_def)
    eco_components = load(read_components, args.eco_def)
    blocks = read_blocks(args.macro_lef)
    if not blocks:
        sys.exit("check_abstract: the macro LEFs give no block")

    report = Report()
    check_pins(report, frozen, eco)
    check_keepout(report, "frozen", frozen)
    check_keepout(report, "ECO", eco)
    check_macros(report, frozen_components, eco_components, blocks)
    return 1 if report.print() else 0


if __name__ == "__main__":
    sys.exit(main())
