# Top scan chains by location

import math
import os
import re

import odb
import openroad

column_width_um = float(os.environ.get("TOP_SCAN_COLUMN_UM", "60"))
chain_count = 8

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["TOP_IN_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def clean(name):
    return name.replace("\\", "")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pad_pin(port, pin):
    # The core-side pin of the pad whose outer pin carries this port
    for inst in block.getInsts():
        outer = inst.findITerm("pad")
        if outer is None or outer.getNet() is None:
            continue
        if port in [clean(term.getName()) for term in outer.getNet().getBTerms()]:
            return inst.findITerm(pin)
    raise SystemExit(f"scan: no pad carries {port}")


def pad_net(port, pin):
    return pad_pin(port, pin).getNet()


def output_net(inst, pin, name):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet_create(block, name))
    return iterm.getNet()


# Collect the scan flops by clock
core_clock = pad_net("core_clk", "p2c")
host_clock = pad_net("host_clk", "p2c")
scan_enable = pad_net("scan_en", "p2c")
test_mode = pad_net("test_mode", "p2c")
flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
domains = {"core": [], "host": []}
for flop in flops:
    clock = flop.findITerm("CLK").getNet()
    if clock == core_clock:
        domains["core"].append(flop)
    elif clock == host_clock:
        domains["host"].append(flop)
    else:
        raise SystemExit(f"scan: {flop.getName()} is clocked by {clock.getName() if clock else 'nothing'}")
print(f"scan: {len(domains['core'])} core_clk and {len(domains['host'])} host_clk scan flops")

# Keep each synchronizer's stages together and in order
# A chain then never ends on a first stage, and every stage but the last feeds only the next.
group_of = {}
for flop in flops:
    match = re.match(r"^(.*\bu_\w*sync)\.", clean(flop.getName()))
    if match:
        group_of[flop.getName()] = match.group(1)
follower = {}
for flop in flops:
    if flop.getName() not in group_of:
        continue
    data = flop.findITerm("D").getNet()
    drivers = [iterm.getInst() for iterm in data.getITerms() if iterm.isOutputSignal()] if data else []
    for driver in drivers:
        if group_of.get(driver.getName()) == group_of[flop.getName()]:
            follower[driver.getName()] = flop
units = {"core": [], "host": []}
followers = {flop.getName() for flop in follower.values()}
for domain, members in domains.items():
    for flop in members:
        if flop.getName() in followers:
            continue
        unit = [flop]
        while unit[-1].getName() in follower:
            unit.append(follower[unit[-1].getName()])
        units[domain].append(unit)
pairs = sum(1 for domain in units.values() for unit in domain if len(unit) > 1)
print(f"scan: {pairs} synchronizer chains kept in order")


def unit_place(unit):
    return centre(unit[0].getBBox())


# Find the elements and the chain ends at the test multiplexers
elements = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "pe"),
                  key=lambda inst: int(re.findall(r"\d+", clean(inst.getName()))[-1]))
ends = []
for k in range(chain_count):
    out = pad_net(f"out_data[{k}]", "c2p")
    mux = [iterm.getInst() for iterm in out.getITerms() if iterm.isOutputSignal()][0]
    select = mux.findITerm("S")
    if not mux.getMaster().getName().startswith("sg13g2_mux2") or select.getNet() != test_mode:
        raise SystemExit(f"scan: out_data[{k}] is not driven by a test_mode multiplexer")
    ends.append(mux.findITerm("A1"))

# Share the core_clk flops out: chains through elements take their share beside the element,
# the free chains split the rest between them north to south, and the last chain holds host_clk
element_chain = 0
netlist = os.environ.get("TOP_PE_NETLIST", "")
if os.path.exists(netlist):
    element_chain = len(re.findall(r"^\s*sg13g2_s?df\w*\s", open(netlist).read(), re.MULTILINE))
core_total = len(domains["core"])
core_chains = chain_count - 1
target = (len(elements) * element_chain + core_total) / core_chains
free_chains = list(range(len(elements), core_chains))
element_share = max(0, round(target - element_chain)) if free_chains else math.ceil(core_total / len(elements))
print(f"scan: element chain {element_chain} flops, target {target:.0f} flops a chain, "
      f"{element_share} top flops with each element")

chains = {k: [] for k in range(chain_count)}
left = list(units["core"])
starts = {}
for k, element in enumerate(elements):
    scan_out = element.findITerm("scan_out")
    starts[k] = centre(scan_out.getBBox())
    left.sort(key=lambda unit: distance(unit_place(unit), starts[k]))
    taken = 0
    while left and taken < element_share:
        unit = left.pop(0)
        chains[k].append(unit)
        taken += len(unit)
left.sort(key=lambda unit: -unit_place(unit)[1])
remaining = sum(len(unit) for unit in left)
for index, k in enumerate(free_chains):
    share = round(remaining / (len(free_chains) - index))
    taken = 0
    while left and (taken < share or k == free_chains[-1]):
        unit = left.pop(0)
        chains[k].append(unit)
        taken += len(unit)
    remaining -= taken
chains[chain_count - 1] = list(units["host"])
for k in range(len(elements), chain_count):
    starts[k] = centre(pad_pin(f"host_data[{k}]", "p2c").getBBox())


def order(unit_list, start, end):
    # Serpentine in columns, from the column nearest the start towards the end
    if not unit_list:
        return []
    xs = [unit_place(unit)[0] for unit in unit_list]
    x0 = min(xs)
    width = column_width_um * dbu
    count = int((max(xs) - x0) // width) + 1
    columns = list(range(count))
    if abs(start[0] - x0 - (count - 0.5) * width) < abs(start[0] - x0 - 0.5 * width):
        columns.reverse()
    members = {column: [] for column in columns}
    for unit in unit_list:
        members[min(count - 1, int((unit_place(unit)[0] - x0) // width))].append(unit)
    ys = [unit_place(unit)[1] for unit in unit_list]
    upward = abs(start[1] - min(ys)) < abs(start[1] - max(ys))
    ordered = []
    for column in columns:
        if not members[column]:
            continue
        ordered += sorted(members[column], key=lambda unit: unit_place(unit)[1], reverse=not upward)
        upward = not upward
    return ordered


# Free the chain ends from their functional or tie drivers
for k, end in enumerate(ends):
    net = end.getNet()
    end.disconnect()
    if net is not None and k >= len(elements):
        for iterm in list(net.getITerms()):
            driver = iterm.getInst()
            if iterm.isOutputSignal() and driver.getMaster().getName().startswith("sg13g2_tie") \
                    and len(list(net.getITerms())) == 1:
                print(f"scan: removed tie cell {driver.getName()} from chain end {k}")
                odb.dbInst_destroy(driver)
                odb.dbNet_destroy(net)

# Stitch every chain from its start through its flops to its multiplexer
report = []
for k in range(chain_count):
    if k < len(elements):
        previous = elements[k].findITerm("scan_out").getNet()
        if previous is None:
            previous = output_net(elements[k], "scan_out", f"scan_element_out_{k}")
        head = f"element {k}"
    else:
        # Gate the chain input with test_mode, as the element chains' inputs are, so that host
        # data reaches no scan input in operation
        gate = odb.dbInst_create(block, block.getDataBase().findMaster("sg13g2_and2_1"), f"u_core.u_test_ctrl.scan_gate_{k}")
        gate.findITerm("A").connect(test_mode)
        gate.findITerm("B").connect(pad_net(f"host_data[{k}]", "p2c"))
        previous = odb.dbNet_create(block, f"u_core.u_test_ctrl.scan_in_{k}")
        gate.findITerm("X").connect(previous)
        x, y = starts[k]
        gate.setLocation(int(x), int(y))
        gate.setPlacementStatus("PLACED")
        head = f"host_data[{k}]"
    flat = [flop for unit in order(chains[k], starts[k], centre(ends[k].getBBox())) for flop in unit]
    wire = 0.0
    point = starts[k]
    for index, flop in enumerate(flat):
        flop.findITerm("SCE").connect(scan_enable)
        flop.findITerm("SCD").connect(previous)
        previous = output_net(flop, "Q", f"scan_chain_{k}_{index}")
        wire += distance(point, centre(flop.getBBox()))
        point = centre(flop.getBBox())
    ends[k].connect(previous)
    wire += distance(point, centre(ends[k].getBBox()))
    length = len(flat) + (element_chain if k < len(elements) else 0)
    clock = "host_clk" if k == chain_count - 1 else "core_clk"
    line = f"chain {k}: {head}, {len(flat)} top flops, {length} flops in all, {clock}, about {wire / dbu:.0f} um"
    print(f"scan: {line}")
    report.append((line, flat))

# Check that no flop was left out of a chain
unstitched = [flop.getName() for flop in flops if flop.findITerm("SCD").getNet() is None]
if unstitched:
    raise SystemExit(f"scan: {len(unstitched)} flops left out, {unstitched[:3]}")
lengths = [int(re.search(r"(\d+) flops in all", line).group(1)) for line, flat in report]
print(f"scan: core chains from {min(lengths[:-1])} to {max(lengths[:-1])} flops, host chain {lengths[-1]}")

with open(os.path.join(os.environ["TOP_REPORT_DIR"], "4_2_scan_stitch.txt"), "w") as handle:
    for line, flat in report:
        handle.write(line + "\n")
    for line, flat in report:
        handle.write(f"\n{line}\n")
        for flop in flat:
            handle.write(clean(flop.getName()) + "\n")

# Build the scan enable tree from its pad
# scan_en reaches every scan flop, the elements and the clock gates' test enables, so it gets a
# tree of its own as a clock net does: groups of at most 8 sinks, then of 4 buffers, each
# buffer at the centre of what it drives, and one buffer at the pad's inner edge, which leaves
# the pad a single short load. Nothing in it is marked dont-touch: an antenna diode cannot
# join such a net (ODB-0373), and global_connect skips such a cell's supply pins (ODB-0383).
# Its nets are named apart from its buffers, since sign-off's parasitics check found none
# on nets that shared a buffer's name.
def split(nodes, size):
    if len(nodes) <= size:
        return [nodes]
    xs = [point[0] for _, point in nodes]
    ys = [point[1] for _, point in nodes]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    nodes = sorted(nodes, key=lambda node: node[1][axis])
    half = size * math.ceil(math.ceil(len(nodes) / size) / 2)
    return split(nodes[:half], size) + split(nodes[half:], size)


def tree_buffer(name, point, span):
    master = "sg13g2_buf_16" if span > 1500 * dbu else "sg13g2_buf_8" if span > 500 * dbu else "sg13g2_buf_4"
    inst = odb.dbInst_create(block, block.getDataBase().findMaster(master), name)
    inst.setLocation(int(point[0]), int(point[1]))
    inst.setPlacementStatus("PLACED")
    return inst


pad_side = pad_pin("scan_en", "p2c")
sinks = [(iterm, centre(iterm.getBBox())) for iterm in scan_enable.getITerms() if iterm.isInputSignal()]
nodes = sinks
level = 0
while len(nodes) > 1:
    groups = split(nodes, 8 if level == 0 else 4)
    parents = []
    for index, group in enumerate(groups):
        point = (sum(p[0] for _, p in group) / len(group), sum(p[1] for _, p in group) / len(group))
        span = sum(distance(point, p) for _, p in group)
        inst = tree_buffer(f"scan_en_tree_{level}_{index}", point, span)
        net = odb.dbNet_create(block, f"scan_en_net_{level}_{index}")
        inst.findITerm("X").connect(net)
        for iterm, _ in group:
            iterm.disconnect()
            iterm.connect(net)
        parents.append((inst.findITerm("A"), point))
    print(f"scan: scan_en tree level {level}, {len(groups)} buffers for {len(nodes)} loads")
    nodes = parents
    level += 1
pad_point = centre(pad_side.getBBox())
top_input, top_point = nodes[0]
root = tree_buffer("scan_en_tree_root", pad_point, distance(pad_point, top_point))
root_net = odb.dbNet_create(block, "scan_en_net_root")
root.findITerm("X").connect(root_net)
top_input.disconnect()
top_input.connect(root_net)
root.findITerm("A").connect(scan_enable)
print(f"scan: scan_en tree of {level} levels over {len(sinks)} loads, root at the pad")

design.writeDb(os.environ["TOP_OUT_ODB"])
print("scan: wrote", os.environ["TOP_OUT_ODB"])
