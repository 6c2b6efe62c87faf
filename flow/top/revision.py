# Revision tie cells beside their readers

import os

import odb
import openroad

revision_bits = 8
opposite = {"sg13g2_tiehi": "sg13g2_tielo", "sg13g2_tielo": "sg13g2_tiehi"}

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["TOP_IN_ODB"])
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
report_lines = []


def clean(name):
    return name.replace("\\", "")


def note(text):
    print(f"revision: {text}")
    report_lines.append(text)


def is_register(inst):
    return inst.getMaster().findMTerm("CLK") is not None


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return nets[0] if nets else None


# Find the revision's tie cells
ties = sorted((inst for inst in block.getInsts()
               if "u_revision" in clean(inst.getName()) and inst.getMaster().getName() in opposite),
              key=lambda inst: clean(inst.getName()))
if len(ties) != revision_bits:
    raise SystemExit(f"revision: {len(ties)} tie cells under u_revision, not {revision_bits}")


def readers(tie):
    # The registers that the tie reaches through logic
    found, frontier, seen = [], [output_net(tie)], set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst):
                found.append(inst)
            else:
                frontier.append(output_net(inst))
    return found


power = block.findNet("VDD")
ground = block.findNet("VSS")

# Put each tie at the first register that reads it, with a held tie of the other value beside it
# The other tie's output is left open, so that a change of the metal layers alone can move the
# bit's net from one tie to the other.
for index, tie in enumerate(ties):
    registers = readers(tie)
    if not registers:
        raise SystemExit(f"revision: no register reads {clean(tie.getName())}")
    register = min(registers, key=lambda inst: clean(inst.getName()))
    x, y = register.getLocation()
    x += register.getMaster().getWidth()
    tie.setOrient(register.getOrient())
    tie.setLocation(x, y)
    tie.setPlacementStatus("PLACED")
    tie.setDoNotTouch(True)
    master = opposite[tie.getMaster().getName()]
    other = odb.dbInst_create(block, database.findMaster(master), f"spare_revision_{index}")
    other.setOrient(register.getOrient())
    other.setLocation(x + tie.getMaster().getWidth(), y)
    other.setPlacementStatus("PLACED")
    for iterm in other.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(power)
        elif iterm.getSigType() == "GROUND":
            iterm.connect(ground)
    other.setDoNotTouch(True)
    note(f"{clean(tie.getName())} ({tie.getMaster().getName()}) beside {clean(register.getName())} "
         f"at ({x / dbu:.1f}, {y / dbu:.1f}), {other.getName()} ({master}) beside it, "
         f"{len(registers)} registers read it")

note(f"{len(ties)} revision ties placed, each with a tie of the other value")
with open(os.path.join(os.environ["TOP_REPORT_DIR"], "4_1_2_revision.txt"), "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
design.writeDb(os.environ["TOP_OUT_ODB"])
print("revision: wrote", os.environ["TOP_OUT_ODB"])
