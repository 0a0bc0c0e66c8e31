#!/usr/bin/env python3
"""Functional patch of a routed database from two synthesized netlists.

Registers, macros and ports bound the logic, and keep their names from one
synthesis to the next while gates and nets do not. The changed registers are
named by the caller from the RTL change. Each one's input cone is copied from
the new netlist gate by gate, down to a register, a port, a constant or an old
net of the same structure (the same gates on the same sources, buffers
transparent) that the database still holds under its name and driver.

Both netlists are also simulated on the same random words at every register
output and port. A register of the patched modules whose inputs simulate
differently but that the caller did not name stops the patch. Random words
miss changes that only rare input states show, so the simulation only checks
the list, and the equivalence check of sign-off proves the patched database
against the new netlist.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import Counter
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(input|output|inout)\"?")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
LIBERTY_STATE = re.compile(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")
INSTANCE_START = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);")


class PinDirections(dict):
    # bus bits take the direction of their bus
    def get(self, pin, default=None):
        return super().get(pin.split("[")[0], default)


def read_liberty(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, PinDirections())
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
                    continue
                match = LIBERTY_FUNCTION.match(line)
                if match and pin is not None:
                    functions[(cell, pin)] = compile_function(match.group(1))
                    continue
                if LIBERTY_STATE.search(line):
                    sequential.add(cell)
    return directions, functions, sequential


def compile_function(text):
    # Liberty's !, *, + and ^ on words of WIDTH bits
    expression = text.replace("*", "&").replace("+", "|")
    expression = re.sub(r"!\s*([A-Za-z_][A-Za-z0-9_]*)", r"(MASK ^ \1)", expression)
    while "!" in expression:
        expression = re.sub(r"!\s*(\([^()]*\))", r"(MASK ^ \1)", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return (), lambda *words: value
    return tuple(names), eval(f"lambda {', '.join(names)}: {expression}", {"MASK": MASK})


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    instances = {}
    inputs = set()
    outputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            if current is not None:
                match = PIN_LINE.match(line)
                if match:
                    pin, text = match.group(1), match.group(2).strip()
                    if text.startswith("{"):
                        # a bus, most significant bit first
                        bits = [net_name(part) for part in re.split(r"\s*,\s*", text.strip("{} "))]
                        for index, bit in enumerate(bits):
                            instances[current][1][f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        instances[current][1][pin] = net_name(text)
                    continue
                if line.strip().startswith(");"):
                    current = None
                continue
            match = PORT_LINE.match(line)
            if match:
                width = match.group(2)
                names = [match.group(3)]
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    names = [f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (inputs if match.group(1) == "input" else outputs).update(names)
                continue
            match = INSTANCE_START.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                current = net_name(match.group(2))
                instances[current] = (match.group(1), {})
    return instances, inputs, outputs


def function_of(master):
    # drive strength and threshold flavour do not change the function
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x[0-9p]+f?$", "", base)


class Netlist:
    def __init__(self, path, liberty, leaf_words):
        self.instances, self.inputs, self.outputs = read_netlist(path)
        self.directions, self.functions, self.sequential = liberty
        self.leaf_words = leaf_words
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in self.directions:
                raise SystemExit(f"cone patch: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "output":
                    self.driver[net] = (name, pin)
        self.words = {}
        self.keys = {}
        self.interned = {}

    def key(self, net):
        # structure of a net's cone, buffers transparent
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            if top not in self.driver:
                self.keys[top] = self.intern(("port", top) if top in self.inputs else ("open", top))
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            function = function_of(master)
            if self.is_state(master):
                self.keys[top] = self.intern(("state", name, pin))
                stack.pop()
                continue
            if function in ("TIEHI", "TIELO"):
                self.keys[top] = self.intern(("constant", function))
                stack.pop()
                continue
            sources = [pins[p] for p in sorted(pins) if self.is_input(master, p)]
            missing = [source for source in sources if source not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            if function == "BUF":
                self.keys[top] = self.keys[sources[0]]
            else:
                inputs = tuple((p, self.keys[pins[p]]) for p in sorted(pins) if self.is_input(master, p))
                self.keys[top] = self.intern(("gate", function, pin, inputs))
            stack.pop()
        return self.keys[net]

    def intern(self, item):
        if item not in self.interned:
            self.interned[item] = len(self.interned)
        return self.interned[item]

    def is_state(self, master):
        return master in self.sequential or master.startswith("fakeregfile")

    def is_input(self, master, pin):
        return self.directions[master].get(pin) == "input"

    def leaf(self, item):
        # the same random word for the same leaf in both netlists
        if item not in self.leaf_words:
            self.leaf_words[item] = random.getrandbits(WIDTH)
        return self.leaf_words[item]

    def word(self, net):
        # iterative post-order, since cones run deep
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.words:
                stack.pop()
                continue
            if top not in self.driver:
                self.words[top] = self.leaf(("port", top) if top in self.inputs else ("open", top))
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            if self.is_state(master):
                self.words[top] = self.leaf(("state", name, pin))
                stack.pop()
                continue
            if (master, pin) not in self.functions:
                raise SystemExit(f"cone patch: no function of {master} pin {pin}")
            names, function = self.functions[(master, pin)]
            missing = [pins[p] for p in names if pins[p] not in self.words]
            if missing:
                stack.extend(missing)
                continue
            self.words[top] = function(*(self.words[pins[p]] for p in names))
            stack.pop()
        return self.words[net]


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_dump(path):
    drivers = {}
    with open(path) as handle:
        if not handle.readline().startswith("net\tdriver"):
            raise SystemExit(f"cone patch: {path} has no header line")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            drivers[fields[0]] = tuple(fields[1:])
    return drivers


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else f"\\{name} "


def edit_tokens(line):
    return [token.strip("{}") for token in re.findall(r"\{[^}]*\}|\S+", line)]


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def write_patched(old_path, out_path, old, new, edits, dead_old):
    # The old netlist with the edit list applied: dead gates left out, the
    # copied gates, new registers and ties added, and the changed inputs
    # joined. Nets of new cells take the names the database stage gives them.
    masters = {}
    connections = {}
    ties = []

    def net_of(tokens):
        kind = tokens[0]
        if kind == "cell":
            return f"{tokens[1]}_{tokens[2]}"
        if kind in ("net", "port"):
            return plain_name(tokens[1])
        if kind == "register":
            name = plain_name(tokens[1])
            if name in old.instances:
                return old.instances[name][1][tokens[2]]
            return f"r11_register_{len(masters)}_{tokens[2]}"
        if kind == "constant":
            ties.append(tokens[1])
            return f"r11_tie_net_{len(ties)}"
        raise SystemExit(f"cone patch: unparsed reference {tokens}")

    new_registers = {}
    for line in edits:
        tokens = edit_tokens(line)
        if tokens[0] == "register_new":
            name = plain_name(tokens[1])
            masters[name] = tokens[2]
            new_registers[name] = f"r11_register_{len(new_registers)}_QN"
            connections[name] = {"CLK": new.instances[name][1]["CLK"], "QN": new_registers[name]}
        elif tokens[0] == "create":
            masters[tokens[1]] = tokens[2]
            connections[tokens[1]] = {}
        elif tokens[0] == "output":
            connections[tokens[1]][tokens[2]] = f"{tokens[1]}_{tokens[2]}"
        elif tokens[0] in ("connect", "reconnect"):
            name = plain_name(tokens[1])
            if tokens[3] == "register" and plain_name(tokens[4]) in new_registers:
                net = new_registers[plain_name(tokens[4])]
            else:
                net = net_of(tokens[3:])
            connections.setdefault(name, {})[tokens[2]] = net

    replaced = {name: pins for name, pins in connections.items() if name in old.instances}
    added = [name for name in connections if name not in old.instances]
    new_nets = sorted({net for name in added for net in connections[name].values()
                       if net.startswith("r11_")} | {f"r11_tie_net_{index + 1}" for index in range(len(ties))})
    with open(old_path) as handle, open(out_path, "w") as out:
        out.write("// generated by eco/cone_patch.py: the 1.0 netlist with the revision 1.1 edits\n")
        current = None
        skipping = False
        for line in handle:
            match = INSTANCE_START.match(line)
            if current is None and match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                current = net_name(match.group(2))
                skipping = current in dead_old
            if current is not None:
                if not skipping:
                    pin_match = PIN_LINE.match(line)
                    if pin_match and current in replaced and pin_match.group(1) in replaced[current]:
                        end = "," if line.rstrip().endswith(",") else ""
                        line = f"    .{pin_match.group(1)}({verilog_name(replaced[current][pin_match.group(1)])}){end}\n"
                    out.write(line)
                if line.strip().startswith(");"):
                    current = None
                    skipping = False
                continue
            if line.startswith("endmodule"):
                for net in new_nets:
                    out.write(f"  wire {verilog_name(net)};\n")
                for index, value in enumerate(ties):
                    cell, pin = ("TIEHIx1_ASAP7_75t_L", "H") if value == "1" else ("TIELOx1_ASAP7_75t_L", "L")
                    out.write(f"  {cell} r11_tie_{index + 1} (\n    .{pin}(r11_tie_net_{index + 1})\n  );\n")
                for name in added:
                    body = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(connections[name].items()))
                    out.write(f"  {masters[name]} {verilog_name(name)} (\n{body}\n  );\n")
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--dump", required=True, help="net drivers of the database (eco/netlist_dump.tcl)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state the RTL patch changes")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patched-netlist", help="the old netlist with the same edits, for equivalence")
    args = parser.parse_args()

    random.seed(1)
    liberty = read_liberty(args.liberty)
    leaf_words = {}
    old = Netlist(args.old, liberty, leaf_words)
    new = Netlist(args.new, liberty, leaf_words)
    # one key space for both netlists
    new.interned = old.interned
    directions = liberty[0]
    dump = read_dump(args.dump)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("cone patch: the two netlists have different ports")

    # old nets that the database still holds under their name and driver
    reusable = {}
    for net, (name, pin) in sorted(old.driver.items()):
        master = old.instances[name][0]
        if old.is_state(master) or function_of(master) in ("TIEHI", "TIELO"):
            continue
        if dump.get(database_name(net)) == (database_name(name), pin):
            reusable.setdefault(old.key(net), net)

    # the named registers, and the check of the list by simulation
    changed = []
    unexpected = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_state(master):
            continue
        named = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)
        if name not in old.instances:
            (changed if named else unexpected).append((name, "new", master))
            continue
        old_pins = old.instances[name][1]
        for pin, net in sorted(pins.items()):
            if not new.is_input(master, pin) or pin == "CLK":
                continue
            if named and pin == "D":
                changed.append((name, pin, master))
            elif old_pins.get(pin) is None or new.word(net) != old.word(old_pins[pin]):
                unexpected.append((name, pin, master))
    for port in sorted(new.outputs):
        if new.word(port) != old.word(port):
            unexpected.append((port, "output", "port"))
    if unexpected:
        raise SystemExit(f"cone patch: {len(unexpected)} inputs changed that the list does not name, first {unexpected[0]}")

    copied = {}
    order = []
    edits = []
    reused = set()

    def plain_driver(net):
        # the driving gate of a net that must be copied, if any
        if net not in new.driver:
            return None
        name = new.driver[net][0]
        master = new.instances[name][0]
        if function_of(master) == "BUF":
            return plain_driver(new.instances[name][1]["A"])
        if new.is_state(master) or function_of(master) in ("TIEHI", "TIELO"):
            return None
        if new.key(net) in reusable:
            return None
        return name

    def reference(net):
        if net in new.driver:
            name, pin = new.driver[net]
            master = new.instances[name][0]
            if new.is_state(master):
                return f"register {{{database_name(name)}}} {pin}"
            if function_of(master) in ("TIEHI", "TIELO"):
                return f"constant {1 if function_of(master) == 'TIEHI' else 0}"
            if function_of(master) == "BUF":
                # synthesis buffers are left to the repair step
                return reference(new.instances[name][1]["A"])
            if new.key(net) in reusable:
                reused.add(reusable[new.key(net)])
                return f"net {{{database_name(reusable[new.key(net)])}}}"
            return f"cell {copied[name]} {pin}"
        if net in new.inputs:
            return f"port {{{net}}}"
        raise SystemExit(f"cone patch: {net} has no driver in the new netlist")

    def copy(root):
        stack = [root]
        while stack:
            top = stack[-1]
            if top in copied:
                stack.pop()
                continue
            master, pins = new.instances[top]
            pending = [plain_driver(pins[p]) for p in sorted(pins) if new.is_input(master, p)]
            pending = [name for name in pending if name is not None and name not in copied]
            if pending:
                stack.extend(pending)
                continue
            label = f"r11_gate_{len(order)}"
            copied[top] = label
            order.append(top)
            edits.append(f"create {label} {master}")
            for pin in sorted(pins):
                if new.is_input(master, pin):
                    edits.append(f"connect {label} {pin} {reference(pins[pin])}")
                else:
                    edits.append(f"output {label} {pin}")
            stack.pop()

    def patched_reference(net):
        name = plain_driver(net)
        if name is not None:
            copy(name)
        return reference(net)

    new_registers = [(name, master) for name, pin, master in changed if pin == "new"]
    for name, master in new_registers:
        edits.append(f"register_new {{{database_name(name)}}} {master}")
    for name, pin, master in changed:
        if pin == "new":
            for new_pin, net in sorted(new.instances[name][1].items()):
                if new.is_input(master, new_pin) and new_pin != "CLK":
                    edits.append(f"reconnect {{{database_name(name)}}} {new_pin} {patched_reference(net)}")
        else:
            edits.append(f"reconnect {{{database_name(name)}}} {pin} {patched_reference(new.instances[name][1][pin])}")

    # old gates that only fed the changed inputs, which the sweep will remove
    loads = {}
    for name, (master, pins) in old.instances.items():
        for pin, net in pins.items():
            if old.is_input(master, pin):
                loads.setdefault(net, []).append((name, pin))
    replaced = {(name, pin) for name, pin, master in changed if pin != "new"}
    dead_old = set()
    grew = True
    while grew:
        grew = False
        for name, (master, pins) in old.instances.items():
            if name in dead_old or old.is_state(master):
                continue
            outputs = [net for pin, net in pins.items() if old.directions[master].get(pin) == "output"]
            if not outputs or any(net in old.outputs or net in reused for net in outputs):
                continue
            sinks = [sink for net in outputs for sink in loads.get(net, [])]
            if sinks and all(sink[0] in dead_old or sink in replaced for sink in sinks):
                dead_old.add(name)
                grew = True

    Path(args.edits).write_text("\n".join(edits) + "\n")
    if args.patched_netlist:
        write_patched(args.old, args.patched_netlist, old, new, edits, dead_old)
    masters = Counter(new.instances[name][0] for name in order)
    with open(args.summary, "w") as out:
        out.write(f"changed register inputs: {sum(1 for c in changed if c[1] != 'new')}\n")
        out.write(f"new registers: {len(new_registers)}\n")
        for name, pin, master in changed:
            out.write(f"  {name} {pin}\n")
        out.write(f"gates copied from the new netlist: {len(order)}\n")
        out.write(f"old nets joined: {len(reused)}\n")
        out.write(f"old gates left without a load: {len(dead_old)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
