# Haskovo-SMEM

Haskovo-SMEM is a 16 KB banked shared SRAM for an automotive zone controller, in sky130hd at
75 MHz. Four requester ports (two CPU clusters, the DMA and the network engine) reach four bank
controllers through a crossbar; words interleave over the banks by address bits [1:0]. Each bank
controller (`smem_bank`, hardened once and placed four times) drives two 512x32
`sky130_sram_2kbyte_1rw1r_32x512_8` macros as one 512x64 bank, with a twelve-entry queue per
requester. The top (`smem`) holds the port units, the scheduler and crossbar, the register
port with its clk_reg crossing, and an in-system memory BIST that runs a march program over every
macro and both macro ports.

<img src="doc/images/smem_routed.png" alt="smem routed" width="260"> <img src="doc/images/smem_bank_routed.png" alt="smem_bank routed" width="160">

Left: the top as routed (r15), from `build/top/6_final.odb` by `flow/smem/image.tcl`: the four
controllers in their four orientations around the 800 um center column, and its logic and wires
between the ports (south edge) and the controllers' pin groups near the die center. Right: one bank
controller as routed (r10), from `build/bank/6_final.odb` by `flow/smem_bank/image.tcl`: both
macros at the south end (`u_sram0` mirrored below `u_sram1`), the logic at the north end beside
the pin edge (east), and the strip east of `u_sram1` that carries the nets between the macros'
gap and the logic.

## Targets and measured figures

Figures come from the runs named in the last column (records in `runs/`); the top's r15 was
built from the flow of commit `a04af89`. The controller is signed off: `signoff run
signoff/smem_bank.toml --record` ended `SIGNOFF PASS smem_bank: 28 passed` on its routed layout
(r10). The top is not signed off. `signoff run signoff/smem.toml --record` on its routed layout
(r15) ended `SIGNOFF FAIL smem (not signed off): 27 passed; failed: antenna, electrical; open:
clocks`. Antenna and electrical failed there only on two rows of `signoff/pending` that no longer
matched a miss; without them, `--only antenna,electrical,clocks` ended `SIGNOFF PARTIAL smem (not
signed off): 2 passed; open: clocks`. The one miss left, the clock slew at tt, stands in
`signoff/pending` with its figure. Every figure that involves the macros rests on their
typical-only timing views, so all timing here is an estimate, and the top's power counts each
controller with the figure of its own run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | setup slack at least 0 | bank +1.230 ns, top +0.151 ns (sign-off runs; the top times the controllers by their views); flat across both levels +0.145 ns | r10, r15 |
| hold at ff, 50 ps uncertainty | hold slack at least 0 | bank +0.094 ns, top +0.027 ns (sign-off runs); flat across both levels +0.028 ns | r10, r15 |
| scan shift, 25 MHz | setup slack at least 0 | met in the shift mode of both sign-off runs; flat +15.5 ns at ss | r10, r15 |
| controller budgets | one set that holds in all four placed contexts | every group within its budget in flat timing, tightest 7.896 of 8.0 ns (output setup, ss) and 0.027 ns (input hold, ff) | r15 |
| read latency, every bank | at most 8 cycles, spread 0 | 8 cycles, spread 0 | testbench test=latency |
| peak rate | 4 accesses per cycle | 4.00 | testbench test=workload |
| ten-operation march over every macro and port | at most 24,576 cycles | 20,488 cycles (March C-) | testbench test=march |
| controller outline | 1:2 at 54% utilisation | 839.8 x 1679.6 um, 54% at the floorplan, 61% routed | r02, r10, RTL freeze |
| channels between controllers | at most 40 um | 27.2 um | r15 |
| layers | bank met1-met4 (met5 supply), top met1-met5 | both routed with 0 router markers, DRC and LVS clean | r10, r15 |
| port registers | within 0.5 ns of the mean clock arrival | met at both levels | r10, r15 |
| clock slew at registers | at most 150 ps at tt | bank met; top 10 pins over, worst 165.4 ps (one leaf of the BIST engine's tree) | r10, r15 |
| slew and capacitance | Liberty and SDC limits | met at both levels (the top's last pin over, 1.581 ns, fixed by the ECO stage) | r10, r15 |
| antenna | none | none at either level | r10, r15 |
| static IR drop | 1.5% per level | both pass the sign-off ir check (fed from every met5 pin, optimistic) | r10, r15 |
| power | reported | bank 30.28 mW; top 165.84 mW with its four controllers | r10, r15 |
| controller size | about 14,000 cells | 13,588 cells at depth 12 | r01, r10 |
| top size | about 11,000 cells | 18,578 cells synthesised (plan corrected to about 18,000) | r03, r15 |
| top die | set by die cost | 2,491.36 x 3,413.60 um (8.50 mm2), an 800 um center column sized from the routed demand, 10.8% of it covered by the top's 293,080 um2 of cells (r13) | r11, r13 |

RTL freeze: commit `e9c1832`. The controller's standard-cell area at freeze is 135,185 um2
(704,262 um2 with its two macros), and 54% utilisation gives the 1:2 outline of 839.8 x 1679.6 um,
1,410,528 um2 of die.

## Status

Closed: the controller is signed off (r10). The top is routed to GDS with no router marker and
passes DRC, LVS, levels, setup and hold, port skew, antenna and electrical checks, 27 sign-off
checks in all (r15). Flat timing across both levels passes every mode at ss and ff, and every
controller budget in all four placed contexts; the other own checks (floorplans, scan shift,
four-state reset, targets) pass on the routed layouts (r15, `doc/verification.rst`). Every
controller mutant is caught; one top mutant survives, shown harmless to the port unit's outputs
by `make prove-port-head`.

Open: 10 register clock pins over 150 ps at tt in one leaf of the BIST engine's gated tree
(165.4 ps, `signoff/pending`), so the top is not signed off. No `make signoff` has yet run from a
clean checkout on this flow, so release 1.0 is not declared.

## Building and testing

The tools are the machine's: Yosys, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts, KLayout, SymbiYosys, Python 3 with pytest, and the sign-off command
`signoff`, which the project needs and does not contain. rumur is needed for `make model` only.

| command | what it does |
|---|---|
| `make test` | the landing checks (this is what CI runs): reference model tests, testbench, coverage and mutants at both levels, the bank flow through placement with its stage gate, early sign-off at both levels, the floorplan targets |
| `make sim` | the eighteen testbench runs on the RTL, fifteen at the top and three at the bank (`tb/run_bench.sh`) |
| `make model` | the Murphi models of the BIST ownership exchange and the scheduler |
| `make bank-place`, `make top-place` | each level's flow through placement, outputs in `build/` |
| `make bank`, `make top` | each level to GDS and its hand-off views; the top reads the controller's final views once they exist |
| `make signoff` | the release run, outside CI: both levels to GDS, `signoff run` on each, the project's own checks (`make own-checks`) and the hand-off views |
| `make own-checks` | the project's own checks on the routed layouts: floorplan targets, scan shift through every chain, the four-state reset run, flat timing across both levels, the targets that `signoff` does not measure |
| `make handoff` | the hand-off views of both levels into `build/handoff/` |
| `make prove-port-head` | the SymbiYosys proof that the surviving top mutant leaves the port unit's outputs alone |

`build/` is where every result goes; it starts empty in a fresh checkout. A stage is redone when
the content of its sources changes, not their dates: `build/stamps/` holds their checksums, so
`touch` does not force a stage, and removing its output does.

## Hand-off views

`make handoff` writes the views of both levels from their routed databases into
`build/handoff/smem/` and `build/handoff/smem_bank/`: GDS, netlists plain and with supply pins,
LEF abstracts, Liberty at ss, tt and ff, SPEF, the SDC of each mode with the port budgets, the pin
order, and timing reports per level, mode and corner in `build/handoff/reports/`. The pin order
is also kept in `doc/pin_order_smem.csv` and `doc/pin_order_smem_bank.csv`. The integration notes
(`doc/integration.rst`) describe the block as chip integration receives it.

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
