Register read data through a core reset, restored checks, and the release run of release 1.2
============================================================================================

A core reset that met an acknowledge on its way back to ``clk_reg`` could return the register's
reset value, or bits of two words, instead of the word read. r21 mends that in ``smem_regs``,
lays the top out again on release 1.1's outline (the 800 um center column; the 640 um column of
r20 is deferred and stays at commit ``b341ae2``), restores the checks that had no gate, and
makes the release run. The controller does not change: its sign-off run on this machine gave
the figures of its r18 record.

The fault
---------

``smem_regs`` took an access whenever the synchronised request level was 1 and ``ack_to_reg``
was 0. A core reset holds ``ack_to_reg`` at 0, while ``req_seen`` stays 1 until the
``clk_reg`` side enters reset two ``clk`` plus two ``clk_reg`` cycles after ``rst_n`` falls.
So the read-data register, whose clock gate was enabled by ``access`` alone, reloaded the read
multiplexer in every ``clk`` cycle of the reset, by then showing the register's reset value, and
an acknowledge already crossing loaded ``reg_rdata`` from it. ``access`` now also needs the core
out of reset, so ``read_data`` loads only in the access cycle before ``ack_to_reg`` rises, which
is what the crossing waiver of the sign-off configuration states.

``test=reset_ack`` asserts ``rst_n`` at several points of every ``clk_reg`` cycle of the
acknowledge crossing, for a read of ``MARCH_ELEMENT4`` and a write of ``BIST_BACKGROUND``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Clocks (``clk`` / ``clk_reg``)
     - RTL before the mend
     - RTL after
   * - 13.333 / 50 ns
     - pass
     - pass
   * - 13.333 / 75 ns
     - FAIL (``reg_rdata 00000097 ..., expected 00000fca``)
     - pass
   * - 13.333 / 100, 137.8, 200 ns
     - FAIL (8, 12 and 24 errors)
     - pass
   * - 80 / 50 ns
     - pass
     - pass

At the nominal clocks the reload comes at the fourth ``clk`` edge after the core synchroniser's
output falls and the register port's reset at the second ``clk_reg`` edge, so zero-delay
simulation never samples the reset value there; the mixed word of a sample during the reload
needs a metastable flop. The test therefore fails before the mend only with ``clk_reg`` slower
than four ``clk`` periods.

The register-port reset and the clock ratios
--------------------------------------------

With the reset and register runs repeated at other clock ratios, two statements of the
specification had to change. ``rst_reg_n`` drops ``req_to_core`` at once, and the core can still
take a request that the reset cut short if its synchroniser caught the level. If the register
port leaves reset and starts the next access before that late acknowledge has arrived, it takes
the acknowledge for the new access. ``test=reset_reg_cut`` shows it: with ``rst_reg_n`` held
200 ns at ``clk`` 160 ns it fails with::

    BENCH FAIL at 26005.710 ns, edge 163: read of register 04 at the release of a 200.0 ns rst_reg_n that fell 35.0 ns after the take edge of a read of 0c: reg_rdata 00000570 (the word of the cut read), expected f4fbb10f

and in the write case the write is lost, because the early acknowledge lets the master reload the
hold registers before the core has done the write. Failures stopped between 290 and 310 ns at
``clk`` 160 ns and between 230 and 260 ns at 120 ns. ``rst_reg_n`` must now also last 5 ``clk``
cycles, and the test passes at that length at ``clk`` 80, 120 and 160 ns. The design is not
changed for this, since the 200 ns cover it at the nominal clocks.

The bound on the handshake's length as first written (5 ``clk_reg`` plus 4 ``clk`` cycles from
``reg_req``) failed for back-to-back accesses, 824.8 ns against 742.3 ns at ``clk_reg``
137.8 ns: an access raised while the previous handshake clears waits for it. The specification
now allows up to 4 ``clk`` plus 3 ``clk_reg`` cycles more in that case, as for the first access
after a reset.

The top rebuilt
---------------

The first top, built from ``ce62b9b`` with release 1.1's scripts, failed sign-off on one item::

    FAIL  clocks       23 of 24 items passed, 328 s
            fail port_skew/shift/ss_100C_1v60/clk: 1.2739 ns (at most 1.2), u_regs/g_march[4].element_q[8]$_SDFF_PN0_/CLK at 4.155, mean 5.429; 40 of 1298 port registers over

With ``test_mode`` set, ``rst_n`` reaches registers through their reset logic, so the shift mode
counts them as port registers, and release 1.1's tree stage never looked at them (1.173 ns in
r19). The tree stage of the column work, which balances only ``clk`` registers and adds the
shift mode's reset-path registers with a 0.9 ns window, was taken over unchanged (``7314206``).
Its log on the rebuilt top::

    ports: 932 port registers, 398 more in the shift mode, 3076 clk registers
    ports: round 1, 3 gates moved, 8 leaf nets delayed
    ports: round 2, 0 gates moved, 2 leaf nets delayed

That development build, rebuilt from its tree stage, passed ``signoff run signoff/smem.toml -j 8
--record`` (``SIGNOFF PASS smem: 29 passed``, lock not applicable outside the project's folder)
with setup +0.185 ns at ss and hold +0.076 ns at ff, and that record is in ``runs/signoff.csv``.
The release run's top is not the same database: one flop of the scheduler
(``u_sched/g_lane[1].wdata_q[54]``) was placed flipped (``S`` against ``FS``) in one of the two
placements of the same netlist, and every stage after differs. Its figures agree with the record
within the 2% that the release bars allow.

Checks restored
---------------

* Every run of ``make sim`` is in a gate: CI runs ``tb/run_bench.sh`` and ``make own-checks``
  runs it as ``bench-runs``; 39 runs, all passing on the mended RTL. ``make
  bench-runs-fault`` puts the old ``access`` line back in a copy of the RTL and must see
  ``test=reset_ack +seed=17`` fail.
* The scan shift simulation and the chain rows of the floorplan checks run on each level's
  final database in ``make own-checks``. With no delay at all, a flop one clock-tree buffer
  deeper than the flop before it took the new bit in the same edge (controller chain 3 came out
  7 cycles short), so the simulation now gives flops and latches 1 ns of clock-to-Q. Hold on
  the chains is timed by the sign-off command. On the final databases every chain passes: the
  controller's hold 1,186 or 1,187 flops, the top's chains 16 to 19 hold 1,024, 1,024, 1,024 and
  79. ``check-floorplan-fault`` gains a database with one scan input left open.

The release run
---------------

Both levels were built to GDS in a clean checkout of ``7314206`` with ``build/`` empty and 8
threads (73 minutes, both levels' flows in turn). The checkout then moved to ``3ffbefc``, which
adds the restored checks, the specification's corrections and the top's record, none of them a
source of a layout stage, and ``make signoff`` there redid no stage (``Nothing to be done for
'top'``) and took 35 minutes::

    SIGNOFF PASS smem_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS smem: 31 passed; not applicable: frozen, rebuilt, faults
    ... own checks: 36, 34, 17, 21, 6, 31, 18, 41 and 96 rows, 0 failed; 39 passed, 0 failed

``make handoff`` in the same run wrote every view, and the pin order equals
``doc/pin_order_smem.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r19)
     - Development build (record)
     - Release 1.2 (r21)
   * - Top setup at ss (sign-off)
     - +0.134 ns
     - +0.185 ns
     - +0.217 ns
   * - Top hold at ff (sign-off)
     - +0.057 ns
     - +0.076 ns
     - +0.072 ns
   * - Flat setup at ss / hold at ff
     - +0.133 / +0.062 ns
     - not run
     - +0.209 / +0.070 ns
   * - Shift-mode port skew, clk, ss
     - 1.173 ns
     - passed (not read)
     - 1.022 ns
   * - Top clock slew at tt
     - 129.5 ps
     - passed (not read)
     - 130.2 ps
   * - Tightest controller budget (output setup, ss)
     - 7.744 of 8.0 ns
     - not run
     - 7.762 of 8.0 ns (``u_bank2/scan_out[3]``)
   * - Top power
     - 169.95 mW
     - 169.77 mW
     - 169.77 mW
   * - Top cell area
     - 296,318 um2
     - 296,937 um2
     - 296,881 um2

The record's setup and the release run's differ by 0.032 ns, within the 2% of the period
(0.267 ns) that the release bars allow. Flat timing on the first rebuilt top (``ce62b9b``, before
the tree-stage change) had also passed, 96 rows, with the tightest output budget at 7.755 ns.


Not checked
-----------

* The mixed word of a ``reg_rdata`` sample during a reload needs a metastable flop, which the
  simulation does not model; the mend removes the reload, and the bench checks the word.
* The development build and the release run placed one flop differently from the same netlist,
  so a rebuild at 8 threads is not bit-exact here; the figures agree within the release bars.
