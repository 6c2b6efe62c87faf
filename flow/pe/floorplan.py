# Element floorplan

import math
import os

import odb
import openroad

# Read the kit and the netlist
tech = openroad.Tech()
for lef in (os.environ["KIT_TECH_LEF"], os.environ["KIT_CELL_LEF"], os.environ["UCODE_SRAM_LEF"]):
    tech.readLef(lef)
tech.readLiberty(os.environ["PE_CELL_LIB_SLOW"])
tech.readLiberty(os.environ["UCODE_SRAM_LIB_SLOW"])
design = openroad.Design(tech)
design.readVerilog(os.environ["PE_SYNTH_NETLIST"])
design.link(os.environ["PE_TOP"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print("floorplan: linked", len(block.getInsts()), "instances")


def um(value):
    return value / dbu


def snap(value_um, pitch_um):
    return math.ceil(value_um / pitch_um - 1e-9) * pitch_um


# Sum the synthesized cells and the SRAM
site = block.getDataBase().getLibs()[0].findSite("CoreSite")
site_w = um(site.getWidth())
row_h = um(site.getHeight())
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
assert len(srams) == 1, f"expected one SRAM, found {len(srams)}"
sram = srams[0]
sram_w = um(sram.getMaster().getWidth())
sram_h = um(sram.getMaster().getHeight())
cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
                for i in block.getInsts() if not i.getMaster().isBlock())
sram_area = sram_w * sram_h

# Size the core from the utilization, near the planned 10:9 outline, or take a given size
# The die adds a margin of two rows round the core, so that the edge pins have room. A given
# size holds the outline that the top is planned around: the release 1.3 netlist, 212 um2 larger,
# would have widened the core by one site and the die past its goal.
utilization = float(os.environ.get("PE_UTILIZATION", "0.52"))
aspect = 10.0 / 9.0
margin_um = 7.68
sram_halo_um = 10.0
if os.environ.get("PE_CORE_UM"):
    core_w, core_h = (float(value) for value in os.environ["PE_CORE_UM"].split())
else:
    core_area = (cell_area + sram_area) / utilization
    core_w = max(math.sqrt(core_area * aspect), sram_w + 2 * sram_halo_um)
    core_w = snap(core_w, site_w)
    core_h = snap(core_area / core_w, row_h)
core_x = snap(margin_um, site_w)
core_y = snap(margin_um, row_h)
die_w = core_w + 2 * core_x
die_h = core_h + 2 * core_y
print(f"floorplan: cells {cell_area:.0f} um2, SRAM {sram_area:.0f} um2, core {core_w:.2f} x {core_h:.2f} um, "
      f"utilization {100.0 * (cell_area + sram_area) / (core_w * core_h):.1f}%")

# Make the die and rows
design.evalTclString(
    f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_w:.3f} {die_h:.3f}}} "
    f"-core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_w:.3f} {core_y + core_h:.3f}}}")

# Lay Metal1 to Metal5 tracks on the cells' 0.48 x 0.42 um grid, which the platform's tracks miss
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# Place the SRAM along the north core edge, pins facing the logic
core = block.getCoreArea()
sram_x = core.xMin() + int(round(snap((core_w - sram_w) / 2, site_w) * dbu))
sram_y = core.yMax() - sram.getMaster().getHeight()
sram.setOrient("R0")
sram.setLocation(sram_x, sram_y)
sram.setPlacementStatus("FIRM")
box = sram.getBBox()
print(f"floorplan: {sram.getName()} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) R0")

# Keep cells out of a band round the SRAM
halo = int(sram_halo_um * dbu)
odb.dbBlockage_create(block, max(core.xMin(), box.xMin() - halo), box.yMin() - halo,
                      min(core.xMax(), box.xMax() + halo), core.yMax())

# Remove the rows under the SRAM and its halo
# The rows' Metal1 rails would otherwise end flush with the SRAM's edge, 0.06 um from its own
# Metal1, which breaks the kit's Metal1 spacing rule.
design.evalTclString(f"cut_rows -halo_width_x {sram_halo_um} -halo_width_y {sram_halo_um}")

# Report
placeable = sum(um(r.getBBox().dx()) * um(r.getBBox().dy()) for r in block.getRows())
lines = [
    f"die {die_w:.2f} x {die_h:.2f} um",
    f"core {core_w:.2f} x {core_h:.2f} um, {core_w * core_h:.0f} um2",
    f"synthesized cells {cell_area:.0f} um2",
    f"SRAM {sram_area:.0f} um2",
    f"utilization {100 * (cell_area + sram_area) / (core_w * core_h):.1f} %",
    f"row area left for cells {placeable:.0f} um2, cell density {100 * cell_area / placeable:.1f} %",
]
with open(os.path.join(os.environ["PE_REPORT_DIR"], "2_1_floorplan.txt"), "w") as report:
    report.write("\n".join(lines) + "\n")
for line in lines:
    print("floorplan:", line)

odb.write_db(block.getDataBase(), os.environ["PE_OUT_ODB"])
print("floorplan: wrote", os.environ["PE_OUT_ODB"])
