# Targets of the specification that the sign-off command does not measure (run with openroad -python)

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import load, um, utilisation  # noqa: E402
from report import Table, run  # noqa: E402

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MODES = ("func", "bist", "shift")
LEVELS = {
    "smem_bank": {"folder": "bank", "sdc": "constraints/smem_bank.sdc",
                  "libraries": ["build/bank/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"],
                  "wire_rc": []},
    "smem": {"folder": "top", "sdc": "constraints/smem.sdc",
             "libraries": ["{bank_views}/smem_bank_{corner}.lib"],
             "wire_rc": ["set_wire_rc -signal -layer met3", "set_wire_rc -clock -layer met4"]},
}


def database(level, table):
    folder = LEVELS[level]["folder"]
    final = f"build/{folder}/6_final.odb"
    if os.path.isfile(final):
        return final, True
    placed = f"build/{folder}/3_place.odb"
    table.note(f"{level}: no final database yet, {placed} is measured instead")
    return placed, False


def tree_built(block):
    # CTS leaves the clock ports driving a few root buffers, never the registers themselves
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() != "CLOCK" and bterm.getName() not in ("clk", "clk_reg"):
            continue
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(sinks) > 64:
            return False
    return True


def clock_slew_limits(paths):
    limits = []
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                if "set_max_transition" not in code or "-clock_path" not in code:
                    continue
                match = re.search(r"set_max_transition\s+(?:-\S+\s+)*?(\d+(?:\.\d+)?)", code)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed clock-path limit {code.strip()!r}")
                limits.append((f"{path}:{number}", float(match.group(1))))
    return limits


SESSION = """
read_liberty {cell_lib}
{libraries}
read_db {db}
set ::SIGNOFF_MODE {mode}
set ::clock_tree_built {tree}
read_sdc {sdc}
{extra_sdc}
{parasitics}
if {{{tree}}} {{ set_propagated_clock [all_clocks] }}

# Insertion delay at the registers and the tree's own skew report
foreach clock [all_clocks] {{
  set latencies {{}}
  foreach pin [all_registers -clock_pins -clock $clock] {{
    set value [get_property $pin arrival_max_rise]
    if {{$value ne "" && ![string match *INF* $value]}} {{ lappend latencies $value }}
  }}
  if {{[llength $latencies]}} {{
    puts [format "LATENCY %s %d %.4f %.4f %.4f" [get_name $clock] [llength $latencies] \\
      [tcl::mathfunc::min {{*}}$latencies] [tcl::mathfunc::max {{*}}$latencies] \\
      [expr {{[tcl::mathop::+ {{*}}$latencies] / [llength $latencies]}}]]
  }}
}}
report_clock_skew -setup -digits 4

# Slew at every pin that a clock reaches: buffers, gates, muxes and register clock pins
set count 0
foreach pin [get_pins -hierarchical *] {{
  if {{![sta::is_clock $pin]}} continue
  set slew [get_property $pin slew_max]
  if {{$slew eq ""}} continue
  incr count
  puts "CLOCKPIN [get_full_name $pin] $slew"
}}
puts "CLOCKPINS $count"
puts "SESSION DONE"
"""


def bank_views():
    # The controller's final views once they exist, as the top's flow reads
    # them (flow/top.mk); before that, the views of its placed database.
    final = "build/bank/views"
    if all(os.path.isfile(f"{final}/smem_bank_{corner}.lib") for corner in CORNERS):
        return final
    return "build/top/views"


def session(level, db, corner, mode, tree, extra_sdc, work, timeout):
    settings = LEVELS[level]
    libraries = "\n".join(f"read_liberty {path.format(corner=corner, bank_views=bank_views())}"
                          for path in settings["libraries"])
    spef = f"build/signoff/{level}/parasitics/{corner}.spef"
    if tree and os.path.isfile(spef):
        # Sign-off's extraction serves only the layout that it was made from
        if os.path.getmtime(spef) < os.path.getmtime(db):
            raise RuntimeError(f"{spef} is older than {db}: run the sign-off command on this layout first")
        parasitics = f"read_spef {spef}"
    else:
        parasitics = "\n".join(["source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl"] + settings["wire_rc"]
                               + ["estimate_parasitics -placement"])
    cell_lib = os.path.join(os.environ["PDK_ROOT"], f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib")
    script = os.path.join(work, f"{level}_{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(cell_lib=cell_lib, libraries=libraries, db=db, mode=mode, tree=int(tree),
                                    sdc=settings["sdc"], extra_sdc="\n".join(f"read_sdc {path}" for path in extra_sdc),
                                    parasitics=parasitics))
    log = script[:-4] + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout)
    with open(log) as handle:
        text = handle.read()
    if result.returncode or "SESSION DONE" not in text:
        raise RuntimeError(f"openroad session failed, see {log}")

    latency = {}
    skew = {}
    pins = []
    count = None
    clock = None
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("LATENCY "):
            latency[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
        elif line.startswith("Clock "):
            clock = fields[1]
        elif clock and re.match(r"^\s*-?\d+\.\d+\s+setup skew", line):
            skew[clock] = float(fields[0])
        elif line.startswith("CLOCKPIN "):
            pins.append((fields[1], float(fields[2])))
        elif line.startswith("CLOCKPINS "):
            count = int(fields[1])
    if count is None or count != len(pins) or not latency:
        raise ValueError(f"{log}: report incomplete")
    return latency, skew, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extra-sdc", nargs="*", default=[], help="more constraints, read after each level's SDC")
    parser.add_argument("--work", default="build/checks/targets")
    parser.add_argument("--timeout", type=int, default=170)
    parser.add_argument("--report")
    args = parser.parse_args(sys.argv[1:])
    os.makedirs(args.work, exist_ok=True)
    table = Table("targets not measured by the sign-off command")

    # Controller outline and utilisation
    bank_db, bank_final = database("smem_bank", table)
    block = load(bank_db)
    die = block.getDieArea()
    height = block.getRows()[0].getSite().getHeight()
    error = abs(die.dy() - 2 * die.dx())
    table.add("controller outline 1:2", f"{um(die.dx(), block):.2f} x {um(die.dy(), block):.2f} um",
              "height twice the width, within one row", error <= height)
    value = 100 * utilisation(block)
    table.add("controller utilisation (cells, taps, macros)", f"{value:.2f}%", ">= 54% (1 point for the site grid)",
              value >= 53.0)
    bank_tree = tree_built(block)

    # Channels between the controllers of a column
    top_db, top_final = database("smem", table)
    top = load(top_db)
    banks = {inst.getName(): inst.getBBox() for inst in top.getInsts() if inst.getMaster().isBlock()}
    for lower, upper in (("u_bank0", "u_bank2"), ("u_bank1", "u_bank3")):
        if lower not in banks or upper not in banks:
            table.add(f"channel {lower} to {upper}", "controller missing", "<= 40 um", False)
            continue
        gap = um(banks[upper].yMin() - banks[lower].yMax(), top)
        table.add(f"channel {lower} to {upper}", f"{gap:.2f} um", "<= 40 um", 0 <= gap <= 40.0)
    top_tree = tree_built(top)

    # Clock-path slew limits in the SDC
    sdcs = [LEVELS[level]["sdc"] for level in LEVELS] + args.extra_sdc
    limits = clock_slew_limits(sdcs)
    if limits:
        for where, value in limits:
            table.add(f"clock-path slew limit {where}", f"{value:g} ns", "measured below", None)
    else:
        table.add("clock-path slew limit (set_max_transition -clock_path)", "not set in " + ", ".join(sdcs),
                  "nothing to measure", None)
    limit = min((value for _, value in limits), default=None)

    # Skew, insertion delay and clock-pin slew, every mode and corner
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(12) as pool:
        for level, db, tree in (("smem_bank", bank_db, bank_tree), ("smem", top_db, top_tree)):
            if not tree:
                table.add(f"{level} clock tree", "none in " + db, "skew and insertion delay after the tree", None)
            if not tree and limit is None:
                continue
            for mode in MODES:
                for corner in CORNERS:
                    jobs[(level, mode, corner, tree)] = pool.submit(session, level, db, corner, mode, tree,
                                                                    args.extra_sdc, args.work, args.timeout)
        results = {key: job.result() for key, job in jobs.items()}
    for level, tree in (("smem_bank", bank_tree), ("smem", top_tree)):
        folder = f"build/signoff/{level}/parasitics"
        extracted = tree and all(os.path.isfile(f"{folder}/{corner}.spef") for corner in CORNERS)
        source = f"sign-off's extraction in {folder}" if extracted else "estimated parasitics"
        table.note(f"{level}: timed with {source}")
    table.note(f"smem: the controllers timed by their views in {bank_views()}")

    for (level, mode, corner, tree), (latency, skew, pins) in sorted(results.items()):
        if tree:
            for clock, (count, low, high, mean) in sorted(latency.items()):
                table.add(f"{level} {mode} {corner} {clock} insertion delay",
                          f"mean {mean:.3f} ns, {low:.3f} to {high:.3f} ns over {count} registers",
                          "reported", None)
            for clock, value in sorted(skew.items()):
                table.add(f"{level} {mode} {corner} {clock} skew", f"{value:.3f} ns", "reported", None)
        if limit is not None:
            worst = max(pins, key=lambda pin: pin[1]) if pins else ("none", 0.0)
            over = [pin for pin in pins if pin[1] > limit]
            table.add(f"{level} {mode} {corner} clock-pin slew", f"{worst[1]:.3f} ns at {worst[0]}, "
                      f"{len(over)} of {len(pins)} pins over", f"<= {limit:g} ns", bool(pins) and not over)
    if not bank_final or not top_final:
        table.note("figures from a placed database are early: no tree, no routing, estimated parasitics")
    return table.finish(args.report)


if __name__ == "__main__":
    run(main)
