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

Left: the top as routed in the release run (r17), from `build/top/6_final.odb` by
`flow/smem/image.tcl`: the four controllers in their four orientations around the 800 um center
column, and its logic and wires between the ports (south edge) and the controllers' pin groups
near the die center. Right: one bank controller as routed (r10, which r17 rebuilt to the same
layout), from `build/bank/6_final.odb` by `flow/smem_bank/image.tcl`: both macros at the south end
(`u_sram0` mirrored below `u_sram1`), the logic at the north end beside the pin edge (east), and
the strip east of `u_sram1` that carries the nets between the macros' gap and the logic.

## Targets and measured figures

Figures come from the release run r17 (`runs/r16_release.rst`): `make signoff` from a clean
checkout of commit `019254c`, with `build/` empty and 8 threads, which built both levels to GDS and
ended `SIGNOFF PASS smem_bank` and `SIGNOFF PASS smem` under the release bars, with every own check
passing. The controller's layout of r17 is the same as that of r10 (equal DEF), and the top's the
same as that of r16. Every figure that involves the macros rests on their typical-only timing
views, so all timing here is an estimate, and the top's power counts each controller with the
figure of its own run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | setup slack at least 0 | bank +1.230 ns, top +0.241 ns (sign-off runs; the top times the controllers by their views); flat across both levels +0.240 ns | r17 |
| hold at ff, 50 ps uncertainty | hold slack at least 0 | bank +0.094 ns, top +0.033 ns (sign-off runs); flat across both levels +0.038 ns | r17 |
| scan shift, 25 MHz | setup slack at least 0 | met in the shift mode of both sign-off runs; top +13.87 ns at ss | r17 |
| controller budgets | one set that holds in all four placed contexts | every group within its budget in flat timing, tightest 7.807 of 8.0 ns (output setup, ss) and 0.027 ns (input hold, ff) | r17 |
| read latency, every bank | at most 8 cycles, spread 0 | 8 cycles, spread 0 | testbench test=latency |
| peak rate | 4 accesses per cycle | 4.00 | testbench test=workload |
| ten-operation march over every macro and port | at most 24,576 cycles | 20,488 cycles (March C-) | testbench test=march |
| controller outline | 1:2 at 54% utilisation | 839.8 x 1679.6 um, 54% at the floorplan, 61% routed | r02, r17, RTL freeze |
| channels between controllers | at most 40 um | 27.2 um | r17 |
| layers | bank met1-met4 (met5 supply), top met1-met5 | both routed with 0 router markers, DRC and LVS clean | r17 |
| port registers | within 0.5 ns of the mean clock arrival | met at both levels; top 0.376 ns at ss, 0 of 933 over | r17 |
| clock slew at registers | at most 150 ps at tt | met at both levels; top 117.2 ps at worst | r17 |
| slew and capacitance | Liberty and SDC limits | met at both levels | r17 |
| antenna | none | none at either level | r17 |
| static IR drop | 1.5% per level | top 0.82% (VPWR), bank 0.07%, both fed from every met5 pin (optimistic) | r17 |
| power | reported | bank 30.28 mW; top 165.72 mW with its four controllers | r17 |
| controller size | about 14,000 cells | 13,588 cells at depth 12 | r01, r17 |
| top size | about 11,000 cells | 18,578 cells synthesised (plan corrected to about 18,000) | r03, r17 |
| top die | set by die cost | 2,491.36 x 3,413.60 um (8.50 mm2), an 800 um center column sized from the routed demand, 10.8% of it covered by the top's 293,035 um2 of cells | r11, r17 |

RTL freeze: commit `e9c1832`. The controller's standard-cell area at freeze is 135,185 um2
(704,262 um2 with its two macros), and 54% utilisation gives the 1:2 outline of 839.8 x 1679.6 um,
1,410,528 um2 of die.

## Status

Release 1.0 is commit `019254c`, whose release run r17 gave every figure above. Both levels are
signed off: `signoff run --release` ended `SIGNOFF PASS smem_bank: 30 passed` and `SIGNOFF PASS
smem: 31 passed`, and `make own-checks` passed every row (floorplans, scan shift through all 20
chains, the four-state reset run, the targets that `signoff` does not measure, and flat timing
across both levels in every mode at ss and ff, 96 of 96 rows). `make handoff` in the same run wrote
every hand-off view. The run took 128 minutes on 8 threads. `signoff/pending` is empty. The
release bars compare each figure with the record in `runs/signoff.csv`; at commit `019254c` that
held the top's figures of r15, which r17 matched within the bars' tolerances (setup +0.241 against
+0.151 ns, within 0.267 ns). The record now holds the figures of r16, equal to r17's, written by
`signoff run signoff/smem.toml --record` on r16.

The commits up to `4e8c8b9` change no design, flow or check file: they bring the figures
record, the documents and the pictures up to r17. The commits after it are the work on release
1.1 (below), which is not released yet. Release 1.0 contains the RTL of both levels, the testbench and reference model, the constraints of
each mode, both flows with their ECO stages, the sign-off configurations, the own checks, the
hand-off scripts, and the documents under `doc/` (plan, ports and registers, design review,
integration notes, verification).

Open in release 1.0:
- The SRAM macro has only a typical timing view, so every figure that rests on its timing (its
  paths at ss and ff, the block's Liberty models, and the macros' power and IR drop) is an
  estimate.
- The IR drop is analysed with every met5 supply pin as an ideal source; the SoC's own grid drop
  comes on top (`doc/integration.rst`).
- Under the release bars only the top bench counts for the controller's mutants: 28 of 30 and 19
  of 20 are caught there (93.3% and 95.0%, above the bars of 85% and 70%); mutants 10, 18 and 100,
  in the reset and gating of the response valid bits of `smem_bank_read`, are caught only by the
  bank bench.
- One top mutant survives the testbench; `make prove-port-head` proves that it leaves the port
  unit's outputs unchanged, and its effect on the scheduler is argued, not proved
  (`doc/verification.rst`).

## Release 1.1, in progress

Release 1.1 adds to release 1.0 what a metal-only fix after tape-out needs, and changes no
function:
- spare cell groups at both levels, placed fixed after global placement with every input on the
  group's own tie cell: 64 groups (384 cells, 1.93% of the controller's cells) within 89.4 um of
  every logic cell of each controller, and 44 groups (385 cells, 1.34%) within 186.0 um of every
  logic cell of the top, with spare scan flops that are clocked and on the chains
  (`doc/plan.rst`, Spare cells and decap fill; `doc/integration.rst`);
- decap fill ahead of plain fill in the white space of both levels, 1.73 nF in each controller and
  8.66 nF at the top at tt (estimates from ngspice runs of the kit's cells);
- the revision `ID[7:0]` on eight tie cells at the top, one connection a bit on the metal layers,
  still reading 0x534D0001;
- `make check-spares` and `make check-spares-top`, the own checks of the spares' spacing, ties,
  chains and supplies, the decap and the straps.

The 1.1 build r18 (`runs/r18_spares_decap.rst`), made with `make bank` and `make top` in the
development build, ended `SIGNOFF PASS smem_bank: 29 passed` and `SIGNOFF PASS smem: 30 passed`,
and `runs/signoff.csv` holds its figures from `signoff run ... --record`. Against release 1.0:

| figure | release 1.0 (r17) | 1.1 build (r18) |
|---|---|---|
| controller setup at ss / hold at ff | +1.230 / +0.094 ns | +1.198 / +0.070 ns |
| top setup at ss / hold at ff | +0.241 / +0.033 ns | +0.053 / +0.066 ns |
| controller power / top power | 30.28 / 165.72 mW | 31.29 / 169.92 mW |
| top clock slew at tt, worst | 117.2 ps | 124.8 ps |

The top's setup loss in that build sits on the same scheduler paths as in release 1.0, with 0.33 ns
more clock skew against them. After the record, flat timing failed the controller's input hold
budget at `u_bank0/tbus[28]` by 0.029 ns, so the top's ECO now delays each controller input that
comes less than 0.05 ns after the controller's reference. The top rebuilt from its clock-tree stage
passed flat timing in all 96 rows (setup +0.189 ns at ss, tightest input hold budget +0.099 ns at
ff), but its sign-off run failed the antenna check on three nets that the ECO's diode rounds had left
(`runs/r18_spares_decap.rst`).

Still open for release 1.1:
- the top's ECO needs a remedy for pins that the diodes leave over the antenna ratio, as the
  controller's ECO has (a `buf_8` in front of the pin); a first try stopped in legalisation,
  because the decap fill left no room for the cells that the new buffers pushed aside;
- `runs/signoff.csv` holds the first r18 top, not the rebuilt one; the top must be recorded again
  with `signoff run signoff/smem.toml --record` before the release run;
- the release run, `make signoff` from a clean checkout of the commit that holds that record, has
  not been run, so release 1.1 is not signed off and every 1.1 figure here is the development
  build's.

## Building and testing

The tools are the machine's: Yosys, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts, KLayout, SymbiYosys, Python 3 with pytest, and the sign-off command
`signoff`, which the project needs and does not contain. rumur is needed for `make model` only.

| command | what it does |
|---|---|
| `make test` | the landing checks (this is what CI runs): reference model tests, testbench, coverage and mutants at both levels, the bank flow through placement with its stage gate, early sign-off at both levels, the floorplan targets, the spare cells as placed |
| `make sim` | the eighteen testbench runs on the RTL, fifteen at the top and three at the bank (`tb/run_bench.sh`) |
| `make model` | the Murphi models of the BIST ownership exchange and the scheduler |
| `make bank-place`, `make top-place` | each level's flow through placement, outputs in `build/` |
| `make bank`, `make top` | each level to GDS and its hand-off views; the top reads the controller's final views once they exist |
| `make signoff` | the release run, outside CI (about 130 minutes on 8 threads): both levels to GDS, `signoff run --release` on each, the project's own checks (`make own-checks`) and the hand-off views |
| `make own-checks` | the project's own checks on the routed layouts: floorplan targets, spare cells, decap and revision straps, scan shift through every chain, the four-state reset run, flat timing across both levels, the targets that `signoff` does not measure |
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
