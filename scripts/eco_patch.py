#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import math
import re
import subprocess
import sys
import time
from pathlib import Path

SCAN_PINS = {"SCD", "SCE"}
ANONYMOUS = re.compile(r"_\d+_$")


class EcoError(Exception):
    pass


def norm(name):
    return name.replace("\\", "")


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.kind = "logic"
        self.function = None
        self.max_fanout = None

    def compile(self):
        # one lambda per output over the input pins, for bit-parallel simulation
        self.function = {}
        for pin, text in self.outputs.items():
            if text is None:
                continue
            arguments = ",".join(self.inputs + ["M"])
            self.function[pin] = eval(f"lambda {arguments}: {python_expression(text)}")


def python_expression(text):
    # liberty's ! * ^ + with the usual precedence, fully parenthesized
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&^+|()']", text.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return f"(M^{operand()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced liberty function {text}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def conjunction():
        result = operand()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{operand()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result}^{conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{exclusive()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise EcoError(f"unparsed liberty function {text}")
    return expression


def read_liberty(paths):
    masters = {}
    max_fanout = 8
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|\w+\s*\([^)]*\)\s*;', re.S)
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        types = {}
        bus_type = None
        cell = None
        pin = None
        for match in token.finditer(text):
            group, argument, close, key, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = Master(argument)
                    masters[argument] = cell
                elif group == "type" and len(stack) == 2:
                    bus_type = types.setdefault(argument, {})
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = {"name": argument, "direction": None, "function": None, "clock": False, "bus_type": None}
                elif group in ("ff", "latch") and cell is not None:
                    cell.kind = "flop" if group == "ff" else "latch"
                elif group == "memory" and cell is not None:
                    cell.kind = "macro"
            elif close:
                group, argument = stack.pop()
                if group in ("pin", "bus") and pin is not None and len(stack) == 2:
                    names = [pin["name"]]
                    if pin["bus_type"] in types:
                        width = types[pin["bus_type"]]
                        low, high = sorted((int(width["bit_from"]), int(width["bit_to"])))
                        names = [f"{pin['name']}[{index}]" for index in range(low, high + 1)]
                    for name in names:
                        if pin["direction"] == "input":
                            cell.inputs.append(name)
                            if pin["clock"]:
                                cell.clocks.add(name)
                        elif pin["direction"] == "output":
                            cell.outputs[name] = pin["function"]
                    pin = None
                elif group == "cell":
                    cell = None
            elif key:
                value = value.strip().strip('"')
                if key == "default_max_fanout":
                    max_fanout = int(float(value))
                if bus_type is not None and len(stack) == 2 and stack[-1][0] == "type":
                    bus_type[key] = value
                elif pin is not None and len(stack) == 3:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                    elif key == "bus_type":
                        pin["bus_type"] = value
                elif cell is not None and len(stack) == 2:
                    if key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                    elif key == "is_macro_cell" and value == "true":
                        cell.kind = "macro"
    for master in masters.values():
        if master.kind == "latch" and "GCLK" in master.outputs:
            master.kind = "gate"
        if master.kind == "logic" and not master.outputs:
            master.kind = "passive"
        if master.kind == "logic" and any(function is None for function in master.outputs.values()):
            master.kind = "macro"
        if master.kind == "logic":
            if all(function in ("0", "1") for function in master.outputs.values()):
                master.kind = "tie"
            master.compile()
        master.max_fanout = max_fanout
    return masters


# netlists

class Netlist:
    def __init__(self, label, masters):
        self.label = label
        self.masters = masters
        self.cells = {}
        self.ports = {}
        self.aliases = {}
        self.location = {}

    def finish(self):
        # drivers and loads of every net, after aliases
        self.driver = {}
        self.loads = {}
        for name, (master_name, pins) in self.cells.items():
            master = self.masters[master_name]
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if net is None:
                    continue
                if pin in master.outputs:
                    if net in self.driver:
                        raise EcoError(f"{self.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for bit, (direction, net) in self.ports.items():
            net = self.resolve(net)
            self.ports[bit] = (direction, net)
            if direction == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads.setdefault(net, []).append(("port", bit))

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise EcoError(f"{self.label}: assign loop at {net}")
        return net

    def master(self, cell):
        return self.masters[self.cells[cell][0]]


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_verilog(path, masters, label):
    netlist = Netlist(label, masters)
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*)"

    def nets_of(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression.strip()[1:-1]):
                bits.extend(nets_of(part))
            return bits
        match = re.fullmatch(r"(\d+)'b([01]+)", expression)
        if match:
            return [f"const:{bit}" for bit in match.group(2)]
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
        if match and not match.group(1).startswith("\\"):
            return [f"{match.group(1)}[{match.group(2)}]"]
        name = norm(expression.strip())
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            statement = re.sub(r"^endmodule\s*", "", statement)
            if not statement or statement.startswith("module"):
                continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, high, low, names = match.groups()
            for name in split_top(names):
                name = norm(name.strip())
                if high is not None:
                    widths[name] = (int(high), int(low))
                    bits = [f"{name}[{i}]" for i in range(int(high), int(low) - (1 if int(high) >= int(low) else -1), -1 if int(high) >= int(low) else 1)]
                else:
                    bits = [name]
                if kind in ("input", "output"):
                    for bit in bits:
                        netlist.ports[bit] = (kind, bit)
            continue
        if words[0] == "assign":
            target, source = words[1].split("=", 1)
            for left, right in zip(nets_of(target), nets_of(source)):
                netlist.aliases[left] = right
            continue
        match = re.match(r"(\S+)\s+" + identifier + r"\s*\((.*)\)$", statement, re.S)
        if not match:
            raise EcoError(f"{label}: unparsed statement {statement[:100]}")
        master_name, name, body = match.groups()
        if master_name not in masters:
            raise EcoError(f"{label}: no liberty cell {master_name}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            bits = nets_of(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        netlist.cells[norm(name.strip())] = (master_name, pins)
    netlist.finish()
    return netlist


def read_database(path, masters):
    # lines from the layout: I name master x y, P inst pin net, T port direction net
    netlist = Netlist("layout", masters)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "I":
            name, master_name, x, y = fields[1:5]
            if master_name not in masters:
                raise EcoError(f"layout: no liberty cell {master_name}")
            netlist.cells[name] = (master_name, {})
            netlist.location[name] = (float(x), float(y))
        elif fields[0] == "P":
            netlist.cells[fields[1]][1][fields[2]] = fields[3]
        elif fields[0] == "T":
            netlist.ports[fields[1]] = ("input" if fields[2] == "INPUT" else "output", fields[3])
    netlist.finish()
    return netlist


# keys that name the same signal in every netlist

CLONE = re.compile(r"^clone_\d+_")


def cell_key(cell):
    # a clock gate that the flow cloned stands for its original
    return "cell:" + CLONE.sub("", norm(cell))


def register_key(netlist, cell):
    master, pins = netlist.cells[cell]
    name = norm(cell)
    if ANONYMOUS.match(name):
        outputs = [pins[pin] for pin in netlist.masters[master].outputs if pins.get(pin)]
        return "q:" + norm(outputs[0]) if outputs else "q:" + name
    return "reg:" + name


class View:
    """A netlist seen as combinational logic between named leaves."""

    def __init__(self, netlist, key_of_cell):
        self.netlist = netlist
        self.key_of_cell = key_of_cell

    def leaf(self, net):
        # the leaf key and polarity of a net driven by a port, a flop, a macro or a gate
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            if net.startswith("const:"):
                return ("const", net[-1])
            return ("const", "0")
        cell, pin = driver
        if cell == "port":
            return ("leaf", "port:" + pin, False)
        master = netlist.master(cell)
        if master.kind in ("flop", "latch"):
            function = master.outputs[pin] or "IQ"
            return ("leaf", self.key_of_cell[cell], function.startswith("!") or "N" in function)
        if master.kind in ("macro", "gate"):
            return ("leaf", f"{self.key_of_cell.get(cell, cell_key(cell))}/{pin}", False)
        return None

    def observed(self):
        # every point whose function the revision defines: flop and gate data
        # inputs, macro inputs and output ports
        points = {}
        netlist = self.netlist
        for cell, (master_name, pins) in netlist.cells.items():
            master = netlist.masters[master_name]
            if master.kind not in ("flop", "latch", "gate", "macro"):
                continue
            key = self.key_of_cell.get(cell, cell_key(cell))
            for pin in master.inputs:
                if pin in master.clocks or pin in SCAN_PINS or pin.rstrip("0123456789[]").endswith("_CLK"):
                    continue
                point = f"{key}/{pin}"
                if point in points:
                    point += "#" + norm(cell)
                points[point] = pins.get(pin)
        for bit, (direction, net) in netlist.ports.items():
            if direction == "output":
                points["out:" + bit] = net
        return points


class Simulator:
    # each counterexample is repeated with the leaves outside it at random
    REPEAT = 32

    def __init__(self, bits, seed):
        self.bits = bits
        self.seed = seed
        self.models = []
        self.cache = {}
        self.mask = (1 << bits) - 1

    def add(self, models):
        # counterexamples of failed proofs become patterns of their own
        self.models.extend(models)
        self.mask = (1 << (self.bits + self.REPEAT * len(self.models))) - 1
        self.cache = {}

    def random_word(self, text, bits):
        return int.from_bytes(hashlib.shake_256(f"{self.seed}:{text}".encode()).digest(bits // 8), "little")

    def leaf_value(self, key):
        # Four quarters of the patterns: leaves at one half, at seven eighths
        # and at one eighth, and all leaves equal. The biased quarters reach
        # wide AND and OR terms, the last one makes buses equal, as
        # comparators need.
        if key not in self.cache:
            quarter = self.bits // 4
            words = [self.random_word(f"{index}:{key}", quarter) for index in range(7)]
            value = words[0] | (words[1] | words[2] | words[3]) << quarter | (words[4] & words[5] & words[6]) << 2 * quarter
            value |= self.random_word("shared", quarter) << 3 * quarter
            shift = self.bits
            for index, model in enumerate(self.models):
                if key in model:
                    part = (1 << self.REPEAT) - 1 if model[key] else 0
                else:
                    part = self.random_word(f"model{index}:{key}", self.REPEAT)
                value |= part << shift
                shift += self.REPEAT
            self.cache[key] = value
        return self.cache[key]

    def run(self, view):
        netlist = view.netlist
        values = {}
        mask = self.mask

        def value_of(net):
            if net is None:
                return 0
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = view.leaf(current)
                if leaf is not None:
                    if leaf[0] == "const":
                        values[current] = mask if leaf[1] == "1" else 0
                    else:
                        value = self.leaf_value(leaf[1])
                        values[current] = value ^ mask if leaf[2] else value
                    stack.pop()
                    continue
                cell, pin = netlist.driver[current]
                master_name, pins = netlist.cells[cell]
                master = netlist.masters[master_name]
                missing = [pins.get(name) for name in master.inputs if pins.get(name) is not None and pins.get(name) not in values]
                if missing:
                    if len(stack) > 200000:
                        raise EcoError(f"{netlist.label}: combinational loop near {current}")
                    stack.extend(missing)
                    continue
                arguments = [values.get(pins.get(name), 0) if pins.get(name) is not None else 0 for name in master.inputs]
                values[current] = master.function[pin](*arguments, mask)
                stack.pop()
            return values[net]

        self.values = values
        return value_of


# the patch

class Patch:
    """New cells and rewired pins that give the layout the revision's functions.

    realize() hands out a layout net for one more load of a revision net and
    books that load, reusing a layout net of the same simulated function
    where one has room below the fanout limit."""

    def __init__(self, context):
        self.eco = context["eco"]
        self.layout = context["layout"]
        self.eco_view = context["eco_view"]
        self.eco_value = context["eco_value"]
        self.layout_value = context["layout_value"]
        self.mask = context["mask"]
        self.max_fanout = context["max_fanout"]
        self.by_value = {}
        layout_value = context["layout_value"]
        for net, (cell, pin) in self.layout.driver.items():
            if cell != "port" and self.layout.master(cell).kind == "gate":
                continue
            self.by_value.setdefault(layout_value(net), []).append(net)
        self.loads = {}
        self.cells = {}
        self.nets = {}
        self.rewire = []
        self.realized = {}
        self.cost_memo = {}
        self.anchor = {}
        self.flops = {}
        self.count = 0
        self.reused = []
        self.reshaped = set()
        self.origin = {}
        self.split_buffers = set()

    def load_list(self, net):
        if net not in self.loads:
            self.loads[net] = [(cell, pin) for cell, pin in self.layout.loads.get(net, [])]
        return self.loads[net]

    def room(self, net):
        return self.max_fanout - len(self.load_list(net))

    def place_of(self, cell):
        if cell in self.layout.location:
            return self.layout.location[cell]
        return self.anchor.get(cell)

    def distance(self, net, anchor):
        if anchor is None:
            return 0.0
        driver = self.layout.driver.get(net)
        place = self.place_of(driver[0]) if driver and driver[0] != "port" else None
        if driver is None and net in self.nets:
            place = self.place_of(self.nets[net])
        if place is None:
            return 1e6
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    def candidates(self, value):
        return [net for net in self.same(value) if self.room(net) > 0 and not self.is_spare(net)]

    def is_spare(self, net):
        # The spare cells' nets (their ties among them) are held with dont_touch in the
        # layout and kept for the spares: in route-29's base the patch took a spare
        # register's tie-high net for a new register's reset (ODB-0373 at connection).
        driver = self.layout.driver.get(net)
        return net.startswith("spare_") or (driver is not None and driver[0].startswith("spare_"))

    def same(self, value):
        # Logic that is constant in simulation is often a rare term such as a
        # wide comparison, so only tie cells may stand for a constant.
        nets = self.by_value.get(value, [])
        if value in (0, self.mask):
            nets = [net for net in nets if self.is_tie(net)]
        return nets

    def is_tie(self, net):
        driver = self.layout.driver.get(net)
        if driver is None:
            driver = (self.nets.get(net), None)
            return driver[0] in self.cells and self.layout.masters[self.cells[driver[0]][0]].kind == "tie"
        return driver[0] != "port" and self.layout.master(driver[0]).kind == "tie"

    def reuse(self, eco_net, layout_net, inverted=False):
        # every reuse is proved later against the layout net behind it
        if layout_net in self.origin:
            source, source_inverted = self.origin[layout_net]
            self.reused.append((eco_net, source, inverted != source_inverted))
        elif layout_net in self.nets:
            raise EcoError(f"new net {layout_net} offered for {eco_net} without a layout net behind it")
        else:
            self.reused.append((eco_net, layout_net, inverted))
        return layout_net

    def pick(self, nets, anchor):
        return min(nets, key=lambda net: (self.distance(net, anchor), -self.room(net), net))

    def cost(self, net):
        if net in self.cost_memo:
            return self.cost_memo[net]
        value = self.eco_value(net)
        leaf = self.eco_view.leaf(net)
        if self.candidates(value) or net in self.realized or (leaf and leaf[0] == "leaf" and leaf[1] in self.new_leaves):
            result = 0
        elif self.same(value) or self.candidates(value ^ self.mask):
            result = 1
        else:
            result = math.inf
            driver = self.eco.driver.get(net)
            if driver and driver[0] != "port" and self.eco.master(driver[0]).kind in ("logic", "tie"):
                master_name, pins = self.eco.cells[driver[0]]
                inputs = [pins[pin] for pin in self.eco.masters[master_name].inputs if pins.get(pin)]
                result = 1 + sum(self.cost(other) for other in inputs)
        self.cost_memo[net] = result
        return result

    def new_net(self, driver_cell):
        self.count += 1
        name = f"eco_net_{self.count}"
        self.nets[name] = driver_cell
        self.loads[name] = []
        return name

    def offer(self, net, value, source, inverted):
        # a buffered or inverted copy of a layout net may serve later loads
        # of the same function, proved against that layout net
        self.origin[net] = self.origin.get(source, (source, False))
        if inverted:
            self.origin[net] = (self.origin[net][0], not self.origin[net][1])
        self.by_value.setdefault(value, []).append(net)
        return net

    def new_cell(self, master, pins, anchor, name=None):
        if name is None:
            self.count += 1
            name = f"eco_cell_{self.count}"
        self.cells[name] = (master, dict(pins))
        self.anchor[name] = anchor
        return name

    def book(self, net, load):
        self.load_list(net).append(load)
        return net

    def split(self, net, anchor, value):
        # A buffer on a full net takes over one of its loads, a scan input if
        # there is one, and leaves room on its own output. The load is never
        # an earlier split's buffer while another load is left: that buffer
        # sits at the same anchor, so it was the nearest load, and on
        # route-19e's layout the frame-close select of the packer's length
        # registers became a chain of five buffers of fanout 2 (0.68 ns).
        loads = self.load_list(net)
        movable = [load for load in loads if load[0] not in self.split_buffers] or loads
        scan = [load for load in movable if load[1] in SCAN_PINS]
        moved = scan[0] if scan else min(movable, key=lambda load: (
            abs((self.place_of(load[0]) or (0, 0))[0] - anchor[0]) + abs((self.place_of(load[0]) or (0, 0))[1] - anchor[1])
            if anchor else 0, load))
        if moved[0] == "port":
            raise EcoError(f"net {net} is full and drives a port")
        self.count += 1
        buffer_name = f"eco_cell_{self.count}"
        self.split_buffers.add(buffer_name)
        output = self.new_net(buffer_name)
        loads.remove(moved)
        self.book(net, (buffer_name, "A"))
        self.book(output, moved)
        cell, pin = moved
        if cell in self.cells:
            self.cells[cell][1][pin] = output
        else:
            self.rewire.append((cell, pin, output))
        self.new_cell(self.buffer, {"A": net, "X": output}, anchor or self.place_of(cell), name=buffer_name)
        if net in self.nets and net not in self.origin:
            return output
        return self.offer(output, value, net, False)

    def realize(self, net, anchor, new_leaves, load):
        """A layout net that carries the revision's net, with the load booked on it."""
        value = self.eco_value(net)
        if net in self.realized:
            layout_net = self.realized[net]
            if self.room(layout_net) > 0:
                return self.book(layout_net, load)
            exact = self.candidates(value)
            if exact:
                return self.book(self.reuse(net, self.pick(exact, anchor)), load)
            output = self.split(layout_net, anchor, value)
            if layout_net in self.nets and layout_net not in self.origin:
                # a new net's buffered copy is offered to no other net, so it
                # takes this net's next loads until it is full in turn
                self.realized[net] = output
            return self.book(output, load)
        leaf = self.eco_view.leaf(net)
        if leaf is not None and leaf[0] == "leaf" and leaf[1] in new_leaves:
            layout_net, inverted = new_leaves[leaf[1]]
            if inverted != leaf[2]:
                raise EcoError(f"new register {leaf[1]} is used through an inverted output")
            self.realized[net] = layout_net
            return self.book(layout_net, load)
        exact = self.candidates(value)
        if exact:
            layout_net = self.reuse(net, self.pick(exact, anchor))
            self.realized[net] = layout_net
            return self.book(layout_net, load)
        driver = self.eco.driver.get(net)
        copy_cost = math.inf
        if driver and driver[0] != "port" and self.eco.master(driver[0]).kind in ("logic", "tie"):
            master_name, pins = self.eco.cells[driver[0]]
            copy_cost = 1 + sum(self.cost(pins[pin]) for pin in self.eco.masters[master_name].inputs if pins.get(pin))
        complement = self.candidates(value ^ self.mask)
        if complement and copy_cost > 1:
            source = self.reuse(net, self.pick(complement, anchor), True)
            self.count += 1
            name = f"eco_cell_{self.count}"
            output = self.new_net(name)
            self.book(source, (name, "A"))
            self.new_cell(self.inverter, {"A": source, "Y": output}, anchor, name=name)
            self.offer(output, value, source, True)
            self.realized[net] = output
            return self.book(output, load)
        full = self.same(value)
        if full and copy_cost > 1:
            output = self.split(self.reuse(net, self.pick(full, anchor)), anchor, value)
            self.realized[net] = output
            return self.book(output, load)
        if copy_cost == math.inf:
            raise EcoError(f"no layout net carries {net} and it cannot be built")
        master_name, pins = self.eco.cells[driver[0]]
        master = self.eco.masters[master_name]
        self.count += 1
        name = f"eco_cell_{self.count}"
        output = self.new_net(name)
        self.realized[net] = output
        new_pins = {driver[1]: output}
        for pin in master.inputs:
            if pins.get(pin) is not None:
                new_pins[pin] = self.realize(pins[pin], anchor, new_leaves, (name, pin))
        self.new_cell(master_name, new_pins, anchor, name=name)
        return self.book(output, load)

    def reshape(self, cell, pin, eco_net, new_leaves):
        """Rewires the inputs of the gate that drives a changed pin alone, where
        that gate is of the revision's kind, instead of adding a copy; its
        inputs are treated the same way in turn."""
        layout = self.layout
        net = layout.cells[cell][1].get(pin)
        driver = layout.driver.get(net)
        eco_driver = self.eco.driver.get(eco_net)
        if driver is None or eco_driver is None or "port" in (driver[0], eco_driver[0]):
            return False
        gate = driver[0]
        master = layout.master(gate)
        eco_master = self.eco.master(eco_driver[0])
        if master.kind != "logic" or eco_master.kind != "logic" or gate in self.reshaped:
            return False
        if re.sub(r"_\d+$", "", master.name) != re.sub(r"_\d+$", "", eco_master.name) or driver[1] != eco_driver[1]:
            return False
        if self.load_list(net) != [(cell, pin)]:
            return False
        eco_pins = self.eco.cells[eco_driver[0]][1]
        pins = layout.cells[gate][1]
        for input_pin in eco_master.inputs:
            eco_input = eco_pins.get(input_pin)
            layout_input = pins.get(input_pin)
            if eco_input is None or layout_input is None:
                return False
            if self.eco_value(eco_input) == self.layout_value(layout_input):
                self.reuse(eco_input, layout_input)
                continue
            if self.reshape(gate, input_pin, eco_input, new_leaves):
                continue
            self.load_list(layout_input).remove((gate, input_pin))
            new = self.realize(eco_input, layout.location[gate], new_leaves, (gate, input_pin))
            self.rewire.append((gate, input_pin, new))
        old_value = self.layout_value(net)
        if net in self.by_value.get(old_value, []):
            self.by_value[old_value].remove(net)
        self.realized[eco_net] = net
        self.reshaped.add(gate)
        return True

    def realize_value(self, eco_net, anchor, load):
        # a leaf signal such as the scan enable, on the nearest net with room
        value = self.eco_value(eco_net)
        nets = self.candidates(value)
        if nets:
            return self.book(self.reuse(eco_net, self.pick(nets, anchor)), load)
        full = self.same(value)
        if not full:
            raise EcoError(f"no layout net carries {eco_net}")
        return self.book(self.split(self.reuse(eco_net, self.pick(full, anchor)), anchor, value), load)


def clock_source(netlist, cell):
    # the clock gate or port behind a flop's clock pin, through buffers
    master = netlist.master(cell)
    net = netlist.cells[cell][1].get(sorted(master.clocks)[0]) if master.clocks else None
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return "port:" + driver[1]
        driving = netlist.master(driver[0])
        if driving.kind == "gate":
            return cell_key(driver[0])
        pins = netlist.cells[driver[0]][1]
        if driving.kind != "logic" or len(driving.inputs) != 1:
            return cell_key(driver[0])
        net = pins.get(driving.inputs[0])
    raise EcoError(f"{netlist.label}: clock of {cell} not traced")


def q_net(netlist, cell):
    master_name, pins = netlist.cells[cell]
    outputs = [pins[pin] for pin in netlist.masters[master_name].outputs if pins.get(pin)]
    return norm(outputs[0]) if outputs else None


def keys_of(netlist, by_name=None, by_q=None):
    # a register keeps the base's key when its name or, for one that
    # synthesis left unnamed, its output net matches one of the base's
    keys = {}
    for cell, (master_name, pins) in netlist.cells.items():
        if netlist.masters[master_name].kind not in ("flop", "latch"):
            continue
        name = norm(cell)
        if by_name and name in by_name:
            keys[cell] = by_name[name]
        elif by_q and q_net(netlist, cell) in by_q:
            keys[cell] = by_q[q_net(netlist, cell)]
        else:
            keys[cell] = register_key(netlist, cell)
    return keys


def scan_twin(masters, name):
    twin = name.replace("sg13g2_", "sg13g2_s", 1)
    if twin not in masters or not SCAN_PINS <= set(masters[twin].inputs):
        raise EcoError(f"no scan flop for {name}")
    return twin


def clock_leaves(layout, source):
    # [sink centre, load count] of each net below a clock gate or clock
    # port, through buffers, that clocks flops
    if source.startswith("cell:"):
        net = layout.cells[source[5:]][1].get("GCLK")
    else:
        net = layout.ports.get(source[5:], (None, None))[1]
    leaves = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        places = []
        loads = layout.loads.get(net, [])
        for cell, pin in loads:
            if cell == "port":
                continue
            master = layout.master(cell)
            if master.kind == "logic" and len(master.inputs) == 1 and len(master.outputs) == 1:
                pending.append(layout.cells[cell][1].get(next(iter(master.outputs))))
            elif master.kind == "flop":
                places.append(layout.location[cell])
        if places:
            centre = (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))
            leaves.append([centre, len(loads)])
    return leaves


def estimate_places(patch, rounds=60):
    # Each new gate goes to a weighted mean of its neighbours: the loads of
    # its output twice and the drivers of its inputs once. Logic then stays
    # beside the registers that it feeds rather than halfway to far inputs,
    # which may lie across a macro. New flops stay at their clock leaves.
    layout = patch.layout
    loads_of = {}
    for name, (master, pins) in patch.cells.items():
        outputs = layout.masters[master].outputs
        for pin, net in pins.items():
            if pin not in outputs:
                loads_of.setdefault(net, []).append(name)
    for cell, pin, net in patch.rewire:
        loads_of.setdefault(net, []).append(cell)
    driver_of = {}
    for name, (master, pins) in patch.cells.items():
        for pin, net in pins.items():
            if pin in layout.masters[master].outputs:
                driver_of[net] = name
    places = {name: patch.anchor.get(name) for name in patch.cells}

    def place(cell):
        return places.get(cell) if cell in places else layout.location.get(cell)

    for _ in range(rounds):
        for name, (master, pins) in patch.cells.items():
            if name in patch.flops:
                continue
            weighted = []
            outputs = layout.masters[master].outputs
            for pin, net in pins.items():
                if pin in outputs:
                    others = loads_of.get(net, []) + [cell for cell, load_pin in layout.loads.get(net, []) if cell != "port"]
                    weighted.extend((place(cell), 2) for cell in others[:16] if cell != name)
                else:
                    driver = driver_of.get(net) or (layout.driver.get(net) or ("port",))[0]
                    if driver != "port":
                        weighted.append((place(driver), 1))
            weighted = [(point, weight) for point, weight in weighted if point is not None]
            if weighted:
                total = sum(weight for point, weight in weighted)
                places[name] = (sum(point[0] * weight for point, weight in weighted) / total,
                                sum(point[1] * weight for point, weight in weighted) / total)
    unplaced = [name for name, place in places.items() if place is None]
    if unplaced:
        raise EcoError(f"no place found for {unplaced[0]}")
    return places


def build_patch(context, anchors):
    layout = context["layout"]
    patch = Patch(context)
    patch.inverter = "sg13g2_inv_1"
    patch.buffer = "sg13g2_buf_2"
    new_leaves = {}
    patch.new_leaves = new_leaves
    patch.flop_anchor = {flop["name"]: flop["anchor"] for flop in context["new_flops"].values()}
    for key, flop in context["new_flops"].items():
        new_leaves[key] = (flop["q"], False)
        patch.nets[flop["q"]] = flop["name"]
        patch.loads[flop["q"]] = []
        patch.anchor[flop["name"]] = anchors.get(flop["name"]) or patch.flop_anchor[flop["name"]]

    # new registers first, then the changed points of existing cells
    for key, flop in context["new_flops"].items():
        anchor = anchors.get(flop["name"]) or patch.flop_anchor[flop["name"]]
        pins = {}
        for pin, eco_net in sorted(flop["pins"].items()):
            pins[pin] = patch.realize(eco_net, anchor, new_leaves, (flop["name"], pin))
        pins["SCE"] = patch.realize_value(context["scan_enable"], anchor, (flop["name"], "SCE"))
        pins["Q"] = flop["q"]
        patch.new_cell(flop["master"], pins, anchor, name=flop["name"])
        patch.flops[flop["name"]] = flop["clock"]
    for point, (cell, pin, eco_net) in context["changed"].items():
        if patch.reshape(cell, pin, eco_net, new_leaves):
            continue
        net = patch.realize(eco_net, layout.location.get(cell), new_leaves, (cell, pin))
        patch.rewire.append((cell, pin, net))
    return patch


def compare(label, reference, reference_keys, reference_value, reference_points, layout, layout_keys,
            layout_value, layout_points):
    # a point that the layout has twice, on a cloned cell, is compared with the one point of the reference
    covered = {point.split("#")[0] for point in layout_points}
    missing = sorted(set(reference_points) - covered)
    extra = sorted(point for point in layout_points if point.split("#")[0] not in reference_points)
    differing = sorted(point for point in layout_points if point.split("#")[0] in reference_points
                       and reference_value(reference_points[point.split("#")[0]]) != layout_value(layout_points[point]))
    clocks = {}
    for netlist, keys in ((reference, reference_keys), (layout, layout_keys)):
        for cell, key in keys.items():
            clocks.setdefault(key, []).append(clock_source(netlist, cell))
    clock_differs = sorted(key for key, sources in clocks.items() if len(sources) == 2 and sources[0] != sources[1])
    print(f"layout against the {label}: {len(reference_points)} points, {len(missing)} missing, "
          f"{len(extra)} extra, {len(differing)} differ in simulation, {len(clock_differs)} with another clock")
    for point in (missing + extra + differing)[:20]:
        print(f"  {point}")
    for key in clock_differs[:20]:
        print(f"  clock of {key}: {clocks[key]}")
    return not (missing or extra or differing or clock_differs)


def changes(masters, base_value, base_points, eco, eco_keys, eco_value, eco_points, layout, layout_keys):
    # points whose function the revision changes, and its new registers
    removed = sorted(set(base_points) - set(eco_points))
    if removed:
        raise EcoError(f"the revision removes {len(removed)} points, such as {removed[0]}; removal is not handled")
    layout_cell_of_key = {key: cell for cell, key in layout_keys.items()}
    layout_cell_of_name = {norm(cell): cell for cell in layout.cells}
    eco_cell_of_key = {key: cell for cell, key in eco_keys.items()}
    changed = {}
    new_flops = {}
    for point, eco_net in sorted(eco_points.items()):
        key, pin = point.rsplit("/", 1) if "/" in point else (point, None)
        if point in base_points:
            if eco_value(eco_net) == base_value(base_points[point]):
                continue
            if key.startswith("out:"):
                raise EcoError(f"output port {key[4:]} changes; ports are not patched")
            cell = layout_cell_of_key.get(key) or layout_cell_of_name.get(key[5:])
            if cell is None:
                raise EcoError(f"no layout cell for {key}")
            if key.startswith("cell:") and any(cell_key(other) == key and other != cell for other in layout.cells):
                raise EcoError(f"{point} changes on a cell that the layout has cloned; clones are not patched")
            changed[point] = (cell, pin, eco_net)
        elif key in eco_cell_of_key and key not in layout_cell_of_key:
            eco_cell = eco_cell_of_key[key]
            if key not in new_flops:
                clock = clock_source(eco, eco_cell)
                if clock is None or (clock.startswith("cell:") and clock[5:] not in layout_cell_of_name):
                    raise EcoError(f"new register {key} is clocked by {clock}, which the layout lacks")
                new_flops[key] = {
                    "name": odb_name(norm(eco_cell)),
                    "master": scan_twin(masters, eco.cells[eco_cell][0]),
                    "clock": clock if not clock.startswith("cell:") else "cell:" + layout_cell_of_name[clock[5:]],
                    "q": odb_name(q_net(eco, eco_cell)),
                    "pins": {},
                }
            new_flops[key]["pins"][pin] = eco_net
        else:
            raise EcoError(f"new point {point} is not a register input")
    # A new flop is placed at the sinks of the leaf of its clock that lies
    # nearest the changed registers that read it and has a free slot. The
    # clock wire then stays as short as the tree built it, and the data
    # wires, which the repair can buffer, take the distance.
    readers = {key: [] for key in new_flops}
    for point, (cell, pin, eco_net) in changed.items():
        for leaf in cone_leaves(View(eco, eco_keys), eco_net):
            if leaf in readers and cell in layout.location:
                readers[leaf].append(layout.location[cell])
    # A flop that no changed register reads (a counter bit, a holding flop)
    # goes nearest the new flops that it reads or feeds.
    eco_view = View(eco, eco_keys)
    linked = {key: set() for key in new_flops}
    for key, flop in new_flops.items():
        for eco_net in flop["pins"].values():
            for leaf in cone_leaves(eco_view, eco_net):
                if leaf in linked and leaf != key:
                    linked[key].add(leaf)
                    linked[leaf].add(key)
    max_fanout = min(master.max_fanout for master in masters.values())
    leaves = {}
    pending = sorted(new_flops, key=lambda key: not readers[key])
    while pending:
        key = next((key for key in pending if readers[key]), None)
        if key is None:
            key = max(pending, key=lambda key: sum(1 for other in linked[key] if new_flops[other].get("anchor")))
            places = [new_flops[other]["anchor"] for other in linked[key] if new_flops[other].get("anchor")]
        else:
            places = readers[key]
        pending.remove(key)
        flop = new_flops[key]
        target = (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places)) if places else None
        if flop["clock"] not in leaves:
            leaves[flop["clock"]] = clock_leaves(layout, flop["clock"])
        free = [leaf for leaf in leaves[flop["clock"]] if leaf[1] < max_fanout]
        if not free:
            raise EcoError(f"no free sink slot below {flop['clock']} for {flop['name']}")
        if target is None:
            chosen = max(free, key=lambda leaf: max_fanout - leaf[1])
        else:
            chosen = min(free, key=lambda leaf: abs(leaf[0][0] - target[0]) + abs(leaf[0][1] - target[1]))
        chosen[1] += 1
        flop["anchor"] = chosen[0]
    return changed, new_flops


def cone_leaves(view, net):
    # leaf keys in the combinational cone of a net
    found = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        leaf = view.leaf(current)
        if leaf is not None:
            if leaf[0] == "leaf":
                found.add(leaf[1])
            continue
        cell, pin = view.netlist.driver[current]
        master_name, pins = view.netlist.cells[cell]
        pending.extend(pins.get(name) for name in view.netlist.masters[master_name].inputs)
    return found


def run(args, masters, base, eco, layout):
    start = time.time()
    base_keys = keys_of(base)
    base_by_name = {norm(cell): key for cell, key in base_keys.items()}
    base_by_q = {q_net(base, cell): key for cell, key in base_keys.items()}
    eco_keys = keys_of(eco, base_by_name, base_by_q)
    eco_by_name = {norm(cell): key for cell, key in eco_keys.items()}
    layout_keys = keys_of(layout, {**eco_by_name, **base_by_name})
    base_view = View(base, base_keys)
    eco_view = View(eco, eco_keys)
    layout_view = View(layout, layout_keys)
    # The layout's spare registers (spare_*) stand outside both netlists, with tied inputs and
    # no load, so their points are left out of every comparison.
    inserted = ["out:" + pattern for pattern in args.inserted] + ["reg:spare_*"]
    base_points, eco_points, layout_points = (
        {point: net for point, net in view.observed().items()
         if not any(fnmatch.fnmatchcase(point, pattern) for pattern in inserted)}
        for view in (base_view, eco_view, layout_view))
    simulator = Simulator(args.bits, args.seed)

    # a patched layout: every point simulated, then proved, against the revision
    if args.verify:
        eco_value = simulator.run(eco_view)
        layout_value = simulator.run(layout_view)
        if not compare("revision", eco, eco_keys, eco_value, eco_points, layout, layout_keys, layout_value, layout_points):
            raise EcoError("the patched layout differs from the revision in simulation")
        items = [(eco_points[point.split("#")[0]], layout_points[point], False) for point in sorted(layout_points)
                 if eco_points[point.split("#")[0]] is not None]
        failed, models = prove(args, eco_view, layout_view, items, "layout")
        if failed:
            raise EcoError(f"{len(failed)} points of the patched layout are not proved equal to the revision")
        print(f"PASS the patched layout matches the revision, {time.time() - start:.1f} s")
        return 0

    # Candidate nets are found by simulation and then proved. A failed proof
    # gives a counterexample, which joins the patterns, so the next attempt
    # sees the two functions apart.
    proved_unchanged = False
    for attempt in range(1, 21):
        base_value = simulator.run(base_view)
        eco_value = simulator.run(eco_view)
        layout_value = simulator.run(layout_view)
        if not compare("base", base, base_keys, base_value, base_points, layout, layout_keys, layout_value, layout_points):
            raise EcoError("the layout does not implement the base netlist")
        changed, new_flops = changes(masters, base_value, base_points, eco, eco_keys, eco_value, eco_points,
                                     layout, layout_keys)
        print(f"revision: {len(changed)} changed points, {len(new_flops)} new registers "
              f"({args.bits + len(simulator.models)} patterns)")

        # the points that simulation finds unchanged are proved so, once
        if not proved_unchanged:
            same = [(eco_points[point], base_points[point], False) for point in sorted(eco_points)
                    if point in base_points and point not in changed and eco_points[point] is not None]
            failed, models = prove(args, eco_view, base_view, same, f"unchanged_{attempt}", first_only=True)
            if failed:
                simulator.add(models)
                continue
            proved_unchanged = True
        context = {
            "eco": eco, "layout": layout, "eco_view": eco_view, "layout_view": layout_view,
            "eco_value": eco_value, "layout_value": layout_value, "mask": simulator.mask,
            "max_fanout": min(master.max_fanout for master in masters.values()),
            "changed": changed, "new_flops": new_flops, "scan_enable": eco.ports["scan_en"][1],
        }

        # the second pass picks the reused nets nearest the first pass's places
        anchors = {}
        for pass_number in (1, 2):
            patch = build_patch(context, anchors)
            patch.places = estimate_places(patch)
            anchors = {flop["name"]: patch.places[flop["name"]] for flop in new_flops.values()}
        print(f"patch {attempt}: {len(patch.cells)} new cells, {len(patch.rewire)} rewired pins")
        failed, models = prove(args, eco_view, layout_view, sorted(set(patch.reused)), f"reused_{attempt}")
        if not failed:
            break
        simulator.add(models)
    else:
        raise EcoError("the patch was not proved in twenty attempts")

    for point in sorted(changed):
        print(f"  changed {point}")
    for key, flop in sorted(new_flops.items()):
        print(f"  new {key} ({flop['master']}, clock {flop['clock']})")
    write_patch(args.patch, patch, context)
    print(f"patch written: {args.patch}, {len(patch.cells)} new cells, {time.time() - start:.1f} s")
    return 0


def write_patch(path, patch, context):
    with open(path, "w") as out:
        out.write("# written by scripts/eco_patch.py\n")
        for name in patch.nets:
            out.write(f"eco_net {{{name}}}\n")
        for name, (master, pins) in patch.cells.items():
            x, y = patch.places[name]
            clock = patch.flops.get(name, "")
            out.write(f"eco_cell {{{name}}} {master} {x:.3f} {y:.3f} {{{clock}}}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for cell, pin, net in patch.rewire:
            out.write(f"eco_rewire {{{cell}}} {pin} {{{net}}}\n")


def cone_module(module, view, outputs, leaves, prefix):
    # the combinational cones of the given nets, cut at leaves, as a Verilog module
    netlist = view.netlist
    wires = {}
    lines = []

    def wire(net):
        if net not in wires:
            wires[net] = f"{prefix}_w{len(wires)}"
        return wires[net]

    cells = set()
    pending = [net for net, inverted in outputs]
    seen = set()
    assigns = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = view.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                assigns.append(f"  assign {wire(net)} = 1'b{leaf[1]};")
            else:
                index = leaves.setdefault(leaf[1], len(leaves))
                assigns.append(f"  assign {wire(net)} = {'~' if leaf[2] else ''}leaf{index:06d};")
            continue
        cell, pin = netlist.driver[net]
        if cell in cells:
            continue
        cells.add(cell)
        master_name, pins = netlist.cells[cell]
        master = netlist.masters[master_name]
        connections = []
        for name in master.inputs + list(master.outputs):
            if pins.get(name) is None:
                continue
            connections.append(f".{name}({wire(pins[name])})")
            if name in master.inputs:
                pending.append(pins[name])
        lines.append(f"  {master_name} {prefix}_c{len(lines)} ({', '.join(connections)});")
    for index, (net, inverted) in enumerate(outputs):
        assigns.append(f"  assign pair{index:06d} = {'~' if inverted else ''}{wire(net)};")
    body = [f"  wire {name};" for name in wires.values()] + lines + assigns
    return module, body, len(cells)


def write_cones(path, eco_view, layout_view, items):
    leaves = {}
    gold = cone_module("layout_cones", layout_view, [(layout_net, inverted) for eco_net, layout_net, inverted in items],
                       leaves, "layout")
    gate = cone_module("revision_cones", eco_view, [(eco_net, False) for eco_net, layout_net, inverted in items],
                       leaves, "revision")
    ports = [f"leaf{index:06d}" for index in range(len(leaves))] + [f"pair{index:06d}" for index in range(len(items))]
    with open(path, "w") as out:
        out.write("`default_nettype none\n")
        for module, body, count in (gold, gate):
            out.write(f"module {module}({', '.join(ports)});\n")
            out.write("".join(f"  input leaf{index:06d};\n" for index in range(len(leaves))))
            out.write("".join(f"  output pair{index:06d};\n" for index in range(len(items))))
            out.write("\n".join(body) + "\nendmodule\n")
    return leaves, gold[2], gate[2]


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-p", script, "-l", str(log)], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise EcoError(f"yosys failed, see {log}")


def prove(args, eco_view, layout_view, items, label, first_only=False):
    """Proves each (revision net, layout net, inverted) pair equal.

    abc's cec proves the pairs together; the pairs that it reports unequal
    get a SAT run each in yosys, on their own cones, for a counterexample."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    step = time.time()
    failed = []
    models = []
    remaining = list(items)
    for round_number in range(1, 21):
        if not remaining:
            break
        stem = work / f"{label}_{round_number}"
        leaves, layout_cells, revision_cells = write_cones(f"{stem}.v", eco_view, layout_view, remaining)
        liberty = f"read_liberty -ignore_miss_func {args.liberty[0]}"
        runs = [subprocess.Popen(["yosys", "-q", "-l", f"{stem}_{module}.log", "-p",
                                  f"{liberty}; read_verilog {stem}.v; hierarchy -top {module}; flatten; techmap; "
                                  f"opt_clean; aigmap; opt_clean; write_blif {stem}_{module}.blif"],
                                 stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
                for module in ("layout_cones", "revision_cones")]
        if any(run.wait() != 0 for run in runs):
            raise EcoError(f"yosys failed on the cones of {label}, see {stem}_*.log")
        result = subprocess.run(["yosys-abc", "-c", f"cec -n {stem}_layout_cones.blif {stem}_revision_cones.blif"],
                                capture_output=True, text=True)
        (work / f"{stem.name}_cec.log").write_text(result.stdout[-20000:] + result.stderr[-5000:])
        if "Networks are equivalent" in result.stdout:
            break
        match = re.search(r"Verification failed for at least \d+ outputs:([^\n]*)", result.stdout)
        if "NOT EQUIVALENT" not in result.stdout or match is None:
            raise EcoError(f"abc did not decide the proof {label}, see {stem}_cec.log")
        outputs = sorted({int(index) for index in re.findall(r"po(\d+)", match.group(1))})
        outputs += sorted({int(index) for index in re.findall(r"Output po(\d+):", result.stdout)} - set(outputs))
        if not outputs:
            raise EcoError(f"abc named no failing output in the proof {label}")

        # counterexamples from yosys on the failing pairs' own cones
        suspects = [remaining[index] for index in outputs]
        sat_leaves, _, _ = write_cones(f"{stem}_sat.v", eco_view, layout_view, suspects)
        key_of_index = {index: key for key, index in sat_leaves.items()}
        yosys(f"{liberty}; read_verilog {stem}_sat.v; hierarchy -check; flatten; opt_clean; "
              "miter -equiv -flatten -make_outcmp layout_cones revision_cones miter; hierarchy -top miter; "
              + "; ".join(f"sat -prove cmp_pair{index:06d} 1 -show-inputs miter" for index in range(len(suspects))),
              f"{stem}_sat.log")
        sections = Path(f"{stem}_sat.log").read_text().split("Executing SAT pass")[1:]
        if len(sections) != len(suspects):
            raise EcoError(f"the SAT runs of {label} covered {len(sections)} of {len(suspects)} pairs")
        for item, section in zip(suspects, sections):
            if "model found: FAIL" not in section:
                raise EcoError(f"abc and yosys disagree on {item} in the proof {label}")
            model = {}
            for leaf_index, bit in re.findall(r"\\in_leaf(\d+)\s+(\d+)", section):
                model[key_of_index[int(leaf_index)]] = int(bit) & 1
            failed.append(item)
            models.append(model)
        remaining = [item for index, item in enumerate(remaining) if index not in set(outputs)]
        if first_only:
            break
    else:
        raise EcoError(f"the proof {label} did not end in twenty rounds")
    for item in failed[:10]:
        print(f"  differs: layout net {item[1]}{' inverted' if item[2] else ''} for revision net {item[0]}")
    print(f"proof {label}: {len(items) - len(failed)} of {len(items)} pairs proved, {len(failed)} differ "
          f"({time.time() - step:.1f} s)")
    return failed, models


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed layout from two synthesized netlists.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="cell and pin listing of the base layout")
    parser.add_argument("--patch", help="Tcl patch to write")
    parser.add_argument("--verify", action="store_true", help="compare the layout with the revision instead")
    parser.add_argument("--work", default=".", help="folder for the proofs")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds, such as scan_out*")
    parser.add_argument("--bits", type=int, default=1 << 14)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    masters = read_liberty(args.liberty)
    base = read_verilog(args.base, masters, "base")
    eco = read_verilog(args.eco, masters, "revision")
    layout = read_database(args.layout, masters)
    print(f"netlists read: base {len(base.cells)}, revision {len(eco.cells)}, layout {len(layout.cells)} cells, "
          f"{time.time() - start:.1f} s")
    return run(args, masters, base, eco, layout)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"FAIL eco patch: {error}")
        sys.exit(2)
