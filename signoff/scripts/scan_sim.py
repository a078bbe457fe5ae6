# Scan shift simulation through every chain of a netlist with scan inserted

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import sram_model  # noqa: E402
from report import Table, run  # noqa: E402

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate\w*|dlymetal\w*)_\d+$")
RESET_STAGES = r"(^|/)rst_q\b|(^|/)u_reset/"
PERIOD_NS = 40.0


def trace(flat, chains):
    # Flops of every chain, in shift order, from the structure alone
    loads = {}
    for cell in flat.cells:
        if FLOP.match(cell.master) and "SCD" in cell.nets:
            loads.setdefault(flat.find(cell.nets["SCD"][0]), []).append(("flop", cell))
        elif BUFFER.match(cell.master) and "A" in cell.nets and "X" in cell.nets:
            loads.setdefault(flat.find(cell.nets["A"][0]), []).append(("buffer", cell))
    outputs = {}
    for port in flat.top.ports:
        if flat.top.directions.get(port) == "output":
            for bit in flat.top.bits(port):
                outputs.setdefault(flat.find(bit), []).append(bit)

    found = {}
    for index in range(chains):
        net = flat.find(f"scan_in[{index}]")
        order = []
        problem = None
        visited = set()
        while True:
            ends = []
            stack = [net]
            while stack:
                current = stack.pop()
                if current in visited:
                    ends.append(("loop", None))
                    continue
                visited.add(current)
                ends.extend(("port", bit) for bit in outputs.get(current, []) if bit.startswith("scan_out["))
                for kind, cell in loads.get(current, []):
                    if kind == "flop":
                        ends.append(("flop", cell))
                    else:
                        stack.append(flat.find(cell.nets["X"][0]))
            if len(ends) != 1:
                problem = f"{'forks' if ends else 'broken'} after {len(order)} flops"
                break
            kind, target = ends[0]
            if kind == "loop":
                problem = f"loops after {len(order)} flops"
                break
            if kind == "port":
                if target != f"scan_out[{index}]":
                    problem = f"ends at {target}"
                break
            order.append(target)
            net = flat.find(target.nets["Q"][0])
        found[index] = (order, problem)
    return found


def patterns(chains, cycles, seed):
    # Fixed runs of 0s and 1s first, then runs of random length, different for every chain. Long runs keep
    # few flops toggling per shift, which makes the gate-level simulation several times faster.
    generator = random.Random(seed)
    stimulus = []
    for index in range(chains):
        bits = "00110101" + "0" * 64 + "1" * 64 + "01" * 8
        value = generator.choice("01")
        while len(bits) < cycles:
            bits += value * generator.randint(1, 64)
            value = "1" if value == "0" else "0"
        stimulus.append(bits[:cycles])
    return stimulus


def testbench(path, module, ports, chains, cycles, monitors):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for name, direction, width in ports:
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {declared}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        f"  {module} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    log = $fopen("response.txt", "w");',
    ]
    for name, direction, width in ports:
        if direction != "input":
            continue
        if name in ("test_mode", "scan_en", "rst_n", "rst_reg_n"):
            lines.append(f"    {name} = 1'b1;")
        elif name == "scan_in":
            continue
        else:
            lines.append(f"    {name} = {width}'b0;")
    clocks = [name for name, direction, _ in ports if direction == "input" and name in ("clk", "clk_reg")]
    if "clk" not in clocks:
        raise ValueError(f"{module} has no clk port")
    monitor_format = " ".join(["%b"] * (len(monitors) + 1))
    monitor_values = ", ".join(["scan_out"] + monitors)
    falling = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    rising = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {falling}",
        f"      $fdisplay(log, \"{monitor_format}\", {monitor_values});",
        f"      scan_in = stimulus[cycle][{chains - 1}:0];",
        f"      #{PERIOD_NS / 2};",
        f"      {rising}",
        f"      #{PERIOD_NS / 2};",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", default="smem_bank")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", default="build/checks/scan_sim")
    parser.add_argument("--reset-stages", default=RESET_STAGES, help="regular expression of reset-path flops")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=150)
    parser.add_argument("--report")
    args = parser.parse_args()

    table = Table(f"scan-sim, {args.top} from {' '.join(args.netlist)}, {args.chains} chains, shift at {PERIOD_NS:g} ns")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise FileNotFoundError(f"{tool} not found")
    models = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    for name in ("primitives.v", "sky130_fd_sc_hd.v"):
        if not os.path.isfile(os.path.join(models, name)):
            raise FileNotFoundError(f"cell model {name} not found under {models}")

    # Structure
    modules = netlist.read(args.netlist)
    flat = netlist.Flat(modules, args.top)
    top = flat.top
    ports = []
    for name in top.ports:
        bits = top.bits(name)
        ports.append((name, top.directions[name], len(bits)))
    widths = {name: width for name, _, width in ports}
    if widths.get("scan_in") != args.chains or widths.get("scan_out") != args.chains:
        raise ValueError(f"{args.top} has {widths.get('scan_in')} scan inputs and {widths.get('scan_out')} scan "
                         f"outputs, expected {args.chains}")
    chains = trace(flat, args.chains)
    flops = [cell for cell in flat.cells if FLOP.match(cell.master)]
    on_chains = sum(len(order) for order, _ in chains.values())
    table.add("flops on the chains", f"{on_chains} of {len(flops)}", "all", on_chains == len(flops))

    # Reset stages to watch
    reset_pattern = re.compile(args.reset_stages)
    watched = []
    for index, (order, problem) in chains.items():
        for position, cell in enumerate(order):
            if reset_pattern.search(cell.name()):
                watched.append((index, position, cell))
    if not watched:
        table.add("reset-path flops on the chains", "none found", f"flops matching {args.reset_stages}", False)

    # Simulation
    work = args.work
    os.makedirs(work, exist_ok=True)
    longest = max([len(order) for order, _ in chains.values()] + [1])
    cycles = longest + 200
    stimulus = patterns(args.chains, cycles, args.seed)
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(stimulus[index][cycle] for index in reversed(range(args.chains))) + "\n")
    testbench(os.path.join(work, "scan_tb.v"), args.top, ports, args.chains, cycles,
              [cell.reference("Q") for _, _, cell in watched])
    sram = sram_model.write(os.path.join(work, "sram_model.v"))

    # The cell models put UNIT_DELAY on their flops and latches only, and we set it to 1 ns. With no delay at
    # all, a flop one clock-tree buffer deeper than the flop before it took the new bit in the same edge
    # (chain 3 of the controller after its tree stage came out 7 cycles short).
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", os.path.join(work, "scan_tb.vvp"),
               "-s", "scan_tb", os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"),
               sram] + [os.path.abspath(path) for path in args.netlist] + [os.path.join(work, "scan_tb.v")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if result.returncode:
        sys.stdout.write(result.stdout + result.stderr)
        raise RuntimeError("iverilog failed")
    result = subprocess.run(["vvp", "-n", "scan_tb.vvp"], cwd=work, capture_output=True, text=True,
                            timeout=args.timeout)
    if result.returncode:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError("vvp failed")

    with open(os.path.join(work, "response.txt")) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(fields) != len(watched) + 1 for fields in lines):
        raise ValueError(f"response.txt holds {len(lines)} lines, expected {cycles} of {len(watched) + 1} fields")
    if any(len(fields[0]) != args.chains for fields in lines):
        raise ValueError("response.txt has a scan_out line of the wrong width")

    # A bit entering at cycle k must leave at cycle k + length, and nothing known may leave before
    for index, (order, problem) in chains.items():
        length = len(order)
        out = "".join(fields[0][args.chains - 1 - index] for fields in lines)
        first_known = next((cycle for cycle, bit in enumerate(out) if bit in "01"), None)
        if problem:
            table.add(f"chain {index} structure", problem, f"scan_in[{index}] to scan_out[{index}]", False)
        mismatches = [cycle for cycle in range(length, cycles) if out[cycle] != stimulus[index][cycle - length]]
        arrival = "never" if first_known is None else f"cycle {first_known}"
        table.add(f"chain {index}", f"{length} flops, first bit out at {arrival}, "
                  f"{len(mismatches)} of {cycles - length} bits wrong",
                  "arrives after exactly the chain length, all bits right",
                  problem is None and first_known == length and not mismatches and length > 0)
        if mismatches:
            cycle = mismatches[0]
            table.note(f"chain {index}: first wrong bit at cycle {cycle}, {out[cycle]} for "
                       f"{stimulus[index][cycle - length]}")

    # The reset stages saw long runs of 0 while the rest of the chain kept its data
    for number, (index, position, cell) in enumerate(watched):
        values = "".join(fields[number + 1] for fields in lines)
        run_of_zeros = max((len(part) for part in re.findall(r"0+", values)), default=0)
        table.add(f"reset stage {cell.name()}", f"chain {index} position {position + 1}, held 0 for up to "
                  f"{run_of_zeros} cycles, {values.count('1')} cycles at 1",
                  "0 for >= 64 cycles with rst_n high", run_of_zeros >= 64 and values.count("1") > 0)
    if watched:
        table.note("every flop is on a chain, so a reset taken during shift would show as wrong bits")
    return table.finish(args.report)


if __name__ == "__main__":
    run(main)
