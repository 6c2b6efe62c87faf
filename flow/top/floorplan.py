# Top floorplan

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# The script runs from the repository root, so its own folder goes on the path for the pad order.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pad_order import order

env = os.environ
tech = Tech()
for lef in env["TOP_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(env["TOP_SYNTH_NETLIST"])
design.link("rodingite")
block = design.getBlock()
db_tech = tech.getDB().getTech()


def um(value):
    return design.micronToDBU(value)


def dbu(value):
    return value / db_tech.getDbUnitsPerMicron()


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def clean(name):
    return name.replace("\\", "")


def place(inst, x, y, orient, status="FIRM"):
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus(status)


site_width, row_height = 0.48, 3.78
line_buffer = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Find the macros and pads
instances = list(block.getInsts())
pads = [inst for inst in instances if inst.getMaster().getName().startswith("sg13g2_IOPad")]
line_buffers = [inst for inst in instances if inst.getMaster().getName() == line_buffer]
elements = [inst for inst in instances if inst.getMaster().getName() == "pe"]
afe = [inst for inst in instances if inst.getMaster().getName() == "cis_afe"][0]
cells = [inst for inst in instances if inst.getMaster().getType() == "CORE"]


def element_index(inst):
    numbers = re.findall(r"\d+", clean(inst.getName()))
    return int(numbers[-1]) if numbers else 0


def bank_index(inst):
    numbers = re.findall(r"\d+", clean(inst.getName()))
    return int(numbers[0]) if numbers else 0


elements.sort(key=element_index)
line_buffers.sort(key=bank_index)
buffers = [inst for inst in cells if re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName())]
print(f"floorplan: {len(pads)} pads, {len(line_buffers)} line buffers, {len(elements)} elements, "
      f"{len(cells)} cells, {len(cells) - len(buffers)} without buffers")
if len(pads) != 64 or len(line_buffers) != 4 or not 4 <= len(elements) <= 7:
    raise SystemExit("floorplan: the netlist does not hold the planned pads and macros")


def area(inst):
    master = inst.getMaster()
    return dbu(master.getWidth()) * dbu(master.getHeight())


# Size the core for 52% at the start, each element counted by its outline
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in line_buffers + elements + [afe])
utilization = float(env.get("TOP_UTILIZATION", "0.52"))
core_side = math.sqrt((cell_area + macro_area) / utilization)
ring_depth = 70.0 + 70.0 + 180.0
core_margin = 30.0
die_side = snap_up(core_side + 2 * (ring_depth + core_margin), 10.0)
core_x0 = snap_up(ring_depth + core_margin, site_width)
core_y0 = snap_up(ring_depth + core_margin, row_height)
core_x1 = core_x0 + snap(die_side - 2 * core_x0, site_width)
core_y1 = core_y0 + snap(die_side - 2 * core_y0, row_height)
print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core side {core_side:.1f} um, "
      f"die {die_side:.0f} um")

site = db_tech.getDb().findMaster("sg13g2_inv_1").getSite()
floorplan = design.getFloorplan()
floorplan.initFloorplan(odb.Rect(0, 0, um(die_side), um(die_side)),
                        odb.Rect(um(core_x0), um(core_y0), um(core_x1), um(core_y1)), site)
core_width = core_x1 - core_x0
core_height = core_y1 - core_y0

# Make tracks on the cell grid
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# Place the AFE flush with the east core edge, halfway up
afe_width = dbu(afe.getMaster().getWidth())
afe_height = dbu(afe.getMaster().getHeight())
afe_x = core_x1 - afe_width
afe_y = core_y0 + snap((core_height - afe_height) / 2, row_height)
place(afe, afe_x, afe_y, "R0")
print(f"floorplan: {afe.getName()} at ({afe_x:.2f}, {afe_y:.2f})")

# Name each pad by its port, or by its supply
supply_roles = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
                "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}
afe_supply_nets = {}
for iterm in afe.getITerms():
    if iterm.getMTerm().getName() in ("avdd", "avss") and iterm.getNet() is not None:
        afe_supply_nets[iterm.getNet().getName()] = iterm.getMTerm().getName()
pad_role = {}
supply_pads = {}
for inst in pads:
    master = inst.getMaster().getName()
    role = supply_roles.get(master)
    if role is None:
        nets = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None]
        shared = [net for net in nets if net in afe_supply_nets]
        pin = inst.findITerm("pad")
        ports = list(pin.getNet().getBTerms()) if pin is not None and pin.getNet() is not None else []
        if shared:
            role = afe_supply_nets[shared[0]]
        elif ports:
            role = clean(ports[0].getName())
    if role is None:
        raise SystemExit(f"floorplan: no role for pad {inst.getName()}")
    if role in ("vdd", "vss", "iovdd", "iovss", "avdd", "avss"):
        supply_pads.setdefault(role, []).append(inst)
    else:
        pad_role[role] = inst
for role in supply_pads:
    supply_pads[role].sort(key=lambda inst: inst.getName())


def supply(role, edge):
    # Take a pad whose name gives its edge, else the next one by name
    candidates = supply_pads[role]
    for inst in candidates:
        if edge in inst.getName().lower():
            candidates.remove(inst)
            return inst
    return candidates.pop(0)


edge_pads = {}
for edge, roles in order.items():
    edge_pads[edge] = [supply(role, edge) if role in supply_pads else pad_role.pop(role) for role in roles]
if pad_role or any(supply_pads.values()):
    raise SystemExit(f"floorplan: pads left without a place: {sorted(pad_role)}")

# Spread pads along an edge
io_offset = 70.0 + 70.0
pad_length = 180.0
pad_width = 80.0
slot_start = io_offset + pad_length
slot_end = die_side - io_offset - pad_length


def spread(count, start, end):
    gap = (end - start - count * pad_width) / (count + 1)
    if gap < 1.0:
        raise SystemExit("floorplan: pads do not fit with a filler between them")
    return [snap(start + gap + i * (pad_width + gap), 1.0) for i in range(count)]


positions = {}
positions["north"] = spread(23, slot_start, slot_end)
positions["west"] = spread(15, slot_start, slot_end)

# core_clk sits next to the southwest corner, the rest spread
south = [slot_start + 10.0] + spread(8, slot_start + 10.0 + pad_width, slot_end)
positions["south"] = south

# Each analog supply pad faces its AFE pin, so the supply runs straight across
# The pads stay on the 1 um grid of the others, so the I/O fillers close the ring between them,
# and each wire is widened to reach both the pad's pin and the AFE's.
afe_supply_y = []
for mterm in afe.getMaster().getMTerms():
    if mterm.getName() in ("avdd", "avss"):
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                afe_supply_y.append((afe_y + dbu(box.yMin() + box.yMax()) / 2, mterm.getName()))
afe_supply_y.sort()
east_roles = order["east"]
first = east_roles.index("avss")
group_pads = edge_pads["east"][first:first + 4]
for (y, name), role in zip(afe_supply_y, east_roles[first:first + 4]):
    if name != role:
        raise SystemExit(f"floorplan: AFE pin {name} at {y:.1f} faces the {role} pad")


def supply_pin(pad, name):
    # The pad pin on the AFE supply net, and the centre and height of its inner Metal3 shape at R90
    # The pin also covers the bond pad, so the shape nearest the core is taken.
    net = afe.findITerm(name).getNet()
    for iterm in pad.getITerms():
        if net is not None and iterm.getNet() == net:
            shapes = [box for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()
                      if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal3"]
            if shapes:
                box = max(shapes, key=lambda box: box.yMin())
                return iterm, dbu(box.xMin() + box.xMax()) / 2, dbu(box.xMax() - box.xMin())
    raise SystemExit(f"floorplan: pad {pad.getName()} shares no net with AFE pin {name}")


group = []
for (y, name), inst in zip(afe_supply_y, group_pads):
    iterm, centre, extent = supply_pin(inst, name)
    group.append(snap(y - centre, 1.0))
below = spread(first, slot_start, group[0])
above = spread(len(east_roles) - first - 4, group[-1] + pad_width, slot_end)
positions["east"] = below + group + above

orients = {"south": "R0", "east": "R90", "north": "R180", "west": "R270"}
for edge, insts in edge_pads.items():
    for inst, along in zip(insts, positions[edge]):
        if edge == "south":
            place(inst, along, io_offset, orients[edge])
        elif edge == "north":
            place(inst, along, die_side - io_offset - pad_length, orients[edge])
        elif edge == "west":
            place(inst, io_offset, along, orients[edge])
        else:
            place(inst, die_side - io_offset - pad_length, along, orients[edge])
    print(f"floorplan: {edge} edge, {len(insts)} pads")

# Wire each analog supply pad straight to its AFE pin on Metal3
metal3 = db_tech.findLayer("Metal3")
pad_inner_x = die_side - io_offset - pad_length
for (y, name), inst, along in zip(afe_supply_y, group_pads, group):
    iterm, centre, extent = supply_pin(inst, name)
    net = iterm.getNet()
    net.setSpecial()
    net.setSigType("POWER" if name == "avdd" else "GROUND")
    for pin in (iterm, afe.findITerm(name)):
        pin.setSpecial()
    half = min(12.0, extent / 2)
    low, high = sorted((y, along + centre))
    wire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(wire, metal3, um(afe_x + afe_width - 4.0), um(low - half), um(pad_inner_x + 0.29), um(high + half), "STRIPE")
    print(f"floorplan: {net.getName()} wired from {inst.getName()}/{iterm.getMTerm().getName()} to the AFE, "
          f"{2 * half:.2f} um wide")

# Put each top port on its pad's outer pin, on Metal5, the top signal layer
# The pin's Metal5 shape is taken, not its outline, because an analog pad's pin also reaches
# the pad's inner edge on the lower layers and its outline covers the pad's own rails.
metal5 = db_tech.findLayer("Metal5")
for inst in pads:
    pin = inst.findITerm("pad")
    if pin is None or pin.getNet() is None:
        continue
    shapes = [shape for layer, shape in pin.getGeometries() if layer.getName() == "Metal5"]
    for term in pin.getNet().getBTerms():
        # A port on two pads, such as AVDD, takes both pads' shapes in one pin, since the
        # detailed router refuses a port with several pins (DRT-0302)
        bpins = list(term.getBPins())
        bpin = bpins[0] if bpins else odb.dbBPin_create(term)
        for shape in shapes:
            odb.dbBox_create(bpin, metal5, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        bpin.setPlacementStatus("FIRM")
unplaced = [clean(term.getName()) for term in block.getBTerms() if not term.getBPins()]
if unplaced:
    raise SystemExit(f"floorplan: ports not on a pad: {unplaced}")
print(f"floorplan: {len(list(block.getBTerms()))} ports on their pads")

# Corners
corner_master = db_tech.getDb().findMaster("sg13g2_Corner")
far = die_side - io_offset - pad_length
for name, x, y, orient in (("corner_sw", io_offset, io_offset, "R0"), ("corner_se", far, io_offset, "R90"),
                           ("corner_ne", far, far, "R180"), ("corner_nw", io_offset, far, "R270")):
    place(odb.dbInst_create(block, corner_master, name), x, y, orient)

# Fill the gaps between pads, widest filler first
fillers = [(50.0, "sg13g2_Filler10000"), (20.0, "sg13g2_Filler4000"), (10.0, "sg13g2_Filler2000"),
           (5.0, "sg13g2_Filler1000"), (2.0, "sg13g2_Filler400"), (1.0, "sg13g2_Filler200")]
filler_count = 0
for edge, starts in positions.items():
    ends = [slot_start] + [start + pad_width for start in starts]
    for gap_start, gap_end in zip(ends, starts + [slot_end]):
        at = gap_start
        for width, master_name in fillers:
            master = db_tech.getDb().findMaster(master_name)
            while gap_end - at >= width - 1e-6:
                inst = odb.dbInst_create(block, master, f"io_fill_{edge}_{filler_count}")
                filler_count += 1
                if edge == "south":
                    place(inst, at, io_offset, orients[edge])
                elif edge == "north":
                    place(inst, at, die_side - io_offset - pad_length, orients[edge])
                elif edge == "west":
                    place(inst, io_offset, at, orients[edge])
                else:
                    place(inst, die_side - io_offset - pad_length, at, orients[edge])
                at += width
print(f"floorplan: {filler_count} I/O fillers")

# Line buffers in one column in the middle, two pairs facing a channel each
# Channel A is the wider one and the column sits low, because the north row's pins, the
# host logic and the AFE path all meet around channel A and the top of the column.
lb_width = dbu(line_buffers[0].getMaster().getWidth())
lb_height = dbu(line_buffers[0].getMaster().getHeight())
pe_height = dbu(elements[0].getMaster().getHeight())
channel_a = 120.0
channel_b = 90.0
south_gap = 40.0
# LB1 and LB2 stand back to back 4 um apart, because the SRAMs' edge wells and Metal4 break
# the kit's spacing rules when they abut.
seam = 4.0
column_height = 4 * lb_height + channel_a + channel_b + seam
column_x = core_x0 + snap((core_width - lb_width) / 2, site_width)
column_y = core_y0 + snap(pe_height + south_gap, row_height)
stack = [
    (line_buffers[3], column_y, "MX"),
    (line_buffers[2], column_y + lb_height + channel_b, "R0"),
    (line_buffers[1], column_y + 2 * lb_height + channel_b + seam, "MX"),
    (line_buffers[0], column_y + 3 * lb_height + channel_a + channel_b + seam, "R0"),
]
for inst, y, orient in stack:
    place(inst, column_x, snap(y, 0.42), orient)
    print(f"floorplan: {inst.getName()} {orient} at ({column_x:.2f}, {y:.2f})")

# Elements in a loop around the column: north row R0 from west to east, south row R180 back
pe_width = dbu(elements[0].getMaster().getWidth())
pe_height = dbu(elements[0].getMaster().getHeight())
north_count = (len(elements) + 1) // 2
south_count = len(elements) - north_count

# The southwest element stands clear of the core_clk trunk channel
trunk_channel = 150.0


def row_positions(count, start, end):
    if count == 1:
        return [start]
    step = (end - start - pe_width) / (count - 1)
    return [snap(start + i * step, site_width) for i in range(count)]


north_x = row_positions(north_count, core_x0, core_x1)
south_x = list(reversed(row_positions(south_count, core_x0 + trunk_channel, core_x1)))
for inst, x in zip(elements[:north_count], north_x):
    place(inst, x, core_y1 - pe_height, "R0")
    print(f"floorplan: {inst.getName()} R0 at ({x:.2f}, {core_y1 - pe_height:.2f})")
for inst, x in zip(elements[north_count:], south_x):
    place(inst, x, core_y0, "R180")
    print(f"floorplan: {inst.getName()} R180 at ({x:.2f}, {core_y0:.2f})")

# Cut the rows under the macros
design.evalTclString("cut_rows -halo_width_x 2 -halo_width_y 2")

# Keep standard cells 40 um from the AFE
# The rows under the keep-out are cut, which holds every placer off it. A placement blockage
# would not serve, because the global placer counts one as fixed area in every region.
keep_out = 40.0
keep_x0, keep_y0 = um(afe_x - keep_out), um(afe_y - keep_out)
keep_x1, keep_y1 = um(core_x1), um(afe_y + afe_height + keep_out)
site_dbu = um(site_width)
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= keep_y0 or box.yMin() >= keep_y1 or box.xMax() <= keep_x0 or box.xMin() >= keep_x1:
        continue
    name, site, orient = row.getName(), row.getSite(), row.getOrient()
    x0, x1, y = box.xMin(), box.xMax(), box.yMin()
    odb.dbRow_destroy(row)
    left = (keep_x0 - x0) // site_dbu
    if left > 0:
        odb.dbRow_create(block, name + "_west", site, x0, y, orient, "HORIZONTAL", left, site_dbu)
    start = x0 + ((keep_x1 - x0 + site_dbu - 1) // site_dbu) * site_dbu
    right = (x1 - start) // site_dbu
    if right > 0:
        odb.dbRow_create(block, name + "_east", site, start, y, orient, "HORIZONTAL", right, site_dbu)

# Keep core wires off the AFE, with its pin edges left open
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    layer = db_tech.findLayer(name)
    odb.dbObstruction_create(block, layer, um(afe_x + 2.0), um(afe_y), um(afe_x + afe_width - 5.0), um(afe_y + afe_height))
print(f"floorplan: AFE keep-out {keep_out:.0f} um and routing blockage on Metal1 to Metal5")


def region(name, x0, y0, x1, y1, members):
    area_region = odb.dbRegion_create(block, name)
    area_region.setRegionType("INCLUSIVE")
    odb.dbBox_create(area_region, um(x0), um(y0), um(x1), um(y1))
    group = odb.dbGroup_create(area_region, name)
    for inst in members:
        group.addInst(inst)
    print(f"floorplan: region {name}, {len(members)} cells in ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f})")


def unit(pattern):
    return [inst for inst in cells if re.search(pattern, clean(inst.getName()))]


# Guide the units that talk to pads
# cfg_regs and the host FIFO are left free, because they reach units all over the core and
# sit near their loads on their own. The legalizer keeps every other cell out of a region, so
# the host port's region stays a shallow strip under the north row.
middle_y = core_y0 + core_height / 2
region("formatter", core_x0, middle_y - 300.0, core_x0 + 350.0, middle_y + 300.0, unit(r"u_formatter\."))
region("host", core_x0 + core_width / 2 - 500.0, core_y1 - pe_height - 100.0, core_x0 + core_width / 2 + 500.0, core_y1,
       unit(r"u_host_port\."))
# afe_if stops short of the capture cluster, because the detailed placer takes no region
# inside another
cluster_depth = 50.0
region("afe_if", column_x + lb_width, afe_y - 200.0, afe_x - keep_out - cluster_depth, afe_y + afe_height + 200.0,
       unit(r"u_afe_if\."))

# Keep the AFE capture cluster within 100 um of the sclk pin: the divider register, the clock
# buffer and the registers that take data and chan
def is_register(inst):
    names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return "CLK" in names and "GCLK" not in names


sclk = afe.findITerm("sclk")
clock_buffer = [iterm.getInst() for iterm in sclk.getNet().getITerms() if iterm.isOutputSignal()]
divider = []
for inst in clock_buffer:
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            divider += [pin.getInst() for pin in iterm.getNet().getITerms()
                        if pin.isOutputSignal() and is_register(pin.getInst())]
capture = []
for iterm in afe.getITerms():
    if iterm.isOutputSignal() and iterm.getNet() is not None:
        capture += [pin.getInst() for pin in iterm.getNet().getITerms()
                    if pin.isInputSignal() and is_register(pin.getInst())]
sclk_y = dbu(sclk.getBBox().yMin() + sclk.getBBox().yMax()) / 2
for inst in divider + clock_buffer + capture:
    if inst.getGroup() is not None:
        inst.getGroup().removeInst(inst)
region("afe_capture", afe_x - keep_out - cluster_depth, sclk_y - 45.0, afe_x - keep_out, sclk_y + 45.0,
       divider + clock_buffer + capture)

block_path = env["TOP_FLOORPLAN_ODB"]
design.writeDb(block_path)
print(f"floorplan: wrote {block_path}")
