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

Left: the top as routed in the release run of release 1.1 (r19), from `build/top/6_final.odb` by
`flow/smem/image.tcl`: the four controllers in their four orientations around the 800 um center
column, and its logic and wires between the ports (south edge) and the controllers' pin groups
near the die center. Right: one bank controller as routed in r19, from `build/bank/6_final.odb`
by `flow/smem_bank/image.tcl`: both macros at the south end (`u_sram0` mirrored below `u_sram1`),
the logic at the north end beside the pin edge (east), and the strip east of `u_sram1` that
carries the nets between the macros' gap and the logic. The top's picture leaves out its fill
and decap cells; in the controller's they are the grey between the logic and the macros.

## Targets and measured figures

Figures come from the release run r19 (`runs/r19_release_1_1.rst`): `make signoff` from a clean
checkout of commit `0a54baf`, with `build/` empty and 8 threads, which built both levels to GDS
with their spare cells, decap fill and revision straps and ended `SIGNOFF PASS smem_bank` and
`SIGNOFF PASS smem` under the release bars, with every own check passing. Its controller has the
same DEF as the development build r18 and its top the same DEF as the development build of r19,
which `runs/signoff.csv` records. Every figure that involves the macros rests on their
typical-only timing views, so all timing here is an estimate, and the top's power counts each
controller with the figure of its own run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | setup slack at least 0 | bank +1.198 ns, top +0.134 ns (sign-off runs; the top times the controllers by their views); flat across both levels +0.133 ns | r19 |
| hold at ff, 50 ps uncertainty | hold slack at least 0 | bank +0.070 ns, top +0.057 ns (sign-off runs); flat across both levels +0.062 ns | r19 |
| scan shift, 25 MHz | setup slack at least 0 | met in the shift mode of both sign-off runs; top +14.13 ns at ss | r19 |
| controller budgets | one set that holds in all four placed contexts | every group within its budget in flat timing, tightest 7.744 of 8.0 ns (output setup, ss, `u_bank3/scan_out[1]`) and 0.099 ns (input hold, ff, `u_bank0/tbus[42]`) | r19 |
| read latency, every bank | at most 8 cycles, spread 0 | 8 cycles, spread 0 | testbench test=latency |
| peak rate | 4 accesses per cycle | 4.00 | testbench test=workload |
| ten-operation march over every macro and port | at most 24,576 cycles | 20,488 cycles (March C-) | testbench test=march |
| controller outline | 1:2 at 54% utilisation | 839.8 x 1679.6 um, 54% at the floorplan, 61.5% routed | r02, r19, RTL freeze |
| channels between controllers | at most 40 um | 27.2 um | r19 |
| layers | bank met1-met4 (met5 supply), top met1-met5 | both routed with 0 router markers, DRC and LVS clean | r19 |
| port registers | within 0.5 ns of the mean clock arrival | met at both levels; bank 0.358 ns, top 0.291 ns, 0 of 932 over at ss | r19 |
| clock slew at registers | at most 150 ps at tt | met at both levels; bank 124.0 ps, top 129.5 ps at worst | r19 |
| slew and capacitance | Liberty and SDC limits | met at both levels | r19 |
| antenna | none | none at either level | r19 |
| static IR drop | 1.5% per level | top 0.84% (VPWR), bank 0.07%, both fed from every met5 pin (optimistic) | r19 |
| power | reported | bank 31.29 mW; top 169.95 mW with its four controllers | r19 |
| spare cells | about 1% to 2% of each level's cells, within about 100 um (controller) and 200 um (top) of every logic cell | controller 384 (1.93%), 89.4 um at worst; top 385 (1.34%), 186.0 um at worst | r19 |
| decap fill | reported | 1.73 nF in each controller, 8.66 nF at the top at tt (estimates) | r19 |
| controller size | about 14,000 cells | 13,588 cells at depth 12 | r01, r19 |
| top size | about 11,000 cells | 18,634 cells synthesised (plan corrected to about 18,000) | r03, r19 |
| top die | set by die cost | 2,491.36 x 3,413.60 um (8.50 mm2), an 800 um center column sized from the routed demand, 10.9% of it covered by the top's 296,318 um2 of cells (spares included, decap and fill not) | r11, r19 |

RTL freeze: commit `e9c1832`. The controller's standard-cell area at freeze is 135,185 um2
(704,262 um2 with its two macros), and 54% utilisation gives the 1:2 outline of 839.8 x 1679.6 um,
1,410,528 um2 of die. One change came after the freeze, for release 1.1: `ID[7:0]` comes from
eight tie cells, so that a respin on the metal layers can mark itself (`doc/plan.rst`, RTL
freeze; `runs/r18_spares_decap.rst`).

## Status

Release 1.1 is commit `0a54baf`, whose release run r19 gave every figure above. Both levels are
signed off: `signoff run --release` ended `SIGNOFF PASS smem_bank: 30 passed` and `SIGNOFF PASS smem: 31 passed`, and
`make own-checks` passed every row (floorplans, spare cells, scan shift through all 20 chains,
the four-state reset run, the targets that `signoff` does not measure, and flat timing across
both levels in every mode at ss and ff, 96 of 96 rows). `make handoff` in the same run wrote
every hand-off view, with the pin order of release 1.0. The run took 113 minutes on 8
threads. `signoff/pending` is empty. The release bars compared each figure with
`runs/signoff.csv`, which holds the 1.1 figures written by `signoff run ... --record` before the
release run: the controller's of r18 and the top's of the development build of r19.

Release 1.1 adds to release 1.0 what a fix on the metal layers after tape-out needs, and changes
no function:
- spare cell groups at both levels, placed fixed after global placement with every input on the
  group's own tie cell: 64 groups (384 cells) in each controller and 44 groups (385 cells) at the
  top, with spare scan flops that are clocked and on the chains (`doc/plan.rst`, Spare cells and
  decap fill; `doc/integration.rst`, Spare cells, decap and revision straps);
- decap fill ahead of plain fill in the white space of both levels;
- the revision `ID[7:0]` on eight tie cells at the top, one connection a bit on the metal layers,
  still reading 0x534D0001;
- a routed ECO stage at the top for pins that its diode rounds leave over the antenna ratio
  (a `buf_16` in front of the pin), and a check in both top ECO stages that no net has two
  drivers;
- `make check-spares` and `make check-spares-top`, the own checks of the spares' spacing, ties,
  chains and supplies, the decap and the straps.

| release | commit | run | setup at ss (bank / top) | hold at ff (bank / top) | power (bank / top) | top clock slew at tt | spares (bank / top) |
|---|---|---|---|---|---|---|---|
| 1.0 | `019254c` | r17 | +1.230 / +0.241 ns | +0.094 / +0.033 ns | 30.28 / 165.72 mW | 117.2 ps | none |
| 1.1 | `0a54baf` | r19 | +1.198 / +0.134 ns | +0.070 / +0.057 ns | 31.29 / 169.95 mW | 129.5 ps | 384 / 385 |

The top's setup at ss is 0.107 ns below release 1.0's, on the same paths from the port units into
the scheduler's gated `order_q` registers: the clock takes 0.30 ns more from them, through the
tree that now holds the spare flops (`runs/r19_release_1_1.rst`). The commits after `566ea81`
change the top's flow for release 1.2 (below), so a build of `main` makes the 640 um top and not
release 1.1; release 1.1 is built from its own commit.

### Release 1.2, in progress

Release 1.2 recovers area at the top by narrowing the center column from 800.72 um to
640.64 um, which gives a die of 2,331.28 x 3,413.60 um (7.96 mm2, 6.4% less than release 1.1).
It changes no function, no RTL and no controller. `flow/smem/column_cuts.py`
(`make top-column-cuts`) measured the column's vertical wire demand and supply, and the width
follows from it (`doc/plan.rst`, Center column; `runs/r20_column_width.rst`):

- the routed r19 top's worst cut across the column crosses 1,274 vertical wires, 76.1% of the
  2.09 usable vertical tracks per um that its met4 straps, their via stacks and its layer
  adjustments left; 70% of those wires run between ends that the ports and the controllers'
  pins fix;
- the met2 and met4 adjustments go from 0.3 and 0.1 to 0.2 and 0.05, set from the local use at
  the worst cut (up to 11.3% of met2's track length in wires shorter than a gcell), which gives
  2.33 usable tracks per um; the placement density follows the width (0.375), which at 800 um
  lowered the worst cut from 1,264 to 1,178 wires at global route;
- at 640 um the global route's worst cut takes 75.7% of the usable tracks and the routed one
  79.6% (1,186 wires at y = 900 um, in the response crossbar), about release 1.1's load; 600 um
  took 80.6% at global route and lost 0.14 ns more setup there, and was not routed in detail.

The 640 um development build (r20) passes `signoff run signoff/smem.toml --record` (`SIGNOFF PASS
smem: 30 passed`): setup +0.144 ns at ss and hold +0.061 ns at ff (release 1.1: +0.134 and
+0.057 ns), 168.56 mW, clock slew 122.4 ps at tt, IR drop 0.91% (VPWR), 289,953 um2 of cells
covering 13.4% of the column, 3.26 m of signal wire. One own check fails: flat timing finds the top's share of the controller output
`u_bank3/scan_out[2]` at 8.034 ns of its 8.0 ns budget at ss (7.744 ns at worst in release 1.1).
That record is not committed, and no release run has been made of release 1.2; the targets
table above stays release 1.1's until one is. Open for release 1.2:

- the output budget at `u_bank3/scan_out[2]`: that output runs about 2,500 um from the
  controller's pin group to `scan_out[14]` on the south edge through three repeaters, the last
  805 um without one, and the top's ECO repairs setup by the controllers' timing views, which
  leave the path positive, not by their budgets;
- a new record of the top and the release run from a clean checkout, then the pin order
  (`make pin-order`), the integration notes' figures and the pictures from that run;
- the top's detailed route now takes fourteen passes (six in r19), and setup falls by about
  0.5 ns from global route to the routed layout (it rose by 0.17 ns in r19); the ECO's setup
  step closes it on estimates with a margin of 0.3 ns, set from one measurement (its estimate
  was 0.18 ns better than sign-off's);
- the met4 straps in the column were not thinned: the IR figure that argues against it is
  reasoned from the grid, not measured.

Open in release 1.1:
- The SRAM macro has only a typical timing view, so every figure that rests on its timing (its
  paths at ss and ff, the block's Liberty models, and the macros' power and IR drop) is an
  estimate. The decap capacitance is an estimate from the kit's SPICE models at tt.
- The IR drop is analysed with every met5 supply pin as an ideal source; the SoC's own grid drop
  comes on top (`doc/integration.rst`).
- Under the release bars only the top bench counts for the controller's mutants: 28 of 30 and 19
  of 20 are caught there (93.3% and 95.0%, above the bars of 85% and 70%); mutants 10, 18 and 100,
  in the reset and gating of the response valid bits of `smem_bank_read`, are caught only by the
  bank bench.
- One top mutant survives the testbench; `make prove-port-head` proves that it leaves the port
  unit's outputs unchanged, and its effect on the scheduler is argued, not proved
  (`doc/verification.rst`).
- The controller's routed ECO reads only the first pin listed under each net of the antenna
  report, where the top's now reads every pin marked over the ratio; a controller net whose fault
  sits at another pin would keep it through the ECO's guard rounds. The controllers of r18 and
  r19 met the rule, so their ECO was left unchanged for this release.
- The top's antenna stage gives a clock pin a diode and routes the clock net again; that path was
  run only in a test with pins handed to it, where hold at ff fell by 0.027 ns.
- The controller's and the top's ECO scripts repeat a few lines (the antenna report reader and
  the making of a guard buffer); a shared file would serve both, at the cost of a new controller
  build.

## Building and testing

The tools are the machine's: Yosys, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts, KLayout, SymbiYosys, Python 3 with pytest, and the sign-off command
`signoff`, which the project needs and does not contain. rumur is needed for `make model` only.

| command | what it does |
|---|---|
| `make test` | the landing checks (this is what CI runs): reference model tests, testbench, coverage and mutants at both levels, the bank flow through placement with its stage gate, the column cut script on a bad input, early sign-off at both levels, the floorplan targets, the spare cells as placed |
| `make sim` | the eighteen testbench runs on the RTL, fifteen at the top and three at the bank (`tb/run_bench.sh`) |
| `make model` | the Murphi models of the BIST ownership exchange and the scheduler |
| `make bank-place`, `make top-place` | each level's flow through placement, outputs in `build/` |
| `make bank`, `make top` | each level to GDS and its hand-off views; the top reads the controller's final views once they exist |
| `make signoff` | the release run, outside CI (about 115 minutes on 8 threads): both levels to GDS, `signoff run --release` on each, the project's own checks (`make own-checks`) and the hand-off views |
| `make own-checks` | the project's own checks on the routed layouts: floorplan targets, spare cells, decap and revision straps, scan shift through every chain, the four-state reset run, flat timing across both levels, the targets that `signoff` does not measure |
| `make handoff` | the hand-off views of both levels into `build/handoff/` |
| `make top-column-cuts` | the vertical wires that cross each 50 um cut of the top's center column, by what they carry, and the column's vertical supply (`flow/smem/column_cuts.py`, from `build/top/6_final.odb` or `TOP_CUTS_DB`) |
| `make top-congestion-map` | the global route's congestion map of the top as a picture (`flow/smem/congestion_map.py`) |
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
