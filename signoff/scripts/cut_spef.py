# Copy of a SPEF with every second net left out, as a bad input for flat-timing

import sys

if len(sys.argv) != 3:
    sys.exit("usage: cut_spef.py SOURCE TARGET")
with open(sys.argv[1]) as handle:
    text = handle.read()
head, marker, nets = text.partition("*D_NET ")
if not marker:
    sys.exit(f"cut_spef: {sys.argv[1]} has no nets")
blocks = (marker + nets).split("\n*D_NET ")
kept = [block if index == 0 else "*D_NET " + block for index, block in enumerate(blocks) if index % 2 == 0]
with open(sys.argv[2], "w") as handle:
    handle.write(head + "\n".join(kept))
print(f"cut_spef: kept {len(kept)} of {len(blocks)} nets")
