Haskovo-SMEM integration notes
==============================

Haskovo-SMEM (``smem``) is a 16 KB banked SRAM with four 64-bit requester
ports, a 32-bit register port and a built-in memory self-test, hardened in
sky130hd for 75 MHz. It is delivered as one hard block of
2491.36 x 3413.60 um (8.50 mm2) with every pin on its south edge. The ports,
registers and the behaviour at them are specified in "Haskovo-SMEM ports and
registers". These notes cover what the SoC must provide and what it
receives.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional period
     - Scan shift period
     - Notes
   * - ``clk``
     - 13.333 ns (75 MHz)
     - 40 ns
     - Core, requester ports and BIST
   * - ``clk_reg``
     - 50 ns (20 MHz)
     - 40 ns
     - Register port, asynchronous to ``clk``

The block makes no assumption about the phase or ratio of the two clocks in
functional use. Both must run whenever either reset is asserted.
``clk_reg`` may stop while ``reg_req`` and ``reg_ack`` are 0.

The port budgets count from the mean clock arrival at the block's registers,
so the SoC sees the clock as it arrives inside (Port timing gives that arrival
at each corner). In the routed block (release run r21, ``make targets``)
``clk`` takes a mean of 5.676 ns from the pin to the top's registers and the
controllers' clock pins at ss (2.313 to 6.538 ns over 3,076) and 2.038 ns at
ff. Every one of the top's 932 port registers lies within 0.5 ns of the
sign-off mean (0.238 ns at worst at ss). A ``clkbuf_16`` beside the ``clk`` pin
is the pin's only load.

Resets
------

``rst_n`` resets the core and ``rst_reg_n`` the register port. Both are
active low and may be asserted asynchronously. The block synchronises them
itself, so the SoC needs no reset synchroniser of its own for them.

* Hold each reset low with both clocks running for at least 200 ns, and at
  other clock periods for at least the longest of its counts: 15 ``clk``
  cycles and 4 ``clk_reg`` cycles for ``rst_n``, 4 ``clk_reg`` cycles and
  5 ``clk`` cycles for ``rst_reg_n``.
* The two resets may be asserted and released in either order.
* ``<p>_req_ready`` falls 5 or 6 ``clk`` cycles after ``rst_n`` falls and
  rises 6 or 7 cycles after ``rst_n`` rises. A request may be offered from
  the first cycle it is 1.
* The register port accepts an access 2 or 3 ``clk_reg`` cycles after both
  ``rst_reg_n`` and the core reset have been released. A master may hold
  ``reg_req`` at 1 through the reset and wait for ``reg_ack``.
* ``rst_n`` also resets the register port. An access that was under way when
  it fell must be restarted.
* ``rst_reg_n`` alone leaves the requester ports, the SRAM contents and a
  running BIST untouched, so the SoC may use it to recover the register port
  on its own.
* In functional use the resets are timed only from the pin to their
  synchroniser, within one period of its clock, and their release has no
  hold or removal requirement. In shift mode (``test_mode`` at 1) each reset
  goes straight to the registers' reset pins and is timed like the scan
  inputs below, with 40% of the 40 ns shift period.

Port timing
-----------

The block is timed with these external delays, each counted from the clock
edge as it arrives at the block's port registers, which is the mean arrival
in the second table, and not from the edge at the pin. The SoC's own paths to
and from the pins must fit within them. Every input is driven by a
``sky130_fd_sc_hd__buf_2`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left for the SoC
   * - Requester ports (``cpu0_``, ``cpu1_``, ``dma_``, ``net_``)
     - ``clk``
     - 5.3 ns
     - 6.0 ns
     - 5.3 ns to reach an input, 6.0 ns from an output
   * - Register port (``reg_``)
     - ``clk_reg``
     - 22 ns
     - 22 ns
     - 22 ns each way
   * - Scan ports (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``)
     - both, shift mode
     - 16 ns
     - 16 ns
     - 40% of the 40 ns shift period each way

.. list-table:: Mean clock arrival after the edge at the pin (release run r21, sign-off)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - ss
     - tt
     - ff
   * - ``clk``
     - 5.41 ns
     - 2.99 ns
     - 1.94 ns
   * - ``clk_reg``
     - 1.26 ns
     - 0.68 ns
     - 0.45 ns

A budget taken from the pin is therefore short by that arrival on every path.
An output of ``clk`` leaves 6.0 ns before the next edge counted at the port
registers, so at ss it is valid 5.41 + 7.33 = 12.74 ns after the edge at the
pin. The minimum input delay is 0 on every port, counted from the same
arrival, so an input must not change before the clock edge at the pin plus
the arrival of its clock at the corner in question (1.94 ns for ``clk`` and
0.45 ns for ``clk_reg`` at ff, 5.41 ns and 1.26 ns at ss). Every requester and
register output comes straight from a register. The register port's pins are
synchronous to ``clk_reg``.

The time from ``reg_req`` to ``reg_ack`` of a register access, and its
longer cases, are given in "Haskovo-SMEM ports and registers", section
"Handshake". The port has no time-out, so a master that needs one must
provide it and size it from that section. ``reg_rdata`` is loaded at every
acknowledge and holds its value until the next one.

Controller budgets in the four contexts
---------------------------------------

The four bank controllers are one hardened block, placed as ``u_bank0`` (R0),
``u_bank1`` (MY), ``u_bank2`` (MX) and ``u_bank3`` (R180), with one set of
port budgets. In ``func`` and ``bist`` every controller input and output
leaves 8.0 ns of the 13.333 ns period to the top. In ``shift`` the inputs get
65% and the outputs 50% of the 40 ns period. The minimum delay is 0 ns on
every port. The north pair (``u_bank2`` and ``u_bank3``) is the farthest from
the south edge.

Flat timing (``make flat-timing``) reads the top with the four controller
netlists and measures how much of each budget every placed context takes.
Each figure counts from the controller's own reference register, the one
nearest the mean clock arrival of its registers, as the controller's
constraints do, and each cell gives the worst port of its group.

* Setup at ss: for an input, the latest arrival at the controller's first
  cell; for an output, the time that the top needs after the controller's
  output buffer. Both must stay within the budget.
* Hold at ff: for an input, how long after the reference edge its earliest
  change arrives, which must be at least the minimum delay. For an output,
  how long after the reference edge the top needs it held, which must be at
  most the minimum delay.

The table is written by ``signoff/scripts/flat_timing.py`` (``budgets.rst``
in the flat run's folder), here from the release run r21.

.. Generated by signoff/scripts/flat_timing.py from top build/top/6_final.odb, controller build/bank/6_final.odb, in the release run r21.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 11 11 11 11

   * - Mode
     - Budget group
     - Check
     - Budget (ns)
     - ``u_bank0``
     - ``u_bank1``
     - ``u_bank2``
     - ``u_bank3``
   * - func
     - inputs (408 ports)
     - setup, ss
     - at most 8.000
     - 7.187
     - 7.082
     - 7.206
     - 7.104
   * - func
     - inputs (408 ports)
     - hold, ff
     - at least 0.000
     - 0.145
     - 0.128
     - 0.294
     - 0.197
   * - func
     - outputs (158 ports)
     - setup, ss
     - at most 8.000
     - 6.529
     - 6.579
     - 7.762
     - 7.673
   * - func
     - outputs (158 ports)
     - hold, ff
     - at most 0.000
     - -0.325
     - -0.318
     - -0.247
     - -0.268
   * - bist
     - inputs (408 ports)
     - setup, ss
     - at most 8.000
     - 7.187
     - 7.082
     - 7.206
     - 7.104
   * - bist
     - inputs (408 ports)
     - hold, ff
     - at least 0.000
     - 0.145
     - 0.128
     - 0.294
     - 0.197
   * - bist
     - outputs (158 ports)
     - setup, ss
     - at most 8.000
     - 6.529
     - 6.579
     - 7.762
     - 7.673
   * - bist
     - outputs (158 ports)
     - hold, ff
     - at most 0.000
     - -0.325
     - -0.318
     - -0.247
     - -0.268
   * - shift
     - inputs (408 ports)
     - setup, ss
     - at most 26.000
     - 21.464
     - 21.521
     - 21.465
     - 21.529
   * - shift
     - inputs (408 ports)
     - hold, ff
     - at least 0.000
     - 0.145
     - 0.128
     - 0.294
     - 0.197
   * - shift
     - outputs (158 ports)
     - setup, ss
     - at most 20.000
     - 17.196
     - 17.246
     - 18.429
     - 18.339
   * - shift
     - outputs (158 ports)
     - hold, ff
     - at most 0.000
     - -0.325
     - -0.318
     - -0.247
     - -0.268

Every figure fits its budget in every context. The tightest are the output
setup at ss, 7.762 of 8.0 ns at ``u_bank2/scan_out[3]``, and the input hold
at ff, 0.128 ns at ``u_bank1/tbus[10]``; the top's ECO puts a delay cell in
front of each controller input that would come less than 0.05 ns after the
controller's reference at ff (31 test-bus inputs in r21). The controllers'
registers are clocked level with the top's port registers (mean arrival 5.438
to 5.444 against 5.410 ns at ss, 1.955 to 1.958 against 1.942 ns at ff). In run r09, whose tree reached the
controllers about 1.9 ns (ss) before the top's registers, the ``scan_in``
inputs took up to 8.8 ns and the top needed the outputs held up to 0.74 ns at
ff, and both broke their budgets.

Pin placement
-------------

Every pin is on the south edge, on met2 and met4, within the 800.72 um center
column at the middle of that edge. The requester ports, the register port,
clocks, resets and scan ports all share it. The pin order is delivered with
the LEF and should be matched by the SoC's routing channel to the
interconnect.

Power
-----

The block has one supply pair. Its supply pins are named ``VPWR`` and
``VGND`` after the standard cells' rails, and inside each controller the
SRAM macros' ``vccd1`` and ``vssd1`` join them. Its top-level grid is
met1 rails with met4 and met5 straps, and its met5 straps continue those of
the four bank controllers over the SRAM supply rings. The SoC grid should
connect to the block's met4 and met5 straps along their length and carry them
on, rather than feed it from the edge alone. The block's own static IR-drop
share is 3% per rail, counted from its straps, with each of the eight SRAM
macros taken as 5 mW. The SoC's grid drop comes on top of that.

The 3% is split evenly between the levels: 1.5% per rail for the top's grid
and 1.5% for the controller's. Sign-off's drop analysis feeds each level over
its met5 supply pins along their whole length (the entry points the figures
assume): at the top, the met5 straps that cross the center column every
54.4 um and those that run on over the controllers; in the controller, its
own met5 straps. A SoC grid that touches the block at fewer points sees more
drop than these figures.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Level (run)
     - Limit per rail
     - ``VPWR`` drop
     - ``VGND`` drop
   * - ``smem`` (r21)
     - 1.5%
     - 0.836% (15.1 mV)
     - 0.541% (9.7 mV)
   * - ``smem_bank`` (r21)
     - 1.5%
     - 0.073% (1.3 mV)
     - 0.074% (1.3 mV)

The two add up to at most 0.91% per rail against the 3% share. The SRAM
macros' power is taken at 5 mW each, with typical-only views, so these drops
are estimates.

Spare cells, decap and revision straps
--------------------------------------

Both levels carry
spare cells for a fix on the metal layers alone. They stand
in small groups, placed fixed after global placement, and every name begins
with ``spare_NN_`` (``NN`` numbers the group). Each controller holds
64 groups of two kinds that alternate over its rows, and the top
holds 44 in the center column and the channels between the
controllers. Every logic cell lies
within 89.4 um of a controller group and within 186.0 um of a top
group (``check-spares``, release run r21).

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Group
     - Count
     - Cells
   * - Controller, kind A
     - 32
     - tie, ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``sdfrtp_4``
   * - Controller, kind B
     - 32
     - tie, ``buf_4``, ``buf_16``, ``dlygate4sd1_1``, ``clkbuf_16``,
       ``diode_2``
   * - Top, kind A
     - 11
     - tie, 2 ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``buf_4``,
       ``sdfrtp_4``
   * - Top, kind B
     - 33
     - tie, ``inv_2``, ``nand2_2``, ``nor2_2``, ``mux2_2``, ``buf_8``,
       ``dlygate4sd1_1``, ``clkbuf_8``, ``diode_2``

Each group's ``conb_1`` (``spare_NN_tie``) drives ``spare_NN_lo``, which
holds every input of the group's gates, its diode and its flop's ``D``, and
``spare_NN_hi``, which holds the flop's ``RESET_B`` (kind A only). The gate outputs are
open. A fix takes a gate into use by cutting its inputs from the tie net and
wiring them and its output on the metal layers, and a hold fix does the same
with the delay cell. The gates, tie cells and tie nets are dont_touch, so no
repair has sized, buffered or removed them; a metal ECO must lift that
setting for the cells that it uses. The spare flops are on the ``clk`` tree
and in the scan chains already (``scan_en`` on ``SCE``, the chain on ``SCD``
and ``Q``), so a flop taken into use needs only its ``D``, its reset and its
``Q`` load rewired. A later frozen-layout check lists ``spare*`` as the cells
that may change.

The white space of both levels holds the kit's decap cells (``decap_3`` to
``decap_12``), placed before detailed routing, about 1.73 nF in each
controller and 8.66 nF at the top at tt. These capacitances come from
ngspice runs of the kit's cell netlists (``flow/common/decap_cap.tsv``) and
are estimates. Plain fill remains in the two sites kept clear beside each
logic cell and in gaps under three sites, about 11% in each controller and 4% at the top of the white
space. The hand-off netlists keep the decap cells, and leave out fill and
taps.

``ID[7:0]``, the revision (0x01), comes from eight tie cells in the register
unit, ``u_regs/g_revision[b].g_high.u_strap`` for a bit at 1 and
``u_regs/g_revision[b].g_low.u_strap`` for a bit at 0, each driving its bit
from ``HI`` or ``LO`` with the other output open. A respin on the metal
layers sets a new revision by moving each changed bit's wire to the other
output of its own tie cell, one connection a bit. The controllers have no
register, and a respin of a controller changes the top's GDS as well, so the
top's ``ID`` marks a change at either level. ``ID`` reads 0x534D0001 in
releases 1.1 and 1.2, which were laid out in full, not respun on the metal
layers.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final routed databases in ``build/top/`` and ``build/bank/`` into ``build/handoff/smem/`` and ``build/handoff/smem_bank/``. A view that can't be written stops it with an error. It takes about 5 minutes on two cores, and the README states whether the databases are signed off. ``HANDOFF_TOP_BUILD`` and ``HANDOFF_BANK_BUILD`` point it at other databases, and ``HANDOFF_OUT`` moves the views.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Files, where ``<level>`` is ``smem`` or ``smem_bank``
   * - GDS
     - ``<level>.gds``. The top's holds the controllers and the SRAM macros.
   * - Netlist
     - ``<level>.v``, and ``<level>_power.v`` with the ``VPWR`` and ``VGND`` connections. Fill and tap cells are left out.
   * - LEF
     - ``<level>.lef``, the abstract with signal pins, obstructions, the met5 supply pins and antenna values on each signal pin: on an output, the gate and diffusion areas of the cells on its net; on an input of ``smem_bank``, a gate area that leaves room for the controller's own wires between the pin and its gates, so that a check that reads only the pin's areas holds the ratio of the whole island (``flow/smem/bank_lef.py`` gives the rule); on an input of ``smem``, the smallest gate on its net, with no room for the top's own wires, which the abstract does not state
   * - Liberty
     - ``<level>_<corner>.lib`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - SPEF
     - ``<level>_<corner>.spef``, extracted by OpenRCX with the PDK's maximum, nominal and minimum rules
   * - SDC
     - ``<level>_<mode>.sdc`` for ``func``, ``bist`` and ``shift``, the constraints as read on the layout, with the port budgets
   * - Pin order
     - ``pin_order_<level>.csv`` (pin, direction, edge, layer and position), also kept in ``doc/`` and updated by ``make pin-order``

Each top timing model is written in an OpenROAD session of its own corner, from the functional constraints with the test pins free, so that it carries the arcs of every mode. The constraints set no driving cell there, because the parent adds its own. The controller's models, abstract and parasitics are the ones the top was built and signed off with.

``build/handoff/reports/`` holds the setup and hold WNS and TNS and the worst paths of each level, mode and corner, with every WNS and TNS in ``summary.rpt`` and every view and its size in ``views.rpt``. These figures come from the hand-off's own extraction, so they can differ from the sign-off run by a few picoseconds (+0.209 ns against +0.217 ns for the top's setup at ss, and +0.073 ns against +0.072 ns for its hold at ff, in the release run r21). The SRAM has only a typical timing view, so all of them are estimates.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - Functional
     - 0
     - 0
     - Normal traffic and BIST runs
   * - Scan shift
     - 1
     - 1
     - Both clocks at 40 ns. The SRAMs are deselected.
   * - Scan capture
     - 1
     - 0
     -

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
While ``test_mode`` is 1 every reset is taken straight from its pin, so the
tester controls ``rst_n`` and ``rst_reg_n`` directly. Chains 0 to 15 run
through the bank controllers and hold 1,186 or 1,187 flops each, spare flops
included. The top's own chains 16, 17 and 18 hold 1,024 flops each, and chain
19, the ``clk_reg`` domain, 79 (``make scan-sim-top`` on the release run
r21). A full load or unload therefore takes 1,187 shift cycles, 47.5 us at
the 40 ns shift period. Shift with ``test_mode`` and ``scan_en`` at 1
and both clocks running at the same 40 ns period; capture with ``scan_en`` at
0. ``make scan-sim-top`` shifts a pattern through all 20 chains of the final
netlists of both levels, with the hold buffers, spare flops and ECO cells
that routing and its repairs added, and compares it at ``scan_out``.

Key-on self-test
----------------

The BIST runs from the register port in functional mode. After reset the
program registers hold March C- and every bank is enabled, so a full test
needs one write, a status poll and the reads of any failures.

#. Write 0x000000F1 to ``BIST_CTRL`` (index 0x01). This sets ``BANKS`` to all
   four banks and starts the run.
#. Read ``BIST_STATUS`` (index 0x02) until ``DONE`` (bit 1) is 1. With the
   requesters idle, a March C- run over all banks takes 20,488 ``clk``
   cycles, 273 us at 75 MHz, against the specification's limit of 24,576
   cycles (328 us). Traffic queued at a bank when the run starts adds its
   drain time.
#. If ``FAIL`` (bit 2) is 1, read ``FAIL_COUNT`` (bits [12:8]) and
   ``MACRO_FAIL`` (bits [23:16]), then ``FAIL_LOG0`` (index 0x10) onward for
   as many records as ``FAIL_COUNT`` gives. ``OVERFLOW`` (bit 13) shows that
   more failures were found than stored. Each record gives the SRAM, its port,
   the row, the lane, the bank and the march element of one failing read; the
   fields and a worked example of a stuck bit are in "Haskovo-SMEM ports and
   registers", section Fail log.
#. Initialise the memory. The contents of every tested bank are undefined
   after a run, and also after a run cut short by ``rst_n``.

Requests to a bank under test wait until the run ends, and they hold up every
later request of their port. The requesters should therefore stay idle during
a key-on run, or use only banks left out of ``BANKS``.

Caveat
------

The SRAM macro is characterised only at the typical corner (tt, 1.8 V,
25 C). Every figure that rests on its timing, including the macro paths at
the slow and fast corners and the Liberty model of the block, is an estimate.
The sign-off timing applies a 10% margin to the macro views on top of the 5%
OCV of the rest of the design.

Open misses
-----------

None at sign-off: the release run r21 passed the sign-off command at both
levels with the release bars, and every own check, flat timing included.
The limits that the figures above carry are the typical-only macro views
(this section's caveat) and the IR drop's ideal sources at the met5 pins
(section Power).
