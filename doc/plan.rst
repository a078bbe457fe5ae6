Haskovo-SMEM implementation plan
================================

Haskovo-SMEM is a 16 KB banked SRAM for four requesters in sky130hd at 75 MHz.
Words interleave over four banks by address bits [1:0]. Each bank is a
hardened controller (``smem_bank``) that drives two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros as one 512 x 64 bank, using both
the RW and the R port of each macro. The top (``smem``) places the controller
four times and holds the port units, the scheduler and crossbar, the register
unit, the BIST engine and the fail capture. What the block does at its pins
is specified in "Haskovo-SMEM ports and registers". This plan says how it
is built.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Unit
     - Module
     - Place and job
   * - Port units
     - ``smem_port`` (four)
     - South edge. Two-entry input skid buffer, head to the scheduler,
       response output register.
   * - Scheduler
     - ``smem_sched``
     - Die center. Shadow of every bank queue, per-port order lists,
       round-robin arbitration, request lanes, BIST grant.
   * - Response crossbar
     - ``smem_rsp_xbar``
     - Die center. Routes the two response lanes of each bank to the ports
       with the scheduler's tag pipeline.
   * - Register unit
     - ``smem_reg_if`` (``clk_reg``), ``smem_regs`` (``clk``)
     - South edge and die center. Four-phase crossing and register file.
   * - BIST engine
     - ``smem_bist_engine``
     - Die center. Runs the march program and drives the test bus.
   * - Fail capture
     - ``smem_fail_capture``
     - Die center. Collects fail records, keeps the log and status.
   * - Resets
     - ``smem_reset``
     - Die center. Synchronisers and the core reset pipeline.
   * - Bank controller
     - ``smem_bank`` (``u_bank0`` to ``u_bank3``)
     - The hardened partition, see below.

Clock gates, synchronisers and macros sit behind the wrappers
``smem_clock_gate``, ``smem_sync`` (with ``smem_sync_clear`` for the reset
release) and ``smem_sram``. Common constants live in ``smem_pkg``.

Bank controller
~~~~~~~~~~~~~~~

Inside ``smem_bank`` the work splits into four units. ``smem_bank_queue``
holds one queue of ``QUEUE_DEPTH`` entries per port (12, see Queue depth and
cell counts) and picks what each port issues. ``smem_bank_issue`` applies the
port rule and drives the functional leg of the macro inputs.
``smem_bank_bist`` is the BIST interface unit, which maps test addresses and
data, drives the test leg and compares read data. ``smem_bank_read`` holds the
read capture registers, the forwarding mux and the response register. The two
macros are ``u_sram0`` (word bits [31:0]) and ``u_sram1`` (bits [63:32]), each
a ``smem_sram`` with the macro inside as ``u_macro``. Functional writes use
``wmask`` 4'b1111 on both macros.

The bank's copy of ``bist_own`` (``bist_own_q``) selects the leg that drives
the macro pins. The macros are deselected while ``scan_en`` is 1.

Every input is registered at the bank input (stage t+2) and every output
comes from the bank response register (stage t+5). The vectors are flat and
packed.

.. list-table:: Controller inputs
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Contents
   * - ``clk``, ``rst_n``
     - 1, 1
     - ``rst_n`` is already synchronised and pipelined by the top
   * - ``scan_en``, ``test_mode``
     - 1, 1
     -
   * - ``scan_in``
     - 4
     - Chains 4b to 4b+3 of the top
   * - ``req_valid``
     - 4
     - Lane p carries port p's new request for this bank (push or direct
       issue)
   * - ``req_write``
     - 4
     -
   * - ``req_row``
     - 36
     - Lane p in [9p+8:9p]
   * - ``req_wdata``
     - 256
     - Lane p in [64p+63:64p]
   * - ``req_id``
     - 16
     - Lane p in [4p+3:4p]
   * - ``req_issue``
     - 4
     - Issue port p's oldest request here, the queue head if queue p holds
       one, otherwise the lane
   * - ``bist_own``
     - 1
     - The bank belongs to the BIST engine
   * - ``tbus``
     - 80
     - Test bus

.. list-table:: Controller outputs
   :header-rows: 1
   :widths: 40 14 46

   * - Port
     - Width
     - Contents
   * - ``rsp_rw_valid``, ``rsp_rw_id``, ``rsp_rw_rdata``
     - 1, 4, 64
     - RW lane, ``rdata`` 0 for a write acknowledge and when not valid
   * - ``rsp_r_valid``, ``rsp_r_id``, ``rsp_r_rdata``
     - 1, 4, 64
     - R lane, ``rdata`` 0 when not valid
   * - ``fail_rec``
     - 16
     - Fail record, 0 when there is no failure
   * - ``scan_out``
     - 4
     - Tied to 0 in the RTL

Test bus
~~~~~~~~

The engine broadcasts ``tbus[79:0]`` to all four banks. The operation part
starts an access and the compare part checks a read that was started two
cycles earlier, so both parts are live in one cycle and need separate fields.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``op_valid``
     - An operation is present
   * - [1]
     - ``op_write``
     - Write (a write always uses the RW port)
   * - [2]
     - ``op_macro``
     - 0 for ``u_sram0``, 1 for ``u_sram1``
   * - [3]
     - ``op_port``
     - Read port, 0 for RW, 1 for R
   * - [12:4]
     - ``op_row``
     - Logical row
   * - [44:13]
     - ``op_data``
     - Logical write data
   * - [45]
     - ``cmp_valid``
     - A compare is present
   * - [46]
     - ``cmp_macro``
     - Macro of the read
   * - [47]
     - ``cmp_port``
     - Port of the read
   * - [79:48]
     - ``cmp_expected``
     - Logical expected data

An operation leaves the engine register at edge e, reaches the bank's
``tbus`` register at e+1, is captured by the macro at e+2 and lands in the
capture register at e+3. The engine sends the compare part of that read at
e+2, so it sits in the bank's ``tbus`` register at e+3 beside the read data.
The comparator result is registered in ``fail_rec`` at e+4 and the fail
capture takes it at e+5.

Fail record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``valid``
     - A mismatch
   * - [1]
     - ``macro``
     -
   * - [2]
     - ``port``
     -
   * - [11:3]
     - ``row``
     - Logical row
   * - [15:12]
     - ``lanes``
     - Bit k set when byte k of the 32-bit macro word differed

The fail capture adds the bank number and the march element, which it takes
from the engine's element index delayed by the fixed pipeline length. The
element cannot be found from the row, because one element ends on the row
where the next begins.

Checkerboard mapping
~~~~~~~~~~~~~~~~~~~~

The macro is organised as 64 word lines of 256 columns with eight words per
word line. Bit i of word w sits in column 8i + (w mod 8), so the word line is
w[8:3] and the column parity is w[0]. OpenRAM's row decoder is linear, so the
macro address is the logical row itself.

A physical checkerboard needs every cell to differ from its neighbours on the
next word line and in the next column. The BIST interface unit therefore
stores the logical data XOR {32{row[3] ^ row[0]}}, and maps the expected data
the same way with the row of the read. With a background of 0, rows 0 and 9
hold 0x00000000 and rows 1 and 8 hold 0xFFFFFFFF. Across a bit-group boundary
(column 8i+7 next to 8(i+1)) the two words are w mod 8 = 7 and 0, whose
parities differ, so the pattern holds there too.

Pipeline
--------

A request accepted at edge t with no contention passes these registers. The
requester samples the response at t+8.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Register
     - Module and place
   * - t
     - Port input register (two-entry skid buffer)
     - ``smem_port``, south edge
   * - t+1
     - Schedule: bank request lanes and issue bits
     - ``smem_sched``, die center
   * - t+2
     - Bank input register
     - ``smem_bank``, beside its pins
   * - t+3
     - Macro captures address, data and controls, stage C metadata register
       loads
     - ``smem_bank``, macro pins
   * - t+4
     - Read capture register, with no logic between the macro output and it
     - ``smem_bank``, within about 100 um of the macro pins
   * - t+5
     - Bank response register, forwarding mux before it
     - ``smem_bank``, beside its pins
   * - t+6
     - Response select register
     - ``smem_rsp_xbar``, die center
   * - t+7
     - Port output register, drives ``rsp_*``
     - ``smem_port``, south edge

A queued request that issues later goes through the same stages from t+1, so
the time from issue to response is fixed at 7 edges.

The scheduler registers each port's payload (write, row, data and id) once
and fans it out to all four banks, with a valid and an issue bit per bank and
port. A port sends at most one new request per cycle, so one copy serves
every bank, and it saves about 940 flops against a copy per bank.

A write and a read of one row that issue together reach the macro on the RW
and the R port in the same cycle. The macro's R port is not specified to
return the new data in that case, so the bank flags the pair at stage C and
the mux before the response register returns the write data to the read.

Scheduler
---------

Every cycle each port unit offers its oldest held request (its head). The
scheduler keeps, for each port, the list of banks at which that port has
requests queued, in request order. It also keeps a shadow of every bank
queue, with the occupancy (0 to ``QUEUE_DEPTH``) of each bank and port and the
write bit of each entry. It is the only unit that pushes and pops the bank
queues, so the shadow is exact.

The candidate of port p is its oldest unissued request. If p has requests in
bank queues, that is the head of queue p at the first bank of its order list
(a queued candidate). Otherwise it is the port unit's head, if there is one
(a direct candidate).

Each bank takes at most two accesses per cycle, at most one of them a write.
The candidates for a bank are taken in round-robin order from the bank's
pointer. Each is granted if the bank still has a slot for it, that is fewer
than two granted so far and, for a write, no write granted yet. A refused
candidate does not stop later ones. The pointer then moves to just past the
first port granted in that cycle, and stays put if none was granted. It
resets to port 0.

A granted direct candidate issues at once (lane valid and issue both 1). A
granted queued candidate gets only the issue bit, and the bank pops queue p.
The port's head is consumed when it issues directly or when it is pushed. It
is pushed (lane valid 1, issue 0, bank appended to the order list) when it
did not issue directly, its queue at that bank was not full at the start of
the cycle, and the bank is not requested or owned by BIST. Otherwise it stays
in the port unit and the port stalls. Whether the head leaves therefore
depends only on registered state, never on the arbitration of that cycle. A
port can issue its queued candidate and push its new head in the same cycle,
even to the same bank, where the bank then pops and pushes queue p together.

The port rule picks the macro port. A write uses RW, a lone read uses R, a
write with a read puts the read on R, and of two reads the lower-numbered
port's read uses R and the other RW. The bank and the scheduler's shadow apply
the same rule, so the crossbar's tag pipeline knows which response lane
carries each port's reply without extra request bits.

The pointer moves past the first port granted, not the last. With two slots
but one write, moving past the last would let a reader hide a writer. For
example, with port 0 and port 1 writing and port 2 reading bank 0 every cycle,
the pointer would return to port 3 every cycle and port 1 would never be
granted.

Worked example
~~~~~~~~~~~~~~

All four ports have a request transferred at edge c, all for bank 0, whose
pointer is at port 1. None of the ports has anything queued.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Candidates for bank 0, in pointer order
     - Result
   * - c
     - p1 write row 9, p2 read row 9, p3 read row 12, p0 write row 5
     - p1 granted (RW), p2 granted (R, same row, so p1's data is
       forwarded to it). p3 refused, no slot. p0 refused, no slot and the
       write is taken. p3 and p0 are pushed. Pointer moves to 2.
   * - c+1
     - p3 queued read row 12, p0 queued write row 5, p1 new read row 5
     - p3 granted (R), p0 granted (RW). p1 refused and pushed. Pointer
       moves to 0. In the same cycle p2's new read of bank 2 issues there
       directly.
   * - c+2
     - p1 queued read row 5
     - p1 granted (R). It reads the data p0 wrote in cycle c+1.

The p1 write and p2 read are sampled at edge c+8 (latency 8). The p3 read and
p0 write are sampled at c+9 (latency 9). The p1 read of row 5 was transferred
at c+1 and is sampled at c+10 (latency 9), and p2's bank 2 read, also
transferred at c+1, is sampled at c+9 (latency 8). No ``req_ready`` falls.

BIST ownership
--------------

The engine and the scheduler use the secondary-master bus exchange of "The
Multibus Family of Bus Structures", section "Logical Description of the iLBX
Bus". The scheduler plays the primary master and the engine the secondary
master. ``test_req[b]`` is the bus request and ``test_gnt[b]`` the grant, and
the engine keeps bank b for as long as it holds ``test_req[b]``.

#. The engine raises ``test_req[b]`` from a register.
#. From the first cycle in which the scheduler sees it, no new request for b
   is pushed or issued directly. Such requests wait in their port units.
   Requests already queued at b still issue.
#. The scheduler grants in the first cycle in which all of b's shadow queues
   are empty and nothing issues to b, in that cycle or the one before. It
   raises ``test_gnt[b]`` and sets ``bist_own`` for b in the same register
   stage as the issue bits, so the grant and the last functional access
   cannot reach the bank together.
#. The engine runs the bank and drops ``test_req[b]`` only once its last
   operation has passed the compare stage and the fail capture.
#. In the first cycle the scheduler sees ``test_req[b]`` low, it clears
   ``bist_own`` through the same stage and drops ``test_gnt[b]``. Nothing
   issues to b in that cycle, and functional issue to b resumes in the next
   one.

The bank compares read data and reports fail records only while its
``bist_own_q`` is 1, so a functional read can never raise a fail record.

The bank's ``bist_own_q`` switches the macro inputs between the two legs, and
the timing modes hold it constant (see Clocks and modes). The switch is safe
only if the macros are deselected in the cycle before and the cycle after
``bist_own_q`` changes. Both legs then present a deselect at the edges around
the change, so the untimed select path cannot matter. An assertion in
``smem_bank`` checks this in every testbench run. The idle cycle after the
grant holds because nothing issues in the grant cycle and the engine's first
operation arrives a cycle later. The idle cycle before it is why the grant
also waits for a cycle without issue. If the last queued request issued in
cycle k and the grant came in cycle k+1, that request would be on the macro
pins in the cycle that ends with ``bist_own_q`` rising. The grant rule as
first written allowed exactly this, and the bank's assertion caught it in
simulation. At the release, the engine's last operation has left the macro
several cycles before ``test_req[b]`` falls, and the cycle without issue at
the release covers the cycle after ``bist_own_q`` falls.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 12 12 36

   * - Mode
     - ``clk``
     - ``clk_reg``
     - ``test_mode``
     - ``scan_en``
     - Case analysis and scope
   * - ``func``
     - 13.333 ns
     - 50 ns
     - 0
     - 0
     - ``bist_own_q`` = 0 in every bank, functional leg timed
   * - ``bist``
     - 13.333 ns
     - 50 ns
     - 0
     - 0
     - ``bist_own_q`` = 1 in every bank, test bus leg timed
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
     - Scan shift paths

Case analysis sits on the output of each bank's own ``bist_own_q`` register,
not on the ``bist_own`` port, so the transfer into that register is timed in
both modes. The select path from the register is left untimed, and the idle
macro cycles around an ownership change cover it.

``clk`` and ``clk_reg`` are asynchronous. Only the register-port request
level, its acknowledge and the synchronised core reset cross, each through
``smem_sync`` or ``smem_sync_clear``. The ``clk_reg`` hold registers and the
core's read-data register are read only while the handshake keeps them
stable.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

On the ``clk_reg`` side, ``smem_reg_if`` takes an access when the crossing is
idle and ``reg_req`` is 1. It loads ``reg_write``, ``reg_addr`` and
``reg_wdata`` into hold registers and raises the request level
``req_to_core``. The hold registers have no reset and load only while the
crossing is idle and the domain is out of reset, so a reset can never change
them under a write that the core is about to do. The core side synchronises
the level, does the access once, loads its read-data register (no reset) and
raises ``ack_to_reg``. It takes no access while the core is in reset, because
the reset holds ``ack_to_reg`` at 0 while the synchronised level may still
be 1, and an access then would reload the read-data register under an
acknowledge that is already crossing. The ``clk_reg`` side synchronises that acknowledge,
loads ``reg_rdata`` and raises ``reg_ack``. When the master drops ``reg_req``,
the unit drops ``req_to_core`` and ``reg_ack``, the core drops its
acknowledge, and the crossing is idle once the synchronised acknowledge is
low. This is the interlocked handshake of the iLBX reference above.

Resets
------

The core reset ``rst_n`` goes through a two-flop synchroniser on ``clk`` for
both assertion and release, then through stage A at the top and stage B
(``rst_q`` in each bank and a matching register at the top). Every core flop
with a reset uses it synchronously and takes its reset value at the edge
after stage B shows reset, so all four banks, the scheduler and the top logic
enter and leave reset in the same cycle. Data registers have no reset. A
synchronous assertion keeps the macro controls changing only on clock edges,
so a reset in mid-traffic cannot disturb a row that is not being written, and
a write in flight is done completely or not at all.

The ``clk_reg`` domain is reset by ``rst_reg_n`` (asynchronous assertion,
release through a two-flop synchroniser on ``clk_reg``) or by the core reset.
The core reset's assertion is synchronised into ``clk_reg`` with two flops
and clears the domain synchronously, so ``reg_ack`` changes only on
``clk_reg`` edges unless ``rst_reg_n`` itself is asserted. The core's
read-data register has no reset and keeps its word through the reset, so an
acknowledge that is already crossing still brings valid data.

Both resets must be low for at least 200 ns with both clocks running. For
``rst_n`` this is 15 ``clk`` cycles and 4 ``clk_reg`` cycles. The core reset
reaches the ``clk_reg`` domain within 3 ``clk`` cycles plus 3 ``clk_reg``
cycles, and that domain must have dropped ``req_to_core`` before the core
leaves reset, or the core could see a stale request. The fourth ``clk_reg``
cycle is margin for the asynchronous phase of ``rst_n`` against ``clk_reg``.
The core's own path needs only 6 ``clk`` cycles (80 ns).

``rst_reg_n`` drops ``req_to_core`` at once, and the core can still take the
request if its synchroniser caught the level. That access and its
acknowledge are over 4 ``clk`` edges after the fall, so ``rst_reg_n`` must
also last 5 ``clk`` cycles. Otherwise, with ``clk`` slower than ``clk_reg``,
the port could leave reset and start the next access while that acknowledge
is still on its way, and take it for the new one. A read would then return
the cut request's word, and a write could be lost, because the early
acknowledge lets the master move on and reload the hold registers before the
core has done it. At the nominal clocks the
200 ns are 15 ``clk`` cycles.

While ``test_mode`` is 1 every reset is taken from its pin by a mux after the
synchronisers and the reset pipeline, so that shifting never resets a flop.

Test and scan
-------------

Scan is inserted by the flow. The RTL declares ``scan_in[19:0]`` and
``scan_out[19:0]`` and ties the outputs to 0. There are 20 chains of at most
about 1,200 flops.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Domain
   * - 0 to 15
     - ``u_bank0`` to ``u_bank3``, bank b owns chains 4b to 4b+3
   * - 16 to 18
     - Top, ``clk`` domain
   * - 19
     - Top, ``clk_reg`` domain

Every register with a load enable sits behind ``smem_clock_gate``, which
instantiates ``sky130_fd_sc_hd__sdlclkp`` (drive 1, 2 or 4) with its test
enable ``SCE`` tied to ``scan_en``. ``smem_sync`` is a parameter-free 1-bit
two-flop synchroniser, instantiated once per bit. In shift, ``scan_en`` and
``test_mode`` are 1, both clocks run at 40 ns and the macros are deselected.

Floorplan
---------

::

       north
       +-------------------+--------+-------------------+
       | SRAM |            |        |            | SRAM |
       |  x2  |  u_bank2   |        |  u_bank3   |  x2  |
       |      |  (MX)  pins|crossbar|pins (R180) |      |
       +------+------------+ sched  +------------+------+  channel, 27.2 um
       |      |  (R0)  pins| BIST   |pins  (MY)  |      |
       | SRAM |  u_bank0   |        |  u_bank1   | SRAM |
       |  x2  |            | ports  |            |  x2  |
       +-------------------+--------+-------------------+
       south, every top-level pin

Each controller is a 1:2 rectangle of 839.8 x 1679.6 um, macros included.
Its long edge that faces the center
column carries every signal pin on met3, grouped at the end nearest the die
center. In the R0 copy that is the east edge from y = 876 um to 1660 um. A
pin on a vertical edge needs a horizontal layer, and met2 and met4 are
vertical in sky130, so met3 is the only choice below met5. The opposite long
edge holds the two macros.

Both macros stand at the south end, 20 um from the west edge: ``u_sram0``
mirrored (MX) on a 40 um channel along the south edge, and ``u_sram1``
unturned (R0) about 101 um above it. In these orientations the met4 pins
(``din0``, ``dout0``, ``wmask0``, ``dout1``, ``clk1`` and four address bits)
lie on the faces that run east to west and leave the macro in met4's own
direction, and the met3 pins (the other address bits, ``clk0`` and the
selects) lie on the faces that run north to south and leave in met3's. The
two port-0 faces look at each other across the gap, which holds the shared
address and control drivers and the ``dout0`` capture flops. ``u_sram1``'s
``dout1`` face looks at the logic, which fills the north end beside the pin
span, and ``u_sram0``'s looks at the south channel. Each ``dout1`` capture flop
stands in front of its pin for the macro's 27.6 fF output limit. The strip of
about 128 um east of the macros carries the gap's nets to the logic and is
kept free of logic, and those nets get a buffer every 400 um. Each macro's
side pins sit on met3 tracks, and its top edge lies 0.56 to 0.70 um above a
line of the global router's 6.9 um grid, so that the top-face pins fall in a
grid cell that keeps its vertical capacity. Both limits at the macro pins come
from the typical-only macro views and are estimates.

The first layout had the macros turned R90 along the west edge, so that
``din0``, ``dout0`` and ``wmask0`` faced east. Its met4 pins then faced east
and west, every way out of them ran against met4's direction, and the router
left 202 markers at those faces (``runs/r04_bank_route.rst``); the design
review entry I2 records the change.

The four controllers are one abstract placed in four orientations, R0
(``u_bank0``, south-west), MY (``u_bank1``, south-east), MX (``u_bank2``,
north-west) and R180 (``u_bank3``, north-east). Every pin group then faces the
center column at the end nearest the die center, and one set of port budgets
holds in all four contexts.

The center column is 640.64 um wide (640 um rounded up to whole met4
tracks), sized from its measured vertical wire demand and supply (see Center
column below). Its 725 south-edge pins on met2 and met4 would fit in 400 um,
but the column must also carry the vertical nets between the ports, the
top's units and the controllers' pin groups. Its logic is placed at a density
of 0.375 with no placement region and settles in the south half of the
column, between the ports and the controllers' pin groups. Exclusive regions were used up to
r07 (the port units, ``smem_reg_if`` and ``smem_regs`` in the south one; the
scheduler, crossbar, BIST engine and fail capture in the center one, each
sized at 15%); the logic piled up against their facing edges at up to 73%,
and the global route's overflow lay just north of that pile
(``runs/r09_top_routed.rst``). The channel between the two controllers of a
column is ten rows (27.2 um), and a soft blockage keeps it for buffers.

Controllers route signals on met1 to met4 and the top on met1 to met5.

Power
-----

The macro supply rings (``vssd1`` outside ``vccd1``, on met3 and met4) are
enclosed by the macro's own obstructions and can only be reached by via4 from
met5. The controller grid is therefore met1 rails, met4 straps and met5
straps. A script lays met5 straps exactly over each macro's ring stripes,
found by querying the macro's pin shapes (the 1.66 um between the ``vssd1``
and ``vccd1`` stripes leaves room for met5 spacing), and further met5 straps
across the controller. The controller's supply pins are these met5 straps.

The top uses met1 rails and met4 and met5 straps, and its met5 straps continue
the controllers'. The static IR-drop limit of 3% per rail is split, 1.5% in
the controller and 1.5% at the top, with each macro taken as 5 mW.

Spare cells and decap fill
--------------------------

A fault found after tape-out is fixed on the metal layers alone, and such a
change can only rewire cells that are already there. Both levels therefore
carry groups of spare cells, and their white space holds decap cells.

The mix follows the fixes that this design's own routed ECO stages made in
release 1.0 (run r17): the controller's ECO put a ``buf_16`` on 60 long nets
round the north macro, split one slow clock net with a ``clkbuf_16`` and added
a diode on an SRAM address net, and the top's ECO put three ``dlygate4sd1_1``
in front of hold endpoints and a ``buf_4`` in front of an antenna pin. Those
were fixes with the base layers open. A metal-only fix touches a handful of
nets, so each kind of cell is spread over the die instead of matching those
counts.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Group
     - Count
     - Cells
   * - Controller, kind A
     - 32
     - ``conb_1`` (tie), ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``,
       ``sdfrtp_4``
   * - Controller, kind B
     - 32
     - ``conb_1`` (tie), ``buf_4``, ``buf_16``, ``dlygate4sd1_1``,
       ``clkbuf_16``, ``diode_2``
   * - Top, kind A
     - 11
     - ``conb_1`` (tie), 2 ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``,
       ``buf_4``, ``sdfrtp_4``
   * - Top, kind B
     - 33
     - ``conb_1`` (tie), ``inv_2``, ``nand2_2``, ``nor2_2``, ``mux2_2``,
       ``buf_8``, ``dlygate4sd1_1``, ``clkbuf_8``, ``diode_2``

That is 384 spare cells in each controller (1.93% of its other 19,893 cells
in the r18 build) and 385 at the top, with 32 and 11 spare flops. The
controller's four chains then hold 1,186 or 1,187 flops, under the limit of
1,200. At the top a group takes a flop only where a register lies within
200 um of it. Spare flops in the channels between the controllers, about
1 mm from the column, spread the clk tree over the die's width, and a trial
top missed setup by 0.172 ns at ss (``runs/r18_spares_decap.rst``).

The spacing comes from the reach of a metal fix. A wire from a failing gate
to a spare and back should stay short enough for the spare's drive, so every
logic cell of the controller lies within about 100 um of a group, and every
logic cell of the top within about 200 um. The groups cover every row, not
just the logic as placed, because repair and the clock tree put buffers in
channels that global placement leaves empty: with a cover of the placed
logic alone, 145 repair buffers in the controller's channels beside the
macros stood up to 257 um from a group. The flow bins the rows in 10 um
squares and lays a hexagonal lattice over them whose nodes are the radius
less half a bin's diagonal apart from every point (36 offsets tried, the one
with the fewest nodes kept). A node at the edge of the rows moves to the
middle of its bins. The controller needs 64 groups and the top
44. Kinds A and B alternate along a snake through them. A group
goes in the nearest rows with room, in runs of up to 18 um so that it fits
the 18 um channels west of the controller's macros, at least 15 um from a
controller macro's north and south faces (the capture-flop rows) and from a
controller's sides at the top (the pin buffers). ``check-spares`` measures
the largest distance on the placed and the final databases.

Spares are created after global placement and placed fixed (``FIRM``). Every
gate input, each flop's ``D`` and ``RESET_B`` and each diode hangs on the
group's own ``conb_1`` (``spare_NN_lo`` and ``spare_NN_hi``), and the
outputs are open. The gates, the tie cells and the tie nets are dont_touch.
The spare flops are not, since a dont_touch sink stops the tree builder, so
repair may resize them in place. Each is therefore a ``sdfrtp_4``, the
largest of its family, because a fixed ``sdfrtp_1`` that repair grew to a
``sdfrtp_4`` overlapped a tap in a trial placement of the top. They
take ``scan_en`` and the unbuffered clock, and the stitcher puts them in the
chains like any other scan flop, so a flop taken into use is scanned and
clocked already. Every spare's name begins with ``spare_``.

The decap fill goes in ahead of detailed routing. In each gap between cells
the two sites next to a logic cell stay clear, and the rest takes the largest
of ``decap_12``, ``8``, ``6``, ``4`` and ``3`` that fit. The routed ECO stages
remove the decap before they place their cells and put it back before their
own detailed route, and the two clear sites take the router's antenna
diodes. The top's last stage before the final one (``eco_antenna.tcl``)
handles a pin that the ECO's diode rounds leave over the antenna ratio: it
takes the decap out, puts a ``buf_16`` in front of the pin (a diode beside
a clock pin), legalises the new cells with every other cell locked, puts the
decap back and routes again, for up to three rounds. Plain fill goes into the clear sites and gaps under three sites in
the final stage. The decap capacitance comes from ``flow/common/decap_cap.py``,
which runs the kit's SPICE netlists in ngspice (60.0 fF for a ``decap_12`` at
tt).

Main sizes and margins
----------------------

Controller outline
~~~~~~~~~~~~~~~~~~

With utilisation U counting macros and cells, the core area is
A = (A_macros + A_cells) / U, and a 1:2 outline is W = sqrt(A / 2) by 2W.

* A_macros = 2 x 683.1 x 416.54 um = 569,077 um2.
* A_cells is planned at 170,000 um2 for about 14,000 cells (about 12 um2 per
  cell, scan flops included).
* A = 739,077 / 0.54 = 1,368,661 um2, so W = 827 um and 2W = 1,654 um.

The floorplan script solves the same equation from the synthesised netlist at
depth 12, with scan flops and taps counted and the core margins added. It
rounds the width up to 1.7 um, so that the height of twice the width is a
multiple of the 3.4 um met5 pitch and the mirrored copies keep their pins and
straps on the top's tracks. The result is exactly 1:2, with utilisation 54% at
the floorplan and 58% after placement (``runs/r02_bank_place.rst``). The
macros with their west channel take 20 + 683.1 = 703 um of the width, leaving
about 128 um beside them, and the two macros with the south channel and the
gap take 41 + 416.54 + 101 + 416.54 = 975 um of the height, leaving about
694 um at the north end for logic.

The controller has 567 signal pins (409 inputs, 158 outputs). On met3
(0.68 um pitch), one pin on every second track takes 771 um, and the gaps
between the pin groups bring the pin zone to 784 um, just under half of the
long edge.

Center column
~~~~~~~~~~~~~

The south edge carries 725 pins. Each requester port has 81 inputs and 70
outputs (604 for four), the register port 75, clocks and resets 4,
``test_mode`` and ``scan_en`` 2 and the scan ports 40. The sky130hd track
pitch is 0.46 um on met2 and 0.92 um on met4.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Arrangement
     - Width for 725 pins
   * - met2 only, every track (the first plan had 300 um, 652 tracks)
     - 334 um
   * - met2 and met4, every track
     - 725 / (1/0.46 + 1/0.92) = 222 um
   * - met2 on every second track and met4 on every track (0.92 um on both)
     - 334 um

At 400 um the column offers 869 met2 and 434 met4 tracks, so the pins take
56% of them. The rest leaves room for pin spacing, corner avoidance and
routing access. The column's width is set by its pins, not its cells. The
top's 134,758 um2 of synthesised cells fill only about a tenth of the
column's 400.52 x 3,386.4 um.

The first floorplan had a 400.52 um column, which gave a core of
2 x 839.8 + 400.52 = 2,080.12 um by 2 x 1,679.6 + 27.2 = 3,386.4 um. The die
adds 5.52 um at the east and west edges, 5.44 um at the north and a pin zone
of 21.76 um (eight rows) at the south. The first global route overflowed at
that width (met2 89% used), and at 600 um it still overflowed by about 50,800
between y = 1,000 and 1,700 um, where the port buses meet the south
controllers' pin groups (``runs/r07_top_column.rst``). With the placement
regions of those runs, 760 um left 8,080 overflows, and the column went to
1,000 um. The pin count no longer sets the column width.

Without regions, the routed r09 top's worst horizontal cut across the column
(y = 1,550 um) crossed 1,283 vertical wires. Taken as 2.5 W vertical tracks
after the layer adjustments (met2 0.3, met4 0.1) and kept at two thirds of
them, that gave W >= 770 um, and releases 1.0 and 1.1 had an 800 um column
(``runs/r11_top_closure.rst``): a die of 2,491.36 x 3,413.60 um (8.50 mm2),
whose column the top's cells covered to 10.9%. Release 1.2 keeps that
column.

A narrower column was then sized from a measurement of both sides (run r20).
That work is deferred: its flow stands at commit ``b341ae2``, and the top of
release 1.2 is built with release 1.1's floorplan, placement and global route
settings. The measurement is kept here because it sets the width of a later
column.
``flow/smem/column_cuts.py`` (``make top-column-cuts``) reads a routed top
(its wires) or a globally routed one (its route guides) and counts, every
50 um up the column, the vertical wires on met2 and met4 that cross the cut,
sorted by what they carry, following each signal through buffers and
inverters. It gives the supply at the same cut: tracks per um on each
vertical layer, less those that the power grid's met4 straps and their via
stacks from met1 take within one row of the cut, and less the share that the
global router's layer adjustment holds back (read from
``flow/smem/global_route.tcl``). Its output on the routed and the globally
routed r19 top and on each trial is kept in ``runs/r20_column_width.rst``.

Demand. The routed r19 top's worst cut is at y = 1,450 um, with 1,274
vertical wires (851 on met2, 423 on met4); its global route read 1,264 at
the same cut, so the global route is a fair measure. 892 of them (70%)
connect ends that the ports and the controllers' pins fix: the lane payload
and issue bits, which every controller takes, 392 (their pins lie from 1,229
to 1,670 um in the south controllers and from 1,760 to 2,201 um in the north
ones); the north controllers' responses on their way to the response
crossbar, 274; the test bus and fail records, 158; scan, reset and clock,
68. The other 382 are the top's own nets: 239 inside the scheduler, whose
cells spread from 1,235 to 1,605 um across the cut, 115 between the port
units and the scheduler, and 28 others.

Supply. The column has 2.17 met2 and 1.09 met4 tracks per um. The met4
straps (1.6 um wide, one pair every 27.14 um) take 18% of the met4 tracks,
and their via stacks from the met1 rails 15% of the met2 tracks, which
leaves 1.85 and 0.89 per um.

Shares held back. Each layer adjustment is set from the worst cut, not from
the column's average cover. Within 25 um of r19's worst cut, the cells cover
up to 56% of a 50 um bin (7.9 signal pins a gcell), and wires shorter than a
gcell, which the global router does not count, take up to 11.3% of met2's
track length and 0.3% of met4's. The study set met2 to 0.2: the local share
scaled to the narrower column (14%) with room for the detailed router's
detours. met4 went to 0.05, since only long wires use it. The built top keeps
0.3 and 0.1. The
controllers' abstracts already block met2 and met4 above them, so the layer
values act on the column and the channels; a region adjustment could only
lower what they leave (design review, F1). That leaves
1.85 x 0.8 + 0.89 x 0.95 = 2.33 usable vertical tracks per um.

Placement. In the study the density follows the width: 0.375 is the built
top's 0.3 scaled from 800 to 640 um, so that the units keep the height over which they
spread. Tried at 800 um first, it lowered the global route's worst cut from
1,264 to 1,178 wires and the scheduler's span from 1,235-1,605 to
1,213-1,523 um (design review, F3).

Width. Release 1.1's routed top took 76% of its usable tracks at its worst
cut. With the lower shares held back and the denser placement, a 640 um
column's global route put 1,141 wires on its worst cut (y = 900 um, inside
the response crossbar), 76.6% of 2.33 x 640.64 = 1,490 usable tracks: the
same load as release 1.1's, on a column 20% narrower (1,128 and 75.7% in the
development build that stands; 1,186 and 79.6% once routed). A 600 um column (the
density scaled to 0.4) read 1,127 wires, 80.6% of its tracks, and lost
0.14 ns more setup at the global route, so the study chose 640 um (run r20).
Its routed development build missed one controller output budget in flat
timing (``u_bank3/scan_out[2]``, 8.034 of 8.0 ns at ss), which is open.

A 640 um column would give a die of 2,331.28 x 3,413.60 um (7.96 mm2, 6.4%
less than the 8.50 mm2 of releases 1.1 and 1.2). The met4 straps would stay
at their pitch and width. Fewer straps were not tried: r19's worst drop, 0.84% of the 1.5% budget, lies in
the south of the column, about 1,460 um south of the nearest met5 supply
pin, so the column's current runs up these straps (reasoned from the grid,
not measured).

Queue depth and cell counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``QUEUE_DEPTH`` is set to the depth, from 4 to 12, whose controller comes
nearest the planned 14,000 cells. The first synthesis settled it
(``runs/r01_queue_depth.rst``). The ORFS counts include the two macros, the
clock gates, ties and the buffers of ORFS's own mapping, which a plain Yosys
mapping leaves out, so the ORFS count is the one that sizes the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 12 12

   * - Depth
     - Yosys cells
     - ORFS cells
     - ORFS logic cells without buffers
     - Flops
     - Cell area (um2, tt)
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

Depth 12 meets the planned size within 3%, so ``QUEUE_DEPTH`` is 12 in
``smem_pkg``. The plain mapping agrees with the unit estimate of 8,000 to
10,000 cells at depth 12 in "Haskovo-SMEM design review" (case R9), which
left out what ORFS adds.

The top's own logic synthesised to 18,367 cells with 3,073 flops and
134,758 um2 (``runs/r03_top_place.rst``), against the 11,000 cells planned.
The crossbar (about 5,900 cells) and the scheduler (about 5,500) are larger
than planned, so the planned top size is corrected to about 18,000 cells.
That is within the specification's limit of 22,000 cells for the top.

Latency
~~~~~~~

The latency is 8 because each long route and each macro step gets its own
cycle, and the far banks set the count for all.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Reason for a register here
   * - t
     - The 5.3 ns input delay leaves about 7.6 ns, too little for the 1.7 mm
       route to the die center as well
   * - t+1
     - Route to the center and arbitration over four ports and the shadow
       queues
   * - t+2
     - Route of up to about 1 mm to a bank's pins, and fan-out of the lanes
   * - t+3
     - Queue select and port mux to the macro pins, up to about 1.5 mm inside
       the bank
   * - t+4
     - The macro drives its data about half a cycle after the clock (falling
       edge plus 0.38 to 0.53 ns in the typical view, an estimate), which
       leaves room for a route to a capture register and no logic
   * - t+5
     - Forwarding mux and lane select
   * - t+6
     - Route back to the center and the crossbar mux
   * - t+7
     - Route to the south edge. The 6.0 ns output delay leaves about 6.9 ns
       from this register to the pin.

The near banks could do with fewer stages, but the latency is equal on every
bank, so they carry the same registers as the north pair.

BIST cycle count
~~~~~~~~~~~~~~~~

March C- has ten operations per row. Over four passes (two macros, two ports)
of 512 rows that is 4 x 512 x 10 = 20,480 operation cycles, with all banks in
parallel. With idle banks the ownership exchange adds 8 cycles: 2 to the
grant, 5 from the engine's last operation to ``test_req`` low (the drain of
the compare pipeline and the fail capture), and 1 for the grant to fall. A
run therefore takes operations + 8 cycles, and ``test=march`` reads 20,488
from ``BIST_CYCLES``. An empty program (``MARCH_ELEMENT0`` with ``ENABLE``
= 0) takes 9 cycles, because its grant cycle carries no operation. Against
the limit of 24,576 that leaves 4,088 cycles
(17%) of margin, which only the drain of functional traffic queued at
``START`` can use up.

Scan chains
~~~~~~~~~~~

Chain lengths follow from the flop counts. The estimate from the register
widths at depth 12 was 3,744 queue flops (4 x 12 x 78 bits) and about 850
for the controller's pipeline and control, which covers the 401-bit input
register, the stage C metadata, 128 capture flops, the 138-bit response
register and ``fail_rec``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Domain
     - Estimate
     - As built
   * - Controller, all flops
     - 4,594
     - 4,714 (``runs/r01_queue_depth.rst``)
   * - Controller, per chain (four chains)
     - 1,149
     - 1,178 or 1,179, stitched by location (``runs/r02_bank_place.rst``), and 1,186 or 1,187
       with the 32 spare flops of release 1.1
   * - Top, ``clk`` and ``clk_reg`` domains
     - 3,135
     - 3,073 as synthesised (``runs/r03_top_place.rst``), not yet stitched
   * - Top ``clk``, per chain (three chains)
     - 1,017
     - about 1,000, to be set at stitching

Four controller chains keep every chain under 1,200 flops, where three would
hold 1,571. The top's count relies on the single lane payload of the
scheduler (see Pipeline). A payload copy per bank would add about 940 flops.

Interface widths
~~~~~~~~~~~~~~~~

A request lane is valid, write, row[8:0], wdata[63:0] and id[3:0], 79 bits.
Four lanes and four issue bits make 4 x 79 + 4 = 320 request bits per bank.
A response lane is valid, id[3:0] and rdata[63:0], 69 bits, and two lanes make
138.

IR drop
~~~~~~~

The drop from the top's pads to the controller's met5 pins and the drop
inside the controller add, so the 3% per rail is split 1.5% to each level
(27 mV at 1.80 V). Each controller carries two macros at 5 mW, 10 mW or
5.6 mA at 1.80 V, plus its logic, whose power comes from the activity of the
sustained workload run. The macro figure is an assumption of the limits, not
a measured value.

RTL freeze
----------

The RTL is frozen at commit ``e9c1832``. From here on an RTL change needs a
reason from a report, a review or a failing test, recorded in its commit and in
runs/. At freeze the controller synthesises to 13,590 cells with 135,185 um2 of
standard-cell area (704,262 um2 with the two macros), and the scan flops and
taps bring the floorplan's cell and macro area to 746,860 um2. At 54%
utilisation, with the two macros counted, that fixes the controller's 1:2
outline at 839.8 x 1679.6 um, a die area of 1,410,528 um2 (core
1,384,400 um2). The outline is not changed by later layout work.

One RTL change came after the freeze, for release 1.1. ``ID[7:0]`` (the
revision, 0x01) had been folded into the register unit's read logic as a
constant, so a respin on the metal layers could not change it. It now comes
from eight ``conb_1`` tie cells in ``smem_regs``, one a bit, which the flow
keeps as dont_touch, so that such a respin can mark itself by moving one
connection a bit. ``ID`` still reads 0x534D0001, and function is unchanged
(``runs/r18_spares_decap.rst``).

Measured figures
----------------

Each run is recorded in runs/, and ``runs/runs.csv`` lists them. Timing from
placement uses ideal clocks, placement parasitics and the typical-only macro
views, so its figures are estimates until the routed sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record
     - Result
   * - ``runs/r01_queue_depth.rst``
     - Controller synthesis at three depths (see Queue depth and cell counts)
   * - ``runs/r02_bank_place.rst``
     - Controller placement. Setup WNS +2.367 ns at ss in ``func`` and
       ``bist``, hold WNS +0.055 ns at ff, no negative slack.
   * - ``runs/r03_top_place.rst``
     - Top placement with views of the placed controller. Setup WNS
       +1.42 ns at ss, hold WNS +0.23 ns.
   * - ``runs/r04_bank_route.rst``
     - Controller to GDS and a whole sign-off run. Setup +0.983 ns at ss,
       hold +0.114 ns at ff, LVS and equivalence pass. Routing and DRC
       markers remain at the macro pin faces.

The testbench runs (``tb/run_bench.sh``) report 4.00 accesses per cycle and
a read latency of 8 cycles with a spread of 0 over banks and lanes.
