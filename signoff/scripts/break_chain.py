# Copy of a netlist with one scan link tied low, as a bad input for scan-sim

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_sim import trace  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="smem_bank")
parser.add_argument("--chains", type=int, default=4)
parser.add_argument("--chain", type=int, default=1)
args = parser.parse_args()

flat = netlist.Flat(netlist.read([args.source]), args.top)
order, problem = trace(flat, args.chains)[args.chain]
if problem or len(order) < 3:
    sys.exit(f"break_chain: chain {args.chain} can't be broken ({problem or len(order)})")
victim = order[len(order) // 2]
name = victim.instance

with open(args.source) as handle:
    text = handle.read()
pattern = re.compile(re.escape(victim.master) + r"\s+" + re.escape(name) + r"\s*\((.*?)\);", re.DOTALL)
match = pattern.search(text)
if not match:
    sys.exit(f"break_chain: instance {name} not found in the text")
statement = match.group(0)
broken, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", statement)
if count != 1:
    sys.exit(f"break_chain: {name} has {count} SCD pins")
with open(args.target, "w") as handle:
    handle.write(text[:match.start()] + broken + text[match.end():])
print(f"break_chain: SCD of {victim.name()} (chain {args.chain}, position {len(order) // 2 + 1}) tied low")
