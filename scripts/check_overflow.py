#!/usr/bin/env python3
"""Global-route overflow of a layout, from the router's final congestion table, against a ceiling."""

import argparse
import re
import sys

ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def final_table(path):
    """Rows of the last congestion table in a global-route log, by layer."""
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Layer") and "Congestion" in line]
    if not starts:
        raise ValueError(f"{path}: no congestion table")
    rows = {}
    for line in lines[starts[-1] + 1:]:
        if line.startswith("---"):
            continue
        match = ROW.match(line.strip())
        if not match:
            break
        name, resource, demand, usage, horizontal, vertical, total = match.groups()
        rows[name] = {"resource": int(resource), "demand": int(demand), "total": int(total)}
    if "Total" not in rows:
        raise ValueError(f"{path}: the last congestion table has no Total row")
    layers = sum(row["total"] for name, row in rows.items() if name != "Total")
    if layers != rows["Total"]["total"]:
        raise ValueError(f"{path}: the layers' overflow adds up to {layers}, the Total row says {rows['Total']['total']}")
    return rows


PENDING_KEY = "global_route_overflow"


def pending_keys(path):
    """The project's own keys (no colon) of a pending list."""
    keys = set()
    for line in open(path).read().splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the global-route stage")
    parser.add_argument("--most", type=int, required=True, help="ceiling in tracks")
    parser.add_argument("--pending", help="pending list; a miss under its key global_route_overflow is reported as open")
    args = parser.parse_args()
    try:
        rows = final_table(args.log)
    except (OSError, ValueError) as error:
        print(f"FAIL overflow: {error}")
        return 2
    for name, row in rows.items():
        print(f"{name:6s} demand {row['demand']:7d} of {row['resource']:7d} tracks, overflow {row['total']}")
    total = rows["Total"]["total"]
    if total > args.most:
        print(f"FAIL overflow: {total} tracks, above {args.most}")
        if args.pending and PENDING_KEY in pending_keys(args.pending):
            print(f"OPEN {PENDING_KEY}: the miss above stands in {args.pending}")
            return 0
        return 1
    print(f"PASS overflow: {total} tracks, at most {args.most}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
