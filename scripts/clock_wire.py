# ----------------------------------------------------------------------------
# clock_wire.py : routed clock tree wire by layer from a DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def part_of(name):
    """Part of the revision 1.2 tree that a net belongs to"""
    if name == "clk" or name.startswith(("ctree_feeder", "ctree_sram")):
        return "trunk"
    name = name.removesuffix("_net")
    if "_l1_" in name:
        return "leaf"
    if "_l2_" in name or name.split("_", 2)[2].startswith("t") or name.endswith("_drive"):
        return "column"
    return "trunk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("clock_wire: no NETS section in the DEF")

    lengths = defaultdict(float)
    nets = defaultdict(int)
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0].replace("\\", "")
        if not name.startswith("ctree_") and name != "clk":
            continue
        part = part_of(name)
        nets[part] += 1
        for statement in re.split(r"\b(?:ROUTED|NEW)\s+", block)[1:]:
            layer = statement.split()[0]
            points = POINT.findall(statement)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    lengths[(part, layer)] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
    if not nets:
        sys.exit("clock_wire: no tree nets in the DEF")

    layers = sorted({layer for _, layer in lengths})
    print("wire     part     nets  " + "  ".join(f"{layer:>8}" for layer in layers) + "     total um")
    for part in ("trunk", "column", "leaf"):
        row = [lengths[(part, layer)] for layer in layers]
        print(f"wire     {part:<7} {nets[part]:5d}  " + "  ".join(f"{value:8.0f}" for value in row)
              + f"  {sum(row):11.0f}")
    total = [sum(lengths[(part, layer)] for part in ("trunk", "column", "leaf")) for layer in layers]
    print(f"wire     total   {sum(nets.values()):5d}  " + "  ".join(f"{value:8.0f}" for value in total)
          + f"  {sum(total):11.0f}")


if __name__ == "__main__":
    main()
