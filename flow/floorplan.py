#!/usr/bin/env python3
"""Outline, macro slots and pin places of Kanab-KGEN, in the outline fixed at RTL freeze."""

import argparse
import math
import re
import sys

# Outline, fixed at RTL freeze. The freeze netlist and the SRAMs fill 53% of this core at a width
# to height of 1.2. Another netlist is placed in the same outline, and the script only reports the
# outline that its own area would give.
DIE_WIDTH = 401.112
DIE_HEIGHT = 334.26
UTILIZATION = 0.53
ASPECT = 1.2
CORE_MARGIN_X = 2.16
CORE_MARGIN_Y = 2.16

# Placement and track grid (ASAP7 site, M4 and M5 track pitch)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012

# Keep-out over the voltage-glitch and temperature monitor, north-east corner of the die
KEEPOUT = 36.0

# Matrix
MATRIX_WEST = 70.0
TILES = 6
BANDS = 3
MATRIX_MASTER = "fakeram7_256x256"

# The SRAMs block M1 to M4 over their whole outline, and M4 keeps 0.072 um from such wide metal. The
# lowest pin of a band sits 0.048 um above its edge, so abutting bands leave it no legal access.
# Ten M4 tracks between bands give it room. Side by side, the backs of two lane groups stand at
# least 0.072 um apart, which the site grid rounds up to 0.122 um.
BAND_GAP = 0.48
TILE_GAP = 0.072

# West and south strips
SUPPORT_MASTER = "fakeram7_2048x39"
POLY_MASTER = "fakeram7_64x21"
STAGING_MASTER = "fakeram7_64x256"
SUPPORT_WEST = 8.0
POLY_GAP = 2.16

# Room between the staging SRAM's control pins and the support SRAM's south end for the wires that
# pass round it
SUPPORT_GAP = 10.8

# Pin regions, as shares of the die height (west) or in um from the west die edge (south)
WEST_LAYER = "M4"
SOUTH_LAYER = "M5"
PIN_LENGTH = 0.192
PIN_WIDTH = 0.024
INPUT_STREAM_SPAN = (0.30, 0.47)
CLOCK_SPAN = (0.49, 0.52)
CONTROL_SPAN = (0.60, 0.95)
OUTPUT_STREAM_SPAN = (38.0, 128.0)
SOUTH_EAST_START = 140.0


def snap_down(value, pitch, offset=0.0):
    return round(math.floor((value - offset) / pitch + 1e-6) * pitch + offset, 4)


def snap_up(value, pitch, offset=0.0):
    return round(math.ceil((value - offset) / pitch - 1e-6) * pitch + offset, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = module.group(1)
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return masters, ports


def frozen_outline():
    die = (0.0, 0.0, DIE_WIDTH, DIE_HEIGHT)
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, round(DIE_WIDTH - CORE_MARGIN_X, 4), round(DIE_HEIGHT - CORE_MARGIN_Y, 4))
    return die, core


def derived_outline(core_area):
    # (ASPECT h - 2 mx) (h - 2 my) = core area, solved for the die height h
    a = ASPECT
    b = -(2 * CORE_MARGIN_X + 2 * ASPECT * CORE_MARGIN_Y)
    c = 4 * CORE_MARGIN_X * CORE_MARGIN_Y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    # A height in steps of two rows gives a width in steps of twelve sites, so the ratio stays exact
    height = round(height / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
    width = ASPECT * height
    die = (0.0, 0.0, round(width, 4), round(height, 4))
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, round(width - CORE_MARGIN_X, 4), round(height - CORE_MARGIN_Y, 4))
    return die, core


def matrix_slots(die, core, tile_size):
    tile_width, tile_height = tile_size
    keepout_bottom = die[3] - KEEPOUT

    # Three groups [tile k (MY) | channel | tile k+3 (R0)] fill the core from MATRIX_WEST to its east edge
    group_pitch = snap_down((core[2] - MATRIX_WEST) / 3, SITE_WIDTH)
    west = round(core[2] - 3 * group_pitch, 4)
    top = snap_down(keepout_bottom, TRACK_PITCH)
    band_pitch = tile_height + BAND_GAP
    slots = {}
    channels = []
    for group in range(3):
        group_west = west + group * group_pitch
        group_east = group_west + group_pitch - (TILE_GAP if group < 2 else 0.0)
        east_x = snap_down(group_east - tile_width, SITE_WIDTH)
        for band in range(BANDS):
            y = round(top - tile_height - (BANDS - 1 - band) * band_pitch, 4)
            slots[(group, band)] = (round(group_west, 4), y, "MY")
            slots[(group + 3, band)] = (east_x, y, "R0")
        channels.append(east_x - group_west - tile_width)
    return slots, round(min(channels), 3)


def strip_slots(core, sizes):
    staging = (core[0], snap_up(core[1], TRACK_PITCH), "MY")
    support_y = snap_up(staging[1] + sizes[STAGING_MASTER][1] + SUPPORT_GAP, TRACK_PITCH)
    support = (snap_down(SUPPORT_WEST, SITE_WIDTH), support_y, "MY")
    poly_y = snap_up(support_y + sizes[SUPPORT_MASTER][1] + POLY_GAP, TRACK_PITCH)
    poly = (support[0], poly_y, "MY")
    return {"staging": staging, "support": support, "poly": poly}


def spread(names, low, high, pitch, offset):
    if not names:
        return []
    step = (high - low) / len(names)
    return [(name, snap_down(low + (index + 0.5) * step, pitch, offset)) for index, name in enumerate(names)]


def pin_places(ports, die):
    width, height = die[2], die[3]
    groups = {"input_stream": [], "clock": [], "control": [], "output_stream": [], "south_east": []}
    for port in ports:
        if port.startswith("s_axis_"):
            groups["input_stream"].append(port)
        elif port in ("core_clk", "ctrl_clk", "core_rst_n", "ctrl_rst_n"):
            groups["clock"].append(port)
        elif port.startswith("s_axil_"):
            groups["control"].append(port)
        elif port.startswith("m_axis_"):
            groups["output_stream"].append(port)
        elif port == "irq" or port.startswith("scan_"):
            groups["south_east"].append(port)
        else:
            sys.exit(f"floorplan: no edge planned for port {port}")

    # core_clk sits between the two resets so that it enters at mid height
    clock_order = ["core_rst_n", "core_clk", "ctrl_clk", "ctrl_rst_n"]
    groups["clock"].sort(key=lambda name: clock_order.index(name))

    # scan_in[k] and scan_out[k] side by side, so that chain k starts and ends at one place
    def south_east_key(name):
        match = re.match(r"scan_(in|out)\[(\d+)\]", name)
        if match:
            return (2, int(match.group(2)), match.group(1) == "out")
        return (0 if name == "irq" else 1, 0, False)
    groups["south_east"].sort(key=south_east_key)

    places = []
    for group, span in (("input_stream", INPUT_STREAM_SPAN), ("clock", CLOCK_SPAN), ("control", CONTROL_SPAN)):
        for name, y in spread(groups[group], span[0] * height, span[1] * height, TRACK_PITCH, TRACK_OFFSET):
            places.append((name, WEST_LAYER, 0.0, y, "west"))
    for name, x in spread(groups["output_stream"], *OUTPUT_STREAM_SPAN, TRACK_PITCH, TRACK_OFFSET):
        places.append((name, SOUTH_LAYER, x, 0.0, "south"))
    south_east_end = width - KEEPOUT - 10.0
    for name, x in spread(groups["south_east"], SOUTH_EAST_START, south_east_end, TRACK_PITCH, TRACK_OFFSET):
        places.append((name, SOUTH_LAYER, x, 0.0, "south"))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="kgen")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", required=True, help="Tcl file for the floorplan stage")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    masters, ports = read_netlist(args.netlist, args.top)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(unknown[:10])}")

    macro_masters = (MATRIX_MASTER, SUPPORT_MASTER, POLY_MASTER, STAGING_MASTER)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m not in macro_masters)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m in macro_masters)
    counts = {m: masters.count(m) for m in macro_masters}
    expected = {MATRIX_MASTER: TILES * BANDS, SUPPORT_MASTER: 1, POLY_MASTER: 1, STAGING_MASTER: 1}
    if counts != expected:
        sys.exit(f"floorplan: macro counts {counts}, expected {expected}")

    die, core = frozen_outline()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    derived_die, _ = derived_outline((cell_area + macro_area) / UTILIZATION)
    slots, channel = matrix_slots(die, core, sizes[MATRIX_MASTER])
    strips = strip_slots(core, sizes)
    pins = pin_places(ports, die)
    keepout = (round(die[2] - KEEPOUT, 4), round(die[3] - KEEPOUT, 4), die[2], die[3])

    with open(args.output, "w") as plan:
        plan.write("# generated by flow/floorplan.py from the synthesized netlist; do not edit\n")
        plan.write(f"# frozen die {die[2]:g} x {die[3]:g} um; this netlist at {UTILIZATION} would give "
                   f"{derived_die[2]:g} x {derived_die[3]:g} um\n")
        plan.write(f"# cells {len(masters) - sum(counts.values())}, cell area {cell_area:.1f} um2, "
                   f"macro area {macro_area:.1f} um2, utilization {(cell_area + macro_area) / core_area:.4f}, "
                   f"channel {channel} um\n")
        plan.write(f"set die_area {{{' '.join(f'{v:g}' for v in die)}}}\n")
        plan.write(f"set core_area {{{' '.join(f'{v:g}' for v in core)}}}\n")
        plan.write(f"set keepout_area {{{' '.join(f'{v:g}' for v in keepout)}}}\n")
        plan.write(f"set synth_cell_area {cell_area:.3f}\n")
        plan.write(f"set channel_width {channel}\n")
        plan.write("set matrix_slots [dict create]\n")
        for (tile, band), (x, y, orient) in sorted(slots.items()):
            plan.write(f"dict set matrix_slots {tile},{band} {{{x:g} {y:g} {orient}}}\n")
        plan.write("set strip_slots [dict create]\n")
        for role, (x, y, orient) in strips.items():
            plan.write(f"dict set strip_slots {role} {{{x:g} {y:g} {orient}}}\n")
        plan.write("set pin_places {\n")
        for name, layer, x, y, edge in pins:
            plan.write(f"  {{{name} {layer} {x:g} {y:g} {edge}}}\n")
        plan.write("}\n")
        plan.write(f"set pin_size_west {{{PIN_LENGTH} {PIN_WIDTH}}}\n")
        plan.write(f"set pin_size_south {{{PIN_WIDTH} {PIN_LENGTH}}}\n")

    print(f"floorplan: frozen die {die[2]:g} x {die[3]:g} um, core {core_area:.0f} um2, "
          f"utilization {(cell_area + macro_area) / core_area:.4f}, channel {channel} um")
    if derived_die != die:
        print(f"floorplan: note, this netlist at {UTILIZATION} utilization would give a die of "
              f"{derived_die[2]:g} x {derived_die[3]:g} um; the frozen outline is kept")


if __name__ == "__main__":
    main()
