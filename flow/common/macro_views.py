#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow, written under build/."""

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def liberty_without_pin_slew(text):
    # The 0.04 ns limit on the address and mask buses lies below what any
    # sky130hd driver reaches at ss, so repair_design gives up on it (RSZ-0090).
    # The copy drops it and the SDC sets the limit on those pins instead.
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    if len(lines) - len(kept) != 3:
        sys.exit(f"expected three 0.04 ns limits in the {MACRO} Liberty, found {len(lines) - len(kept)}")
    return "".join(kept)


def lef_with_gate_area(text):
    # The LEF states no antenna area, so nets into the macro would pass
    # check_antennas whatever their length. Each input gets a gate area.
    def add_area(match):
        return match.group(0) + "      ANTENNAGATEAREA 0.06 ;\n"

    result, count = re.subn(r"(?m)^(\s*)PIN \S+\n\s*DIRECTION INPUT ;\n", add_area, text)
    if count != 59:
        sys.exit(f"expected 59 input pins in the {MACRO} LEF, found {count}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    args = parser.parse_args()

    source = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
    os.makedirs(args.out_dir, exist_ok=True)

    liberty = f"{MACRO}_TT_1p8V_25C.lib"
    with open(os.path.join(source, "lib", liberty)) as file:
        text = liberty_without_pin_slew(file.read())
    with open(os.path.join(args.out_dir, liberty), "w") as file:
        file.write(text)

    lef = f"{MACRO}.lef"
    with open(os.path.join(source, "lef", lef)) as file:
        text = lef_with_gate_area(file.read())
    with open(os.path.join(args.out_dir, lef), "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
