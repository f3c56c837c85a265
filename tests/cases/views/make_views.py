# Small view sets for the views check

import os
import sys

LEVELS = ["sgu_top", "sgu_slice"]
CORNERS = ["ss", "tt", "ff"]
SDC_FILES = {"func": "func", "func_signoff": "func", "shift": "shift"}
DAMAGES = ["good", "empty", "missing", "unlisted", "relabelled", "wrong_cell"]

if len(sys.argv) != 3 or sys.argv[2] not in DAMAGES:
    sys.exit(f"usage: make_views.py FOLDER {'|'.join(DAMAGES)}")
folder, damage = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)

# Write each view with the opening that the check looks for
files = {}
for level in LEVELS:
    if level == "sgu_top":
        files[f"{level}.gds"] = (b"\x00\x06\x00\x02\x02\x58", "gds", level, "-", "all")
    macro = "sgu_slice" if damage == "wrong_cell" and level == "sgu_top" else level
    files[f"{level}.lef"] = (f"VERSION 5.8 ;\nMACRO {macro}\n  CLASS BLOCK ;\nEND {macro}\nEND LIBRARY\n", "lef", level, "-", "all")
    files[f"{level}.v"] = (f"module {level} ();\nendmodule\n", "netlist", level, "-", "all")
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = (f'library ({level}_{corner}) {{\n  cell ("{level}") {{\n  }}\n}}\n', "liberty", level, "func", corner)
        files[f"{level}_{corner}.spef"] = (f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n', "spef", level, "-", corner)
    for name, mode in SDC_FILES.items():
        files[f"{level}_{name}.sdc"] = ("create_clock -name clk -period 943 [get_ports clk]\n", "sdc", level, mode, "all")

rows = []
for name, (text, view, level, mode, corner) in files.items():
    with open(os.path.join(folder, name), "wb") as stream:
        stream.write(text if isinstance(text, bytes) else text.encode())
    rows.append([name, view, level, mode, corner, "test", "generated", "-"])

# Damage the set
if damage == "empty":
    open(os.path.join(folder, "sgu_top_ff.lib"), "w").close()
if damage == "missing":
    os.remove(os.path.join(folder, "sgu_slice_tt.spef"))
if damage == "unlisted":
    rows = [row for row in rows if row[0] != "sgu_top.gds"]
if damage == "relabelled":
    rows = [row[:4] + ["ff"] + row[5:] if row[0] == "sgu_top_ss.lib" else row for row in rows]

# Write the manifest
with open(os.path.join(folder, "MANIFEST"), "w") as stream:
    stream.write("# Test set\n")
    stream.write("\t".join(["file", "view", "level", "mode", "corner", "target", "source", "estimate"]) + "\n")
    for row in rows:
        stream.write("\t".join(row) + "\n")
print(f"make_views: {len(files)} views in {folder}, damage {damage}")
