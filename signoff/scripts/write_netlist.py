# Verilog netlist of a database, for the simulations (run with openroad -python)

import os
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
design.evalTclString(f"write_verilog {sys.argv[2]}")
sys.stdout.flush()
os._exit(0 if os.path.isfile(sys.argv[2]) else 1)
