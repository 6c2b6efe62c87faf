#!/usr/bin/env python3
# Hand-off manifest

import csv
import hashlib
import os
import subprocess
from pathlib import Path

env = os.environ
out = Path(env["HANDOFF_OUT"])
pe_build = env["HANDOFF_PE_BUILD"]
top_build = env["HANDOFF_TOP_BUILD"]
pe_views = env["TOP_PE_VIEWS"]
corners = env["HANDOFF_CORNERS"].split()
modes = ["func", "shift"]

# Name the commit of the checkout, marked dirty when tracked files differ from it
commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=40"],
                        capture_output=True, text=True, check=True).stdout.strip()

rows = []


def add(name, level, view, corner, mode, source):
    rows.append({"file": name, "level": level, "view": view, "corner": corner, "mode": mode,
                 "source": source})


# Element
pe_odb = f"{pe_build}/6_final.odb"
add("pe/pe.gds", "pe", "layout", "", "", f"{pe_build}/6_final.gds")
add("pe/pe.lef", "pe", "abstract", "", "", f"{pe_views}/pe.lef, the view the chip was built on")
add("pe/pe.v", "pe", "netlist", "", "", f"write_verilog on {pe_odb}")
for corner in corners:
    add(f"pe/pe_{corner}.lib", "pe", "liberty", corner, "",
        f"{pe_views}/pe_{corner}.lib, the view the chip was built on")
for corner in corners:
    add(f"pe/pe_{corner}.spef", "pe", "parasitics", corner, "", f"extract_parasitics on {pe_odb}")
for mode in modes:
    add(f"pe/pe_{mode}.sdc", "pe", "constraints", "", mode, f"constraints/pe.sdc read on {pe_odb}")

# Chip
top_odb = f"{top_build}/6_final.odb"
add("rodingite/rodingite.gds", "rodingite", "layout", "", "", f"{top_build}/rodingite.gds")
add("rodingite/rodingite.lef", "rodingite", "abstract", "", "", f"write_abstract_lef on {top_odb}")
add("rodingite/rodingite.v", "rodingite", "netlist", "", "", f"write_verilog on {top_odb}")
for corner in corners:
    key = corner.split("_")[0]
    add(f"rodingite/rodingite_{corner}.lib", "rodingite", "liberty", corner, "func",
        f"write_timing_model on {top_odb} with {top_build}/6_final_{key}.spef")
for corner in corners:
    key = corner.split("_")[0]
    add(f"rodingite/rodingite_{corner}.spef", "rodingite", "parasitics", corner, "",
        f"{top_build}/6_final_{key}.spef")
for mode in modes:
    add(f"rodingite/rodingite_{mode}.sdc", "rodingite", "constraints", "", mode,
        f"constraints/rodingite.sdc read on {top_odb}")

# Analog front end, copied unchanged
add("cis_afe/cis_afe.lef", "cis_afe", "abstract", "", "", "views/cis_afe/cis_afe.lef")
for corner in corners:
    key = corner.split("_")[0]
    add(f"cis_afe/cis_afe_{key}.lib", "cis_afe", "liberty", corner, "", f"views/cis_afe/cis_afe_{key}.lib")
add("cis_afe/cis_afe_model.sv", "cis_afe", "simulation model", "", "", "views/cis_afe/cis_afe_model.sv")

# Check every file and take its checksum
missing = [row["file"] for row in rows if not (out / row["file"]).is_file()]
if missing:
    raise SystemExit(f"manifest: missing {', '.join(missing)}")
for row in rows:
    digest = hashlib.sha256()
    with open(out / row["file"], "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    row["commit"] = commit
    row["sha256"] = digest.hexdigest()

# Write under a temporary name and move in place
path = out / "manifest.csv"
partial = path.with_suffix(".csv.partial")
with open(partial, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["file", "level", "view", "corner", "mode", "source", "commit",
                                                "sha256"])
    writer.writeheader()
    writer.writerows(rows)
partial.replace(path)
print(f"manifest: {len(rows)} files from commit {commit} in {path}")
