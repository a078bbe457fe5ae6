#!/usr/bin/env python3
"""Antenna ratios at the controller pins, with the controllers' own wires.

The top's check_antennas sees a controller pin only through the abstract's
areas; the GDS joins the top's metal at the pin to the controller's own metal
and gates. This script rebuilds, from the dump of flow/smem/pin_nets.py, the
islands that the GDS has on each such net: for each layer L of the tech LEF
(li1 to met5, and the cut layers), the shapes on L and on every layer below
it, merged per layer and joined where a cut overlaps the layers on either
side, with each cell pin joined to the shapes that touch its own. For each
island that holds a gate it gives the ratio on L (side area, perimeter times
thickness, of the island's L shapes for a routing layer; cut area for a cut
layer; over the island's summed gate area) and the limit, from the layer's
PWL in the tech LEF at the island's summed diffusion area (a driver or diode
counts only in the islands that it joins). Gate and diffusion areas are the
cells' LEF figures. Exit status 1 if any island is over its limit; the
listing then shows up to 50 of them, else the --list N (10) nearest.

Not covered: nets that don't reach a controller pin (the top's own check
judges them), and metal inside the SRAM macros.

usage: pin_ratios.py DUMP TECH_LEF CELL_LEF... [--list N]
"""

import json
import re
import sys

import klayout.db as kdb

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from bank_lef import cell_antennas  # noqa: E402


def tech(path):
    """[(name, kind, thickness, [(diff, ratio)...])] in the tech LEF's order"""
    layers = []
    name = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                name, kind, thickness, pwl = words[1], None, None, None
            elif name is None:
                continue
            elif words[:2] == ["END", name]:
                if kind in ("ROUTING", "CUT"):
                    if pwl is None or (kind == "ROUTING" and thickness is None):
                        sys.exit(f"pin_ratios: {path}: {name}: no antenna ratio or thickness")
                    layers.append((name, kind, thickness, pwl))
                name = None
            elif words[0] == "TYPE":
                kind = words[1]
            elif words[0] == "THICKNESS":
                thickness = float(words[1])
            elif words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
                wanted = "ANTENNADIFFSIDEAREARATIO" if kind == "ROUTING" else "ANTENNADIFFAREARATIO"
                if words[0] != wanted:
                    sys.exit(f"pin_ratios: {path}:{number}: antenna rule not read: {line.strip()}")
                points = re.findall(r"\(\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s*\)", line)
                if not line.strip().startswith(wanted + " PWL") or len(points) < 2:
                    sys.exit(f"pin_ratios: {path}:{number}: unparsed line: {line.strip()}")
                pwl = [(float(x), float(y)) for x, y in points]
    if not layers:
        sys.exit(f"pin_ratios: {path}: no routing or cut layers")
    return layers


def limit(pwl, diff):
    for (x0, y0), (x1, y1) in zip(pwl, pwl[1:]):
        if diff <= x1:
            return y0 + (y1 - y0) * (diff - x0) / (x1 - x0)
    return pwl[-1][1]


def islands(net, dbu, layers, cells):
    """[(ratio / limit, layer, ratio, limit, amount, gate, diff, gates)] of one net"""
    order = [layer[0] for layer in layers]
    shapes = {}
    for layer, x0, y0, x1, y1, _side in net["shapes"]:
        if layer not in order:
            sys.exit(f"pin_ratios: {net['net']}: shape on layer {layer}")
        shapes.setdefault(layer, kdb.Region()).insert(kdb.Box(x0, y0, x1, y1))
    terms = []
    for name, master, pin, boxes in net["terms"]:
        entry = cells.get((master, pin))
        if entry is None:
            sys.exit(f"pin_ratios: {net['net']}: {name} ({master}/{pin}) not in the cell LEF")
        own = {}
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in order:
                continue
            own.setdefault(layer, kdb.Region()).insert(kdb.Box(x0, y0, x1, y1))
            shapes.setdefault(layer, kdb.Region()).insert(kdb.Box(x0, y0, x1, y1))
        if not own:
            sys.exit(f"pin_ratios: {net['net']}: {name}/{pin} has no shape on a known layer")
        terms.append((name + "/" + pin, entry.get("gate", 0.0), entry.get("diff", 0.0), own))
    results = []
    for top, (name, kind, thickness, pwl) in enumerate(layers):
        nodes = []
        for layer in order[:top + 1]:
            if layer in shapes:
                for polygon in shapes[layer].merged().each():
                    nodes.append((order.index(layer), kdb.Region(polygon)))
        parent = list(range(len(nodes) + len(terms)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        for i, (li, ri) in enumerate(nodes):
            for j in range(i + 1, len(nodes)):
                lj, rj = nodes[j]
                if abs(li - lj) == 1 and not (ri & rj).is_empty():
                    parent[find(i)] = find(j)
        for k, (_term, _gate, _diff, own) in enumerate(terms):
            for layer, region in own.items():
                index = order.index(layer)
                for i, (li, ri) in enumerate(nodes):
                    if li == index and not (ri & region).is_empty():
                        parent[find(len(nodes) + k)] = find(i)
        members = {}
        for k, term in enumerate(terms):
            members.setdefault(find(len(nodes) + k), []).append(term)
        for root, group in members.items():
            gate = sum(term[1] for term in group)
            if gate <= 0.0:
                continue
            diff = sum(term[2] for term in group)
            amount = 0.0
            for i, (li, ri) in enumerate(nodes):
                if li == top and find(i) == root:
                    if kind == "ROUTING":
                        amount += ri.perimeter() / dbu * thickness
                    else:
                        amount += ri.area() / dbu / dbu
            ratio = amount / gate
            bound = limit(pwl, diff)
            gates = ",".join(term[0] for term in group if term[1] > 0.0)
            results.append((ratio / bound, name, ratio, bound, amount, gate, diff, gates))
    return results


def main():
    args = sys.argv[1:]
    shown = 10
    if "--list" in args:
        at = args.index("--list")
        shown = int(args[at + 1])
        del args[at:at + 2]
    if len(args) < 3:
        sys.exit(__doc__)
    dump, tech_lef, cell_lefs = args[0], args[1], args[2:]
    data = json.load(open(dump))
    if not data.get("nets"):
        sys.exit("pin_ratios: the dump holds no nets")
    layers = tech(tech_lef)
    cells = cell_antennas(cell_lefs)
    found = []
    gated = 0
    for net in data["nets"]:
        results = islands(net, data["dbu"], layers, cells)
        if not results:
            sys.exit(f"pin_ratios: {net['net']}: no gate on the net")
        gated += 1
        found += [(result, net["net"]) for result in results]
    found.sort(key=lambda item: -item[0][0])
    over = [item for item in found if item[0][0] > 1.0]
    print(f"pin_ratios: {gated} nets at controller pins, {len(found)} gate islands over all layers, "
          f"{len(over)} over the limit")
    for (share, layer, ratio, bound, amount, gate, diff, gates), net in (over[:max(shown, 50)] if over else found[:shown]):
        print(f"  {net} {layer}: ratio {ratio:.1f} against {bound:.1f} ({share:.1%}), "
              f"{'side' if layer.startswith(('li', 'met')) else 'cut'} area {amount:.3f} um2, "
              f"gate {gate:.4f} um2, diffusion {diff:.4f} um2, gates {gates}")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
