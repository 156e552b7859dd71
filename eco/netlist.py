"""Flat gate-level netlists of kgen, read into instances, nets and their drivers."""

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")


def library_pins(lef_files):
    """Direction of every pin of every cell and macro: {master: {pin: 'INPUT' | 'OUTPUT' | ...}}."""
    pins = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


def platform_lefs(lef_dir, macros):
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    files += [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
    return files


WIDTHS = {}


def bus_width(pins, master, pin):
    """Width of a bus pin of a master, from its bit pins, or 0 for a plain pin."""
    key = (id(pins), master, pin)
    if key not in WIDTHS:
        WIDTHS[key] = _bus_width(pins, master, pin)
    return WIDTHS[key]


def _bus_width(pins, master, pin):
    if pin in pins.get(master, {}):
        return 0
    indexes = [int(match.group(1)) for name in pins.get(master, {})
               for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if match]
    return max(indexes) + 1 if indexes else 0


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def function_of(master):
    """The logic function of a master, without its drive strength and threshold voltage."""
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$", "", re.sub(r"xp\d+", "x0", master))


class Netlist:
    def __init__(self, path, pins):
        self.path = path
        self.pins = pins
        self.ports = {}         # bit name -> direction
        self.port_order = []
        self.ranges = {}        # bus name -> (msb, lsb)
        self.instances = {}     # name -> (master, {pin bit: net})
        self.drivers = {}       # net -> (instance, pin) or ('', port)
        self.loads = {}         # net -> [(instance, pin) or ('', port)]
        self.constants = {}     # net -> '0' or '1', for constants written into connections
        self._read()
        self._connect()

    # parsing
    def _read(self):
        with open(self.path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            if token == ";":
                self._statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement and statement != ["endmodule"]:
            raise ValueError(f"{self.path}: text after the last statement: {' '.join(statement[:8])}")

    def _statement(self, words):
        if not words:
            return
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                return
        head = words[0]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            msb = lsb = None
            rest = words[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in (word for word in rest if word != ","):
                name = unescape(name)
                if msb is not None:
                    self.ranges[name] = (msb, lsb)
                if head != "wire":
                    self.port_order.append(name)
                    for bit in self.bits(name):
                        self.ports[bit] = head
            return
        if head == "assign":
            target, value = self._expression(words[1:words.index("=")]), self._expression(words[words.index("=") + 1:])
            for left, right in zip(target, value):
                self.instances[f"$assign${left}"] = ("$ASSIGN", {"A": right, "Y": left})
            return
        master = head
        name = unescape(words[1])
        if words[2] != "(":
            raise ValueError(f"{self.path}: cannot read the statement at {master} {name}")
        connections = {}
        position = 3
        while position < len(words) and words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise ValueError(f"{self.path}: positional connection in {name}")
            pin = unescape(words[position + 1])
            depth = 0
            start = position + 2
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self._expression(words[start + 1:end])
            width = bus_width(self.pins, master, pin)
            if width == 0 and master not in self.pins:
                raise ValueError(f"{self.path}: no library view of {master} ({name})")
            if width == 0:
                if len(nets) > 1:
                    raise ValueError(f"{self.path}: {len(nets)} nets on the pin {name}/{pin}")
                if nets:
                    connections[pin] = nets[0]
            else:
                if len(nets) != width:
                    raise ValueError(f"{self.path}: {len(nets)} nets on the {width}-bit pin {name}/{pin}")
                for index, net in enumerate(reversed(nets)):
                    if net is not None:
                        connections[f"{pin}[{index}]"] = net
            position = end + 1
        self.instances[name] = (master, connections)

    def _expression(self, words):
        """The nets of a connection, most significant first; None for an open bit."""
        if not words:
            return []
        if words[0] == "{":
            nets = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    nets += self._expression(part)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            return nets + self._expression(part)
        if re.fullmatch(r"\d+'[bhdo][0-9a-fA-F_]+", words[0]):
            width, value = words[0].split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]])
            bits = [str((number >> bit) & 1) for bit in reversed(range(int(width)))]
            for bit in bits:
                self.constants[f"$const{bit}"] = bit
            return [f"$const{bit}" for bit in bits]
        name = unescape(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if len(words) != 1:
            raise ValueError(f"{self.path}: cannot read the connection {' '.join(words)}")
        return list(reversed(self.bits(name)))

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            low, high = min(msb, lsb), max(msb, lsb)
            return [f"{name}[{index}]" for index in range(low, high + 1)]
        return [name]

    # connectivity
    def direction(self, master, pin):
        if master == "$ASSIGN":
            return "OUTPUT" if pin == "Y" else "INPUT"
        base = re.sub(r"\[\d+\]$", "", pin)
        pins = self.pins[master]
        return pins.get(pin) or pins.get(base) or pins.get(f"{base}[0]")

    def _connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = self.direction(master, pin)
                if direction is None:
                    raise ValueError(f"{self.path}: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.drivers and net not in self.constants:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_register(self, name):
        return bool(REGISTER.match(self.master(name)))

    def is_macro(self, name):
        return self.master(name).startswith("fakeram")

    def registers(self):
        return [name for name, (master, _) in self.instances.items() if REGISTER.match(master)]

    def macros(self):
        return [name for name, (master, _) in self.instances.items() if master.startswith("fakeram")]

    def input_pins(self, name):
        master, connections = self.instances[name]
        return {pin: net for pin, net in connections.items() if self.direction(master, pin) != "OUTPUT"}

    def output_pins(self, name):
        master, connections = self.instances[name]
        return {pin: net for pin, net in connections.items() if self.direction(master, pin) == "OUTPUT"}

    # writing
    def write(self, path, cut=(), extra_inputs=None, rename=None):
        """Write the netlist flat, without the instances in cut, with extra input ports named by
        extra_inputs {port: net}, each driving its net in place of the cut driver, and with the
        instances in rename {old: new} under their new names."""
        extra_inputs = extra_inputs or {}
        rename = rename or {}

        def name(text):
            return text if re.fullmatch(r"[A-Za-z_][\w$]*", text) else f"\\{text} "

        renamed = {net: port for port, net in extra_inputs.items()}

        def port_bit(net):
            base = re.fullmatch(r"(.+)\[(\d+)\]", net)
            return base and base.group(1) in self.ranges

        def net_text(net):
            net = renamed.get(net, net)
            if net in self.constants:
                return f"1'b{self.constants[net]}"
            if port_bit(net):
                base = re.fullmatch(r"(.+)\[(\d+)\]", net)
                return f"{name(base.group(1))}[{base.group(2)}]"
            return name(net)

        cut = set(cut)
        open_nets = []
        body = []
        nets = set()
        for instance, (master, connections) in self.instances.items():
            if instance in cut:
                continue
            nets.update(connections.values())
            if master == "$ASSIGN":
                body.append(f"  assign {net_text(connections['Y'])} = {net_text(connections['A'])};")
                continue
            groups = {}
            for pin, net in connections.items():
                bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if bus and bus_width(self.pins, master, bus.group(1)):
                    groups.setdefault(bus.group(1), {})[int(bus.group(2))] = net
                else:
                    groups[pin] = net
            pins = []
            for pin, group in groups.items():
                if isinstance(group, dict):
                    bits = []
                    for index in reversed(range(bus_width(self.pins, master, pin))):
                        if index in group:
                            bits.append(net_text(group[index]))
                        else:
                            open_nets.append(f"open_{len(open_nets)}")
                            bits.append(open_nets[-1])
                    pins.append(f".{pin}({{ {', '.join(bits)} }})")
                else:
                    pins.append(f".{pin}({net_text(group)})")
            body.append(f"  {master} {name(rename.get(instance, instance))} ({', '.join(pins)});")

        port_names = list(self.port_order) + sorted(extra_inputs)
        lines = [f"module kgen({', '.join(name(port) for port in port_names)});"]
        for port in self.port_order:
            msb_lsb = self.ranges.get(port)
            width = f"[{msb_lsb[0]}:{msb_lsb[1]}] " if msb_lsb else ""
            lines.append(f"  {self.ports[self.bits(port)[0]]} {width}{name(port)};")
        for port in sorted(extra_inputs):
            lines.append(f"  input {name(port)};")
        for net in sorted(nets):
            if net in self.ports or net in self.constants or net in renamed or port_bit(net):
                continue
            lines.append(f"  wire {name(net)};")
        lines += [f"  wire {opened};" for opened in open_nets] + body
        lines.append("endmodule")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
