#!/usr/bin/env python3
"""Write the edits that copy the changed points' fan-in cones of the ECO netlist into the routed database."""

import argparse
import re
import sys

from netlist import Netlist, library_pins, platform_lefs

MACROS = ["fakeram7_256x256", "fakeram7_2048x39", "fakeram7_64x256", "fakeram7_64x21"]


def fail(message):
    print(f"eco import: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def database_name(name):
    """Instance name as the database keeps it, with the brackets of an escaped name escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def braced(text):
    if "{" in text or "}" in text:
        fail(f"a brace in the name {text}")
    return "{" + text + "}"


def read_points(path):
    changed = []
    new = []
    removed = []
    renamed = []
    with open(path) as points:
        for line in points:
            if line.startswith("#") or not line.strip():
                continue
            kind, name, pin, state = line.split()
            if state == "changed":
                changed.append((kind, name, "" if pin == "-" else pin))
            elif state == "new":
                new.append(name)
            elif state == "removed":
                removed.append(name)
            elif state == "renamed":
                renamed.append((name, pin))
            else:
                fail(f"{path}: unknown state in '{line.strip()}'")
    return changed, new, removed, renamed


class Import:
    def __init__(self, netlist, new_registers):
        self.netlist = netlist
        self.new_registers = set(new_registers)
        self.net_ids = {}
        self.leaves = []
        self.cells = []
        self.visited = set()
        self.constant_cells = {}

    def net_id(self, net):
        if net not in self.net_ids:
            self.net_ids[net] = len(self.net_ids) + 1
        return self.net_ids[net]

    def cone(self, net):
        """Import the logic behind net, back to registers, ports and macro outputs; return its id."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.visited:
                continue
            self.visited.add(current)
            identifier = self.net_id(current)
            netlist = self.netlist
            if current in netlist.constants:
                value = netlist.constants[current]
                self.cells.append((f"eco_tie_{identifier}", "TIEHIx1_ASAP7_75t_R" if value == "1" else
                                   "TIELOx1_ASAP7_75t_R", [("H" if value == "1" else "L", identifier)]))
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                fail(f"net {current} of the ECO netlist has no driver")
            name, pin = driver
            if name == "":
                self.leaves.append(f"eco_leaf {identifier} port {braced(pin)}")
                continue
            master = netlist.master(name)
            if netlist.is_register(name) and name in self.new_registers:
                continue
            if netlist.is_register(name) or netlist.is_macro(name) or master.startswith("ICG"):
                self.leaves.append(f"eco_leaf {identifier} instance {braced(database_name(name))} {braced(pin)}")
                continue
            if master == "$ASSIGN":
                fail(f"assignment on net {current}; the import takes gates only")
            connections = []
            for cell_pin, cell_net in sorted(netlist.instances[name][1].items()):
                connections.append((cell_pin, self.net_id(cell_net)))
                if cell_net != current and netlist.direction(master, cell_pin) != "OUTPUT":
                    stack.append(cell_net)
                elif netlist.direction(master, cell_pin) == "OUTPUT":
                    self.visited.add(cell_net)
            self.cells.append((f"eco_cell_{len(self.cells) + 1}", master, connections))
        return self.net_id(net)


def clock_source(netlist, net):
    """The port or clock gate that clocks a register, through buffers."""
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver")
        name, pin = driver
        if name == "":
            return pin
        master = netlist.master(name)
        if master.startswith("ICG"):
            return "gate " + database_name(name)
        if re.match(r"(BUF|HB|CKBUF)", master):
            net = netlist.instances[name][1]["A"]
            continue
        fail(f"register clock through {master} ({name}), which the import does not follow")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--points", required=True, help="the differing points")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins = library_pins(platform_lefs(args.lef_dir, MACROS))
    netlist = Netlist(args.new, pins)
    changed, new, removed, renamed = read_points(args.points)
    for name in new:
        if name not in netlist.instances or not netlist.is_register(name):
            fail(f"new register {name} is not in {args.new}")
    importer = Import(netlist, new)

    # New registers, with their cones
    flops = []
    for name in sorted(new):
        master, connections = netlist.instances[name]
        if not re.match(r"DFFHQNx\d_ASAP7_75t_\w+$", master):
            fail(f"new register {name} is a {master}; the flow swaps only DFFHQN flops for scan flops")
        data = importer.cone(connections["D"])
        output = importer.net_id(connections["QN"]) if "QN" in connections else 0
        if "QN" in connections:
            importer.visited.add(connections["QN"])
        source = clock_source(netlist, connections["CLK"])
        flops.append(f"eco_flop {braced(database_name(name))} {master} {braced(source)} {{D {data} QN {output}}}")

    # Changed points
    targets = []
    for kind, name, pin in changed:
        if kind == "register":
            if name not in netlist.instances:
                fail(f"changed register {name} is not in {args.new}")
            net = netlist.instances[name][1][pin]
            targets.append(f"eco_target instance {braced(database_name(name))} {pin} {importer.cone(net)}")
        elif kind == "macro":
            net = netlist.instances[name][1].get(pin)
            if net is None:
                fail(f"macro pin {name}/{pin} is open in {args.new}")
            targets.append(f"eco_target instance {braced(database_name(name))} {braced(pin)} {importer.cone(net)}")
        else:
            targets.append(f"eco_target port {braced(name)} - {importer.cone(name)}")

    lines = [f"# Edits from {args.new} and {args.points}",
             f"# {len(importer.cells)} cells, {len(flops)} registers, {len(targets)} changed points, "
             f"{len(removed)} registers removed"]
    lines += ["", "# renamed registers"]
    lines += [f"eco_rename {braced(database_name(old))} {braced(database_name(name))}" for old, name in renamed]
    lines += ["", "# leaves"] + importer.leaves
    lines += ["", "# cells"]
    for cell, master, connections in importer.cells:
        lines.append(f"eco_cell {cell} {master} {{{' '.join(f'{braced(pin)} {net}' for pin, net in connections)}}}")
    lines += ["", "# registers"] + flops
    lines += ["", "# changed points"] + targets
    lines += ["", "# removed registers"]
    lines += [f"eco_remove {braced(database_name(name))}" for name in removed]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco import: {len(importer.cells)} cells in the cones of {len(targets)} changed points and "
          f"{len(flops)} new registers, {len(importer.leaves)} leaves; {len(removed)} registers removed")


if __name__ == "__main__":
    main()
