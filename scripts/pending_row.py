#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pending_row.py : verdict of a project check against its pending row
# ----------------------------------------------------------------------------
# The project's own checks stand in signoff/pending under keys without a
# colon. A failed check whose key is listed is open; a listed key whose
# check passes is a stale row and fails, as sign-off treats its own rows.
import argparse
import sys


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 1)
            if len(words) < 2:
                raise SystemExit(f"FAIL  {path}:{number}: row without a reason")
            rows[words[0]] = words[1]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the check")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if ":" in args.key:
        raise SystemExit(f"FAIL  {args.key}: a project key has no colon")
    rows = read_rows(args.pending)
    listed = args.key in rows

    if args.status == 0 and listed:
        print(f"FAIL  {args.key}: the check passes, so its row in {args.pending} must be removed")
        return 1
    if args.status == 0:
        print(f"PASS  {args.key}")
        return 0
    if listed:
        print(f"OPEN  {args.key}: {rows[args.key]}")
        return 0
    print(f"FAIL  {args.key}: the check failed and has no row in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
