# Flat timing of smem with the four bank netlists under u_bank0..3, and the bank port budgets in each context

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spef_merge  # noqa: E402
from report import Table, run  # noqa: E402

CORNERS = {"ss_100C_1v60": "max", "ff_n40C_1v95": "min"}
MODES = ("func", "bist", "shift")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
CLOCK_PORTS = ("clk",)
TIE = "sky130_fd_sc_hd__conb"
SRAM_LIB = "build/bank/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
RCX_RULES = {corner: os.path.join(os.environ.get("PDK_ROOT", ""),
                                  f"sky130A/libs.tech/openlane/rules.openrcx.sky130A.{side}.calibre")
             for corner, side in (("ss_100C_1v60", "max"), ("ff_n40C_1v95", "min"))}


def cell_lib(corner):
    return os.path.join(os.environ["PDK_ROOT"], f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib")


def openroad(script, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode:
        raise RuntimeError(f"openroad {script} failed, see {log}")


def export(level, database, work, timeout):
    # Netlist and placement-estimated parasitics of one level
    netlist = os.path.join(work, f"{level}.v")
    spef = os.path.join(work, f"{level}.spef")
    lines = [f"define_corners {' '.join(CORNERS)}"]
    for corner in CORNERS:
        lines.append(f"read_liberty -corner {corner} {cell_lib(corner)}")
        if level == "smem_bank":
            lines.append(f"read_liberty -corner {corner} {SRAM_LIB}")
        else:
            lines.append(f"read_liberty -corner {corner} build/top/views/smem_bank_{corner}.lib")
    lines.append(f"read_db {database}")
    routed = os.path.basename(database).startswith("6_final")
    if routed:
        # The routed wires, extracted with the kit's rules: maximum for the slow
        # corner, minimum for the fast one
        lines.append("define_process_corner -ext_model_index 0 X")
        for corner, rules in RCX_RULES.items():
            lines += [f"extract_parasitics -ext_model_file {rules}",
                      f"write_spef {os.path.join(work, f'{level}_{corner}.spef')}"]
    else:
        lines.append(f"source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl")
        if level == "smem":
            # As in the top's placement: long top nets run on met3 to met5
            lines += ["set_wire_rc -signal -layer met3", "set_wire_rc -clock -layer met4"]
        lines.append(f"estimate_parasitics -placement -spef_file {spef}")
    lines.append(f"write_verilog {netlist}")
    # Without a tree the clock port still drives the registers itself
    lines.append('puts "CLOCK_LOADS [llength [get_pins -of_objects [get_nets clk]]]"')
    script = os.path.join(work, f"export_{level}.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(work, f"export_{level}.log")
    openroad(script, log, timeout)
    with open(log) as handle:
        loads = re.findall(r"^CLOCK_LOADS (\d+)$", handle.read(), re.MULTILINE)
    if len(loads) != 1:
        raise ValueError(f"{log}: no clock load count")

    # Laid out as the sign-off run keeps them, one <corner>.spef per folder
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    spefs = {}
    for corner in CORNERS:
        written = os.path.join(work, f"{level}_{corner}.spef")
        if not os.path.isfile(written):
            raise FileNotFoundError(f"export of {level} did not write {written}")
        spefs[corner] = os.path.join(folder, f"{corner}.spef")
        os.replace(written, spefs[corner])
    if not os.path.isfile(netlist):
        raise FileNotFoundError(f"export of {level} did not write {netlist}")
    return netlist, spefs, int(loads[0]) <= 64, routed


def uncertainty(mode):
    with open("signoff/smem_bank.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    for entry in limits.get("timing", {}).get("clock", []):
        if entry["name"] in ("clk", "*") and mode in entry.get("modes", MODES):
            return entry["uncertainty_ns"][1]
    raise ValueError(f"signoff/smem_bank.limits.toml has no clk uncertainty for mode {mode}")


def budgets(mode):
    # The bank's port budgets for a mode, from its sign-off configuration
    with open("signoff/smem_bank.toml", "rb") as handle:
        config = tomllib.load(handle)
    for entry in config.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "*" not in names or mode not in entry.get("modes", MODES):
            continue
        return entry
    raise ValueError(f"signoff/smem_bank.toml has no port budget for mode {mode}")


SESSION = r"""
define_corners {corners}
{libraries}
read_verilog {bank_netlist}
read_verilog {top_netlist}
link_design smem
{parasitics}
set ::SIGNOFF_MODE {mode}
set ::clock_tree_built {tree}
read_sdc constraints/smem.sdc

# Drivers left without parasitics. One without loads or a tie cell does not matter.
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
foreach line [split $annotation "\n"] {{
  if {{[regexp {{^Found (\d+) (partially )?unannotated}} $line -> count partly]}} {{
    puts "ANNOTATION [expr {{$partly eq "" ? "none" : "part"}}] $count"
  }} elseif {{[regexp {{^\s+(\S+)\s*$}} $line -> name]}} {{
    set pin [get_pins -quiet $name]
    set cell port
    if {{$pin eq ""}} {{
      set pin [get_ports $name]
    }} else {{
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }}
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {{[$connected has_next]}} {{
      set other [$connected next]
      if {{[$other is_load] && ![$other is_hierarchical]}} {{ incr loads }}
    }}
    $connected finish
    puts "UNANNOTATED $name $loads $cell"
  }}
}}

# The bank's own SDC holds its bist_own register per mode, so each leg of the macro multiplexer is timed in
# the mode that uses it. The flat run does the same.
if {{"{mode}" ne "shift"}} {{
  foreach bank {{{banks}}} {{
    set owner [get_pins -of_objects [get_cells $bank/*bist_own_q*] -filter "direction == output"]
    if {{[llength $owner] != 1}} {{ error "$bank: expected one bist_own_q output, found [llength $owner]" }}
    set_case_analysis [expr {{"{mode}" eq "bist"}}] $owner
  }}
}}

foreach corner {{{corners}}} {{
  puts [format "SUMMARY %s setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}}

# Paths across the partition boundary
set bank_inputs {{}}
set bank_outputs {{}}
foreach bank {{{banks}}} {{
  lappend bank_inputs {{*}}[get_pins $bank/* -filter "direction == input"]
  lappend bank_outputs {{*}}[get_pins $bank/* -filter "direction == output"]
}}
foreach {{label pins}} [list into $bank_inputs out_of $bank_outputs] {{
  foreach {{corner side}} {{ss_100C_1v60 max ff_n40C_1v95 min}} {{
    puts "PATHS $label $corner $side"
    report_checks -path_delay $side -corner $corner -through $pins -fields {{slew cap}} -digits 3
  }}
}}

# Arrival at each bank input and required time at each bank output, from the top side, at the slow corner
proc worst {{pin kind}} {{
  set values {{}}
  foreach edge {{rise fall}} {{
    set value [get_property $pin ${{kind}}_max_$edge]
    if {{$value ne "" && ![string match *INF* $value]}} {{ lappend values $value }}
  }}
  return $values
}}
# An input delay counts from the bank's mean register clock arrival, which is 0 while clocks are ideal
set propagated [get_property [get_clocks clk] is_propagated]
foreach bank {{{banks}}} {{
  set latencies {{}}
  foreach pin [all_registers -clock_pins] {{
    if {{![string match $bank/* [get_full_name $pin]]}} continue
    set value [get_property $pin arrival_max_rise]
    if {{$value ne "" && ![string match *INF* $value]}} {{ lappend latencies $value }}
  }}
  if {{![llength $latencies]}} {{ error "$bank: no register clock arrival" }}
  set mean [expr {{$propagated ? [tcl::mathop::+ {{*}}$latencies] / [llength $latencies] : 0.0}}]
  puts [format "LATENCY %s %.4f %d" $bank $mean [llength $latencies]]

  # The net inside the bank carries the port's own name
  foreach port [get_pins $bank/*] {{
    set name [get_full_name $port]
    set inner [get_pins -of_objects [get_nets $name]]
    if {{[get_property $port direction] eq "input"}} {{
      set arrivals {{}}
      foreach load $inner {{
        if {{[get_property $load direction] ne "input"}} continue
        lappend arrivals {{*}}[worst $load arrival]
      }}
      puts "PORT $bank in $name [expr {{[llength $arrivals] ? [tcl::mathfunc::max {{*}}$arrivals] : "none"}}]"
    }} else {{
      set requireds {{}}
      foreach driver $inner {{
        if {{[get_property $driver direction] ne "output"}} continue
        foreach edge {{rise fall}} {{
          set arrival [get_property $driver arrival_max_$edge]
          set slack [get_property $driver slack_max_$edge]
          if {{$arrival eq "" || $slack eq "" || [string match *INF* $arrival] || [string match *INF* $slack]}} continue
          lappend requireds [expr {{$arrival + $slack}}]
        }}
      }}
      puts "PORT $bank out $name [expr {{[llength $requireds] ? [tcl::mathfunc::min {{*}}$requireds] : "none"}}]"
    }}
  }}
}}
puts "PERIOD [get_property [get_clocks clk] period]"
puts "SESSION DONE"
"""


def session(mode, work, bank_netlist, top_netlist, spefs, tree, timeout):
    libraries = []
    for corner in CORNERS:
        libraries += [f"read_liberty -corner {corner} {cell_lib(corner)}",
                      f"read_liberty -corner {corner} {SRAM_LIB}"]
    parasitics = [f"read_spef -corner {corner} {spefs[corner]}" for corner in CORNERS]
    script = os.path.join(work, f"flat_{mode}.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(corners=" ".join(CORNERS), libraries="\n".join(libraries),
                                    bank_netlist=bank_netlist, top_netlist=top_netlist,
                                    parasitics="\n".join(parasitics), mode=mode, tree=int(tree),
                                    banks=" ".join(BANKS)))
    log = os.path.join(work, f"flat_{mode}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout)
    with open(log) as handle:
        text = handle.read()
    if result.returncode or "SESSION DONE" not in text:
        raise RuntimeError(f"sta session for {mode} failed, see {log}")
    return text


def parse(text, mode):
    summary = {}
    latency = {}
    ports = []
    period = None
    paths = {}
    section = None
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("SUMMARY "):
            values = dict(zip(fields[2::2], (float(value) for value in fields[3::2])))
            summary[fields[1]] = values
            section = None
        elif line.startswith("LATENCY "):
            latency[fields[1]] = float(fields[2])
        elif line.startswith("PORT "):
            if len(fields) != 5:
                raise ValueError(f"{mode}: unparsed line {line!r}")
            value = None if fields[4] == "none" else float(fields[4])
            ports.append((fields[1], fields[2], fields[3], value))
        elif line.startswith("ANNOTATION "):
            summary.setdefault("annotation", {})[fields[1]] = int(fields[2])
        elif line.startswith("UNANNOTATED "):
            if len(fields) != 4:
                raise ValueError(f"{mode}: unparsed line {line!r}")
            summary.setdefault("unannotated", []).append((fields[1], int(fields[2]), fields[3]))
        elif line.startswith("PERIOD "):
            period = float(fields[1])
        elif line.startswith("PATHS "):
            section = tuple(fields[1:4])
            paths[section] = {}
        elif section and re.match(r"^(Startpoint|Endpoint): ", line):
            paths[section].setdefault(fields[0].rstrip(":").lower(), fields[1])
        elif section and re.match(r"^\s*-?\d+\.\d+\s+slack\b", line):
            paths[section].setdefault("slack", float(fields[0]))
    annotation = summary.pop("annotation", None)
    unannotated = summary.pop("unannotated", [])
    if annotation is None or set(annotation) != {"none", "part"} or set(summary) != set(CORNERS) or period is None or len(latency) != len(BANKS):
        raise ValueError(f"{mode}: report incomplete")
    return summary, latency, ports, period, paths, (annotation, unannotated)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-db", help="default: build/bank/6_final.odb, else 3_place.odb")
    parser.add_argument("--top-db", help="default: build/top/6_final.odb, else 3_place.odb")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--bank-spef-dir", help="holds <corner>.spef, as the sign-off run writes them")
    parser.add_argument("--top-spef-dir")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--ideal-clocks", action="store_true", help="time the given files without a clock tree")
    parser.add_argument("--export-only", action="store_true", help="write the netlists and SPEF files, then stop")
    parser.add_argument("--work", default="build/checks/flat")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--report")
    args = parser.parse_args()

    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            raise FileNotFoundError(f"{tool} not found")
    work = args.work
    os.makedirs(work, exist_ok=True)

    table = Table(f"flat-timing, smem with four smem_bank netlists, modes {' '.join(args.modes)}")
    views = {}
    tree = not args.ideal_clocks
    for level, given_db, netlist_path, spef_dir in (("smem_bank", args.bank_db, args.bank_netlist, args.bank_spef_dir),
                                                     ("smem", args.top_db, args.top_netlist, args.top_spef_dir)):
        if netlist_path or spef_dir:
            if not (netlist_path and spef_dir):
                raise ValueError(f"{level}: give both the netlist and the SPEF folder")
            spefs = {corner: os.path.join(spef_dir, f"{corner}.spef") for corner in CORNERS}
            for path in [netlist_path] + list(spefs.values()):
                if not os.path.isfile(path):
                    raise FileNotFoundError(f"{path} not found")
            views[level] = (netlist_path, spefs)
            table.note(f"{level}: netlist {netlist_path}, parasitics from {spef_dir}")
            continue
        database = given_db
        if database is None:
            folder = "bank" if level == "smem_bank" else "top"
            database = f"build/{folder}/6_final.odb"
            if not os.path.isfile(database):
                database = f"build/{folder}/3_place.odb"
                tree = False
                table.note(f"{level}: no final database, the placed one is used")
        if not os.path.isfile(database):
            raise FileNotFoundError(f"{database} not found")
        netlist_path, spefs, built, routed = export(level, database, work, args.timeout)
        views[level] = (netlist_path, spefs)
        tree = tree and built
        if routed:
            table.note(f"{level}: netlist and extracted parasitics from {database}, the kit's maximum "
                       "rules for ss and minimum rules for ff")
        else:
            table.note(f"{level}: netlist and placement-estimated parasitics from {database}, "
                       "one wire RC for both corners")
    if args.export_only:
        print(f"flat-timing: netlists and parasitics written to {work}")
        return 0
    if not tree:
        table.note("no clock tree: clocks are ideal, so skew and the trees' own delays are not in these figures")

    bank_netlist, bank_spefs = views["smem_bank"]
    top_netlist, top_spefs = views["smem"]
    spefs = {}
    for corner in CORNERS:
        spefs[corner] = os.path.join(work, f"flat_{corner}.spef")
        nets, joined = spef_merge.merge(top_spefs[corner], bank_spefs[corner], BANKS, spefs[corner])
    table.note(f"one SPEF per corner with the bank's nets under each u_bankN, {joined} bank pins joined")

    with concurrent.futures.ThreadPoolExecutor(len(args.modes)) as pool:
        jobs = {mode: pool.submit(session, mode, work, bank_netlist, top_netlist, spefs, tree,
                                  args.timeout) for mode in args.modes}
        texts = {mode: job.result() for mode, job in jobs.items()}

    for mode in args.modes:
        summary, latency, ports, period, paths, (annotation, unannotated) = parse(texts[mode], mode)
        loaded = [name for name, loads, cell in unannotated if loads > 0 and not cell.startswith(TIE)]
        table.add(f"{mode} parasitics", f"{annotation['none']} drivers unannotated, {annotation['part']} partly, "
                  f"{len(loaded)} of them with loads and not tie cells", "every loaded driver annotated",
                  not loaded and annotation["part"] == 0)
        for name in loaded[:5]:
            table.add(f"  unannotated {name}", "drives loads", "annotated", False)
        for corner, side in CORNERS.items():
            values = summary[corner]
            table.add(f"{mode} {corner} setup", f"WNS {values['setup_wns']:.3f} ns, TNS {values['setup_tns']:.3f} ns",
                      "WNS >= 0", values["setup_wns"] >= 0)
            table.add(f"{mode} {corner} hold", f"WNS {values['hold_wns']:.3f} ns, TNS {values['hold_tns']:.3f} ns",
                      "WNS >= 0", values["hold_wns"] >= 0)
        for (label, corner, side), path in sorted(paths.items()):
            item = f"{mode} {'setup' if side == 'max' else 'hold'} path {label.replace('_', ' ')} a bank"
            if "slack" not in path:
                table.add(item, "no path found", "a timed path", False)
                continue
            table.add(item, f"{path['startpoint']} to {path['endpoint']}, slack {path['slack']:.3f} ns",
                      "slack >= 0", path["slack"] >= 0)

        # Budgets, counted from each bank's mean register clock arrival
        budget = budgets(mode)
        if "input_ns" in budget:
            input_budget = budget["input_ns"][1]
            output_budget = budget["output_ns"][1]
        else:
            input_budget = period * budget["input_pct"][1] / 100
            output_budget = period * budget["output_pct"][1] / 100
        setup_uncertainty = uncertainty(mode)
        for bank in BANKS:
            inputs = [(name, value) for owner, direction, name, value in ports
                      if owner == bank and direction == "in" and name.split("/", 1)[1] not in CLOCK_PORTS]
            outputs = [(name, value) for owner, direction, name, value in ports if owner == bank and direction == "out"]
            offset = latency[bank]
            timed_in = [(value - offset, name) for name, value in inputs if value is not None]
            timed_out = [(value - offset, name) for name, value in outputs if value is not None]
            if not timed_in or not timed_out:
                table.add(f"{mode} {bank} budgets", "no timed port", "timed ports", False)
                continue
            latest, latest_name = max(timed_in)
            earliest, earliest_name = min(timed_out)
            need = period - setup_uncertainty - output_budget
            table.add(f"{mode} {bank} input arrival", f"{latest:.3f} ns at {latest_name}, "
                      f"{len(timed_in)} of {len(inputs)} timed", f"<= {input_budget:.3f} ns", latest <= input_budget)
            table.add(f"{mode} {bank} output required", f"{earliest:.3f} ns at {earliest_name}, "
                      f"{len(timed_out)} of {len(outputs)} timed", f">= {need:.3f} ns (budget {output_budget:.3f})",
                      earliest >= need)
            over = [name for value, name in timed_in if value > input_budget]
            over += [name for value, name in timed_out if value < need]
            if over:
                table.note(f"{mode} {bank}: {len(over)} ports over budget, e.g. {', '.join(sorted(over)[:4])}")
    table.note("bank input and output figures are taken at the bank's own port buffers, so they include the "
               "short wire inside the bank. An output is within budget when it is required no earlier than the "
               "period less the setup uncertainty and the budget.")
    return table.finish(args.report)


if __name__ == "__main__":
    run(main)
