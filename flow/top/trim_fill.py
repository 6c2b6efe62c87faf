# Top fill cells kept near the logic

import bisect
import collections
import os

import odb
import openroad

# Fill and decap cells stay within this distance of a logic cell, enough to close every gap
# between neighbours in a row
reach_um = float(os.environ.get("TOP_FILL_REACH_UM", "6"))

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["TOP_IN_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
reach = int(reach_um * dbu)

# Collect each row's logic cells, and its fill and decap cells
# The open rows between blocks of logic are left empty for the chip's Activ fill, which the
# density rules need and which may not cover a cell. Decap cells count with the fill, so that
# only the logic keeps them, and those by the logic stay for its supply.
logic = collections.defaultdict(list)
fills = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in ("CORE", "CORE_ANTENNACELL", "CORE_SPACER") and not master.getName().startswith("sg13g2_"):
        continue
    if master.isBlock() or master.getName().startswith("sg13g2_IOPad") or master.getType().startswith("PAD"):
        continue
    box = inst.getBBox()
    if master.getName().startswith(("sg13g2_fill_", "sg13g2_decap_")):
        fills.append(inst)
    else:
        logic[box.yMin()].append((box.xMin(), box.xMax()))
for row in logic.values():
    row.sort()
starts = {y: [interval[0] for interval in row] for y, row in logic.items()}


def near_logic(inst):
    box = inst.getBBox()
    row = logic.get(box.yMin())
    if not row:
        return False
    index = bisect.bisect_left(starts[box.yMin()], box.xMin())
    for neighbour in row[max(0, index - 1):index + 1]:
        if neighbour[0] - reach <= box.xMax() and box.xMin() <= neighbour[1] + reach:
            return True
    return False


# Remove only runs of at least 5 um, so that no well gap narrower than the kit's spacing is left
runs = collections.defaultdict(list)
for inst in sorted(fills, key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin())):
    if near_logic(inst):
        continue
    box = inst.getBBox()
    row = runs[box.yMin()]
    if row and row[-1][-1].getBBox().xMax() == box.xMin():
        row[-1].append(inst)
    else:
        row.append([inst])
chosen = {y: [run for run in row if run[-1].getBBox().xMax() - run[0].getBBox().xMin() >= 5 * dbu]
          for y, row in runs.items()}

# Keep the well edges of neighbouring rows apart or joined
# Where a gap starts in one row less than 1.1 um before a cell starts in the next row, or the
# other way round, the two cells' NWell corners stand less than the kit's 0.62 um apart
# (NW.b): each cell's well reaches 0.24 um past its edge. A first trimmed chip had ten such
# corners. The gap in the one row is narrowed by fill until the edges overlap, or the run is
# kept whole when too little of it would be left.
limit = int(1.1 * dbu)
row_height = int(3.78 * dbu)


def gaps_of(y):
    return [(run[0].getBBox().xMin(), run[-1].getBBox().xMax()) for run in chosen.get(y, [])]


def keep_prefix(y, start, reach_x):
    for index, run in enumerate(chosen[y]):
        if run[0].getBBox().xMin() != start:
            continue
        while run and run[0].getBBox().xMin() < reach_x:
            run.pop(0)
        if not run or run[-1].getBBox().xMax() - run[0].getBBox().xMin() < 5 * dbu:
            chosen[y].pop(index)
        return True
    return False


def keep_suffix(y, end, reach_x):
    for index, run in enumerate(chosen[y]):
        if run[-1].getBBox().xMax() != end:
            continue
        while run and run[-1].getBBox().xMax() > reach_x:
            run.pop()
        if not run or run[-1].getBBox().xMax() - run[0].getBBox().xMin() < 5 * dbu:
            chosen[y].pop(index)
        return True
    return False


mended = 0
for _ in range(50):
    changed = 0
    for y in sorted(chosen):
        for other in (y - row_height, y + row_height):
            for gap_start, gap_end in gaps_of(y):
                for other_start, other_end in gaps_of(other):
                    # This row's gap starts just before the cell that ends the other row's gap
                    if 0 < other_end - gap_start < limit and other_start < gap_start:
                        changed += keep_prefix(y, gap_start, other_end)
                    # This row's gap ends just after the cell that starts the other row's gap
                    elif 0 < gap_end - other_start < limit and other_end > gap_end:
                        changed += keep_suffix(y, gap_end, other_start)
    mended += changed
    if not changed:
        break
else:
    raise SystemExit("trim_fill: well corners still too close after 50 rounds")
print(f"trim_fill: {mended} well corners closed by keeping fill")

removed = 0
removed_decaps = 0
for row in chosen.values():
    for run in row:
        for inst in run:
            removed_decaps += inst.getMaster().getName().startswith("sg13g2_decap_")
            odb.dbInst_destroy(inst)
            removed += 1
print(f"trim_fill: kept {len(fills) - removed} fill and decap cells within {reach_um:.0f} um of logic, removed {removed}, "
      f"{removed_decaps} of them decap")

design.writeDb(os.environ["TOP_OUT_ODB"])
design.evalTclString(f"write_def {os.environ['TOP_OUT_DEF']}")
print("trim_fill: wrote", os.environ["TOP_OUT_ODB"])
