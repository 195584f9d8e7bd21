#!/usr/bin/env python3
# Scan shift through every chain of a netlist

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, main_guard, need_file, run_logged  # noqa: E402

EXTRA_CYCLES = 64
PERIOD_NS = 10


def read_chains(path, prefix="", offset=0):
    """Chains of the physical flow's report: scan input, output, clock, flops, first and last flop."""
    chains = []
    with open(need_file(path, "scan chain report")) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            fields = line.split()
            match_in = re.fullmatch(r"scan_in\[(\d+)\]", fields[0]) if fields else None
            match_out = re.fullmatch(r"scan_out\[(\d+)\]", fields[1]) if len(fields) > 1 else None
            if len(fields) != 6 or not match_in or not match_out or not fields[3].isdigit():
                raise CheckError(f"{path} line {number} can't be parsed: {line.strip()}")
            chains.append({
                "in": int(match_in.group(1)) + offset,
                "out": int(match_out.group(1)) + offset,
                "clock": fields[2],
                "length": int(fields[3]),
                "first": prefix + fields[4].replace("\\", ""),
                "last": prefix + fields[5].replace("\\", ""),
            })
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def read_ports(path, top):
    """Ports of the top module of a netlist, as (direction, width, name)."""
    with open(need_file(path, "netlist")) as netlist:
        text = netlist.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;",
                             body, re.M):
        direction, _, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        if msb is not None and int(lsb) != 0:
            raise CheckError(f"port {name} of {top} does not start at bit 0")
        ports.append((direction, width, name))
    if not ports:
        raise CheckError(f"no port declarations found in module {top} of {path}")
    return ports


def write_bench(path, top, ports, chains, cycles, pattern_file, clocks, held_high):
    width = max(port[1] for port in ports if port[2] == "scan_in")
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, port_width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append(f"  logic [{width - 1}:0] pattern [{cycles}];")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    lines += ["  // Hold every input, with scan enable and test mode high", "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);"]
    for direction, port_width, name in ports:
        if direction != "input":
            continue
        value = "'1" if name in held_high else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("")
    references = []
    for chain in chains:
        for end in ("first", "last"):
            references.append("dut." + ".".join(
                part if re.fullmatch(r"[A-Za-z_]\w*", part) else "\\" + part + " "
                for part in split_instance(chain[end])) + ".QN")
    ends = "{" + ", ".join(reversed(references)) + "}"
    lines.append("    // Shift the pattern, sampling the outputs and the chain ends before each new input")
    lines.append(f"    for (int cycle = 0; cycle <= {cycles}; cycle++) begin")
    lines.append("      #2;")
    lines.append(f"      $display(\"shift %0d %b %b\", cycle, scan_out, {ends});")
    lines.append(f"      if (cycle < {cycles}) scan_in = pattern[cycle];")
    lines.append("      #3;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines += ["    $display(\"shift done\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def split_instance(name):
    """Split a partition prefix, such as u_lane_xi, from a flat flop name."""
    match = re.match(r"^(u_lane_\w+|u_exchange)/(.*)$", name)
    if match:
        return [match.group(1), match.group(2)]
    return [name]


def judge(check, chains, samples, ends, pattern, cycles):
    for index, chain in enumerate(chains):
        label = f"chain scan_in[{chain['in']}] -> scan_out[{chain['out']}] ({chain['clock']})"
        length = chain["length"]
        if length + 1 > cycles:
            check.fail(f"{label}: {length} flops, longer than the {cycles} cycles shifted")
            continue
        inverted = length % 2
        received = [samples[cycle][chain["out"]] for cycle in range(cycles + 1)]
        sent = [pattern[cycle][chain["in"]] for cycle in range(cycles)]
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if received[cycle] not in "01" or int(received[cycle]) != sent[cycle - length] ^ inverted]
        if not wrong:
            polarity = "inverted" if inverted else "true"
            check.ok(f"{label}: {cycles + 1 - length} bits out after {length} cycles, {polarity} as the flop count gives")
        else:
            first = wrong[0]
            check.fail(f"{label}: {len(wrong)} of {cycles + 1 - length} bits wrong, first at cycle {first} "
                       f"(got {received[first]}); {describe(received, sent, cycles)}")

        # Chain ends: the first flop holds the last bit in, the last flop the bit about to leave
        for slot, end in ((2 * index, "first"), (2 * index + 1, "last")):
            held = [ends[cycle][slot] for cycle in range(cycles + 1)]
            if end == "first":
                wrong = [cycle for cycle in range(1, cycles + 1) if held[cycle] != str(1 - sent[cycle - 1])]
            else:
                wrong = [cycle for cycle in range(length, cycles + 1) if held[cycle] != received[cycle]]
            if wrong:
                check.fail(f"{label}: {end} flop {chain[end]} differs from its place in the chain "
                           f"in {len(wrong)} cycles, first at cycle {wrong[0]}")
            else:
                check.ok(f"{label}: {end} flop {chain[end]} in its place")


def describe(received, sent, cycles):
    """Delay and polarity at which the output does follow the input, if any."""
    for delay in range(0, cycles - EXTRA_CYCLES + 1):
        for inverted in (0, 1):
            window = range(delay, cycles + 1)
            if all(received[cycle] in "01" and int(received[cycle]) == sent[cycle - delay] ^ inverted
                   for cycle in window):
                return f"it follows scan_in after {delay} cycles, {'inverted' if inverted else 'true'}"
    unknown = sum(1 for value in received if value not in "01")
    return f"it follows its scan_in at no delay and polarity ({unknown} samples X or Z)"


def run_check(check, args):
    chains = read_chains(args.chains)
    for block in args.block or []:
        instance, report, offset = block.split(":")
        chains += read_chains(report, prefix=instance + "/", offset=int(offset))
    chains.sort(key=lambda chain: chain["in"])
    check.say(f"{args.level}: {len(chains)} chains in {args.netlist}")
    ins = [chain["in"] for chain in chains]
    outs = [chain["out"] for chain in chains]
    if len(set(ins)) != len(ins) or len(set(outs)) != len(outs):
        raise CheckError("the chain reports name a scan port twice")

    ports = read_ports(args.netlist, args.top)
    names = {name: (direction, width) for direction, width, name in ports}
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in names:
            raise CheckError(f"{args.top} has no port {port}")
    scan_width = names["scan_in"][1]
    if max(ins) >= scan_width or names["scan_out"][1] != scan_width:
        raise CheckError(f"chains reach scan port {max(ins)}, {args.top} has {scan_width}")
    missing = set(range(scan_width)) - set(ins)
    if missing:
        raise CheckError(f"no chain listed for scan_in bits {sorted(missing)}")
    for clock in args.clock:
        if clock not in names:
            raise CheckError(f"{args.top} has no clock port {clock}")
    for netlist in [args.netlist] + (args.extra or []):
        need_file(netlist, "netlist")
    for model in args.model or []:
        need_file(model, "cell or macro model")

    # Pattern, a random word for every cycle and chain
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(scan_width)] for _ in range(cycles)]
    os.makedirs(args.work, exist_ok=True)
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.mem"))
    with open(pattern_file, "w") as memory:
        for word in pattern:
            memory.write("".join(str(bit) for bit in reversed(word)) + "\n")
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, chains, cycles, pattern_file, args.clock,
                {"scan_en", "scan_mode"} | set(args.high or []))
    check.say(f"bench {bench}, {cycles} shift cycles of {PERIOD_NS} ns")

    # Simulate
    files = " ".join([bench, args.netlist] + (args.extra or []) + (args.model or []))
    code, lines = run_logged(check, f"{args.sim} {files}", os.path.join(args.work, "sim.log"), args.timeout)
    samples = {}
    ends = {}
    done = False
    for line in lines:
        fields = line.split()
        if fields[:1] == ["shift"] and len(fields) == 4 and fields[1].isdigit():
            bits = fields[2].lower()
            held = fields[3].lower()
            if len(bits) != scan_width or len(held) != 2 * len(chains):
                raise CheckError(f"simulator line can't be parsed: {line}")
            samples[int(fields[1])] = bits[::-1]
            ends[int(fields[1])] = held[::-1]
        elif line.strip() == "shift done":
            done = True
    if code != 0 or not done:
        raise CheckError(f"simulation ended with exit {code} {'after' if done else 'before'} the shift, "
                         f"see {os.path.join(args.work, 'sim.log')}")
    if sorted(samples) != list(range(cycles + 1)):
        raise CheckError(f"the simulation gave {len(samples)} of {cycles + 1} samples")
    judge(check, chains, samples, ends, pattern, cycles)
    return check.finish(f"{args.level}, {len(chains)} chains shifted")


def cut_chain(args):
    """Copy a netlist with one chain cut before its last flop, which gets a constant scan input."""
    chains = read_chains(args.chains)
    chosen = [chain for chain in chains if f"scan_in[{chain['in']}]" == args.chain]
    if not chosen:
        raise CheckError(f"{args.chains} has no chain {args.chain}")
    flop = chosen[0]["last"]
    with open(need_file(args.netlist, "netlist")) as netlist:
        text = netlist.read()
    pattern = re.compile(r"(\\" + re.escape(flop) + r"\s+\((?:[^;]*?))\.SI\([^)]*\)", re.S)
    text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
    if count != 1:
        raise CheckError(f"flop {flop} not found in {args.netlist}")
    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"scan: {args.out} is {args.netlist} with {args.chain} cut before {flop}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    sub = parser.add_subparsers(dest="command", required=True)
    check_parser = sub.add_parser("check")
    check_parser.add_argument("--level", required=True)
    check_parser.add_argument("--top", required=True)
    check_parser.add_argument("--netlist", required=True)
    check_parser.add_argument("--chains", required=True, help="the level's own chain report")
    check_parser.add_argument("--block", action="append", help="INSTANCE:REPORT:FIRST_TOP_CHAIN of a partition")
    check_parser.add_argument("--extra", action="append", help="netlists of partitions")
    check_parser.add_argument("--model", action="append", help="cell and macro models")
    check_parser.add_argument("--clock", action="append", required=True)
    check_parser.add_argument("--high", action="append", help="inputs held at 1 besides scan_en and scan_mode")
    check_parser.add_argument("--sim", required=True, help="simulator command, to which the files are added")
    check_parser.add_argument("--work", required=True)
    check_parser.add_argument("--seed", type=int, default=1)
    check_parser.add_argument("--timeout", type=int, default=1800)
    cut_parser = sub.add_parser("cut")
    cut_parser.add_argument("--netlist", required=True)
    cut_parser.add_argument("--chains", required=True)
    cut_parser.add_argument("--chain", required=True)
    cut_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "cut":
        main_guard("scan", lambda check: cut_chain(args))
    main_guard("scan", lambda check: run_check(check, args))


if __name__ == "__main__":
    main()
