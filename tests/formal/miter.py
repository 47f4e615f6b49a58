#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# miter.py : design and mutant copies for the port proofs
# ----------------------------------------------------------------------------

import argparse
import copy
import json
import re
import sys

TOP = "chukar_bfn"
CLOCK_GATE = "sg13g2_slgcp_1"
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
STATEFUL = REGISTERS | {"$memrd_v2", "$memwr_v2", "$meminit_v2"}


class MiterError(Exception):
    pass


def binary(value, width=32):
    return format(value, f"0{width}b")


# ============================================================================
# Netlist access
# ============================================================================
def is_input(cell, port):
    return cell["port_directions"].get(port) == "input"


def net_bits(module, name):
    """Bits of a net, a bit of it or a range of it, by its RTL index."""
    if name in module["netnames"]:
        return list(module["netnames"][name]["bits"])
    found = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", name)
    if not found or found.group(1) not in module["netnames"]:
        raise MiterError(f"no net {name}")
    net = module["netnames"][found.group(1)]
    high = int(found.group(2))
    low = int(found.group(3)) if found.group(3) else high
    offset = net.get("offset", 0)
    if net.get("upto", 0):
        raise MiterError(f"ascending range of {found.group(1)} is not handled")
    return net["bits"][low - offset:high - offset + 1]


def drivers(module):
    found = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if not is_input(cell, port):
                for bit in bits:
                    found[bit] = name
    return found


def readers(module):
    found = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if is_input(cell, port):
                for bit in bits:
                    found.setdefault(bit, set()).add(name)
    return found


def combinational(cell):
    return cell["type"].startswith("$") and cell["type"] not in STATEFUL


def fresh_bits(module, count):
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            used += [bit for bit in bits if isinstance(bit, int)]
    start = max(used + [module.get("next_bit", 0)]) + 1
    module["next_bit"] = start + count
    return list(range(start, start + count))


def add_gate(module, name, kind, a, b):
    width = len(a)
    output = fresh_bits(module, width)
    module["cells"][name] = {
        "hide_name": 1, "type": kind, "attributes": {},
        "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(width), "B_SIGNED": binary(0),
                       "B_WIDTH": binary(width), "Y_WIDTH": binary(width)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": list(a), "B": list(b), "Y": output}}
    return output


# ============================================================================
# Mutations
# ============================================================================
# A mutation is written in design terms:
#   no_reset REGISTER                     the register loses its reset
#   stuck0|stuck1 NET                     every reader of the net sees a constant
#   stuck0|stuck1 NET into SINK           only the logic in front of SINK does
# SINK is a net, or MEMORY <= DATA for the write ports of MEMORY with that
# data, where * in DATA stands for any generate index.
def remove_reset(module, register):
    name = f"$driver${register}"
    cell = module["cells"].get(name)
    if cell is None or cell["type"] not in ("$aldff", "$adff"):
        raise MiterError(f"{register} is not a register with an asynchronous reset")
    connections = cell["connections"]
    cell["type"] = "$dff"
    cell["parameters"] = {"CLK_POLARITY": cell["parameters"]["CLK_POLARITY"], "WIDTH": cell["parameters"]["WIDTH"]}
    cell["connections"] = {"CLK": connections["CLK"], "D": connections["D"], "Q": connections["Q"]}
    cell["port_directions"] = {"CLK": "input", "D": "input", "Q": "output"}
    return [f"{register}: reset removed ({name})"]


def sink_bits(module, sink):
    if "<=" not in sink:
        return net_bits(module, sink)
    memory, data = (part.strip() for part in sink.split("<="))
    pattern = re.escape(data).replace(r"\*", r"\d+")
    wanted = [net_bits(module, name) for name in sorted(module["netnames"]) if re.fullmatch(pattern, name)]
    bits = []
    for cell in module["cells"].values():
        if cell["type"] == "$memwr_v2" and cell["parameters"]["MEMID"] == f"\\{memory}" \
                and cell["connections"]["DATA"] in wanted:
            bits += cell["connections"]["EN"]
    if not bits:
        raise MiterError(f"no write of {data} to {memory}")
    return bits


def fan_in(module, bits):
    """Combinational cells in front of the given bits, up to registers and ports."""
    driver_of = drivers(module)
    cone = set()
    pending = [bit for bit in bits if isinstance(bit, int)]
    while pending:
        name = driver_of.get(pending.pop())
        if name is None or name in cone or not combinational(module["cells"][name]):
            continue
        cone.add(name)
        cell = module["cells"][name]
        for port, connected in cell["connections"].items():
            if is_input(cell, port):
                pending += [bit for bit in connected if isinstance(bit, int)]
    return cone


def stick(module, value, net, sink=None):
    stuck = set(net_bits(module, net))
    if sink is None:
        scope = set(module["cells"])
        for port in module["ports"].values():
            if port["direction"] == "output" and stuck & set(port["bits"]):
                raise MiterError(f"{net} is a port of the design")
    else:
        ends = sink_bits(module, sink)
        scope = fan_in(module, ends)
    hit = []
    hit_cells = []
    for name in sorted(scope):
        cell = module["cells"][name]
        for port, bits in cell["connections"].items():
            if is_input(cell, port) and stuck & set(bits):
                bits[:] = [str(value) if bit in stuck else bit for bit in bits]
                hit_cells.append(name)
                hit.append(f"{name}.{port} ({cell['type']}, {cell['attributes'].get('src', '').split('|')[0].split('/')[-1]})")
    if not hit:
        raise MiterError(f"nothing reads {net}" + (f" in front of {sink}" if sink else ""))
    if sink is not None:
        leak(module, hit_cells, scope, set(ends))
    return [f"{net} stuck at {value}" + (f" in front of {sink}" if sink else "") + f": {len(hit)} inputs"] + \
           [f"  {entry}" for entry in hit]


def leak(module, hit, scope, ends):
    """A mutated cell must reach nothing but the sink."""
    reader_of = readers(module)
    pending = []
    for name in hit:
        cell = module["cells"][name]
        pending += [bit for port, bits in cell["connections"].items() if not is_input(cell, port) for bit in bits]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen or bit in ends:
            continue
        seen.add(bit)
        for name in reader_of.get(bit, ()):
            if name not in scope:
                raise MiterError(f"the mutation reaches {name} outside the sink's logic")
            cell = module["cells"][name]
            pending += [out for port, bits in cell["connections"].items() if not is_input(cell, port) for out in bits]


def mutate(module, mutation):
    words = mutation.split(None, 1)
    if words[0] == "no_reset":
        return remove_reset(module, words[1].strip())
    if words[0] in ("stuck0", "stuck1"):
        target, _, sink = words[1].partition(" into ")
        return stick(module, int(words[0][-1]), target.strip(), sink.strip() or None)
    raise MiterError(f"unknown mutation {mutation}")


# ============================================================================
# Clock gates
# ============================================================================
# A latch-based gate passes a clock pulse when GATE or SCE was high before the
# edge, so the gated registers take the main clock with that enable. This is
# exact for one clock without skew.
def gates_to_enables(module):
    cells = module["cells"]
    notes = []
    for name in sorted(name for name, cell in cells.items() if cell["type"] == CLOCK_GATE):
        gate = cells.pop(name)
        gated = gate["connections"]["GCLK"][0]
        clock = gate["connections"]["CLK"]
        enable = add_gate(module, f"{name}$enable", "$or", gate["connections"]["GATE"], gate["connections"]["SCE"])
        moved = 0
        for other_name, other in list(cells.items()):
            for port, bits in list(other["connections"].items()):
                if gated not in bits:
                    continue
                if port != "CLK":
                    raise MiterError(f"gated clock of {name} reaches {other_name}.{port}")
                if other["type"] in WITH_ENABLE:
                    other["type"] = WITH_ENABLE[other["type"]]
                    other["parameters"]["EN_POLARITY"] = binary(1)
                    other["connections"]["EN"] = list(enable)
                    other["port_directions"]["EN"] = "input"
                elif other["type"] == "$memwr_v2":
                    width = len(other["connections"]["EN"])
                    other["connections"]["EN"] = add_gate(module, f"{other_name}$gated", "$and",
                                                          other["connections"]["EN"], enable * width)
                else:
                    raise MiterError(f"gated clock of {name} reaches a {other['type']} ({other_name})")
                other["connections"]["CLK"] = list(clock)
                moved += 1
        for port_name, port in module["ports"].items():
            if gated in port["bits"]:
                raise MiterError(f"gated clock of {name} reaches port {port_name}")
        notes.append(f"clock gate {name}: {moved} registers and write ports on the enable")
    return notes


# ============================================================================
# Cuts
# ============================================================================
def tag(name):
    return re.sub(r"\W+", "_", name).strip("_")


def cut_macros(module):
    """SRAM inputs become outputs of the copy and SRAM outputs its inputs."""
    notes = []
    for name in sorted(name for name, cell in module["cells"].items() if cell["type"].startswith("RM_IHPSG13")):
        cell = module["cells"].pop(name)
        for pin, bits in cell["connections"].items():
            if all(isinstance(bit, str) for bit in bits):
                continue
            direction = "output" if is_input(cell, pin) else "input"
            module["ports"][f"ram__{tag(name)}__{pin}"] = {"direction": direction, "bits": bits}
        notes.append(f"SRAM {name} cut")
    return notes


def cut_multipliers(module):
    """Lane products become inputs, shared by the wrapper for equal operands.

    Products by a constant, such as the crossbar's sample offsets, stay.
    """
    notes = []
    variable = lambda bits: not all(isinstance(bit, str) for bit in bits)
    for name in sorted(name for name, cell in module["cells"].items() if cell["type"] == "$mul"
                       and variable(cell["connections"]["A"]) and variable(cell["connections"]["B"])):
        cell = module["cells"].pop(name)
        for pin in ("A", "B", "Y"):
            direction = "input" if pin == "Y" else "output"
            module["ports"][f"mul__{tag(name)}__{pin}"] = {"direction": direction, "bits": cell["connections"][pin]}
        notes.append(f"multiplier {name} cut ({cell['attributes'].get('src', '').split('/')[-1]})")
    return notes


# ============================================================================
# Copies
# ============================================================================
def build(design, mutation):
    base = json.load(open(design))["modules"][TOP]
    copies = {}
    notes = []
    for role, change in (("mutant", mutation), ("gold", None)):
        module = copy.deepcopy(base)
        if change:
            notes += mutate(module, change)
        log = gates_to_enables(module) + cut_macros(module) + cut_multipliers(module)
        if role == "gold":
            notes += log
        module.pop("next_bit", None)
        copies[role] = module
    return {"gold": copies["gold"], "mutant": copies["mutant"]}, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="elaborated design, JSON")
    parser.add_argument("output", help="the two copies, JSON")
    parser.add_argument("--mutation", default="", help="change applied to the mutant copy")
    arguments = parser.parse_args()
    try:
        copies, notes = build(arguments.design, arguments.mutation)
    except MiterError as error:
        print(f"miter: {error}", file=sys.stderr)
        return 1
    json.dump({"creator": "miter.py", "modules": copies}, open(arguments.output, "w"))
    print("\n".join(notes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
