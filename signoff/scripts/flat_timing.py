# Flat timing of smem with the four bank netlists under u_bank0..3, and the bank port budgets in each context

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spef_merge  # noqa: E402
from report import Table, run  # noqa: E402

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MODES = ("func", "bist", "shift")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
CLOCK_PORTS = ("clk",)
TIE = "sky130_fd_sc_hd__conb"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
RCX_RULES = {corner: os.path.join(os.environ.get("PDK_ROOT", ""),
                                  f"sky130A/libs.tech/openlane/rules.openrcx.sky130A.{side}.calibre")
             for corner, side in (("ss_100C_1v60", "max"), ("ff_n40C_1v95", "min"))}
# Setup is judged at the slow corner and hold at the fast one, in the path reports and the budget table
KEY_SIDE = {"ss_100C_1v60": "max", "ff_n40C_1v95": "min"}
CHECK = {"max": "setup", "min": "hold"}


def cell_lib(corner):
    return os.path.join(os.environ["PDK_ROOT"], f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib")


def sram_lib(views):
    return os.path.join(views, f"{SRAM}_TT_1p8V_25C.lib")


def tool(command, script, log, timeout):
    # One thread per session, so that --jobs is also the number of cores in use
    with open(log, "w") as handle:
        result = subprocess.run([command, "-no_init", "-no_splash", "-threads", "1", "-exit", script], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout)
    with open(log) as handle:
        text = handle.read()
    if result.returncode or "SESSION DONE" not in text:
        raise RuntimeError(f"{command} {script} failed, see {log}")
    return text


def export(level, database, views, work, timeout):
    # Netlist and parasitics of one level
    netlist = os.path.join(work, f"{level}.v")
    spef = os.path.join(work, f"{level}.spef")
    lines = [f"define_corners {' '.join(CORNERS)}"]
    for corner in CORNERS:
        lines.append(f"read_liberty -corner {corner} {cell_lib(corner)}")
        if level == "smem_bank":
            lines.append(f"read_liberty -corner {corner} {sram_lib(views)}")
        else:
            lines.append(f"read_liberty -corner {corner} {os.path.join(views, f'smem_bank_{corner}.lib')}")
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
        lines.append("source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl")
        if level == "smem":
            # As in the top's placement: long top nets run on met3 to met5
            lines += ["set_wire_rc -signal -layer met3", "set_wire_rc -clock -layer met4"]
        lines.append(f"estimate_parasitics -placement -spef_file {spef}")
    lines.append(f"write_verilog {netlist}")
    # Without a tree the clock port still drives the registers itself
    lines.append('puts "CLOCK_LOADS [llength [get_pins -of_objects [get_nets clk]]]"')
    lines.append('puts "SESSION DONE"')
    script = os.path.join(work, f"export_{level}.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    text = tool("openroad", script, os.path.join(work, f"export_{level}.log"), timeout)
    loads = re.findall(r"^CLOCK_LOADS (\d+)$", text, re.MULTILINE)
    if len(loads) != 1:
        raise ValueError(f"export of {level}: no clock load count")

    # Laid out as the sign-off run keeps them, one <corner>.spef per folder
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    spefs = {}
    for corner in CORNERS:
        written = os.path.join(work, f"{level}_{corner}.spef") if routed else spef
        if not os.path.isfile(written):
            raise FileNotFoundError(f"export of {level} did not write {written}")
        spefs[corner] = os.path.join(folder, f"{corner}.spef")
        if routed:
            os.replace(written, spefs[corner])
        else:
            shutil.copyfile(written, spefs[corner])
    if not os.path.isfile(netlist):
        raise FileNotFoundError(f"export of {level} did not write {netlist}")
    return netlist, spefs, int(loads[0]) <= 64, routed


BUDGET_SESSION = r"""
read_liberty $cells
read_liberty $sram
read_verilog $bank_netlist
link_design smem_bank
set ::SIGNOFF_MODE $mode
read_sdc constraints/smem_bank.sdc
write_sdc -no_timestamp $sdc
puts "SESSION DONE"
"""

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{clk\}\]((?: -(?:min|max|add_delay))*)"
                   r"(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}]+)\}\]$")


def bank_budgets(mode, work, bank_netlist, views, timeout):
    # The bank's own constraints for a mode, as written back by the timer: port delays, period, uncertainty
    sdc = os.path.join(work, f"smem_bank_{mode}.sdc")
    script = os.path.join(work, f"budgets_{mode}.tcl")
    with open(script, "w") as handle:
        handle.write(f"set cells {cell_lib(CORNERS[0])}\nset sram {sram_lib(views)}\n"
                     f"set bank_netlist {bank_netlist}\nset mode {mode}\nset sdc {sdc}\n" + BUDGET_SESSION)
    tool("sta", script, os.path.join(work, f"budgets_{mode}.log"), timeout)
    ports = {}
    period = None
    uncertainty = {}
    with open(sdc) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"^create_clock -name clk -period ([\d.]+) ", line)
            if match:
                period = float(match.group(1))
            match = re.match(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (?:clk|\[get_clocks \{clk\}\])$", line)
            if match:
                uncertainty[match.group(1)] = float(match.group(2))
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match:
                raise ValueError(f"{sdc}: unparsed line {line!r}")
            direction, value, flags, port = match.groups()
            sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
            entry = ports.setdefault(port, {"direction": "in" if direction == "input" else "out"})
            for side in sides:
                entry[side] = float(value)
    if period is None or set(uncertainty) != {"setup", "hold"} or not ports:
        raise ValueError(f"{sdc}: no clock, uncertainty or port delay")
    for port, entry in ports.items():
        if "min" not in entry or "max" not in entry:
            raise ValueError(f"{sdc}: {port} lacks a minimum or maximum delay")
    return ports, period, uncertainty


SESSION = r"""
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design smem
read_spef -corner $corner $spef
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built $tree

# Drivers left without parasitics. One without loads or a tie cell does not matter.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
    puts "ANNOTATION [expr {$partly eq "" ? "none" : "part"}] $count"
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set cell port
    if {$pin eq ""} {
      set pin [get_ports $name]
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ![$other is_hierarchical]} { incr loads }
    }
    $connected finish
    puts "UNANNOTATED $name $loads $cell"
  }
}

# Top constraints
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off run, where the controllers are hard macros
# and their registers are left out. Read flat, the procedure would also count the
# controllers' registers, which the tree reaches about 1.9 ns earlier at ss, and
# would pick one of them as the reference, 1.5 ns ahead of the top's own. So the
# clock is stopped at each controller's clock port while the SDC is read, and let
# through again before any timing is reported.
set bank_clock_loads {}
foreach bank $banks {
  foreach port $clock_ports {
    foreach pin [get_pins -of_objects [get_nets $bank/$port]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend bank_clock_loads $pin
      }
    }
  }
}
if {[llength $bank_clock_loads] < [llength $banks]} { error "no clock load found inside the banks" }
set_disable_timing $bank_clock_loads
read_sdc constraints/smem.sdc
puts "TOP_MEAN [mean_clock_arrival clk]"
unset_disable_timing $bank_clock_loads

# The bank's own SDC holds its bist_own register per mode, so each leg of the macro multiplexer is timed in
# the mode that uses it. The flat run does the same.
if {$mode ne "shift"} {
  foreach bank $banks {
    set owner [get_pins -of_objects [get_cells $bank/*bist_own_q*] -filter "direction == output"]
    if {[llength $owner] != 1} { error "$bank: expected one bist_own_q output, found [llength $owner]" }
    set_case_analysis [expr {$mode eq "bist"}] $owner
  }
}

# Reference pins of the top's port delays
set sdc $work/flat_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc
set handle [open $sdc]
set written [read $handle]
close $handle
set references {}
foreach {- pin} [regexp -all -inline {\-clock \[get_clocks \{clk\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  if {$pin ni $references} { lappend references $pin }
}
foreach pin $references {
  puts "TOP_REFERENCE $pin [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]"
}

# Whole design
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {[string match *INF* $slack]} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}
foreach side {max min} {
  puts [format "SUMMARY %s %.4f %.4f" $side [sta::worst_slack -corner $corner -$side] \
    [sta::total_negative_slack -corner $corner -$side]]
  puts "WORST $side [join [worst_path -path_delay $side]]"
  puts "TOP_PORTS in $side [join [worst_path -path_delay $side -from [all_inputs -no_clocks]]]"
  puts "TOP_PORTS out $side [join [worst_path -path_delay $side -to [all_outputs]]]"
}

# Each bank's own reference: its register nearest the mean clock arrival of its
# registers, as the procedure picks it in the bank's sign-off run, where the macros
# are left out. With ideal clocks the delays count from the clock edge itself.
if {$tree} {
  set latencies [dict get [::clock_arrival::latencies $macro_cells] clk]
}
foreach bank $banks {
  if {!$tree} {
    puts "REFERENCE $bank none 0 0 0 0"
    continue
  }
  set times {}
  dict for {pin corners} $latencies {
    set name [sta::get_full_name $pin]
    if {[string match $bank/* $name]} { lappend times [list $name [lindex [dict values $corners] 0]] }
  }
  if {![llength $times]} { error "$bank: no register clock arrival" }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 1 }]] / [llength $times]}]
  set ranked [lmap item $times { list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] }]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  puts [format "REFERENCE %s %s %d %.4f %s %s" $bank $nearest [llength $times] [sta::time_sta_ui $mean] \
    [get_property [get_pins $nearest] arrival_min_rise] [get_property [get_pins $nearest] arrival_max_rise]]
}

# Paths across the partition boundary
set all_into {}
set all_out_of {}
foreach bank $banks {
  set into {}
  foreach pin [get_pins $bank/* -filter "direction == input"] {
    if {[string range [get_full_name $pin] [string length $bank/] end] ni $clock_ports} { lappend into $pin }
  }
  set out_of [get_pins $bank/* -filter "direction == output"]
  lappend all_into {*}$into
  lappend all_out_of {*}$out_of
  foreach {direction pins} [list into $into out_of $out_of] {
    foreach side {max min} {
      puts "BOUNDARY $bank $direction $side [join [worst_path -path_delay $side -through $pins]]"
    }
  }
}
foreach {direction pins} [list into $all_into out_of $all_out_of] {
  puts "REPORT_BEGIN $direction $key_side"
  report_checks -path_delay $key_side -through $pins -format full -digits 3
  puts "REPORT_END"
}

# Arrival at each bank input and required time at each bank output, at the bank's own port cells
proc extreme {pins kind side} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${kind}_${side}_$edge]
      if {$value ne "" && ![string match *INF* $value]} { lappend values $value }
    }
  }
  return $values
}
proc required {pins side} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {$arrival eq "" || $slack eq "" || [string match *INF* $arrival] || [string match *INF* $slack]} continue
      lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  return $values
}
foreach bank $banks {
  # The net inside the bank carries the port's own name
  foreach port [get_pins $bank/*] {
    set name [get_full_name $port]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin is_hierarchical]} continue
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    if {[get_property $port direction] eq "input"} {
      set late [extreme $inputs arrival max]
      set early [extreme $inputs arrival min]
      puts "PORT $bank in $name [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : "none"}]\
        [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : "none"}]"
    } else {
      set late [required $outputs max]
      set early [required $outputs min]
      puts "PORT $bank out $name [expr {[llength $late] ? [tcl::mathfunc::min {*}$late] : "none"}]\
        [expr {[llength $early] ? [tcl::mathfunc::max {*}$early] : "none"}]"
    }
  }
}
puts "PERIOD [get_property [get_clocks clk] period]"
puts "SESSION DONE"
"""


def session(mode, corner, work, views, bank_netlist, top_netlist, spef, tree, timeout):
    settings = {"corner": corner, "mode": mode, "work": work, "tree": int(tree), "spef": spef,
                "bank_netlist": bank_netlist, "top_netlist": top_netlist, "key_side": KEY_SIDE[corner],
                "libraries": f"{{{cell_lib(corner)} {sram_lib(views)}}}", "banks": f"{{{' '.join(BANKS)}}}",
                "clock_ports": f"{{{' '.join(CLOCK_PORTS)}}}", "macro_cells": SRAM}
    script = os.path.join(work, f"flat_{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write("".join(f"set {name} {value}\n" for name, value in settings.items()) + SESSION)
    return tool("sta", script, os.path.join(work, f"flat_{mode}_{corner}.log"), timeout)


def number(text):
    return None if text == "none" else float(text)


def parse(text, label):
    result = {"summary": {}, "worst": {}, "top_ports": {}, "references": [], "banks": {}, "boundary": {}, "ports": [],
              "reports": {}, "annotation": {}, "unannotated": [], "top_mean": None, "period": None}
    report = None
    for line in text.splitlines():
        if report is not None:
            if line == "REPORT_END":
                report = None
            else:
                result["reports"][report].append(line)
            continue
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "REPORT_BEGIN":
            report = (fields[1], fields[2])
            result["reports"][report] = []
        elif key == "ANNOTATION" and len(fields) == 3:
            result["annotation"][fields[1]] = int(fields[2])
        elif key == "UNANNOTATED" and len(fields) == 4:
            result["unannotated"].append((fields[1], int(fields[2]), fields[3]))
        elif key == "TOP_MEAN" and len(fields) == 2:
            result["top_mean"] = float(fields[1])
        elif key == "TOP_REFERENCE" and len(fields) == 4:
            result["references"].append((fields[1], float(fields[2]), float(fields[3])))
        elif key == "SUMMARY" and len(fields) == 4:
            result["summary"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif key == "WORST" and len(fields) in (2, 5):
            result["worst"][fields[1]] = (float(fields[2]), fields[3], fields[4]) if len(fields) == 5 else None
        elif key == "TOP_PORTS" and len(fields) in (3, 6):
            path = (float(fields[3]), fields[4], fields[5]) if len(fields) == 6 else None
            result["top_ports"][fields[1], fields[2]] = path
        elif key == "REFERENCE" and len(fields) == 7:
            result["banks"][fields[1]] = {"pin": fields[2], "count": int(fields[3]), "mean": float(fields[4]),
                                          "min": float(fields[5]), "max": float(fields[6])}
        elif key == "BOUNDARY" and len(fields) in (4, 7):
            path = (float(fields[4]), fields[5], fields[6]) if len(fields) == 7 else None
            result["boundary"][(fields[1], fields[2], fields[3])] = path
        elif key == "PORT":
            if len(fields) != 6:
                raise ValueError(f"{label}: unparsed line {line!r}")
            result["ports"].append((fields[1], fields[2], fields[3].split("/", 1)[1], number(fields[4]),
                                    number(fields[5])))
        elif key == "PERIOD" and len(fields) == 2:
            result["period"] = float(fields[1])
        elif key in ("ANNOTATION", "UNANNOTATED", "TOP_MEAN", "TOP_REFERENCE", "SUMMARY", "WORST", "TOP_PORTS",
                     "REFERENCE", "BOUNDARY", "PERIOD"):
            raise ValueError(f"{label}: unparsed line {line!r}")
    complete = (set(result["annotation"]) == {"none", "part"} and set(result["summary"]) == {"max", "min"}
                and set(result["worst"]) == {"max", "min"} and len(result["top_ports"]) == 4
                and set(result["banks"]) == set(BANKS)
                and len(result["boundary"]) == len(BANKS) * 4 and len(result["reports"]) == 2
                and result["top_mean"] is not None and result["period"] is not None and result["ports"])
    if not complete:
        raise ValueError(f"{label}: report incomplete")
    return result


def usage(result, budgets, bank):
    # The delay that the context puts on each port, counted from the bank's own reference register as its SDC
    # counts it: at the latest for max and at the earliest for min, with the bank's uncertainty. Inputs give
    # the arrival at the bank's first cells; outputs the time by which the top needs the bank's driver.
    ports, period, uncertainty = budgets
    reference = result["banks"][bank]
    found = {}
    for owner, direction, port, late, early in result["ports"]:
        if owner != bank or port in CLOCK_PORTS:
            continue
        if port not in ports or ports[port]["direction"] != direction:
            raise ValueError(f"{bank}/{port}: not in the bank's constraints as an {direction}put")
        budget = ports[port]
        group = (direction, budget["max"], budget["min"])
        if direction == "in":
            setup = None if late is None else late - reference["max"]
            hold = None if early is None else early - reference["min"]
        else:
            setup = None if late is None else period + reference["max"] - uncertainty["setup"] - late
            hold = None if early is None else early - reference["min"] - uncertainty["hold"]
        found.setdefault(group, []).append((port, setup, hold))
    return found


def worst_use(entries, direction, side):
    # Setup: the most used. Hold: the earliest input change, or the latest hold an output must give.
    index = 1 if side == "max" else 2
    timed = [(entry[index], entry[0]) for entry in entries if entry[index] is not None]
    if not timed:
        return None
    if side == "min" and direction == "in":
        return min(timed)
    return max(timed)


def within(value, group, side):
    direction, most, least = group
    if side == "max":
        return value <= most + 1e-9
    if direction == "in":
        return value >= least - 1e-9
    return value <= least + 1e-9


def bar(direction, side, budget):
    if side == "max":
        return f"at most {budget[1]:.3f}"
    return f"{'at least' if direction == 'in' else 'at most'} {budget[2]:.3f}"


def group_name(group, count):
    return f"{'inputs' if group[0] == 'in' else 'outputs'} ({count} ports)"


def write_budgets(path, results, budgets, modes, sources):
    lines = [f".. Generated by signoff/scripts/flat_timing.py from {sources}.", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 10 18 14 14 11 11 11 11", "",
             "   * - Mode", "     - Budget group", "     - Check", "     - Budget (ns)"]
    lines += [f"     - ``{bank}``" for bank in BANKS]
    for mode in modes:
        groups = {}
        for corner in CORNERS:
            for bank in BANKS:
                for group, entries in usage(results[mode, corner], budgets[mode], bank).items():
                    groups.setdefault(group, {})[corner, bank] = entries
        for group in sorted(groups, key=lambda item: item[0]):
            count = len(next(iter(groups[group].values())))
            for corner in CORNERS:
                side = KEY_SIDE[corner]
                lines += [f"   * - {mode}", f"     - {group_name(group, count)}",
                          f"     - {CHECK[side]}, {corner.split('_')[0]}", f"     - {bar(group[0], side, group)}"]
                for bank in BANKS:
                    value = worst_use(groups[group].get((corner, bank), []), group[0], side)
                    lines.append(f"     - {'untimed' if value is None else f'{value[0]:.3f}'}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_boundary(target, results, modes, sources):
    lines = ["Flat timing across the partition boundary", "",
             f"Source: {sources}.", "Worst slack (ns) of the paths through each controller's pins, by mode, "
             "corner and check; 'into' ends inside the controller, 'out_of' starts there.", ""]
    header = f"{'mode':6} {'corner':13} {'check':6} {'direction':9}" + "".join(f" {bank:>8}" for bank in BANKS)
    lines += [header, "-" * len(header)]
    for mode in modes:
        for corner in CORNERS:
            for side in ("max", "min"):
                for direction in ("into", "out_of"):
                    cells = []
                    for bank in BANKS:
                        path = results[mode, corner]["boundary"][bank, direction, side]
                        cells.append(f" {'-':>8}" if path is None else f" {path[0]:8.3f}")
                    lines.append(f"{mode:6} {corner:13} {CHECK[side]:6} {direction:9}" + "".join(cells))
    lines += ["", "Worst path of each controller and direction, setup at ss and hold at ff, over all modes", ""]
    for corner in CORNERS:
        side = KEY_SIDE[corner]
        for bank in BANKS:
            for direction in ("into", "out_of"):
                found = [(path[0], order, path, mode) for order, mode in enumerate(modes)
                         if (path := results[mode, corner]["boundary"][bank, direction, side]) is not None]
                if not found:
                    lines.append(f"{CHECK[side]:6} {bank} {direction:6} no path")
                    continue
                _, _, path, mode = min(found)
                lines.append(f"{CHECK[side]:6} {bank} {direction:6} {path[0]:7.3f} ns ({mode}) "
                             f"{path[1]} -> {path[2]}")
    for corner in CORNERS:
        side = KEY_SIDE[corner]
        for direction in ("into", "out_of"):
            found = []
            for order, mode in enumerate(modes):
                for bank in BANKS:
                    path = results[mode, corner]["boundary"][bank, direction, side]
                    if path is not None:
                        found.append((path[0], order, mode))
            if not found:
                continue
            _, _, mode = min(found)
            lines += ["", f"Worst {CHECK[side]} path {direction.replace('_', ' ')} a controller, {mode} at {corner}",
                      ""]
            lines += [line.rstrip() for line in results[mode, corner]["reports"][direction, side]
                      if line.strip() and not line.startswith("Warning")]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-db", help="default: build/bank/6_final.odb, else 3_place.odb")
    parser.add_argument("--top-db", help="default: build/top/6_final.odb, else 3_place.odb")
    parser.add_argument("--views", default="build/bank/views", help="the SRAM and smem_bank Liberty files")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--bank-spef-dir", help="holds <corner>.spef, as the sign-off run writes them")
    parser.add_argument("--top-spef-dir")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--ideal-clocks", action="store_true", help="time the given files without a clock tree")
    parser.add_argument("--export-only", action="store_true", help="write the netlists and SPEF files, then stop")
    parser.add_argument("--work", default="build/checks/flat")
    parser.add_argument("--jobs", type=int, default=2, help="tool sessions at a time")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool session")
    parser.add_argument("--report")
    parser.add_argument("--boundary", help="default: WORK/boundary.rpt")
    parser.add_argument("--budgets", help="default: WORK/budgets.rst")
    parser.add_argument("--label", help="the runs that the databases come from, for the generated files")
    args = parser.parse_args()

    for command in ("openroad", "sta"):
        if shutil.which(command) is None:
            raise FileNotFoundError(f"{command} not found")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for path in (sram_lib(args.views), *(os.path.join(args.views, f"smem_bank_{corner}.lib") for corner in CORNERS)):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} not found")

    table = Table(f"flat-timing, smem with four smem_bank netlists, modes {' '.join(args.modes)}")
    views = {}
    exports = {}
    sources = {}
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
            views[level] = (os.path.abspath(netlist_path), {key: os.path.abspath(value) for key, value in spefs.items()})
            sources[level] = netlist_path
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
        exports[level] = database
        sources[level] = database

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {level: pool.submit(export, level, database, args.views, work, args.timeout)
                for level, database in exports.items()}
        for level, job in jobs.items():
            netlist_path, spefs, built, routed = job.result()
            views[level] = (netlist_path, spefs)
            tree = tree and built
            if routed:
                table.note(f"{level}: netlist and extracted parasitics from {exports[level]}, the kit's maximum "
                           "rules for ss and minimum rules for ff")
            else:
                table.note(f"{level}: netlist and placement-estimated parasitics from {exports[level]}, "
                           "one wire RC for both corners")
    if args.export_only:
        print(f"flat-timing: netlists and parasitics written to {work}")
        return 0
    if not tree:
        table.note("no clock tree: clocks are ideal, so skew and the trees' own delays are not in these figures")

    bank_netlist, bank_spefs = views["smem_bank"]
    top_netlist, top_spefs = views["smem"]
    spefs = {corner: os.path.join(work, f"flat_{corner}.spef") for corner in CORNERS}
    with concurrent.futures.ProcessPoolExecutor(min(args.jobs, len(CORNERS))) as pool:
        jobs = [pool.submit(spef_merge.merge, top_spefs[corner], bank_spefs[corner], BANKS, spefs[corner])
                for corner in CORNERS]
        joined = {job.result()[1] for job in jobs}
    table.note(f"one SPEF per corner with the bank's nets under each u_bankN, {' and '.join(map(str, joined))} "
               "bank pins joined")

    budgets = {mode: bank_budgets(mode, work, bank_netlist, args.views, args.timeout) for mode in args.modes}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {(mode, corner): pool.submit(session, mode, corner, work, args.views, bank_netlist, top_netlist,
                                            spefs[corner], tree, args.timeout)
                for mode in args.modes for corner in CORNERS}
        results = {key: parse(job.result(), " ".join(key)) for key, job in jobs.items()}

    for mode in args.modes:
        for corner in CORNERS:
            result = results[mode, corner]
            label = f"{mode} {corner}"
            annotation = result["annotation"]
            loaded = [name for name, loads, cell in result["unannotated"] if loads > 0 and not cell.startswith(TIE)]
            table.add(f"{label} parasitics", f"{annotation['none']} drivers unannotated, {annotation['part']} partly, "
                      f"{len(loaded)} of them with loads and not tie cells", "every loaded driver annotated",
                      not loaded and annotation["part"] == 0)
            for name in loaded[:5]:
                table.add(f"  unannotated {name}", "drives loads", "annotated", False)

            # The top's ports count from one of its own registers, never from a controller's
            references = result["references"]
            if tree:
                inside = [pin for pin, _, _ in references if pin.split("/", 1)[0] in BANKS]
                measured = ", ".join(f"{pin} at {early:.3f} to {late:.3f} ns" for pin, early, late in references)
                table.add(f"{label} top port reference", f"{measured or 'none'}; mean of the top's registers "
                          f"{result['top_mean']:.3f} ns", "one register of the top",
                          len(references) == 1 and not inside)

            for side in ("max", "min"):
                wns, tns = result["summary"][side]
                worst = result["worst"][side]
                where = f", {worst[1]} to {worst[2]}" if worst else ""
                table.add(f"{label} {CHECK[side]}", f"WNS {wns:.3f} ns, TNS {tns:.3f} ns{where}", "WNS >= 0",
                          wns >= 0)
                for direction, name in (("in", "from the top's inputs"), ("out", "to the top's outputs")):
                    path = result["top_ports"][direction, side]
                    if path is None:
                        table.add(f"{label} {CHECK[side]} {name}", "no path", "a timed path", False)
                    else:
                        table.add(f"{label} {CHECK[side]} {name}", f"{path[0]:.3f} ns, {path[1]} to {path[2]}",
                                  "slack >= 0", path[0] >= 0)
            for side in ("max", "min"):
                for direction in ("into", "out_of"):
                    found = [(result["boundary"][bank, direction, side], bank) for bank in BANKS]
                    missing = [bank for path, bank in found if path is None]
                    item = f"{label} {CHECK[side]} {direction.replace('_', ' ')} banks"
                    if missing:
                        table.add(item, f"no path through {', '.join(missing)}", "a timed path per bank", False)
                        continue
                    path, bank = min(found)
                    table.add(item, f"{path[0]:.3f} ns, {path[1]} to {path[2]}", "slack >= 0", path[0] >= 0)

            # Bank budgets in each of the four contexts
            for bank in BANKS:
                reference = result["banks"][bank]
                if reference["pin"] != "none":
                    table.note(f"{label} {bank}: reference {reference['pin']} at {reference['min']:.3f} to "
                               f"{reference['max']:.3f} ns, mean of {reference['count']} registers "
                               f"{reference['mean']:.3f} ns")
            groups = {}
            for bank in BANKS:
                for group, entries in usage(result, budgets[mode], bank).items():
                    groups.setdefault(group, {})[bank] = entries
            for group, by_bank in sorted(groups.items()):
                for side in ("max", "min"):
                    worst = []
                    untimed = 0
                    for bank, entries in by_bank.items():
                        value = worst_use(entries, group[0], side)
                        untimed += sum(1 for entry in entries if entry[1 if side == "max" else 2] is None)
                        if value is not None:
                            worst.append((value, bank))
                    item = f"{label} bank {group_name(group, len(next(iter(by_bank.values()))))} {CHECK[side]}"
                    if len(worst) != len(BANKS):
                        table.add(item, "a bank without a timed port", "timed ports in every bank", False)
                        continue
                    failing = [bank for value, bank in worst if not within(value[0], group, side)]
                    pick = max if side == "max" or group[0] == "out" else min
                    (value, port), bank = pick(worst, key=lambda item: item[0][0])
                    table.add(item, f"{value:.3f} ns at {bank}/{port}, {untimed} port checks untimed",
                              bar(group[0], side, group), not failing)

    sources_text = args.label or f"top {sources['smem']}, controller {sources['smem_bank']}"
    write_boundary(args.boundary or os.path.join(work, "boundary.rpt"), results, args.modes, sources_text)
    write_budgets(args.budgets or os.path.join(work, "budgets.rst"), results, budgets, args.modes, sources_text)
    table.note("bank port figures are counted from each bank's register nearest the mean clock arrival of its "
               "registers, as its own constraints count them, and taken at the bank's own port cells, so they "
               "include the short wire inside the bank")
    return table.finish(args.report)


if __name__ == "__main__":
    run(main)
