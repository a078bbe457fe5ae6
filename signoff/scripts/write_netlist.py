# Verilog netlist of a database for the simulations, without physical-only cells (run with openroad -python)

import os
import re
import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: write_netlist.py DATABASE NETLIST")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"write_netlist: {sys.argv[1]} not found")
if os.path.exists(sys.argv[2]):
    os.remove(sys.argv[2])
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# Fill, decap, taps and antenna diodes
# A master is left out only when it has no signal output at all. Spare gates
# and the tree's dummy loads have outputs, and they stay in.
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    drives = [mterm for mterm in master.getMTerms()
              if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() in ("OUTPUT", "INOUT")]
    if drives:
        continue
    counts[master.getName()] = counts.get(master.getName(), 0) + 1

for name in sorted(counts):
    print(f"write_netlist: {counts[name]} {name} left out")
removed = " ".join(sorted(counts))
design.evalTclString(f"write_verilog {'-remove_cells {' + removed + '}' if removed else ''} {sys.argv[2]}")

# The written netlist must hold none of them
if not os.path.isfile(sys.argv[2]):
    sys.exit(f"write_netlist: no {sys.argv[2]} written")
with open(sys.argv[2]) as handle:
    text = handle.read()
left = [name for name in counts if re.search(rf"^\s*{name}\s", text, re.MULTILINE)]
if left:
    sys.exit(f"write_netlist: {', '.join(left)} still in {sys.argv[2]}")
sys.stdout.flush()
os._exit(0)
