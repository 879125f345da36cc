#!/usr/bin/env python3
"""File lists, scan chain traces, netlist and RTL cases for the gate-level checks, and the gate probe's totals."""

import argparse
import glob
import os
import re
import sys

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
ANSI_OUTPUT = re.compile(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")


def cell_model_files(platform):
    files = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"no cell models under {platform}/verilog/stdcell")
    return files


def read_cell_ports(files):
    """Port list and output pins of every RVT cell model."""
    ports = {}
    for path in files:
        text = open(path).read()
        for match in MODULE.finditer(text):
            name = match.group(1)
            order = [port.strip() for port in match.group(2).split(",")]
            body = text[match.end():text.find("endmodule", match.end())]
            outputs = set()
            for direction, names in DIRECTION.findall(body):
                if direction == "output":
                    outputs.update(item.strip() for item in names.split(","))
            ports[name] = (order, outputs)
    return ports


def macro_outputs(models):
    outputs = {}
    for path in models:
        text = open(path).read()
        outputs[re.search(r"module\s+(\w+)", text).group(1)] = set(ANSI_OUTPUT.findall(text))
    return outputs


def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def clean_name(name):
    """Instance name as the layout tool reports it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, cell_ports, macros):
        self.text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.drivers = {}
        offset = 0
        for statement in self.text.split(";"):
            start = offset
            offset += len(statement) + 1
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = match.group(1), clean_name(match.group(2))
            connections = {}
            for pin, net in PIN.findall(match.group(3)):
                connections[pin] = [item.strip() for item in split_connection(net)]
            self.cells[name] = cell
            self.pins[name] = connections
            self.spans[name] = (start, offset - 1)
            base = CELL_NAME.match(cell)
            if base:
                outputs = cell_ports.get(base.group(1) + "_ASAP7_75t_R", ((), set()))[1]
            else:
                outputs = macros.get(cell, set())
            for pin in outputs:
                for net in connections.get(pin, []):
                    if net:
                        self.drivers[net] = (name, pin)

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [""])
        return nets[0] if len(nets) == 1 else ""


def trace_chain(netlist, index):
    """Walk one chain back from its scan_out port to scan_in.

    Returns the flops from scan_in on, the count of inverting cells that are
    not flops, and a reason when the walk stops short of scan_in."""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    for _ in range(1000000):
        if net == f"scan_in[{index}]":
            flops.reverse()
            return flops, inverters, ""
        if net not in netlist.drivers:
            return flops[::-1], inverters, f"net {net} has no driver"
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if cell.startswith("SDF") and pin == "QN":
            flops.append(name)
            net = netlist.net(name, "SI")
        elif re.match(r"^(BUF|HB)", cell):
            net = netlist.net(name, "A")
        elif re.match(r"^(CK)?INV", cell):
            inverters += 1
            net = netlist.net(name, "A")
        elif cell.startswith("AND2") and name.startswith("scan_out_gate"):
            # The stitcher gates the tail with scan_en on A and the chain on B.
            net = netlist.net(name, "B")
        else:
            return flops[::-1], inverters, f"{cell} {name} drives the chain at net {net}"
        if not net:
            return flops[::-1], inverters, f"{cell} {name} has an unconnected or constant input on the chain"
    return flops[::-1], inverters, "chain does not end"


def read_chain_report(path):
    chains = []
    for line in open(path):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}: cannot read line: {line.rstrip()}")
        index, root, count, first, last = fields
        chains.append((int(index), root, int(count), clean_name(first), clean_name(last)))
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def load(args, netlist_path):
    models = cell_model_files(args.platform)
    return Netlist(netlist_path, read_cell_ports(models), macro_outputs(args.macro))


def command_files(args):
    models = cell_model_files(args.platform)
    ports = read_cell_ports(models)
    used = set()
    for path in args.design:
        for cell in re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", open(path).read()):
            used.add(cell)

    # Other threshold flavours
    # The platform has models of the RVT cells only, and the flavours share
    # their function, so each LVT or SLVT cell becomes a shell around its twin.
    lines = ["// Generated by scripts/gate_sim.py from the RVT cell models"]
    missing = []
    shells = 0
    for cell in sorted(used):
        base, flavour = CELL_NAME.match(cell).groups()
        twin = f"{base}_ASAP7_75t_R"
        if twin not in ports:
            missing.append(cell)
            continue
        if flavour == "R":
            continue
        order, outputs = ports[twin]
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {twin} u_twin ({connections});")
        lines.append("endmodule")
        shells += 1
    if missing:
        sys.exit("no cell model for " + ", ".join(missing))
    wrapper = os.path.splitext(args.out)[0] + "_cells.v"
    with open(wrapper, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.out, "w") as handle:
        for path in models + [wrapper] + args.macro + args.design + args.bench:
            handle.write(path + "\n")
    print(f"{args.out}: {len(models)} cell model files, {shells} flavour shells, "
          f"{len(args.design)} design files")


def command_chains(args):
    chains = read_chain_report(args.report)
    netlist = load(args, args.netlist)
    status = 0
    plusargs = []
    print(f"Scan chains of {args.netlist} against {args.report}")
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'inverters':>9}  polarity  trace")
    for index, root, count, first, last in chains:
        flops, inverters, reason = trace_chain(netlist, index)
        if not reason and (flops[0] != first or flops[-1] != last):
            reason = f"ends at {flops[0]} and {flops[-1]}, not those of the report"
        if not reason and len(flops) != count:
            reason = "length differs from the report"
        # Each scan flop stores SI and drives QN, so a chain inverts once per
        # flop, and again for every inverter that repair put on it.
        inverted = (count + inverters) % 2
        plusargs += [f"+chain_length{index}={count}", f"+chain_inverted{index}={inverted}"]
        result = "FAIL " + reason if reason else "ok"
        print(f"{index:>5} {count:>7} {len(flops):>7} {inverters:>9}  "
              f"{'inverted' if inverted else 'true':8}  {result}")
        if reason:
            status = 1
    plusargs.append(f"+chains={len(chains)}")
    with open(args.out, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    return status


def rewire(text, netlist, name, pin, net):
    """Text of the netlist with one pin of one instance joined to another net."""
    start, end = netlist.spans[name]
    statement = text[start:end]
    pattern = re.compile(r"(\.%s\s*\()\s*((?:\\\S+\s+|[^()\\])*?)\s*(\))" % re.escape(pin))
    changed, count = pattern.subn(lambda match: match.group(1) + net + " " + match.group(3), statement)
    if count != 1:
        sys.exit(f"pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def command_case(args):
    netlist = load(args, args.netlist)
    text = netlist.text
    edits = []
    for line in open(args.case):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "bypass" and len(words) == 3:
            # The flop's successor takes the flop's own SI net, so the chain
            # loses one flop and one inversion.
            index, position = int(words[1]), int(words[2])
            flops, _, reason = trace_chain(netlist, index)
            if reason or not 0 < position < len(flops) - 1:
                sys.exit(f"{args.case}: chain {index} has no flop {position} to bypass ({reason})")
            edits.append((flops[position + 1], "SI", netlist.net(flops[position], "SI"),
                          f"chain {index} bypasses flop {position} ({flops[position]})"))
        elif words[0] == "loop" and len(words) == 2:
            # The flop that drives the port takes its own QN as D, so no reset
            # reaches it and it keeps its unknown start value.
            net = words[1]
            while net in netlist.drivers and re.match(r"^(BUF|HB|INV|CKINV)", netlist.cells[netlist.drivers[net][0]]):
                net = netlist.net(netlist.drivers[net][0], "A")
            if net not in netlist.drivers or not netlist.cells[netlist.drivers[net][0]].startswith(("SDF", "DFF")):
                sys.exit(f"{args.case}: no flop drives port {words[1]} through buffers")
            flop = netlist.drivers[net][0]
            edits.append((flop, "D", netlist.net(flop, "QN"), f"{flop} drives {words[1]} and now takes its own QN"))
        else:
            sys.exit(f"{args.case}: cannot read line: {line.rstrip()}")
    if not edits:
        sys.exit(f"{args.case}: no edit")
    for name, pin, net, note in sorted(edits, key=lambda edit: -netlist.spans[edit[0]][0]):
        text = rewire(text, netlist, name, pin, net)
        print(f"{args.out}: {note}")
    with open(args.out, "w") as handle:
        handle.write(text)


def command_rtl_case(args):
    """Copies of the RTL files with the edits of a case file."""
    texts = {path: open(path).read() for path in args.design}
    edits = 0
    for line in open(args.case):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "invert" and len(words) == 3:
            # The instance's port takes the inverse of what it was connected to.
            instance, pin = words[1], words[2]
            statement = re.compile(r"^\s*\w+\s+(?:#\s*\([^;]*?\)\s*)?%s\s*\(.*?\);" % re.escape(instance), re.M | re.S)
            port = re.compile(r"(\.%s\s*\()\s*([^()]+?)\s*(\))" % re.escape(pin))
            found = []
            for path, text in texts.items():
                for match in statement.finditer(text):
                    found.append((path, match))
            if len(found) != 1:
                sys.exit(f"{args.case}: instance {instance} found {len(found)} times")
            path, match = found[0]
            changed, count = port.subn(lambda item: f"{item.group(1)}!({item.group(2)}){item.group(3)}", match.group(0))
            if count != 1:
                sys.exit(f"{args.case}: pin {pin} of {instance} not found as a plain connection")
            texts[path] = texts[path][:match.start()] + changed + texts[path][match.end():]
            print(f"{args.out}: {instance}.{pin} inverted in {os.path.basename(path)}")
            edits += 1
        else:
            sys.exit(f"{args.case}: cannot read line: {line.rstrip()}")
    if not edits:
        sys.exit(f"{args.case}: no edit")
    os.makedirs(args.out, exist_ok=True)
    for path, text in texts.items():
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            handle.write(text)


PROBE_COUNT = re.compile(r"^Gate probe count (G[123]) (quiet|reset|run) windows (\d+) cycles (\d+) failures (\d+)$")
PROBE_RUN = re.compile(r"^Gate probe run (\S+) (PASS|FAIL)")
PROBE_CAPTURE = re.compile(r"^Gate probe capture (word_tag|fetched_label) loads (\d+) idle (\d+) failures (\d+)$")


def command_probe_summary(args):
    """Totals of the gate probe over its runs, and its verdict."""
    regions = ("G1", "G2", "G3")
    kinds = ("quiet", "reset", "run")
    totals = {(region, kind): [0, 0, 0] for region in regions for kind in kinds}
    registers = ("word_tag", "fetched_label")
    capture_totals = {register: [0, 0, 0] for register in registers}
    problems = []
    print(f"{'run':<16} {'bench':<6} {'probe':<6}  " + "  ".join(f"{region} quiet/reset/run windows" for region in regions))
    for path in args.logs:
        name = os.path.splitext(os.path.basename(path))[0]
        if not os.path.isfile(path):
            problems.append(f"run {name}: no log")
            continue
        lines = open(path, errors="replace").read().splitlines()
        bench = "PASS" if "BENCH PASS" in lines and "BENCH FAIL" not in lines else "FAIL"
        verdicts = [match.group(2) for match in map(PROBE_RUN.match, lines) if match]
        probe = verdicts[-1] if len(verdicts) == 1 else "none"
        counts = {}
        for match in map(PROBE_COUNT.match, lines):
            if match:
                counts[(match.group(1), match.group(2))] = [int(match.group(number)) for number in (3, 4, 5)]
        if len(counts) != len(totals):
            problems.append(f"run {name}: {len(counts)} of {len(totals)} count lines")
        captures = {}
        for match in map(PROBE_CAPTURE.match, lines):
            if match:
                captures[match.group(1)] = [int(match.group(number)) for number in (2, 3, 4)]
        if len(captures) != len(registers):
            problems.append(f"run {name}: {len(captures)} of {len(registers)} capture lines")
        for register, values in captures.items():
            for index in range(3):
                capture_totals[register][index] += values[index]
        if bench != "PASS":
            problems.append(f"run {name}: the bench did not pass")
        if probe != "PASS":
            problems.append(f"run {name}: probe {probe}")
        for key, values in counts.items():
            for index in range(3):
                totals[key][index] += values[index]
        print(f"{name:<16} {bench:<6} {probe:<6}  " + "  ".join(
            f"{counts.get((region, 'quiet'), ['-'])[0]:>8} / {counts.get((region, 'reset'), ['-'])[0]:>3} / "
            f"{counts.get((region, 'run'), ['-'])[0]:<8}" for region in regions))
    print()
    print(f"{'region':<7} {'kind':<6} {'windows':>8} {'cycles':>9} {'failures':>9}")
    for region in regions:
        for kind in kinds:
            windows, cycles, failures = totals[(region, kind)]
            print(f"{region:<7} {kind:<6} {windows:>8} {cycles:>9} {failures:>9}")
            if windows == 0:
                problems.append(f"{region} has no {kind} window over the runs")
            if failures:
                problems.append(f"{region} failed in {failures} {kind} cycles")
    print()
    print(f"{'register':<14} {'loads':>9} {'idle':>9} {'failures':>9}")
    for register in registers:
        loads, idle, failures = capture_totals[register]
        print(f"{register:<14} {loads:>9} {idle:>9} {failures:>9}")
        if loads == 0 or idle == 0:
            problems.append(f"{register} has {loads} loads and {idle} idle cycles over the runs")
        if failures:
            problems.append(f"{register} changed in {failures} cycles without a load")
    for problem in problems:
        print("FAIL " + problem)
    if problems:
        print(f"Gate probe FAIL: {len(problems)} problems over {len(args.logs)} runs")
        return 1
    print(f"Gate probe PASS: {len(args.logs)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro model")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="file list with the cell models")
    files.add_argument("--design", nargs="+", required=True)
    files.add_argument("--bench", nargs="+", required=True)
    files.add_argument("--out", required=True)

    chains = commands.add_parser("chains", help="trace the chains and write the bench's plusargs")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--report", required=True)
    chains.add_argument("--out", required=True)

    case = commands.add_parser("case", help="netlist copy with the edits of a case file")
    case.add_argument("--netlist", required=True)
    case.add_argument("--case", required=True)
    case.add_argument("--out", required=True)

    rtl_case = commands.add_parser("rtl-case", help="RTL copy with the edits of a case file")
    rtl_case.add_argument("--design", nargs="+", required=True)
    rtl_case.add_argument("--case", required=True)
    rtl_case.add_argument("--out", required=True, help="folder of the copy")

    probe_summary = commands.add_parser("probe-summary", help="totals and verdict of the gate probe's runs")
    probe_summary.add_argument("--logs", nargs="+", required=True)

    args = parser.parse_args()
    paths = args.macro + getattr(args, "design", []) + getattr(args, "bench", [])
    paths += [getattr(args, name) for name in ("netlist", "report", "case") if hasattr(args, name)]
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"missing file {path}")
    return {"files": command_files, "chains": command_chains, "case": command_case, "rtl-case": command_rtl_case,
            "probe-summary": command_probe_summary}[args.command](args) or 0


if __name__ == "__main__":
    sys.exit(main())
