===================
Yasawa-SA interface
===================

Yasawa-SA is reached through a 128-bit AXI4-Stream slave that loads the
activation and weight buffers, a 128-bit AXI4-Stream master that returns
results, a four-phase register port on the configuration clock, an interrupt
and the scan ports. All stream, register and interrupt ports are registered at
the pins, and all inputs are sampled on the rising edge of its clock.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - compute clock, 139 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - compute reset, active low
   * - ``cfg_clk``
     - 1
     - in
     -
     - configuration clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - configuration reset, active low
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - input stream data
   * - ``s_axis_tuser``
     - 11
     - in
     - ``clk``
     - packet header on first beats, bit 10 low on the others
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - input beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a packet
   * - ``m_axis_tdata``
     - 128
     - out
     - ``clk``
     - output stream data
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - output beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - output beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - last beat of a packet (beat 31)
   * - ``reg_req``
     - 1
     - in
     - ``cfg_clk``
     - register request
   * - ``reg_we``
     - 1
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - ``cfg_clk``
     - register number
   * - ``reg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``cfg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``irq``
     - 1
     - out
     - ``clk``
     - interrupt, active high
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - 1
     - in
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - 16
     - in
     - both
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - both
     - scan chain outputs; in the RTL chains 0 to 11 run through two tile
       segments and 12 to 15 are 0, until the flow stitches the top's flops

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both are
1 and ``clk`` and ``cfg_clk`` carry the 25 MHz shift clock.


Tile ports
==========

``sa_tile`` has the ports below, grouped by the edge where their pins are
placed. Everything is on ``clk``. Byte r of an activation port belongs to tile
row r (bits 8r + 7 to 8r), and tile column c (0 to 2) is physical column 3N + c
of tile column N.

.. list-table:: West edge
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Width
     - Dir
     - Description
   * - ``act_in``
     - 64
     - in
     - activations into column 0, also the bypass source of column 1
   * - ``act_skip_in``
     - 64
     - in
     - bypass source of column 0 (the west tile's middle column)

.. list-table:: East edge
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Width
     - Dir
     - Description
   * - ``act_out``
     - 64
     - out
     - ``act_q`` of column 2
   * - ``act_skip_out``
     - 64
     - out
     - ``act_q`` of column 1

.. list-table:: North edge
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - compute clock
   * - ``rst_n``
     - 1
     - in
     - synchronized compute reset, clears the valid flags
   * - ``wgt_in``
     - 24
     - in
     - weight of column c in bits 8c + 7 to 8c
   * - ``wgt_ctl_in``
     - 9
     - in
     - flags of column c, bit 3c valid, 3c + 1 first, 3c + 2 last
   * - ``sum_in``
     - 72
     - in
     - drain input of column c in bits 24c + 23 to 24c
   * - ``drain_shift``
     - 3
     - in
     - shift the shadow chain of column c
   * - ``col_bypass``
     - 3
     - in
     - column c takes its activations from its bypass source
   * - ``col_enable``
     - 3
     - in
     - clock enable of column c
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - test mode
   * - ``scan_in``
     - 4
     - in
     - scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - scan chain outputs

.. list-table:: South edge
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Width
     - Dir
     - Description
   * - ``wgt_out``
     - 24
     - out
     - ``wgt_q`` of row 7, column c in bits 8c + 7 to 8c
   * - ``wgt_ctl_out``
     - 9
     - out
     - ``ctl_q`` of row 7, same layout as ``wgt_ctl_in``
   * - ``sum_out``
     - 72
     - out
     - ``shadow_q`` of row 7, same layout as ``sum_in``


Register port
=============

Protocol
--------

The register port is a four-phase handshake on ``cfg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` set, and holds them while ``reg_req`` is high.
2. The device performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The device drops ``reg_ack``.

The host starts the next request only after it has seen ``reg_ack`` low.
Addresses are register numbers and data is 32 bits wide. Unlisted addresses
read 0 and ignore writes.

DESC_LOW is held on the configuration side and is acknowledged there without a
crossing. All other accesses cross to the compute domain. Address, data and
write enable are captured in configuration-side registers without reset, loaded
only when a request starts while the acknowledge is low, and the compute side
copies them at the synchronized request edge. A DESC_HIGH write carries
DESC_LOW as it stood when the request started. For a host that answers on the
next edge, a crossing access takes 10 to 12 ``cfg_clk`` periods and a DESC_LOW
access about 6 (see the specification, Sustained rate).

Example
-------

The host writes 0x0000_0006 to IRQ_ENABLE (0x04) and then reads STATUS (0x02)
after a FAULT_MAP write, with the queue and all banks empty. Each row is a
phase, and several ``cfg_clk`` cycles pass between rows.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``reg_req``
     - ``reg_we``
     - ``reg_addr``
     - ``reg_wdata``
     - ``reg_ack``
     - ``reg_rdata``
   * - write, request
     - 1
     - 1
     - 0x04
     - 0x0000_0006
     - 0
     -
   * - write, acknowledge
     - 1
     - 1
     - 0x04
     - 0x0000_0006
     - 1
     -
   * - write, request dropped
     - 0
     -
     -
     -
     - 1
     -
   * - write, acknowledge dropped
     - 0
     -
     -
     -
     - 0
     -
   * - read, request
     - 1
     - 0
     - 0x02
     -
     - 0
     -
   * - read, acknowledge
     - 1
     - 0
     - 0x02
     -
     - 1
     - 0x0000_0044
   * - read, request dropped
     - 0
     -
     -
     -
     - 1
     -
   * - read, acknowledge dropped
     - 0
     -
     -
     -
     - 0
     -

STATUS reads 0x0000_0044 here because MAP_VALID (bit 2) is set and QUEUE_FREE
(bits 6 to 4) is 4.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5341_0100
     - design identifier
   * - 0x01
     - CONTROL
     - WO, pulses
     -
     - starts a self-test, clears the ECC counters
   * - 0x02
     - STATUS
     - RO
     -
     - activity, map, queue, bank and slot states
   * - 0x03
     - EVENT
     - RW1C, sticky
     - 0
     - events
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x7F
     - interrupt enable for each event
   * - 0x05
     - FAULT_MAP
     - RW
     - 0xF
     - retired physical column
   * - 0x06
     - SELFTEST_RESULT
     - RO
     - 0
     - result of the last self-test
   * - 0x08
     - DESC_LOW
     - RW, ``cfg_clk``
     - 0
     - first half of a descriptor
   * - 0x09
     - DESC_HIGH
     - WO, push
     -
     - second half of a descriptor, a write pushes the descriptor
   * - 0x0A
     - ACT_ECC
     - RO
     - 0
     - activation ECC counts
   * - 0x0B
     - WGT_ECC
     - RO
     - 0
     - weight ECC counts
   * - 0x0C
     - PSUM_ECC
     - RO
     - 0
     - partial-sum ECC counts
   * - 0x0D
     - ERR_INJECT
     - RW
     - 0
     - error injection
   * - 0x0E
     - PASS_COUNT
     - RO
     - 0
     - passes drained and packets sent
   * - 0x10 to 0x18
     - SIGNATURE0 to SIGNATURE8
     - RO
     - 0
     - column signatures of the last self-test run
   * - 0x19
     - ACT_SIG_IN
     - RO
     - 0
     - activation signature entering column 0, last run
   * - 0x1A
     - ACT_SIG_OUT
     - RO
     - 0
     - activation signature leaving the last active column, last run

Write-only registers read 0. Bits not listed below read 0 and ignore writes.
All registers except DESC_LOW are reset by ``rst_n``. DESC_LOW is reset by
``cfg_rst_n``.


Register fields
===============

ID
--

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ID
     - 0x5341_0100, ASCII "SA" in bits 31:16 and 0x0100 in bits 15:0

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Writing 1
   * - 0
     - SELFTEST_START
     - starts a self-test if the array is idle, the queue is empty and no
       self-test runs, and otherwise sets SELFTEST_REJECTED
   * - 1
     - CLEAR_ECC_COUNTS
     - zeroes ACT_ECC, WGT_ECC and PSUM_ECC

Both bits act independently when written together.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 0
     - BUSY
     - a pass has issued and is not yet drained, or a self-test runs
   * - 1
     - SELFTEST_BUSY
     - a self-test runs
   * - 2
     - MAP_VALID
     - a fault map is in force, so passes may issue
   * - 6:4
     - QUEUE_FREE
     - free queue entries, 0 to 4
   * - 9:8
     - ACT0
     - state of activation bank 0
   * - 11:10
     - ACT1
     - state of activation bank 1
   * - 13:12
     - WGT0
     - state of weight bank 0
   * - 15:14
     - WGT1
     - state of weight bank 1
   * - 31:16
     - SLOT_PENDING
     - bit s is set while slot s waits for its packet to be sent

Bank states are coded 0 empty, 1 loaded, 2 in use and 3 loading. A read returns
the state of the compute cycle in which it is performed.

EVENT
-----

Each bit is set by its event and stays set until the host writes 1 to it.
Writing 0 has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bit
     - Field
     - Set when
   * - 0
     - SELFTEST_DONE
     - a self-test ends, whatever its result
   * - 1
     - ECC_UNCORRECTABLE
     - an uncorrectable codeword is read from any buffer
   * - 2
     - DESC_REJECTED
     - a DESC_HIGH write has K < 32, K > 256, ACT_START + K > 256 or
       WGT_START + K > 256
   * - 3
     - QUEUE_FULL
     - a valid DESC_HIGH write finds four descriptors queued
   * - 4
     - PACKET_OVERFLOW
     - a packet addresses a vector or row above 255
   * - 5
     - MAP_REJECTED
     - a FAULT_MAP write is refused
   * - 6
     - SELFTEST_REJECTED
     - a SELFTEST_START is refused

IRQ_ENABLE
----------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ENABLE
     - bit n enables EVENT bit n

``irq`` is a register that holds the OR of EVENT AND IRQ_ENABLE, so it follows
a change of either one ``clk`` cycle later.

FAULT_MAP
---------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - COLUMN
     - retired physical column 0 to 8, or 0xF for none

A write is accepted only while the array is idle, which means no pass issued
whose drain is unfinished, no self-test, and no pass issuing in that cycle, and
only with a value of 0 to 8 or 0xF. An accepted write sets MAP_VALID. Otherwise
the write is acknowledged and ignored, and MAP_REJECTED is set. Descriptors
that are queued but not issued do not count as activity, and they issue with
the new map. The register reads the map in force, including one written by
self-test.

SELFTEST_RESULT
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - MAP
     - fault map after the self-test
   * - 4
     - REPAIRED
     - a new column was retired
   * - 5
     - UNREPAIRABLE
     - the array could not be repaired, and the map was left as it was
   * - 6
     - ACT_PATH
     - a test run found the activation path at fault
   * - 7
     - NO_MAJORITY
     - a test run found no signature held by five or more columns
   * - 16:8
     - FAILED
     - bit p is set for each column marked in two or more test runs, and for
       the column of the map held before the self-test
   * - 17
     - RETRIED
     - the retried check run took place

The decision procedure is given in the specification, Self-test.

DESC_LOW and DESC_HIGH
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - DESC_LOW
     - 8:0
     - K
     - steps of the pass, 32 to 256
   * - DESC_LOW
     - 16:9
     - ACT_START
     - first activation vector
   * - DESC_LOW
     - 24:17
     - WGT_START
     - first weight row
   * - DESC_HIGH
     - 0
     - ACT_BANK
     - activation bank
   * - DESC_HIGH
     - 1
     - WGT_BANK
     - weight bank
   * - DESC_HIGH
     - 5:2
     - SLOT
     - partial-sum slot, 0 to 15
   * - DESC_HIGH
     - 6
     - ACCUMULATE
     - add C to the stored sums with saturation, instead of replacing them
   * - DESC_HIGH
     - 7
     - EMIT
     - send the slot on the output stream after the pass
   * - DESC_HIGH
     - 8
     - RELEASE_ACT
     - the activation bank is released when the pass issues
   * - DESC_HIGH
     - 9
     - RELEASE_WGT
     - the weight bank is released when the pass issues

A DESC_HIGH write pushes {DESC_LOW, DESC_HIGH} as one descriptor. DESC_LOW
keeps its value, so passes that differ only in DESC_HIGH need one write each.
For example, a pass with K = 64 on activation bank 0 from vector 0 and weight
bank 1 from row 0x40 into slot 3, emitting and releasing the weight bank, is
DESC_LOW = 0x0080_0040 followed by DESC_HIGH = 0x0000_028E.

ACT_ECC, WGT_ECC and PSUM_ECC
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - CORRECTED
     - codewords read with a single error, corrected
   * - 31:16
     - UNCORRECTABLE
     - codewords read with a double error, used as read

Each count stops at 0xFFFF. A vector read counts four codewords, a weight row
two, and a partial-sum read one per logical column. The drain reads stored sums
only for passes with ACCUMULATE set, and the output engine reads all rows of an
emitted slot.

ERR_INJECT
----------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - CLASS
     - 0 activations, 1 weights, 2 partial sums
   * - 4:2
     - LANE
     - activation macro 0 to 3 of the vector, weight macro 0 or 1, or logical
       column 0 to 7 of the partial sums
   * - 5
     - ARM
     - reads 1 until the injection has been used
   * - 13:8
     - BIT_A
     - codeword bit index of the first flip
   * - 14
     - BIT_A_EN
     - flip BIT_A
   * - 21:16
     - BIT_B
     - codeword bit index of the second flip
   * - 22
     - BIT_B_EN
     - flip BIT_B

While ARM is set, the next codeword written to that class and lane, in either
bank or any slot, has the enabled bits inverted, and ARM then clears. Bit
indexes follow the codeword layout of the specification, Buffers and ECC. Two
enabled flips with the same index invert that bit once, and an index beyond the
codeword (39 bits or 30 bits) flips nothing. A lane or class that is not
written (for example CLASS 3) leaves ARM set. A weight beat writes its lower
row (START + 2n) first, so an injection armed before the beat hits that row.
For example, 0x0000_4528 flips bit 5 of the next codeword written to activation
macro 2, a single error that the next read corrects and counts.

PASS_COUNT
----------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - PASSES
     - passes drained since the compute reset, wraps
   * - 31:16
     - PACKETS
     - output packets whose last beat was accepted, wraps

SIGNATURE0 to SIGNATURE8, ACT_SIG_IN and ACT_SIG_OUT
----------------------------------------------------

SIGNATURE0 to SIGNATURE8, ACT_SIG_IN and ACT_SIG_OUT hold the signatures of the
last self-test run. While a self-test runs they read the running MISRs, which
each run clears at its start.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Meaning
   * - SIGNATUREp
     - 23:0
     - MISR of physical column p
   * - ACT_SIG_IN
     - 31:0
     - activation MISR at the ``act_in`` pins of tile column c0
   * - ACT_SIG_OUT
     - 31:0
     - activation MISR where the stream leaves the last active column

Their definitions are in the specification, Self-test. In a check run the
signature of the retired column has no meaning.


Stream input
============

The first beat of a packet is a beat with ``s_axis_tuser[10]`` set that arrives
where a first beat is expected.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - START
     - start address, a vector or a row
   * - 8
     - BANK
     - bank 0 or 1
   * - 9
     - TARGET
     - 0 activations, 1 weights
   * - 10
     - FIRST
     - start of a packet

Inside a packet the slave ignores ``s_axis_tuser``, but bit 10 must be 0 on
every beat except the first, because after a compute reset the slave takes any
beat with it set as a first beat. The packet ends with the beat that has
``s_axis_tlast`` set. Activation beat n is the vector at address START + n,
with byte i for array row i. Weight beat n holds row START + 2n in bytes 0 to 7
and row START + 2n + 1 in bytes 8 to 15, with byte j of a row for logical
column j. A packet writes only the addresses it carries, and the rest of the
bank keeps its contents.

The slave holds up to two beats in its pin and skid registers. It writes one
vector or one weight row per cycle, so with both registers full it takes one
weight beat every other cycle, and a beat behind a weight beat waits for it.
When they are free, as after a pause or behind activation beats, it takes two
weight beats in consecutive cycles.

* A first beat for a bank that is not empty is not written until the bank is
  empty. The slave takes that beat and at most one more, and then holds
  ``s_axis_tready`` low.
* A beat without ``s_axis_tuser[10]`` where a first beat is expected is
  accepted and dropped. This is how the slave finds the next packet after a
  compute reset.
* A packet that addresses a vector or row above 255 sets PACKET_OVERFLOW. Its
  vectors or rows below 256 are written. The rest of the packet, up to TLAST,
  is accepted and dropped, and the bank is empty meanwhile. When the
  overflowing beat is the last, a first beat for the same bank that follows
  at once waits one more cycle.
* A packet that ends with TLAST and no overflow marks its bank loaded.

As an example, four weight rows go into bank 1 from row 0x10, with row 0x10
holding 1 to 8, row 0x11 holding -1 to -8, row 0x12 holding 16, 32, 48, 64, 80,
96, 112, 127 and row 0x13 holding -128 in column 0 and zeros elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 10 24

   * - Beat
     - ``s_axis_tdata``
     - ``s_axis_tuser``
     - TLAST
     - Rows
   * - 0
     - 0xF8F9FAFB_FCFDFEFF_08070605_04030201
     - 0x710
     - 0
     - 0x10, 0x11
   * - 1
     - 0x00000000_00000080_7F706050_40302010
     - ignored
     - 1
     - 0x12, 0x13

The header 0x710 is START 0x10, BANK 1, TARGET 1 and FIRST.


Stream output
=============

An emitting pass sends one packet of 32 beats once its partial sums are stored.
Packets leave in the issue order of their passes. Beat 2r holds row r of
logical columns 0 to 3 and beat 2r + 1 row r of columns 4 to 7. Lane j is bits
32j + 31 to 32j and holds the 24-bit sum sign-extended to 32 bits.
``m_axis_tlast`` is set on beat 31. The data holds while ``m_axis_tvalid`` is
high and ``m_axis_tready`` low.

As an example, if row 0 of the slot holds 100, -2, 8,388,607 (saturated),
-8,388,608, 0, 1, -1 and 4,194,304 for columns 0 to 7, the packet starts with
these two beats.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Beat
     - ``m_axis_tdata``
     - Content
   * - 0
     - 0xFF800000_007FFFFF_FFFFFFFE_00000064
     - row 0, columns 0 to 3
   * - 1
     - 0x00400000_FFFFFFFF_00000001_00000000
     - row 0, columns 4 to 7


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Register accesses themselves cannot overlap, because the protocol
allows one at a time.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - a packet and a pass on one bank
     - They do not use the bank together. A packet for a bank that is
       loaded, in use or loading is not written until the bank is empty (see
       Stream input), and a pass whose bank is not loaded waits.
   * - a packet for a loaded bank and no releasing pass queued
     - The packet waits until a pass that releases the bank has issued and
       made its last read of it. The host must queue such a pass where it can
       issue without data sent after the packet. A pass queued before it that
       waits for a bank whose packet comes after this one stalls the queue and
       the stream until ``rst_n``.
   * - a pass that names a pending slot
     - The pass waits until the last beat of that slot's packet is accepted,
       and the descriptors behind it wait too.
   * - a drain and the output engine on one partial-sum macro
     - The drain has priority on port A. The output engine reads in the free
       cycles and starts on a slot only after the emitting pass's last write,
       so a packet carries what its pass stored.
   * - two passes on one slot, the second accumulating
     - The second adds onto the value the first stored, in issue order.
   * - a FAULT_MAP write and a running pass
     - While a pass is issued and not drained, during a self-test, and in a
       cycle in which a pass issues, the write is acknowledged and ignored and
       MAP_REJECTED is set. The pass is not affected.
   * - a FAULT_MAP write and a packet being sent
     - The packet is not affected, because partial sums are stored by logical
       column.
   * - a DESC_HIGH write and a running pass
     - The descriptor is queued behind the others.
   * - a DESC_HIGH write to a full queue
     - The write is acknowledged and the descriptor discarded. QUEUE_FULL is
       set and QUEUE_FREE in STATUS reads 0. An invalid descriptor sets
       DESC_REJECTED instead, whether the queue is full or not.
   * - a DESC_HIGH write in the cycle in which a pass leaves a full queue
     - The queue counts as full in that cycle. The descriptor is discarded
       and QUEUE_FULL is set, and the host can avoid the case by checking
       QUEUE_FREE.
   * - an ERR_INJECT write and the traffic of its class
     - The injection applies to the next codeword of its class and lane
       written after the register write takes effect. Codewords already
       written are not changed, and a codeword written in the same cycle as
       the register write uses the previous setting. A new write replaces an
       armed injection.
   * - CLEAR_ECC_COUNTS and a counter increment in the same cycle
     - The clear wins. The counter reads 0 and the codeword counted in that
       cycle is lost. ECC_UNCORRECTABLE is still set by it.
   * - an EVENT write of 1 and a new event of that bit in the same cycle
     - The new event wins and the bit stays 1. Other bits written with 1 are
       cleared.
   * - SELFTEST_START while a pass is issued and not drained, while a
       self-test runs, or with a descriptor queued
     - The write is acknowledged and ignored, and SELFTEST_REJECTED is set.
   * - a descriptor written during self-test
     - It is queued and waits. Passes issue after SELFTEST_DONE, once
       MAP_VALID is 1 and their banks and slots allow.
   * - self-test and the streams
     - Packets keep loading the buffers, and the output engine keeps sending
       pending slots, because self-test uses neither the buffers nor the
       output.
   * - a register read and a changing state
     - The read returns the value of the compute cycle in which it is
       performed.


Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer. No port accepts a transfer while the logic behind it is in reset.
A transfer offered in the first cycle after a reset ends waits until the port
is ready and is then handled as usual.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - Reset
     - Interface
     - The host sees
     - The host then
   * - ``rst_n``
     - stream in
     - ``s_axis_tready`` low during the reset. Afterwards the slave drops
       beats until one with ``s_axis_tuser[10]`` set, and all banks are
       empty, including one that was loading.
     - resends the packets it needs, each from its first beat. It may finish or
       abandon the cut packet, whose remaining beats are dropped.
   * - ``rst_n``
     - stream out
     - ``m_axis_tvalid`` falls and the packet in progress ends without TLAST.
       No packet follows until a new emitting pass.
     - discards the partial packet, and reissues the passes whose results it
       still needs, without ACCUMULATE at first because the stored sums are
       not cleared.
   * - ``rst_n``
     - register port
     - Requests other than to DESC_LOW that start during the reset wait with
       ``reg_ack`` low and complete after it. An access in flight may be
       acknowledged while ``rst_n`` is still asserted. A write in flight can
       take effect before the reset, after it, both or neither, and a read
       may return the value from before or after the reset, or 0 when it is
       acknowledged during the reset. MAP_VALID is 0 and IRQ_ENABLE is 0x7F.
     - reads STATUS and EVENT before it writes FAULT_MAP. QUEUE_FREE shows
       whether an interrupted DESC_HIGH was queued, and SELFTEST_BUSY or
       SELFTEST_DONE whether an interrupted SELFTEST_START started a
       self-test. Such a self-test rejects FAULT_MAP writes while it runs and
       sets MAP_VALID itself unless it ends with UNREPAIRABLE, so the host
       waits for SELFTEST_DONE. Otherwise it writes FAULT_MAP or runs a
       self-test before any pass can issue. It restores IRQ_ENABLE and
       ERR_INJECT if it changed them, queues only the descriptors that are
       missing, and reads back a register whose write was in flight. If the
       queued descriptor has ACCUMULATE set, it asserts ``rst_n`` again with
       no access in flight.
   * - ``cfg_rst_n``
     - stream in and out
     - no change. Queued passes, both streams and ``irq`` carry on.
     - nothing
   * - ``cfg_rst_n``
     - register port
     - ``reg_ack`` low during the reset and DESC_LOW at 0 after it. The device
       forwards a request only once its internal acknowledge is low, and a
       request held high through the reset is taken as a new request after
       it. An access in flight may or may not take effect.
     - writes DESC_LOW again before the next DESC_HIGH, reads back a register
       whose write was in flight, and after an interrupted DESC_HIGH checks
       QUEUE_FREE and PASS_COUNT to see whether the descriptor was queued.
   * - ``rst_n``
     - interrupt
     - ``irq`` low during the reset and after it, because EVENT is cleared.
     - handles any event it had not yet read as lost.
   * - ``cfg_rst_n``
     - interrupt
     - no change
     - nothing

With both resets asserted, each interface behaves as for ``rst_n``, and the
register port also as for ``cfg_rst_n``.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 4 ``clk`` periods (28.8 ns)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` periods and 5 ``clk`` periods, whichever is longer
       (80 ns at the nominal clocks)

The register master drops ``reg_req`` while ``cfg_rst_n`` is asserted. The reasons for these lengths are given in the specification, Resets.
