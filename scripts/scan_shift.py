#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("pe", "top"), required=True)
parser.add_argument("--pe", default="build/signoff/pe/layout/final.v",
                    help="the element's netlist, or a database to write it from")
parser.add_argument("--top", default="build/signoff/rodingite/layout/final.v",
                    help="the top's netlist, or a database to write it from")
parser.add_argument("--work", default="build/work-checks/scan")
parser.add_argument("--log", default=None)
args = parser.parse_args()

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
cell_lib = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
io_lib = kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
sram_dir = kit / "sg13g2_sram"
srams = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
benches = Path("tests/scan")
work = Path(args.work) / args.level
work.mkdir(parents=True, exist_ok=True)
log_path = Path(args.log or f"build/checks/scan_{args.level}.log")
log_path.parent.mkdir(parents=True, exist_ok=True)
log = open(log_path, "w")
items = []


def say(text):
    print(text, flush=True)
    log.write(text + "\n")


def item(passed, text):
    items.append(passed)
    say(f"scan_shift: {'PASS' if passed else 'FAIL'} {text}")


def finish():
    failed = items.count(False)
    say(f"scan_shift: {'FAIL' if failed or not items else 'PASS'}, {args.level} level, "
        f"{len(items) - failed} of {len(items)} items passed")
    sys.exit(1 if failed or not items else 0)


# Find each netlist, or write it from a database
def netlist(path, name):
    path = Path(path)
    if not path.is_file():
        item(False, f"the {name} netlist {path} is missing")
        return None
    if path.suffix != ".odb":
        return path
    written = work / f"{name}.v"
    if written.is_file() and written.stat().st_mtime > path.stat().st_mtime:
        return written
    # Leave out cells without signal pins, as the final netlist does
    say(f"scan_shift: writing the {name} netlist from {path}")
    script = work / f"write_{name}.tcl"
    script.write_text(f"""read_db {path}
set physical {{}}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {{$inst getMaster}}]] {{
  set signals 0
  foreach pin [$master getMTerms] {{ incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}] }}
  if {{!$signals}} {{ lappend physical [$master getName] }}
}}
write_verilog -remove_cells $physical {written}
""")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not written.is_file():
        say(result.stdout[-2000:] + result.stderr[-2000:])
        item(False, f"OpenROAD could not write the {name} netlist from {path}")
        return None
    return written


say(f"scan_shift: {args.level} level")
pe_netlist = netlist(args.pe, "pe")
top_netlist = netlist(args.top, "rodingite") if args.level == "top" else None
if pe_netlist is None or (args.level == "top" and top_netlist is None):
    finish()
missing = [str(path) for path in [cell_lib, io_lib] + [sram_dir / f"verilog/{name}.v" for name in srams] if not path.is_file()]
if missing:
    item(False, f"kit files missing: {', '.join(missing)}")
    finish()


# Read pin directions and functions from Liberty
def liberty_cells(path):
    cells, cell, pin = {}, None, None
    for line in open(path, errors="replace"):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if found:
            cell = cells.setdefault(found.group(1), {"dir": {}, "function": {}})
            continue
        found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
        if found and cell is not None:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if found and pin is not None:
            cell["dir"][pin] = found.group(1)
            continue
        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if found and pin is not None:
            cell["function"][pin] = found.group(1).replace(" ", "")
    return cells


libraries = {}
for path in [cell_lib, io_lib] + [sram_dir / f"lib/{name}_typ_1p20V_25C.lib" for name in srams] \
        + [Path("views/cis_afe/cis_afe_typ.lib")]:
    if path.is_file():
        libraries.update(liberty_cells(path))


def transparent(master):
    # A buffer, inverter or delay cell: one input, one output that is the input or its inverse
    cell = libraries.get(master)
    if cell is None:
        return None
    inputs = [pin for pin, way in cell["dir"].items() if way == "input"]
    outputs = [pin for pin, way in cell["dir"].items() if way == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["function"].get(outputs[0], "")
    if function == inputs[0]:
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"(!{inputs[0]})"):
        return inputs[0], outputs[0], True
    return None


# Structural netlist reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|[()\[\]{},;.:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}


def read_netlist(path):
    text = re.sub(r"//.*?$|/\*.*?\*/", "", Path(path).read_text(), flags=re.S | re.M)
    tokens = TOKEN.findall(text)
    modules, index = {}, 0

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(module):
        # One expression as a list of bit nets, most significant first
        token = take()
        if token == "{":
            found = []
            while True:
                found += bits(module)
                if take() == "}":
                    return found
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token else 32
            return [f"const:{token}"] * width
        net = name_of(token)
        if index < len(tokens) and tokens[index] == "[":
            take()
            high = take()
            if tokens[index] == ":":
                take()
                low = take()
                take()
                step = -1 if int(high) >= int(low) else 1
                return [f"{net}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            take()
            return [f"{net}[{high}]"]
        if net in module.ranges:
            high, low = module.ranges[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]

    while index < len(tokens):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while index < len(tokens):
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = None
                if tokens[index] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (high, low)
                while True:
                    net = name_of(take())
                    if span:
                        module.ranges[net] = span
                    if token in ("input", "output", "inout"):
                        for bit in ([f"{net}[{b}]" for b in range(min(span), max(span) + 1)] if span else [net]):
                            module.ports[bit] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = bits(module)
                take()
                right = bits(module)
                take()
                for a, b in zip(left, right):
                    module.aliases[a] = b
                continue
            # An instance: MASTER [#(...)] NAME ( .PIN(expr), ... ) ;
            master = name_of(token)
            if tokens[index] == "#":
                take()
                depth = 0
                while True:
                    t = take()
                    depth += {"(": 1, ")": -1}.get(t, 0)
                    if depth == 0:
                        break
            inst = name_of(take())
            pins = {}
            take()
            while tokens[index] != ")":
                if tokens[index] == ",":
                    take()
                    continue
                take()
                pin = name_of(take())
                take()
                pins[pin] = bits(module) if tokens[index] != ")" else []
                take()
            take()
            take()
            module.instances[inst] = (master, pins)
    return modules


say(f"scan_shift: reading {pe_netlist}")
modules = read_netlist(pe_netlist)
if "pe" not in modules:
    item(False, f"{pe_netlist} holds no module pe")
    finish()
if top_netlist is not None:
    say(f"scan_shift: reading {top_netlist}")
    modules.update({name: module for name, module in read_netlist(top_netlist).items() if name != "pe"})
    if "rodingite" not in modules:
        item(False, f"{top_netlist} holds no module rodingite")
        finish()


def direction(master, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    if master in modules:
        return modules[master].ports.get(pin) or modules[master].ports.get(f"{pin}[0]")
    cell = libraries.get(master)
    return cell["dir"].get(pin) or cell["dir"].get(base) if cell else None


class Graph:
    # Drivers and loads of every net of one module, with assigns folded in
    def __init__(self, module):
        self.module = module
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for inst, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                way = direction(master, pin)
                for position, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if way == "output":
                        self.drivers[self.net(net)].append((inst, label))
                    elif way in ("input", "inout"):
                        self.loads[self.net(net)].append((inst, label))
        for port, way in module.ports.items():
            if way == "input":
                self.drivers[self.net(port)].append((None, port))
            else:
                self.loads[self.net(port)].append((None, port))

    def net(self, name):
        seen = set()
        while name in self.module.aliases and name not in seen:
            seen.add(name)
            name = self.module.aliases[name]
        return name

    def pin_net(self, inst, pin):
        nets = self.module.instances[inst][1].get(pin, [])
        return self.net(nets[0]) if len(nets) == 1 else None


def scan_pins(graph, inst):
    # The scan input and output of a scan flop or an element instance
    master, pins = graph.module.instances[inst]
    if master == "pe":
        return "scan_in", "scan_out"
    if "SCD" in pins and libraries.get(master, {}).get("dir", {}).get("Q") == "output":
        return "SCD", "Q"
    return None


def trace_back(graph, net):
    # Follow a net back through buffers and inverters to its first other driver
    inverted = False
    for _ in range(64):
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return None, net, inverted
        inst, pin = drivers[0]
        if inst is None:
            return (None, pin), net, inverted
        buffer = transparent(graph.module.instances[inst][0])
        if buffer is None:
            return (inst, pin), net, inverted
        inverted ^= buffer[2]
        net = graph.pin_net(inst, buffer[0])
    return None, net, inverted


def chains_of(graph, start_ports, inner_length):
    # Link every scan element to the one that drives its scan input
    elements = [inst for inst in graph.module.instances if scan_pins(graph, inst)]
    successor, heads, problems = defaultdict(list), {}, []
    for inst in elements:
        scan_in, _ = scan_pins(graph, inst)
        driver, net, inverted = trace_back(graph, graph.pin_net(inst, scan_in))
        if driver and driver[0] is not None and scan_pins(graph, driver[0]) \
                and driver[1] == scan_pins(graph, driver[0])[1]:
            successor[driver[0]].append((inst, inverted))
        else:
            heads[inst] = (driver, net, inverted)

    # Name each chain by the scan input port that its head reaches
    def source_port(driver, net):
        frontier, seen = [net], set()
        for _ in range(6):
            following = []
            for each in frontier:
                if each in seen:
                    continue
                seen.add(each)
                for inst, pin in graph.drivers.get(each, []):
                    if inst is None:
                        if pin in start_ports:
                            return pin
                        continue
                    master, pins = graph.module.instances[inst]
                    following += [graph.net(n) for p, nets in pins.items() if direction(master, p) == "input"
                                  for n in nets if not n.startswith("const:")]
            frontier = following
        return None

    chains, placed = {}, set()
    for head, (driver, net, inverted) in heads.items():
        port = source_port(driver, net)
        length, polarity, members, inst = 0, inverted, [], head
        while inst is not None and inst not in placed:
            placed.add(inst)
            members.append(inst)
            length += inner_length[0] if graph.module.instances[inst][0] == "pe" else 1
            polarity ^= inner_length[1] if graph.module.instances[inst][0] == "pe" else False
            following = successor.get(inst, [])
            if len(following) > 1:
                problems.append(f"{inst} drives {len(following)} scan inputs")
            inst, step = following[0] if following else (None, False)
            polarity ^= step
        if port is None:
            problems.append(f"a chain of {length} registers from {head} starts at no scan input port")
        elif port in chains:
            problems.append(f"{port} feeds two chains")
        else:
            chains[port] = (length, polarity, members)
    orphans = [inst for inst in elements if inst not in placed]
    if orphans:
        problems.append(f"{len(orphans)} scan elements lie on a loop, first {orphans[0]}")
    return chains, problems


def flops(module):
    # Edge-triggered cells, scan or not, with the spare cells' flops apart
    found = {"scan": 0, "plain": [], "spare": [], "spare_scan": []}
    for inst, (master, pins) in module.instances.items():
        spare = inst.startswith("spare_")
        if master.startswith("sg13g2_sdf"):
            found["scan"] += 1
            if spare:
                found["spare_scan"].append(inst)
        elif master.startswith("sg13g2_df"):
            found["spare" if spare else "plain"].append(inst)
    return found


def spare_item(found, level):
    # Spare flops stay out of the chains: their data and reset are tied low, and they hold no state
    # until a change in the metal layers wires them in
    item(not found["spare_scan"],
         f"{len(found['spare'])} spare flops of the {level} left out of the chains, since their data and reset are tied "
         f"low until a metal change wires them in"
         + (f": {', '.join(sorted(found['spare'])[:3])}{', ...' if len(found['spare']) > 3 else ''}" if found["spare"] else "")
         + (f"; {len(found['spare_scan'])} spare scan flops found, such as {found['spare_scan'][0]}" if found["spare_scan"] else ""))


def end_loads(graph, port):
    # Cell inputs on a chain's output port net, which should reach the port alone
    found, frontier, seen = [], [graph.net(port)], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in graph.loads.get(net, []):
            # Antenna diodes load the net but take no data
            if inst is None or graph.module.instances[inst][0].startswith("sg13g2_antenna"):
                continue
            buffer = transparent(graph.module.instances[inst][0])
            if buffer is not None:
                frontier.append(graph.pin_net(inst, buffer[1]))
            else:
                found.append(f"{inst}/{pin}")
    return found


# Trace the element's chain
say("scan_shift: tracing the element's chain")
pe_graph = Graph(modules["pe"])
pe_chains, pe_problems = chains_of(pe_graph, {"scan_in"}, (0, False))
pe_flops = flops(modules["pe"])
pe_length, pe_polarity, _ = pe_chains.get("scan_in", (0, False, []))
say(f"scan_shift: element chain from scan_in holds {pe_length} of {pe_flops['scan']} scan flops")
expected = {}
if args.level == "pe":
    expected[0] = (pe_length, pe_polarity)
    for problem in pe_problems:
        item(False, f"element chain: {problem}")
    item(bool(pe_flops["scan"]) and pe_length == pe_flops["scan"] and not pe_flops["plain"],
         f"element chain holds {pe_length} of {pe_flops['scan']} scan flops, {len(pe_flops['plain'])} flops have no scan twin")
    spare_item(pe_flops, "element")
    stray = end_loads(pe_graph, "scan_out")
    item(not stray, "scan_out drives its port alone" + (f", it also drives {len(stray)} cell inputs such as "
                                                         f"{', '.join(stray[:3])}" if stray else ""))

# Trace the top's chains
if args.level == "top":
    say("scan_shift: tracing the top's chains")
    top_graph = Graph(modules["rodingite"])
    ports = {f"host_data[{k}]" for k in range(8)}
    top_chains, top_problems = chains_of(top_graph, ports, (pe_length, pe_polarity))
    top_flops = flops(modules["rodingite"])
    elements = [inst for inst, (master, _) in modules["rodingite"].instances.items() if master == "pe"]
    for problem in top_problems:
        item(False, f"top chains: {problem}")
    members = [inst for k in range(8) for inst in top_chains.get(f"host_data[{k}]", (0, False, []))[2]]
    covered = sum(1 for inst in members if modules["rodingite"].instances[inst][0] != "pe")
    covered_elements = len(members) - covered
    item(covered == top_flops["scan"] and covered_elements == len(elements) and not top_flops["plain"],
         f"top chains hold {covered} of {top_flops['scan']} scan flops and {covered_elements} of {len(elements)} "
         f"elements, {len(top_flops['plain'])} flops of the top have no scan twin")
    spare_item(top_flops, "top")
    for k in range(8):
        length, polarity, members = top_chains.get(f"host_data[{k}]", (0, False, []))
        registers = sum(1 for inst in members if modules["rodingite"].instances[inst][0] != "pe")
        through = [inst for inst in members if modules["rodingite"].instances[inst][0] == "pe"]
        say(f"scan_shift: chain {k} from host_data[{k}]: {registers} top registers, elements {through or 'none'}")
        expected[k] = (length, polarity)
        if registers == 0:
            item(False, f"chain {k} holds no register of the top, so the top's chains are not stitched")
        stray = end_loads(top_graph, f"out_data[{k}]")
        if stray:
            item(False, f"out_data[{k}] also drives {len(stray)} cell inputs such as {', '.join(stray[:3])}")

# Write the cell models from Liberty
# Liberty gives the clock gate no function, so its model is written by hand beside the benches.
models = work.parent / "cells.v"
if not models.is_file() or models.stat().st_mtime < cell_lib.stat().st_mtime:
    say("scan_shift: writing cell models from the kit's Liberty")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_lib}; write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        say(result.stdout[-2000:] + result.stderr[-2000:])
        item(False, "Yosys could not write the cell models")
        finish()
files = [models, benches / "sg13g2_slgcp_1.sv"] + [sram_dir / f"verilog/{name}.v" for name in srams] \
    + [sram_dir / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", pe_netlist]
if args.level == "top":
    files += [kit / "sg13g2_io/verilog/sg13g2_io.v", Path("views/cis_afe/cis_afe_model.sv"), benches / "bondpad_70x70.sv",
              top_netlist]
bench = "pe_scan_tb" if args.level == "pe" else "rodingite_scan_tb"
files += [benches / "scan_shifter.sv", benches / f"{bench}.sv"]

# Build the bench
say(f"scan_shift: building the {args.level} netlist with Verilator")
build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "-Wno-ASSIGNIN", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--top-module", bench,
                        "-Mdir", str(work / "obj"), "-o", "sim"] + [str(path) for path in files],
                       capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    say("\n".join([line for line in (build.stdout + build.stderr).splitlines() if "%Error" in line][:20]))
    item(False, f"Verilator could not build the bench, see {work / 'build.log'}")
    finish()

# Shift a pattern through every chain
longest = max((length for length, _ in expected.values()), default=0)
cycles = max(1024, 2 * longest, longest + 512)
say(f"scan_shift: shifting {cycles} cycles")
run = subprocess.run([str(work / "obj/sim"), f"+cycles={cycles}"], capture_output=True, text=True, timeout=1800)
(work / "run.log").write_text(run.stdout + run.stderr)
measured, finished = {}, False
for line in run.stdout.splitlines():
    found = re.match(r"scan_shift: chain (\d+) (?:length (\d+)( inverted)?|no copy.*)$", line)
    if found:
        measured[int(found.group(1))] = (int(found.group(2)), bool(found.group(3))) if found.group(2) else None
    finished |= line.startswith("scan_shift: simulation finished")
    if line.startswith("scan_shift: ") and not found:
        say(line)
if run.returncode != 0 or not finished:
    item(False, f"the simulation did not finish (exit {run.returncode}), see {work / 'run.log'}")
    finish()

# Judge each chain
for k, (length, polarity) in sorted(expected.items()):
    name = "element chain scan_in to scan_out" if args.level == "pe" else f"chain {k} host_data[{k}] to out_data[{k}]"
    seen = measured.get(k)
    if seen is None:
        item(False, f"{name}: the pattern never arrives (traced length {length})")
    elif seen == (length, polarity) and length > 0:
        item(True, f"{name}: the pattern arrives after {seen[0]} shifts{', inverted' if polarity else ''}, "
                   f"the traced length")
    else:
        item(False, f"{name}: the pattern arrives after {seen[0]} shifts{', inverted' if seen[1] else ''}, "
                    f"traced length {length}{', inverted' if polarity else ''}")
finish()
