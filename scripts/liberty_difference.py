#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_difference.py : largest timing change between two block models
# ----------------------------------------------------------------------------
#
# For each pair of files, every timing table of every pin and arc is compared
# value by value. The largest change of each table kind (delay, transition,
# setup, hold) is printed with its pin. A pin or arc that only one file has
# is an error.

import argparse
import re
import sys


def read_tables(path):
    tables = {}
    pin = None
    arc = None
    group = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if found:
                pin = found.group(1)
                arc = None
                continue
            found = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
            if found:
                arc = (found.group(1), arc[1] if arc else "")
                continue
            found = re.match(r'timing_type\s*:\s*"?(\w+)"?', stripped)
            if found:
                arc = (arc[0] if arc else "", found.group(1))
                continue
            found = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(', stripped)
            if found:
                group = found.group(1)
                continue
            found = re.match(r'values\s*\(\s*"([^)]*)"\s*\)', stripped)
            if found and group and pin:
                text = found.group(1).replace('"', "").replace("\\", "")
                values = [float(value) for value in re.split(r"[,\s]+", text) if value]
                tables[(pin, arc, group)] = values
                group = None
    return tables


def kind(arc, group):
    if group.endswith("constraint"):
        return "hold" if "hold" in arc[1] else "setup"
    return "delay" if group.startswith("cell") else "transition"


def main():
    parser = argparse.ArgumentParser(description="largest timing change between two block models")
    parser.add_argument("--pair", action="append", required=True, help="OLD.lib=NEW.lib")
    args = parser.parse_args()

    failed = 0
    for pair in args.pair:
        old_path, new_path = pair.split("=")
        old = read_tables(old_path)
        new = read_tables(new_path)
        if not old:
            print(f"error: no timing table in {old_path}")
            return 1
        if set(old) != set(new):
            for key in sorted(set(old) ^ set(new)):
                print(f"error: {key} in one model only")
            failed += 1
            continue
        worst = {}
        for key, values in old.items():
            if len(values) != len(new[key]):
                print(f"error: {key} changed size")
                failed += 1
                continue
            change = max(abs(a - b) for a, b in zip(values, new[key]))
            name = kind(key[1], key[2])
            if name not in worst or change > worst[name][0]:
                worst[name] = (change, key[0])
        print(f"{new_path}: " + ", ".join(
            f"{name} {worst[name][0] * 1000:.1f} ps ({worst[name][1]})" for name in sorted(worst)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
