#!/usr/bin/env python3
"""Counts the cells that an ECO added, resized, moved and removed, level by
level, from the DEF of the start and of the revision."""
import argparse
import fnmatch
import os
import sys

# physical cells, which the ECO takes out and lays again
PHYSICAL = ["FILLER*", "TAPCELL*", "DECAP*"]
EDIT_SHARE_MAX = 3.0


def components(path):
    """Master, place and orientation of every instance but the physical cells."""
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    cells = {}
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL):
                continue
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (words[at + 2], words[at + 3], words[at + 5])
            cells[name] = (master, place)
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    if not cells:
        sys.exit(f"{path}: no instances")
    return cells


def count(start, revision):
    figures = {"cells": len(start), "added": 0, "resized": 0, "moved": 0, "removed": 0}
    for name, (master, place) in revision.items():
        if name not in start:
            figures["added"] += 1
            continue
        if start[name][0] != master:
            figures["resized"] += 1
        if start[name][1] != place:
            figures["moved"] += 1
    figures["removed"] = sum(1 for name in start if name not in revision)
    figures["share"] = 100.0 * (figures["added"] + figures["moved"]) / figures["cells"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "START_DEF", "REVISED_DEF"))
    args = parser.parse_args()

    rows = [(name, count(components(start), components(revised))) for name, start, revised in args.level]
    heads = ["level", "A0 cells", "added", "resized", "moved", "removed", "added and moved"]
    lines = [[name, f"{f['cells']:,}", f"{f['added']:,}", f"{f['resized']:,}", f"{f['moved']:,}",
              f"{f['removed']:,}", f"{f['share']:.2f}%"] for name, f in rows]
    widths = [max(len(row[column]) for row in [heads] + lines) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)))
    print(rule)
    for line in lines:
        print("  ".join([line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]))
    print(rule)

    missed = 0
    for name, figures in rows:
        if figures["share"] > EDIT_SHARE_MAX:
            print(f"MISS {name}: {figures['share']:.2f}% of A0's cells added or moved, at most {EDIT_SHARE_MAX:g}%")
            missed += 1
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
