#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_arrival.py : register clock arrival targets at one corner
# ----------------------------------------------------------------------------
# Reads the register line that scripts/integration_figures.tcl prints on the
# views' parasitics with an sg13g2_buf_4 at the clock port, and judges the
# mean and the spread from the earliest to the latest register.
import argparse
import re
import sys

LINE = re.compile(r"^clock\s+(\w+)\s+registers\s+(\d+)\s+insertion min ([-\d.]+) mean ([-\d.]+) "
                  r"max ([-\d.]+) ns\s+skew ([-\d.]+) ns\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--mean-min", type=float)
    parser.add_argument("--mean-max", type=float, required=True)
    parser.add_argument("--spread-max", type=float, required=True)
    args = parser.parse_args()

    found = []
    with open(args.log) as handle:
        for line in handle:
            if not line.startswith("clock") or " registers " not in line:
                continue
            match = LINE.match(line)
            if not match:
                print(f"FAIL  unparsed register line: {line.rstrip()}")
                return 1
            if match.group(1) == args.corner:
                found.append(match)
    if len(found) != 1:
        print(f"FAIL  {len(found)} register lines for corner {args.corner} in {args.log}")
        return 1

    _, count, earliest, mean, latest, _ = found[0].groups()
    mean = float(mean)
    spread = float(latest) - float(earliest)
    failures = 0
    low = args.mean_min if args.mean_min is not None else float("-inf")
    verdict = "PASS" if low <= mean <= args.mean_max else "FAIL"
    failures += verdict == "FAIL"
    bound = f"{args.mean_min:.3f} to {args.mean_max:.3f}" if args.mean_min is not None else f"at most {args.mean_max:.3f}"
    print(f"{verdict}  mean register arrival, {args.corner}: {mean:.3f} ns ({bound} ns, {count} registers)")
    verdict = "PASS" if spread <= args.spread_max else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  latest minus earliest register arrival, {args.corner}: {spread:.3f} ns "
          f"(at most {args.spread_max:.3f} ns)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
