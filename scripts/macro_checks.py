#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_checks.py : the kit's rules where the SRAM layouts count
# ----------------------------------------------------------------------------
# Sign-off reads each SRAM of the kit as a black box, so it judges neither a
# macro's shapes against its neighbour's nor the metal and gates inside a
# macro that add to an input's antenna. These checks read the SRAM layouts.
# A check that does not run to its end fails.
import argparse
import glob
import os
import re
import subprocess
import sys
from collections import Counter

import klayout.db as kdb
import klayout.rdb as krdb

# The windows reach 15 um past each junction, so that the shapes that a cut
# breaks lie outside the 5 um zone where a marker counts.
WINDOW_UM    = 15.0
ZONE_UM      = 5.0
NEIGHBOUR_UM = 50.0


def kit_drc_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("FAIL  PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    if not os.path.isdir(path):
        raise SystemExit(f"FAIL  no kit DRC folder at {path}")
    return path


def kit_sram_gds(name):
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds", name + ".gds")
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  no kit layout for {name}")
    return path


def read_case(path):
    case = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2:
                raise SystemExit(f"FAIL  {path}:{number}: unparsed line")
            case[words[0]] = words[1:]
    return case


def markers(run_dir):
    reports = sorted(glob.glob(os.path.join(run_dir, "*.lyrdb")))
    if not reports:
        raise SystemExit(f"FAIL  no report in {run_dir}")
    found = []
    for path in reports:
        database = krdb.ReportDatabase("")
        database.load(path)
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            boxes = []
            for value in item.each_value():
                if value.is_box():
                    boxes.append(value.box())
                elif value.is_polygon():
                    boxes.append(value.polygon().bbox())
                elif value.is_edge_pair():
                    boxes.append(value.edge_pair().bbox())
                elif value.is_edge():
                    boxes.append(value.edge().bbox())
                elif value.is_path():
                    boxes.append(value.path().bbox())
            if not boxes:
                raise SystemExit(f"FAIL  {path}: a marker of {rule} has no shape")
            box = boxes[0]
            for other in boxes[1:]:
                box = box + other
            found.append((rule, box))
    return reports, found


# ============================================================================
# Junctions
# ============================================================================
def macro_boxes(layout, top, names):
    boxes = []
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name in names:
            boxes.append((cell.name, inst.dbbox()))
    return boxes


def junctions(boxes):
    pairs = []
    for index, (name, box) in enumerate(boxes):
        for other_name, other in boxes[index + 1:]:
            overlap = min(box.top, other.top) - max(box.bottom, other.bottom)
            if overlap <= 0:
                continue
            west, east = (box, other) if box.left < other.left else (other, box)
            space = east.left - west.right
            if space <= NEIGHBOUR_UM:
                pairs.append((west, east, space))
    return sorted(pairs, key=lambda pair: (pair[0].bottom, pair[0].left))


def cut_windows(layout, top, pairs, path):
    windows = []
    holder = layout.create_cell("junctions")
    for number, (west, east, space) in enumerate(pairs):
        bottom = min(west.bottom, east.bottom)
        upper = max(west.top, east.top)
        window = kdb.DBox(west.right - WINDOW_UM, bottom - WINDOW_UM, east.left + WINDOW_UM, upper + WINDOW_UM)
        zone = kdb.DBox(west.right - ZONE_UM, bottom - ZONE_UM, east.left + ZONE_UM, upper + ZONE_UM)
        clip = layout.clip(top.cell_index(), window)
        layout.cell(clip).name = f"junction_{number}"
        holder.insert(kdb.CellInstArray(clip, kdb.Trans()))
        windows.append((window, zone, space))
    options = kdb.SaveLayoutOptions()
    options.select_cell(holder.cell_index())
    layout.write(path, options)
    return windows


def run_junctions(gds, topname, macros, out_dir, parts):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(topname)
    if top is None:
        raise SystemExit(f"FAIL  no cell {topname} in {gds}")
    boxes = macro_boxes(layout, top, set(macros))
    if not boxes:
        raise SystemExit(f"FAIL  no instance of {', '.join(macros)} in {topname}")
    pairs = junctions(boxes)
    print(f"macros in {topname}: {len(boxes)}; neighbours side by side in a row: {len(pairs)}")
    if not pairs:
        raise SystemExit("FAIL  no pair of neighbouring macros found")
    os.makedirs(out_dir, exist_ok=True)
    clip_gds = os.path.join(out_dir, "junctions.gds")
    windows = cut_windows(layout, top, pairs, clip_gds)
    return judge_junctions(clip_gds, windows, out_dir, parts)


def judge_junctions(clip_gds, windows, out_dir, parts):
    run_dir = os.path.join(out_dir, "drc")
    drc = kit_drc_dir()
    log_path = os.path.join(out_dir, "drc.log")
    command = [sys.executable, os.path.join(drc, "run_drc.py"), f"--path={clip_gds}", "--topcell=junctions",
               f"--run_dir={run_dir}", f"--mp={parts}", "--no_density"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    log_text = open(log_path).read()
    if "Total DRC Run time" not in log_text:
        raise SystemExit(f"FAIL  the kit's DRC did not finish (exit {result.returncode}), see {log_path}")
    if not glob.glob(os.path.join(run_dir, "*sg13g2_maximal*.log")):
        raise SystemExit(f"FAIL  the kit's extra rules did not run, see {log_path}")
    reports, found = markers(run_dir)
    failures = 0
    for window, zone, space in windows:
        inside = [(rule, box) for rule, box in found if box.touches(zone)]
        counts = Counter(rule for rule, _ in inside)
        where = f"({zone.left + ZONE_UM:.3f} to {zone.right - ZONE_UM:.3f}, {zone.bottom + ZONE_UM:.3f} to {zone.top - ZONE_UM:.3f}) um"
        if inside:
            failures += 1
            rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
            first = inside[0][1]
            print(f"FAIL  junction {where}, space {space:.3f} um: {len(inside)} markers ({rules}); "
                  f"first at ({first.center().x:.3f}, {first.center().y:.3f})")
        else:
            print(f"ok    junction {where}, space {space:.3f} um: no marker of the main or extra rules")
    outside = len(found) - sum(1 for rule, box in found
                               if any(box.touches(zone) for _, zone, _ in windows))
    print(f"markers outside the junction zones, where the windows cut shapes: {outside}")
    return failures


# ============================================================================
# Antenna
# ============================================================================
# The strict copy of the kit's antenna deck: no diode flag, and a layer's
# ratio is zero once diffusion joins the gate at that layer
STRICT = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(out_dir):
    decks = os.path.join(kit_drc_dir(), "rule_decks")
    text = open(os.path.join(decks, "antenna.drc")).read()
    for pattern, replacement in STRICT:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            raise SystemExit(f"FAIL  the kit's antenna deck has no '{pattern}' to make strict")
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{decks}'", text)
    if count == 0:
        raise SystemExit("FAIL  the kit's antenna deck sets no script_dir")
    path = os.path.join(out_dir, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_antenna(gds, topname, out_dir, threads):
    os.makedirs(out_dir, exist_ok=True)
    deck = strict_deck(out_dir)
    run_dir = os.path.join(out_dir, "antenna")
    os.makedirs(run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*.lyrdb")):
        os.remove(old)
    report = os.path.join(run_dir, "antenna.lyrdb")
    log_path = os.path.join(out_dir, "antenna.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topname}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log_path}.deck"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(report):
        raise SystemExit(f"FAIL  the antenna deck did not finish (exit {result.returncode}), see {log_path}")
    if "Executing rule Ant.i" not in open(log_path).read():
        raise SystemExit(f"FAIL  the antenna deck stopped before its last rule, see {log_path}")
    _, found = markers(run_dir)
    counts = Counter(rule for rule, _ in found)
    for rule, box in found:
        print(f"FAIL  {rule} at ({box.center().x:.3f}, {box.center().y:.3f}) um")
    if found:
        print("markers by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())))
    else:
        print(f"ok    no marker of the strict antenna rules in {topname}")
    return len(found)


# ============================================================================
# Cases
# ============================================================================
def build_case(case_path, out_dir):
    case = read_case(case_path)
    os.makedirs(out_dir, exist_ok=True)
    layout = kdb.Layout()
    top = layout.create_cell("case")
    check = case.get("check", [""])[0]
    if check == "junctions":
        west, east = case["macros"]
        gap = float(case["gap"][0])
        for name in (west, east):
            layout.read(kit_sram_gds(name))
        west_cell = layout.cell(west)
        east_cell = layout.cell(east)
        width = west_cell.dbbox().right
        top.insert(kdb.DCellInstArray(west_cell.cell_index(), kdb.DTrans(0, 0)))
        top.insert(kdb.DCellInstArray(east_cell.cell_index(), kdb.DTrans(width + gap, 0)))
    elif check == "antenna":
        macro = case["macro"][0]
        layout.read(kit_sram_gds(macro))
        cell = layout.cell(macro)
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(0, 0)))
        layer_number, datatype = (int(value) for value in case["wire_layer"][0].split("/"))
        lx, ly, ux, uy = (float(value) for value in case["wire"])
        top.shapes(layout.layer(layer_number, datatype)).insert(kdb.DBox(lx, ly, ux, uy))
    else:
        raise SystemExit(f"FAIL  {case_path}: check must be junctions or antenna")
    path = os.path.join(out_dir, "case.gds")
    layout.write(path)
    return check, path, case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["junctions", "antenna", "case"])
    parser.add_argument("--gds")
    parser.add_argument("--top", default="chukar_bfn")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    if args.gds:
        args.gds = os.path.abspath(args.gds)

    if args.check == "case":
        check, gds, case = build_case(args.case, args.out)
        if check == "junctions":
            failures = run_junctions(gds, "case", case["macros"], args.out, args.threads)
        else:
            failures = run_antenna(gds, "case", args.out, args.threads)
    elif args.check == "junctions":
        if not args.gds or not args.macros:
            raise SystemExit("FAIL  junctions needs --gds and --macros")
        failures = run_junctions(args.gds, args.top, args.macros, args.out, args.threads)
    else:
        if not args.gds:
            raise SystemExit("FAIL  antenna needs --gds")
        failures = run_antenna(args.gds, args.top, args.out, args.threads)

    print(f"{'FAIL' if failures else 'PASS'}  {args.check}: {failures} "
          f"{'faults' if failures != 1 else 'fault'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
