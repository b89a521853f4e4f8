#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist in Verilator."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = {"msr_slice": 2, "msr_top": 17}
VTS = ("RVT", "LVT", "SLVT")
LIB_GROUPS = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
              "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
              "SEQ_{vt}_TT_nldm_220123.lib")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.?)")


def fail(message):
    print(f"scan_sim FAIL {message}")
    sys.exit(1)


def masters_of(netlist):
    """Instance count and whether every instance has no pins, by master."""
    found = {}
    keywords = {"module", "input", "output", "wire", "assign", "inout", "endmodule", "reg"}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match or match.group(1) in keywords:
                continue
            count, pinless = found.get(match.group(1), (0, True))
            found[match.group(1)] = (count + 1, pinless and match.group(3) == ")")
    return found


def chain_lengths(report):
    lengths = []
    slice_lengths = []
    with open(report) as text:
        next(text)
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and fields[0].isdigit():
                lengths.append(int(fields[1]))
            elif line.startswith("slice chains"):
                slice_lengths = [int(value) for value in line.split(":")[0].split()[2:]]
    return lengths, slice_lengths


def module_names(path):
    with open(path) as text:
        return set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text.read(), re.M))


def statements(netlist):
    """Each statement of a netlist, whitespace folded, escaped names kept."""
    buffer = []
    with open(netlist) as text:
        for line in text:
            buffer.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(buffer)
                buffer = []


NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+" + NAME + r"\s*=\s*" + NAME + r"\s*;")


class Netlist:
    """Drivers of the nets that a scan chain can pass through."""

    def __init__(self, path):
        self.driver = {}
        self.alias = {}
        self.instances = {}
        for statement in statements(path):
            match = ASSIGN.match(statement)
            if match:
                self.alias[match.group(1)] = match.group(2)
                continue
            match = INSTANCE.match(statement)
            if not match or "." not in statement:
                continue
            master, name = match.group(1), match.group(2)
            pins = {}
            for pin, net in PIN.findall(statement):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.instances[name] = (master, pins)
            for pin in ("Y", "QN") + tuple(p for p in pins if p.startswith("scan_out[")):
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def trace(self, port, source, block_chains=None):
        """Flops and inversions from input port source to output port port."""
        flops = inversions = 0
        net = self.resolve(port)
        while net != source:
            if net not in self.driver:
                raise ValueError(f"{port}: net {net} has no buffer, inverter or scan flop driving it")
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if master.startswith("SDFH"):
                flops += 1
                inversions += 1
                net = pins.get("SI")
            elif re.match(r"^(BUF|HB)", master):
                net = pins.get("A")
            elif re.match(r"^(INV|CKINV)", master):
                inversions += 1
                net = pins.get("A")
            elif block_chains is not None and master in block_chains:
                chain = int(pin[len("scan_out["):-1])
                length, inverted = block_chains[master][chain]
                flops += length
                inversions += inverted
                net = pins.get(f"scan_in[{chain}]")
            else:
                raise ValueError(f"{port}: {name} ({master}) in the chain")
            if net is None:
                raise ValueError(f"{port}: {name} has an open input")
            net = self.resolve(net)
            if flops > 10_000_000:
                raise ValueError(f"{port}: the chain has a loop")
        return flops, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.txt, for the top")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    netlists = [args.netlist]
    reports = [args.chains]
    if args.level == "msr_top":
        if not args.slice_netlist or not args.slice_chains:
            fail("the top needs the slice's netlist and chain report")
        netlists.append(args.slice_netlist)
        reports.append(args.slice_chains)
    for path in netlists + reports:
        if not Path(path).is_file():
            fail(f"missing {path}")
    lib_dir = Path(args.platform) / "lib" / "NLDM"
    libs = [lib_dir / ("asap7sc7p5t_" + group.format(vt=vt)) for vt in VTS for group in LIB_GROUPS]
    for lib in libs:
        if not lib.is_file():
            fail(f"missing {lib}")
    root = Path(__file__).resolve().parents[2]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # expected lengths, and every scan flop in some chain
    lengths, slice_lengths = chain_lengths(args.chains)
    found = {netlist: masters_of(netlist) for netlist in netlists}
    masters = {}
    for netlist in netlists:
        for master, (count, pinless) in found[netlist].items():
            total, all_pinless = masters.get(master, (0, True))
            masters[master] = (total + count, all_pinless and pinless)

    def scan_flops(netlist):
        return sum(count for master, (count, _) in found[netlist].items() if master.startswith("SDFH"))

    flops = scan_flops(args.netlist)
    if args.level == "msr_top":
        own_slice, _ = chain_lengths(args.slice_chains)
        if slice_lengths != own_slice:
            fail(f"the top was stitched to slice chains {slice_lengths}, the slice has {own_slice}")
        copies = found[args.netlist].get("msr_slice", (0, True))[0]
        flops += copies * scan_flops(args.slice_netlist)
        lengths = [length + (slice_lengths[chain % 2] if chain < 16 else 0)
                   for chain, length in enumerate(lengths)]
    if len(lengths) != CHAINS[args.level]:
        fail(f"{len(lengths)} chains in the report, {CHAINS[args.level]} expected")
    if sum(lengths) != flops:
        fail(f"the chains hold {sum(lengths)} flops, the netlist has {flops} scan flops")
    print(f"scan_flops {flops}")

    # Repair puts inverters on the chain wires, so the polarity of each chain
    # is traced through the netlist, and its length with it.
    inverted = []
    try:
        block_chains = None
        if args.level == "msr_top":
            block = Netlist(args.slice_netlist)
            block_chains = {"msr_slice": [block.trace(f"scan_out[{chain}]", f"scan_in[{chain}]")
                                          for chain in range(CHAINS["msr_slice"])]}
        design = Netlist(args.netlist)
        for chain, length in enumerate(lengths):
            traced, inversion = design.trace(f"scan_out[{chain}]", f"scan_in[{chain}]", block_chains)
            if traced != length:
                fail(f"chain {chain} traces through {traced} flops, the report gives {length}")
            inverted.append(inversion)
    except ValueError as error:
        fail(str(error))

    # cell models from the Liberty files; the clock gate's comes from tb/cells
    cells = out / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib};" for lib in libs)
    result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys could not write the cell models: " + result.stderr.strip()[-400:])
    gate = root / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"
    models = [gate] + sorted((root / "tb" / "macros").glob("*.sv"))
    # The same clock gate in the other threshold voltages (the top's gates
    # are SLVT from route-11): run-time copies of its model under their names.
    gate_text = gate.read_text()
    for master in sorted(masters):
        if master != "ICGx1_ASAP7_75t_R" and re.fullmatch(r"ICGx1_ASAP7_75t_[A-Z]+", master):
            twin = out / f"{master}.sv"
            twin.write_text(gate_text.replace("module ICGx1_ASAP7_75t_R", f"module {master}"))
            models.append(twin)
    known = module_names(cells) | {"msr_slice", "msr_top"}
    for model in models:
        known |= module_names(model)

    # Cells without pins and without a model (fillers, taps) are taken out of
    # run-time copies of the netlists: the top has millions of fillers.
    physical = set()
    for master, (_, pinless) in sorted(masters.items()):
        if master in known:
            continue
        if not pinless:
            fail(f"no model for {master}")
        physical.add(master)
    copies = []
    for index, netlist in enumerate(netlists):
        copy = out / f"netlist{index}.v"
        with open(netlist) as source, open(copy, "w") as target:
            for line in source:
                match = INSTANCE.match(line)
                if match and match.group(1) in physical and match.group(3) == ")":
                    continue
                target.write(line)
        copies.append(str(copy))

    bench = root / "tb" / "scan" / "scan_shift_tb.sv"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-j", str(args.jobs),
               "--Mdir", str(out / "obj"), "-o", "scan_shift_tb", "-O1",
               "-CFLAGS", "-O1"]
    if args.level == "msr_top":
        command.append("-DSCAN_TOP")
    command += [str(cells)] + [str(model) for model in models] + copies + [str(bench)]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator build failed, see {out / 'build.log'}")

    plusargs = [f"+length_{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert_{chain}={value}" for chain, value in enumerate(inverted)]
    with open(out / "sim.log", "w") as log:
        run = subprocess.run([str(out / "obj" / "scan_shift_tb")] + plusargs,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    for line in run.stdout.splitlines():
        if re.match(r"^(scan_\w+ \d+|chain \d+:)", line):
            print(line)
    if run.returncode != 0 or "scan_bit_errors 0" not in run.stdout:
        fail(f"the shift did not return the pattern, see {out / 'sim.log'}")
    print("scan_sim PASS")


if __name__ == "__main__":
    main()
