# Four-state reset simulation of the synthesized top: no output may stay unknown after reset

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sram_model  # noqa: E402
from report import Table, run  # noqa: E402

CLK_NS = 13.333
CLK_REG_NS = 50.0
REQUESTERS = ("cpu0", "cpu1", "dma", "net")
# Outputs that must read exactly this value while the design is idle after reset ('ready' must rise)
IDLE = {"rsp_valid": 0, "rsp_id": 0, "rsp_rdata": 0, "reg_ack": 0, "reg_rdata": 0}
READY_CYCLES = 7


def ports(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"module {module} not found in {path}")
    found = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                 match.group(0), re.MULTILINE):
        width = int(msb) - int(lsb) + 1 if msb else 1
        found.append((name, direction, width))
    if not found:
        raise ValueError(f"no ports found for {module} in {path}")
    return found


def testbench(path, module, port_list, reset_ns, after_ns):
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    for name, direction, width in port_list:
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {declared}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in port_list)
    core = [name for name, direction, _ in port_list if direction == "output" and name.split("_", 1)[0] in REQUESTERS]
    register = [name for name, direction, _ in port_list if direction == "output" and name.startswith("reg_")]
    lines += [
        f"  {module} dut ({connections});",
        "  integer log;",
        "",
        "  initial begin",
        '    log = $fopen("samples.txt", "w");',
        "    clk = 1'b0;",
        "    clk_reg = 1'b0;",
        "    rst_n = 1'b0;",
        "    rst_reg_n = 1'b0;",
    ]
    for name, direction, width in port_list:
        if direction == "input" and name not in ("clk", "clk_reg", "rst_n", "rst_reg_n"):
            lines.append(f"    {name} = {width}'b0;")
    lines += [
        f"    #{reset_ns};",
        "    rst_n = 1'b1;",
        "    rst_reg_n = 1'b1;",
        f"    #{after_ns};",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        f"  always #{CLK_NS / 2} clk = !clk;",
        f"  always #{CLK_REG_NS / 2} clk_reg = !clk_reg;",
        "",
        "  // Samples midway between the rising edges of each output's own clock",
        "  always @(negedge clk)",
        f'    $fdisplay(log, "clk %0t {" ".join(f"{name}=%b" for name in core)}", $realtime, '
        f'{", ".join(core)});',
        "  always @(negedge clk_reg)",
        f'    $fdisplay(log, "clk_reg %0t {" ".join(f"{name}=%b" for name in register)}", $realtime, '
        f'{", ".join(register)});',
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return core, register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", default=["build/top/1_synth.v", "build/bank/1_synth.v"])
    parser.add_argument("--top", default="smem")
    parser.add_argument("--reset-ns", type=float, default=200.0, help="both resets low from time 0")
    parser.add_argument("--after-ns", type=float, default=1000.0)
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--timeout", type=int, default=150)
    parser.add_argument("--report")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise FileNotFoundError(f"{tool} not found")
    models = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    for path in [os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v")] + args.netlist:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} not found")

    table = Table(f"xcheck, {args.top} from {' '.join(args.netlist)}, both resets low for {args.reset_ns:g} ns")
    work = args.work
    os.makedirs(work, exist_ok=True)
    port_list = ports(args.netlist[0], args.top)
    core, register = testbench(os.path.join(work, "xcheck_tb.v"), args.top, port_list, args.reset_ns, args.after_ns)
    sram = sram_model.write(os.path.join(work, "sram_model.v"))

    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-o", os.path.join(work, "xcheck_tb.vvp"),
               "-s", "xcheck_tb", os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v"),
               sram] + [os.path.abspath(path) for path in args.netlist] + [os.path.join(work, "xcheck_tb.v")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if result.returncode:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError("iverilog failed")
    result = subprocess.run(["vvp", "-n", "xcheck_tb.vvp"], cwd=work, capture_output=True, text=True,
                            timeout=args.timeout)
    if result.returncode:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError("vvp failed")

    # Samples after the release, per output
    samples = {name: [] for name in core + register}
    with open(os.path.join(work, "samples.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2 or fields[0] not in ("clk", "clk_reg"):
                raise ValueError(f"unparsed sample line {line.strip()!r}")
            time_ns = float(fields[1]) / 1000.0
            for field in fields[2:]:
                name, value = field.split("=", 1)
                if name not in samples:
                    raise ValueError(f"unexpected output {name} in the samples")
                samples[name].append((time_ns, value))

    release = args.reset_ns
    for name in core + register:
        after = [(time_ns, value) for time_ns, value in samples[name] if time_ns > release]
        if not after:
            table.add(name, "no sample after the release", "known", False)
            continue
        unknown = [(time_ns, value) for time_ns, value in after if re.search(r"[xz]", value)]
        known_from = next((time_ns for time_ns, value in samples[name] if not re.search(r"[xz]", value)), None)
        since = "never" if known_from is None else f"known from {known_from:.1f} ns"
        kind = name.split("_", 1)[1] if name.split("_", 1)[0] in REQUESTERS else name
        if unknown:
            table.add(name, f"{len(unknown)} of {len(after)} samples unknown, first at {unknown[0][0]:.1f} ns "
                      f"({unknown[0][1]})", "known after the release", False)
        elif kind == "req_ready":
            rise = next((time_ns for time_ns, value in after if value == "1"), None)
            cycles = None if rise is None else (rise - release) / CLK_NS
            stays = rise is not None and all(value == "1" for time_ns, value in after if time_ns >= rise)
            table.add(name, f"{since}, 1 from {cycles:.1f} cycles after the release" if rise else f"{since}, stays 0",
                      f"known, 1 within {READY_CYCLES} cycles and stays",
                      rise is not None and cycles <= READY_CYCLES + 1 and stays)
        elif kind in IDLE:
            wrong = [value for _, value in after if int(value, 2) != IDLE[kind]]
            table.add(name, f"{since}, {len(after) - len(wrong)} of {len(after)} samples {IDLE[kind]}",
                      f"known, {IDLE[kind]} while idle", not wrong)
        else:
            table.add(name, since, "known after the release", True)
    table.note("scan_out carries shift data and is not checked. No request or register access is made.")
    return table.finish(args.report)


if __name__ == "__main__":
    run(main)
