"""Vertical wire demand and supply across the top's center column.

Run with openroad -python:

    openroad -python -no_splash -exit flow/smem/column_cuts.py -- DB OUT [options]

DB is a routed top database (its wires are read) or a globally routed one (its
route guides are read, the first database of the stage chain that has them).
For every horizontal cut across the column, every STEP um up the die, it
counts the vertical wires on met2 and met4 that cross the cut inside the
column, and sorts them by what they carry. A signal is followed through
buffers, delay cells and inverters, so a port bit and the buffers behind it
count as one signal:
    REQ ingress / REQ egress   a requester's input ports / its outputs
    lane payload and issue     into a controller's req_* and bist_own pins
    controller responses       out of a controller's rsp_* pins
    test bus and fail records  tbus and fail_rec
    register port              reg_* ports
    scan and reset             scan and reset ports and pins, and nets that
                               only feed scan inputs (SCD, SCE)
    clock                      clock nets
    local: UNITS               nets between the top's own units
It also gives the vertical supply of the column at the worst cut: tracks per
um on met2 and met4, the tracks that the power grid's met4 straps and its via
stacks take, and the share that the global router's layer adjustments hold
back, and from them the width that keeps the worst cut at a given share of
the tracks.

Every failure to read what it needs (no database, no controllers, no wires
or guides, an unknown layer or wire opcode) stops it with exit code 1.
"""

import argparse
import collections
import os
import re
import sys

import odb

VERTICAL = ("met2", "met4")
# Wire width and spacing of the vertical layers (sky130 met2 and met4 rules), um
RULES = {"met2": (0.14, 0.14), "met4": (0.30, 0.30)}
TRANSPARENT = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|bufbuf)\w*$")
REQUESTERS = ("cpu0", "cpu1", "dma", "net")


def fail(message):
    print(f"column_cuts: {message}", file=sys.stderr)
    sys.exit(1)


def parse_args(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("db")
    parser.add_argument("out")
    parser.add_argument("--step", type=float, default=50.0, help="cut pitch, um")
    parser.add_argument("--adjust-from", required=True,
                        help="the global route script, whose set_global_routing_layer_adjustment "
                             "lines give the met2 and met4 adjustments")
    parser.add_argument("--keep", type=float, default=2.0 / 3.0,
                        help="share of the usable tracks that the worst cut may take")
    parser.add_argument("--widths", default="800,720,640,560",
                        help="column widths to give the supply for, um")
    args = parser.parse_args(argv)
    adjust = {}
    try:
        text = open(args.adjust_from).read()
    except OSError as error:
        fail(f"cannot read {args.adjust_from}: {error}")
    for line in text.splitlines():
        match = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)\s*$", line)
        if match and match.group(1) in VERTICAL:
            if match.group(1) in adjust:
                fail(f"{args.adjust_from} sets {match.group(1)} twice")
            adjust[match.group(1)] = float(match.group(2))
    if set(adjust) != set(VERTICAL):
        fail(f"{args.adjust_from} does not set the adjustment of both met2 and met4")
    args.adjust = adjust
    args.widths = [float(w) for w in args.widths.split(",")]
    return args


class Groups:
    """Union-find over nets, joined through transparent cells."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def unit_of(inst_name):
    """The top unit an instance belongs to, from its hierarchical name."""
    name = inst_name.replace("\\", "")
    if "/" not in name:
        return None
    head = name.split("/", 1)[0]
    match = re.match(r"g_port\[(\d)\]\.u_port", head)
    if match:
        return f"port unit {REQUESTERS[int(match.group(1))]}"
    return head


def port_class(name):
    for requester in REQUESTERS:
        if name.startswith(requester + "_"):
            rest = name[len(requester) + 1:]
            if rest.startswith("rsp_") or rest.startswith("req_ready"):
                return f"{requester} egress"
            return f"{requester} ingress"
    if name.startswith("reg_"):
        return "register port"
    if name.startswith(("scan_", "test_mode", "rst_n", "rst_reg_n")):
        return "scan and reset"
    if name in ("clk", "clk_reg"):
        return "clock"
    return None


def bank_class(pin):
    if pin.startswith("req_") or pin == "bist_own":
        return "lane payload and issue"
    if pin.startswith("rsp_"):
        return "controller responses"
    if pin.startswith(("tbus", "fail_rec")):
        return "test bus and fail records"
    if pin.startswith(("scan_", "test_mode", "rst_n")):
        return "scan and reset"
    if pin == "clk":
        return "clock"
    return None


def classify(block):
    """Class of every signal net."""
    groups = Groups()
    signal_nets = [net for net in block.getNets()
                   if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]
    for net in signal_nets:
        groups.find(net.getName())
    for inst in block.getInsts():
        if not TRANSPARENT.match(inst.getMaster().getName()):
            continue
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK")]
        for net in nets[1:]:
            groups.join(nets[0].getName(), net.getName())
    ends = collections.defaultdict(lambda: {"ports": set(), "banks": set(), "units": set(),
                                            "scan_only": True, "clock": False, "loads": 0})
    for net in signal_nets:
        end = ends[groups.find(net.getName())]
        if net.getSigType() == "CLOCK":
            end["clock"] = True
        for bterm in net.getBTerms():
            end["ports"].add(bterm.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if TRANSPARENT.match(master) or "diode" in master:
                continue
            if master == "smem_bank":
                end["banks"].add(pin)
                continue
            unit = unit_of(inst.getName())
            if unit:
                end["units"].add(unit)
            if iterm.isInputSignal():
                end["loads"] += 1
                if pin not in ("SCD", "SCE"):
                    end["scan_only"] = False
    classes = {}
    for net in signal_nets:
        end = ends[groups.find(net.getName())]
        label = None
        if end["clock"]:
            label = "clock"
        for port in sorted(end["ports"]):
            label = label or port_class(port)
        for pin in sorted(end["banks"]):
            label = label or bank_class(re.sub(r"\[.*", "", pin))
        if label is None and end["loads"] and end["scan_only"]:
            label = "scan and reset"
        if label is None:
            units = sorted(end["units"])
            label = "local: " + (", ".join(units) if units else "flow cells")
        classes[net.getName()] = label
    return classes


def wire_segments(net):
    """Vertical segments (layer, x, y0, y1) of a routed net's wire, met2 and met4."""
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    segments = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif op == odb.dbWireDecoder.POINT or op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint()[:2]
            if previous is not None and layer in VERTICAL and previous[0] == point[0] \
                    and previous[1] != point[1]:
                segments.append((layer, point[0], min(previous[1], point[1]),
                                 max(previous[1], point[1])))
            previous = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
        elif op in (odb.dbWireDecoder.RECT, odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM,
                    odb.dbWireDecoder.RULE):
            continue
        else:
            fail(f"net {net.getName()}: wire opcode {op} not read")
    return segments


def guide_segments(net, gcell):
    """Vertical runs (layer, x, y0, y1) of a net's route guides, from the
    centre of the first gcell to the centre of the last."""
    segments = []
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        box = guide.getBox()
        if layer in VERTICAL and box.dy() > box.dx():
            segments.append((layer, (box.xMin() + box.xMax()) // 2,
                             box.yMin() + gcell // 2, box.yMax() - gcell // 2))
    return segments


def power_blockage(block, layer, x0, x1, cut, window):
    """x ranges on LAYER taken by the power grid near the cut, inside the column."""
    spans = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes = []
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    origin = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() is not None and part.getTechLayer().getName() == layer:
                            shapes.append((part.xMin() + origin[0], part.yMin() + origin[1],
                                           part.xMax() + origin[0], part.yMax() + origin[1]))
                elif box.getTechLayer().getName() == layer:
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                for sx0, sy0, sx1, sy1 in shapes:
                    if sx1 <= x0 or sx0 >= x1 or sy1 < cut - window or sy0 > cut + window:
                        continue
                    spans.append((sx0, sx1))
    return spans


def main(argv):
    args = parse_args(argv)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.db)
    except Exception as error:  # noqa: BLE001 - any read error stops the script
        fail(f"cannot read {args.db}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.db} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    banks = {name: block.findInst(name) for name in ("u_bank0", "u_bank1", "u_bank2", "u_bank3")}
    if any(inst is None for inst in banks.values()):
        fail(f"{args.db}: the four controllers u_bank0 to u_bank3 are not all there")
    x0 = banks["u_bank0"].getBBox().xMax()
    x1 = banks["u_bank1"].getBBox().xMin()
    if x1 <= x0:
        fail("no column between u_bank0 and u_bank1")
    width = (x1 - x0) / dbu
    die = block.getDieArea()

    classes = classify(block)
    grid = block.getGCellGrid()
    gcell = None
    if grid is not None and grid.getGridY():
        ys = grid.getGridY()
        gcell = ys[1] - ys[0]
    source = None
    segments = {}
    for net in block.getNets():
        if net.getName() not in classes:
            continue
        wire = wire_segments(net)
        if wire is not None:
            segments[net.getName()] = wire
            source = source or "routed wires"
    if source is None:
        if gcell is None:
            fail(f"{args.db}: no wires and no gcell grid for route guides")
        for net in block.getNets():
            if net.getName() in classes:
                segments[net.getName()] = guide_segments(net, gcell)
        if not any(segments.values()):
            fail(f"{args.db}: no routed wires and no route guides")
        source = "route guides"

    step = int(round(args.step * dbu))
    cuts = list(range(step, die.yMax(), step))
    counts = {cut: collections.Counter() for cut in cuts}
    by_class = {cut: collections.Counter() for cut in cuts}
    nets_at = {cut: collections.defaultdict(set) for cut in cuts}
    for name, segs in segments.items():
        for layer, x, y_low, y_high in segs:
            if x < x0 or x > x1:
                continue
            for cut in cuts[max(0, y_low // step - 1):]:
                if cut > y_high:
                    break
                if y_low < cut < y_high:
                    counts[cut][layer] += 1
                    by_class[cut][(classes[name], layer)] += 1
                    nets_at[cut][classes[name]].add(name)
    totals = {cut: counts[cut]["met2"] + counts[cut]["met4"] for cut in cuts}
    worst = max(cuts, key=lambda cut: totals[cut])
    if totals[worst] == 0:
        fail(f"{args.db}: no vertical wire crosses any cut of the column")

    # Supply at the worst cut
    row_height = None
    for row in block.getRows():
        row_height = row.getSite().getHeight()
        break
    if row_height is None:
        fail(f"{args.db}: no rows")
    supply = {}
    for layer_name in VERTICAL:
        layer = db.getTech().findLayer(layer_name)
        if layer is None:
            fail(f"no layer {layer_name}")
        track_grid = block.findTrackGrid(layer)
        if track_grid is None:
            fail(f"no track grid on {layer_name}")
        xs = [x for x in track_grid.getGridX() if x0 < x < x1]
        if len(xs) < 2:
            fail(f"no {layer_name} tracks in the column")
        pitch = xs[1] - xs[0]
        wire_width, spacing = RULES[layer_name]
        reach = int(round((wire_width / 2 + spacing) * dbu))
        spans = power_blockage(block, layer_name, x0, x1, worst, row_height)
        blocked = sum(1 for x in xs if any(s0 - reach < x < s1 + reach for s0, s1 in spans))
        supply[layer_name] = {
            "pitch": pitch / dbu, "tracks": len(xs), "blocked": blocked,
            "free_per_um": (len(xs) - blocked) / width, "adjust": args.adjust[layer_name],
        }
    usable_per_um = sum(s["free_per_um"] * (1 - s["adjust"]) for s in supply.values())

    # Local use near the worst cut, in 50 um bins across the column: cell cover,
    # pins per gcell, and the share of each vertical layer's track length that
    # wires shorter than a gcell take (pin access and local hops, which the
    # global router does not count and its layer adjustment has to leave)
    band = int(round(25 * dbu))
    bin_width = int(round(50 * dbu))
    bins = list(range(x0, x1, bin_width))
    cover = collections.Counter()
    pins = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "smem_bank" or master.getName().startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap")):
            continue
        box = inst.getBBox()
        if box.yMax() < worst - band or box.yMin() > worst + band or box.xMax() < x0 or box.xMin() > x1:
            continue
        index = min(len(bins) - 1, max(0, (box.xMin() - x0) // bin_width))
        overlap = min(box.yMax(), worst + band) - max(box.yMin(), worst - band)
        cover[index] += box.getDX() * overlap
        pins[index] += sum(1 for iterm in inst.getITerms() if iterm.getNet() is not None
                           and iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"))
    local = collections.Counter()
    short = (gcell or int(round(6.9 * dbu)))
    for name, segs in segments.items():
        for layer, x, y_low, y_high in segs:
            if x < x0 or x > x1 or y_high - y_low >= short:
                continue
            overlap = min(y_high, worst + band) - max(y_low, worst - band)
            if overlap > 0:
                local[(min(len(bins) - 1, (x - x0) // bin_width), layer)] += overlap
    gcells_per_bin = (bin_width / short) * (2 * band / short)

    lines = []
    out = lines.append
    out(f"Generated by flow/smem/column_cuts.py from {os.path.basename(args.db)} ({source}), "
        f"adjustments from {os.path.basename(args.adjust_from)}")
    out(f"column {x0 / dbu:.2f} to {x1 / dbu:.2f} um ({width:.2f} um wide), die height "
        f"{die.yMax() / dbu:.2f} um, a cut every {args.step:g} um")
    out("")
    out(f"{'cut y um':>9} {'met2':>6} {'met4':>6} {'total':>6} {'share':>6}")
    for cut in cuts:
        if totals[cut] == 0:
            continue
        share = totals[cut] / (usable_per_um * width)
        out(f"{cut / dbu:9.1f} {counts[cut]['met2']:6d} {counts[cut]['met4']:6d} {totals[cut]:6d} "
            f"{share:6.1%}")
    out("")
    out(f"worst cut: y = {worst / dbu:.1f} um, {totals[worst]} vertical wires "
        f"(met2 {counts[worst]['met2']}, met4 {counts[worst]['met4']})")
    out(f"{'what they carry':<44} {'met2':>6} {'met4':>6} {'total':>6} {'nets':>6}")
    labels = collections.Counter()
    for (label, layer), count in by_class[worst].items():
        labels[label] += count
    for label, total in labels.most_common():
        shown = label if len(label) <= 44 else label[:41] + "..."
        out(f"{shown:<44} {by_class[worst][(label, 'met2')]:6d} {by_class[worst][(label, 'met4')]:6d} "
            f"{total:6d} {len(nets_at[worst][label]):6d}")
    out("(nets: distinct nets of the class that cross; more wires than nets is a net that crosses twice)")
    out("")
    out("where the top's units sit in the column (cell origins, um)")
    out(f"{'unit':<24} {'cells':>6} {'y 10%':>8} {'y 50%':>8} {'y 90%':>8} {'x 50%':>8}")
    placed = collections.defaultdict(list)
    for inst in block.getInsts():
        unit = unit_of(inst.getName())
        if unit is None or inst.getMaster().getName() == "smem_bank":
            continue
        x, y = inst.getLocation()
        if x0 <= x <= x1:
            placed[unit].append((x, y))
    for unit, spots in sorted(placed.items(), key=lambda item: -len(item[1])):
        if len(spots) < 20:
            continue
        ys = sorted(y for _, y in spots)
        xs = sorted(x for x, _ in spots)
        pick = lambda values, share: values[min(len(values) - 1, int(share * len(values)))] / dbu
        out(f"{unit:<24} {len(spots):6d} {pick(ys, 0.1):8.1f} {pick(ys, 0.5):8.1f} {pick(ys, 0.9):8.1f} "
            f"{pick(xs, 0.5):8.1f}")
    out("")
    out(f"supply at the worst cut ({width:.2f} um column; power shapes within one row of the cut)")
    out(f"{'layer':<6} {'pitch um':>9} {'tracks':>7} {'power':>6} {'free/um':>8} {'adjust':>7} "
        f"{'usable/um':>10}")
    for layer_name, s in supply.items():
        out(f"{layer_name:<6} {s['pitch']:9.3f} {s['tracks']:7d} {s['blocked']:6d} "
            f"{s['free_per_um']:8.3f} {s['adjust']:7.2f} {s['free_per_um'] * (1 - s['adjust']):10.3f}")
    out(f"usable vertical tracks per um: {usable_per_um:.3f}; the worst cut takes "
        f"{totals[worst] / (usable_per_um * width):.1%} of them at {width:.2f} um")
    for candidate in args.widths:
        out(f"at {candidate:g} um: {usable_per_um * candidate:.0f} usable tracks, the worst cut's "
            f"{totals[worst]} wires take {totals[worst] / (usable_per_um * candidate):.1%}")
    out("")
    out(f"local use within 25 um of the worst cut, 50 um bins from the column's west edge ({source};"
        f" route guides give no local wires)")
    out(f"{'bin x um':>9} {'cover':>6} {'pins/gcell':>11} {'met2 local':>11} {'met4 local':>11}")
    for index, bx in enumerate(bins):
        span = min(bin_width, x1 - bx)
        area = span * 2 * band
        shares = []
        for layer_name in VERTICAL:
            tracks = span / dbu / supply[layer_name]["pitch"]
            shares.append(local[(index, layer_name)] / (tracks * 2 * band))
        out(f"{(bx - x0) / dbu:9.0f} {cover[index] / area:6.1%} {pins[index] / (gcells_per_bin * span / bin_width):11.1f} "
            f"{shares[0]:11.1%} {shares[1]:11.1%}")
    needed = totals[worst] / (args.keep * usable_per_um)
    out(f"width that keeps the worst cut at {args.keep:.0%} of the usable tracks: {needed:.0f} um")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    argv = sys.argv[1:]
    if argv and argv[0] == "--":
        argv = argv[1:]
    main(argv)
