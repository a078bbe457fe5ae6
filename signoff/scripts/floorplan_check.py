# Floorplan and scan targets of a placed or final smem_bank or smem (run with openroad -python)

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from report import Table, run  # noqa: E402

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate\w*|dlymetal\w*)_\d+$")
SYNC_FIRST = re.compile(r"(^|/)meta(\$|$)")
BANK_ORIENT = {"u_bank0": "R0", "u_bank1": "MY", "u_bank2": "MX", "u_bank3": "R180"}


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"database {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return block


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def is_flop(inst):
    return bool(FLOP.match(inst.getMaster().getName()))


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def placed_area(block):
    # Fill, decap and antenna diodes are left out
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or "decap" in master.getName():
            continue
        area += master.getWidth() * master.getHeight()
    return area


def utilisation(block):
    core = block.getCoreArea()
    return placed_area(block) / (core.dx() * core.dy())


def row_height(block):
    rows = block.getRows()
    if not rows:
        raise RuntimeError("the block has no rows")
    return rows[0].getSite().getHeight()


# Outline and utilisation

def check_outline(table, block):
    die = block.getDieArea()
    height = row_height(block)
    site = block.getRows()[0].getSite().getWidth()
    error = abs(die.dy() - 2 * die.dx())
    table.add("outline width:height 1:2",
              f"{um(die.dx(), block):.2f} x {um(die.dy(), block):.2f} um, off by {um(error, block):.3f} um",
              f"within one row ({um(height, block):.2f} um) or two sites",
              error <= max(height, 2 * site))


def check_utilisation(table, floorplan, placed):
    value = 100 * utilisation(floorplan)
    table.add("utilisation at floorplan (cells, taps, macros)", f"{value:.2f}%", "54% +/- 1 point",
              abs(value - 54.0) <= 1.0)
    table.add("utilisation in the checked database", f"{100 * utilisation(placed):.2f}%", "reported", None)


# Macros and channels

# The south macro is mirrored so that both port-0 faces look at the logic
# between the macros (doc/plan.rst, controller floorplan)
MACRO_ORIENT = {"u_sram0/u_macro": "MX", "u_sram1/u_macro": "R0"}


def check_macros(table, block):
    macros = macros_of(block)
    table.add("macros", len(macros), "2", len(macros) == 2)
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    for macro in macros:
        box = macro.getBBox()
        orient = macro.getOrient()
        expected = MACRO_ORIENT.get(macro.getName(), "a planned macro")
        table.add(f"{macro.getName()} orientation", orient, expected, orient == expected)
        centre = (box.xMin() + box.xMax()) / 2
        table.add(f"{macro.getName()} side", f"centre x {um(centre, block):.1f} um",
                  f"west half, x < {um(middle, block):.1f} um", centre < middle)
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            table.add(f"{macro.getName()} status", macro.getPlacementStatus(), "FIRM or LOCKED", False)
    check_channels(table, block, macros)


def face_gap(block, macro, others, face):
    # Free distance in front of one face, up to the core edge or another macro
    core = block.getCoreArea()
    box = macro.getBBox()
    if face == "west":
        gap = box.xMin() - core.xMin()
    elif face == "east":
        gap = core.xMax() - box.xMax()
    elif face == "south":
        gap = box.yMin() - core.yMin()
    else:
        gap = core.yMax() - box.yMax()
    for other in others:
        obox = other.getBBox()
        if face in ("west", "east"):
            if obox.yMax() <= box.yMin() or obox.yMin() >= box.yMax():
                continue
            distance = box.xMin() - obox.xMax() if face == "west" else obox.xMin() - box.xMax()
            behind = obox.xMin() >= box.xMax() if face == "west" else obox.xMax() <= box.xMin()
        else:
            if obox.xMax() <= box.xMin() or obox.xMin() >= box.xMax():
                continue
            distance = box.yMin() - obox.yMax() if face == "south" else obox.yMin() - box.yMax()
            behind = obox.yMin() >= box.yMax() if face == "south" else obox.yMax() <= box.yMin()
        if not behind:
            gap = min(gap, max(distance, 0))
    return gap


# The west faces carry only the ten met3 side pins of each macro, so their
# channel is narrower, to widen the strip east of the macros
CHANNEL_MIN = {"west": 15.0, "east": 25.0, "south": 25.0, "north": 25.0}


def check_channels(table, block, macros):
    for macro in macros:
        others = [other for other in macros if other is not macro]
        for face in ("west", "east", "south", "north"):
            gap = face_gap(block, macro, others, face)
            table.add(f"{macro.getName()} {face} channel", f"{um(gap, block):.2f} um",
                      f">= {CHANNEL_MIN[face]:.0f} um", um(gap, block) >= CHANNEL_MIN[face])

    # Rows must stop short of every macro, or cells land under it
    worst = None
    for row in block.getRows():
        rbox = row.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if rbox.yMax() <= box.yMin() or rbox.yMin() >= box.yMax():
                continue
            distance = max(box.xMin() - rbox.xMax(), rbox.xMin() - box.xMax())
            worst = distance if worst is None else min(worst, distance)
    if worst is None:
        table.add("row halo beside the macros", "no row beside a macro", "> 0 um", None)
    else:
        table.add("row halo beside the macros", f"{um(worst, block):.2f} um", "> 0 um", worst > 0)


# Pins and layers

def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def check_pin_edge(table, block, edge):
    die = block.getDieArea()
    off_edge = []
    unplaced = []
    for bterm in signal_bterms(block):
        boxes = pin_boxes(bterm)
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        for box in boxes:
            touches = {"east": box.xMax() == die.xMax(), "south": box.yMin() == die.yMin()}[edge]
            if not touches:
                off_edge.append(bterm.getName())
                break
    total = len(signal_bterms(block))
    table.add(f"signal pins on the {edge} edge", f"{total - len(off_edge) - len(unplaced)} of {total}",
              "all", total > 0 and not off_edge and not unplaced)
    for name in (unplaced + off_edge)[:10]:
        table.add(f"  pin {name}", "unplaced" if name in unplaced else "off the edge", edge, False)


def layer_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        raise ValueError(f"{name} is not a routing layer")
    return layer.getRoutingLevel()


SETTINGS = [
    (re.compile(r"\bset_routing_layers\b.*-signal\s+(\S+?)-(\S+)"), 2),
    (re.compile(r"\bset_routing_layers\b.*-clock\s+(\S+?)-(\S+)"), 2),
    (re.compile(r"\bMAX_ROUTING_LAYER\s*[:?+]?=\s*(\S+)"), 1),
    (re.compile(r"-top_routing_layer\s+(\S+)"), 1),
    (re.compile(r"-max_routing_layer\s+(\S+)"), 1),
]
MENTIONS = re.compile(r"set_routing_layers|MAX_ROUTING_LAYER|top_routing_layer|max_routing_layer")


def check_layers(table, block, settings, top_layer):
    tech = block.getDataBase().getTech()
    limit = layer_level(tech, top_layer)

    worst = None
    for bterm in signal_bterms(block):
        for box in pin_boxes(bterm):
            layer = box.getTechLayer()
            if worst is None or layer.getRoutingLevel() > worst.getRoutingLevel():
                worst = layer
    if worst is None:
        table.add("highest pin layer", "no pin shapes", f"<= {top_layer}", False)
    else:
        table.add("highest pin layer", worst.getName(), f"<= {top_layer}", worst.getRoutingLevel() <= limit)

    found = 0
    if block.getMaxRoutingLayer() > 0:
        level = block.getMaxRoutingLayer()
        names = [layer.getName() for layer in tech.getLayers()
                 if layer.getType() == "ROUTING" and layer.getRoutingLevel() == level]
        table.add("max routing layer kept in the database", names[0] if names else f"level {level}",
                  f"<= {top_layer}", level <= limit)
        found += 1
    if not settings:
        raise FileNotFoundError("no flow settings files given")
    for path in settings:
        with open(path) as handle:
            lines = handle.readlines()
        for number, line in enumerate(lines, 1):
            code = line.split("#", 1)[0]
            if not MENTIONS.search(code):
                continue
            values = [match.group(group) for pattern, group in SETTINGS for match in pattern.finditer(code)]
            where = f"{os.path.relpath(path)}:{number}"
            if not values or any("$" in value or "[" in value for value in values):
                table.add(f"routing setting {where}", code.strip()[:50], "a layer name", False)
                continue
            for value in values:
                level = layer_level(tech, value)
                table.add(f"routing setting {where}", value, f"<= {top_layer}", level <= limit)
                found += 1
    if not found:
        table.add("max routing layer setting", "none in " + ", ".join(sorted({os.path.dirname(os.path.relpath(p))
                                                                              for p in settings})),
                  f"set, <= {top_layer}", False)


# Scan chains

class Chains:
    def __init__(self, block):
        self.block = block

    def forward(self, net, seen):
        # SCD pins, block pins and output ports reached from a net, through buffers
        ends = []
        stack = [net]
        while stack:
            net = stack.pop()
            if net.getId() in seen:
                ends.append(("loop", net))
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                    ends.append(("port", bterm))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock():
                    if pin.startswith("scan_in["):
                        ends.append(("block", iterm))
                elif pin == "SCD":
                    ends.append(("flop", inst))
                elif BUFFER.match(master.getName()):
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet() is not None:
                            stack.append(out.getNet())
        return ends

    def trace(self, index):
        # Flops of chain index in order, and the pass-through segments of blocks
        bterm = self.block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            return None, [], [], f"scan_in[{index}] missing or unconnected"
        net = bterm.getNet()
        flops = []
        segments = []
        seen = set()
        while True:
            ends = self.forward(net, seen)
            if not ends:
                return None, flops, segments, f"broken after {len(flops)} flops"
            if len(ends) > 1:
                kinds = ", ".join(kind for kind, _ in ends[:4])
                return None, flops, segments, f"forks after {len(flops)} flops ({kinds})"
            kind, target = ends[0]
            if kind == "loop":
                return None, flops, segments, f"loops after {len(flops)} flops"
            if kind == "port":
                return target.getName(), flops, segments, None
            if kind == "flop":
                flops.append(target)
                q_pin = target.findITerm("Q")
                if q_pin is None or q_pin.getNet() is None:
                    return None, flops, segments, f"{target.getName()} has no Q net"
                net = q_pin.getNet()
                continue
            # A hardened block carries its own chain from scan_in[j] to scan_out[j]
            pin = target.getMTerm().getName()
            match = re.match(r"scan_in\[(\d+)\]$", pin)
            if not match:
                return None, flops, segments, f"enters {target.getInst().getName()}/{pin}"
            out = target.getInst().findITerm(f"scan_out[{match.group(1)}]")
            if out is None or out.getNet() is None:
                return None, flops, segments, f"{target.getInst().getName()}/scan_out[{match.group(1)}] unconnected"
            segments.append(f"{target.getInst().getName()} chain {match.group(1)}")
            net = out.getNet()


def is_sync_first_stage(inst):
    # The wrapper's first register, whose output feeds nothing but its second stage
    if not SYNC_FIRST.search(inst.getName()):
        return False
    q_pin = inst.findITerm("Q")
    if q_pin is None or q_pin.getNet() is None:
        return False
    loads = [iterm for iterm in q_pin.getNet().getITerms() if iterm.isInputSignal()]
    followers = {iterm.getInst().getName() for iterm in loads}
    return len(followers) == 1 and all(is_flop(iterm.getInst()) for iterm in loads)


def check_chains(table, block, indices, limit, require, owned=None):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    scan_flops = [inst for inst in flops if inst.findITerm("SCD") is not None]
    firsts = [inst.getName() for inst in flops if is_sync_first_stage(inst)]
    ports = [bterm.getName() for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName())]
    table.add("scan_in ports", len(ports), len(indices) + len(owned or {}), len(ports) == len(indices) + len(owned or {}))
    if not scan_flops:
        table.add("chains", f"not stitched, {len(flops)} flops without scan", "stitched",
                  False if require else None)
        indices = []
    else:
        table.add("scan flops", f"{len(scan_flops)} of {len(flops)}", "every flop", len(scan_flops) == len(flops))

    chains = Chains(block)
    covered = {}
    for index in sorted(owned or {}):
        end, chain_flops, segments, problem = chains.trace(index)
        expected = f"{owned[index][0]} chain {owned[index][1]}"
        measured = problem or f"through {', '.join(segments) or 'no block'}, {len(chain_flops)} top flops, to {end}"
        table.add(f"chain {index}", measured, f"through {expected} to scan_out[{index}]",
                  problem is None and not chain_flops and segments == [expected] and end == f"scan_out[{index}]")
    for index in indices:
        end, chain_flops, segments, problem = chains.trace(index)
        if problem:
            table.add(f"chain {index}", problem, f"scan_in[{index}] to scan_out[{index}]", False)
            continue
        first = chain_flops[0].getName() if chain_flops else "none"
        table.add(f"chain {index}", f"{len(chain_flops)} flops to {end}, first {first}",
                  f"<= {limit} flops to scan_out[{index}]",
                  0 < len(chain_flops) <= limit and end == f"scan_out[{index}]")
        if chain_flops and is_sync_first_stage(chain_flops[0]):
            table.add(f"chain {index} first flop", first, "not a synchroniser first stage", False)
        for inst in chain_flops:
            covered[inst.getName()] = covered.get(inst.getName(), 0) + 1

    if indices:
        missing = [inst.getName() for inst in flops if inst.getName() not in covered]
        twice = [name for name, count in covered.items() if count > 1]
        table.add("flops on a chain", f"{len(flops) - len(missing)} of {len(flops)}", "all, once each",
                  not missing and not twice)
        for name in (missing + twice)[:10]:
            table.add(f"  flop {name}", "twice" if name in twice else "on no chain", "on one chain", False)
    table.add("synchroniser first stages", len(firsts), "none leads a chain", None)
    if not firsts:
        table.note("no synchroniser first stage was found, so no chain can start on one")


# Levels

def check_bank(table, args):
    placed = load(args.db)
    floorplan = load(args.floorplan_db)
    check_outline(table, placed)
    check_utilisation(table, floorplan, placed)
    check_macros(table, placed)
    check_pin_edge(table, placed, "east")
    settings = args.settings or sorted(glob.glob("flow/smem_bank/*.tcl")) + ["flow/smem_bank/config.mk"]
    check_layers(table, placed, settings, "met4")
    check_chains(table, placed, range(4), 1200, True)


def check_top(table, args):
    block = load(args.db)
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName() == "smem_bank":
            banks[inst.getName()] = inst
    table.add("controllers", " ".join(sorted(banks)), " ".join(BANK_ORIENT), sorted(banks) == list(BANK_ORIENT))
    for name, orient in BANK_ORIENT.items():
        if name in banks:
            table.add(f"{name} orientation", banks[name].getOrient(), orient, banks[name].getOrient() == orient)
    for lower, upper in (("u_bank0", "u_bank2"), ("u_bank1", "u_bank3")):
        if lower not in banks or upper not in banks:
            continue
        low = banks[lower].getBBox()
        high = banks[upper].getBBox()
        gap = high.yMin() - low.yMax()
        overlap = min(low.xMax(), high.xMax()) - max(low.xMin(), high.xMin())
        table.add(f"channel {lower} to {upper}", f"{um(gap, block):.2f} um",
                  "0 to 40 um", overlap > 0 and 0 <= um(gap, block) <= 40.0)
        x0, x1 = max(low.xMin(), high.xMin()), min(low.xMax(), high.xMax())
        inside = 0
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > low.yMax() and box.yMin() < high.yMin():
                inside += 1
        table.add("  cells in that channel", inside, "reported", None)
    check_pin_edge(table, block, "south")
    owned = {4 * bank + chain: (f"u_bank{bank}", chain) for bank in range(4) for chain in range(4)}
    check_chains(table, block, range(16, 20), 1200, args.require_chains, owned)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("bank", "top"), default="bank")
    parser.add_argument("--db")
    parser.add_argument("--floorplan-db", default="build/bank/2_floorplan.odb")
    parser.add_argument("--settings", nargs="*", help="flow files that set routing layers")
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--report")
    args = parser.parse_args(sys.argv[1:])
    args.db = args.db or f"build/{args.level}/3_place.odb"

    table = Table(f"check-floorplan, {args.level} level, {args.db}")
    if args.level == "bank":
        check_bank(table, args)
    else:
        check_top(table, args)
    return table.finish(args.report)


if __name__ == "__main__":
    run(main)
