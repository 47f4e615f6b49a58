#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_shift.py : scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
TOP = "chukar_bfn"
CHAINS = 8
SRAMS = 8
CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SRAM = re.compile(r"^RM_IHPSG13_")


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


def plain_name(name):
    """Instance or net name without Verilog or database escapes."""
    return name.lstrip("\\").replace("\\", "")


def module_body(text, module):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise RunError(f"module {module} not found")
    return match.group(1)


def read_expression(tokens, index):
    """One connection expression: a net, a bit of a bus, a constant or a concatenation."""
    token = tokens[index]
    if token == "{":
        items = []
        index += 1
        while tokens[index] != "}":
            item, index = read_expression(tokens, index)
            items.append(item)
            if tokens[index] == ",":
                index += 1
        return items, index + 1
    if token == ")":
        return None, index
    name = plain_name(token)
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return name, index


def read_netlist(text):
    """Instances {name: (cell, {pin: net})}, assigns {net: net} and ports {name: (direction, width)}."""
    body = module_body(text, TOP)
    instances = {}
    assigns = {}
    ports = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[plain_name(name)] = (keyword, width)
        elif keyword == "assign":
            left, index = read_expression(tokens, 1)
            right, _ = read_expression(tokens, index + 1)
            assigns[left] = right
        elif keyword in ("wire", "reg", "tri", "supply0", "supply1"):
            continue
        elif len(tokens) > 2 and tokens[2] == "(":
            cell, name = tokens[0], plain_name(tokens[1])
            pins = {}
            index = 3
            while index < len(tokens) and tokens[index] == ".":
                pin = tokens[index + 1]
                net, index = read_expression(tokens, index + 3)
                pins[pin] = net
                index += 1
                if tokens[index] == ",":
                    index += 1
            instances[name] = (cell, pins)
    return instances, assigns, ports


def port_bits(ports):
    """Every port bit by its name, as a bus bit (scan_in[3]) whichever way the netlist declares it."""
    bits = {}
    for name, (direction, width) in ports.items():
        if width:
            for bit in range(min(width), max(width) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


def instance_text(ports):
    """The design's instance in the bench: test ports connected, other inputs low, other outputs open."""
    driven = {"clk", "rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"}
    connections = []
    for name, (direction, width) in ports.items():
        bus = re.match(r"^(\w+)\[(\d+)\]$", name)
        if name in driven:
            signal = name
        elif bus and bus.group(1) in driven:
            signal = f"{bus.group(1)}[{bus.group(2)}]"
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .\\{name} ({signal})")
    return f"{TOP} dut (\n" + ",\n".join(connections) + "\n);"


def read_directions(verilog_files):
    """Pin directions of each cell module: {cell: {pin: direction}}."""
    directions = {}
    for path in verilog_files:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\b(?:\s*\[[^\]]*\])?\s*([^;]*);", body):
                for name in re.split(r"\s*,\s*", names.strip()):
                    pins[name] = direction
            directions[module] = pins
    return directions


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Trace:
    def __init__(self, instances, assigns, directions):
        self.instances = instances
        self.assigns = assigns
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if isinstance(net, str) and directions.get(cell, {}).get(pin) == "output":
                    self.drivers[net] = (name, pin)

    def source(self, net):
        """Follow a net back through assigns, buffers and inverters to its origin and polarity."""
        inverted = False
        for _ in range(10000):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                return ("net", net, inverted)
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if BUFFER.match(cell):
                net = pins.get("A")
            elif INVERTER.match(cell):
                net = pins.get("A")
                inverted = not inverted
            else:
                return ("pin", f"{name}/{pin}", inverted)
        raise RunError(f"loop of buffers at {net}")


def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 3:
            raise RunError(f"{path}:{number}: expected chain, position and instance")
        chain, position, instance = int(fields[0]), int(fields[1]), plain_name(fields[2])
        if chain not in chains or position != len(chains[chain]):
            raise RunError(f"{path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append(instance)
    return chains


def check_chains(chains, instances, trace):
    """Static check of the stitched order; returns a list of faults."""
    faults = []
    listed = set()
    for chain, order in chains.items():
        expected = ("net", f"scan_in[{chain}]", False)
        for position, name in enumerate(order):
            where = f"chain {chain} position {position} ({name})"
            if name in listed:
                faults.append(f"{where}: listed twice")
            listed.add(name)
            if name not in instances:
                faults.append(f"{where}: not in the netlist")
                expected = None
                continue
            cell, pins = instances[name]
            if not SCAN_FLOP.match(cell):
                faults.append(f"{where}: {cell} is not a scan flip-flop")
            enable = trace.source(pins.get("SCE"))
            if enable != ("net", "scan_en", False):
                faults.append(f"{where}: SCE comes from {enable[1]}")
            data = trace.source(pins.get("SCD"))
            if expected and data != expected:
                faults.append(f"{where}: SCD comes from {data[1]}, expected {expected[1]}")
            expected = ("pin", f"{name}/Q", False)
        tail = trace.source(f"scan_out[{chain}]")
        if expected and tail != expected:
            faults.append(f"chain {chain}: scan_out[{chain}] comes from {tail[1]}, expected {expected[1]}")
    for name, (cell, _) in sorted(instances.items()):
        if SCAN_FLOP.match(cell) and name not in listed:
            faults.append(f"{name}: scan flip-flop in no chain")
    lengths = [len(order) for order in chains.values()]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one")
    return faults


# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

def tie_pin(netlist_text, name, pin, value):
    """The netlist with one pin of one instance tied to a constant."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w$]", name) else re.escape(name) + r"\b"
    pattern = re.compile(r"(\s" + escaped + r"\s*\((?:[^;])*?\." + pin + r"\s*\()([^)]*)(\))", flags=re.S)
    netlist_text, count = pattern.subn(r"\g<1>" + value + r"\g<3>", netlist_text)
    if count != 1:
        raise RunError(f"pin {pin} of {name} not found in the netlist")
    return netlist_text


def apply_case(path, chains, netlist_text):
    """Mutations of a test case, one a line.

    swap CHAIN A B      exchanges two entries of the chain order
    cut CHAIN POSITION  ties that flop's SCD low in the netlist
    enable INDEX PIN    ties an enable of the INDEX-th SRAM (by name) high
    """
    srams = sorted(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\S+)", netlist_text, flags=re.M), key=lambda item: item[1])
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "swap" and len(fields) == 4:
            chain, first, second = (int(field) for field in fields[1:])
            order = chains[chain]
            order[first], order[second] = order[second], order[first]
            print(f"case: chain {chain} positions {first} and {second} exchanged")
        elif fields[0] == "cut" and len(fields) == 3:
            chain, position = int(fields[1]), int(fields[2])
            name = chains[chain][position]
            netlist_text = tie_pin(netlist_text, name, "SCD", "1'b0")
            print(f"case: chain {chain} position {position} ({name}) SCD tied low")
        elif fields[0] == "enable" and len(fields) == 3:
            name = plain_name(srams[int(fields[1])][1])
            netlist_text = tie_pin(netlist_text, name, fields[2], "1'b1")
            print(f"case: {name} {fields[2]} tied high")
        else:
            raise RunError(f"{path}:{number}: unknown mutation '{line.strip()}'")
    return chains, netlist_text


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise RunError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise RunError(f"{command[0]} exited with {result.returncode}, see {log}")


def sram_stubs(cells, pdk_root, path):
    """Port-accurate SRAM stubs from the kit's models, with every output low."""
    text = []
    for cell in sorted(cells):
        model = Path(pdk_root, SRAM_VERILOG, cell + ".v")
        if not model.exists():
            raise RunError(f"no model for {cell} at {model}")
        body = re.search(r"\bmodule\s+" + cell + r"\b(.*?)\bendmodule\b", model.read_text(), flags=re.S).group(1)
        ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body, flags=re.M)
        text.append(f"module {cell} (" + ", ".join(name for _, _, name in ports) + ");")
        for direction, width, name in ports:
            text.append(f"  {direction} {width} {name};")
            if direction == "output":
                text.append(f"  assign {name} = '0;")
        text.append("endmodule\n")
    Path(path).write_text("\n".join(text))


def simulate(netlist, chains, instances, ports, cells, work, pdk_root, threads, timeout):
    srams = sorted((name, cell) for name, (cell, _) in instances.items() if SRAM.match(cell))
    if len(srams) != SRAMS:
        raise RunError(f"{len(srams)} SRAM macros in the netlist, expected {SRAMS}")
    stubs = work / "sram_stubs.v"
    sram_stubs({cell for _, cell in srams}, pdk_root, stubs)
    sram_pins = read_directions([stubs])
    enables = [f"dut.\\{name} .{pin}" for name, cell in srams for pin in ("A_MEN", "B_MEN")
               if pin in sram_pins[cell]]

    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    design = [
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam int CYCLES = {2 * max(lengths) + 64};",
        f"localparam int MEN_COUNT = {len(enables)};",
        instance_text(ports),
        "wire [MEN_COUNT-1:0] sram_men;",
        "assign sram_men = {" + ", ".join(enables) + "};",
    ]
    (work / "scan_shift_design.svh").write_text("\n".join(design) + "\n")

    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--top-module", "scan_shift_tb",
         "-j", str(threads), "--build-jobs", str(threads), "-CFLAGS", "-O1",
         "-I" + str(work), "-Mdir", str(build), "-o", "scan_shift",
         str(HERE / "scan_shift_tb.sv"), str(netlist), str(cells), str(HERE / "sg13g2_slgcp_1.v"), str(stubs)],
        work / "verilator.log", timeout)
    log = work / "simulation.log"
    run([str(build / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"], log, timeout)
    output = log.read_text()
    print(output.rstrip())
    if "SCAN SHIFT PASS" in output:
        return True
    if "SCAN SHIFT FAIL" in output:
        return False
    raise RunError(f"no verdict in {log}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_netlist(odb, path, timeout):
    script = path.with_suffix(".tcl")
    script.write_text(f"set_thread_count 1\nread_db {{{odb}}}\nwrite_verilog {{{path}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], path.with_suffix(".log"), timeout)


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a placed or later netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="netlist written by write_verilog")
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--chains", type=Path, default=REPO / "build" / TOP / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "scan_shift")
    parser.add_argument("--case", type=Path, help="mutation file from tests/cases")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise RunError("PDK_ROOT is not set")
        for tool in ("yosys", "verilator") + (("openroad",) if args.odb else ()):
            if not shutil.which(tool):
                raise RunError(f"{tool} not found")
        args.work.mkdir(parents=True, exist_ok=True)
        netlist = args.work / "netlist.v"
        if args.odb:
            write_netlist(args.odb.resolve(), netlist, args.timeout)
        else:
            shutil.copyfile(args.netlist, netlist)

        chains = read_chains(args.chains)
        text = netlist.read_text()
        if args.case:
            chains, text = apply_case(args.case, chains, text)
            netlist.write_text(text)
        instances, assigns, ports = read_netlist(text)
        bits = port_bits(ports)
        for port in ["clk", "rst_n", "scan_en", "scan_mode"] + [f"scan_{side}[{chain}]" for side in ("in", "out")
                                                                 for chain in range(CHAINS)]:
            if port not in bits:
                raise RunError(f"port {port} not in the netlist")

        cell_models = [args.work / "cells.v", HERE / "sg13g2_slgcp_1.v"]
        run(["yosys", "-q", "-p",
             f"read_liberty -ignore_miss_func {Path(pdk_root, CELL_LIBERTY)}; write_verilog -noattr {cell_models[0]}"],
            args.work / "yosys.log", args.timeout)
        trace = Trace(instances, assigns, read_directions(cell_models))
        faults = check_chains(chains, instances, trace)
        for fault in faults[:20]:
            print(f"FAIL: {fault}")
        if len(faults) > 20:
            print(f"FAIL: {len(faults) - 20} more faults")
        lengths = [len(chains[chain]) for chain in range(CHAINS)]
        print(f"trace: {sum(lengths)} scan flip-flops, chain lengths {lengths}, {len(faults)} faults")

        shifted = simulate(netlist, chains, instances, ports, cell_models[0], args.work, pdk_root, args.threads,
                           args.timeout)
        passed = shifted and not faults
    except (RunError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"SCAN CHECK FAIL: could not run: {error}")
        return 2

    print("SCAN CHECK PASS" if passed else "SCAN CHECK FAIL")
    if args.expect_fail:
        print("expected failure seen" if not passed else "expected failure not seen")
        return 0 if not passed else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
