# Spare cell groups

import argparse
import math
import re

import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("pe", "top"), required=True)
parser.add_argument("--groups", type=int, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("in_odb")
parser.add_argument("out_odb")
args = parser.parse_args()

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.in_odb)
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
report_lines = []


def clean(name):
    return name.replace("\\", "")


def note(text):
    print(f"spares: {text}")
    report_lines.append(text)


# Logic regions by instance name
# Each region names its units, the gate that its groups carry besides the fixed mix (an AND-OR
# for control logic, a multiplexer for data paths) and its least number of groups. The line
# buffers' region holds at least four groups with an AND-OR, one for each bank's grant, and the
# formatter, the top's largest data path, at least two. The test and reset region has few
# registers of its own, so it is found by its pads instead.
if args.level == "top":
    regions = [
        ("host", r"^u_core\.(u_host_port|u_host_fifo|u_cfg)\.", "sg13g2_a21oi_1", 1),
        ("line buffers", r"^u_core\.(u_lb_arbiter|u_lb_xbar|gen_bank\[\d+\])\.", "sg13g2_a21oi_1", 4),
        ("formatter", r"^u_core\.u_formatter\.", "sg13g2_mux2_1", 2),
        ("afe_if", r"^u_core\.u_afe_if\.", "sg13g2_a21oi_1", 1),
        ("test and reset", r"^u_pad_(rst_n|scan_en|test_mode)$", "sg13g2_a21oi_1", 1),
    ]
else:
    regions = [
        ("data path", r"^(u_register_file|u_execute|u_ring_in|u_ring_out|u_load)\.|^(ring_out_data|load_data)\[",
         "sg13g2_mux2_1", 1),
    ]

# Fixed mix of every group, placed in two rows: the flop and the ties, then the gates
# A tie drives at most seven inputs, within the kit's fanout of 8.
tie_row = [("flop", "sg13g2_dfrbp_1"), ("tie_low", "sg13g2_tielo"), ("tie_high", "sg13g2_tiehi")]
gate_row = [("inverter_0", "sg13g2_inv_1"), ("inverter_1", "sg13g2_inv_1"), ("nand", "sg13g2_nand2_1"),
            ("nor", "sg13g2_nor2_1"), ("complex", None), ("buffer_2", "sg13g2_buf_2"), ("buffer_8", "sg13g2_buf_8")]
tied_high = {"nand", "complex", "buffer_2", "buffer_8"}


def is_register(inst):
    master = inst.getMaster()
    return master.findMTerm("CLK") is not None and master.findMTerm("GCLK") is None \
        and not clean(inst.getName()).startswith("spare_")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Find each region's points: its registers, or for the test region the core side of its pads
instances = list(block.getInsts())
registers = [inst for inst in instances if is_register(inst)]
points = {}
for name, pattern, _, _ in regions:
    found = [inst for inst in instances if re.search(pattern, clean(inst.getName()))]
    if name == "test and reset":
        found = [inst.findITerm("p2c") for inst in found]
        points[name] = [((term.getBBox().xMin() + term.getBBox().xMax()) // 2,
                         (term.getBBox().yMin() + term.getBBox().yMax()) // 2) for term in found]
    else:
        points[name] = [centre(inst) for inst in found if is_register(inst)]
    if not points[name]:
        raise SystemExit(f"spares: no instance found for region {name} ({pattern})")
    note(f"region {name}: {len(points[name])} points from {len(found)} instances")

def nearest_sets(region_points, centres):
    members = {index: [] for index in range(len(centres))}
    for point in region_points:
        members[min(range(len(centres)), key=lambda index: distance(point, centres[index]))].append(point)
    return [members[index] or [centres[index]] for index in range(len(centres))]


def reach(region_points, centres):
    return max(min(distance(point, centre) for centre in centres) for point in region_points)


def spread(region_points, count):
    # Farthest-point centres, each moved to the median of the points nearest it, then to the
    # middle of their span while that brings the farthest point nearer
    start = (sorted(p[0] for p in region_points)[len(region_points) // 2],
             sorted(p[1] for p in region_points)[len(region_points) // 2])
    centres = [min(region_points, key=lambda p: distance(p, start))]
    while len(centres) < count:
        centres.append(max(region_points, key=lambda p: min(distance(p, c) for c in centres)))
    centres = [(sorted(p[0] for p in near)[len(near) // 2], sorted(p[1] for p in near)[len(near) // 2])
               for near in nearest_sets(region_points, centres)]
    for _ in range(20):
        moved = [((min(p[0] for p in near) + max(p[0] for p in near)) // 2,
                  (min(p[1] for p in near) + max(p[1] for p in near)) // 2)
                 for near in nearest_sets(region_points, centres)]
        if reach(region_points, moved) >= reach(region_points, centres):
            break
        centres = moved
    return centres


# Share the groups: every region its least number, and each further group to the region whose
# farthest point lies farthest from its groups
least = sum(minimum for _, _, _, minimum in regions)
if args.groups < least:
    raise SystemExit(f"spares: {args.groups} groups are fewer than the regions need ({least})")
shares = {name: minimum for name, _, _, minimum in regions}
for _ in range(args.groups - least):
    widest = max(shares, key=lambda name: reach(points[name], spread(points[name], shares[name])))
    shares[widest] += 1


# Find a free stretch of two neighbouring rows near each centre
# Rows are cut under the macros and the AFE keep-out, so a stretch on them stays clear of both.
group_width = max(sum(database.findMaster(master).getWidth() for _, master in tie_row),
                  sum(database.findMaster(master or "sg13g2_mux2_1").getWidth() for _, master in gate_row))
row_spans = []
for row in block.getRows():
    x, y = row.getOrigin()
    row_spans.append((row, x, x + row.getSiteCount() * row.getSpacing(), y))
row_height = row_spans[0][0].getSite().getHeight()
site_width = row_spans[0][0].getSite().getWidth()
rows_at = {}
for row, x0, x1, y in row_spans:
    rows_at.setdefault(y, []).append((row, x0, x1))
stretches = []
for row, x0, x1, y in row_spans:
    for upper, upper_x0, upper_x1 in rows_at.get(y + row_height, []):
        low = max(x0, upper_x0)
        high = min(x1, upper_x1) - group_width
        if high >= low:
            stretches.append((row, upper, low, high, y))
taken = []


def site_near(point):
    best = None
    for row, upper, x0, x1, y in stretches:
        x = min(max(point[0] - group_width // 2, x0), x1)
        x = x0 + (x - x0) // site_width * site_width
        if any(abs(x - other[0]) < group_width + site_width and abs(y - other[1]) < 2 * row_height for other in taken):
            continue
        cost = distance((x + group_width // 2, y + row_height), point)
        if best is None or cost < best[0]:
            best = (cost, (x, y), row, upper)
    if best is None:
        raise SystemExit(f"spares: no free rows near ({point[0] / dbu:.1f}, {point[1] / dbu:.1f})")
    taken.append(best[1])
    return best[1:]


# Connect a new cell's supply pins, which global_connect skips on a held cell
power = block.findNet("VDD")
ground = block.findNet("VSS")


def make_cell(master_name, name, x, y, orient):
    inst = odb.dbInst_create(block, database.findMaster(master_name), name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(power)
        elif iterm.getSigType() == "GROUND":
            iterm.connect(ground)
    return inst


# Take the spare flops' clock from the level's clock
# A flop whose clock pin a tie cell holds is an unclocked register to the timer, which the
# constraint checks refuse. On the clock the flop is a timed sink whose data and reset are constant.
if args.level == "top":
    clock_pad = next(inst for inst in instances if clean(inst.getName()) == "u_pad_core_clk")
    clock = clock_pad.findITerm("p2c").getNet()
else:
    clock = block.findBTerm("clk").getNet()
note(f"spare flops clocked from {clean(clock.getName())}")

# Build the groups
groups = []
for name, _, complex_master, _ in regions:
    label = name.replace(" and ", "_").replace(" ", "_")
    for index, point in enumerate(spread(points[name], shares[name])):
        (x, y), row, upper = site_near(point)
        prefix = f"spare_{label}_{index}"
        cells = {}
        at = x
        for role, master in tie_row:
            cells[role] = make_cell(master, f"{prefix}_{role}", at, y, row.getOrient())
            at += cells[role].getMaster().getWidth()
        at = x
        for role, master in gate_row:
            cells[role] = make_cell(master or complex_master, f"{prefix}_{role}", at, y + row_height, upper.getOrient())
            at += cells[role].getMaster().getWidth()

        # Tie every input to the group's ties, the flop's data and reset low
        low = odb.dbNet_create(block, f"{prefix}_low")
        high = odb.dbNet_create(block, f"{prefix}_high")
        cells["tie_low"].findITerm("L_LO").connect(low)
        cells["tie_high"].findITerm("L_HI").connect(high)
        for role, inst in cells.items():
            if role.startswith("tie_"):
                continue
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                pin = iterm.getMTerm().getName()
                if role == "flop" and pin == "CLK":
                    iterm.connect(clock)
                else:
                    iterm.connect(high if role in tied_high else low)

        # Hold the gates and ties, and leave the flop free for the tree builder
        for role, inst in cells.items():
            if role != "flop":
                inst.setDoNotTouch(True)
        groups.append((name, prefix, (x + group_width // 2, y + row_height)))
    note(f"region {name}: {shares[name]} groups with {complex_master}")

# Report each region's groups and the farthest register from its nearest group
cell_count = sum(len(tie_row) + len(gate_row) for _ in groups)
note(f"{len(groups)} groups, {cell_count} cells")
farthest = []
for register in registers:
    here = centre(register)
    region, prefix, spot = min(groups, key=lambda group: distance(here, group[2]))
    farthest.append((distance(here, spot), clean(register.getName()), prefix))
farthest.sort(reverse=True)
spots = [spot for _, _, spot in groups]
for name, _, _, _ in regions:
    own = [prefix for region, prefix, _ in groups if region == name]
    note(f"region {name}: {len(own)} groups, {len(own) * (len(tie_row) + len(gate_row))} cells, farthest point "
         f"{reach(points[name], spots) / dbu:.0f} um from a group: {', '.join(own)}")
for length, register, prefix in farthest[:3]:
    note(f"farthest register {register}, {length / dbu:.0f} um from {prefix}")
note(f"farthest distance from a register to its nearest group {farthest[0][0] / dbu:.0f} um "
     f"over {len(registers)} registers")

with open(args.report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
    for region, prefix, (x, y) in groups:
        handle.write(f"group {prefix} in {region} at ({x / dbu:.1f}, {y / dbu:.1f})\n")
design.writeDb(args.out_odb)
print("spares: wrote", args.out_odb)
