#!/usr/bin/env python3
"""CI check of the routed levels: no router DRC marker, no unrouted net, and no
negative setup or hold slack at SS or FF unless signoff/pending lists it.

Reads build/LEVEL/reports/summary_route.txt of each level given. A missing
file or key fails. A pending row whose item passes also fails, so that the
list stays true."""
import sys
from pathlib import Path

ITEMS = {
    "router_markers": lambda v: v == 0,
    "unrouted_nets": lambda v: v == 0,
    "antenna_nets": lambda v: v == 0,
    "setup_wns_slow_ps": lambda v: v >= 0,
    "hold_wns_slow_ps": lambda v: v >= 0,
    "setup_wns_fast_ps": lambda v: v >= 0,
    "hold_wns_fast_ps": lambda v: v >= 0,
}


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    build = Path(sys.argv[1])
    pending_file = sys.argv[2]
    levels = sys.argv[3:]
    pending = read_pending(pending_file)
    failed = False
    for level in levels:
        summary = build / level / "reports" / "summary_route.txt"
        if not summary.is_file():
            print(f"FAIL {level}: {summary} is missing")
            failed = True
            continue
        values = {}
        for line in summary.read_text().splitlines():
            parts = line.split()
            if len(parts) >= 2:
                values[parts[0]] = parts[1]
        for item, good in ITEMS.items():
            key = f"route-{level}-{item}"
            if item not in values:
                print(f"FAIL {key}: not in {summary}")
                failed = True
                continue
            try:
                value = float(values[item])
            except ValueError:
                print(f"FAIL {key}: unreadable value {values[item]!r}")
                failed = True
                continue
            if good(value):
                if key in pending:
                    print(f"FAIL {key} {value:g}: passes, but signoff/pending lists it: remove the row")
                    failed = True
                else:
                    print(f"ok   {key} {value:g}")
            elif key in pending:
                print(f"open {key} {value:g}: {pending[key]}")
            else:
                print(f"FAIL {key} {value:g}: not met and not in signoff/pending")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
