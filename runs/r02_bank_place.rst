Bank controller through placement
=================================

First placement of ``smem_bank`` at depth 12 on its designed floorplan (``make bank-place``):
1:2 outline of 839.8 x 1679.6 um at 54% utilisation at the floorplan, macros R90 on the west
edge with 30 um channels, 567 pins on the east edge, four scan chains stitched by location.
Timing is the placement estimate at ss_100C_1v60 with ideal clocks, 5% OCV (10% on the SRAM's
typical-only view) and 0.4 ns setup uncertainty, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - mode
     - ss setup WNS
     - TNS
     - ff hold WNS
   * - func
     - +2.367 ns
     - 0
     - +0.055 ns
   * - bist
     - +2.367 ns
     - 0
     - +0.055 ns
   * - shift
     - +18.716 ns
     - 0
     - +0.055 ns

The worst func paths are port paths, led by a capture register to ``scan_out[3]`` about 800 um
away, then ``req_issue`` to the lane issue registers (+3.5 ns). The macro address paths have
over 5 ns to spare. Utilisation is 58% after placement (799,374 um2 of design area, macros
included).

Two problems were met and fixed in the placement script. Repair estimates route wires straight
over the macros, so repair buffers landed on them and legalisation moved some of them up to
200 um; a second repair after legalisation clears the slews. Plain repair strung the fanout of
``scan_en`` into a nine-deep chain at -3.2 ns; ``repair_design -pre_placement`` builds a tree
instead. The 128 capture flops are held beside their macro pins during global placement, at most
12.4 um from each dout pin.

Not run at this stage: global route, clock tree, IR drop. The logic packs at density 0.6 in the
north-east near the pins while the south-east is nearly empty, which global routing must judge.
