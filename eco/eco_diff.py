#!/usr/bin/env python3
"""List the compare points of the ECO's synthesized netlist whose function differs from the frozen one's."""

import argparse
import copy
import os
import re
import shlex
import subprocess
import sys

from netlist import Netlist, function_of, library_pins, platform_lefs

MACROS = ["fakeram7_256x256", "fakeram7_2048x39", "fakeram7_64x256", "fakeram7_64x21"]
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4", "$ASSIGN"}
ROUNDS = 6


def fail(message):
    print(f"eco diff: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


class Cones:
    """A signature for every net, the same in two netlists where the logic behind the net is the same.

    A cone ends at ports, registers, macro outputs, clock gates and constants, which are named
    alike in both netlists. Buffers are looked through, and drive strength and threshold voltage
    are ignored."""

    def __init__(self, netlist, register_names):
        self.netlist = netlist
        self.register_names = register_names
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.constants:
            return "const:" + netlist.constants[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven"
        name, pin = driver
        if name == "":
            return "port:" + pin
        master = netlist.master(name)
        if netlist.is_register(name):
            return f"cell:{self.register_names.get(name, name)}:{pin}"
        if netlist.is_macro(name) or master.startswith("ICG"):
            return f"cell:{name}:{pin}"
        if master.startswith("TIELO"):
            return "const:0"
        if master.startswith("TIEHI"):
            return "const:1"
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            inputs = sorted(self.netlist.input_pins(name).items())
            waiting = [input_net for _, input_net in inputs if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                if len(stack) > 5_000_000:
                    fail(f"combinational loop through {name} in {self.netlist.path}")
                continue
            function = function_of(self.netlist.master(name))
            if function in TRANSPARENT:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                self.memo[current] = hash((function, pin) + tuple((input_pin, self.memo[input_net])
                                                                  for input_pin, input_net in inputs))
            stack.pop()
        return self.memo[net]


def base_name(register):
    """A register's name without the suffix that tells its flop type, which an added enable changes."""
    return re.sub(r"\$_\w+_$", "", register)


def pair_registers(frozen, new):
    """Frozen register name -> new register name, by name and else by the name without its suffix."""
    new_registers = set(new.registers())
    pairs = {}
    by_base = {}
    for name in new_registers:
        by_base.setdefault(base_name(name), []).append(name)
    for name in frozen.registers():
        if name in new_registers:
            pairs[name] = name
    taken = set(pairs.values())
    for name in frozen.registers():
        if name in pairs:
            continue
        candidates = [other for other in by_base.get(base_name(name), []) if other not in taken]
        if len(candidates) == 1:
            pairs[name] = candidates[0]
            taken.add(candidates[0])
    return pairs


def compare_points(netlist, register_names):
    """Every register input, macro input pin and output port, with the net on it."""
    points = {}
    for name in netlist.registers():
        for pin, net in netlist.input_pins(name).items():
            points[("register", register_names.get(name, name), pin)] = net
    for name in netlist.macros():
        for pin, net in netlist.input_pins(name).items():
            points[("macro", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port, "")] = port
    return points


def cut_copy(netlist, register_names, registers, pins, ports):
    """A copy of the netlist in which the given registers, macro pins and output ports are no longer
    compared: each register becomes an input port for its output, each pin and port is driven from a
    new input. The ports are named alike in both designs, so the cut points stay paired."""
    cut = copy.copy(netlist)
    cut.instances = dict(netlist.instances)
    extra = {}
    removed = []
    for name in netlist.registers():
        new_name = register_names.get(name, name)
        if new_name in registers:
            for pin, net in netlist.output_pins(name).items():
                extra[f"cut_{registers[new_name]}_{pin}"] = net
            removed.append(name)
    for (instance, pin), index in pins.items():
        master, connections = cut.instances[instance]
        connections = dict(connections)
        connections[pin] = f"cut_pin_{index}"
        extra[f"cut_pin_{index}"] = f"cut_pin_{index}"
        cut.instances[instance] = (master, connections)
    for port, index in ports.items():
        driver, pin = netlist.drivers[port]
        if driver == "":
            fail(f"output port {port} is driven by an input port")
        master, connections = cut.instances[driver]
        connections = dict(connections)
        connections[pin] = f"cut_open_{index}"
        cut.instances[driver] = (master, connections)
        cut.instances[f"cut_port_{index}"] = ("$ASSIGN", {"A": f"cut_port_{index}", "Y": port})
        extra[f"cut_port_{index}"] = f"cut_port_{index}"
    return cut, extra, removed


def checker_name(point):
    kind, name, pin = point
    if kind == "register":
        return f"{name}:data" if pin == "D" else f"{name}:{pin}"
    if kind == "macro":
        return f"{name}.{pin}"
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--checker", required=True,
                        help="command that compares two netlists point by point (GOLDEN CANDIDATE WORK OUTPUT follow)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins = library_pins(platform_lefs(args.lef_dir, MACROS))
    frozen = Netlist(args.frozen, pins)
    new = Netlist(args.new, pins)
    if sorted(frozen.macros()) != sorted(new.macros()):
        fail("the macros differ between the netlists")
    if frozen.ports != new.ports:
        fail("the ports differ between the netlists")

    # Registers pair by name. New and removed registers are cut in both designs from the start.
    pairs = pair_registers(frozen, new)
    renamed = {old: name for old, name in pairs.items() if old != name}
    frozen_points = compare_points(frozen, pairs)
    new_points = compare_points(new, {})
    new_registers = sorted(set(new.registers()) - set(pairs.values()))
    removed_registers = sorted(set(frozen.registers()) - set(pairs))

    # Points whose cones have the same structure have the same function
    frozen_cones = Cones(frozen, pairs)
    new_cones = Cones(new, {})
    candidates = set()
    for point, net in new_points.items():
        if point[0] == "register" and point[1] in new_registers:
            continue
        if point not in frozen_points:
            fail(f"no frozen counterpart of {point}")
        if new_cones.signature(net) != frozen_cones.signature(frozen_points[point]):
            candidates.add(point)
    print(f"eco diff: {len(new_points)} compare points, {len(candidates)} with cones of another structure, "
          f"{len(new_registers)} new registers, {len(removed_registers)} removed, {len(renamed)} renamed")

    # The checker compares the rest by function. Each round cuts the points found to differ, until it
    # proves every other point equal.
    by_checker_name = {checker_name(point): point for point in new_points}
    cut_registers = {name: index for index, name in enumerate(new_registers + removed_registers)}
    cut_pins = {}
    cut_ports = {}
    differing = set()
    proved = False
    for round_index in range(ROUNDS):
        work = os.path.join(args.work, f"round{round_index}")
        inputs = os.path.join(work, "in")
        os.makedirs(inputs, exist_ok=True)
        copies = [cut_copy(netlist, register_names, cut_registers, cut_pins, cut_ports)
                  for netlist, register_names in ((frozen, pairs), (new, {}))]
        ports = set(copies[0][1]) | set(copies[1][1])
        for (cut, extra, removed), file_name, rename in zip(copies, ("golden.v", "candidate.v"), (renamed, {})):
            for port in ports - set(extra):
                extra[port] = f"unused_{port}"
            cut.write(os.path.join(inputs, file_name), cut=removed, extra_inputs=extra, rename=rename)
        found_file = os.path.join(work, "differing.txt")
        command = shlex.split(args.checker) + [os.path.join(inputs, "golden.v"), os.path.join(inputs, "candidate.v"),
                                               work, found_file]
        status = subprocess.run(command).returncode
        if status == 0:
            proved = True
            break
        if status != 1:
            fail(f"the equivalence checker could not compare the netlists (exit {status}), see {work}")
        with open(found_file) as found:
            names = [line.strip() for line in found if line.strip() and not line.startswith("#")]
        fresh = []
        for name in names:
            if name not in by_checker_name:
                fail(f"the checker names a point that the netlist lacks: {name}")
            point = by_checker_name[name]
            if point not in differing:
                fresh.append(point)
        if not fresh:
            fail(f"round {round_index} found no new differing point but proved nothing either, see {work}")
        unexpected = [point for point in fresh if point not in candidates]
        if unexpected:
            fail(f"the checker finds {checker_name(unexpected[0])} different, though its cone has the frozen structure")
        for point in fresh:
            differing.add(point)
            kind, name, pin = point
            if kind == "register":
                cut_registers.setdefault(name, len(cut_registers))
            elif kind == "macro":
                cut_pins[(name, pin)] = len(cut_pins)
            else:
                cut_ports[name] = len(cut_ports)
        print(f"eco diff: round {round_index}: {len(fresh)} points differ")
    if not proved:
        fail(f"no proof after {ROUNDS} rounds")

    # A register whose data differs is rebuilt whole, as is every new one
    lines = [f"# {args.new} against {args.frozen}", "# kind name pin state"]
    for point in sorted(differing):
        kind, name, pin = point
        if kind == "register" and pin != "D":
            fail(f"the {pin} pin of register {name} changed, which the import does not handle")
        lines.append(f"{kind} {name} {pin or '-'} changed")
    for name in new_registers:
        lines.append(f"register {name} - new")
    for name in removed_registers:
        lines.append(f"register {name} - removed")
    for old, name in sorted(renamed.items()):
        lines.append(f"register {old} {name} renamed")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    kinds = {}
    for kind, _, _ in differing:
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco diff: proved equal but for {len(differing)} points ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + f"), {len(new_registers)} new "
          f"and {len(removed_registers)} removed registers; written to {args.output}")


if __name__ == "__main__":
    main()
