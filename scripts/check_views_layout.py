# ----------------------------------------------------------------------------
# check_views_layout.py : abstract and netlists against the routed database
# ----------------------------------------------------------------------------
# Run by check_views.py under openroad -python, which brings the odb module.
import argparse
import re
import sys

import odb

GATE_TOLERANCE = 0.001
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]

failures = 0


def verdict(ok, message):
    global failures
    print(("ok    " if ok else "FAIL  ") + message)
    if not ok:
        failures += 1


def microns(value, dbu):
    return value / dbu


def box_key(box):
    return (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max([area for area, layer in mterm.getDefaultAntennaModel().getGateArea()] or [0.0])


def diff_area(mterm):
    return max([area for area, layer in mterm.getDiffArea()] or [0.0])


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)")


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


def read_instances(path, top):
    """{instance: (master, {pin: net})} of the top module of a netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"module {top} not found in {path}")
    instances = {}
    for master, name, body in INSTANCE.findall(match.group(1)):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {plain_name(pin): net.strip() for pin, net in CONNECTION.findall(body)}
        instances[plain_name(name)] = (master, pins)
    return instances


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_abstract(block, master, dbu):
    die = block.getDieArea()

    # Outline
    verdict(master.getType() == "BLOCK", f"lef: class {master.getType()} is BLOCK")
    verdict(die.xMin() == 0 and die.yMin() == 0,
            f"layout: die origin ({microns(die.xMin(), dbu)}, {microns(die.yMin(), dbu)}) is the LEF origin")
    width, height = master.getWidth(), master.getHeight()
    verdict(width == die.dx() and height == die.dy(),
            f"lef: size {microns(width, dbu)} x {microns(height, dbu)} um, "
            f"die {microns(die.dx(), dbu)} x {microns(die.dy(), dbu)} um")

    # Signal pins
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
    mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
    signal_bterms = {name for name, bterm in bterms.items() if bterm.getSigType() not in ("POWER", "GROUND")}
    signal_mterms = {name for name, mterm in mterms.items() if mterm.getSigType() not in ("POWER", "GROUND")}
    missing = sorted(signal_bterms - signal_mterms)
    extra = sorted(signal_mterms - signal_bterms)
    verdict(not missing and not extra,
            f"lef: {len(signal_mterms)} signal pins, layout {len(signal_bterms)}"
            + (f", missing {' '.join(missing[:5])}" if missing else "")
            + (f", not in the layout {' '.join(extra[:5])}" if extra else ""))

    moved = []
    turned = []
    for name in sorted(signal_bterms & signal_mterms):
        bterm, mterm = bterms[name], mterms[name]
        layout_shapes = sorted(box_key(box) for bpin in bterm.getBPins() for box in bpin.getBoxes())
        view_shapes = sorted(box_key(box) for mpin in mterm.getMPins() for box in mpin.getGeometry())
        if layout_shapes != view_shapes:
            moved.append(name)
        if bterm.getIoType() != mterm.getIoType():
            turned.append(name)
    verdict(not moved, f"lef: signal pin shapes equal the layout's on layer and position"
            + (f", {len(moved)} differ: {' '.join(moved[:5])}" if moved else ""))
    verdict(not turned, "lef: signal pin directions equal the layout's"
            + (f", {len(turned)} differ: {' '.join(turned[:5])}" if turned else ""))

    # Pin sides
    wrong_side = []
    for name in sorted(signal_mterms):
        for mpin in mterms[name].getMPins():
            for box in mpin.getGeometry():
                if not (box.xMin() == 0 or box.xMax() == width or box.yMin() == 0 or box.yMax() == height):
                    wrong_side.append(name)
    verdict(not wrong_side, "lef: every signal pin touches an edge of the outline"
            + (f", {len(wrong_side)} do not: {' '.join(wrong_side[:5])}" if wrong_side else ""))

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        mterm = mterms.get(net)
        bterm = bterms.get(net)
        if mterm is None or bterm is None:
            verdict(False, f"lef: supply pin {net} in the view and in the layout")
            continue
        view_shapes = sorted(box_key(box) for mpin in mterm.getMPins() for box in mpin.getGeometry())
        layout_shapes = sorted(box_key(box) for bpin in bterm.getBPins() for box in bpin.getBoxes())
        layers = sorted({shape[0] for shape in view_shapes})
        verdict(mterm.getSigType() == use and layers == [SUPPLY_LAYER],
                f"lef: supply pin {net} is {mterm.getSigType()} on {' '.join(layers)}")
        verdict(view_shapes == layout_shapes,
                f"lef: supply pin {net} has {len(view_shapes)} shapes, layout {len(layout_shapes)}")

    # Obstructions
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(box)
    verdict(all(layer in obstructions for layer in OBSTRUCTION_LAYERS)
            and not any(layer in obstructions for layer in CHIP_LAYERS),
            f"lef: obstructions on {' '.join(sorted(obstructions))}, "
            f"needed on {' '.join(OBSTRUCTION_LAYERS)} and none on {' '.join(CHIP_LAYERS)}")

    def covered(layer, x0, y0, x1, y1):
        return any(box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1
                   for box in obstructions.get(layer, []))

    def layers_of(shape):
        if not shape.isVia():
            return [shape.getTechLayer()]
        for getter in ("getTechVia", "getVia", "getBlockVia"):
            via = getattr(shape, getter)() if hasattr(shape, getter) else None
            if via:
                return [via.getBottomLayer(), via.getTopLayer()]
        return []

    uncovered = []
    shapes = 0
    for net in block.getNets():
        found = []
        wire = net.getWire()
        if wire is not None:
            found.extend(wire_shapes(wire))
        for special in net.getSWires():
            found.extend(special.getWires())
        for shape in found:
            shapes += 1
            layers = layers_of(shape)
            if not layers:
                uncovered.append(net.getName())
            for layer in layers:
                if not covered(layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    uncovered.append(net.getName())
    for inst in block.getInsts():
        bbox = inst.getBBox()
        layers = ["Metal1"] + (["Metal2", "Metal3", "Metal4"] if inst.getMaster().isBlock() else [])
        for layer in layers:
            if not covered(layer, bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()):
                uncovered.append(inst.getName())
    verdict(shapes > 0 and not uncovered,
            f"lef: obstructions cover {shapes} routed shapes and {len(block.getInsts())} instances"
            + (f", {len(uncovered)} outside: {' '.join(sorted(set(uncovered))[:5])}" if uncovered else ""))

    # Antenna figures
    wrong = []
    for name in sorted(signal_bterms & signal_mterms):
        net = bterms[name].getNet()
        gate = diff = 0.0
        if net is not None:
            for iterm in net.getITerms():
                gate += gate_area(iterm.getMTerm())
                diff += diff_area(iterm.getMTerm())
        mterm = mterms[name]
        view_gate, view_diff = gate_area(mterm), diff_area(mterm)
        needed = gate > 0 if mterm.getIoType() == "INPUT" else diff > 0
        if not needed or abs(view_gate - gate) > GATE_TOLERANCE or abs(view_diff - diff) > GATE_TOLERANCE:
            wrong.append(f"{name} ({view_gate:.4f}/{view_diff:.4f} against {gate:.4f}/{diff:.4f})")
    verdict(not wrong, "lef: antenna gate and diffusion areas of every signal pin equal its net's cells"
            + (f", {len(wrong)} differ: {' '.join(wrong[:3])}" if wrong else ""))


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def check_netlists(block, plain, supply, fill_cells):
    top = block.getName()
    placed = {plain_name(inst.getName()): inst for inst in block.getInsts()
              if inst.getMaster().getName() not in fill_cells}
    for path in (plain, supply):
        try:
            instances = read_instances(path, top)
        except (OSError, ValueError) as error:
            verdict(False, f"netlist: {error}")
            continue
        missing = sorted(set(placed) - set(instances))
        extra = sorted(set(instances) - set(placed))
        verdict(not missing and not extra,
                f"netlist {path.rsplit('/', 1)[-1]}: {len(instances)} instances, layout {len(placed)} without fill"
                + (f", missing {' '.join(missing[:3])}" if missing else "")
                + (f", not placed {' '.join(extra[:3])}" if extra else ""))
        if path != supply:
            continue
        unsupplied = []
        for name, inst in placed.items():
            if name not in instances:
                continue
            pins = instances[name][1]
            for mterm in inst.getMaster().getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    expected = "VDD" if mterm.getSigType() == "POWER" else "VSS"
                    if pins.get(mterm.getName()) != expected:
                        unsupplied.append(f"{name}/{mterm.getName()}")
        verdict(not unsupplied,
                f"netlist {path.rsplit('/', 1)[-1]}: every supply pin of every instance on VDD or VSS"
                + (f", {len(unsupplied)} not: {' '.join(unsupplied[:3])}" if unsupplied else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True, help="the abstract view")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--fill", nargs="*", default=[])
    parser.add_argument("--only", choices=["abstract", "netlists"])
    args = parser.parse_args()

    layout_db = odb.dbDatabase.create()
    odb.read_db(layout_db, args.odb)
    block = layout_db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    if args.only in (None, "abstract"):
        view_db = odb.dbDatabase.create()
        odb.read_lef(view_db, args.tech_lef)
        odb.read_lef(view_db, args.lef)
        master = view_db.findMaster(block.getName())
        if master is None:
            verdict(False, f"lef: no macro {block.getName()} in {args.lef}")
        else:
            check_abstract(block, master, dbu)
    if args.only in (None, "netlists"):
        check_netlists(block, args.netlist, args.supply_netlist, set(args.fill))

    print(f"layout checks: {failures} failed")
    sys.exit(1 if failures else 0)


main()
