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

Left: the top as routed in the release run of release 1.3 (r22), from `build/top/6_final.odb` by
`flow/smem/image.tcl`: the four controllers in their four orientations around the 800 um center
column, and its logic and wires between the ports (south edge) and the controllers' pin groups
near the die center. Right: one bank controller as routed, from `build/bank/6_final.odb` by
`flow/smem_bank/image.tcl` in r19 (r21's and r22's controllers gave the same sign-off figures): both macros at the
south end (`u_sram0` mirrored below `u_sram1`), the logic at the north end beside the pin edge
(east), and the strip east of `u_sram1` that carries the nets between the macros' gap and the
logic. The top's picture leaves out its fill and decap cells; in the controller's they are the
grey between the logic and the macros.

## Targets and measured figures

Figures come from the release run r22 (`runs/r22_antenna_controller_pins.rst`): both levels
built to GDS from a clean checkout of commit `76e8dc5` with `build/` empty and 8 threads by `make
signoff`, which ended `SIGNOFF PASS smem_bank` and `SIGNOFF PASS smem` under the release bars,
with every own check passing, and stopped at the hand-off views; at commit `28b44b9` (the
hand-off rule mended, the new own check `pin-antenna` added, no layout stage redone) the same
checkout wrote the hand-off views, ran `pin-antenna` and ran the controller's sign-off again.
The controller's DEF equals the one built from `c3fe922` on this machine, and it gave the
sign-off figures of its r18 record (setup, hold, power, cell area and wire length). Every
figure that involves the macros rests on their typical-only timing views, so all timing here is
an estimate, and the top's power counts each controller with the figure of its own run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | setup slack at least 0 | bank +1.198 ns, top +0.181 ns (sign-off runs; the top times the controllers by their views); flat across both levels +0.179 ns | r22 |
| hold at ff, 50 ps uncertainty | hold slack at least 0 | bank +0.070 ns, top +0.065 ns (sign-off runs); flat across both levels +0.066 ns | r22 |
| scan shift, 25 MHz | setup slack at least 0 | met in the shift mode of both sign-off runs; top +12.29 ns at ss | r22 |
| controller budgets | one set that holds in all four placed contexts | every group within its budget in flat timing, tightest 7.853 of 8.0 ns (output setup, ss, `u_bank2/scan_out[3]`) and 0.115 ns (input hold, ff, `u_bank0/tbus[29]`) | r22 |
| read latency, every bank | at most 8 cycles, spread 0 | 8 cycles, spread 0 | testbench test=latency |
| peak rate | 4 accesses per cycle | 4.00 | testbench test=workload |
| ten-operation march over every macro and port | at most 24,576 cycles | 20,488 cycles (March C-) | testbench test=march |
| controller outline | 1:2 at 54% utilisation | 839.8 x 1679.6 um, 54% at the floorplan, 61.5% routed | r02, r22, RTL freeze |
| channels between controllers | at most 40 um | 27.2 um | r22 |
| layers | bank met1-met4 (met5 supply), top met1-met5 | both routed with 0 router markers, DRC and LVS clean | r22 |
| port registers | within 0.5 ns of the mean clock arrival | met at both levels; bank 0.358 ns, top 0.182 ns, 0 of 932 over at ss; in the shift mode (1.2 ns) top 1.054 ns over 1,298 | r22 |
| clock slew at registers | at most 150 ps at tt | met at both levels; bank 124.0 ps, top 125.4 ps at worst | r22 |
| slew and capacitance | Liberty and SDC limits | met at both levels | r22 |
| antenna | none | none at either level in the sign-off runs, the top reading each controller input with room for the controller's own wires behind it; at the controller pins, with the controllers' own wires and gates (`make pin-antenna`), 0 of 24,816 gate islands over the limit, the nearest at 86.2% (met3, 344.8 of 400) | r22 |
| static IR drop | 1.5% per level | top 0.84% (VPWR), bank 0.07%, both fed from every met5 pin (optimistic) | r22 |
| power | reported | bank 31.29 mW; top 169.76 mW with its four controllers | r22 |
| spare cells | about 1% to 2% of each level's cells, within about 100 um (controller) and 200 um (top) of every logic cell | controller 384 (1.93%), 89.4 um at worst; top 385 (1.33%), 186.0 um at worst | r22 |
| decap fill | reported | 1.73 nF in each controller, 8.66 nF at the top at tt (estimates) | r22 |
| controller size | about 14,000 cells | 13,588 cells at depth 12 | r01, r22 |
| top size | about 11,000 cells | 18,628 cells synthesised (plan corrected to about 18,000) | r03, r22 |
| top die | set by die cost | 2,491.36 x 3,413.60 um (8.50 mm2), an 800 um center column sized from the routed demand, 10.9% of it covered by the top's 296,995 um2 of cells (spares included, decap and fill not) | r11, r22 |

RTL freeze: commit `e9c1832`. The controller's standard-cell area at freeze is 135,185 um2
(704,262 um2 with its two macros), and 54% utilisation gives the 1:2 outline of 839.8 x 1679.6 um,
1,410,528 um2 of die. Two changes came after the freeze, both at the top: for release 1.1,
`ID[7:0]` comes from eight tie cells, so that a respin on the metal layers can mark itself
(`runs/r18_spares_decap.rst`); for release 1.2, the register unit takes no access while the core
is in reset (`runs/r21_release_1_2.rst`).

## Status

Release 1.3 is commit `28b44b9`, whose release run r22 gave every figure above (its layout
stages are those of `76e8dc5`, built in the same checkout). Both levels are signed off:
`signoff run --release` ended `SIGNOFF PASS smem_bank: 30 passed` (the run repeated at `28b44b9`; the first, at `76e8dc5`, passed 29 with the lock check not applicable from that checkout) and `SIGNOFF PASS smem: 31
passed`, and `make own-checks` passed every row (floorplans and chains, spare cells, scan shift
through all 20 chains, all on the final databases; the four-state reset run; the targets that
`signoff` does not measure; flat timing across both levels in every mode at ss and ff, 96 of 96
rows; the 39 testbench runs), as did `make pin-antenna`, which came in at `fc4fef3` and ran on
the same layouts. `make handoff` wrote every hand-off view at `28b44b9`; at `76e8dc5` it had
stopped on the top's own abstract (below). `signoff/pending` is empty. The release bars
compared each figure with `runs/signoff.csv`, which holds the controller's figures of r18 and
the top's from a development build of r21 (setup +0.185 ns, hold +0.076 ns); r22's top lies
within the 2% that the bars allow, and the record was not renewed.

Release 1.3 mends the antenna rule at the controller pins:
- On the GDS of `c3fe922`, with the metal and gates inside the controllers, the net of
  `u_bank0/req_wdata[144]` reached a side-area ratio of 486 on met3 against 400: the
  controller's own met3 between the pin and its 0.126 um2 gate (a ratio of 367 by itself) shares
  an island with the top's metal at the pin, and neither level's `check_antennas` sees both.
  `check_antennas` does not read LEF partial metal areas on a macro pin, so the controller's
  abstract that the top's flow and sign-off read now states on each input a gate area that
  leaves room for the controller's own wires (`flow/smem/bank_lef.py`), and the top's antenna
  repair takes the rest.
- `make pin-antenna` (in `make own-checks`) measures the ratio of every gate island at the
  controller pins with both levels' shapes; it finds the one fault on a rebuild of `c3fe922`'s
  top and none on r22.
- The top's own hand-off abstract states each input's smallest gate, without room for the top's
  wires behind it (see Open).

The top keeps release 1.1's outline: the 2,491.36 x 3,413.60 um die with the 800.72 um center
column. The narrower 640 um column of the column work is deferred; its flow and record (r20)
are at commit `b341ae2`, and its measuring tools stay (`make top-column-cuts`,
`make top-congestion-map`).

Release 1.2 mends the register read data during a core reset, and restores checks:
- A core reset that met an acknowledge on its way back to `clk_reg` returned the register's
  reset value, or bits of two words, because the core took an access in every cycle of the
  reset and reloaded its read-data register. The register unit now takes no access while the
  core is in reset.
- `rst_reg_n` must also last 5 `clk` cycles, so that a request that it cuts short is done
  before the register port takes the next access; with `clk` slower than `clk_reg` a shorter
  reset lets the port take the late acknowledge for the next access ("Haskovo-SMEM ports and
  registers", Minimum lengths). The 200 ns cover it at the nominal clocks.
- Every testbench run is in a gate (CI and `make own-checks`), with reset and register runs at
  other clock ratios and two new tests (`reset_ack`, `reset_reg_cut`); the scan shift
  simulation and the chain trace run on the final databases of both levels.
- The top's tree stage balances only `clk` registers and also the shift mode's reset-path
  registers, which put the shift mode's port skew at 1.274 ns (limit 1.2 ns) in the first build.

| release | commit | run | setup at ss (bank / top) | hold at ff (bank / top) | power (bank / top) | top clock slew at tt | spares (bank / top) |
|---|---|---|---|---|---|---|---|
| 1.0 | `019254c` | r17 | +1.230 / +0.241 ns | +0.094 / +0.033 ns | 30.28 / 165.72 mW | 117.2 ps | none |
| 1.1 | `0a54baf` | r19 | +1.198 / +0.134 ns | +0.070 / +0.057 ns | 31.29 / 169.95 mW | 129.5 ps | 384 / 385 |
| 1.2 | `3ffbefc` | r21 | +1.198 / +0.217 ns | +0.070 / +0.072 ns | 31.29 / 169.77 mW | 130.2 ps | 384 / 385 |
| 1.3 | `28b44b9` | r22 | +1.198 / +0.181 ns | +0.070 / +0.065 ns | 31.29 / 169.76 mW | 125.4 ps | 384 / 385 |

Open:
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
- The mutant check and the gate-level runs use only the twelve sign-off runs, not the other 27
  runs of `make sim`.
- `test=reset_ack` fails on the unmended RTL only with `clk_reg` slower than four `clk` periods;
  at the nominal clocks the faulty reload came after the register port's own reset in zero-delay
  simulation, and the mixed word of a sample during a reload needs a metastable flop, which no
  simulation here models.
- The scan shift simulation gives flops and latches 1 ns of clock-to-Q; with no delay the final
  netlists race in the simulation where the clock tree puts one buffer more in front of a flop.
  Hold on the chains is timed by the sign-off command.
- Two builds of the same top netlist at 8 threads placed one flop differently, so a rebuild is
  not bit-exact.
- The controller's routed ECO reads only the first pin listed under each net of the antenna
  report, where the top's now reads every pin marked over the ratio; a controller net whose fault
  sits at another pin would keep it through the ECO's guard rounds. The controllers of r18 to
  r21 met the rule, so their ECO was left unchanged.
- The top's antenna stage gives a clock pin a diode and routes the clock net again; that path was
  run only in a test with pins handed to it, where hold at ff fell by 0.027 ns.
- The controller's and the top's ECO scripts repeat a few lines (the antenna report reader and
  the making of a guard buffer); a shared file would serve both, at the cost of a new controller
  build.
- The controller's abstract bounds the room for its own wires on each input with the wires of
  the whole net, island or not, and the net's smallest gate, so the stated areas lean low (down
  to 0.0102 um2 on `req_wdata[144]`, whose top net now carries ten diodes). The same bound leaves
  no area on 33 of the top's own 392 inputs (`clk_reg` among them), so the top's hand-off
  abstract states each input's smallest gate and no room for the top's wires behind it: a
  chip-level check that reads only the abstract does not see those wires. Outputs of either
  abstract state their driver's diffusion as if it joined at the pin.
- `make pin-antenna` covers the nets at the controller pins only, and no metal inside the SRAM
  macros; its side areas come from the databases' merged shapes, not the GDS. On the top of
  `c3fe922` rebuilt here it read 447.0 on the faulty net where the measurement on that
  release's GDS gave 486; the rebuild is not the same database.
- `flow/smem/pin_ratios.py` reads the tech LEF's antenna rules with lines of its own that repeat
  `flow/smem/bank_lef.py`'s reader (`duplicates` lists the pair); sharing one reader would change
  a source of the top's layout stages, which release 1.3 was built without.
- The integration notes keep the figures of release 1.2's run r21 (clock arrivals, budget table,
  IR, spares); r22's are in its record and the table above, and were not copied there.

## Building and testing

The tools are the machine's: Yosys, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts, KLayout, SymbiYosys, Python 3 with pytest, and the sign-off command
`signoff`, which the project needs and does not contain. rumur is needed for `make model` only.

| command | what it does |
|---|---|
| `make test` | the landing checks (this is what CI runs): reference model tests, the sign-off testbench runs, coverage and mutants at both levels, every run of `make sim`, the bank flow through placement with its stage gate, the column cut script on a bad input, early sign-off at both levels, the floorplan targets, the spare cells as placed |
| `make sim` | the 39 testbench runs on the RTL, 36 at the top (some at other clock periods) and three at the bank (`tb/run_bench.sh`, which fails if any run fails) |
| `make model` | the Murphi models of the BIST ownership exchange and the scheduler |
| `make bank-place`, `make top-place` | each level's flow through placement, outputs in `build/` |
| `make bank`, `make top` | each level to GDS and its hand-off views; the top reads the controller's final views once they exist |
| `make signoff` | the release run, outside CI (about two hours on 8 threads): both levels to GDS, `signoff run --release` on each, the project's own checks (`make own-checks`) and the hand-off views |
| `make own-checks` | the project's own checks on the final layouts: floorplan targets and chains, spare cells, decap and revision straps, scan shift through every chain, the four-state reset run, flat timing across both levels, the targets that `signoff` does not measure, every testbench run (`bench-runs`), and the antenna ratios at the controller pins with the controllers' own wires and gates (`pin-antenna`); `make own-faults` feeds each a bad input |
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
