Queue depth from the first synthesis
====================================

The bank's queue depth was left open in the plan (8 planned, 4 to 12 accepted) and is set from the
first synthesis to the depth whose controller comes nearest 14,000 cells. The bank was synthesised
at three depths with a plain Yosys mapping while the RTL was written, then at depths 8 and 12 with
the ORFS synthesis of ``flow/smem_bank/config.mk`` (``make bank-synth``).

.. list-table::
   :header-rows: 1

   * - depth
     - Yosys cells
     - ORFS cells (2 SRAMs included)
     - ORFS logic cells, no buffers
     - flops
     - cell area (tt), um2
   * - 4
     - 4,694
     - not run
     - not run
     - 2,150
     - 60,003 (Yosys)
   * - 8
     - 6,830
     - 10,719
     - 10,138
     - 3,394
     - 103,351
   * - 12
     - 8,861
     - 13,590
     - 12,943
     - 4,714
     - 135,256

The ORFS counts include its clock gates, ties and the buffers of its own mapping, which the plain
mapping leaves out. Depth 12 comes within 3% of the planned 14,000, so ``QUEUE_DEPTH`` is 12 in
``rtl/smem_pkg.sv``. The plan's note that the units count to 8,000 to 10,000 cells at depth 12
matches the plain mapping, and the ORFS figure is the one that sizes the floorplan.

Depth 12 gives 4,714 flops, so the four bank chains hold 1,178 or 1,179 flops each, under the
1,200 of the plan.
