# Haskovo-SMEM

Haskovo-SMEM is a 16 KB banked shared SRAM for an automotive zone controller, in sky130hd at
75 MHz. Four requester ports (two CPU clusters, the DMA and the network engine) reach four bank
controllers through a crossbar; words interleave over the banks by address bits [1:0]. Each bank
controller (`smem_bank`, hardened once and placed four times) drives two 512x32
`sky130_sram_2kbyte_1rw1r_32x512_8` macros as one 512x64 bank, with a twelve-entry queue per
requester. The top (`smem`) holds the port units, the scheduler and crossbar, the register
port with its clk_reg crossing, and an in-system memory BIST that runs a march program over every
macro and both macro ports.

<img src="doc/images/smem_placed.png" alt="smem placed" width="260"> <img src="doc/images/smem_bank_routed.png" alt="smem_bank routed" width="160">

Left: the top as first placed, with the controllers in four orientations around the center column
(400 um then; 1,000 um since r07). Right: one bank controller as routed, from
`build/bank/6_final.odb` by `flow/smem_bank/image.tcl`: both macros at the south end (`u_sram0`
mirrored below `u_sram1`), the logic at the north end beside the pin edge (east), and the strip
east of `u_sram1` that carries the nets between the macros' gap and the logic.

## Targets and measured figures

Figures come from the runs named in the last column (records in `runs/`). The controller figures
come from its routed layout after the ECO stage and a whole sign-off run (r08, SIGNOFF FAIL on one
check, electrical). The top is global-routed but not detail-routed yet, so its figures are
estimates. Every figure that involves the macros rests on their typical-only timing views, so all
timing here is an estimate. The design is **not signed off**: the open items stand in
`signoff/pending` with their figures.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | setup slack at least 0 | bank +1.187 ns (routed, sign-off run); top -0.185 ns (global-route estimate, no repair after global routing) | r08, r07 |
| hold at ff, 50 ps uncertainty | hold slack at least 0 | bank +0.109 ns (routed); top -0.281 ns (global-route estimate) | r08, r07 |
| scan shift, 25 MHz | setup slack at least 0 | bank: met in the shift mode of the sign-off run | r08 |
| read latency, every bank | at most 8 cycles, spread 0 | 8 cycles, spread 0 | testbench test=latency |
| peak rate | 4 accesses per cycle | 4.00 | testbench test=workload |
| ten-operation march over every macro and port | at most 24,576 cycles | 20,488 cycles (March C-) | testbench test=march |
| controller outline | 1:2 at 54% utilisation | 839.8 x 1679.6 um, 54% at the floorplan | r02, RTL freeze |
| channels between controllers | at most 40 um | 27.2 um | r07 |
| layers | bank met1-met4 (met5 supply), top met1-met5 | bank routed on met1-met4, 0 router markers, DRC clean | r08 |
| controller port registers | within 0.5 ns of the mean clock arrival | met (sign-off clocks check) | r08 |
| controller slew | 0.75 ns | 23 pins over at ss (worst 1.21 ns), 1 at tt, on nets round the north macro | r08 |
| static IR drop | 1.5% per level | bank: passes the sign-off ir check (fed from every met5 pin, optimistic) | r08 |
| controller size | about 14,000 cells | 13,588 cells at depth 12 | r01, r08 |
| top size | about 11,000 cells | 18,367 cells (plan corrected to about 18,000) | r03 |
| top die | set by die cost | 2691.0 x 3413.6 um, with a 1,000 um center column for routing | r07 |

RTL freeze: commit `e9c1832`. The controller's standard-cell area at freeze is 135,185 um2
(704,262 um2 with its two macros), and 54% utilisation gives the 1:2 outline of 839.8 x 1679.6 um,
1,410,528 um2 of die.

## Building and testing

The tools are the machine's: Yosys, Verilator, OpenROAD and OpenROAD-flow-scripts, KLayout,
Python 3 with pytest, and the sign-off command `signoff`, which the project needs and does not
contain. rumur is needed for `make model` only.

| command | what it does |
|---|---|
| `make test` | the landing checks (this is what CI runs): reference model tests, testbench, coverage and mutants at both levels, the bank flow through placement with its stage gate, early sign-off at both levels, the floorplan targets |
| `make sim` | the fifteen testbench runs on the RTL, twelve at the top and three at the bank (`tb/run_bench.sh`) |
| `make model` | the Murphi models of the BIST ownership exchange and the scheduler |
| `make bank-place`, `make top-place` | each level's flow through placement, outputs in `build/` |
| `make bank`, `make top` | each level to GDS and its hand-off views; the top reads the controller's final views once they exist |
| `make signoff` | the release run, outside CI: both levels to GDS, `signoff run` on each, and the project's own checks (`make own-checks`) |

`build/` is where every result goes; it starts empty in a fresh checkout. A stage is redone when
the content of its sources changes, not their dates: `build/stamps/` holds their checksums, so
`touch` does not force a stage, and removing its output does.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog design, one module per file |
| `tb/` | the self-checking testbench and the macro model |
| `model/`, `tests/` | the Python reference model and its tests |
| `formal/` | the Murphi protocol models |
| `constraints/` | the SDC of each level, modes func, bist and shift |
| `flow/` | synthesis configuration and the own OpenROAD stages of each level |
| `signoff/` | sign-off configurations, locked limits, the pending list and the project's own checks |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
