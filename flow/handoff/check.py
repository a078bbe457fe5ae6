#!/usr/bin/env python3
# Reads back each hand-off view and lists it with its size

import argparse
import csv
import os
import re
import sys


class Fault(Exception):
    pass


def signal_pins(folder, level):
    with open(os.path.join(folder, f"pin_order_{level}.csv")) as handle:
        rows = list(csv.reader(line for line in handle if not line.startswith("#")))
    return {row[0] for row in rows[1:]}


def check_gds(path, level):
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise Fault("no GDS header record")


def check_lef(path, level, text):
    if not re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.MULTILINE):
        raise Fault(f"no MACRO {level}")
    for supply, use in (("VPWR", "POWER"), ("VGND", "GROUND")):
        if not re.search(rf"PIN {supply}\n(\s+\S.*\n)*?\s+USE {use} ;", text):
            raise Fault(f"no supply pin {supply}")
    if not re.search(r"^\s+OBS\s*$", text, re.MULTILINE):
        raise Fault("no obstructions")
    missing = signal_pins(os.path.dirname(path), level) - set(re.findall(r"^\s+PIN (\S+)", text, re.MULTILINE))
    if missing:
        raise Fault(f"{len(missing)} signal pins missing, e.g. {sorted(missing)[0]}")
    return "supply pins VPWR and VGND"


def check_lib(path, level, text):
    if not re.search(rf'cell\s*\(\s*"?{re.escape(level)}"?\s*\)', text):
        raise Fault(f"no cell {level}")
    # Buses are named by their base
    named = set(re.findall(r'\b(?:pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)', text))
    wanted = {re.sub(r"\[\d+\]$", "", pin) for pin in signal_pins(os.path.dirname(path), level)}
    if wanted - named:
        raise Fault(f"{len(wanted - named)} pins or buses missing, e.g. {sorted(wanted - named)[0]}")
    arcs = len(re.findall(r"\btiming\s*\(\s*\)", text))
    if not arcs:
        raise Fault("no timing arcs")
    return f"{arcs} arcs"


def check_spef(path, level, text):
    if not re.search(rf'^\*DESIGN "?{re.escape(level)}"?\s*$', text, re.MULTILINE):
        raise Fault(f"no *DESIGN {level}")
    nets = len(re.findall(r"^\*D_NET ", text, re.MULTILINE))
    if nets < 1000:
        raise Fault(f"only {nets} nets")
    return f"{nets} nets"


def check_verilog(path, level, text):
    match = re.search(rf"^module {re.escape(level)}\s*\(([^;]*);", text, re.MULTILINE)
    if not match:
        raise Fault(f"no module {level}")
    if path.endswith("_power.v") and not {"VPWR", "VGND"} <= set(re.findall(r"\w+", match.group(1))):
        raise Fault("no supply ports")
    return f"{len(re.findall(r'^ sky130_|^ smem_bank ', text, re.MULTILINE))} instances"


def check_sdc(path, level, text):
    for command in ("create_clock", "set_input_delay", "set_output_delay"):
        if command not in text:
            raise Fault(f"no {command}")


def check_csv(path, level, text):
    count = len(signal_pins(os.path.dirname(path), level))
    if not count:
        raise Fault("no pins")
    return f"{count} pins"


def check_rpt(path, level, text):
    corners = re.findall(r"^\S+\s+\S+\s+(\S+)\s+setup WNS", text, re.MULTILINE)
    if len(corners) != 3:
        raise Fault(f"{len(corners)} corners summarised, expected 3")
    return ", ".join(corners)


CHECKS = {".lef": check_lef, ".lib": check_lib, ".spef": check_spef, ".v": check_verilog, ".sdc": check_sdc,
          ".csv": check_csv, ".rpt": check_rpt}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    root = os.path.commonpath([os.path.abspath(path) for path in args.views])
    rows = []
    failed = 0
    for path in args.views:
        level = os.path.basename(os.path.dirname(path))
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        try:
            if not size:
                raise Fault("missing or empty")
            if path.endswith(".gds"):
                note = check_gds(path, level)
            else:
                with open(path, errors="replace") as handle:
                    note = CHECKS[os.path.splitext(path)[1]](path, level, handle.read())
            result = f"ok, {note}" if note else "ok"
        except Fault as fault:
            failed += 1
            result = f"FAIL {fault}"
        rows.append((os.path.relpath(os.path.abspath(path), root), f"{size / 1e6:.2f} MB", result))

    widths = [max(len(row[column]) for row in rows) for column in range(2)]
    lines = [f"{name:<{widths[0]}}  {size:>{widths[1]}}  {result}" for name, size, result in rows]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(f"handoff: {failed} of {len(rows)} views failed, see {args.report}")


if __name__ == "__main__":
    main()
