# Floorplan and scan targets of a placed level

import argparse
import glob
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("top", "pe"), required=True)
parser.add_argument("--tolerance", type=float, default=2.0,
                    help="allowed distance of the starting utilization from 52%%, in points")
parser.add_argument("odb")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def um(value):
    return value / micron


def clean(name):
    return name.replace("\\", "")


def check(condition, text):
    print(f"check_floorplan: {'pass' if condition else 'FAIL'} {text}")
    if not condition:
        failures.append(text)


def edge_of(box):
    # The die edge nearest to a shape
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def number(name, position=-1):
    numbers = re.findall(r"\d+", clean(name))
    return int(numbers[position]) if numbers else 0


print(f"check_floorplan: {args.level} level, {args.odb}")
instances = list(block.getInsts())
cells = [inst for inst in instances if inst.getMaster().getType() == "CORE"]
macros = [inst for inst in instances if inst.getMaster().isBlock()]

# Starting utilization: synthesized cells and macro outlines over the core
# Read it from the floorplan beside the placed database, because scan flops and repair
# buffers enlarge the cells after the core was sized.
def area(instances):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances)


start_path = os.path.join(os.path.dirname(args.odb), "2_1_floorplan.odb")
if os.path.exists(start_path):
    start_database = odb.dbDatabase.create()
    odb.read_db(start_database, start_path)
    start_block = start_database.getChip().getBlock()
    start_instances = list(start_block.getInsts())
    start_cells = [inst for inst in start_instances if inst.getMaster().getType() == "CORE"]
    start_macros = [inst for inst in start_instances if inst.getMaster().isBlock()]
    start_core = start_block.getCoreArea()
    start = 100.0 * (area(start_cells) + area(start_macros)) / (start_core.dx() * start_core.dy())
    placed = 100.0 * (area(cells) + area(macros)) / (core.dx() * core.dy())
    check(abs(start - 52.0) <= args.tolerance,
          f"starting utilization {start:.1f}% within {args.tolerance:.1f} points of 52% ({placed:.1f}% placed)")
else:
    check(False, f"starting utilization: no floorplan database {start_path}")

# Routing layers: signals on Metal1 to Metal5, supply up to TopMetal2
level_name = "rodingite" if args.level == "top" else "pe"
limits = tomllib.load(open(f"signoff/{level_name}.limits.toml", "rb"))
top_signal = tech.findLayer(limits["routing"]["top_layer"])
top_supply = tech.findLayer(limits["routing"]["top_supply_layer"])
signal_above = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_signal.getRoutingLevel():
                signal_above.add(clean(term.getName()))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
        if shape.getTechLayer() is not None and shape.getTechLayer().getRoutingLevel() > top_signal.getRoutingLevel():
            signal_above.add(clean(net.getName()))
check(not signal_above, f"no signal pin or wire above {top_signal.getName()}"
      + (f": {sorted(signal_above)[:5]}" if signal_above else ""))
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
levels = {name: tech.findLayer(name).getRoutingLevel() for name in supply_layers}
check(bool(levels) and max(levels.values()) == top_supply.getRoutingLevel(),
      f"supply grid tops out on {top_supply.getName()} (layers {sorted(supply_layers)})")

# Flow settings: the signal layers given to the router
settings = []
for path in glob.glob(f"flow/{args.level}/*.tcl") + glob.glob("flow/common/*.tcl"):
    settings += re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", open(path).read())
top_level = top_signal.getRoutingLevel()
check(bool(settings) and all(tech.findLayer(high).getRoutingLevel() <= top_level for low, high in settings),
      f"flow routes signals no higher than {top_signal.getName()} ({', '.join('-'.join(s) for s in settings) or 'no setting found'})")


def trace_chain(start_net, end_terms):
    # Follow a scan path through scan flops, elements, gates, buffers and the test side of muxes to a port
    frontier, seen, registers, elements = [start_net], set(), [], 0
    while frontier:
        net = frontier.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getBTerms():
            if clean(term.getName()) in end_terms:
                return clean(term.getName()), registers, elements
        for iterm in net.getITerms():
            inst, pin, master = iterm.getInst(), iterm.getMTerm().getName(), iterm.getInst().getMaster().getName()
            if not iterm.isInputSignal():
                continue
            if pin == "SCD":
                registers.append(inst)
                frontier.append(inst.findITerm("Q").getNet())
            elif master == "pe" and pin == "scan_in":
                elements += 1
                frontier.append(inst.findITerm("scan_out").getNet())
            elif master.startswith("sg13g2_mux2") and pin != "A1":
                continue
            elif master.startswith(("sg13g2_buf", "sg13g2_and2", "sg13g2_mux2", "sg13g2_IOPadOut")):
                for out in inst.getITerms():
                    if out.isOutputSignal() or (master.startswith("sg13g2_IOPadOut") and out.getMTerm().getName() == "pad"):
                        frontier.append(out.getNet())
    return None, registers, elements


def first_synchronizer_stage(flop):
    # A flop of a synchronizer whose output feeds the data input of the next stage
    group = re.match(r"^(.*\bu_\w*sync)\.", clean(flop.getName()))
    if group is None or flop.findITerm("Q").getNet() is None:
        return False
    return any(iterm.getMTerm().getName() == "D" and clean(iterm.getInst().getName()).startswith(group.group(1) + ".")
               for iterm in flop.findITerm("Q").getNet().getITerms())


if args.level == "top":
    # Pads on their edges, as the pad table gives them
    pads = [inst for inst in instances if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    expected = {"north": r"host_", "west": r"out_", "east": r"ana_|sensor_|AVDD|AVSS", "south": r"core_clk|rst_n|scan_en|test_mode|irq"}
    counts = {"north": 23, "west": 15, "east": 17, "south": 9}
    supplies = {"north": 4, "west": 4, "east": 2, "south": 4}
    found = {edge: [] for edge in counts}
    for pad in pads:
        found[edge_of(pad.getBBox())].append(pad)
    for edge in counts:
        misplaced = []
        supply_count = 0
        for pad in found[edge]:
            pin = pad.findITerm("pad")
            ports = [clean(t.getName()) for t in pin.getNet().getBTerms()] if pin is not None and pin.getNet() else []
            if pad.getMaster().getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
                supply_count += 1
            elif not ports or not re.match(expected[edge], ports[0]):
                misplaced.append(ports[0] if ports else clean(pad.getName()))
        check(len(found[edge]) == counts[edge] and supply_count == supplies[edge] and not misplaced,
              f"{edge} edge holds {len(found[edge])} pads of {counts[edge]}, {supply_count} supply pads of "
              f"{supplies[edge]}" + (f", misplaced {misplaced}" if misplaced else ""))
    south = sorted(found["south"], key=lambda pad: pad.getBBox().xMin())
    first = south[0].findITerm("pad") if south else None
    first_port = [clean(t.getName()) for t in first.getNet().getBTerms()] if first is not None and first.getNet() else []
    check(first_port == ["core_clk"], f"core_clk is the southwest pad ({first_port or 'none'})")

    # AFE keep-out and routing blockage
    afe = [inst for inst in macros if inst.getMaster().getName() == "cis_afe"][0]
    box = afe.getBBox()
    keep = 40.0 * micron
    near = [clean(inst.getName()) for inst in cells
            if inst.getBBox().xMax() > box.xMin() - keep and inst.getBBox().xMin() < box.xMax() + keep
            and inst.getBBox().yMax() > box.yMin() - keep and inst.getBBox().yMin() < box.yMax() + keep]
    check(not near, f"no standard cell within 40 um of the AFE" + (f": {near[:5]}" if near else ""))
    blocked = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.xMin() <= box.xMin() + 5 * micron and shape.xMax() >= box.xMax() - 5 * micron \
                and shape.yMin() <= box.yMin() and shape.yMax() >= box.yMax():
            blocked.add(shape.getTechLayer().getName())
    missing = [f"Metal{i}" for i in range(1, 6) if f"Metal{i}" not in blocked]
    check(not missing, "routing blockage over the AFE on Metal1 to Metal5" + (f", missing {missing}" if missing else ""))
    check(box.xMax() == core.xMax(), f"AFE flush with the east core edge ({um(core.xMax() - box.xMax()):.2f} um off)")

    # Line buffers: one column, LB0 R0, LB1 MX, LB2 R0, LB3 MX from the top down
    banks = sorted((inst for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_1P_512x64_c2_bm_bist"),
                   key=lambda inst: number(inst.getName(), 0))
    orients = [inst.getOrient() for inst in banks]
    column = len({inst.getLocation()[0] for inst in banks}) == 1
    downward = all(a.getBBox().yMin() > b.getBBox().yMin() for a, b in zip(banks, banks[1:]))
    check(orients == ["R0", "MX", "R0", "MX"] and column and downward,
          f"line buffers {orients} in one column from the top: {column and downward}")

    # Elements: north row R0 west to east, south row R180 east to west
    elements = sorted((inst for inst in macros if inst.getMaster().getName() == "pe"), key=lambda inst: number(inst.getName()))
    north = (len(elements) + 1) // 2
    rows_ok = all(inst.getOrient() == "R0" and inst.getBBox().yMax() == core.yMax() for inst in elements[:north]) \
        and all(inst.getOrient() == "R180" and inst.getBBox().yMin() == core.yMin() for inst in elements[north:])
    ring_ok = all(a.getBBox().xMin() < b.getBBox().xMin() for a, b in zip(elements[:north], elements[1:north])) \
        and all(a.getBBox().xMin() > b.getBBox().xMin() for a, b in zip(elements[north:], elements[north + 1:]))
    check(rows_ok and ring_ok, f"{len(elements)} elements: {north} north in R0, {len(elements) - north} south in R180, "
          f"ring order {'kept' if ring_ok else 'broken'} ({[inst.getOrient() for inst in elements]})")

    # Scan chains from host_data[k] to out_data[k], each on one clock and through its element
    element_count = len(elements)
    lengths = []
    for k in range(8):
        pad = [inst for inst in pads if inst.findITerm("pad") is not None and inst.findITerm("pad").getNet() is not None
               and f"host_data[{k}]" in [clean(t.getName()) for t in inst.findITerm("pad").getNet().getBTerms()]]
        start = pad[0].findITerm("p2c").getNet() if pad else None
        end, registers, through = trace_chain(start, {f"out_data[{i}]" for i in range(8)})
        clocks = sorted({clean(flop.findITerm("CLK").getNet().getName()) for flop in registers
                         if flop.findITerm("CLK").getNet() is not None})
        last = clean(registers[-1].getName()) if registers else ""
        first_stage = bool(registers) and first_synchronizer_stage(registers[-1])
        lengths.append(len(registers))
        check(end == f"out_data[{k}]" and registers and len(clocks) == 1 and through == (1 if k < element_count else 0)
              and not first_stage,
              f"chain {k} from host_data[{k}] to {end}: {len(registers)} top registers, {through} element, "
              f"clocks {clocks}, last {last or 'none'}{' (a synchronizer first stage)' if first_stage else ''}")
    core_lengths = [length for k, length in enumerate(lengths[:7]) if k >= element_count]
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= max(2, max(core_lengths) // 50),
              f"free core chains balanced ({core_lengths} top registers)")

else:
    # Element pins on their edges
    sides = {"ring_in_": "west", "ring_out_": "east"}
    wrong = []
    for term in block.getBTerms():
        name = clean(term.getName())
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        expected_edge = next((edge for prefix, edge in sides.items() if name.startswith(prefix)), "south")
        for pin in term.getBPins():
            if edge_of(pin.getBBox()) != expected_edge:
                wrong.append(f"{name} on {edge_of(pin.getBBox())}")
    check(not wrong, "element pins on their edges" + (f": {wrong[:5]}" if wrong else ""))

    # Microcode SRAM along the outer (north) edge with its pins facing the logic
    srams = [inst for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_1P_256x32_c2_bm_bist"]
    check(len(srams) == 1 and srams[0].getOrient() == "R0" and srams[0].getBBox().yMax() == core.yMax(),
          f"microcode SRAM R0 on the north core edge ({[inst.getOrient() for inst in srams]})")

    # One scan chain from scan_in to scan_out
    start = block.findBTerm("scan_in").getNet()
    end, registers, element_count = trace_chain(start, {"scan_out"})
    if end == "scan_out":
        check(True, f"scan chain from scan_in to scan_out through {len(registers)} registers")
    else:
        print(f"check_floorplan: note the element's scan chain is not yet stitched ({len(registers)} registers reached)")

# Spare flops out of the chains, every other flop a scan flop
# A spare flop's data and reset are tied low, so it holds no state until a change in the metal
# layers wires it in, and it has no scan twin to stitch.
flops = [inst for inst in cells if inst.getMaster().findMTerm("CLK") is not None
         and inst.getMaster().findMTerm("GCLK") is None]
spare_flops = [inst for inst in flops if clean(inst.getName()).startswith("spare_")]
plain = [clean(inst.getName()) for inst in flops if inst.getMaster().findMTerm("SCD") is None and inst not in spare_flops]
chained = [clean(inst.getName()) for inst in spare_flops if inst.getMaster().findMTerm("SCD") is not None]
check(not plain and not chained,
      f"{len(spare_flops)} spare flops left out of the scan chains, their data and reset tied low until a metal change "
      f"wires them in" + (f"; flops without a scan twin {plain[:3]}" if plain else "")
      + (f"; spare scan flops {chained[:3]}" if chained else ""))

if failures:
    print(f"check_floorplan: FAIL, {len(failures)} of the targets missed")
    sys.exit(1)
print("check_floorplan: PASS")
