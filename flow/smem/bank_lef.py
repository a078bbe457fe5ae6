#!/usr/bin/env python3
"""Run-time copy of a hardened block's abstract with antenna values on its pins.

OpenROAD's abstract of a hardened block states no antenna values, and the
antenna check of the level that places it (OpenROAD's check_antennas) reads
only a pin's gate and diffusion areas, not the partial metal areas of LEF, so
it would see neither the gates behind a pin nor the block's wires between
the pin and those gates. Each signal pin gets:

  output pins  ANTENNAGATEAREA, the summed gate area of the cell inputs on its
               net inside the block, and ANTENNADIFFAREA, the summed
               diffusion area of the cell outputs and diodes on that net
               (from the cells' LEF);
  input pins   ANTENNAGATEAREA only, a gate area that leaves room for the
               block's own wires on the pin's net.

On the GDS, the metal that the placing level joins to an input pin becomes
part of the island of the block's gates on the pin's layer and on each layer
above it, and the island's gates are the block's. For a layer L at or above the pin's
layer, with A_L the block's area on L (side area, the perimeter of its wire,
via and pin shapes times the layer's thickness, on a routing layer; cut area
on a cut layer), R_L the layer's ratio limit with no diffusion joined, and
G the smallest gate on the net, the island's ratio stays within R_L when the
placing level's own area on L is at most R_L * G - A_L. The pin therefore
states

  ANTENNAGATEAREA = min(summed gate area, G - A_L / R_L for each such L),

and the placing level's check, which allows R_L times the stated area (or
more, with its own driver or diode joined, which then joins the island as
well), holds the whole island within the limit. A_L counts the whole net's
shapes on L, island or not, and overlapping shapes twice, and G is at most
the island's gate area, so the stated area leans low. No diffusion area is
stated on an input pin: a diode inside the block joins the island only
where the block's metal joins it, which the pin does not state. An input pin
whose own wires reach the limit on such a layer stops the script.

usage: bank_lef.py ABSTRACT PINS_TSV WIRES_TSV TECH_LEF OUT CELL_LEF...
  PINS_TSV and WIRES_TSV as flow/smem/bank_pins.tcl writes them.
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
    """{port: (gate, diff)} summed, and {port: [gate area of each cell input]},
    from the block's pin table."""
    areas = {}
    gates = {}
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
            if entry.get("gate", 0.0) > 0.0:
                gates.setdefault(port, []).append(entry["gate"])
    if unknown:
        raise SystemExit("cell pins without a LEF entry:\n  " + "\n  ".join(unknown[:20]))
    if not areas:
        raise SystemExit(f"{path}: no pins")
    return areas, gates


def tech_layers(path):
    """[(name, kind, thickness, limit)] in the tech LEF's order, limit being
    the layer's antenna ratio with no diffusion joined."""
    layers = []
    name = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                name, kind, thickness, limit, area_rule = words[1], None, None, None, False
            elif name is None:
                continue
            elif words[:2] == ["END", name]:
                if kind in ("ROUTING", "CUT"):
                    if area_rule and kind == "ROUTING":
                        raise SystemExit(f"{path}: {name}: an area ratio on a routing layer is not read")
                    if limit is None:
                        raise SystemExit(f"{path}: {name}: no antenna ratio")
                    if kind == "ROUTING" and thickness is None:
                        raise SystemExit(f"{path}: {name}: no thickness")
                    layers.append((name, kind, thickness, limit))
                name = None
            elif words[0] == "TYPE":
                kind = words[1]
            elif words[0] == "THICKNESS":
                thickness = float(words[1])
            elif words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
                rule = words[0]
                side = kind == "ROUTING" and "SIDE" in rule
                if rule in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
                    match = re.match(r"\S+\s+PWL\s*\(\s*\(\s*0\s+([0-9.]+)\s*\)", line.strip())
                    if not match:
                        raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
                    value = float(match.group(1))
                elif rule in ("ANTENNASIDEAREARATIO", "ANTENNAAREARATIO"):
                    if len(words) != 3 or words[2] != ";":
                        raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
                    value = float(words[1])
                else:
                    raise SystemExit(f"{path}:{number}: antenna rule not read: {line.strip()}")
                if kind == "ROUTING" and not side:
                    area_rule = True
                    continue
                limit = value if limit is None else min(limit, value)
    if not layers:
        raise SystemExit(f"{path}: no routing or cut layers")
    return layers


def pin_wires(path, layers):
    """{port: (pin layer, {layer: area})} from the block's wire table, the
    area being side area on a routing layer and cut area on a cut layer."""
    known = {name: (kind, thickness) for name, kind, thickness, _ in layers}
    wires = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in known:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            port, kind, layer, value = fields
            layer_kind, thickness = known[layer]
            entry = wires.setdefault(port, [None, {}])
            if kind == "pin":
                entry[0] = layer
            elif kind == "perimeter" and layer_kind == "ROUTING":
                entry[1][layer] = entry[1].get(layer, 0.0) + float(value) * thickness
            elif kind == "cut" and layer_kind == "CUT":
                entry[1][layer] = entry[1].get(layer, 0.0) + float(value)
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not wires:
        raise SystemExit(f"{path}: no pins")
    for port, (layer, _) in wires.items():
        if layer is None:
            raise SystemExit(f"{path}: pin {port} has no pin layer")
    return wires


def input_gate_area(port, gates, wire, layers):
    """The gate area stated on an input pin, and the layer that sets it."""
    pin_layer, amounts = wire
    order = [name for name, *_ in layers]
    smallest = min(gates)
    stated, binding = sum(gates), "summed gates"
    for name, _kind, _thickness, limit in layers[order.index(pin_layer):]:
        room = smallest - amounts.get(name, 0.0) / limit
        if room < stated:
            stated, binding = room, name
    if stated <= 0.0:
        raise SystemExit(f"input pin {port}: its wires on {binding} break the ratio of a "
                         f"{smallest:.4f} um2 gate by themselves")
    return stated, binding


def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    abstract, table, wire_table, tech_lef, out = sys.argv[1:6]
    cells = cell_antennas(sys.argv[6:])
    areas, gates = pin_areas(table, cells)
    layers = tech_layers(tech_lef)
    wires = pin_wires(wire_table, layers)
    if set(wires) != set(areas):
        raise SystemExit("the pin and wire tables name different pins: "
                         + " ".join(sorted(set(wires) ^ set(areas))[:20]))

    lines = open(abstract).read().splitlines(keepends=True)
    written = []
    stated = set()
    binding_count = {}
    pin = None
    for line in lines:
        written.append(line)
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and pin is not None:
            if pin in areas:
                gate, diff = areas[pin]
                if words[1] == "INPUT":
                    if not gates.get(pin):
                        raise SystemExit(f"input pin {pin} reaches no gate")
                    gate, binding = input_gate_area(pin, gates[pin], wires[pin], layers)
                    binding_count[binding] = binding_count.get(binding, 0) + 1
                    diff = 0.0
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
    print("bank_lef: input gate areas set by " + ", ".join(
        f"{name} {count}" for name, count in sorted(binding_count.items())))


if __name__ == "__main__":
    main()
