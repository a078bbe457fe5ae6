Haskovo-SMEM ports and registers
================================

Haskovo-SMEM (module ``smem``) is a 16 KB banked SRAM for four requesters. A
word is 64 bits and the address space is 2,048 words, interleaved over four
banks by the two low address bits. Each requester has its own request and
response channel on the core clock ``clk`` (13.333 ns). A 32-bit register port
on its own clock ``clk_reg`` (50 ns) controls the built-in memory self-test
(BIST). This document gives what a testbench or an SoC sees at the pins, and
it is the reference for the checks in the top-level testbench
(``tb/smem_tb.sv``) and for the Python reference model
(``model/smem_model.py``).

Ports
-----

Every port is on the south edge of the block. The requester signals exist
once per port, with the prefixes ``cpu0_``, ``cpu1_``, ``dma_`` and ``net_``
(port index 0, 1, 2 and 3 in that order). The port index matters only for
arbitration.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 13.333 ns
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``clk_reg``
     - in
     - 1
     - Register-port clock, 50 ns, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - Register-port reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and capture, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - 1 in scan shift, 0 otherwise
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs
   * - ``<p>_req_valid``
     - in
     - 1
     - Request offered
   * - ``<p>_req_ready``
     - out
     - 1
     - Request can be taken, from a register
   * - ``<p>_req_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``<p>_req_addr``
     - in
     - 11
     - Word address, bank = ``addr[1:0]``, row = ``addr[10:2]``
   * - ``<p>_req_wdata``
     - in
     - 64
     - Write data, always a whole word (there is no byte mask)
   * - ``<p>_req_id``
     - in
     - 4
     - Returned with the response
   * - ``<p>_rsp_valid``
     - out
     - 1
     - One-cycle pulse per response (there is no ready)
   * - ``<p>_rsp_id``
     - out
     - 4
     - Id of the request, 0 while idle
   * - ``<p>_rsp_rdata``
     - out
     - 64
     - Read data, 0 for a write acknowledge and while idle
   * - ``reg_req``
     - in
     - 1
     - Register access request, synchronous to ``clk_reg``
   * - ``reg_ack``
     - out
     - 1
     - Register access acknowledge, from a ``clk_reg`` register
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - Register index (a word index)
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data from a ``clk_reg`` register, loaded at every acknowledge,
       0 after reset

In functional use and during a BIST run, ``test_mode`` and ``scan_en`` are
held at 0 and ``scan_in`` is unused.

Requester ports
---------------

Transfer
~~~~~~~~

A request is transferred at a rising edge of ``clk`` at which both
``req_valid`` and ``req_ready`` are 1. While ``req_ready`` is 0 the requester
may change ``req_valid`` and the payload freely. A request that is held with
``req_ready`` at 0 has not been transferred, and the design relies on no
stability rule.

``req_ready`` is 1 whenever the port can take a request. It falls when the
port's two-entry input buffer is full, which happens when the port's oldest
request cannot move on (see the table of conflicts below), and while
the logic behind the port is in reset.

Responses
~~~~~~~~~

Every transferred request, read or write, gets exactly one response on the
same port. The response is a single cycle with ``rsp_valid`` at 1, carrying
the request's ``req_id`` on ``rsp_id``. A read returns the word on
``rsp_rdata``. A write is acknowledged with ``rsp_rdata`` at 0. The requester
must take every response, because the channel has no ready.

The responses of one port return in that port's request order, over all
banks. Two ports have no order between them. The id is returned as given and
the block does not use it, so a requester may reuse an id while an earlier
request with that id is still outstanding.

In every cycle in which ``rsp_valid`` is 0, ``rsp_id`` and ``rsp_rdata`` are 0.
This holds from the first ``clk`` edge at which the core is in reset, so
before the first reset the two may be unknown.

A read of a word that has not been written since power-up returns whatever
the SRAM holds, which the testbench must treat as unknown.

Latency
~~~~~~~

A read accepted at edge t with no contention is answered with ``rsp_valid`` at
1 in the cycle between edges t+7 and t+8, and the requester samples the
response at edge t+8. The latency is therefore exactly 8 cycles, for every
bank and both ports of every SRAM. A write acknowledge has the same latency.

"No contention" means that the port has no earlier request still waiting to
issue, and that no other port wins the bank slot that the request needs in
that cycle. A request that has to wait is answered 8 cycles plus the number of
cycles it waited. Every request issues within a bounded time, because each
bank arbitrates round-robin and a port waits only behind its own older
requests.

For example, ``cpu0`` reads address 0x12D (bank 1, row 75) with id 3, and the
request is transferred at edge 100.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Seen at the pins of ``cpu0``
   * - 100
     - ``req_valid`` = 1, ``req_ready`` = 1, ``req_write`` = 0,
       ``req_addr`` = 0x12D, ``req_id`` = 3. The request is transferred.
   * - 101 to 106
     - Nothing. The request is in the scheduler, bank 1 and the crossbar.
   * - 107
     - ``rsp_valid`` rises with ``rsp_id`` = 3 and the word on
       ``rsp_rdata``
   * - 108
     - The requester samples the response. ``rsp_valid`` falls unless a
       later request is answered in the next cycle.

If two other ports had taken both slots of bank 1 in the cycle that follows
edge 100, the read would issue one cycle later and be sampled at edge 109.

Every request reaches the SRAM a fixed time after it issues, whether it
waited or not. A response sampled at edge s therefore belongs to a request
that issued in the cycle ending at edge s-7. The testbench can use this rule
to order accesses of different ports to one address, as in the conflict table
below.

Throughput
~~~~~~~~~~

The block takes four accesses per cycle, one per port, to four different
banks, sustained for any length of time. ``req_ready`` stays 1 on every port
in that pattern. For example, in cycle n port p addresses bank (n+p) mod 4,
or each port stays on its own bank.

Each bank does at most two accesses in a cycle, of which at most one is a
write. Two reads from two ports to one bank in one cycle both issue. A third
access, or a second write, to that bank waits for a later cycle. The
testbench reports the sustained rate as ``FIGURE accesses_per_cycle``, which
must be 4.00.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Reads return the data of the last write to that address that issued before
the read issued. The table gives the outcome wherever two requests can meet
on one address or one resource. "Issue" is the cycle found with the rule
above (response sample edge minus 7).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A write and a read of the same address issue in the same cycle (the
       write on the SRAM's RW port, the read on its R port)
     - The read returns the new (written) data. Both responses are sampled
       at the same edge. A write and a read transferred together from two
       ports issue together when neither port has an older request waiting
       and no third port claims the bank, because one write and one read fit
       the bank's two slots.
   * - Two reads of the same address issue in the same cycle
     - Both return the stored word, one read from each SRAM port. Under the
       same conditions two reads transferred together issue together.
   * - A read issues before a write of its address from another port
     - The read returns the old data, even when the write was transferred
       first but waited for its bank slot.
   * - A port writes an address and then reads it
     - The read returns the new data. One port issues at most one request
       per cycle and always in its request order, so the write issues first.
   * - Two ports write one address
     - The two writes never issue in the same cycle, because a bank does one
       write per cycle. The write that issues later wins. When both arrive
       in the same cycle, the bank's round-robin pointer decides, and the
       order between the ports is free. The winner can be told afterwards
       from the acknowledges, since the later acknowledge belongs to the
       later write.
   * - More than two accesses, or two writes, for one bank in one cycle
     - The bank takes the ports round-robin. The order between ports is free,
       each port keeps its own order, and no port waits without bound. The
       requests that wait get the extra cycles added to their latency.
   * - A port's requests go to different banks
     - Responses return in request order, even when a later request targets
       an idle bank and an earlier one waits at a busy bank. The later
       request waits for the earlier one to issue.
   * - A port's request meets a full queue
     - Each bank holds up to 12 waiting requests per port
       (``QUEUE_DEPTH``). A request for a bank whose queue for that port is
       full stays in the port, and the port's later requests wait behind it,
       whatever their bank. ``req_ready`` falls once the port's two-entry
       buffer is full. No request is lost. Once a request of the full queue
       issues, the port takes a request again at edge s-5, where s is the
       edge at which that request's response is sampled.
   * - A request for a bank that BIST has requested or owns
     - The request stays in its port until BIST releases the bank, and that
       port's later requests wait behind it. Requests that were already
       queued at that bank when BIST asked for it are done first, with
       normal responses. Every request transferred before ``reg_req`` rises
       for the ``START`` write is done before the run, except at most the
       last two of its port, which can still be in the port's buffer. For
       later requests the order is free. Other ports, and requests for banks
       outside ``BANKS``, are not affected.
   * - A read of a bank after a BIST run has tested it
     - The contents of every tested bank are undefined after the run,
       until they are written again.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses the four-phase interlocked request and acknowledge
handshake of "The Multibus Family of Bus Structures", section "Logical
Description of the iLBX Bus". All its pins are synchronous to ``clk_reg``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Phase
     - Master
     - ``smem``
   * - 1
     - Drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
       ``reg_req``
     - Takes the access at the first ``clk_reg`` edge at which it is idle,
       passes it to the core clock domain and performs it there once
   * - 2
     - Holds ``reg_req`` and the access fields
     - Loads ``reg_rdata`` and raises ``reg_ack``
   * - 3
     - Takes ``reg_rdata`` and drops ``reg_req``
     -
   * - 4
     -
     - Drops ``reg_ack``

The master must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the
edge at which it raises ``reg_req`` until ``reg_ack`` is 1, because the edge at
which the access is taken is not visible at the pins. It must not raise
``reg_req`` again before ``reg_ack`` has fallen. A new access is started only
when the crossing is idle again, and ``reg_ack`` stays 0 until then.

``reg_rdata`` is loaded at every acknowledge, for a write as well as for a
read. A read returns the register's value, and a write returns the value the
register held before the write. ``reg_rdata`` keeps that value after
``reg_ack`` falls, until the next acknowledge or a reset of the register-port
domain, which sets it to 0.

The handshake has no fixed length, because the access crosses to ``clk`` and
back through two-flop synchronisers. With the core running, ``reg_ack`` rises
about 4 ``clk_reg`` cycles plus 3 ``clk`` cycles after ``reg_req``, about
240 ns at the nominal clocks, and at most 5 ``clk_reg`` cycles plus 4 ``clk``
cycles after it. For an access raised during a reset that bound counts from
the release of the register-port domain. The first access after a reset can
take up to 4 ``clk`` cycles plus 3 ``clk_reg`` cycles more, and so can an
access whose ``reg_req`` rises less than that after the previous ``reg_ack``
fell, while the previous handshake clears. The port has no
time-out, so a master that needs one must keep its own.

Register map
~~~~~~~~~~~~

``reg_addr`` is a word index. Reads of an unmapped index return 0, and
reserved and unused bits of every register read 0. Writes to an unmapped
index or to a read-only register are ignored. Writes to ``BIST_CTRL``,
``BIST_BACKGROUND`` and ``MARCH_ELEMENT0`` to ``MARCH_ELEMENT7`` are ignored
while ``BUSY`` is 1. Every register takes the reset value given
here when ``rst_n`` is asserted, and ``rst_reg_n`` alone leaves it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 24 9 14 41

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x534D0001
     - Constant
   * - 0x01
     - ``BIST_CTRL``
     - RW
     - 0x000000F0
     - Start and bank mask
   * - 0x02
     - ``BIST_STATUS``
     - RO
     - 0x00000000
     - State and result of the last run
   * - 0x03
     - ``BIST_CYCLES``
     - RO
     - 0x00000000
     - Length of the last run
   * - 0x04
     - ``BIST_BACKGROUND``
     - RW
     - 0x00000000
     - Data written for a "0", whose inverse is written for a "1". 32 bits,
       bit i for bit i of each macro word
   * - 0x08 to 0x0F
     - ``MARCH_ELEMENT0`` to ``MARCH_ELEMENT7``
     - RW
     - March C-
     - The march program, one element each
   * - 0x10 to 0x1F
     - ``FAIL_LOG0`` to ``FAIL_LOG15``
     - RO
     - 0x00000000
     - Stored failures of the last run

.. list-table:: ``BIST_CTRL``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``START``
     - Writing 1 starts a run on the banks in the ``BANKS`` field of the
       same write, which is stored as well. Reads 0.
   * - [7:4]
     - ``BANKS``
     - Bank enable mask, bit b for bank b. Reset 0xF.

.. list-table:: ``BIST_STATUS``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``BUSY``
     - A run is in progress
   * - [1]
     - ``DONE``
     - Set at the end of a run, cleared by ``START``
   * - [2]
     - ``FAIL``
     - The last run found at least one failure
   * - [12:8]
     - ``FAIL_COUNT``
     - Number of stored failure records, 0 to 16
   * - [13]
     - ``OVERFLOW``
     - A failure arrived with 16 records already stored
   * - [23:16]
     - ``MACRO_FAIL``
     - One bit per SRAM, bit 2*bank+macro, set for every failure of that SRAM,
       stored or not

.. list-table:: ``BIST_CYCLES``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``CYCLES``
     - ``clk`` cycles of the last run, from the cycle ``START`` takes effect
       to the cycle ``DONE`` is set. It counts up while ``BUSY`` is 1 and
       saturates at 0xFFFF. Reads 0 after a run with ``BANKS`` = 0.

.. list-table:: ``MARCH_ELEMENTn``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``ENABLE``
     - The element takes part. The program ends at the first element with
       ``ENABLE`` = 0.
   * - [1]
     - ``DOWN``
     - Row order 511 down to 0 (0 means 0 up to 511)
   * - [3:2]
     - ``OPS``
     - Number of operations minus one
   * - [5:4]
     - ``OP0``
     - First operation
   * - [7:6]
     - ``OP1``
     - Second operation
   * - [9:8]
     - ``OP2``
     - Third operation
   * - [11:10]
     - ``OP3``
     - Fourth operation

An operation is two bits. Bit 1 is 1 for a write and 0 for a read. Bit 0
selects the data, 0 for the background and 1 for its inverse. For a read this
is the expected data.

.. list-table:: ``FAIL_LOGn``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``MACRO``
     - SRAM of the bank, 0 for data bits [31:0] of the word, 1 for [63:32]
   * - [1]
     - ``PORT``
     - SRAM port of the failing read, 0 for RW, 1 for R
   * - [10:2]
     - ``ROW``
     - Row (word address bits [10:2])
   * - [14:11]
     - ``LANES``
     - Failing byte lanes, bit k for byte k of the 32-bit SRAM word
   * - [16:15]
     - ``BANK``
     - Bank
   * - [19:17]
     - ``ELEMENT``
     - March element of the failing read
   * - [31]
     - ``VALID``
     - The record holds a failure

BIST run
--------

The BIST engine tests whole banks, taking them from the functional side for
the length of a run. It borrows the secondary-master bus exchange of "The
Multibus Family of Bus Structures", section "Logical Description of the iLBX
Bus". For every bank in ``BANKS`` the engine requests the bank, the functional
side finishes the requests already queued there and grants it, and the engine
keeps the bank until it drops its request at the end of the run. At the pins
this is seen only as the stall described in the conflict table.

Program
~~~~~~~

After reset the program registers hold March C-, ten operations in six
elements.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Register
     - Value
     - Order
     - Operations
   * - ``MARCH_ELEMENT0``
     - 0x021
     - up
     - w0
   * - ``MARCH_ELEMENT1``
     - 0x0C5
     - up
     - r0, w1
   * - ``MARCH_ELEMENT2``
     - 0x095
     - up
     - r1, w0
   * - ``MARCH_ELEMENT3``
     - 0x0C7
     - down
     - r0, w1
   * - ``MARCH_ELEMENT4``
     - 0x097
     - down
     - r1, w0
   * - ``MARCH_ELEMENT5``
     - 0x001
     - up
     - r0
   * - ``MARCH_ELEMENT6``, ``MARCH_ELEMENT7``
     - 0x000
     - 
     - Not used

As an example, 0x0C5 is binary 1100 0101. ``ENABLE`` is 1, ``DOWN`` is 0,
``OPS`` is 01 (two operations), ``OP0`` is 00 (read, background) and ``OP1``
is 11 (write, inverse).

The data is logical. Each bank inverts the word on rows where row bit 3 XOR
row bit 0 is 1, so that a solid background is stored as a physical
checkerboard, and applies the same mapping to the expected data. The mapping
is not visible through the registers.

Sequence
~~~~~~~~

A write of 1 to ``START`` clears ``DONE``, ``FAIL``, ``FAIL_COUNT``,
``OVERFLOW``, ``MACRO_FAIL`` and the fail log, sets ``BUSY`` and requests every
bank in ``BANKS``. With ``BANKS`` = 0 nothing is tested, ``DONE`` is set in the
cycle ``START`` takes effect and ``BIST_CYCLES`` reads 0.

Once all requested banks are granted, the engine runs the program four times,
once for each pair of SRAM and port, in this order:

#. SRAM 0, RW port
#. SRAM 0, R port
#. SRAM 1, RW port
#. SRAM 1, R port

In each pass the enabled elements run in order, each over all 512 rows in its
row order, doing the element's operations in order on each row, one operation
per cycle. All enabled banks do the same operation in the same cycle. Writes
always use the RW port of the pass's SRAM, and reads use the pass's port.

When the last operation has been compared and logged, the engine releases the
banks, sets ``DONE`` and clears ``BUSY``. Functional requests for those banks
then issue again.

Cycle count
~~~~~~~~~~~

A run takes one cycle per operation per row per pass, plus 8 cycles for the
grant, the pipeline drain and the release when the tested banks are idle. For
March C- that is 4 x 512 x 10 = 20,480 operation cycles, and ``BIST_CYCLES``
reads 20,488 (``test=march``). An empty program (``MARCH_ELEMENT0`` with
``ENABLE`` = 0) reads 9, because its grant cycle passes without an operation.
The limit for a March C- run over all four banks is 24,576, which the
testbench checks as ``FIGURE march_cycles``.

With traffic queued at a tested bank when ``START`` is written, the grant
waits for it. The grant comes two cycles after the end of the issue cycle of
the last request queued at a tested bank (edge s-5 for a response sampled at
edge s), and the count grows by the cycles that this adds.

Fail log
~~~~~~~~

Every read is compared in every enabled bank. In each cycle the failures of
the four banks are taken in bank order 0 to 3. The first 16 are stored in
``FAIL_LOG0`` upward in that arrival order. Later failures are not stored and
set ``OVERFLOW``. ``MACRO_FAIL`` and ``FAIL`` are set by every failure.
These fields and the log update during the run as the failures arrive, so a
read while ``BUSY`` is 1 shows the failures found so far.

For example, bit 5 of SRAM 1 in bank 2 is stuck at 0 at row 100, and March C-
runs on all banks. Row 100 is not inverted (row bits 3 and 0 are both 0), so
the cell fails every read of a "1", that is in elements 2 and 4 of the two
passes over SRAM 1. After the run the registers read as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Register
     - Value
     - Fields
   * - ``BIST_STATUS``
     - 0x00200406
     - ``DONE``, ``FAIL``, ``FAIL_COUNT`` = 4, ``MACRO_FAIL`` bit 5
   * - ``FAIL_LOG0``
     - 0x80050991
     - SRAM 1, RW port, row 100, lane 0, bank 2, element 2
   * - ``FAIL_LOG1``
     - 0x80090991
     - SRAM 1, RW port, row 100, lane 0, bank 2, element 4
   * - ``FAIL_LOG2``
     - 0x80050993
     - SRAM 1, R port, row 100, lane 0, bank 2, element 2
   * - ``FAIL_LOG3``
     - 0x80090993
     - SRAM 1, R port, row 100, lane 0, bank 2, element 4

Register accesses during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port stays usable while ``BUSY`` is 1. An access is done in a
single ``clk`` cycle in the core, so it sees the run either before or after
any change of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access while ``BUSY`` is 1
     - Outcome
   * - Read of ``ID``, ``BIST_CTRL``, ``BIST_BACKGROUND`` or
       ``MARCH_ELEMENTn``
     - The stored value, which the run does not change
   * - Read of ``BIST_STATUS`` or ``FAIL_LOGn``
     - The failures found so far, as described under Fail log
   * - Read of ``BIST_CYCLES``
     - The cycles of the run so far
   * - Write to ``BIST_CTRL`` (``START`` included), ``BIST_BACKGROUND`` or
       ``MARCH_ELEMENTn``
     - Ignored. The access is acknowledged as usual and ``reg_rdata``
       returns the unchanged value. A second ``START`` neither restarts the
       run nor changes its banks.
   * - An access done in the cycle in which the run ends
     - The order between the access and the end of the run is free. A read
       of ``BIST_STATUS`` shows ``BUSY`` or ``DONE``, and a write to a
       set-up register or ``START`` is either ignored or done. The master
       can read ``BIST_STATUS`` and the written register to find out which.

Resets
------

The block has two resets, ``rst_n`` for the core clock domain and
``rst_reg_n`` for the register-port domain. Both are asynchronous at the pins
and active low. The core reset also resets the register-port domain, but not
the other way round.

Core reset
~~~~~~~~~~

``rst_n`` is synchronised to ``clk`` for both assertion and release, and all
core logic enters and leaves reset at the same ``clk`` edge. ``req_ready``
falls on every port 5 (or 6) ``clk`` edges after ``rst_n`` falls, and from
then on no response is given. It rises again 6 (or 7) edges after ``rst_n``
rises. The alternative counts depend on the phase of ``rst_n`` against
``clk``.

The effect of ``rst_n`` is:

* every request still in flight is dropped without a response. A write among
  them is done completely or not at all, so a later read of its address
  returns either the old or the new word. Responses given before the reset
  took effect are normal responses.
* the SRAM contents are kept. No row is changed by the reset itself, because
  the SRAM controls change only on ``clk`` edges.
* a BIST run is aborted. ``BUSY``, ``DONE``, ``FAIL`` and the fail log are
  cleared and the banks return to the functional side. The contents of the
  banks that were under test are undefined.
* every register returns to its reset value, including the march program.
* a register access in progress is aborted. ``reg_ack`` falls on a
  ``clk_reg`` edge within 3 ``clk`` cycles plus 3 ``clk_reg`` cycles of
  ``rst_n`` falling. If an
  acknowledge was already crossing, ``reg_ack`` may rise before that with
  valid read data, and then falls. ``reg_rdata`` reads 0 after the reset.
  The master must restart an access whose ``reg_ack`` fell while
  ``reg_req`` was 1.
* while the core is in reset, ``reg_ack`` stays 0 and no access starts.

Each edge of ``rst_n`` acts after its own count, so after ``rst_n`` has been
high for fewer than 7 ``clk`` cycles ``req_ready`` can be 1 for fewer cycles
than that, or not at all.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` takes effect asynchronously and is released through a two-flop
synchroniser on ``clk_reg``. Its effect is:

* the register port returns to idle with ``reg_ack`` = 0 and ``reg_rdata`` = 0.
* a register write already on its way to the core is done exactly as
  requested or not at all, never with other address or data. A read on its
  way is lost. The master gets no acknowledge for either and must repeat the
  access.
* the requester ports, the SRAM contents, the registers and a BIST run in
  progress are not affected.

Both resets
~~~~~~~~~~~

With both resets asserted, the outcome is that of ``rst_n`` together with
the register port held idle by ``rst_reg_n``. The two may be asserted and
released in either order, since neither depends on the other's release.

Minimum lengths
~~~~~~~~~~~~~~~

Both clocks must run during every reset, and each reset must be held low for
at least the time in the table. At the nominal clocks the 200 ns cover every
count of the row. At other clock periods each reset lasts at least the longest
figure of its row. The same lengths apply when both are asserted together.

The ``clk`` cycles of ``rst_reg_n`` let the core finish with a request that
the reset cut short before the register port leaves reset. With a shorter
reset and ``clk`` slower than ``clk_reg``, the port can start the next access
while the late acknowledge of the cut request is still on its way and take it
for the new access. A read then returns the word of the cut request, and a
write can be lost. With ``clk`` at 160 ns and ``clk_reg`` at 50 ns this shows
below about 300 ns (``test=reset_reg_cut``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - In cycles
   * - ``rst_n``
     - 200 ns
     - 15 ``clk`` cycles, 4 ``clk_reg`` cycles
   * - ``rst_reg_n``
     - 200 ns
     - 4 ``clk_reg`` cycles, 5 ``clk`` cycles

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` (alone or with ``rst_reg_n``), a requester may offer its first
request in the first cycle in which ``req_ready`` is 1, and it is transferred
at the next edge. The queues are empty and every round-robin pointer is at
port 0, so the request has the uncontended latency of 8 cycles unless another
port wins its slot.

After ``rst_reg_n`` alone, the requester ports have run on without a break.

The register-port domain leaves reset 2 or 3 ``clk_reg`` cycles after both
``rst_reg_n`` and the core reset have been released, where the core reset
counts as released 2 or 3 ``clk`` cycles after ``rst_n`` rises, once its
synchroniser has passed the release. An access is started at a
``clk_reg`` edge at which that domain is out of reset, the crossing is idle
and ``reg_req`` is 1. A master may therefore raise ``reg_req`` during or right
after either reset and wait for ``reg_ack``. The first access after a reset
completes normally, but it can take longer than usual while an acknowledge
left over from before the reset clears. Likewise, an access aborted by
``rst_n`` restarts by itself if the master keeps ``reg_req`` at 1.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at
40 ns. In capture ``test_mode`` is 1 and ``scan_en`` is 0. ``test_mode`` takes
every reset directly from its pin, so no flop is reset by the data being
shifted. In test mode each reset acts on its own domain only, so ``rst_n``
does not reset the register port. The SRAMs are deselected while ``scan_en`` is 1. There are 20
chains, numbered as ``scan_in`` and ``scan_out``. Chains 0 to 15 run through
the bank controllers, bank b owning chains 4b to 4b+3, and each holds 1,186
or 1,187 flops. Chains 16 to 18 (``clk``) and 19 (``clk_reg``) run through the
top logic, and their lengths come with the hand-off views.
