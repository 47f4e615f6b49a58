#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_function.py : register functions of two netlists by simulation
# ----------------------------------------------------------------------------
#
# Every net of a mapped netlist gets a signature: its values over a few
# thousand random patterns of the ports and register outputs, which are drawn
# from their names so that the same register gets the same values in both
# netlists. Equal signatures are taken as equal functions. The formal proof
# of the result is the sign-off equivalence check.

import argparse
import fnmatch
import hashlib
import json
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# ============================================================================
# Liberty
# ============================================================================
def liberty_expression(text):
    text = text.strip().strip('"')
    text = re.sub(r"(\w+)'", r"~\1", text)
    text = re.sub(r"\(([^()]*)\)'", r"~(\1)", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if text == "1":
        return "MASK"
    return text


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        group_depth = {}
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
                if match and depth == 1:
                    cell = {"outputs": {}, "inputs": [], "next_state": None, "kind": "comb"}
                    cells[match.group(1)] = cell
                    group_depth["cell"] = depth + 1
                match_pin = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', stripped)
                if match_pin and cell is not None:
                    pin = match_pin.group(1)
                    group_depth["pin"] = depth + 1
                match_bus = re.match(r'bus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
                if match_bus and cell is not None:
                    pin = match_bus.group(1)
                    group_depth["pin"] = depth + 1
                if cell is not None:
                    if re.match(r'(ff|ff_bank)\s*\(', stripped):
                        cell["kind"] = "ff"
                    elif re.match(r'latch\s*\(', stripped) or "statetable" in stripped:
                        cell["kind"] = "latch" if cell["kind"] == "comb" else cell["kind"]
                    found = re.match(r'next_state\s*:\s*"([^"]*)"', stripped)
                    if found:
                        cell["next_state"] = liberty_expression(found.group(1))
                    if pin is not None:
                        found = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                        if found:
                            if found.group(1) == "output":
                                cell["outputs"].setdefault(pin, None)
                            elif found.group(1) == "input":
                                cell["inputs"].append(pin)
                        found = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if found:
                            cell["outputs"][pin] = liberty_expression(found.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < group_depth["pin"]:
                    pin = None
                if cell is not None and depth < group_depth["cell"]:
                    cell = None
    return cells


# ============================================================================
# Netlist
# ============================================================================
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [clean(part) for part in re.findall(NAME, inner + " ")]
    return [clean(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text[text.index("module"):]
    body = module[module.index(";") + 1:]
    ports = {"input": [], "output": []}
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            rest = words[1]
            found = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = []
            if found:
                high, low = int(found.group(1)), int(found.group(2))
                base = clean(found.group(3))
                step = -1 if high >= low else 1
                names = [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            else:
                names = [clean(rest)]
            if words[0] in ports:
                ports[words[0]].extend(names)
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            left_nets = split_connection(left)
            right_nets = split_connection(right)
            for target, source in zip(left_nets, right_nets):
                aliases[target] = source
            continue
        found = re.match(r"([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        master, name, pins_text = found.group(1), clean(found.group(2)), found.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins_text):
            pins[pin_match.group(1)] = split_connection(pin_match.group(2))
        instances[name] = (master, pins)
    return ports, instances, aliases


# ============================================================================
# Signatures
# ============================================================================
def source_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Netlist:
    def __init__(self, path, cells, held):
        self.ports, self.instances, self.aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.values = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, nets in pins.items():
                for index, net in enumerate(reversed(nets)):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{index}]"
                    if cell is not None and pin in cell["outputs"]:
                        self.driver[net] = (name, pin)
                    elif cell is None and self.is_macro_output(pin):
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
            if cell is not None and cell["kind"] == "ff":
                self.registers[name] = master
        for port in self.ports["input"]:
            self.values[port] = 0 if port in held else source_value(port)
        for port, value in held.items():
            if port in self.ports["input"]:
                self.values[port] = MASK if value else 0

    @staticmethod
    def is_macro_output(pin):
        return "DOUT" in pin

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def value(self, net):
        net = self.net(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.constant(current)
            if result is None and current not in self.driver:
                result = source_value("undriven:" + current)
            if result is not None:
                self.values[current] = result
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.cells.get(master)
            if cell is None or cell["kind"] != "comb":
                self.values[current] = source_value(f"{name}/{pin}")
                stack.pop()
                continue
            missing = [self.net(pins[input_pin][0]) for input_pin in cell["inputs"]
                       if input_pin in pins and self.net(pins[input_pin][0]) not in self.values
                       and self.constant(self.net(pins[input_pin][0])) is None]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK}
            for input_pin in cell["inputs"]:
                scope[input_pin] = self.value(pins[input_pin][0]) if input_pin in pins else 0
            self.values[current] = eval(cell["outputs"][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    @staticmethod
    def constant(net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        return None

    def next_state(self, register):
        master, pins = self.instances[register]
        scope = {"MASK": MASK}
        for input_pin in self.cells[master]["inputs"]:
            scope[input_pin] = self.value(pins[input_pin][0]) if input_pin in pins else 0
        return eval(self.cells[master]["next_state"], {}, scope) & MASK

    def all_values(self):
        for net in list(self.driver):
            self.value(net)
        return self.values


# ============================================================================
# Commands
# ============================================================================
def register_sources(netlist):
    for register, master in netlist.registers.items():
        for pin, expression in netlist.cells[master]["outputs"].items():
            nets = netlist.instances[register][1].get(pin)
            if not nets:
                continue
            value = source_value(register)
            netlist.values[netlist.net(nets[0])] = value if expression == "IQ" else value ^ MASK


def compare(reference, revised, ignored):
    def kept(name):
        return not any(fnmatch.fnmatchcase(name, pattern) for pattern in ignored)

    changed = []
    for register in sorted(filter(kept, revised.registers)):
        if register not in reference.registers:
            changed.append(("new", register))
        elif reference.next_state(register) != revised.next_state(register):
            changed.append(("changed", register))
    for register in sorted(filter(kept, reference.registers)):
        if register not in revised.registers:
            changed.append(("removed", register))
    for port in filter(kept, revised.ports["output"]):
        if port not in reference.ports["output"]:
            changed.append(("new port", port))
        elif reference.value(port) != revised.value(port):
            changed.append(("changed port", port))
    return changed


def cone_cut(reference, revised, register, index):
    master, pins = revised.instances[register]
    cut = []
    cells = []
    seen = set()
    stack = [revised.net(pins[pin][0]) for pin in revised.cells[master]["inputs"] if pin in pins]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = revised.value(net)
        if revised.constant(net) is not None:
            continue
        if value in index or (value ^ MASK) in index:
            polarity = "" if value in index else "~"
            cut.append((net, polarity, index.get(value) or index.get(value ^ MASK)))
            continue
        if net not in revised.driver:
            cut.append((net, "?", []))
            continue
        name, pin = revised.driver[net]
        cell_master, cell_pins = revised.instances[name]
        cell = revised.cells.get(cell_master)
        if cell is None or cell["kind"] != "comb":
            cut.append((net, "?", []))
            continue
        cells.append((name, cell_master, {p: revised.net(n[0]) for p, n in cell_pins.items()}))
        for input_pin in cell["inputs"]:
            if input_pin in cell_pins:
                stack.append(revised.net(cell_pins[input_pin][0]))
    return cut, cells


def read_taps(path):
    taps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, expression = line.split(None, 1)
            taps.append((name, expression, number))
    return taps


def find_taps(reference, taps):
    def register(name):
        name = name if name.endswith("_reg") else name + "_reg"
        if name not in reference.registers:
            raise KeyError(f"no register {name}")
        return name

    scope = {
        "MASK": MASK,
        "Q": lambda name: source_value(register(name)),
        "D": lambda name: reference.next_state(register(name)),
        "P": lambda name: reference.values[name],
        "MUX": lambda select, low, high: (select & high) | (~select & MASK & low),
    }
    values = reference.all_values()
    index = {}
    for net, value in values.items():
        if reference.constant(net) is None:
            index.setdefault(value, []).append(net)
    found = {}
    for name, expression, number in taps:
        value = eval(expression, {}, dict(scope)) & MASK
        found[name] = (sorted(index.get(value, [])), sorted(index.get(value ^ MASK, [])), number)
    return found


def main():
    parser = argparse.ArgumentParser(description="register functions of two netlists by simulation")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", help="netlist compared with the reference")
    parser.add_argument("--rename", action="append", default=[],
                        help="INSTANCE=REGISTER: a register of the revised netlist under another name")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--ignore", action="append", default=[],
                        help="registers or outputs left out of the comparison (glob)")
    parser.add_argument("--cut", action="store_true", help="print the cut of each changed cone")
    parser.add_argument("--json", help="write the result here")
    parser.add_argument("--expect", action="append", default=[],
                        help="KIND:NAME that must be in the change list; with none, no change is allowed")
    parser.add_argument("--taps", help="tap list: NAME EXPRESSION over Q(register), D(register), P(port)")
    parser.add_argument("--tcl", help="write the nets of each tap here as a Tcl array")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    reference = Netlist(args.reference, cells, held)
    netlists = [reference]
    revised = None
    if args.revised:
        revised = Netlist(args.revised, cells, held)
        for item in args.rename:
            instance, register = item.split("=")
            if instance not in revised.instances:
                print(f"error: no instance {instance} to rename")
                return 1
            revised.instances[register] = revised.instances.pop(instance)
            revised.registers[register] = revised.registers.pop(instance)
        netlists.append(revised)
    for netlist in netlists:
        register_sources(netlist)
        unknown = sorted({master for master, _ in netlist.instances.values()
                          if master not in cells and not master.startswith("RM_IHPSG13")})
        if unknown:
            print(f"error: cells without Liberty: {' '.join(unknown)}")
            return 1
    print(f"reference: {len(reference.instances)} instances, {len(reference.registers)} registers")

    if args.taps:
        found = find_taps(reference, read_taps(args.taps))
        missing = 0
        lines = []
        for name, (nets, inverted, number) in found.items():
            shown = " ".join(nets[:6]) + (" ..." if len(nets) > 6 else "")
            print(f"tap {name:24s} {len(nets):3d} nets {shown}   ({len(inverted)} inverted)")
            if not nets:
                print(f"error: tap {name} (line {number}) has no net of its function")
                missing += 1
            lines.append(f"set eco_taps({name}) {{{' '.join(nets)}}}")
        if args.tcl:
            with open(args.tcl, "w") as handle:
                handle.write("# Written by scripts/netlist_function.py from the tap list\n")
                handle.write("\n".join(lines) + "\n")
        if missing:
            return 1
        if not revised:
            return 0

    print(f"revised:   {len(revised.instances)} instances, {len(revised.registers)} registers")
    changed = compare(reference, revised, args.ignore)
    for kind, name in changed:
        print(f"{kind:13s} {name}")
    print(f"changes: {len(changed)}")

    result = {"changes": [{"kind": kind, "name": name} for kind, name in changed], "cuts": {}}
    if args.cut:
        index = {}
        for net, value in reference.all_values().items():
            if reference.constant(net) is None:
                index.setdefault(value, []).append(net)
        for kind, name in changed:
            if kind not in ("new", "changed"):
                continue
            cut, cone = cone_cut(reference, revised, name, index)
            print(f"\ncone of {name}: {len(cone)} new cells")
            for net, polarity, matches in sorted(cut):
                shown = " ".join(matches[:4]) + (" ..." if len(matches) > 4 else "")
                print(f"  tap {net:40s} = {polarity}{shown}")
            for cell_name, master, cell_pins in cone:
                print(f"  cell {cell_name} {master} {cell_pins}")
            result["cuts"][name] = {"taps": [[n, p, m] for n, p, m in cut],
                                    "cells": [[c, m, p] for c, m, p in cone]}
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)

    expected = set(args.expect)
    found_changes = {f"{kind}:{name}" for kind, name in changed}
    if found_changes != expected:
        for item in sorted(found_changes - expected):
            print(f"error: unexpected change {item}")
        for item in sorted(expected - found_changes):
            print(f"error: expected change missing {item}")
        return 1
    print("changes as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
