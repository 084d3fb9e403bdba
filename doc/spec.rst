=======================
Yasawa-SA specification
=======================

Yasawa-SA is a systolic array that runs the convolution layers of an onboard
inference engine as INT8 matrix products. It is built in IHP SG13G2 and closes
at 139 MHz (7.2 ns) at the slow corner (1.08 V, 125 C). The array has 16 rows
and 9 physical columns of processing elements. Eight logical columns compute at
any time, and the ninth is a spare that takes over when self-test retires a
failed column, because the chip has to keep working for ten years in orbit.
Activations, weights and partial sums are held in 20 SRAM macros with SEC-DED
protection. The design has two levels, the hardened tile ``sa_tile`` (six
instances of 8 rows by 3 columns) and the top ``sa_top``.


What the array computes
=======================

A pass multiplies a 16 x K block of activations by a K x 8 block of weights,
with K from 32 to 256::

    C[i][l] = sum over k < K of A[i][k] * B[k][l]        (i < 16, l < 8)

A[i][k] is byte i of vector ACT_START + k of the activation bank named by the
pass, and B[k][l] is byte l of row WGT_START + k of its weight bank. Both are
signed INT8. The 16 x 8 result goes to one of 16 partial-sum slots, where it
either replaces the stored values or is added to them with saturation at 24
bits::

    stored = ACCUMULATE ? sat24(stored + C) : C

A pass can also emit its slot on the output stream once the sums are stored.
Emitted packets carry the stored values and leave in the issue order of the
passes that emit them. Nothing is rounded. In steady state the array does
16 x 8 = 128 multiply-accumulates per cycle, and passes follow each other
without an idle cycle as long as data and descriptors keep up.

Each processing element accumulates in 24 bits with wrap-around, but a single
pass cannot wrap. The largest product is (-128) x (-128) = 2^14. At K = 256 a
sum stays within 2^14 x 256 = 2^22, half of the 2^23 that a 24-bit signed value
can reach. Saturation therefore happens only when a pass accumulates onto a
stored sum. For example, two passes at K = 256 with all operands at -128 give
2^22 each, and the second stores 2^23 - 1 (0x7FFFFF).


Array and processing element
============================

The array is output stationary. Activations hop east and weights hop south, one
processing element (PE) per cycle. Each PE holds five registers.

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 56

   * - Register
     - Bits
     - Reset
     - Use
   * - ``act_q``
     - 8
     - none
     - activation, passed east
   * - ``wgt_q``
     - 8
     - none
     - weight, passed south
   * - ``ctl_q``
     - 3
     - valid bit only, asynchronous
     - valid, first and last flags, passed south with the weight
   * - ``acc_q``
     - 24
     - none
     - accumulator, two's complement, wraps
   * - ``shadow_q``
     - 24
     - none
     - finished sum, shifted south while the column drains

Inside a tile the PE at row r (0 to 7) and column c (0 to 2) is
``g_row[r].g_col[c].u_pe``. The registers of column c are clocked by the
``sa_clock_gate`` of that column (enable ``col_enable[c]``, test enable
``scan_en``). On each rising edge of the column clock::

    act_q(r,c)    <= col_bypass[c] ? skip(r,c) : west(r,c)
    wgt_q(r,c)    <= r == 0 ? wgt_in[8c+7:8c]    : wgt_q(r-1,c)
    ctl_q(r,c)    <= r == 0 ? wgt_ctl_in[3c+2:3c] : ctl_q(r-1,c)

    product = signed(act_q) * signed(wgt_q), sign-extended to 24 bits
    if valid:           acc_q    <= (first ? 0 : acc_q) + product
    if valid and last:  shadow_q <= (first ? 0 : acc_q) + product
    else if drain_shift[c]:
                        shadow_q <= r == 0 ? sum_in[24c+23:24c] : shadow_q(r-1,c)

    west(r,0) = act_in[8r+7:8r]        west(r,c) = act_q(r,c-1)
    skip(r,0) = act_skip_in[8r+7:8r]   skip(r,1) = act_in[8r+7:8r]
    skip(r,2) = act_q(r,0)

The tile outputs are ``act_out`` byte r = ``act_q(r,2)``, ``act_skip_out`` byte
r = ``act_q(r,1)``, and, for column c, ``wgt_out``, ``wgt_ctl_out`` and
``sum_out`` from ``wgt_q(7,c)``, ``ctl_q(7,c)`` and ``shadow_q(7,c)``. In the
top, the west inputs of each tile take the east outputs of the tile to its west
(``act_in`` from ``act_out`` and ``act_skip_in`` from ``act_skip_out``), and
tile column c0 takes both from the rows of the activation feeder. The north
inputs of tile row r1 take the south outputs of tile row r0, and ``sum_in`` of
tile row r0 is 0. The bypass source of physical column p is therefore physical
column p - 2, and for columns 0 and 1 it is the feeder.

The multiply-accumulate is one cycle from the operand registers into the
accumulator, with no product register, because a product register would add
about a tenth to each tile. The multiplier tree takes ``acc_q`` as one more row
of partial products, and a single 24-bit carry-propagate adder closes the
cycle.

The feeders skew the operands. If row i of physical column 0 receives A[i][k]
in ``act_q`` at cycle t + i + k, and row 0 of the column that carries logical
column l receives B[k][l] in ``wgt_q`` at t + k + l, then the PE at row i of
that column multiplies A[i][k] by B[k][l] at cycle t + i + k + l. The first
flag marks k = 0 and the last flag marks k = K - 1. Row i of logical column l
therefore captures its finished sum in ``shadow_q`` at T_l + i, with
T_l = t + K - 1 + l. The column then shifts during the 16 cycles from T_l + 16
to T_l + 31, and the sums leave the bottom of the column (``sum_out`` of tile
row r1) row 15 first, one per cycle. The next pass starts at t + K at the
earliest, and its captures begin at T_l + K. Because K is at least 32, they
cannot overlap the drain window.


Repair
======

The fault map holds the retired physical column f (0 to 8) or none. Logical
column l runs on physical column l when l < f and on l + 1 otherwise. With no
fault the mapping is the same as for f = 8. The spare column 8 is then idle and
its clock is gated.

* The activation bypass of physical column f + 1 is selected. That column then
  receives its activations one cycle earlier than without repair, which is the
  timing of its logical position.
* The weight feeder skews each logical column by its logical index l and then
  selects, for each physical column p, logical column p (p < f) or p - 1
  (p > f). No second skew line is needed, because the skew follows the logical
  index.
* The drain logic takes logical column l from physical column l or l + 1, with
  the drain timing of the logical index.
* The retired column receives zero weights and no valid flags, and its
  ``col_enable`` is 0.

Bit c of ``col_bypass`` and ``col_enable`` of tile column N belongs to physical
column 3N + c. For example, with f = 3 logical columns 0 to 2 run on physical 0
to 2 and logical 3 to 7 on physical 4 to 8. Tile column c1 then gets
``col_enable`` = 0b110 and ``col_bypass`` = 0b010, and the other tiles get
0b111 and 0b000.

The bypass selects and column enables are static while passes run, since the
fault map can only change while the array is idle. Timing is still closed with
the bypass selects free, with no case analysis on them.


Buffers and ECC
===============

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Buffer
     - Macros
     - Word
     - Organisation
   * - Activations
     - 8 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - (39,32) codeword
     - two banks (ACT0, ACT1) of four macros, 256 vectors each. Macro m of a
       bank holds bytes 4m to 4m + 3 (rows 4m to 4m + 3) of each vector.
   * - Weights
     - 4 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - (39,32) codeword
     - two banks (WGT0, WGT1) of two macros, 256 rows each. Macro 0 holds
       logical columns 0 to 3 (byte j is column j), macro 1 columns 4 to 7.
   * - Partial sums
     - 8 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - (30,24) codeword
     - one macro per logical column. Row r of slot s is at address 16s + r.
       Port A reads and port B writes.

Both codes are extended Hamming SEC-DED codes. Codeword bit 0 is the overall
parity, set so that the whole codeword has even parity. Bits 1 to 38 (1 to 29
for the 24-bit code) are Hamming positions, with the check bits at positions 1,
2, 4, 8, 16 and 32 (1, 2, 4, 8 and 16), and data bits d0, d1 and so on fill the
other positions in increasing order. The syndrome s is the XOR of the positions
of all set bits among 1 to 38 (1 to 29).

* With s = 0 and correct parity the word is clean.
* With wrong parity there is a single error. Position s is flipped (bit 0 when
  s = 0) and the word counts as corrected.
* With s != 0 and correct parity there is a double error. The word counts as
  uncorrectable and its data bits are used as read.

.. list-table:: Example codewords
   :header-rows: 1

   * - Code
     - Data
     - Codeword
   * - (39,32)
     - 0x0000_0001
     - 0x00_0000_000F
   * - (39,32)
     - 0x1234_5678
     - 0x09_8D14_CF93
   * - (30,24)
     - 0x40_0000
     - 0x1001_0110

Corrected and uncorrectable codewords are counted for each buffer class in
saturating 16-bit counters. An uncorrectable codeword also sets a sticky event
and can raise the interrupt. All codewords read by a pass, by the drain or by
the output engine are counted, and self-test reads no buffer. An
error-injection register flips chosen bits of the next codeword written to a
chosen class and lane, so that ECC can be tested from the ports. The BIST
inputs of all macros are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to
1.

The macros' read access is about 5.3 ns at the slow corner, which leaves about
1.0 ns of the cycle (see `SRAM read margin`_). Each macro output is therefore
captured in a register at the pin edge of the macro, and decoding happens in
the next stage. Decoded read data is valid three cycles after the cycle of the
read enable (access, capture register, decode register).


Streams and pass control
========================

Loading the buffers
-------------------

Data arrives on a 128-bit AXI4-Stream slave in packets. The first beat of a
packet carries its target (activations or weights), bank and start address in
``s_axis_tuser``, and bit 10 of ``s_axis_tuser`` marks it as a first beat, so
no beat is spent on a header. An activation beat is one vector (byte i is row
i). A weight beat holds two rows of eight weights. Because the weight buffer
writes one row per cycle, weight packets load at half rate. A packet that ends
with TLAST marks its bank loaded, and one that runs past address 255 sets
PACKET_OVERFLOW and leaves the bank empty. The bit formats and the rules for
accepting beats are given in the interface specification, Stream input.

Each bank has one of four states.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - State
     - Code
     - Meaning
   * - empty
     - 0
     - No data for passes. A packet may load it.
   * - loaded
     - 1
     - A packet completed. Passes that name the bank may issue, and a new
       packet for it waits.
   * - in use
     - 2
     - A pass that releases the bank has issued and has reads of it left. No
       later pass may use it, and a new packet for it waits.
   * - loading
     - 3
     - A packet is being written into it.

A packet for a bank that is not empty is not written until the bank is empty.
A loaded bank stays loaded through any number of passes until one of them
releases it, which lets passes reuse data without reloading.

Descriptors and the queue
-------------------------

Passes are described by descriptors written through the register port into a
four-entry queue. A descriptor gives K, the activation bank and start address,
the weight bank and start address, the slot, and the ACCUMULATE, EMIT,
RELEASE_ACT and RELEASE_WGT flags. The host writes DESC_LOW (K and the start
addresses) and then DESC_HIGH, and the DESC_HIGH write pushes both halves as
one descriptor. A descriptor with K < 32, K > 256, ACT_START + K > 256 or
WGT_START + K > 256 is rejected with DESC_REJECTED, and a valid descriptor
written while four are queued is discarded with QUEUE_FULL.

The head of the queue issues when all of these hold:

* MAP_VALID is 1 (a fault map has been written, or a self-test has ended
  without UNREPAIRABLE, since the last compute reset),
* no self-test is running,
* both of its banks are loaded,
* its slot is not pending,
* the engine is ready for it.

Descriptors issue in order, and a head that waits holds back the ones behind
it. At issue, RELEASE_ACT and RELEASE_WGT put the named bank in use, and the
bank becomes empty after the pass's last read of it. EMIT marks the slot
pending at issue, and the slot stops being pending when the last beat of its
packet is accepted. These rules keep a pass from starting on data that an
earlier pass is about to give up, and keep a packet from writing a bank that is
still being read. The engine accepts the next pass in the cycle of the current
pass's last read, so passes whose conditions hold run back to back with no idle
cycle between the last vector of one and the first vector of the next.

Sustained rate
--------------

The array reaches 128 MACs per cycle across passes when the banks of the next
pass are loaded before the current pass ends, descriptors arrive at least as
fast as passes end, and the output master is ready.

Descriptor rate is set by the register port. A DESC_HIGH write is one
four-phase crossing. We count it in ``cfg_clk`` periods for a host that answers
on the edge after it sees ``reg_ack`` change. The request takes one period to
reach the pin register and one more to start the crossing. The compute side
needs two synchronizer stages, the access cycle and its acknowledge register,
so the acknowledge rises at most 5 x 7.2 = 36 ns after the crossing starts, in
time for the second ``cfg_clk`` edge after it. It comes back through two
synchronizer stages and the ``reg_ack`` register (three periods). The host
drops ``reg_req`` one period later, ``reg_ack`` falls two periods after that,
and the host sees it in the next period. A crossing thus costs about 10
periods, and up to 12 when the edges of the two clocks fall badly. The DESC_LOW write is acknowledged
on the configuration side from its pin registers and costs about 6 periods. One
descriptor takes at most about 18 x 20 ns = 360 ns, or 50 compute cycles. Full
rate is therefore sustained for K >= 64, where a pass lasts at least 64 cycles.
Passes with smaller K run correctly but leave gaps whenever the queue runs dry.
At K = 32 the register port supplies one descriptor per 44 to 50 cycles against
a 32-cycle pass, which gives at most about 128 x 32 / 44 = 93 MACs per cycle,
and fewer when the host also reads STATUS to pace the queue.

Loading costs one stream cycle per activation vector and one per weight row.
Full rate therefore needs reuse, with the loads for the next banks taking fewer
stream cycles than the passes that run meanwhile. The workload that measures
the rate does this at K = 64:

* each bank holds four blocks at start addresses 0, 64, 128 and 192,
* activation block a holds 16 output positions and weight block w holds 8
  output channels, both over the same 64 input channels,
* a round runs the 16 passes a x w on one activation bank and one weight bank,
  each into its own slot with ACCUMULATE off and EMIT on, and its last pass
  releases both banks,
* the next round uses the other two banks, which load while the current round
  runs.

A round takes 16 x 64 = 1,024 cycles. Its loads take 256 stream cycles for 256
activation vectors and 256 for 128 weight beats at half rate, 512 in all, so
the stream is half busy. The 16 descriptors take at most 16 x 50 = 800 cycles
of register-port time, and the 16 packets take 16 x 32 = 512 output beats, both
within the 1,024 cycles. The packet of a slot leaves long before the next round
uses the slot again. The reference model checks this schedule before the
testbench uses it. The testbench prints ``FIGURE macs_per_cycle N``, where N is
the useful MACs of P consecutive passes (128 K each) divided by the cycles
between the first output beat of the first of them and that of the pass after
them. The goal is N >= 128.

Pass timing
-----------

The table gives the cycles of a pass, counted from the cycle in which it
issues.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycle
   * - issue (``pass_valid`` and ``pass_ready``)
     - I, in the previous pass's last read at the earliest
   * - buffer read of step k
     - I + 1 + k, the last at I + K
   * - ``pass_reads_done`` (registered)
     - I + K + 1
   * - decoded data at the feeders
     - I + 4 + k
   * - ``act_in`` of row i, ``wgt_in`` of logical column l
     - I + 5 + k + i, and I + 5 + k + l
   * - t, when ``act_q`` of PE (0, 0) holds step 0
     - I + 6
   * - PE (i, p) multiplies step k
     - I + 6 + i + k + l
   * - T_l, the last product of row 0 (row i captures at T_l + i)
     - I + K + 5 + l
   * - port A read of row 15 - j (ACCUMULATE only)
     - T_l + 14 + j
   * - ``drain_shift`` and ``sum_out`` of row 15 - j
     - T_l + 16 + j, the window T_l + 16 to T_l + 31
   * - decode, add and saturate, encode, port B write
     - T_l + 16 + j, + 17, + 18, + 19
   * - last write of the pass, then ``pass_drained``
     - I + K + 46, then I + K + 47
   * - output engine: first read, first beat
     - I + K + 49 and I + K + 55 at the earliest

The output engine reads all eight partial-sum macros at one address, in cycles
when no drain column uses port A, and keeps three rows in hand, which is enough
for one beat per cycle. At K = 64 the drains leave 41 of every 64 port-A cycles
free, so an emitting pass's 16 reads never wait long. At K = 32 with ACCUMULATE
on only 9 of 32 are free, and the output can show gaps.


Drain and output
================

Each logical column has its own drain pipeline next to its partial-sum macro.
It takes the sums of its column from physical column l or l + 1, as the fault
map says, and in the drain window it handles one row per cycle, row 15 first.
With ACCUMULATE set it reads the stored row on port A two cycles before the new
sum arrives, decodes it, adds the new sum, saturates to 24 bits, encodes the
result and writes it on port B. With ACCUMULATE off it encodes and writes the
new sum alone, and the stored value is neither read nor counted. The pass
counts as drained after its last partial-sum write, which also increments
PASS_COUNT.

Passes start at least K >= 32 cycles apart, and the drain pipeline is only a
few cycles deep. A pass that accumulates onto a slot therefore reads each row
well after the previous pass on that slot has written it.

The output engine sends the pending slots in the issue order of their emitting
passes. It starts on a slot only after that pass's last write, and it reads on
port A in cycles when no drain uses it, since the drain has priority. Each
packet is 32 beats on the 128-bit AXI4-Stream master. Beat 2r holds row r of
logical columns 0 to 3 and beat 2r + 1 holds columns 4 to 7, each sum
sign-extended to 32 bits, with TLAST on beat 31. An uncorrectable partial sum
is sent as read. The slot is free again once the last beat is accepted.

Each drain column uses port A for 16 cycles of a pass, but the columns' windows
are staggered by one cycle each, so together they cover 23 cycles. The output
engine reads all eight macros at one address and needs a cycle in which none of
them is in use. At K = 64 that leaves 41 free cycles of 64, more than the 16
reads of a slot. At K = 32 with accumulating passes only 9 of 32 are free, so a
pass emits more slowly than passes issue, and the queue then waits for slots.
This is a known limit of back-to-back accumulating passes below K = 64.


Self-test
=========

Self-test is started by SELFTEST_START while the array is idle, the queue is
empty and no self-test runs. While it runs, SELFTEST_BUSY and BUSY are set, no
pass issues, and descriptors written meanwhile stay queued. It replaces the
feeders' outputs with LFSR patterns. Each row gets pseudo-random activations,
and each column gets the same pseudo-random weights. On a healthy array all
columns therefore compute the same sums. A 24-bit MISR at the bottom of each
physical column compresses the drained sums, and two 32-bit MISRs compress the
activation stream where it enters the array and where it leaves the last active
column.

Runs
----

Each run n has K = 64 steps. Runs 0, 1 and 2 are the test runs, run 3 is the
check run and run 4 is the retried check run. In the test runs no bypass is
selected and all nine columns are enabled. The weights, their flags,
``drain_shift`` and the signature timing then follow the physical index 0 to 8,
with one skew stage for column 8 that passes do not use. The check runs use the
repaired mapping as a pass would (bypass, logical skews) with the candidate
column retired.

Patterns
--------

All patterns come from one 16-bit Galois LFSR::

    next = (state >> 1) XOR (0xB400 if bit 0 of state was 1 else 0)

The value at step k is the low byte of the state after k steps, and step 0 uses
the seed itself. Values are signed bytes. A seed that works out to 0 is
replaced by 1.

.. list-table::
   :header-rows: 1

   * - Operand
     - Seed for run n
     - Run 0 example
   * - activation of row i
     - (0xACE1 + 0x1F35 i + 0x3C6B n) mod 2^16
     - row 0 seed 0xACE1, steps 0 to 3: -31, 112, 56, -100
   * - weight, same for all columns
     - (0x5EED + 0x3C6B n) mod 2^16
     - seed 0x5EED, steps 0 to 3: -19, 118, -69, -35

Signatures
----------

The 16 sums of each physical column drain, row 15 first, into a 24-bit MISR
that starts at 0 in each run::

    m = ((m << 1) mod 2^24) XOR (0x000087 if bit 23 of m was 1) XOR sum

On a fault-free array all columns of a run end with the same signature.

ACT_SIG_IN and ACT_SIG_OUT are 32-bit MISRs of the same form with feedback
0x00400007 (x^32 + x^22 + x^2 + x + 1). In each of the 79 cycles in which some
row carries a step of the run (64 steps and 15 cycles of row skew), each is fed
with the XOR of the four 32-bit words of the 16 activation bytes at its point
(byte i is row i). In window cycle c (0 to 78) row i carries the low byte of
its LFSR after c - i steps once c >= i, going on past step 63, and before that
the low byte of the seed of row c, which is passing down the seeding chain.
ACT_SIG_IN is taken at the ``act_in`` pins of tile column c0. ACT_SIG_OUT is
taken at ``act_out`` of tile column c2, or at its ``act_skip_out`` when column
8 is retired in a check run, and its window starts one cycle later for each
active column (nine in a test run, eight in a check run). On a healthy path the
two are equal, and ACT_SIG_IN does not depend on the fault map.

.. list-table:: Fault-free signatures
   :header-rows: 1

   * - Run
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Column signature
     - 0xEFA7F8
     - 0x595931
     - 0x10F47D
     - 0x67FCF0
     - 0x3B9689
   * - ACT_SIG_IN and ACT_SIG_OUT
     - 0x0CB8_000E
     - 0xD713_1053
     - 0xCE34_4317
     - 0xA276_1CB9
     - 0xD7A8_24A0

Decision
--------

Each test run marks columns.

* If ACT_SIG_IN equals ACT_SIG_OUT, the majority value M is the signature held
  by five or more columns, and each column p with a signature other than M is
  marked. If no value is held by five columns, the run reports NO_MAJORITY and
  the result is UNREPAIRABLE.
* Otherwise the activation path is at fault and ACT_PATH is noted. Only the
  westmost column p >= 1 whose signature differs from that of column p - 1 is
  marked, or column 0 if all nine agree.

The activation rule is needed because a stuck activation register in column p
corrupts column p and all columns east of it alike, and the majority can then
sit on the wrong side.

After the three test runs, FAILED holds the columns marked in two or more runs,
plus the column of the fault map held before the self-test, if any. A column
retired earlier thus counts as failed even when an intermittent fault happens
to pass this time. The outcome follows from FAILED.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - FAILED
     - Check run
     - Result
   * - empty
     - none
     - Map stays none, MAP_VALID is set.
   * - the prior map column only
     - with the prior column retired
     - If it passes, the map is kept and MAP_VALID is set. If it fails, the
       result is UNREPAIRABLE.
   * - one new column f
     - with f retired
     - If it passes, f is mapped and REPAIRED set. If it fails, f > 0 and a
       test run marked f by the activation rule, the retried check run
       follows with f - 1 retired (RETRIED), and if that passes, f - 1 is
       mapped and REPAIRED set. Otherwise the result is UNREPAIRABLE.
   * - two or more columns
     - none
     - UNREPAIRABLE.

Any run with NO_MAJORITY also gives UNREPAIRABLE with no check run. A check run
passes when the signatures of the eight logical columns are equal and
ACT_SIG_IN equals ACT_SIG_OUT, taken where the stream leaves the last active
column. The second condition catches a fault that makes all columns wrong
alike. The retry covers a stuck bit in the east output (``act_out``) of a tile,
at column p. Column p itself computes correctly and the activation rule marks
p + 1, but with p + 1 retired the bypass of column p + 2 reads the same faulty
output. With p retired instead, column p + 1 bypasses from column p - 1 through
``act_skip_out`` and avoids it.

UNREPAIRABLE leaves the fault map and MAP_VALID as they were. A self-test
always ends with SELFTEST_DONE in EVENT, and SELFTEST_RESULT, the nine column
signatures and the two activation signatures of the last run are then readable.

Self-test timing
----------------

A run is a pass of K = 64 driven by the LFSRs, launched by the sequencer like
any other pass. S is the run's first cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycle
   * - the 17 LFSRs load their seeds through one chain, weight seed first
     - S to S + 16
   * - the run's pass issues
     - I = S + 13
   * - activation-in MISR absorbs the feeder outputs
     - I + 5 to I + 83
   * - activation-out MISR absorbs the leaving stream
     - I + 5 + d to I + 83 + d, d = 9 in test runs and 8 in check runs
   * - column MISRs absorb ``sum_out`` while ``drain_shift`` is high
     - ending at I + 108
   * - decision scan, then the record cycle
     - 11 cycles, then 1
   * - one run
     - 134 cycles

``st_busy`` rises in the cycle after ``st_start``. ``st_done`` and ``st_map_wr``
come in one cycle, and ``st_busy`` drops in the next. The column MISRs are
cleared at the start of each run, so a column retired in the check run reads 0.
The activation MISRs are cleared then too, and read the streams that
Signatures above gives.

The register block reads a column signature through a nine-way multiplexer in
the self-test logic, which sits with the column MISRs in the partial-sum
channel. The selected signature is registered beside the multiplexer, in the
cycle in which the read is performed, and the register block loads it into its
read data one cycle later, together with the acknowledge. Every register
access is acknowledged in that later cycle, so only register outputs cross the
die on this path. At the nominal clocks the acknowledge still reaches the
configuration side at the same ``cfg_clk`` edge, and the port sees no change.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - Compute clock
     - ``clk``
     - 7.2 ns (139 MHz)
     - 40 ns
   * - Configuration clock
     - ``cfg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns

The register file and everything behind the streams run on ``clk``. Only the
pin registers of the register port, the DESC_LOW register and the configuration
half of the register crossing run on ``cfg_clk``. Clock gates use
``sa_clock_gate``, a wrapper around ``sg13g2_slgcp_1`` whose test enable is
driven by ``scan_en``. Single-bit crossings go through ``sa_sync`` (two
stages). The register crossing holds address, data and write enable in
configuration-side registers for at least two compute cycles before the compute
side copies them at the synchronized request edge, so those paths need only a
maximum delay of one compute period.


Resets
======

``rst_n`` resets the compute domain and ``cfg_rst_n`` the configuration domain.
Each is asserted asynchronously and released through ``sa_reset_sync`` (two
stages), which ``test_mode`` bypasses so that scan controls the reset directly.

``rst_n`` clears the queue, the bank and slot states, the feeders, drain,
output engine and self-test, the fault map (to none) and MAP_VALID, the ECC
counters, PASS_COUNT, EVENT, ERR_INJECT, SELFTEST_RESULT and the signatures,
and sets IRQ_ENABLE to 0x7F. While it is asserted ``s_axis_tready``,
``m_axis_tvalid`` and ``irq`` are low and register requests that start then,
except those to DESC_LOW, wait unacknowledged. The stream input then seeks a
first beat, and an output packet in progress is cut short without TLAST. SRAM contents are not
cleared. The stored sums of a slot are therefore undefined after a compute
reset, and the first pass into it should not accumulate. Because the map is
cleared, no pass issues until the host writes FAULT_MAP (0xF is allowed) or a
self-test ends without UNREPAIRABLE. A column retired before the reset thus
cannot return to service unnoticed.

``cfg_rst_n`` resets the configuration side only. It holds ``reg_ack`` low and
clears DESC_LOW, and queued passes, both streams and the interrupt carry on.
After it, the configuration side forwards a request only once it sees the
acknowledge of the compute side low. The register master must drop ``reg_req``
while ``cfg_rst_n`` is asserted, because a request still high when the reset
ends is taken as a new access.

An access in flight when either reset asserts may or may not take effect. After
``cfg_rst_n`` both sides are idle and take the next access normally. After
``rst_n`` the configuration side still holds a request in flight, so the
compute side can carry it out once the reset ends. The interface
specification, Resets, gives what the host sees and how it recovers.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 4 ``clk`` periods (28.8 ns)
     - Reset flops clear at once, but the buffer read pipeline (access,
       capture, decode) has stages without reset. Four cycles flush them, so
       no read from before the reset is left when it ends. At 28.8 ns the
       pulse is also longer than one ``cfg_clk`` period, so the configuration
       side sees the acknowledge drop.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` periods and 5 ``clk`` periods, whichever is longer
       (80 ns at the nominal clocks)
     - The compute side can still perform a request that its first
       synchronizer stage took just before the reset, and drops its
       acknowledge up to five ``clk`` periods after the reset asserts. The
       configuration side must leave reset with that acknowledge already
       low, because its acknowledge synchronizer restarts at 0 and would
       otherwise finish the next access with it.


Modes
=====

The signoff modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clock pins carry the 25 MHz shift clock. The top
has 16 scan chains and each tile 4. Each chain stays within one clock domain.
The RTL wires each tile's two chain segments into one top chain, from
``scan_in[k]`` through both segments to ``scan_out[k]`` (chains 0 to 11), and
ties ``scan_out`` of chains 12 to 15 to 0. The layout flow then stitches the
top's own flops in behind the last tile segment of a chain, or between the
ports of a chain without tiles.


Levels and ports
================

The top ``sa_top`` contains ``u_host`` (``sa_host``, which holds the register
port, the queue and scheduler, the stream input and the activation and weight
buffers), the six tiles ``u_tile_r0_c0`` to ``u_tile_r1_c2``, the reset
synchronizers, the feeders, the eight drain columns with their partial-sum
macros, the output engine and the self-test. Tile row r0 holds array rows 0 to
7 (north) and r1 rows 8 to 15. Tile column cN holds physical columns 3N to
3N + 2, with c0 at the west.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Top interface
     - Ports
     - Clock
   * - Compute clock and reset
     - ``clk``, ``rst_n``
     -
   * - Configuration clock and reset
     - ``cfg_clk``, ``cfg_rst_n``
     -
   * - Stream in
     - ``s_axis_tdata[127:0]``, ``s_axis_tuser[10:0]``, ``s_axis_tvalid``,
       ``s_axis_tready``, ``s_axis_tlast``
     - ``clk``
   * - Stream out
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``
     - ``clk``
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - ``cfg_clk``
   * - Interrupt
     - ``irq``
     - ``clk``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - both

All stream, register and interrupt ports are registered at the pins. The tile
has activation ports on its west and east edges and weight, control, sum, clock
and scan ports on its north and south edges. The full port lists are in the
interface specification.


Floorplan and clocking
======================

Tile
----

The tile is a rectangle 1.2 times taller than wide at 58% utilization. Its
18,000 or so cells synthesize to about 230,000 um2 and grow to about 265,000
um2 with the clock tree and repair buffers. The core area is then
265,000 / 0.58 = 456,900 um2, and with a height of 1.2 w this gives
w = sqrt(456,900 / 1.2) = 617 um and a height of 740 um. On the 0.48 um site
and 3.78 um row this becomes 620.16 x 740.88 um (1,292 sites by 196 rows), at
57.7% utilization. The die adds 4.8 um at the west and east edges and 3.78 um
at the north and south edges for the pins, about 630 x 750 um. The 8 x 3
elements are placed in their rows and columns, and each element is held to a
band 92.6 um high and 206.7 um wide.

Activation pins are on Metal3 on the west and east edges, centred on the height
of their element row, with ``act_in`` and ``act_skip_in`` bits interleaved.
Weight, flag, control and sum pins are on Metal2 on the north and south edges,
centred above their element column. The clock, reset and test controls sit on
the north edge between columns 0 and 1, and the scan chains between columns 1
and 2. East pins take the same heights as west pins and south pins the same
offsets as north pins, so that they meet the pins of the neighbouring tile
straight across the channels.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 10 10 8 36 16 20

   * - Edge
     - Layer
     - Pins
     - Grouping
     - Edge length per pin
     - Placed pitch
   * - West
     - Metal3
     - 128
     - 16 per element row (8 ``act_in``, 8 ``act_skip_in``)
     - 740.88 / 128 = 5.8 um
     - 2.52 um (6 tracks), 37.8 um of the 92.6 um row
   * - East
     - Metal3
     - 128
     - as west
     - 5.8 um
     - 2.52 um
   * - North
     - Metal2
     - 126
     - 38 per element column (8 weight, 3 flag, 24 sum, ``drain_shift``,
       ``col_bypass``, ``col_enable``) and 12 shared (clock, reset, test
       controls, scan)
     - 620.16 / 126 = 4.9 um
     - 3.84 um (8 tracks), 142 um of the 206.7 um column
   * - South
     - Metal2
     - 105
     - 35 per element column
     - 620.16 / 105 = 5.9 um
     - 3.84 um

Signals route on Metal1 to Metal4. The power grid has Metal1 rails, Metal4
stripes and Metal5 straps, and the supply pins are on Metal5.

The tile's timing views take the late arcs of every data input at an edge of
0.4 ns and carry that figure as each data pin's ``max_transition``, so the top
has to bring each tile input in with an edge of at most 0.4 ns at every corner
(the clock pin is held to the clock's own slew limit instead). The early arcs
keep a sharp edge, since a slower edge only delays the data, which helps hold.
The figure comes from the drivers and distances of the top's floorplan. At the
slow corner (1.08 V, 125 C) a ``sg13g2_buf_2`` gives a 0.42 ns rising edge into
0.13 pF and a ``sg13g2_buf_4`` the same into 0.26 pF. The top's repair keeps
30% from each slew limit, so it aims at 0.28 ns, the edge of a buf_2 into
about 80 fF or of a buf_4 into about 160 fF: at the placement estimate's
0.17 fF per um that is 400 to 800 um of wire, while every tile input is at
most a 30 um channel from its neighbour's output or, for tile column c0, the
width of the activation feeder from its driver, and the column controls come
from the drain strip below the array or the feeder beside it. A repeater
within that reach of each pin is therefore cheap. A smaller figure would ask
for more repeaters for little gain, and a larger one makes the arcs dearer:
against a sharp edge, 0.4 ns adds 0.14 to 0.20 ns to the slow view's setup
arcs (0.14 ns on ``col_bypass`` and ``col_enable``, 0.16 on ``drain_shift``,
up to 0.20 on the hop inputs), which the top's paths into the tiles have
to absorb; probe top-route-21, the whole top with such views, still met setup
by 0.101 ns (runs/top_vote.rst). Hold arcs are unchanged by the edge.

The check arcs must also carry the tile's own 5% on-chip variation, because
the top derates a view's delay arcs but not its setup and hold arcs, and
``write_timing_model`` ignores derates. Each data pin's setup arc therefore
grows by what the derates take from the pin's worst slack inside the tile,
and its hold arc likewise: at the slow corner 0.04 ns on ``col_enable`` up to
0.21 ns on ``drain_shift`` for setup, and 0.03 to 0.14 ns for hold. Without
this the views were up to 0.23 ns more optimistic than flat timing
(runs/view_vs_flat.rst).

Top
---

The top is 3,280.80 x 2,566.62 um. Its width is set by the partial-sum band:
four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros (702.83 x 136.97 um) and three
gaps of 143 um fill the 3,240 um core. The gaps are as wide as the census of
the nets that cross the upper row asks for (below). The height stacks up from
the south edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Region
     - Height (um)
     - y (um)
   * - margin
     - 18.9
     - 0 to 18.9
   * - partial-sum macros, lower row (MX, pins north)
     - 136.97
     - 18.9 to 155.9
   * - partial-sum channel
     - 237.3
     - 155.9 to 393.1
   * - partial-sum macros, upper row (R0, pins south)
     - 136.97
     - 393.1 to 530.1
   * - drain strip
     - 82.3
     - 530.1 to 612.4
   * - tile row r1, channel, tile row r0
     - 2 x 793.8 + 26.46 = 1,614.1
     - 612.4 to 2,226.4
   * - weight feeder
     - 202.5
     - 2,226.4 to 2,428.9
   * - weight macros
     - 118.78
     - 2,428.9 to 2,547.7
   * - margin
     - 18.9
     - 2,547.7 to 2,566.6

Across the array, from the west, there are the 20.16 um margin, the
activation macros (596.48 um), the activation feeder (493 um), the tiles
(3 x 663.84 + 2 x 29.76 = 2,051 um, from x = 1,109.3), a 100 um strip that
carries ``act_out`` and ``act_skip_out`` of tile column c2 back to the
activation signature, and the east margin.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Place
   * - Tiles
     - 3 x 2 with channels of 29.76 and 26.46 um, above the drain strip and
       west of the east strip. The channels take only repair and hold
       buffers (soft placement blockages).
   * - Activation macros
     - Four ping-pong pairs at the west edge. In each pair the macro of ACT0
       (R0, pins down) and the macro of ACT1 (MX, pins up) face a 60 um channel
       that holds their write data and read registers. Pair m holds rows 4m
       to 4m + 3 and is centred on them. The gaps between pairs have no pins
       and are kept free of cells. The area above the stack, up to the
       north edge, is a soft placement blockage: the stream input's datapath
       writes all eight macros through the pair channels, which open east
       onto the activation feeder, so it sits east of the macros and its
       write data come down beside the stack. Placed over the stack, by its
       ports, it reached the pair channels across the top macro, whose
       Metal4 supply pins leave no track (runs/top_stack.rst).
   * - Activation feeder
     - Between the activation macros and tile column c0, with its outputs at
       the west pins of the tiles.
   * - Weight macros
     - One row of four along the north edge, ending at the east edge of the
       core, pins facing south toward the weight feeder. Both banks of macro 0
       (logical columns 0 to 3) sit west of macro 1.
   * - Partial-sum macros
     - Two rows of four along the south edge, both facing the partial-sum
       channel. Logical columns 2k and 2k + 1 share position k from the west,
       the even one in the upper row and the odd one in the lower row.
   * - Partial-sum channel
     - Every drain column, the whole output engine and the self-test's
       column signatures with their multiplexer and output register.
   * - Drain strip
     - Between the array and the upper row. It carries the tiles' sums east
       and west to the gaps on Metal3 and Metal5 and holds only repeaters (a
       soft placement blockage), so that no drain or output cell is placed
       north of the upper row, away from its macro. The gaps are soft
       blockages too.
   * - Ports
     - West edge, on Metal3. Stream input, register port and ``irq`` face the
       host logic above the activation stack and clocks and scan sit level
       with the channel between the tile rows, all at 1.68 um (four tracks,
       room to step up to Metal5 before a buffer macro). Stream output sits
       at the mouth of the partial-sum channel at 0.84 um (two tracks), which
       takes 110 um for its 131 pins.

A keep-out of 5 um surrounds each SRAM macro and 2 um each tile.

The channel's height comes from a census of the cells that it holds
(``flow/checks/band_census.tcl``, results in runs/top_census.rst): about
313,000 um2 of drain, output and signature logic, tie cells and one delay
cell for each of the 384 register-driven macro inputs, which at 55% local
density over the 3,038 um between the halos needs about 197 um. The west end
is denser, because the output engine sits beside its ports, so the channel
was given 237 um.

Only the tiles' sums and the channel's control cross the upper row, and
they do it through its three gaps, since the macros block Metal1 to Metal4
and Metal5 runs east-west. The sums (216 bits, 24 for each of the nine
physical columns) take the gap nearest their column. The control, about 150
nets of drain and slot control, column selects, error injection and counts,
the selected signature and its handshake, reset, scan enable and the scan
chains of the channel's registers, takes the west gap, which is nearest the
host logic. The clock reaches the channel as a few tree nets through the
same gap. Global routing is given no Metal2 to Metal4 capacity over the
SRAMs outside a 12 um strip along their pins, so that it sees the same
detours as the detailed router.

Signals route on Metal1 to Metal5. The grid uses Metal5, TopMetal1 and
TopMetal2. TopMetal1 stripes cross the Metal5 straps of the tiles, and Metal5
stripes cross the Metal4 supply pins of the SRAMs. TopMetal2 lines wider than 5
um keep 5 um apart wherever they run side by side for more than 50 um, in
straps and rings too (the TM2.bR rule of the kit).

Clock tree
----------

The compute-clock insertion delay is capped at 5.1 ns and the skew at 0.7 ns,
over all compute-clock registers and macro clock pins of both levels, so that
the stream ports balance with the bus fabric. The two registers of an
activation hop between tiles may differ by at most 0.3 ns, because the hop
fails hold at the fast corner beyond about 0.4 ns. Macro clock pins may be
scheduled up to 0.4 ns before the registers. The early macro clock gives
margin back to the read path and cuts the input hold that the macros need
(0.85 ns on the address at the slow corner) to about 0.45 ns. The remaining
hold buffers are counted in the cell estimate of the top.

``clk`` enters on the west edge at the channel between the tile rows. The
gap between the activation pairs there is a placement blockage, so the first
buffer of the trunk stands just east of the activation macros, and
``sg13g2_buf_16`` repeaters at most 420 um apart carry the trunk east along
the channel to the root of the tile tree. The tile tree is placed by the
clock script, not by the tree builder, and every tile's path in it has the
same buffers and the same wire lengths:

.. list-table:: Tile tree, one path from the root to a tile
   :header-rows: 1

   * - Stage
     - Placed at
     - Wire to the next stage
   * - root
     - channel, halfway between the mouths west of column c0 and east of c2
     - two segments of 346.8 um (half the tile pitch of 693.6 um each)
   * - half node
     - channel, halfway between two mouths
     - 346.8 um
   * - mouth
     - channel, in the gap west of the tile column
     - 402.9 um up the gap
   * - column node
     - gap, halfway between the column's two tile drivers
     - two segments of 321.0 um, 410.1 um along the gap and 231.9 um east
   * - tile driver
     - 6 um north of the tile's clock pin
     - 6 um

The lower tile's pin faces the channel and the upper tile's pin faces the
weight feeder, so the column node sits at the height where both drivers are
equally far, and both paths run along the same gap. The H-tree has four
mouths for three columns. The fourth, east of column c2, drives the east
strip's branch, so that both halves of the tree carry the same load. Because
every stage sees the same load at both corners, the pins arrive within about
10 ps of each other at the slow and the fast corner alike. All positions come
from the tiles' outlines and pins, so the tree follows the array when the
floorplan moves it.

The top's registers are split into four regions around the array (west,
north, south and the east strip), each with a root buffer of its own. The west
root is fed at the trunk's first buffer, the north and south roots up and down
the gap nearest their registers' centre, and the east root from the fourth
mouth. The self-test's clock gate gets a branch of its own. The tree builder
then clusters each region from its root (``-clk_nets``), with leaves of at
most eight sinks because of the Liberty fanout limit. Each SRAM clock pin is
taken off the tree before the builder runs and joins the leaf net of the
register that captures its read data, so that the macro and its capture
register share all but the last wire.

Each branch is then balanced to the tiles' first registers. A tile's
registers see its clock pin plus 1.24 ns at the slow corner, measured in the
flat design with the tile's own driver at the pin (50 ps of slew). The
tile's sign-off measured 1.37 ns, but with its clock port driven by a
``sg13g2_buf_4`` in its SDC, a much slower edge, and the Liberty view's 1.22
ns agrees with the flat figure to 20 ps, so the view is used as it is and the
balance uses 1.24 ns. Delay cells and buffers go in front of each branch root
until the middle of its sinks' range meets that target, and the early
subtrees are then padded until every sink lies within 0.3 ns of the latest.
The top of that window is held at most 0.15 ns above the target, because
padding added at the clock stage cannot be removed later. A sink that stays
above it on placement estimates is met after routing by the clock ECO, which
delays the early sinks on extracted parasitics. The balance reads clock wires
at 1.2 ohm/um and 0.165 fF/um instead of the platform's 2.49 ohm/um, because
the router takes the long clock nets up to Metal3 and Metal4.
A leaf whose sinks span more than 150 um (half perimeter), for example a
cluster reaching around an SRAM, is cut at its widest gap, and every part gets
its own copy of the leaf buffer. The cfg_clk tree gets the same treatment,
so that no leaf wire runs around an activation macro. Its register clock pins
then see at most 47 ps of slew at the typical corner on placement parasitics,
against the limit of 150 ps.

.. list-table:: Compute clock after the tree on top-route-6's placement, placement parasitics, flat design with the signed-off tile
   :header-rows: 1

   * - Figure
     - Limit
     - Slow corner
     - Fast corner
   * - Insertion delay
     - 5.1 ns
     - 3.61 ns
     - 1.92 ns
   * - Skew, all sinks of both levels
     - 0.7 ns
     - 0.38 ns
     - 0.42 ns
   * - Tiles' clock pins
     - 0.1 ns apart
     - 2.112 to 2.121 ns
     - 1.161 to 1.169 ns
   * - Tiles' registers
     - 0.3 ns apart
     - 3.32 to 3.38 ns
     - 1.70 to 1.74 ns

These are estimates until the flat tree check has read routed parasitics at
both corners.

Power
-----

Static IR drop is limited to 2% per rail. Because the drops of the two levels
add, it is shared as 1.0% inside the tile and 1.0% at the top, about 12 mV of
the 1.2 V supply at each level.

SRAM read margin
----------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - clock period
     - 7.20
   * - setup uncertainty
     - -0.22
   * - read access, slow corner (0.2 ns clock slew, 5 fF)
     - -5.35
   * - 5% late derate on the access
     - -0.27
   * - capture register setup
     - -0.20
   * - OCV on the clock paths of macro and register
     - -0.20
   * - margin
     - about 1.0

Any skew between a macro and its capture register comes straight out of this
margin, which is why the register sits on the clock branch of its macro. A
macro clock scheduled up to 0.4 ns early adds that much back.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers
(``at_mean_arrival`` in the SDC), because the bus fabric is balanced to that
arrival. The insertion delay therefore does not consume them. The budget inside
the block is the period less the outside delay and the 0.22 ns uncertainty, and
a port register may sit up to 0.35 ns (half the skew window) from the mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - stream in and out
     - ``clk``, 7.2 ns
     - 3.2 ns
     - 7.2 - 3.2 - 0.22 = 3.78 ns
   * - ``irq``
     - ``clk``, 7.2 ns
     - 3.6 ns
     - 7.2 - 3.6 - 0.22 = 3.38 ns
   * - register port
     - ``cfg_clk``, 20 ns
     - 9 ns
     - 20 - 9 - 0.22 = 10.78 ns
   * - all ports in ``shift``
     - 40 ns
     - 16 ns
     - 40 - 16 - 0.22 = 23.78 ns

Counted from the ``clk`` pin instead, an output would start 3.5 ns late and
have only 3.78 - 3.5 = 0.28 ns for the register and the wire to the pin.

Wire parasitics
---------------

Until detailed routing, the flow times and repairs on estimated wires. At
placement each net is a Steiner tree with one resistance and capacitance per
um (``set_wire_rc``). After global routing each route segment takes the
figures of its layer and each via its cut resistance (``set_layer_rc``). The
project's figures are in ``flow/lib/set_rc.tcl``. They are fitted by least
squares to the kit's extraction of the routed top of release 1.1, on 3,785
signal nets drawn evenly from seven length classes between a few um and over
1 mm, with the routed length of each net taken layer by layer from its wires.
Like sign-off, the slow corner takes 1.12 times the capacitance and the fast
corner 0.88 times.

.. list-table:: Layer figures at nominal capacitance
   :header-rows: 1

   * - Layer
     - C (fF/um)
     - R (ohm/um)
     - Platform C, R
   * - Metal2
     - 0.133
     - 0.44
     - 0.169, 2.54
   * - Metal3
     - 0.172
     - 0.44
     - 0.183, 1.54
   * - Metal4
     - 0.130
     - 0.44
     - 0.166, 0.63
   * - Metal5
     - 0.197
     - 0.44
     - 0.086, 0.68
   * - Via1 to Via4
     -
     - 20 per cut
     - 2 per cut

The resistance is exactly the extraction rules' 0.44 ohm/um, so the fit
only confirms it. Vias matter: a net over 1 mm has about 1.7 cuts per 100
um, which adds 0.34 ohm/um to the 0.44 of its wire. Metal5 is the layer
that the platform's figures get most wrong, and it carries 46% of the length
of the top's nets over 1 mm. Single nets still scatter around the fit, by
0.78 to 1.33 (10th to 90th percentile) in capacitance, because coupling
depends on the neighbours.

The placement figures come from the same nets, per um of the estimate's own
Steiner length. The repair decides on long nets, so each level takes the fit
over its nets longer than 200 um. In the top these detour by 5% in the median
and reach 1.56 times their Steiner length at the 90th percentile, which the
figure absorbs. The tile routes on Metal2 to Metal4 and its long nets lie
77% on Metal3, so it gets its own figures. Only the top's flow reads the
file (ORFS's ``LAYER_PARASITICS_FILE``), since the tile's layout was not run
again with it. ORFS's detailed placement step, which only reports, and the
post-route ECO, which times on extraction except for the nets that it
touches, still load the platform's figures.

.. list-table:: Placement figures at nominal capacitance
   :header-rows: 1

   * - Nets
     - C (fF/um)
     - R (ohm/um)
   * - top, signal
     - 0.187
     - 0.87
   * - top, clock
     - 0.151
     - 1.69
   * - tile, signal
     - 0.166
     - 1.51
   * - tile, clock
     - 0.137
     - 2.42
   * - platform, signal
     - 0.173
     - 2.07
   * - platform, clock
     - 0.145
     - 2.49

A 1 mm net of the top thus reads 209 fF and 0.87 kohm at the slow corner,
where the platform's figures gave 173 fF and 2.07 kohm. At the loads of the
top's nets over 500 um the slew on the placement estimate is now 0.97 of the
extracted one in the median, against 0.92 before, and 0.98 on the
global-route estimate, against 0.77.

Two errors remain that no figure per um can remove. A placement estimate
cannot see a detour: the activation macros' address nets run round the macro
stack at 2.5 times their Steiner length (1,061 um for 411 um), so they read
0.25 ns of slew at placement where the routed wire gives 0.57 ns. The global
route sees the detour and reads 0.50 ns. This is why the post-route ECO
buffers every input pin that its routed report shows over the slew limit.
Global routes of short nets, on the other hand, come out about twice as long
as the routed wire, because they go from gcell to gcell, and a net under 25
um reads 1.9 times its extracted capacitance. On the data paths to the top's
156 endpoints within 0.5 ns of failing, the global-route estimate is 0.3 ns
slower than extraction in the median, so the repair after global routing
errs on the safe side there.


Timing budget
=============

All figures are at the slow corner with 5% OCV, 0.22 ns setup and 50 ps hold
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Path
     - Plan
     - Budget and margin
   * - multiply-accumulate
     - one cycle, merged tree and one 24-bit adder
     - about 4.7 ns of the 6.8 ns left after uncertainty and setup
   * - activation hop through the bypass
     - register, 2:1 multiplexer, register, across a tile edge and a 30 um
       channel
     - short for setup. Hold limits it, with at most 0.3 ns between the two
       registers against a 0.4 ns failure point at the fast corner.
   * - SRAM read
     - capture at the macro, decode in the next stage
     - about 1.0 ns, plus up to 0.4 ns from an early macro clock
   * - SRAM input hold
     - early macro clock, hold buffers
     - 0.85 ns required, about 0.45 ns after a 0.4 ns early clock
   * - stream ports
     - registered at the pins
     - 3.78 ns inside
   * - register port
     - registered at the pins, ``cfg_clk``
     - 10.78 ns inside
   * - interrupt
     - from a register
     - 3.38 ns inside
   * - compute clock tree
     - 3.41 ns routed at the slow corner (2.12 ns to the tile pins, 1.24 ns in the tile; top-route-9)
     - cap 5.1 ns, margin 1.6 ns. Skew 0.3 ns between registers and up to
       0.4 ns early for macros, within 0.7 ns.
   * - static IR drop
     - 1.0% tile, 1.0% top
     - 2% per rail


Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Size
     - Derivation
   * - processing elements
     - 144 physical, 128 in use
     - 16 rows x 9 columns, 8 logical columns
   * - ``sa_tile``
     - about 18,000 cells, 24 elements, no macros
     - 265,000 um2 at 58%, core 620.16 x 740.88 um
   * - ``sa_top`` (own)
     - about 14,000 cells, 20 macros
     - includes the hold buffers on the macro inputs
   * - whole design
     - about 122,000 cells, 20 macros
     - 6 x 18,000 + 14,000
   * - activation buffer
     - 2 x 4 KiB
     - 2 banks x 256 vectors x 16 bytes, 8 macros
   * - weight buffer
     - 2 x 2 KiB
     - 2 banks x 256 rows x 8 bytes, 4 macros
   * - partial sums
     - 16 slots of 16 x 8 sums
     - 8 macros x 256 words of 24 data bits
   * - macro area
     - 1.62 mm2
     - 12 x 70,850 + 8 x 96,267 um2
   * - tile area
     - 2.76 mm2
     - 6 x 620.16 x 740.88 um of core
   * - top outline
     - 7.47 mm2
     - 3,050 x 2,450 um


Rows per tile
=============

The number of element rows per tile, R, is the parameter that moves the size
most. We use R = 8. The activation vector has one byte for each of the 2R array
rows. At R = 8 it is 16 bytes, which is one 128-bit stream beat and four
(39,32) codewords at one address of the four macros in a bank. The array does
2R x 8 = 16R MACs per cycle, which is the required 128 at R = 8. R = 6 would
leave a quarter of each beat and one macro per bank unused and reach only 96
MACs per cycle. R = 10 would need 20-byte vectors, more than a beat carries,
and the stream could no longer supply one vector per cycle. Each row adds about
92.6 um to the height of the tile.

The first synthesis counts cells at R = 8, and where the count is far from the
estimate, the planned size is corrected.

The first synthesis (Yosys with ABC, slow library) gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Plan
     - Synthesized
     - Note
   * - ``sa_tile``
     - 18,000
     - 20,200
     - 244,000 um2, 1,608 flip-flops
   * - ``sa_top`` own
     - 14,000
     - 21,767
     - 6,209 flip-flops, before fanout and hold buffers
   * - whole design
     - 122,000
     - 143,000
     - 6 tiles and the top

R = 8 is the only value that fits the 128-bit vector and gives 128 MACs per
cycle, so the counts correct the plan's sizes rather than R. The tile is
larger mainly because every IHP flip-flop has a reset pin, so the 1,584
flip-flops without reset each need a tie cell, and the top because the output
engine keeps three rows of sums in hand and the self-test keeps nine column
signatures. The tile core grows from 620 x 741 um to 654 x 786 um to keep 58%
utilization.
