#!/usr/bin/env python3
# Scan shift simulation of the gate-level netlists

import argparse
import datetime
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_WORK = os.environ.get("FLOW_WORK", "build/flow")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STAGES = ["6_final.v", "6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
MODEL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
SCAN_CELL = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
POWER_PATTERNS = ["u_power_seq[./]*", "u_test_ctrl[./]test_reset*"]
TOP_PORTS = {"clk", "rst_n", "scan_en", "scan_in", "scan_out", "tck", "tms", "tdi", "trst_n", "tdo",
             "pwr_good", "pwr_off_req"}
LANE_PORTS = {"clk", "rst_n", "scan_en", "scan_in", "scan_out"}
BAD_INPUTS = {
    "bypass": "the flop after the middle of chain 1 takes the middle flop's SI",
    "swap": "the SI pins of chain 2 at a third and two thirds of its length are swapped",
    "order": "positions 10 and 11 of chain 0 are swapped in a copy of the order file",
    "ungate": "the scan_en input of scan_out_gate_17 is tied to 1",
    "request": "pwr_off_req is driven by an inverter from the power request flop's QN",
}


class Failure(Exception):
    pass


def say(text):
    print(f"scan-shift: {text}", flush=True)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


# Netlist reading
# Only what the testbench needs is kept: ports, and each instance's cell and pin connections
# with their places in the text, so that a bad copy can be written by editing the text.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = []
        self.body = None
        self.end = None


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)
              if not m.group(0).startswith(("//", "/*"))]
    modules = {}
    i = 0
    count = len(tokens)
    while i < count:
        if tokens[i][0] != "module":
            i += 1
            continue
        module = Module(plain(tokens[i + 1][0]))
        modules[module.name] = module
        while tokens[i][0] != ";":
            i += 1
        module.body = tokens[i][2]
        i += 1
        while tokens[i][0] != "endmodule":
            word = tokens[i][0]
            if word in ("input", "output", "inout"):
                i += 1
                width = 1
                if tokens[i][0] == "[":
                    msb, lsb = int(tokens[i + 1][0]), int(tokens[i + 3][0])
                    width = abs(msb - lsb) + 1
                    i += 5
                while tokens[i][0] != ";":
                    if tokens[i][0] != ",":
                        name = plain(tokens[i][0])
                        module.ports[name] = (word, width)
                        module.port_order.append(name)
                    i += 1
                i += 1
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                while tokens[i][0] != ";":
                    i += 1
                i += 1
            elif word == "assign":
                start = i
                while tokens[i][0] != ";":
                    i += 1
                module.assigns.append((tokens[start][1], tokens[i][2],
                                       text[tokens[start][1]:tokens[i][2]]))
                i += 1
            else:
                cell = plain(word)
                name = plain(tokens[i + 1][0])
                i += 2
                if tokens[i][0] == "#":
                    raise Failure(f"{path}: parameterized instance {name} is not expected in a netlist")
                pins = {}
                i += 1
                while tokens[i][0] != ")":
                    if tokens[i][0] == ".":
                        pin = tokens[i + 1][0]
                        i += 3
                        depth = 0
                        start = tokens[i][1]
                        end = start
                        while depth > 0 or tokens[i][0] != ")":
                            if tokens[i][0] in "({":
                                depth += 1
                            elif tokens[i][0] in ")}":
                                depth -= 1
                            end = tokens[i][2]
                            i += 1
                        pins[pin] = (start, end, text[start:end].strip())
                        i += 1
                    else:
                        i += 1
                i += 1
                if tokens[i][0] != ";":
                    raise Failure(f"{path}: cannot read the instance {name} near offset {tokens[i][1]}")
                module.instances[name] = (cell, pins)
                i += 1
        module.end = tokens[i][1]
        i += 1
    return text, modules


def escaped(name):
    return "\\" + name + " "


# Order files
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path, expected):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failure(f"{path}:{number}: cannot read '{line}'")
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, []).append((position, unescape(fields[2])))
    if sorted(chains) != list(range(expected)):
        raise Failure(f"{path}: chains {sorted(chains)}, expected 0 to {expected - 1}")
    result = []
    for chain in range(expected):
        entries = chains[chain]
        if [position for position, _ in entries] != list(range(len(entries))):
            raise Failure(f"{path}: chain {chain} positions are not 0 to {len(entries) - 1} in order")
        if len(entries) < 2:
            raise Failure(f"{path}: chain {chain} has {len(entries)} flops")
        result.append([name for _, name in entries])
    return result


def check_chains_against(netlist, module, chains, path):
    scan = {name for name, (cell, _) in module.instances.items() if SCAN_CELL.match(cell)}
    listed = [name for chain in chains for name in chain]
    if len(set(listed)) != len(listed):
        raise Failure(f"{path}: an instance is listed twice")
    missing = [name for name in listed if name not in scan]
    if missing:
        raise Failure(f"{path}: {len(missing)} listed instances are not SDFH flops in {netlist}, "
                      f"first {missing[0]}")
    unlisted = sorted(scan - set(listed))
    if unlisted:
        raise Failure(f"{netlist}: {len(unlisted)} SDFH flops are on no chain of {path}, first {unlisted[0]}")


# Flow results
def flow_paths(design):
    results = os.path.join(FLOW_WORK, "results", "asap7", design, "base")
    reports = os.path.join(FLOW_WORK, "reports", "asap7", design, "base")
    return results, os.path.join(reports, "scan_chains.txt")


def export_netlist(odb, target, log):
    if os.path.exists(target) and os.path.getmtime(target) >= os.path.getmtime(odb):
        say(f"using {target}, written from {odb}")
        return
    if shutil.which("openroad") is None:
        raise Failure("openroad is not on PATH")
    # Write under a name of this process, since both levels may export the lane at once
    partial = f"{target}.{os.getpid()}"
    script = partial + ".tcl"
    log = f"{log}.{os.getpid()}"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_verilog {{{os.path.abspath(partial)}}}\n")
    say(f"writing {target} from {odb}")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1200).returncode
    if status != 0 or not os.path.exists(partial):
        raise Failure(f"openroad could not write {target} (see {log})")
    os.replace(partial, target)
    os.remove(script)


def pick_netlist(design, out):
    results, chains = flow_paths(design)
    if not os.path.exists(chains):
        raise Failure(f"no order file {chains}")
    for stage in STAGES:
        path = os.path.join(results, stage)
        if not os.path.exists(path):
            continue
        if os.path.getmtime(path) < os.path.getmtime(chains):
            say(f"skipping {path}, which is older than {chains}")
            continue
        if stage.endswith(".v"):
            return path, chains
        os.makedirs(os.path.join(out, "netlists"), exist_ok=True)
        target = os.path.join(out, "netlists", f"{design}_{stage[:-4]}.v")
        export_netlist(path, target, target + ".log")
        return target, chains
    raise Failure(f"no netlist or database of {design} in {results} newer than {chains}")


# Cell models
# Each flop and latch output gets a 10 ps delay. A zero-delay netlist otherwise races where
# a clock gate or clock buffer delays one flop's clock by a delta step, and a shifted bit
# would then pass two flops in one edge. The kit has behavioural models for RVT only, so
# the other thresholds are renamed copies; the copies keep the kit's guards around the
# shared primitives.
def write_models(out, flavours):
    directory = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
    text = []
    for name in MODEL_FILES:
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            raise Failure(f"no cell model {path}")
        with open(path) as handle:
            text.append(handle.read())
    base, delayed = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", "\n".join(text), flags=re.M)
    if delayed < 20:
        raise Failure(f"only {delayed} flop and latch outputs were delayed in the cell models")
    os.makedirs(os.path.join(out, "cells"), exist_ok=True)
    paths = []
    cells = set()
    for flavour in sorted(flavours):
        model = re.sub(r"(_ASAP7_75t_)R\b", r"\g<1>" + flavour, base)
        cells.update(re.findall(r"^module\s+(\w+)", model, re.M))
        path = os.path.join(out, "cells", f"asap7_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(model)
        paths.append(path)
    return paths, cells, delayed


# Bad inputs
# A replacement ends in a space, because an escaped name runs up to the next white space
def edit_text(text, edits):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + " " + text[end:]
    return text


def make_bad(bad, level, work, netlist_path, chains_path):
    text, modules = read_netlist(netlist_path)
    module = modules["trf_top" if level == "top" else "trf_lane"]
    chains = read_chains(chains_path, 4)
    edits = []
    new_chains = chains_path
    if bad == "bypass":
        chain = chains[1]
        position = len(chain) // 2
        skipped = module.instances[chain[position]][1]["SI"]
        target = module.instances[chain[position + 1]][1]["SI"]
        edits.append((target[0], target[1], skipped[2]))
        detail = f"{chain[position + 1]} (chain 1 position {position + 1}) takes SI {skipped[2]}, bypassing position {position}"
    elif bad == "swap":
        chain = chains[2]
        first, second = len(chain) // 3, 2 * len(chain) // 3
        a = module.instances[chain[first]][1]["SI"]
        b = module.instances[chain[second]][1]["SI"]
        edits += [(a[0], a[1], b[2]), (b[0], b[1], a[2])]
        detail = f"SI of chain 2 positions {first} and {second} swapped"
    elif bad == "order":
        new_chains = os.path.join(work, "scan_chains.txt")
        with open(chains_path) as handle:
            lines = handle.readlines()
        rows = [i for i, line in enumerate(lines) if line.split()[:2] in (["0", "10"], ["0", "11"])]
        if len(rows) != 2:
            raise Failure(f"{chains_path}: chain 0 has no positions 10 and 11")
        first, second = lines[rows[0]].split(), lines[rows[1]].split()
        lines[rows[0]] = f"0 10 {second[2]}\n"
        lines[rows[1]] = f"0 11 {first[2]}\n"
        with open(new_chains, "w") as handle:
            handle.writelines(lines)
        detail = f"chain 0 positions 10 and 11 swapped in {new_chains}"
    elif bad == "ungate":
        if level != "top":
            raise Failure("the ungate input is for the top")
        gate = module.instances.get("scan_out_gate_17")
        if gate is None or "B" not in gate[1]:
            raise Failure(f"{netlist_path}: no scan_out_gate_17 with a B pin")
        pin = gate[1]["B"]
        edits.append((pin[0], pin[1], "1'b1"))
        detail = f"scan_out_gate_17 pin B tied to 1 (was {pin[2]})"
    elif bad == "request":
        if level != "top":
            raise Failure("the request input is for the top")
        request = find_request(module)
        qn = module.instances[request][1]["QN"][2]
        drivers = [(name, pin) for name, (cell, pins) in module.instances.items()
                   for pin, (_, _, expr) in pins.items()
                   if pin in OUTPUT_PINS and expr in ("pwr_off_req", "\\pwr_off_req")]
        assigns = [a for a in module.assigns if re.match(r"assign\s+\\?pwr_off_req\s*=", a[2])]
        if len(drivers) + len(assigns) != 1:
            raise Failure(f"{netlist_path}: pwr_off_req has {len(drivers) + len(assigns)} drivers")
        if drivers:
            name, pin = drivers[0]
            start, end, _ = module.instances[name][1][pin]
            edits.append((start, end, "pwr_off_req_unused"))
        else:
            start, end, _ = assigns[0]
            edits.append((start, end, "assign pwr_off_req_unused = " + assigns[0][2].split("=", 1)[1].rstrip(";") + ";"))
        edits.append((module.body, module.body, "\n wire pwr_off_req_unused;\n"))
        edits.append((module.end, module.end, f"INVx1_ASAP7_75t_R bad_request (.A({qn} ), .Y(pwr_off_req));\n"))
        detail = f"pwr_off_req driven by an inverter from {request} QN"
    else:
        raise Failure(f"unknown bad input {bad}")
    new_netlist = netlist_path
    if edits:
        new_netlist = os.path.join(work, os.path.basename(netlist_path))
        with open(new_netlist, "w") as handle:
            handle.write(edit_text(text, edits))
    say(f"bad input '{bad}': {detail}")
    return new_netlist, new_chains


def find_request(module):
    found = [name for name, (cell, _) in module.instances.items()
             if fnmatch.fnmatch(name, "u_power_seq[./]request*") and cell.startswith("DFFHQN")]
    if len(found) != 1:
        raise Failure(f"expected one DFFHQN power request flop u_power_seq/request*, found {found}")
    return found[0]


# Testbench sources
def dut_instance(module, wanted):
    missing = sorted(wanted - set(module.ports))
    if missing:
        raise Failure(f"module {module.name} has no port {', '.join(missing)}")
    lines = [f"  {module.name} dut ("]
    connections = []
    for name in module.port_order:
        direction, width = module.ports[name]
        if name in wanted:
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} ({width}'d0)")
        else:
            connections.append(f"    .{name} ()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def chain_sources(chains, extra):
    lines = [
        "// Generated by tests/scan/run_shift.py from the netlists and order files; do not edit",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(len(c['flops']) for c in chains)};",
        f"localparam int LOAD = {max(len(c['flops']) for c in chains) + 8};",
    ]
    lines += extra
    for index, chain in enumerate(chains):
        refs = [f"    dut.{chain['prefix']}{escaped(name)}.QN" for name in reversed(chain["flops"])]
        lines.append(f"scan_chain_monitor #(.LENGTH({len(chain['flops'])}), .LABEL(\"{chain['label']}\")) "
                     f"chain_{index} (\n  .qn ({{\n" + ",\n".join(refs) + "\n  })\n);")

    def task(header, body):
        lines.append(header)
        lines.extend(body)
        lines.append("endtask" if header.startswith("task") else "endfunction")

    task("task automatic shift_models(input logic [PORTS-1:0] bits);",
         [f"  chain_{i}.shift(bits[{c['port']}]);" for i, c in enumerate(chains)])
    task("task automatic check_models(input logic [PORTS-1:0] outs, input logic [PORTS-1:0] seen, "
         "output int bad);\n  int part;\n  bad = 0;",
         [f"  chain_{i}.check(outs[{c['port']}], seen[{c['port']}], part);\n  bad += part;"
          for i, c in enumerate(chains)])
    task("function automatic logic all_flushed();",
         ["  return " + " & ".join(f"chain_{i}.flushed()" for i in range(len(chains))) + ";"])
    task("task automatic last_bits(output logic [PORTS-1:0] bits);\n  bits = '0;",
         [f"  bits[{c['port']}] = chain_{i}.last();" for i, c in enumerate(chains)])
    task("task automatic length_start(input logic [PORTS-1:0] outs);",
         [f"  chain_{i}.length_start(outs[{c['port']}]);" for i, c in enumerate(chains)])
    task("task automatic length_step(input logic [PORTS-1:0] outs);",
         [f"  chain_{i}.length_step(outs[{c['port']}]);" for i, c in enumerate(chains)])
    task("task automatic length_check(output int bad);\n  int part;\n  bad = 0;",
         [f"  chain_{i}.length_check(part);\n  bad += part;" for i in range(len(chains))])
    task("task automatic report_chains;",
         [f"  $display(\"scan-shift: chain %0s scan_in[%0d] %0d flops in the order file, %0d measured, "
          f"%0d errors\", \"{c['label']}\", {c['port']}, {len(c['flops'])}, chain_{i}.measured, "
          f"chain_{i}.errors);" for i, c in enumerate(chains)])
    return "\n".join(lines) + "\n"


# Simulation
def run_simulation(command, log_path, timeout, names):
    position_error = re.compile(r"ERROR chain (\S+) position (\d+)")
    result = {"pass": False, "errors": 0}
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                line = line.rstrip("\n")
                match = position_error.search(line)
                if match and match.group(1) in names:
                    flops = names[match.group(1)]
                    position = int(match.group(2))
                    if position < len(flops):
                        line += f" ({flops[position]})"
                log.write(line + "\n")
                if line.startswith("scan-shift:"):
                    print(line, flush=True)
                if "ERROR" in line:
                    result["errors"] += 1
                if line == "scan-shift: PASS":
                    result["pass"] = True
            status = process.wait()
        finally:
            timer.cancel()
    elapsed = time.time() - start
    if elapsed >= timeout:
        raise Failure(f"the simulation timed out after {timeout} s (see {log_path})")
    if status != 0:
        raise Failure(f"vvp ended with status {status} (see {log_path})")
    return result, elapsed


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of trf_lane or trf_top",
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog="bad inputs:\n" + "\n".join(f"  {key:8} {text}"
                                                                       for key, text in BAD_INPUTS.items()))
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--bad", choices=sorted(BAD_INPUTS), help="run on a broken copy of the inputs, which must fail")
    parser.add_argument("--netlist", help="netlist of the level instead of the flow's")
    parser.add_argument("--chains", help="order file of the level instead of the flow's")
    parser.add_argument("--lane-netlist", help="lane netlist linked into the top")
    parser.add_argument("--lane-chains", help="lane order file for the top")
    parser.add_argument("--out", default="build/scan_sim")
    parser.add_argument("--timeout", type=int, default=5400, help="simulation limit in seconds")
    args = parser.parse_args()

    os.chdir(ROOT)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    name = args.level + (f"-{args.bad}" if args.bad else "")
    work = os.path.join(args.out, name)
    os.makedirs(work, exist_ok=True)
    say(f"run {name} on {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}, work folder {work}")

    # Pick the inputs
    design = "trf_top" if args.level == "top" else "trf_lane"
    if bool(args.netlist) != bool(args.chains):
        raise Failure("--netlist and --chains go together")
    if args.netlist:
        netlist, chains_path = args.netlist, args.chains
    else:
        netlist, chains_path = pick_netlist(design, args.out)
    lane_netlist, lane_chains_path = None, None
    if args.level == "top":
        if bool(args.lane_netlist) != bool(args.lane_chains):
            raise Failure("--lane-netlist and --lane-chains go together")
        if args.lane_netlist:
            lane_netlist, lane_chains_path = args.lane_netlist, args.lane_chains
        else:
            lane_netlist, lane_chains_path = pick_netlist("trf_lane", args.out)
    for path in (netlist, chains_path, lane_netlist, lane_chains_path):
        if path and not os.path.exists(path):
            raise Failure(f"no file {path}")
    if args.bad:
        netlist, chains_path = make_bad(args.bad, args.level, work, netlist, chains_path)
    for label, path in (("netlist", netlist), ("order file", chains_path),
                        ("lane netlist", lane_netlist), ("lane order file", lane_chains_path)):
        if path:
            say(f"{label} {path} ({stamp(path)}, sha256 {digest(path)})")

    # Read the netlists and order files
    _, modules = read_netlist(netlist)
    if design not in modules:
        raise Failure(f"{netlist} has no module {design}")
    module = modules[design]
    own = read_chains(chains_path, 4)
    check_chains_against(netlist, module, own, chains_path)
    netlists = [netlist]
    parsed_netlists = [modules]
    chains = []
    extra = []
    if args.level == "lane":
        for k, flops in enumerate(own):
            chains.append({"label": f"lane/{k}", "port": k, "prefix": "", "flops": flops})
        wanted = LANE_PORTS
    else:
        if "trf_lane" in modules:
            raise Failure(f"{netlist} defines trf_lane, which must come from the lane netlist")
        _, lane_modules = read_netlist(lane_netlist)
        if "trf_lane" not in lane_modules:
            raise Failure(f"{lane_netlist} has no module trf_lane")
        lane_own = read_chains(lane_chains_path, 4)
        check_chains_against(lane_netlist, lane_modules["trf_lane"], lane_own, lane_chains_path)
        netlists.append(lane_netlist)
        parsed_netlists.append(lane_modules)
        lanes = sorted(name for name, (cell, _) in module.instances.items() if cell == "trf_lane")
        if lanes != [f"u_lane{l}" for l in range(4)]:
            raise Failure(f"{netlist}: lane instances {lanes}, expected u_lane0 to u_lane3")
        for l in range(4):
            for k, flops in enumerate(lane_own):
                chains.append({"label": f"lane{l}/{k}", "port": 4 * l + k, "prefix": escaped(f"u_lane{l}") + ".",
                               "flops": flops})
        for k, flops in enumerate(own):
            chains.append({"label": f"top/{k}", "port": 16 + k, "prefix": "", "flops": flops})
        request = find_request(module)
        depth = max(position for flops in own for position, name in enumerate(flops)
                    if any(fnmatch.fnmatch(name, p) for p in POWER_PATTERNS))
        power_load = min(depth + 1 + 64, max(len(flops) for flops in own) + 8)
        extra.append(f"wire request_q = ~dut.{escaped(request)}.QN;")
        extra.append(f"localparam int POWER_LOAD = {power_load};")
        say(f"power request flop {request}; the deepest power sequencer flop is at position {depth}, "
            f"so {power_load} shifts run without TEST_MODE")
        wanted = TOP_PORTS
    for chain in chains:
        say(f"chain {chain['label']}: scan_in[{chain['port']}] to scan_out[{chain['port']}], "
            f"{len(chain['flops'])} flops")

    # Write the testbench sources and the cell models
    flavours = set()
    used = set()
    for parsed in parsed_netlists:
        for item in parsed.values():
            for cell, _ in item.instances.values():
                used.add(cell)
                match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
                if match:
                    flavours.add(match.group(1))
    flavours.add("R")
    models, cells, delayed = write_models(args.out, flavours)
    macro_sources = sorted(os.path.join("macros", f) for f in os.listdir("macros") if f.endswith(".v"))
    macros = {os.path.basename(f)[:-2] for f in macro_sources}
    defined = set(modules) | ({"trf_lane"} if lane_netlist else set())
    unknown = sorted(used - cells - macros - defined)
    if unknown:
        raise Failure(f"no model for the cells {', '.join(unknown[:10])}")
    say(f"cell models for {', '.join(sorted(flavours))} in {args.out}/cells, {delayed} flop and latch outputs "
        f"delayed by 10 ps")
    with open(os.path.join(work, "scan_dut.svh"), "w") as handle:
        handle.write("// Generated by tests/scan/run_shift.py; do not edit\n" + dut_instance(module, wanted))
    with open(os.path.join(work, "scan_chains.svh"), "w") as handle:
        handle.write(chain_sources(chains, extra))

    # Compile
    executable = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-I", work, "-s", "scan_shift_tb", "-o", executable]
    if args.level == "top":
        command.append("-DSCAN_TOP")
    command += ["tests/scan/scan_shift_tb.sv", "tests/scan/scan_chain_monitor.sv"] + netlists + models + macro_sources
    say("compiling with Icarus Verilog")
    started = time.time()
    compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(compiled.stdout)
    notes = [line for line in compiled.stdout.splitlines() if "sorry: ifnone" not in line]
    for line in notes[:20]:
        print("  " + line)
    if compiled.returncode != 0:
        raise Failure(f"the testbench does not compile (see {work}/compile.log)")
    say(f"compiled in {time.time() - started:.0f} s")

    # Simulate
    names = {c["label"]: c["flops"] for c in chains}
    # Stop a bad input at its first error
    simulate = ["vvp", "-n", executable] + (["+first_error"] if args.bad else [])
    result, elapsed = run_simulation(simulate, os.path.join(work, "scan_shift.log"), args.timeout, names)
    say(f"simulated in {elapsed:.0f} s, log {work}/scan_shift.log")
    if not result["pass"] or result["errors"]:
        raise Failure(f"{result['errors']} error lines")
    say(f"{name}: PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"FAIL: {failure}")
        sys.exit(1)
    except (subprocess.TimeoutExpired, OSError, IndexError, KeyError, ValueError) as error:
        say(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
