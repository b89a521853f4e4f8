#!/usr/bin/env python3
"""Transaction-level reference model of one Nanchang-MSR slice."""

import argparse
import sys

LANES = 2
SETS = 64
WAYS = 2
ROW = 256

CONN_MASK = (1 << 24) - 1
MSG_MASK = (1 << 14) - 1
BASE_MASK = (1 << 34) - 1
HANDLE_MASK = (1 << 58) - 1

CPL_DONE = 0
CPL_REJECT_FULL = 1
CPL_REJECT_DUPLICATE = 2


def msg_hash(conn, msg):
    mixed = ((conn >> 3) << 14) | msg
    folded = 0
    for shift in range(0, 24, 3):
        folded ^= (conn >> shift) & 7
    return ((mixed ^ (mixed >> 14)) << 3) | folded


def msg_unhash(value):
    """Inverse of msg_hash: the (conn, msg) pair whose H is value."""
    mixed_hash = value >> 3
    mixed = mixed_hash ^ (mixed_hash >> 14) ^ (mixed_hash >> 28)
    msg = mixed & MSG_MASK
    conn_high = mixed >> 14
    folded = 0
    for shift in range(0, 21, 3):
        folded ^= (conn_high >> shift) & 7
    conn = (conn_high << 3) | ((value & 7) ^ folded)
    assert msg_hash(conn, msg) == value
    return conn, msg


def split_hash(value):
    return {
        "slice": value & 7,
        "lane": (value >> 3) & 1,
        "set": (value >> 4) & (SETS - 1),
        "tag": value >> 10,
    }


def placement_record(placed, duplicate, miss, last, address, handle):
    return (placed | duplicate << 1 | miss << 2 | last << 3
            | (address & BASE_MASK) << 4 | (handle & HANDLE_MASK) << 38)


def completion_record(code, cookie, msg, conn):
    return code | cookie << 2 | msg << 26 | conn << 40


class Slot:
    def __init__(self, tag, post):
        self.tag = tag
        self.post = post
        self.row = [index > post["last_index"] for index in range(ROW)]


class Lane:
    def __init__(self):
        self.sets = [[None] * WAYS for _ in range(SETS)]

    def find(self, set_index, tag):
        for way, slot in enumerate(self.sets[set_index]):
            if slot is not None and slot.tag == tag:
                return way
        return None


class Slice:
    def __init__(self, lanes=LANES):
        self.lanes = [Lane() for _ in range(lanes)]
        self.records = []

    def lane_of(self, fields):
        return self.lanes[fields["lane"] if len(self.lanes) == 2 else 0]

    def tag_of(self, fields):
        # one lane keeps H[3] beside the tag
        if len(self.lanes) == 2:
            return fields["tag"]
        return fields["tag"] << 1 | fields["lane"]

    def posting(self, post):
        fields = split_hash(msg_hash(post["conn"], post["msg"]))
        lane = self.lane_of(fields)
        tag = self.tag_of(fields)
        ways = lane.sets[fields["set"]]

        if lane.find(fields["set"], tag) is not None:
            code = CPL_REJECT_DUPLICATE
        elif all(slot is not None for slot in ways):
            code = CPL_REJECT_FULL
        else:
            ways[ways.index(None)] = Slot(tag, post)
            return
        self.records.append(("cpl", None, completion_record(
            code, post["cookie"], post["msg"], post["conn"])))

    def header(self, hdr):
        fields = split_hash(msg_hash(hdr["conn"], hdr["msg"]))
        lane = self.lane_of(fields)
        tag = self.tag_of(fields)
        way = lane.find(fields["set"], tag)
        slot = None if way is None else lane.sets[fields["set"]][way]
        index = hdr["index"]
        port = hdr["port"]

        if slot is None or slot.post["key"] != hdr["key"]:
            record = placement_record(0, 0, 1, 0, 0, hdr["handle"])
            self.records.append(("plc", port, record))
            return
        if slot.row[index]:
            record = placement_record(0, 1, 0, 0, 0, hdr["handle"])
            self.records.append(("plc", port, record))
            return

        slot.row[index] = True
        done = all(slot.row)
        address = slot.post["base"] + index
        record = placement_record(1, 0, 0, int(done), address, hdr["handle"])
        self.records.append(("plc", port, record))
        if done:
            post = slot.post
            self.records.append(("cpl", None, completion_record(
                CPL_DONE, post["cookie"], post["msg"], post["conn"])))
            lane.sets[fields["set"]][way] = None


POST_FIELDS = ("cycle", "conn", "msg", "last_index", "key", "cookie", "base")
HDR_FIELDS = ("cycle", "port", "conn", "msg", "index", "key", "handle")
DECIMAL = ("cycle", "port")


def parse_case(lines):
    """Items and expected records of a case file."""
    items = []
    expected = []
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if ended:
            raise ValueError(f"line {number}: text after end")
        kind = words[0]
        if kind in ("post", "hdr"):
            names = POST_FIELDS if kind == "post" else HDR_FIELDS
            if len(words) != len(names) + 1:
                raise ValueError(f"line {number}: {kind} takes {len(names)} fields")
            item = {"kind": kind, "line": number}
            for name, word in zip(names, words[1:]):
                item[name] = int(word, 10 if name in DECIMAL else 16)
            items.append(item)
        elif kind == "expect_plc" and len(words) == 3:
            expected.append(("plc", int(words[1], 10), int(words[2], 16)))
        elif kind == "expect_cpl" and len(words) == 2:
            expected.append(("cpl", None, int(words[1], 16)))
        elif kind == "end" and len(words) == 1:
            ended = True
        else:
            raise ValueError(f"line {number}: cannot read '{line.strip()}'")
    if not ended:
        raise ValueError("no end line")
    return items, expected


def arrival_order(items):
    # postings go first within a cycle, each input keeps its own order
    return sorted(items, key=lambda item: (item["cycle"], item["kind"] != "post"))


def run(items, lanes=LANES):
    model = Slice(lanes)
    for item in arrival_order(items):
        if item["kind"] == "post":
            model.posting(item)
        else:
            model.header(item)
    return model.records


def format_record(record):
    kind, port, value = record
    if kind == "plc":
        return f"expect_plc {port} {value:024x}"
    return f"expect_cpl {value:016x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case file")
    parser.add_argument("--check", action="store_true",
                        help="compare with the expect lines of the case")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=LANES)
    args = parser.parse_args()

    try:
        with open(args.case) as handle:
            items, expected = parse_case(handle.readlines())
    except (OSError, ValueError) as problem:
        print(f"{args.case}: {problem}", file=sys.stderr)
        return 1
    records = run(items, args.lanes)

    if not args.check:
        for record in records:
            print(format_record(record))
        return 0

    if not expected:
        print(f"{args.case}: no expect lines", file=sys.stderr)
        return 1
    for position in range(max(len(records), len(expected))):
        got = format_record(records[position]) if position < len(records) else "nothing"
        want = format_record(expected[position]) if position < len(expected) else "nothing"
        if got != want:
            print(f"{args.case}: record {position}: model gives '{got}', "
                  f"case expects '{want}'", file=sys.stderr)
            return 1
    print(f"{args.case}: {len(records)} records match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
