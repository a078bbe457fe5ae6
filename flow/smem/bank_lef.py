#!/usr/bin/env python3
"""Run-time copy of the controller's abstract with antenna values on its pins.

OpenROAD's abstract of a hardened block states no antenna values, so the top's
antenna checks would see neither the gates behind an input pin nor the driver
behind an output pin. Each signal pin gets:

  ANTENNAGATEAREA  the summed gate area of the cell inputs on its net inside
                   the controller (from the cells' LEF),
  ANTENNADIFFAREA  the summed diffusion area of the cell outputs and diodes
                   on that net.

The wires inside the controller between a pin and its cells are not stated.

usage: bank_lef.py ABSTRACT PINS_TSV OUT CELL_LEF...
"""

import re
import sys


def cell_antennas(paths):
    """{(macro, pin): {"gate": area, "diff": area}} from cell LEF files."""
    found = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    found.setdefault((macro, pin), {})
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                    if len(words) < 3 or words[-1] != ";":
                        raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry = found[(macro, pin)]
                    entry[kind] = entry.get(kind, 0.0) + float(words[1])
    if not found:
        raise SystemExit("no cell pins found in " + " ".join(paths))
    return found


def pin_areas(path, cells):
    """{port: (gate, diff)} from the controller's pin table."""
    areas = {}
    unknown = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: expected 4 fields: {line.strip()}")
            port, _direction, master, mterm = fields
            gate, diff = areas.get(port, (0.0, 0.0))
            entry = cells.get((master, mterm))
            if entry is None:
                unknown.append(f"{port}: {master}/{mterm}")
                continue
            areas[port] = (gate + entry.get("gate", 0.0), diff + entry.get("diff", 0.0))
    if unknown:
        raise SystemExit("cell pins without a LEF entry:\n  " + "\n  ".join(unknown[:20]))
    if not areas:
        raise SystemExit(f"{path}: no pins")
    return areas


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    abstract, table, out = sys.argv[1:4]
    cells = cell_antennas(sys.argv[4:])
    areas = pin_areas(table, cells)

    lines = open(abstract).read().splitlines(keepends=True)
    written = []
    stated = set()
    pin = None
    for line in lines:
        written.append(line)
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and pin is not None:
            if pin in areas:
                gate, diff = areas[pin]
                if words[1] == "INPUT" and gate <= 0.0:
                    raise SystemExit(f"input pin {pin} reaches no gate")
                if gate > 0.0:
                    written.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
                if diff > 0.0:
                    written.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
                stated.add(pin)
            pin = None
    missing = sorted(set(areas) - stated)
    if missing:
        raise SystemExit("pins in the table but not in the abstract: " + " ".join(missing[:20]))
    with open(out, "w") as lef:
        lef.writelines(written)
    print(f"bank_lef: antenna values on {len(stated)} pins written to {out}")


if __name__ == "__main__":
    main()
