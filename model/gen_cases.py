#!/usr/bin/env python3
"""Writes the slice cases of tests/cases from model/cases/*.ops and the
generated op lists below, with the records of the reference model."""

import argparse
import os
import random
import sys

import msr_model

HERE = os.path.dirname(os.path.abspath(__file__))
OPS_DIR = os.path.join(HERE, "cases")
CASE_DIR = os.path.join(HERE, "..", "tests", "cases")

SLICE = 0
QUEUE_DEPTH = 6

# pacing assumed for the credit check: the slice serves one operation at a
# time, a posting for three cycles (its tag write and the hold behind a
# header), and a credit comes back two cycles after its item is taken
POSTING_CYCLES = 3
CREDIT_DELAY = 2


def message(lane, set_index, tag, slice_index=SLICE):
    value = tag << 10 | set_index << 4 | lane << 3 | slice_index
    return msr_model.msg_unhash(value)


class OpList:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.messages = {}
        self.items = []
        self.handle = 0x100

    def define(self, label, lane, set_index, tag):
        self.messages[label] = message(lane, set_index, tag)

    def post(self, cycle, label, last_index, key, cookie, base):
        conn, msg = self.messages[label]
        self.items.append({"kind": "post", "cycle": cycle, "conn": conn, "msg": msg,
                           "last_index": last_index, "key": key, "cookie": cookie,
                           "base": base})

    def hdr(self, cycle, port, label, index, key, handle=None):
        conn, msg = self.messages[label]
        if handle is None:
            handle = self.handle
            self.handle += 1
        self.items.append({"kind": "hdr", "cycle": cycle, "port": port, "conn": conn,
                           "msg": msg, "index": index, "key": key, "handle": handle})


def read_ops(path):
    name = os.path.splitext(os.path.basename(path))[0]
    ops = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if ops is None:
                if not text.startswith("#"):
                    raise ValueError(f"{path}:{number}: first line must be the title comment")
                ops = OpList(name, text.lstrip("#").strip())
                continue
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if words[0] == "message":
                    label, lane, set_index, tag = words[1:]
                    ops.define(label, int(lane), int(set_index), int(tag, 16))
                elif words[0] == "post":
                    cycle, label, last_index, key, cookie, base = words[1:]
                    ops.post(int(cycle), label, int(last_index, 16), int(key, 16),
                             int(cookie, 16), int(base, 16))
                elif words[0] == "hdr":
                    cycle, port, label, index, key = words[1:6]
                    handle = int(words[6], 16) if len(words) > 6 else None
                    ops.hdr(int(cycle), int(port), label, int(index, 16), int(key, 16), handle)
                else:
                    raise ValueError(words[0])
            except (ValueError, KeyError) as problem:
                raise ValueError(f"{path}:{number}: cannot read '{text}' ({problem})")
    return ops


# generated op lists

def r9_distances():
    cases = []
    for distance in range(1, 5):
        for second in ("duplicate", "last"):
            ops = OpList(f"r9_d{distance}_{second}",
                         f"R9: A0, fillers, A1 at distance {distance}, A1 is the {second}")
            ops.define("A", 0, 9, 0x123)
            ops.define("B", 0, 9, 0x456)
            ops.define("C", 1, 9, 0x123)
            ops.post(0, "A", 1, 0xa1, 0x11, 0x1000)
            ops.post(1, "B", 3, 0xb2, 0x22, 0x2000)
            ops.post(2, "C", 3, 0xc3, 0x33, 0x3000)
            start = 10
            ops.hdr(start, 0, "A", 0, 0xa1)
            fillers = ("B", "C", "B")
            for offset in range(1, distance):
                label = fillers[offset - 1]
                ops.hdr(start + offset, offset, label, offset, 0xb2 if label == "B" else 0xc3)
            ops.hdr(start + distance, 7, "A", 0 if second == "duplicate" else 1, 0xa1)
            ops.hdr(start + 8, 1, "A", 1 if second == "duplicate" else 0, 0xa1)
            cases.append(ops)
    return cases


def r6_distances():
    cases = []
    for distance in range(1, 4):
        ops = OpList(f"r6_d{distance}", f"R6: a posting, then headers of its message "
                     f"from distance {distance}")
        ops.define("A", 1, 17, 0x2222)
        ops.define("B", 1, 17, 0x3333)
        ops.post(0, "B", 0, 0x0b, 0xb0, 0x8000)
        ops.post(4, "A", 2, 0x0a, 0xa0, 0x9000)
        for offset, index in enumerate((2, 0, 1)):
            ops.hdr(4 + distance + offset, offset, "A", index, 0x0a)
        ops.hdr(4 + distance + 3, 3, "B", 0, 0x0b)
        cases.append(ops)
    return cases


def long_message():
    ops = OpList("long_message", "a 256-packet message, packets out of order, with copies")
    ops.define("A", 0, 40, 0xabcde)
    ops.define("B", 1, 40, 0xabcde)
    ops.post(0, "A", 0xff, 0x5a5a5a, 0x777777, 0x3fffffff00)
    ops.post(1, "B", 0x3f, 0x1, 0x1, 0x40)
    order = list(range(256))
    random.Random(256).shuffle(order)
    cycle = 5
    for position, index in enumerate(order[:-1]):
        ops.hdr(cycle, position % 8, "A", index, 0x5a5a5a)
        cycle += 1
        if position % 50 == 49:
            ops.hdr(cycle, (position + 3) % 8, "A", order[position - 7], 0x5a5a5a)
            cycle += 1
    ops.hdr(cycle, 2, "A", order[-1], 0x5a5a5a)
    ops.hdr(cycle + 1, 3, "A", order[0], 0x5a5a5a)
    return [ops]


def random_mixed():
    rng = random.Random(1600)
    ops = OpList("random_mixed", "random postings and headers, three messages to each of two sets per lane")
    labels = []
    for number in range(12):
        label = f"M{number}"
        ops.define(label, number % 2, (number // 2) % 2 + 20, 0x100 + number % 5)
        labels.append(label)
    ops.define("U", 0, 20, 0xfff)
    keys = {label: rng.randrange(1 << 24) for label in labels}
    lengths = {label: rng.choice((0, 1, 2, 3, 7)) for label in labels}
    cycle = 0
    posted = []
    for step in range(160):
        cycle += rng.choice((1, 1, 1, 2, 3))
        choice = rng.random()
        if choice < 0.12 or not posted:
            label = rng.choice(labels)
            if label in posted and rng.random() < 0.5:
                keys[label] = rng.randrange(1 << 24)
            ops.post(cycle, label, lengths[label], keys[label], rng.randrange(1 << 24),
                     rng.randrange(1 << 34))
            posted.append(label)
            cycle += 2
        elif choice < 0.15:
            ops.hdr(cycle, rng.randrange(8), "U", 0, 0)
        else:
            label = rng.choice(posted)
            key = keys[label] if rng.random() < 0.95 else keys[label] ^ 1
            index = rng.randrange(lengths[label] + 2)
            ops.hdr(cycle, rng.randrange(8), label, index, key)
    return [ops]


GENERATED = (r9_distances, r6_distances, long_message, random_mixed)


# checks and output

def check_pacing(ops):
    for kind in ("post", "hdr"):
        cycles = [item["cycle"] for item in ops.items if item["kind"] == kind]
        if len(cycles) != len(set(cycles)):
            raise ValueError(f"{ops.name}: two {kind} items share a cycle")

    free_at = 0
    taken = []
    for item in msr_model.arrival_order(ops.items):
        start = max(item["cycle"] + 1, free_at)
        free_at = start + (POSTING_CYCLES if item["kind"] == "post" else 1)
        taken.append((item, start))

    for item, _ in taken:
        held = sum(1 for other, start in taken
                   if other["kind"] == item["kind"]
                   and other["cycle"] <= item["cycle"] < start + CREDIT_DELAY)
        if held > QUEUE_DEPTH:
            raise ValueError(f"{ops.name}: {held} {item['kind']} items outstanding "
                             f"at cycle {item['cycle']}")


def render(ops, source):
    check_pacing(ops)
    records = msr_model.run(ops.items)
    lines = [f"# generated by model/gen_cases.py from {source}, do not edit",
             f"# {ops.title}"]
    if records == msr_model.run(ops.items, lanes=1):
        lines.append("# same records with LANES = 1")
    for item in msr_model.arrival_order(ops.items):
        if item["kind"] == "post":
            lines.append("post {cycle} {conn:x} {msg:x} {last_index:x} {key:x} "
                         "{cookie:x} {base:x}".format(**item))
        else:
            lines.append("hdr {cycle} {port} {conn:x} {msg:x} {index:x} {key:x} "
                         "{handle:x}".format(**item))
    lines.extend(msr_model.format_record(record) for record in records)
    lines.append("end")
    return "\n".join(lines) + "\n"


def all_cases():
    cases = []
    for file_name in sorted(os.listdir(OPS_DIR)):
        if file_name.endswith(".ops"):
            ops = read_ops(os.path.join(OPS_DIR, file_name))
            cases.append((ops, f"model/cases/{file_name}"))
    for generator in GENERATED:
        for ops in generator():
            cases.append((ops, f"{generator.__name__}()"))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASE_DIR, help="folder for the case files")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    names = []
    for ops, source in all_cases():
        file_name = f"{ops.name}.txt"
        with open(os.path.join(args.out, file_name), "w") as handle:
            handle.write(render(ops, source))
        names.append(file_name)
    with open(os.path.join(args.out, "index.txt"), "w") as handle:
        handle.write("# generated by model/gen_cases.py, do not edit\n")
        handle.write("".join(name + "\n" for name in names))
    print(f"{len(names)} cases written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
