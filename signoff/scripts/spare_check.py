# Spare cells, decap fill and revision straps of smem_bank or smem (run with openroad -python)

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import load, um  # noqa: E402
from report import Table, run  # noqa: E402

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
SPARE = re.compile(r"^spare_(\d+)_")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]+_\d+$")
LIMITS = {"bank": (100.0, 2.0), "top": (200.0, 2.0)}


def read_decap_table(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"decap table {path} not found")
    table = {}
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            table[row["cell"]] = float(row["tt_fF"])
    if not table:
        raise RuntimeError(f"decap table {path} holds no cell")
    return table


def groups_of(block):
    groups = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append(inst)
    return groups


def box_of(insts):
    boxes = [inst.getBBox() for inst in insts]
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def logic_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.search(master.getName()) or master.getType() == "CORE_ANTENNACELL":
            continue
        if SPARE.match(inst.getName()):
            continue
        yield inst


def supplied(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND")]
    return bool(pins) and all(iterm.getNet() is not None and iterm.getNet().isSpecial() for iterm in pins)


def check_distance(table, block, groups, limit, label):
    # Distance from each logic cell's centre to the nearest group's outline
    boxes = [box_of(insts) for insts in groups.values()]
    worst, where = 0.0, None
    count = 0
    for inst in logic_cells(block):
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        nearest = min(math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) for x0, y0, x1, y1 in boxes)
        count += 1
        if nearest > worst:
            worst, where = nearest, inst
    worst_um = um(worst, block)
    box = where.getBBox() if where else None
    place = f" ({um(box.xMin(), block):.0f}, {um(box.yMin(), block):.0f})" if box else ""
    table.add(f"largest distance to a group, {label}",
              f"{worst_um:.1f} um at {where.getName() if where else 'none'}{place}, {count} logic cells",
              f"<= {limit:.0f} um", count > 0 and worst_um <= limit)
    return count


def check_spares(table, block, limit, label):
    groups = groups_of(block)
    table.add("spare groups", len(groups), "> 0", len(groups) > 0)
    if not groups:
        return
    spares = [inst for insts in groups.values() for inst in insts]
    mix = {}
    for inst in spares:
        name = inst.getMaster().getName().replace("sky130_fd_sc_hd__", "")
        mix[name] = mix.get(name, 0) + 1
    table.add("spare mix", ", ".join(f"{count} {name}" for name, count in sorted(mix.items())), "reported", None)
    check_distance(table, block, groups, limit, label)

    flops = [inst for inst in spares if FLOP.match(inst.getMaster().getName())]
    gates = [inst for inst in spares if inst not in flops]
    ties = [inst for inst in gates if "conb" in inst.getMaster().getName()]
    fixed = [inst for inst in spares if inst.getPlacementStatus() in ("FIRM", "LOCKED")]
    table.add("spares placed fixed", f"{len(fixed)} of {len(spares)}", "all", len(fixed) == len(spares))
    kept = [inst for inst in gates if inst.isDoNotTouch()]
    table.add("spare gates and ties dont_touch", f"{len(kept)} of {len(gates)}", "all", len(kept) == len(gates))
    powered = [inst for inst in spares if supplied(inst)]
    table.add("spare supplies connected", f"{len(powered)} of {len(spares)}", "all", len(powered) == len(spares))
    free = [inst for inst in flops if not inst.isDoNotTouch()]
    table.add("spare flops left free", f"{len(free)} of {len(flops)}", "all", len(free) == len(flops))

    # Inputs tied through the group's own tie cell, outputs open
    tied, inputs, open_outputs, outputs = 0, 0, 0, 0
    for inst in gates:
        if inst in ties:
            continue
        group = SPARE.match(inst.getName()).group(1)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal():
                inputs += 1
                driver = net.getFirstOutput() if net else None
                if driver and driver.getInst().getName() == f"spare_{group}_tie":
                    tied += 1
            elif iterm.isOutputSignal():
                outputs += 1
                if net is None:
                    open_outputs += 1
    table.add("spare gate inputs on their tie cell", f"{tied} of {inputs}", "all", inputs > 0 and tied == inputs)
    table.add("spare gate outputs open", f"{open_outputs} of {outputs}", "all", open_outputs == outputs)

    # Flops on a chain and a clock
    chained, clocked = 0, 0
    for inst in flops:
        scan_in = inst.findITerm("SCD").getNet()
        scan_out = inst.findITerm("Q").getNet()
        if scan_in and scan_out and len(scan_out.getITerms()) + len(scan_out.getBTerms()) > 1:
            chained += 1
        clock = inst.findITerm("CLK").getNet()
        if clock and (clock.getFirstOutput() or clock.getBTerms()):
            clocked += 1
    table.add("spare flops on a chain", f"{chained} of {len(flops)}", "all", len(flops) > 0 and chained == len(flops))
    table.add("spare flops clocked", f"{clocked} of {len(flops)}", "all", clocked == len(flops))


def check_share(table, block, share, judged):
    # Spares against the level's other cells (fill, taps and decap aside)
    spares, others = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.search(master.getName()):
            continue
        if SPARE.match(inst.getName()):
            spares += 1
        else:
            others += 1
    percent = 100.0 * spares / others if others else 0.0
    table.add("spare cells", f"{spares}, {percent:.2f}% of the other {others} cells", f"1% to {share:.0f}%",
              (1.0 <= percent <= share) if judged else None)


def check_decap(table, block, decap_table):
    site = block.getRows()[0].getSite()
    decap, fill = {}, {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if "__decap_" in name:
            decap[name] = decap.get(name, 0) + 1
        elif "__fill_" in name:
            fill[name] = fill.get(name, 0) + 1
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    decap_area = sum(count * masters[name].getWidth() * site.getHeight() for name, count in decap.items())
    fill_area = sum(count * masters[name].getWidth() * site.getHeight() for name, count in fill.items())
    missing = [name for name in decap if name not in decap_table]
    if missing:
        raise RuntimeError(f"no capacitance for {', '.join(missing)} in the decap table")
    capacitance = sum(count * decap_table[name] for name, count in decap.items()) / 1e6
    white = decap_area + fill_area
    dbu2 = block.getDbUnitsPerMicron() ** 2
    table.add("decap cells", f"{sum(decap.values())}, {decap_area / dbu2:.0f} um2", "> 0", len(decap) > 0)
    table.add("decap capacitance (tt, estimate)", f"{capacitance:.3f} nF", "reported", None)
    table.add("plain fill", f"{sum(fill.values())} cells, {fill_area / dbu2:.0f} um2", "reported", None)
    share = 100.0 * decap_area / white if white else 0.0
    table.add("decap share of the white space", f"{share:.1f}%", "most of it (> 50%)", share > 50.0)


def check_straps(table, block):
    straps = [inst for inst in block.getInsts() if re.match(r"^u_regs/g_revision\\?\[(\d)\\?\]\.g_(high|low)\.u_strap$",
                                                               inst.getName())]
    table.add("revision straps", len(straps), "8", len(straps) == 8)
    value = 0
    kept = 0
    for inst in straps:
        match = re.match(r"^u_regs/g_revision\\?\[(\d)\\?\]\.g_(high|low)", inst.getName())
        bit, level = int(match.group(1)), match.group(2)
        used = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None]
        if used == (["HI"] if level == "high" else ["LO"]):
            value |= (1 if level == "high" else 0) << bit
        else:
            table.add(f"  strap of bit {bit}", f"outputs {used}", "HI" if level == "high" else "LO", False)
        if inst.isDoNotTouch() and "conb" in inst.getMaster().getName():
            kept += 1
    table.add("revision straps dont_touch", f"{kept} of {len(straps)}", "all", kept == len(straps) == 8)
    powered = [inst for inst in straps if supplied(inst)]
    table.add("revision strap supplies connected", f"{len(powered)} of {len(straps)}", "all", len(powered) == 8)
    table.add("revision from the straps", f"0x{value:02X}", "0x01", value == 0x01 and len(straps) == 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("bank", "top"), default="bank")
    parser.add_argument("--placed-db")
    parser.add_argument("--final-db")
    parser.add_argument("--placed-only", action="store_true", help="before routing: no decap or final rows")
    parser.add_argument("--limit", type=float, help="largest distance from a logic cell to a group, um")
    parser.add_argument("--decap-table", default="flow/common/decap_cap.tsv")
    parser.add_argument("--report")
    args = parser.parse_args(sys.argv[1:])
    limit, share = LIMITS[args.level]
    limit = args.limit if args.limit is not None else limit
    placed_path = args.placed_db or f"build/{args.level}/3_place.odb"
    final_path = args.final_db or f"build/{args.level}/6_final.odb"

    inputs = placed_path if args.placed_only else f"{placed_path} and {final_path}"
    table = Table(f"check-spares, {args.level} level, {inputs}")
    placed = load(placed_path)
    check_spares(table, placed, limit, "placed")
    if args.placed_only:
        check_share(table, placed, share, False)
        table.note("placed database only: the share of spares, the decap fill and the final placement were not judged")
        return table.finish(args.report)
    final = load(final_path)
    check_distance(table, final, groups_of(final), limit, "final")
    check_share(table, final, share, True)
    check_decap(table, final, read_decap_table(args.decap_table))
    if args.level == "top":
        check_straps(table, final)
    return table.finish(args.report)


if __name__ == "__main__":
    run(main)
