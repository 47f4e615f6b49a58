#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views against the signed-off layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent
TOP = "chukar_bfn"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
SRAM_MASTERS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
CORNER_FILES = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Model against block, in ns. Setup, hold and the clock insertion are
# scalars that the writer takes from the block at the model's input slew, so
# only rounding separates them. Clock to output is a table over load: the
# model puts the whole load on the driver, where the block sees it through
# the port's wire, and this grows with the load. The model's one table per
# edge comes from the late arrival. The block's early arrival is lower even
# without derate: the kit's Liberty gives each pin a capacitance range, and
# the early analysis takes its lower end, which makes every clock tree stage
# 1 to 3 % faster. The model may exceed the block's minimum by that much.
TOLERANCE_CHECK = 0.001
TOLERANCE_OUTPUT = [0.002, 0.006]
EARLY_SHARE = 0.04
SECOND_LOAD = 0.060
TIMEOUT = 1800

GROUPS = [
    ("feed_in", re.compile(r"feed_in_(valid|type|last|data\[\d+\])$")),
    ("feed_in_ready", re.compile(r"feed_in_ready$")),
    ("beam_out", re.compile(r"beam_out_(valid|type|last|beam\[\d+\]|data\[\d+\])$")),
    ("beam_out_ready", re.compile(r"beam_out_ready$")),
    ("scan_in", re.compile(r"scan_in\[\d+\]$")),
    ("scan_out", re.compile(r"scan_out\[\d+\]$")),
    ("scan_en", re.compile(r"scan_en$")),
    ("scan_mode", re.compile(r"scan_mode$")),
    ("rst_n", re.compile(r"rst_n$")),
]


class RunError(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.failures = []
        self.count = 0

    def add(self, ok, message):
        self.count += 1
        print(("ok    " if ok else "FAIL  ") + message, flush=True)
        if not ok:
            self.failures.append(message)


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def run(command, env=None, log=None):
    """A tool run from the repository root, its output kept in a log."""
    try:
        result = subprocess.run(command, env=env, cwd=REPO, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise RunError(f"{command[0]} timed out after {TIMEOUT} s")
    if log:
        log.write_text(result.stdout + result.stderr)
    return result


def kit_files(corner):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    cell, suffix = CORNER_FILES[corner]
    # Standard cells as the flow and sign-off time them
    libs = [platform / f"{cell}.lib"]
    libs += [kit / "sg13g2_sram/lib" / f"{master}_{suffix}.lib" for master in SRAM_MASTERS]
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_tech.lef", kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [kit / "sg13g2_sram/lef" / f"{master}.lef" for master in SRAM_MASTERS]
    return libs, lefs


def fill_cells():
    text = (REPO / "flow/backend_settings.tcl").read_text()
    match = re.search(r"^set finish_fill_cells\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise RunError("no finish_fill_cells in flow/backend_settings.tcl")
    return match.group(1).split()


# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# A case file names changes to a copy of the views, and the message that the
# check must then print.

def apply_case(case, views):
    expected = None
    parts = set()
    for raw in case.read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        verb = words[0]
        if verb == "expect":
            expected = line[len("expect"):].strip()
        elif verb == "lib-swap":
            corner, mode, other = words[1:4]
            shutil.copy(views / f"{TOP}_{mode}_{other}.lib", views / f"{TOP}_{mode}_{corner}.lib")
            parts.add(f"timing:{corner}:{mode}")
        elif verb == "lib-shift":
            corner, mode, pin, timing_type, delta = words[1:6]
            path = views / f"{TOP}_{mode}_{corner}.lib"
            path.write_text(shift_liberty(path.read_text(), pin, timing_type, float(delta)))
            parts.add(f"timing:{corner}:{mode}")
        elif verb == "lef-move":
            pin, dx, dy = words[1], float(words[2]), float(words[3])
            path = views / f"{TOP}.lef"
            path.write_text(move_lef_pin(path.read_text(), pin, dx, dy))
            parts.add("abstract")
        elif verb == "lef-size":
            path = views / f"{TOP}.lef"
            text, count = re.subn(r"SIZE \S+ BY \S+ ;", f"SIZE {words[1]} BY {words[2]} ;", path.read_text())
            if count != 1:
                raise RunError("case: no SIZE in the LEF")
            path.write_text(text)
            parts.add("abstract")
        elif verb == "lef-drop-antenna":
            path = views / f"{TOP}.lef"
            path.write_text(drop_lef_antenna(path.read_text(), words[1]))
            parts.add("abstract")
        elif verb == "netlist-unsupply":
            path = views / f"{TOP}_supply.v"
            path.write_text(unsupply(path.read_text(), words[1], words[2]))
            parts.add("netlists")
        elif verb == "sdc-append":
            mode = words[1]
            path = views / f"{TOP}_{mode}.sdc"
            path.write_text(path.read_text() + " ".join(words[2:]) + "\n")
            parts.add(f"sdc:{mode}")
        elif verb == "gds-rename":
            gds_edit(views / f"{TOP}.gds", rename=words[1])
            parts.add("gds")
        elif verb == "gds-box":
            layer, datatype = (int(value) for value in words[1].split("/"))
            gds_edit(views / f"{TOP}.gds", box=(layer, datatype, *(float(value) for value in words[2:6])))
            parts.add("gds")
        else:
            raise RunError(f"case: unknown change '{verb}' in {case}")
    if not expected or not parts:
        raise RunError(f"case: {case} needs a change and an expect line")
    return parts, expected


def shift_liberty(text, pin, timing_type, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise RunError(f"case: no pin {pin} in the model")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end]
    kind = block.find(f"timing_type : {timing_type};")
    if kind < 0:
        raise RunError(f"case: pin {pin} has no {timing_type} arc")
    close = block.find("\n      }", kind)

    def shifted(match):
        values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(1).split(","))
        return f'values("{values}")'

    arc = re.sub(r'values\("([^"]*)"\)', shifted, block[kind:close])
    return text[:start] + block[:kind] + arc + block[close:] + text[end:]


def move_lef_pin(text, pin, dx, dy):
    start = text.find(f"  PIN {pin}\n")
    if start < 0:
        raise RunError(f"case: no pin {pin} in the LEF")
    end = text.find(f"  END {pin}\n", start)

    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"

    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, text[start:end])
    return text[:start] + block + text[end:]


def unsupply(text, instance, pin):
    header = re.search(r"\s\\?" + re.escape(instance) + r"\s+\(", text)
    if not header:
        raise RunError(f"case: no instance {instance} in the supply netlist")
    end = text.find(");", header.end())
    block, count = re.subn(r"(\.\\?" + re.escape(pin) + r"\s*\()\s*\w+\s*\)", r"\1)", text[header.end():end])
    if count != 1:
        raise RunError(f"case: no pin {pin} on {instance} in the supply netlist")
    return text[:header.end()] + block + text[end:]


def drop_lef_antenna(text, pin):
    start = text.find(f"  PIN {pin}\n")
    if start < 0:
        raise RunError(f"case: no pin {pin} in the LEF")
    end = text.find(f"  END {pin}\n", start)
    block = "".join(line for line in text[start:end].splitlines(True) if "ANTENNA" not in line)
    return text[:start] + block + text[end:]


def gds_edit(path, rename=None, box=None):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(TOP)
    if top is None:
        raise RunError(f"case: no cell {TOP} in {path}")
    if rename:
        layout.rename_cell(top.cell_index(), rename)
    if box:
        layer, datatype, x0, y0, x1, y1 = box
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


# ----------------------------------------------------------------------------
# Layout, abstract and netlists
# ----------------------------------------------------------------------------

def check_layout(verdicts, odb_path, views, work, only):
    _, lefs = kit_files("slow")
    command = ["openroad", "-python", "-no_splash", "-exit", str(HERE / "check_views_layout.py"),
               "--odb", str(odb_path), "--lef", str(views / f"{TOP}.lef"), "--tech-lef", str(lefs[0]),
               "--netlist", str(views / f"{TOP}.v"), "--supply-netlist", str(views / f"{TOP}_supply.v"),
               "--fill", *fill_cells()]
    if only:
        command += ["--only", only]
    log = work / f"layout_{only or 'all'}.log"
    result = run(command, log=log)
    failed = 0
    summary = False
    for line in result.stdout.splitlines():
        if line.startswith(("ok    ", "FAIL  ")):
            verdicts.add(line.startswith("ok"), line[6:])
            failed += line.startswith("FAIL")
        elif line.startswith("layout checks:"):
            summary = True
    if not summary or (result.returncode != 0) != (failed > 0):
        verdicts.add(False, f"layout: the check stopped (exit {result.returncode}), see {log}")


def layout_outline(odb_path, work):
    script = work / "outline.py"
    script.write_text(
        "import odb, sys\n"
        "db = odb.dbDatabase.create()\n"
        f"odb.read_db(db, {str(odb_path)!r})\n"
        "block = db.getChip().getBlock()\n"
        "dbu = block.getDbUnitsPerMicron()\n"
        "for name, box in (('die', block.getDieArea()), ('core', block.getCoreArea())):\n"
        "    print(name, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)\n"
        "print('srams', sum(1 for inst in block.getInsts() if inst.getMaster().isBlock()))\n")
    result = run(["openroad", "-python", "-no_splash", "-exit", str(script)])
    found = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ("die", "core", "srams"):
            found[words[0]] = [float(value) for value in words[1:]]
    if set(found) != {"die", "core", "srams"}:
        raise RunError(f"no outline read from {odb_path}")
    return found["die"], found["core"], int(found["srams"][0])


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def gds_dates(path):
    """Count of library and cell records that carry a date."""
    data = path.read_bytes()
    offset = 0
    dated = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise RunError(f"GDS record of length {length} at byte {offset} of {path}")
        if kind in (0x0102, 0x0502) and any(struct.unpack_from(">12H", data, offset + 4)):
            dated += 1
        offset += length
    return dated


def check_gds(verdicts, gds, die, core, srams):
    import klayout.db as db

    dated = gds_dates(gds)
    verdicts.add(dated == 0, f"gds: {dated} library and cell records carry a date")

    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    verdicts.add(tops == [TOP], f"gds: top cells {' '.join(tops)}, expected {TOP} alone")
    top = layout.cell(TOP)
    if top is None:
        return
    box = top.dbbox()
    bounds = [box.left, box.bottom, box.right, box.top]
    inside = (bounds[0] >= die[0] - 1e-6 and bounds[1] >= die[1] - 1e-6
              and bounds[2] <= die[2] + 1e-6 and bounds[3] <= die[3] + 1e-6)
    covers = (bounds[0] <= core[0] and bounds[1] <= core[1] and bounds[2] >= core[2] and bounds[3] >= core[3])
    verdicts.add(inside and covers,
                 "gds: bounding box ({:.3f}, {:.3f}) ({:.3f}, {:.3f}) within the die ({:.3f}, {:.3f}) ({:.3f}, {:.3f}) "
                 "and over the core".format(*bounds, *die))
    empty = []
    placed = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        placed[cell.name] = placed.get(cell.name, 0) + 1
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    macros = sum(count for name, count in placed.items() if name in SRAM_MASTERS)
    verdicts.add(not empty and macros == srams,
                 f"gds: {len(placed)} masters placed, every one drawn, {macros} SRAMs against {srams} in the layout"
                 + (f", empty: {' '.join(sorted(set(empty))[:5])}" if empty else ""))


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def sdc_commands(text):
    """Commands of an SDC, continuation lines joined, comments dropped."""
    commands = []
    pending = ""
    for line in text.splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = (pending + line).strip()
        pending = ""
        if command:
            commands.append(command)
    return commands


def check_sdc(verdicts, views, mode, work):
    sdc = views / f"{TOP}_{mode}.sdc"
    commands = sdc_commands(sdc.read_text())
    outside = [command for command in commands
               if re.match(r"(source|package|load)\b", command) or re.search(r"/opt/|/work/|\$::env", command)]
    verdicts.add(not outside, f"sdc {mode}: {len(commands)} commands, none reads a file"
                 + (f", found: {outside[0][:60]}" if outside else ""))

    libs, _ = kit_files("slow")
    script = work / f"sdc_{mode}.tcl"
    script.write_text(
        "".join(f"read_liberty {lib}\n" for lib in libs)
        + f"read_verilog {views / (TOP + '.v')}\nlink_design {TOP}\n"
        + f"read_sdc {sdc}\n"
        + "set ports [concat [delete_from_list [all_inputs] [get_ports clk]] [all_outputs]]\n"
        + "set untimed {}\n"
        + "foreach port $ports {\n"
        + "    if {[get_property $port slack_max] eq \"INF\" && [get_property $port slack_min] eq \"INF\"} {\n"
        + "        lappend untimed [get_full_name $port]\n"
        + "    }\n"
        + "}\n"
        + "puts \"ports [llength $ports] untimed [llength $untimed] $untimed\"\n"
        + "puts done\n")
    result = run(["sta", "-no_init", "-no_splash", "-exit", str(script)], log=work / f"sdc_{mode}.log")
    output = result.stdout + result.stderr
    warnings = [line for line in output.splitlines() if re.search(r"\b(Warning|Error)\b", line)]
    verdicts.add(result.returncode == 0 and "done" in result.stdout.split() and not warnings,
                 f"sdc {mode}: read by sta on the netlist view alone, {len(warnings)} warnings or errors"
                 + (f": {warnings[0][:80]}" if warnings else ""))
    match = re.search(r"^ports (\d+) untimed (\d+)(.*)$", result.stdout, re.M)
    verdicts.add(match is not None and match.group(2) == "0",
                 f"sdc {mode}: every data port timed" + (f", {match.group(1)} ports, {match.group(2)} untimed"
                                                         f"{match.group(3)[:60]}" if match else ", no count"))


# ----------------------------------------------------------------------------
# Timing model against the block
# ----------------------------------------------------------------------------

def measurement_sdc(sdc_text):
    """The mode's clock, case analysis and exceptions, without port budgets."""
    dropped = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_clock_uncertainty",
               "set_timing_derate", "set_clock_latency", "set_input_transition", "current_design")
    kept = [command for command in sdc_commands(sdc_text) if not command.startswith(dropped)]
    constant = set()
    asynchronous = set()
    for command in kept:
        match = re.match(r"set_case_analysis \S+ \[get_ports \{?([^}\]]+)\}?\]", command)
        if match:
            constant.update(match.group(1).split())
        match = re.match(r"set_max_delay -ignore_clock_latency\s+-from \[get_ports \{?([^}\]]+)\}?\]", command)
        if match:
            asynchronous.update(match.group(1).split())
    return "\n".join(kept) + "\n", constant, asynchronous - constant


def sdc_load(sdc_text):
    loads = set(re.findall(r"set_load -pin_load (\S+)", sdc_text))
    if len(loads) != 1:
        raise RunError(f"output loads in the SDC: {sorted(loads)}, expected one value")
    return float(loads.pop())


def wrapper_netlist(netlist, path):
    """A top that holds the model once, with the block's own ports."""
    text = netlist.read_text()
    match = re.search(r"\bmodule\s+" + TOP + r"\b\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise RunError(f"no module {TOP} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", match.group(2), re.M)
    if not declarations:
        raise RunError(f"no ports in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {TOP}_check ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {TOP} model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def model_slew(lib_text):
    match = re.search(r"input slew of ([0-9.]+) ns", lib_text)
    if not match:
        raise RunError("the model's header gives no input slew")
    return float(match.group(1))


def port_figures(output):
    """{(port, load): {figure: ns}} from a timing run."""
    period = None
    figures = {}
    arrivals = {}
    done = False
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "period":
            period = float(words[1])
        elif words[0] == "port":
            port, direction, load, slack_max, slack_min = words[1:6]

            def number(value):
                return None if value in ("INF", "-INF") or abs(float(value)) > 1e20 else float(value)

            slack_max, slack_min = number(slack_max), number(slack_min)
            if direction == "input":
                entry = {"setup": None if slack_max is None else period - slack_max,
                         "hold": None if slack_min is None else -slack_min}
            else:
                entry = {"clock to output max": None if slack_max is None else period - slack_max,
                         "clock to output min": slack_min}
            figures[(port, float(load))] = entry
        elif words[0] == "arrival":
            arrivals[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "done":
            done = True
    if period is None or not figures or not done:
        raise RunError("timing run ended without its figures")
    return figures, arrivals


def clock_tree_paths(lib_text):
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type : " + kind + r";\s*cell_rise\(scalar\) \{\s*values\(\"([^\"]+)\"\)",
                          lib_text)
        if match:
            found[kind] = float(match.group(1))
    return found


def bounds(figure, load_index, block_value):
    """Allowed range of model minus block for one figure, in ns."""
    if figure in ("setup", "hold"):
        return -TOLERANCE_CHECK, TOLERANCE_CHECK
    tolerance = TOLERANCE_OUTPUT[load_index]
    if figure == "clock to output min":
        return -tolerance, max(tolerance, EARLY_SHARE * block_value)
    return -tolerance, tolerance


def check_timing(verdicts, odb_path, views, corner, mode, work, threads):
    label = f"timing {corner} {mode}"
    lib = views / f"{TOP}_{mode}_{corner}.lib"
    sdc_text = (views / f"{TOP}_{mode}.sdc").read_text()
    lib_text = lib.read_text()
    slew = model_slew(lib_text)
    loads = [sdc_load(sdc_text), SECOND_LOAD]
    libs, lefs = kit_files(corner)

    # One session for each load: a load changed within a session on
    # extracted parasitics was seen to leave stale delays.
    block, model, arrivals = {}, {}, {}
    constraints, constant, asynchronous = measurement_sdc(sdc_text)
    constraints_path = work / f"measure_{mode}.sdc"
    constraints_path.write_text(constraints)
    wrapper = work / "wrapper.v"
    wrapper_netlist(views / f"{TOP}.v", wrapper)
    for side in ("block", "model"):
        for load in loads:
            env = dict(os.environ, CHECK_SIDE=side, CHECK_CONSTRAINTS=str(constraints_path),
                       CHECK_SLEW=str(slew), CHECK_LOADS=str(load))
            if side == "block":
                env.update(CHECK_LEFS=" ".join(map(str, lefs)), CHECK_LIBS=" ".join(map(str, libs)),
                           CHECK_ODB=str(odb_path), CHECK_SPEF=str(views / f"{TOP}_{corner}.spef"))
                command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads)]
            else:
                env.update(CHECK_MODEL=str(lib), CHECK_WRAPPER=str(wrapper), CHECK_TOP=f"{TOP}_check")
                command = ["sta", "-no_init", "-no_splash", "-exit"]
            log = work / f"timing_{corner}_{mode}_{side}_{load * 1000:.0f}fF.log"
            result = run(command + [str(HERE / "check_views_timing.tcl")], env=env, log=log)
            if result.returncode != 0:
                raise RunError(f"{label}: the {side} run failed (exit {result.returncode}), see {log}")
            figures, found = port_figures(result.stdout)
            (block if side == "block" else model).update(figures)
            if side == "block":
                arrivals = found

    if set(block) != set(model):
        verdicts.add(False, f"{label}: ports differ, block only {sorted(set(block) - set(model))[:3]}, "
                     f"model only {sorted(set(model) - set(block))[:3]}")
        return

    for index, load in enumerate(loads):
        summary = {}
        for (port, port_load), figures in block.items():
            if port_load != load or port in constant or port in asynchronous:
                continue
            group = group_of(port)
            if group is None:
                verdicts.add(False, f"{label}: port {port} belongs to no group")
                continue
            for figure, block_value in figures.items():
                model_value = model[(port, load)][figure]
                entry = summary.setdefault((group, figure), {"ports": 0, "block": [], "model": [], "worst": None,
                                                             "outside": [], "one_sided": []})
                entry["ports"] += 1
                if block_value is None and model_value is None:
                    continue
                if block_value is None or model_value is None:
                    entry["one_sided"].append(port)
                    continue
                entry["block"].append(block_value)
                entry["model"].append(model_value)
                low, high = bounds(figure, index, block_value)
                difference = model_value - block_value
                if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
                    entry["worst"] = (difference, port, low, high)
                if not low <= difference <= high:
                    entry["outside"].append(port)
        for (group, figure), entry in sorted(summary.items()):
            if not entry["block"] and not entry["one_sided"]:
                continue
            pick = min if figure == "clock to output min" else max
            message = f"{label}: {group} {figure} at {load * 1000:.0f} fF, {entry['ports']} ports"
            if entry["block"]:
                difference, port, low, high = entry["worst"]
                message += (f", block {pick(entry['block']):.3f} ns, model {pick(entry['model']):.3f} ns, "
                            f"largest difference {difference * 1000:+.1f} ps ({port}), "
                            f"allowed {low * 1000:+.1f} to {high * 1000:+.1f} ps")
            if entry["outside"]:
                message += f", outside: {' '.join(entry['outside'][:3])}"
            if entry["one_sided"]:
                message += f", timed on one side only: {' '.join(entry['one_sided'][:3])}"
            verdicts.add(not entry["outside"] and not entry["one_sided"], message)

    # Asynchronous inputs carry no arc in the model
    for port in sorted(asynchronous):
        block_pin = re.search(r'pin\("' + re.escape(port) + r'"\) \{(.*?)\n    \}', lib_text, re.S)
        verdicts.add(block_pin is not None and "timing()" not in block_pin.group(1),
                     f"{label}: {port} left untimed in the model, it is bounded inside by a maximum delay")

    # Clock insertion that the model states at its clock pin
    paths = clock_tree_paths(lib_text)
    if "registers" not in arrivals or len(paths) != 2:
        verdicts.add(False, f"{label}: clock insertion missing, block {sorted(arrivals)}, model {sorted(paths)}")
        return
    earliest = min(times[0] for times in arrivals.values())
    latest = max(times[1] for times in arrivals.values())
    difference = max(abs(paths["min_clock_tree_path"] - earliest), abs(paths["max_clock_tree_path"] - latest))
    verdicts.add(difference <= TOLERANCE_CHECK,
                 f"{label}: clock insertion {earliest:.3f} to {latest:.3f} ns at the block's clock pins, "
                 f"model {paths['min_clock_tree_path']:.3f} to {paths['max_clock_tree_path']:.3f} ns")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder with the database and views/")
    parser.add_argument("--source", default="6_1_eco", help="database the views were written from")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--case", help="a bad case from tests/cases to apply to a copy of the views")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--only", nargs="+", help="parts to run: abstract netlists gds sdc:MODE timing:CORNER:MODE")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    odb_path = build / f"{args.source}.odb"
    views = build / "views"
    work = build / "views_check" / (Path(args.case).stem if args.case else "views")
    verdicts = Verdicts()
    expected = None
    try:
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        needed = [odb_path, views / f"{TOP}.gds", views / f"{TOP}.lef", views / f"{TOP}.v",
                  views / f"{TOP}_supply.v"]
        needed += [views / f"{TOP}_{corner}.spef" for corner in CORNERS]
        needed += [views / f"{TOP}_{mode}.sdc" for mode in MODES]
        needed += [views / f"{TOP}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
        missing = [str(path) for path in needed if not path.exists()]
        if missing:
            raise RunError(f"missing {' '.join(missing)}")

        parts = set(args.only) if args.only else None
        if args.case:
            copy = work / "views"
            copy.mkdir()
            for path in views.iterdir():
                if path.is_file():
                    os.symlink(path, copy / path.name)
            case = Path(args.case)
            for line in case.read_text().splitlines():
                words = line.split("#", 1)[0].split()
                if words and words[0] != "expect":
                    # Only the views that the case changes are copied.
                    for name in case_targets(words):
                        target = copy / name
                        target.unlink()
                        shutil.copy(views / name, target)
            parts, expected = apply_case(case, copy)
            views = copy
            print(f"case {case.name}: {' '.join(sorted(parts))}")

        def wanted(part):
            return parts is None or part in parts

        die, core, srams = layout_outline(odb_path, work)
        if wanted("abstract") and wanted("netlists"):
            check_layout(verdicts, odb_path, views, work, None)
        elif wanted("abstract"):
            check_layout(verdicts, odb_path, views, work, "abstract")
        elif wanted("netlists"):
            check_layout(verdicts, odb_path, views, work, "netlists")
        if wanted("gds"):
            check_gds(verdicts, views / f"{TOP}.gds", die, core, srams)
        for mode in MODES:
            if wanted(f"sdc:{mode}"):
                check_sdc(verdicts, views, mode, work)
        for corner in CORNERS:
            for mode in MODES:
                if wanted(f"timing:{corner}:{mode}"):
                    check_timing(verdicts, odb_path, views, corner, mode, work, args.threads)
    except RunError as error:
        verdicts.add(False, f"check could not run: {error}")

    if verdicts.count == 0:
        verdicts.add(False, "check_views: nothing was checked")
    failed = len(verdicts.failures)
    print(f"check_views: {verdicts.count - failed} passed, {failed} failed")
    if args.expect_fail:
        caught = expected is not None and any(expected in failure for failure in verdicts.failures)
        print(f"check_views: case {'caught' if caught else 'NOT caught'}: expected '{expected}'")
        return 0 if caught else 1
    return 1 if failed else 0


def case_targets(words):
    verb = words[0]
    if verb in ("lib-swap", "lib-shift"):
        return [f"{TOP}_{words[2]}_{words[1]}.lib"]
    if verb.startswith("lef-"):
        return [f"{TOP}.lef"]
    if verb.startswith("netlist-"):
        return [f"{TOP}_supply.v"]
    if verb.startswith("sdc-"):
        return [f"{TOP}_{words[1]}.sdc"]
    if verb.startswith("gds-"):
        return [f"{TOP}.gds"]
    return []


if __name__ == "__main__":
    sys.exit(main())
