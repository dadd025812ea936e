#!/usr/bin/env python3
import argparse
import csv
import sys


def read(path):
    slacks = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames != ["mode", "kind", "corner", "first", "last", "slack_ps"]:
            sys.exit(f"boundary: {path}: header not read")
        for row in rows:
            key = (row["kind"], row["first"], row["last"])
            slacks[key] = min(float(row["slack_ps"]), slacks.get(key, float("inf")))
    if not slacks:
        sys.exit(f"boundary: {path} holds no path")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    arguments = parser.parse_args()
    flat = read(arguments.flat)
    view = read(arguments.view)

    # the worst flat paths of each kind, with the same path on the views, first of all paths and
    # then of those between registers, whose budgets do not count from the mean clock arrival
    apart = 0
    for kind, between in (("setup", "all"), ("hold", "all"), ("setup", "registers"), ("hold", "registers")):
        worst = sorted((slack, key) for key, slack in flat.items()
                       if key[0] == kind and (between == "all" or ("/" in key[1] and "/" in key[2])))[:arguments.count]
        print(f"{kind}, {between}: flat, views, difference (ps), first and last pin in the top")
        for slack, key in worst:
            if key not in view:
                print(f"  {slack:7.1f}  missing on the views  {key[1]} {key[2]}")
                apart += 1
                continue
            difference = slack - view[key]
            apart += abs(difference) > arguments.tolerance_ps
            print(f"  {slack:7.1f} {view[key]:7.1f} {difference:+6.1f}  {key[1]} {key[2]}")
    print(f"boundary: {apart} of {4 * arguments.count} paths apart by more than {arguments.tolerance_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
