#!/usr/bin/env python3
"""Opens the monitor's keep-out in the block abstract on the layers below M6, wherever the routed layout leaves it empty."""

import argparse
import os
import re
import sys
from collections import defaultdict

import check_abstract
import check_floorplan

# Shapes that the DEF gives as a centre line or a point are widened by this much (nm) before they block
HALO = 100


def nanometre_box(box):
    return tuple(round(value * 1000) for value in box)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, corner):
    return (max(box[0], corner[0]), max(box[1], corner[1]), min(box[2], corner[2]), min(box[3], corner[3]))


def subtract(rect, corner):
    """Pieces of rect outside corner."""
    if not check_abstract.overlaps(rect, corner):
        return [rect]
    x1, y1, x2, y2 = rect
    pieces = []
    if x1 < corner[0]:
        pieces.append((x1, y1, corner[0], y2))
    if x2 > corner[2]:
        pieces.append((corner[2], y1, x2, y2))
    middle = (max(x1, corner[0]), min(x2, corner[2]))
    if y1 < corner[1]:
        pieces.append((middle[0], y1, middle[1], corner[1]))
    if y2 > corner[3]:
        pieces.append((middle[0], corner[3], middle[1], y2))
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def layout_shapes(def_path, lefs, corner, low_layers):
    """(layer, box in nm) of every layout shape below M6 that reaches into the corner."""
    with open(def_path) as def_file:
        if re.search(r"^\s*FILLS\s+\d+", def_file.read(), re.M):
            raise ValueError(f"{def_path} has metal fill, which is not read here")
    masters, vias = check_floorplan.read_lefs(lefs)
    layout = check_floorplan.read_def(def_path)
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
    if unknown:
        raise ValueError(f"no LEF for {' '.join(unknown[:5])}")

    found = []
    for name, component in layout["components"].items():
        if component["origin"]:
            box = nanometre_box(check_floorplan.component_box(component, masters))
            if check_abstract.overlaps(box, corner):
                found += [(layer, box, f"cell {name}") for layer in low_layers]
    for name, pin in layout["pins"].items():
        for layer, rect in pin["shapes"]:
            box = nanometre_box(rect)
            if check_abstract.below_free_level(layer) and check_abstract.overlaps(box, corner):
                found.append((layer, box, f"pin {name}"))
    for net, kind, name, rect in layout["special_shapes"]:
        box = grow(nanometre_box(rect), HALO if kind == "via" else 0)
        layers = {name} if kind == "wire" else layout["vias"].get(name) or vias.get(name, set())
        for layer in layers:
            if check_abstract.below_free_level(layer) and check_abstract.overlaps(box, corner):
                found.append((layer, box, f"{net} {kind}"))
    for net, layer, segment in layout["signal_segments"]:
        box = grow(nanometre_box(segment), HALO)
        level = check_abstract.layer_level(layer)
        if level is None or level >= check_abstract.TOP_FREE_LEVEL or not check_abstract.overlaps(box, corner):
            continue
        # the segment may end in a via up or down, so the cuts on both sides block too
        for blocked in (layer, f"V{level - 1}", f"V{level}"):
            found.append((blocked, box, f"net {net}"))
    return found


def read_obstructions(lines, name):
    """Index of the OBS line and of its END inside MACRO name, and the shapes between."""
    start = next(index for index, line in enumerate(lines) if line.split() == ["MACRO", name])
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", name])
    opening = [index for index in range(start, end) if lines[index].split() == ["OBS"]]
    if len(opening) != 1:
        raise ValueError(f"{len(opening)} OBS sections in {name}, not one")
    closing = next(index for index in range(opening[0] + 1, end) if lines[index].split() == ["END"])
    body = [(index + 1, lines[index]) for index in range(opening[0] + 1, closing)]
    return opening[0], closing, check_abstract.read_shapes(body, "OBS")


def format_number(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as the router writes it")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the abstract was written from")
    parser.add_argument("--library-lef", action="append", help="technology, cell and macro LEFs; default the platform's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lefs = args.library_lef or check_floorplan.default_lefs()
    missing = [path for path in [args.lef, args.def_file] + lefs if not os.path.exists(path)]
    if missing:
        sys.exit(f"abstract_keepout: missing {' '.join(missing)}")
    try:
        abstract = check_abstract.read_abstract(args.lef)
        with open(args.lef) as lef:
            lines = lef.read().split("\n")
        opening, closing, obstructions = read_obstructions(lines, abstract["name"])
        corner = check_abstract.keepout_corner(abstract["size"])
        layers = list(dict.fromkeys(layer for layer, _ in obstructions))
        low_layers = [layer for layer in layers if check_abstract.below_free_level(layer)]
        found = layout_shapes(args.def_file, lefs, corner, low_layers)
    except (ValueError, StopIteration) as error:
        sys.exit(f"abstract_keepout: {error or 'the abstract has no complete MACRO'}")

    # Every obstruction below M6 loses its part inside the corner, and each layout shape found
    # there gets one of its own
    kept = defaultdict(list)
    cut = 0
    for layer, rect in obstructions:
        if check_abstract.below_free_level(layer):
            pieces = subtract(rect, corner)
            cut += pieces != [rect]
            kept[layer] += pieces
        else:
            kept[layer].append(rect)
    for layer, box, owner in found:
        if layer not in kept:
            layers.append(layer)
        kept[layer].append(clip(box, corner))

    text = ["  OBS"]
    for layer in layers:
        text.append(f"    LAYER {layer} ;")
        text += [f"     RECT  {' '.join(format_number(value) for value in rect)} ;" for rect in kept[layer]]
    text.append("  END")
    with open(args.output, "w") as output:
        output.write("\n".join(lines[:opening] + text + lines[closing + 1:]))

    print(f"abstract_keepout: {cut} obstructions below M{check_abstract.TOP_FREE_LEVEL} cut back from the corner "
          f"({check_abstract.microns(corner)}) on {' '.join(low_layers)}")
    if found:
        print(f"abstract_keepout: {len(found)} layout shapes below M{check_abstract.TOP_FREE_LEVEL} lie in the corner and "
              f"stay obstructions, first {found[0][2]} on {found[0][0]}")
    else:
        print(f"abstract_keepout: the layout has no shape below M{check_abstract.TOP_FREE_LEVEL} in the corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
