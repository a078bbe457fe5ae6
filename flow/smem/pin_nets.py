# Shapes of every top net at a controller pin, with the controller's own shapes
# behind the pin, for flow/smem/pin_ratios.py.
#
# run: openroad -python -no_init -no_splash flow/smem/pin_nets.py
# env: PIN_TOP_DB (the top's routed database), PIN_BANK_DB (the controller's),
#      PIN_OUT (the JSON written)
#
# For each signal net of the top that has a pin of a smem_bank instance, the
# JSON holds the net's wire shapes (vias as their boxes), and for each
# controller pin on it the controller's wire and pin shapes of the net behind
# the pin, placed as the instance is; and every cell pin on either side, with
# its shapes. The checker's islands are built from these in pin_ratios.py.

import json
import os
import sys

import odb

ORIENT = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x),
}


def fail(message):
    print("pin_nets: " + message)
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
    return block


def point(p):
    return (p[0], p[1]) if isinstance(p, (list, tuple)) else (p.getX(), p.getY())


def place(transform, box):
    """box [layer, x0, y0, x1, y1] through an instance's transform"""
    orient = transform.getOrient()
    if orient not in ORIENT:
        fail(f"orientation {orient} not read")
    ox, oy = point(transform.getOffset())
    x0, y0 = ORIENT[orient](box[1], box[2])
    x1, y1 = ORIENT[orient](box[3], box[4])
    return [box[0], min(x0, x1) + ox, min(y0, y1) + oy, max(x0, x1) + ox, max(y0, y1) + oy]


def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = point(shape.getViaXY())
                for box in via.getBoxes():
                    shapes.append([box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                                   x + box.xMax(), y + box.yMax()])
            else:
                shapes.append([shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()])
    return shapes


def cell_pin(iterm, outer=None, prefix=""):
    """[name, master, pin, boxes] of a cell pin, in top coordinates"""
    inst = iterm.getInst()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None:
                continue
            box = place(inst.getTransform(), [layer.getName(), geometry.xMin(), geometry.yMin(),
                                             geometry.xMax(), geometry.yMax()])
            boxes.append(place(outer, box) if outer else box)
    if not boxes:
        fail(f"cell pin {prefix}{inst.getName()}/{iterm.getMTerm().getName()} has no shape")
    return [prefix + inst.getName(), inst.getMaster().getName(), iterm.getMTerm().getName(), boxes]


def main():
    top = load(os.environ["PIN_TOP_DB"])
    bank = load(os.environ["PIN_BANK_DB"])
    nets = []
    unloaded = 0
    for net in top.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        pins = [it for it in net.getITerms() if it.getInst().getMaster().getName() == "smem_bank"]
        if not pins:
            continue
        if net.getWire() is None and len(net.getITerms()) < 2 and not net.getBTerms():
            unloaded += 1
            continue
        if net.getWire() is None:
            fail(f"net {net.getName()} at {pins[0].getInst().getName()}/{pins[0].getMTerm().getName()} is not routed")
        shapes = [s + ["top"] for s in wire_shapes(net)]
        terms = []
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName() != "smem_bank":
                terms.append(cell_pin(iterm))
                continue
            instance = iterm.getInst()
            outer = instance.getTransform()
            bterm = bank.findBTerm(iterm.getMTerm().getName())
            if bterm is None or bterm.getNet() is None:
                fail(f"{instance.getName()}/{iterm.getMTerm().getName()} has no net in the controller")
            inner = bterm.getNet()
            if inner.getWire() is None:
                fail(f"the controller's net {inner.getName()} is not routed")
            shapes += [place(outer, s) + ["bank"] for s in wire_shapes(inner)]
            for other in inner.getBTerms():
                for bpin in other.getBPins():
                    for box in bpin.getBoxes():
                        shapes.append(place(outer, [box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                                    box.xMax(), box.yMax()]) + ["bank"])
            for inner_iterm in inner.getITerms():
                terms.append(cell_pin(inner_iterm, outer, instance.getName() + "/"))
        nets.append({"net": net.getName(), "shapes": shapes, "terms": terms})
    if not nets:
        fail("no net reaches a smem_bank pin")
    with open(os.environ["PIN_OUT"], "w") as out:
        json.dump({"dbu": top.getDbUnitsPerMicron(), "nets": nets}, out)
    print(f"pin_nets: {len(nets)} nets at controller pins written to {os.environ['PIN_OUT']}; "
          f"{unloaded} controller outputs drive nothing")


main()
