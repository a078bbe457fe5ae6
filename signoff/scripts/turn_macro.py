# Copy of a database with one macro turned, as a bad input for check-floorplan

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--macro", default="u_sram0/u_macro")
parser.add_argument("--orient", default="R0")
args = parser.parse_args(sys.argv[1:])

database = odb.dbDatabase.create()
odb.read_db(database, args.source)
inst = database.getChip().getBlock().findInst(args.macro)
if inst is None:
    sys.exit(f"turn_macro: no instance {args.macro}")
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setOrient(args.orient)
inst.setPlacementStatus(status)
odb.write_db(database, args.target)
print(f"turn_macro: {args.macro} turned to {inst.getOrient()} in {args.target}")
sys.exit(0 if inst.getOrient() == args.orient else 1)
