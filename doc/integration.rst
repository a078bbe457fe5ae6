Haskovo-SMEM integration notes
==============================

Haskovo-SMEM (``smem``) is a 16 KB banked SRAM with four 64-bit requester
ports, a 32-bit register port and a built-in memory self-test, hardened in
sky130hd for 75 MHz. It is delivered as one hard block of
2091.16 x 3413.60 um (7.14 mm2) with every pin on its south edge. The ports,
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

Resets
------

``rst_n`` resets the core and ``rst_reg_n`` the register port. Both are
active low and may be asserted asynchronously. The block synchronises them
itself, so the SoC needs no reset synchroniser of its own for them.

* Hold each reset low for at least 200 ns with both clocks running. For
  ``rst_n`` that is 15 ``clk`` cycles and 4 ``clk_reg`` cycles.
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

The block is timed with these external delays, each taken relative to the
clock at the block's pin. The SoC's own paths to and from the pins must fit
within them. Every input is driven by a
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

The minimum input delay is 0 on every port, so an input must not change
before the clock edge at the pin. Every requester and register output comes
straight from a register. The register port's pins are synchronous to
``clk_reg``.

A register access takes about 4 ``clk_reg`` cycles plus 3 ``clk`` cycles from
``reg_req`` to ``reg_ack`` while the core is running, about 240 ns at the
nominal clocks. The port has no time-out, so a master that needs one must
provide it. ``reg_rdata`` is loaded at every acknowledge and holds its value
until the next one.

Pin placement
-------------

Every pin is on the south edge, on met2 and met4, within the 1,000.36 um center
column at the middle of that edge. The requester ports, the register port,
clocks, resets and scan ports all share it. The pin order is delivered with
the LEF and should be matched by the SoC's routing channel to the
interconnect.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``. Its top-level grid is
met1 rails with met4 and met5 straps, and its met5 straps continue those of
the four bank controllers over the SRAM supply rings. The SoC grid should
connect to the block's met4 and met5 straps along their length and carry them
on, rather than feed it from the edge alone. The block's own static IR-drop
share is 3% per rail, counted from its straps, with each of the eight SRAM
macros taken as 5 mW. The SoC's grid drop comes on top of that.

Hand-off views
--------------

``make handoff`` (planned) builds the views below into ``build/handoff/``.
They are built from the final routed database, and the README states
whether that database is signed off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Full layout of ``smem``
   * - LEF
     - Abstract of ``smem``, with the pin order, and of the ``smem_bank``
       controller
   * - Liberty
     - Timing model of ``smem`` at the slow, typical and fast corners
   * - Netlist
     - Gate-level Verilog of ``smem`` and ``smem_bank`` with scan
   * - SPEF
     - Extracted parasitics for every level
   * - SDC
     - Constraints of the ``func``, ``bist`` and ``shift`` modes, with the
       port budgets above

The timing reports of the sign-off run go with these views.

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
through the bank controllers and hold 1,178 or 1,179 flops each. The lengths
of the top's chains 16 to 19 come from scan insertion and are given with the
hand-off views.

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
   more failures were found than stored.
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
