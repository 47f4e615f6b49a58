#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_activity.py : net activity of a simulated scan shift
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys
from pathlib import Path

# The shift check's own module is imported without leaving a cache beside it.
sys.dont_write_bytecode = True
from run_shift import (CELL_LIBERTY, CHAINS, HERE, SCAN_FLOP, SRAM, SRAMS, RunError, instance_text, port_bits,
                       read_chains, read_directions, read_netlist, run, sram_stubs, write_netlist)

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def design_header(chains, instances, ports, window, stubs):
    """Parameters, instance, SRAM enables and scan flip-flop outputs for the bench."""
    srams = sorted((name, cell) for name, (cell, _) in instances.items() if SRAM.match(cell))
    if len(srams) != SRAMS:
        raise RunError(f"{len(srams)} SRAM macros in the netlist, expected {SRAMS}")
    sram_pins = read_directions([stubs])
    enables = [reference(name, pin) for name, cell in srams for pin in ("A_MEN", "B_MEN")
               if pin in sram_pins[cell]]

    flops = [name for chain in range(CHAINS) for name in chains[chain]]
    for name in flops:
        if name not in instances or not SCAN_FLOP.match(instances[name][0]):
            raise RunError(f"chain entry {name} is not a scan flip-flop of the netlist")
        if "Q" not in instances[name][1]:
            raise RunError(f"scan flip-flop {name} has no Q connection")

    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    lines = [
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam int FILL = {max(lengths)};",
        f"localparam int WINDOW = {window};",
        f"localparam int MEN_COUNT = {len(enables)};",
        f"localparam int FLOPS = {len(flops)};",
        instance_text(ports),
        "wire [MEN_COUNT-1:0] sram_men;",
        "assign sram_men = {" + ", ".join(enables) + "};",
        "wire [FLOPS-1:0] scan_q;",
        "assign scan_q = {" + ", ".join(reference(name, "Q") for name in flops) + "};",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift random data through every chain and dump the net activity.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="netlist written by write_verilog")
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--window", type=int, default=2000, help="shift cycles in the dump")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise RunError("PDK_ROOT is not set")
        for tool in ("yosys", "verilator") + (("openroad",) if args.odb else ()):
            if not shutil.which(tool):
                raise RunError(f"{tool} not found")
        if args.window < 1000:
            raise RunError(f"a window of {args.window} cycles is below 1000")
        args.work.mkdir(parents=True, exist_ok=True)
        netlist = args.work / "netlist.v"
        if args.odb:
            write_netlist(args.odb.resolve(), netlist, args.timeout)
        else:
            shutil.copyfile(args.netlist, netlist)

        chains = read_chains(args.chains)
        instances, _, ports = read_netlist(netlist.read_text())
        bits = port_bits(ports)
        for port in ["clk", "rst_n", "scan_en", "scan_mode"] + [f"scan_{side}[{chain}]" for side in ("in", "out")
                                                                 for chain in range(CHAINS)]:
            if port not in bits:
                raise RunError(f"port {port} not in the netlist")

        # Cell and SRAM models
        cells = args.work / "cells.v"
        run(["yosys", "-q", "-p",
             f"read_liberty -ignore_miss_func {Path(pdk_root, CELL_LIBERTY)}; write_verilog -noattr {cells}"],
            args.work / "yosys.log", args.timeout)
        stubs = args.work / "sram_stubs.v"
        srams = {cell for cell, _ in instances.values() if SRAM.match(cell)}
        sram_stubs(srams, pdk_root, stubs)
        (args.work / "shift_activity_design.svh").write_text(
            design_header(chains, instances, ports, args.window, stubs))

        # Build and run
        # Nets named _123_ are traced only with --trace-underscore, and the
        # depth stops the dump at the cell pins, above the models' own nets.
        # The trace declarations are compiled without optimization, because
        # at -O1 each of their files takes about ten minutes.
        build = args.work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-depth", "2",
             "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-initial", "unique", "--top-module", "shift_activity_tb",
             "-j", str(args.threads), "--build-jobs", str(args.threads), "-CFLAGS", "-O0",
             "-I" + str(args.work), "-Mdir", str(build), "-o", "shift_activity",
             str(HERE / "shift_activity_tb.sv"), str(netlist), str(cells), str(HERE / "sg13g2_slgcp_1.v"),
             str(stubs)],
            args.work / "verilator.log", args.timeout)
        dump = args.work / "shift.vcd"
        dump.unlink(missing_ok=True)
        log = args.work / "simulation.log"
        run([str(build / "shift_activity"), "+verilator+rand+reset+2", "+verilator+seed+7", f"+dump={dump}"],
            log, args.timeout)
        output = log.read_text()
        print(output.rstrip())
        if not dump.exists() or dump.stat().st_size == 0:
            raise RunError(f"no activity written to {dump}")
        print(f"dump    {dump} ({dump.stat().st_size / 1e6:.1f} MB)")
        if "SHIFT ACTIVITY PASS" in output:
            return 0
        if "SHIFT ACTIVITY FAIL" in output:
            return 1
        raise RunError(f"no verdict in {log}")
    except (RunError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"SHIFT ACTIVITY FAIL: could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
