#!/usr/bin/env python3
"""Register activity in the workload run"""

import argparse
import bisect
import json
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]

# Load conditions of ungated registers, read from the RTL: the condition as
# the RTL gives it, the expression whose duty is measured over the signals of
# the register's scope, and the clock gates that an enable would take. An
# expression that starts with "last:" is sampled one edge earlier, because
# the enable would need a register that the RTL does not have.
ENABLES = {
    ("dmp_lane", "input_word"): ("every edge; samples matter after a handshake (eq_valid & eq_ready at the top)",
                                 "dmp_slice_tb.dut.eq_valid and dmp_slice_tb.dut.eq_ready", 1),
    ("dmp_lane", "sample_word"): ("every edge; used by a first-pass beat only (ctl_valid & ~ctl_pass)",
                                  "ctl_valid and not ctl_pass", 1),
    ("dmp_lane", "store_address"): ("every edge; beat issued (ctl_valid)", "ctl_valid", 1),
    ("dmp_lane", "prior_table"): ("every edge; tbl_prior0/1 differ from the register",
                                  "tbl_prior0 != prior_table[0] or tbl_prior1 != prior_table[1]", 2),
    ("dmp_lane", "scale_table"): ("every edge; tbl_scale0/1 differ from the register",
                                  "tbl_scale0 != scale_table[0] or tbl_scale1 != scale_table[1]", 2),
    ("dmp_lane", "table_term"): ("every edge; scale_table or prior_table loaded at the edge before",
                                 "last: tbl_scale0 != scale_table[0] or tbl_scale1 != scale_table[1]"
                                 " or tbl_prior0 != prior_table[0] or tbl_prior1 != prior_table[1]", 1),
    ("dmp_lane", "beat_valid"): ("every edge; a valid bit in the pipeline (ctl_valid | beat_valid)",
                                 "ctl_valid or beat_valid", 1),
    ("dmp_lane", "pass_edge1"): ("every edge; beat issued (ctl_valid)", "ctl_valid", 1),
    ("dmp_lane", "set_edge1"): ("every edge; beat issued (ctl_valid)", "ctl_valid", 1),
    ("dmp_sample_store", "read_high"): ("every edge; SRAM access (enable)", "enable", 1),
    ("dmp_interleave", "input_group"): ("every edge; write issue (wr_valid)", "wr_valid", 1),
    ("dmp_interleave", "fine_group"): ("every edge; input_valid", "input_valid", 1),
    ("dmp_interleave", "write_group"): ("every edge; fine_valid", "fine_valid", 1),
    ("dmp_interleave", "write_address"): ("every edge; fine_valid", "fine_valid", 1),
    ("dmp_interleave", "input_beat"): ("every edge; wr_valid", "wr_valid", 1),
    ("dmp_interleave", "fine_beat"): ("every edge; input_valid", "input_valid", 1),
    ("dmp_interleave", "input_frame"): ("every edge; wr_valid", "wr_valid", 1),
    ("dmp_interleave", "fine_frame"): ("every edge; input_valid", "input_valid", 1),
    ("dmp_interleave", "write_frame"): ("every edge; fine_valid", "fine_valid", 1),
    ("dmp_interleave", "half_frame"): ("if (write_valid & write_last)", "write_valid and write_last", 1),
    ("dmp_interleave", "half_pass"): ("if (write_valid & write_last)", "write_valid and write_last", 1),
    ("dmp_interleave", "fill_frame"): ("every edge; read issued (read_issue)", "read_issue", 1),
    ("dmp_out_buffer", "buffer_free"): ("rst | read_issue & ~transfer | transfer & ~read_issue",
                                        "read_issue != transfer", 1),
    ("dmp_out_buffer", "stored"): ("rst | fill_valid & ~out_load | out_load & ~fill_valid",
                                   "fill_valid != out_load", 1),
    ("dmp_out_buffer", "out_frame"): ("rst | out_load | transfer", "out_load or transfer", 1),
    ("dmp_deinterleave", "apr_frame"): ("if (frame_start & (start_half == half))", "frame_start", 1),
    ("dmp_deinterleave", "receive_beat"): ("rst | frame_beat", "frame_beat", 1),
    ("dmp_deinterleave", "write_data"): ("every edge; a priori beat accepted (frame_beat)", "frame_beat", 1),
    ("dmp_deinterleave", "write_address"): ("every edge; frame_beat", "frame_beat", 1),
    ("dmp_deinterleave", "lane_apr_data"): ("every edge; bank read at the edge before (read_valid, one edge late)",
                                            "last: read_valid", 1),
    ("dmp_deinterleave", "beat_select"): ("every edge; feedback read (read_valid)", "read_valid", 1),
    ("dmp_deinterleave", "read_beat"): ("every edge; feedback issue (rd_valid)", "rd_valid", 1),
    ("dmp_delay_line", "data_q"): ("every edge; the valid bit of each stage (in_valid, valid_q)",
                                   "in_valid or valid_q", 9),
    ("dmp_sequencer", "ctl_addr"): ("every edge; a beat is issued (first_issue | feedback_issue)",
                                    "first_issue or feedback_issue", 1),
    ("dmp_delay_line", "valid_q"): ("every edge; a valid bit in the line (in_valid | valid_q)",
                                    "in_valid or valid_q", 1),
    ("dmp_tables", "recent_q"): ("rst | issue_valid | recent_q != 0", "issue_valid or recent_q[0] or recent_q[1]", 1),
    ("dmp_sequencer", "tag_q"): ("if (start_q)", "start_q", 1),
    ("dmp_sequencer", "pending_q"): ("if (start_q), else if (feedback_issue & feedback_end)",
                                     "start_q or (feedback_issue and feedback_end)", 1),
    ("dmp_status_cdc", "held_q"): ("if (launch)", "launch", 1),
    ("dmp_status_cdc", "status"): ("if (capture), on pclk", "capture", 1),
    ("dmp_cfg_cdc", "cfg_data"): ("if (launch), on pclk", "launch", 1),
    ("dmp_apb_regs", "nscale"): ("if (write & select_nscale), on pclk", "write and select_nscale", 1),
    ("dmp_apb_regs", "prior"): ("if (write & select_prior), on pclk", "write and select_prior", 1),
    ("dmp_status_counters", "frames"): ("if (frame_event)", "frame_event", 1),
    ("dmp_status_counters", "missed"): ("if (missed_event & ~&missed)", "missed_event", 1),
    ("dmp_status_counters", "discarded"): ("every edge; an event (discard_events)", "discard_events", 1),
    ("dmp_status_counters", "sof_errors"): ("every edge; an event (sof_error_events)", "sof_error_events", 1),
}

NAME = r"[A-Za-z_][\w.]*(?:\[\d+\])?"
KEYWORDS = {"and", "or", "not"}


def fail(message):
    print(f"register_activity: FAIL {message}")
    sys.exit(1)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0 and text[index] == ")":
            return index + 1
    raise ValueError("unbalanced parentheses")


def block_end(text, start):
    if not re.match(r"\s*begin\b", text[start:]):
        return text.index(";", start) + 1
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.end()
    raise ValueError("begin without end")


def assigned_names(block):
    # Drop loop headers first, since their semicolons would split statements
    while (loop := re.search(r"\bfor\s*\(", block)):
        block = block[:loop.start()] + "for" + block[balanced(block, loop.end() - 1):]
    names = set()
    for statement in block.split(";"):
        depth = 0
        for index, char in enumerate(statement):
            if char in "()":
                depth = max(0, depth + (1 if char == "(" else -1))
            elif depth == 0 and statement.startswith("<=", index):
                target = re.search(r"(\{[^{}]*\}|[A-Za-z_]\w*(?:\s*\[[^\]]*\])*)\s*$", statement[:index])
                if not target:
                    raise ValueError(f"no target before '<=' in '{statement.strip()}'")
                names.update(re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", target.group(1))))
                break
    return names


def read_rtl(files):
    modules = {}
    for name in files:
        text = (REPOSITORY / name).read_text()
        text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            body = module.group(2)
            registers = {}
            for always in re.finditer(r"always_ff\s*@\(\s*posedge\s+([\w\[\]]+)\s*\)", body):
                try:
                    block = body[always.end():block_end(body, always.end())]
                    registers.update(dict.fromkeys(assigned_names(block), always.group(1)))
                except ValueError as error:
                    fail(f"{name}, module {module.group(1)}: {error}")
            instances = {}
            for word in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
                position = balanced(body, word.end() - 1) if word.group(2) else word.end()
                instance = re.match(r"\s*(\w+)\s*\(\s*\.", body[position:])
                if instance:
                    instances[instance.group(1)] = word.group(1)
            labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))
            modules[module.group(1)] = {"registers": registers, "instances": instances, "labels": labels}
    return modules


def read_vcd_header(handle):
    variables = {}
    scopes = []
    paths = set()
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            if len(words) != 4:
                fail(f"unparsed VCD line: {line.strip()}")
            scopes.append(words[2])
            paths.add(".".join(scopes))
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) not in (6, 7) or words[-1] != "$end" or not words[2].isdigit():
                fail(f"unparsed VCD line: {line.strip()}")
            msb, lsb = int(words[2]) - 1, 0
            bits = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5]) if len(words) == 7 else None
            if bits:
                msb = int(bits.group(1))
                lsb = int(bits.group(2) or msb)
            variables[".".join(scopes + [words[4]])] = (words[3], int(words[2]), msb, lsb)
        elif words[0] == "$enddefinitions":
            return variables, paths
    fail("the VCD ends before $enddefinitions")


def read_vcd_changes(handle, wanted, widths):
    changes = {code: ([], []) for code in wanted}
    time = 0
    for number, line in enumerate(handle, 1):
        first, words = line[:1], line[1:].split()
        if first == "#" and len(words) == 1 and words[0].isdigit():
            time = int(words[0])
        elif first in ("0", "1", "x", "z", "X", "Z") and len(words) == 1:
            if words[0] in changes:
                changes[words[0]][0].append(time)
                changes[words[0]][1].append(first.lower())
        elif first in ("b", "B") and len(words) == 2 and re.fullmatch(r"[01xzXZ]+", words[0]):
            value, code = words
            if code in changes:
                pad = "0" if value[0] in "01" else value[0].lower()
                changes[code][0].append(time)
                changes[code][1].append(value.lower().rjust(widths[code], pad))
        elif first in ("r", "R") and len(words) == 2 or first == "$" or not line.strip():
            continue
        else:
            fail(f"unparsed VCD line {number} after the header: {line.strip()[:60]}")
    return changes


def rising_edges(times, values):
    return [time for time, value, before in zip(times[1:], values[1:], values) if value == "1" and before == "0"]


def main():
    parser = argparse.ArgumentParser(description="Clock edges at which each register of an instance changes")
    parser.add_argument("vcd", help="VCD of the workload run")
    parser.add_argument("scope", help="instance in the VCD, e.g. dmp_slice_tb.dut.u_lane_xi")
    parser.add_argument("--design", default=str(REPOSITORY / "designs/slice.json"))
    parser.add_argument("--top-scope", default="dmp_slice_tb.dut", help="VCD scope of the design's top")
    parser.add_argument("--slot-start", default="dmp_slice_tb.dut.u_sequencer.slot_start")
    parser.add_argument("--skip-periods", type=int, default=6, help="periods left out at the start")
    parser.add_argument("--period-cycles", type=int, default=128)
    parser.add_argument("--power", help="per-instance power table of the level (instance, cell, internal_w, ...)")
    parser.add_argument("--gate-mw", type=float, default=0.01, help="power of one added clock gate on clk, in mW")
    parser.add_argument("--tsv", help="also write the table to this file")
    args = parser.parse_args()

    # Read the RTL
    try:
        design = json.loads(Path(args.design).read_text())
        modules = read_rtl(design["files"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the design {args.design}: {error}")
    hardened = set(design.get("macros", []))
    print(f"register_activity: {len(modules)} modules and "
          f"{sum(len(module['registers']) for module in modules.values())} registers in the RTL")

    # Read the VCD's declarations
    try:
        handle = open(args.vcd, errors="replace")
    except OSError as error:
        fail(f"cannot open {args.vcd}: {error}")
    variables, scopes = read_vcd_header(handle)
    if args.scope not in scopes:
        fail(f"scope {args.scope} is not in {args.vcd}")
    if args.top_scope not in scopes:
        fail(f"top scope {args.top_scope} is not in {args.vcd}")
    print(f"register_activity: {len(variables)} variables in {len(scopes)} scopes")

    # Name the module and the instance of every scope below the top
    module_of = {args.top_scope: (design["top"], args.top_scope)}
    for path in sorted(scopes, key=lambda path: path.count(".")):
        parent, _, name = path.rpartition(".")
        if path in module_of or parent not in module_of or module_of[parent][0] not in modules:
            continue
        module = modules[module_of[parent][0]]
        if re.sub(r"\[\d+\]$", "", name) in module["labels"]:
            module_of[path] = module_of[parent]
        elif name in module["instances"]:
            module_of[path] = (module["instances"][name], path)
        else:
            fail(f"scope {path} is neither an instance nor a generate block of {module_of[parent][0]}")
    if args.scope not in module_of:
        fail(f"scope {args.scope} is not below the top scope {args.top_scope}")
    chosen = module_of[args.scope][1]
    print(f"register_activity: {chosen} is a {module_of[chosen][0]}")

    def inside(scope):
        # Below the chosen instance, down to but not into a hardened block
        instance = module_of[scope][1]
        while instance != chosen:
            if not instance.startswith(chosen + ".") or module_of[instance][0] in hardened:
                return False
            instance = module_of[instance.rpartition(".")[0]][1]
        return True

    def find(name, scope):
        # From the register's scope up to its instance, or a full path
        base, bit = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
        prefixes = [""] if name.startswith(args.top_scope + ".") else [scope + "."]
        while prefixes[-1] and scope != module_of[scope][1]:
            scope = scope.rpartition(".")[0]
            prefixes.append(scope + ".")
        for prefix in prefixes:
            if prefix + name in variables:
                return variables[prefix + name], None
            if bit is not None and prefix + base in variables:
                return variables[prefix + base], bit
        return None, None

    # Collect the register variables and their clocks
    registers = []
    wanted = set()
    for path, (code, width, _, _) in variables.items():
        scope, _, name = path.rpartition(".")
        if scope not in module_of or module_of[scope][0] not in modules or not inside(scope):
            continue
        module = module_of[scope][0]
        base = re.sub(r"\[\d+\]$", "", name)
        clock = modules[module]["registers"].get(base)
        if clock is None:
            continue
        clock_variable, clock_bit = find(clock, scope)
        if clock_variable is None:
            fail(f"clock {clock} of {path} is not in the VCD")
        relative = scope[len(chosen) + 1:] + "." if scope != chosen else ""
        registers.append({"path": path, "scope": scope, "module": module, "base": base,
                          "row": re.sub(r"\[\d+\]", "", relative + base), "code": code, "width": width,
                          "clock": clock_variable, "clock_bit": clock_bit, "clock_name": clock})
        wanted.update((code, clock_variable[0]))
    seen = {(module_of[register["scope"]][1], register["base"]) for register in registers}
    for scope, (module, instance) in module_of.items():
        if scope == instance and module in modules and inside(scope):
            for register in modules[module]["registers"]:
                if (instance, register) not in seen:
                    fail(f"register {register} of {module} is not in the VCD under {instance}")
    if not registers:
        fail(f"no registers under {args.scope}")

    clocks = {}
    for name in ("clk", "pclk"):
        clocks[name] = variables.get(f"{args.top_scope}.{name}")
        if clocks[name] is None:
            fail(f"{args.top_scope}.{name} is not in the VCD")
        wanted.add(clocks[name][0])
    slot_start = variables.get(args.slot_start)
    if slot_start is None:
        fail(f"slot start {args.slot_start} is not in the VCD")
    wanted.add(slot_start[0])

    # Resolve the signals of the load conditions
    signals = {}
    for register in registers:
        enable = ENABLES.get((register["module"], register["base"]))
        for name in re.findall(NAME, enable[1].removeprefix("last:")) if enable else []:
            if name in KEYWORDS:
                continue
            variable, bit = find(name, register["scope"])
            if variable is None:
                fail(f"signal {name} of the load condition of {register['path']} is not in the VCD")
            signals[(register["scope"], name)] = (variable, bit)
            wanted.add(variable[0])

    # Read the value changes of the signals needed
    print(f"register_activity: reading the value changes of {len(wanted)} signals")
    widths = {variable[0]: variable[1] for variable in variables.values()}
    changes = read_vcd_changes(handle, wanted, widths)
    handle.close()
    for path, variable in variables.items():
        if variable[0] in wanted and not changes[variable[0]][0]:
            fail(f"{path} never takes a value in the VCD")

    def value_before(variable, bit, time):
        times, values = changes[variable[0]]
        index = bisect.bisect_left(times, time) - 1
        value = values[index] if index >= 0 else "x"
        if bit is not None:
            value = value[variable[2] - int(bit) if variable[2] >= variable[3] else int(bit) - variable[2]]
        return value

    # Find the steady window, slot starts a period apart after the first periods
    clk_edges = rising_edges(*changes[clocks["clk"][0]])
    pclk_edges = rising_edges(*changes[clocks["pclk"][0]])
    starts = [index for index, time in enumerate(clk_edges) if value_before(slot_start, None, time) == "1"]
    if len(starts) < args.skip_periods + 3:
        fail(f"only {len(starts)} slot starts in the run")
    last = args.skip_periods
    while last + 1 < len(starts) and starts[last + 1] - starts[last] == args.period_cycles:
        last += 1
    periods = last - args.skip_periods
    if periods < 2:
        fail(f"no run of slot starts {args.period_cycles} cycles apart after {args.skip_periods} periods")
    if last == len(starts) - 1:
        fail("the steady run of slot starts lasts to the end of the VCD, which may be cut short")
    first_edge, end_edge = starts[args.skip_periods], starts[last]
    begin, end = clk_edges[first_edge], clk_edges[end_edge]
    windows = {"clk": clk_edges[first_edge:end_edge + 1],
               "pclk": [time for time in pclk_edges if begin <= time <= end]}
    later = [time for time in pclk_edges if time > end]
    if windows["pclk"][-1] != end and not later:
        fail("the VCD ends inside the steady window")
    if windows["pclk"][-1] != end:
        windows["pclk"].append(later[0])
    # Scale a gate's power on pclk by the ratio of the clock periods
    gate_mw = {"clk": args.gate_mw,
               "pclk": args.gate_mw * (clk_edges[1] - clk_edges[0]) / (pclk_edges[1] - pclk_edges[0])}
    print(f"register_activity: steady window of {periods} periods, {end_edge - first_edge} clk edges "
          f"({begin / 1000:.1f} to {end / 1000:.1f} ns) and {len(windows['pclk']) - 1} pclk edges")

    # Count the edges at which each register changes, sampled just before the next edge
    clk_set, pclk_set = set(clk_edges), set(pclk_edges)
    for register in registers:
        variable, bit = register["clock"], register["clock_bit"]
        gated = variable[0] not in (clocks["clk"][0], clocks["pclk"][0]) or bit is not None
        times = changes[variable[0]][0]
        own = rising_edges(times, [value_before(variable, bit, time + 1) for time in times])
        if variable[0] == clocks["clk"][0] or (gated and set(own) <= clk_set):
            root = "clk"
        elif variable[0] == clocks["pclk"][0] or (gated and set(own) <= pclk_set):
            root = "pclk"
        else:
            fail(f"clock {register['clock']} of {register['path']} follows neither clk nor pclk")
        samples = [value_before((register["code"],), None, time) for time in windows[root]]
        register.update(gated=gated, root=root, edges=len(samples) - 1,
                        changed=sum(after != before for before, after in zip(samples, samples[1:])),
                        unknown=any("x" in value or "z" in value for value in samples[1:]),
                        clocked=sum(1 for time in own if begin <= time < end) / (len(samples) - 1))

    def duty(register, expression):
        # Fraction of the window's edges before which the condition holds
        edges = windows[register["root"]][:-1]
        if expression.startswith("last:"):
            expression = expression.removeprefix("last:").strip()
            edges = [clk_edges[first_edge + index - 1] for index in range(len(edges))]
        values = {}

        def substitute(match):
            name = match.group(0)
            return name if name in KEYWORDS else f"values[{name!r}]"

        code = compile(re.sub(NAME, substitute, expression), "condition", "eval")
        names = [name for name in set(re.findall(NAME, expression)) if name not in KEYWORDS]
        high = 0
        for time in edges:
            for name in names:
                text = value_before(*signals[(register["scope"], name)], time)
                values[name] = int(re.sub("[xz]", "0", text), 2)
            high += bool(eval(code, {}, {"values": values}))
        return high / len(edges)

    # Read the flops' internal power, where a power table is given
    power = {}
    if args.power:
        try:
            lines = Path(args.power).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {args.power}: {error}")
        if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
            fail(f"{args.power} is not a per-instance power table")
        for line in lines[1:]:
            fields = line.split("\t")
            flop = re.fullmatch(r"(.*?)(?:\[\d+\])*\$_\w+", fields[0])
            if flop and re.match(r"(SDF|DFF)", fields[1]):
                power.setdefault(re.sub(r"\[\d+\]", "", flop.group(1)), []).append(float(fields[2]))
        print(f"register_activity: {sum(len(flops) for flops in power.values())} flops in {args.power}")

    # Make one row of each RTL signal
    rows = {}
    for register in registers:
        rows.setdefault(register["row"], []).append(register)
    table = []
    for row, members in rows.items():
        bits = sum(register["width"] for register in members)
        change = sum(register["width"] * register["changed"] / register["edges"] for register in members) / bits
        gated = sorted({register["clock_name"] for register in members if register["gated"]})
        ungated = any(not register["gated"] for register in members)
        entry = {"module": members[0]["module"], "signal": row, "bits": bits, "change": change,
                 "hold_bits": bits * (1 - change), "clock": members[0]["root"],
                 "gated": ",".join(gated + ["no"] * ungated),
                 "clocked": sum(register["clocked"] * register["width"] for register in members) / bits,
                 "unknown": any(register["unknown"] for register in members),
                 "condition": "-", "duty": None, "clock_mw": None, "saving_mw": None}
        if args.power:
            if row in power:
                entry["clock_mw"] = sum(power[row]) * 1e3
                if len(power[row]) != bits:
                    print(f"register_activity: {row} has {bits} bits and {len(power[row])} flops in the power table")
            else:
                print(f"register_activity: no flops of {row} in {args.power}")
        enable = ENABLES.get((members[0]["module"], members[0]["base"]))
        if enable and entry["gated"] == "no":
            entry["condition"] = enable[0]
            entry["duty"] = sum(duty(register, enable[1]) * register["width"] for register in members) / bits
            if entry["clock_mw"] is not None:
                entry["saving_mw"] = entry["clock_mw"] * (1 - entry["duty"]) - gate_mw[entry["clock"]] * enable[2]
        table.append(entry)
    table.sort(key=lambda entry: (-entry["hold_bits"], entry["signal"]))

    # Print the table
    def number(value, form):
        return "-" if value is None else format(value, form)

    header = ["module", "signal", "bits", "change", "hold_bits", "clock", "gated", "clocked", "duty",
              "clock_mw", "saving_mw", "load_condition"]
    lines = [header]
    for entry in table:
        lines.append([entry["module"], entry["signal"] + (" (x)" if entry["unknown"] else ""), str(entry["bits"]),
                      f"{entry['change']:.4f}", f"{entry['hold_bits']:.1f}", entry["clock"], entry["gated"],
                      f"{entry['clocked']:.4f}", number(entry["duty"], ".4f"), number(entry["clock_mw"], ".4f"),
                      number(entry["saving_mw"], ".4f"), entry["condition"]])
    columns = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  ".join(field.ljust(width) for field, width in zip(line, columns)).rstrip())
    if args.tsv:
        Path(args.tsv).write_text("".join("\t".join(line) + "\n" for line in lines))
    holding = sum(entry["hold_bits"] for entry in table if entry["gated"] == "no")
    print(f"register_activity: {len(table)} signals, {sum(entry['bits'] for entry in table)} bits, "
          f"{holding:.0f} ungated bits hold on average")
    if any(entry["unknown"] for entry in table):
        print("register_activity: signals marked (x) are unknown at some edge of the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
