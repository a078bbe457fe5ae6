# Copy of a database with one scan input left open, as a bad input for the chain rows (run with openroad -python)

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from floorplan_check import Chains, load  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--chain", type=int, default=1)
args = parser.parse_args(sys.argv[1:])

block = load(args.source)
end, flops, segments, problem = Chains(block).trace(args.chain)
if problem or len(flops) < 3:
    sys.exit(f"open_scan_link: chain {args.chain} can't be opened ({problem or len(flops)})")
position = len(flops) // 2
victim = flops[position]
victim.findITerm("SCD").disconnect()
odb.write_db(block.getDataBase(), args.target)
print(f"open_scan_link: SCD of {victim.getName()} (chain {args.chain}, position {position + 1}) left open")
sys.stdout.flush()
os._exit(0 if os.path.isfile(args.target) else 1)
