#!/usr/bin/env python3
# Cell count from a Yosys statistics report or a placed database

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source", help="a Yosys statistics report, or with --odb a database")
parser.add_argument("--odb", action="store_true", help="count the cells of a database by kind (run in openroad -python)")
parser.add_argument("--liberty", help="Liberty whose leakage is summed over the decap cells")
parser.add_argument("--report", help="file that the database's counts are written to")
args = parser.parse_args()

# Count a synthesized netlist's cells from its statistics report
if not args.odb:
    counts = {}
    for line in open(args.source):
        match = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))

    buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_buf_\d+$", cell))
    ties = sum(n for cell, n in counts.items() if cell in ("sg13g2_tiehi", "sg13g2_tielo"))
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
    flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?dfrbp", cell))
    total = sum(counts.values())
    print(f"cells {total}, of which {buffers} buffers, {ties} ties, {macros} SRAM, {flops} flops")
    print(f"cells without buffers and ties {total - buffers - ties - macros}")
    raise SystemExit(0)

import odb

lines = []
database = odb.dbDatabase.create()
odb.read_db(database, args.source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or not master.getType().startswith("CORE"):
        return None
    if name.startswith("sg13g2_decap_"):
        return "decap"
    if name.startswith("sg13g2_fill_"):
        return "fill"
    if name == "sg13g2_antennanp":
        return "diode"
    if inst.getName().replace("\\", "").startswith("spare_"):
        return "spare"
    return "function"


# Count every standard cell by kind, with its area
counts = {kind_name: 0 for kind_name in ("function", "spare", "decap", "fill", "diode")}
areas = dict.fromkeys(counts, 0.0)
decaps = {}
for inst in block.getInsts():
    found = kind(inst)
    if found is None:
        continue
    master = inst.getMaster()
    counts[found] += 1
    areas[found] += master.getWidth() * master.getHeight() / dbu / dbu
    if found == "decap":
        decaps[master.getName()] = decaps.get(master.getName(), 0) + 1
for kind_name, count in counts.items():
    lines.append(f"{kind_name} cells {count}, {areas[kind_name]:.0f} um2")
for name, count in sorted(decaps.items()):
    lines.append(f"decap {name} {count}")

# Sum the decap cells' leakage from Liberty
if args.liberty:
    leakage = {}
    cell = None
    for line in open(args.liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", line)
        if match and cell in decaps:
            leakage[cell] = float(match.group(1))
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', open(args.liberty).read()).group(1)
    missing = [name for name in decaps if name not in leakage]
    if missing:
        raise SystemExit(f"cell_count: no leakage for {missing} in {args.liberty}")
    total = sum(leakage[name] * count for name, count in decaps.items())
    lines.append(f"decap leakage {total:.0f} {unit} ({', '.join(f'{name} {leakage[name]} {unit}' for name in sorted(decaps))})")

for line in lines:
    print(f"cells: {line}")
if args.report:
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
