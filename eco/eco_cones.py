#!/usr/bin/env python3
"""Finds the registers whose input cones differ between two synthesized
netlists of the same top, and writes the new netlist's cones of those
registers as a Tcl script for the ECO's patch stage.

    eco_cones.py --start START.v --patched PATCHED.v --libs "LIB ..." \
        --tcl cones.tcl --report cones.txt [--start-final FINAL.v]

Both netlists come from flow/scripts/synth.tcl, so registers, macros and
ports keep their RTL names, while gates and internal nets are numbered anew.
A cone is compared by its function, from a register's or macro's input pin
back to register and macro outputs, ports and constants: both netlists are
simulated on the same 65,536 random patterns at those leaves, because ABC
maps unchanged logic differently once anything changes. A quarter of the
patterns draw each leaf at 1 with probability 1/2, the others at 7/8, 1/8
and 15/16, so that a change seen only when several leaves agree (a 5-bit
code at 31, say) still shows. Every input pin of a register or macro and
every output port is an end. Equal patterns are not a proof, and sign-off's
equiv check proves the ECO'd netlist against the patched one.

With --start-final, the start's routed netlist, a changed cone is cut at
every net whose patterns equal those of a start net driven by a gate that
is still in the routed netlist under its synthesized name, other than a
buffer, so the patch copies only the logic that the start lacks and takes
the rest from the start's gates. The flow's changes to a gate (size, Vt,
pin order, buffering of its loads) keep its function. The cone of a forced
end (--force) is copied whole, since its difference is one that the
patterns miss, and so may be a start net's that they call equal.
"""
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# LIBERTY PIN DIRECTIONS


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = {}
            groups = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
            for number, group in enumerate(groups):
                text_end = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                pin_text = body[group.end():text_end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_text)
                if direction:
                    pins[group.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_text)
                if function:
                    functions[group.group(2)] = function.group(1)
            sequential = bool(re.search(r'\b(ff|latch|statetable|memory)\s*\(', body))
            cells[match.group(1)] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


# NETLIST


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(value) for value in width.strip()[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = []
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        assigns.append((net_name(left), net_name(right)))
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connections, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in split_concatenation(net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        instances[name.strip().lstrip("\\").strip()] = (cell, pins)
    return ports, assigns, instances


def split_concatenation(text):
    bits = []
    text = text.strip()
    while text:
        if text.startswith("\\"):
            end = text.find(" ")
            if end < 0:
                end = len(text)
            bits.append(text[:end + 1])
            text = text[end + 1:].lstrip().lstrip(",").strip()
        else:
            word, _, text = text.partition(",")
            bits.append(word.strip())
            text = text.strip()
    return bits


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, cells):
        self.ports, assigns, self.instances = read_netlist(path)
        self.cells = cells
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            directions = self.directions(cell)
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[self.resolve(net)] = (name, pin)
        self.values = {}

    def unnamed_boundaries(self):
        return [name for name, (cell, _) in self.instances.items()
                if re.fullmatch(r"_[0-9]+_", name) and self.is_boundary(cell)]

    def rename(self, names):
        clashes = set(names.values()) & (set(self.instances) - set(names))
        for name in clashes:
            self.instances[f"{name}patched"] = self.instances.pop(name)
        moved = {names[name]: self.instances.pop(name) for name in list(names)}
        self.instances.update(moved)
        self.driver = {net: (names.get(name, f"{name}patched" if name in clashes else name), pin)
                       for net, (name, pin) in self.driver.items()}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def directions(self, cell):
        if cell not in self.cells:
            sys.exit(f"no Liberty view for cell {cell}")
        return Directions(self.cells[cell]["pins"])

    def is_boundary(self, cell):
        return self.cells[cell]["sequential"] or cell.startswith(("DFF", "SDF", "ICG", "fake", "cme_"))

    def leaf(self, net):
        net = self.resolve(net)
        if re.fullmatch(r"1'h?b?[01]|1'b[01]|1'h[01]", net):
            return ("const", net[-1])
        if net in self.driver:
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            if self.is_boundary(cell):
                return ("pin", name, pin)
            return None
        if self.ports.get(net) == "input":
            return ("port", net)
        return ("open", net)

    def value(self, net):
        """The net's value over WIDTH random patterns, as one integer."""
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                result = MASK if leaf[1] == "1" else 0
            else:
                result = leaf_patterns(repr(leaf))
        else:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            function = self.cells[cell]["functions"].get(pin)
            if function is None:
                sys.exit(f"{cell}/{pin} has no Liberty function")
            inputs = {input_pin: self.value(pins[input_pin]) for input_pin in pins
                      if self.directions(cell).get(input_pin) == "input"}
            result = evaluate(function, inputs)
        self.values[net] = result
        return result

    def ends(self):
        ends = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_boundary(cell):
                continue
            directions = self.directions(cell)
            for pin, net in pins.items():
                if directions.get(pin) == "input" and pin not in ("CLK", "clk"):
                    ends[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                ends[("port", port)] = port
        return ends


class Directions:
    """A cell's pin directions; a bus pin's bits take the bus's direction."""

    def __init__(self, pins):
        self.pins = pins

    def get(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        return self.pins.get(pin.split("[")[0])


BLOCK = 16384
WIDTH = 4 * BLOCK
MASK = (1 << WIDTH) - 1


def leaf_patterns(name):
    """A leaf's patterns: four blocks, at 1 with probability 1/2, 7/8, 1/8 and
    15/16."""
    draw = random.Random(hashlib.sha512(name.encode()).digest())

    def bits():
        return draw.getrandbits(BLOCK)

    blocks = [bits(), bits() | bits() | bits(), bits() & bits() & bits(), bits() | bits() | bits() | bits()]
    result = 0
    for index, block in enumerate(blocks):
        result |= block << (index * BLOCK)
    return result


COMPILED = {}


def evaluate(function, inputs):
    code = COMPILED.get(function)
    if code is None:
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"inputs[{match.group(1)!r}]", expression)
        expression = re.sub(r"\b1\b", "MASK", expression)
        code = COMPILED[function] = compile(expression, function, "eval")
    return eval(code, {"MASK": MASK}, {"inputs": inputs}) & MASK


def final_instances(path):
    """Instance names of a routed netlist, as the synthesized netlist writes them."""
    names = set()
    for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(path).read(), re.M):
        name = match.group(1)
        names.add(name[1:] if name.startswith("\\") else name)
    return names


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start-final", help="the start's routed netlist, to cut the cones at start gates")
    parser.add_argument("--force", help="a file of register inputs (NAME PIN a line) that changed though the "
                        "patterns show no difference, as a formal check found")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = liberty_cells(args.libs.split())
    start = Netlist(args.start, cells)
    patched = Netlist(args.patched, cells)

    # Registers that Yosys left unnamed are numbered like gates. They keep
    # their order in the file, so they are matched by it.
    start_unnamed = start.unnamed_boundaries()
    patched_unnamed = patched.unnamed_boundaries()
    if len(start_unnamed) != len(patched_unnamed):
        sys.exit(f"{len(start_unnamed)} unnamed registers in the start, {len(patched_unnamed)} in the patched netlist")
    patched.rename(dict(zip(patched_unnamed, start_unnamed)))
    renames = [(old, new) for new, old in zip(patched_unnamed, start_unnamed) if old != new]

    # CHANGED ENDS
    start_ends = start.ends()
    patched_ends = patched.ends()
    changed = []
    for end, net in sorted(patched_ends.items()):
        if end not in start_ends:
            sys.exit(f"{end} is new in the patched netlist; the ECO copies cones into existing registers only")
        if patched.value(net) != start.value(start_ends[end]):
            changed.append(end)
    missing = sorted(set(start_ends) - set(patched_ends))
    if missing:
        sys.exit(f"ends of the start are gone from the patched netlist: {missing[:5]}")
    forced = []
    if args.force:
        for line in open(args.force):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            end = ("pin", line[0], line[1])
            if end not in patched_ends:
                sys.exit(f"forced end {line[0]} {line[1]} is not a register input of the patched netlist")
            if end not in changed:
                changed.append(end)
                forced.append(end)
        changed.sort()
    if not changed:
        sys.exit("the two netlists have the same cones; nothing to patch")

    # START NETS TO CUT AT
    cuts = {}
    if args.start_final:
        kept = final_instances(args.start_final)
        for net, (name, pin) in sorted(start.driver.items()):
            cell = start.instances[name][0]
            if name not in kept or start.is_boundary(cell) or cell.startswith("BUF"):
                continue
            cuts.setdefault(start.value(net), ("pin", name, pin))

    # CONES OF THE CHANGED ENDS
    # A patched net with the patterns of a start net is taken from the start.
    taken = {}

    # A changed register's own input net is never cut. A forced end's cone is
    # not cut at all: the patterns cannot tell its nets from start nets, so a
    # start net with the same patterns may be the old logic, as sign-off's
    # equiv check found at record_valid's inputs. Forced cones are walked
    # first, and a net that they copy is cut in no other cone.
    roots = {patched.resolve(patched_ends[end]) for end in changed}
    whole = set()
    cutting = [True]

    def cut(net):
        net = patched.resolve(net)
        if not cutting[0]:
            whole.add(net)
            return None
        if patched.leaf(net) is not None or not cuts or net in roots or net in whole:
            return None
        found = cuts.get(patched.value(net))
        if found is not None:
            taken[net] = found
        return found

    gates = set()

    def cone(net):
        net = patched.resolve(net)
        if patched.leaf(net) is not None or cut(net) is not None:
            return
        name, _ = patched.driver[net]
        if name in gates:
            return
        gates.add(name)
        cell, pins = patched.instances[name]
        directions = patched.directions(cell)
        for pin, input_net in pins.items():
            if directions.get(pin) == "input":
                cone(input_net)

    cutting[0] = False
    for end in forced:
        cone(patched_ends[end])
    cutting[0] = True
    for end in changed:
        cone(patched_ends[end])
    nets = {}

    def net_key(net):
        net = patched.resolve(net)
        leaf = patched.leaf(net)
        if leaf is not None:
            if leaf[0] == "open":
                sys.exit(f"net {net} in a changed cone has no driver")
            return " ".join(leaf)
        if net in taken:
            return " ".join(taken[net])
        if net not in nets:
            nets[net] = f"net {len(nets)}"
        return nets[net]

    lines = ["# Generated by eco/eco_cones.py from the start's and the patched synthesized netlists; do not edit"]
    lines.append("set eco_cells {}")
    for index, name in enumerate(sorted(gates)):
        cell, pins = patched.instances[name]
        connections = " ".join(f"{pin} {tcl_word(net_key(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"lappend eco_cells [list {tcl_word(name)} {cell} [list {connections}]]")
    lines.append("set eco_ends {}")
    for end in changed:
        if end[0] != "pin":
            sys.exit(f"the output port {end[1]} changed; the ECO patches register and macro inputs only")
        lines.append(f"lappend eco_ends [list {tcl_word(end[1])} {end[2]} {tcl_word(net_key(patched_ends[end]))}]")
    # The start's unnamed registers take the patched netlist's names, which
    # the sign-off equivalence check pairs by.
    lines.append("set eco_renames {}")
    for old, new in renames:
        lines.append(f"lappend eco_renames [list {tcl_word(old)} {tcl_word(new)}]")
    with open(args.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")

    registers = defaultdict(list)
    for end in changed:
        registers[end[1]].append(end[2])
    with open(args.report, "w") as file:
        file.write(f"ends compared: {len(patched_ends)}\n")
        file.write(f"ends changed: {len(changed)}, {len(forced)} of them forced\n")
        for old, new in renames:
            file.write(f"  unnamed register {old} renamed {new}\n")
        for name, pins in sorted(registers.items()):
            file.write(f"  {name} {' '.join(pins)}\n")
        if args.start_final:
            file.write(f"nets taken from start gates: {len(set(taken.values()))}\n")
            for net, (_, name, pin) in sorted(taken.items()):
                file.write(f"  {net} from {name} {pin}\n")
        file.write(f"gates in the changed cones: {len(gates)}\n")
        counts = defaultdict(int)
        for name in gates:
            counts[patched.instances[name][0]] += 1
        for cell, count in sorted(counts.items()):
            file.write(f"  {cell} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
