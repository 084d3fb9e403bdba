=======================
Yasawa-SA design review
=======================

The plan was checked before design work by working concrete cases through it
and recomputing its budgets. Each finding below gives the failing case, its
severity, the fix now in the specification (or the reason why none is needed)
and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With new weights in each pass and activations reused four times, a
       K-row weight load holds the one input stream for K cycles. The stream
       then needs 1.25 K cycles for each K-cycle pass, which caps N at 102.
     - serious
     - Loads cost one stream cycle per vector and per weight row. The
       workload keeps four K = 64 blocks in each bank and runs 16 passes
       (1,024 cycles) on one pair of banks while the other pair loads in
       512 stream cycles.
     - ``model/schedule.py`` checks the schedule first.
       ``sa_top_tb +test=workload`` prints ``FIGURE macs_per_cycle``
       against the goal N >= 128.
   * - R2
     - A descriptor took two register writes, each a four-phase crossing,
       which together last longer than a 32-cycle pass, so back-to-back
       passes at K = 32 starved.
     - serious
     - DESC_LOW stays on the configuration side and the descriptor crosses
       once, with DESC_HIGH. At 50 compute cycles per descriptor at most, full
       rate holds for K >= 64. Smaller K runs correctly and may leave gaps.
     - ``sa_top_tb +test=k32`` (results exact, gaps only while the queue is
       empty) and ``sa_top_tb +test=workload``. Not covered: with a faster
       register port (``cfg_clk`` at 5.3 ns) and accumulating K = 32 passes,
       passes were seen 54 cycles apart with descriptors queued, because the
       output engine finds only 9 free port-A cycles in 32. This limit is
       listed in the specification, Drain and output.
   * - R3
     - Pass 1 released W0 only at its end. Pass 2, written for a reloaded W0,
       passed its issue check on the old data while the new packet waited
       with TREADY low, and the packet then overwrote W0 under pass 2. A slot
       still being emitted had the same race.
     - serious
     - Banks are empty, loading, loaded or in use. A release takes effect
       when the releasing pass issues, and the bank stays in use until that
       pass's last read. An emitting pass marks its slot pending at issue.
     - ``sa_top_tb +test=races`` (a release followed by a pass on the
       reloaded bank, and an emit followed by a pass to the same slot, with
       the packet or the output stalled)
   * - R4
     - Self-test selects no bypass, so physical column 8 needs a weight skew
       of 8, but the feeder only skews by logical index 0 to 7. A healthy
       spare was marked in all runs, and any real fault then made the array
       unrepairable.
     - serious
     - In the test runs weights, flags, ``drain_shift`` and signature timing
       follow the physical index, with an extra skew stage for column 8. A
       check run on the repaired map follows each retirement.
     - ``sa_top_tb +test=selftest`` (fault-free array, nothing retired),
       ``sa_top_tb +test=repair`` and ``sa_stuck_tb`` (all nine columns)
   * - R5
     - A compute reset in mid-packet made the slave take beat 100 as a first
       beat. It wrote address 0 and marked the bank loaded, and the resent
       packet then waited for ever.
     - serious
     - ``s_axis_tuser[10]`` marks first beats, and after ``rst_n`` the slave
       drops beats until one carries it. An output packet is cut short
       without TLAST.
     - ``sa_top_tb +test=resets`` (``rst_n`` in mid-packet, in mid-output,
       and an access in the first cycle after it)
   * - R6
     - A configuration reset in mid-access cleared the address and data
       registers after the compute side had caught the request, which then
       wrote 0 to register 0.
     - serious
     - Address, data and write enable sit in registers without reset,
       loaded only when a request starts with the acknowledge low, and are
       copied at the synchronized request edge. After its reset the
       configuration side waits for the acknowledge to be low.
     - ``sa_top_tb +test=resets`` (``cfg_rst_n`` in each cycle of an access
       at several clock ratios, then a read-back of all writable registers)
   * - R7
     - Four partial-sum macros of 702.83 um filled 2,811 um of a 2,900 um
       top, and about 350 nets had to cross the upper row through gaps that
       hold at most 256 tracks.
     - serious
     - The top is about 3,050 x 2,450 um, with gaps of at least 60 um in the
       upper row (624 vertical tracks), a shared channel of about 100 um and
       a drain strip of about 100 um under the array.
     - top floorplan and global route with no overflow at the partial-sum
       band, floorplan check script
   * - R8
     - Port budgets counted from the clock port leave no room for 5.1 ns of
       insertion delay.
     - not a fault as constrained
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival``), and the tree is planned at about 3.5 ns with
       1.3 ns in the tile.
     - signoff ``sdc`` and ``clocks`` checks at the top, the insertion-delay
       and skew script on the flat design
   * - R9
     - The SRAM read margin is about 1.0 ns after OCV, setup and
       uncertainty, not 1.2 ns, and skew between a macro and its capture
       register comes straight out of it.
     - minor
     - Each capture register sits on its macro's clock branch, and macro
       clock pins may be up to 0.4 ns early within the 0.7 ns window.
     - slow-corner timing of all macro read paths after routing
   * - R10
     - The macros need about 0.85 ns of address hold at the slow corner, one
       delay cell on each of some 1,000 inputs, and the hop between tiles
       fails hold at the fast corner beyond about 0.4 ns of skew.
     - minor
     - Skew between tiles is budgeted at 0.3 ns, early macro clocks cut the
       input hold, and the remaining hold buffers are counted in the cell
       estimate of the top.
     - fast-corner hold in flat timing, top cell count after hold repair

The same check found these sound: the operand timing at each PE for each
retired column, the bypass sources at each tile edge, the capture and drain
windows at K = 32, the accumulator range (2^22 at K = 256), the partial-sum
read-modify-write spacing, the output format, the tile outline (about 620 x 740
um at 58%), the pin counts and pitch on the tile edges, the multiply-accumulate
at about 4.7 ns, the register port's 10.8 ns, the IR split and the cell totals.

A second reading of the plan, in which nothing was run, found six more cases in
self-test, reset and the queue.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A stuck bit in the ``act_in`` input buffer of ``u_tile_r0_c0`` feeds
       column 0 and is also the bypass source of column 1. All nine columns go
       wrong alike, the activation rule retires column 0, and the check run,
       whose column 1 reads through the same buffer, sees eight equal
       signatures and passes.
     - serious
     - A check run also requires ACT_SIG_IN to equal ACT_SIG_OUT, taken
       where the stream leaves the last active column. Here it fails, and the
       result is UNREPAIRABLE with the map kept.
     - ``sa_stuck_tb``, stuck ``act_in`` bit in ``u_tile_r0_c0``
   * - S2
     - A compute reset after a repair set the fault map back to none without
       any sign, and the failed column returned to service.
     - serious
     - ``rst_n`` clears the map and MAP_VALID, and no pass issues until
       FAULT_MAP is written or a self-test ends without UNREPAIRABLE.
     - ``sa_top_tb +test=resets`` and ``sa_top_tb +test=review`` (a queued
       pass waits after ``rst_n`` until FAULT_MAP is written)
   * - S3
     - A pass could issue while self-test drove the array, and both would
       have computed on mixed operands.
     - serious
     - No pass issues during self-test. Descriptors written meanwhile stay
       queued.
     - ``sa_top_tb +test=review`` (a descriptor written during self-test
       issues after SELFTEST_DONE and is exact)
   * - S4
     - A stuck bit in ``act_out`` of ``u_tile_r0_c0`` (column 2) leaves
       column 2 correct and columns 3 to 8 wrong alike. The activation rule
       retires column 3, but the bypass of column 4 reads the same faulty
       output, so the check run fails and a repairable array is reported
       unrepairable.
     - serious
     - When the check run fails for a column f > 0 found by the activation
       rule, it is retried with f - 1 retired (RETRIED). Column 3 then
       bypasses through ``act_skip_out`` and the map holds column 2.
     - ``sa_stuck_tb``, stuck ``act_out`` bit of column 2
   * - S5
     - A column retired for an intermittent fault could pass a later
       self-test and be returned to service.
     - serious
     - The column of the prior map counts as failed. If it is the only one,
       the check run confirms it. A different new failure makes two failed
       columns, which gives UNREPAIRABLE with the map kept.
     - ``sa_stuck_tb``, a fault forced during the first self-test only, then
       a second self-test with and without a new fault in another column
   * - S6
     - A descriptor written to a full queue had no defined outcome.
     - minor
     - The write is acknowledged and the descriptor discarded, QUEUE_FULL is
       set, and STATUS reports QUEUE_FREE.
     - ``sa_top_tb +test=errors`` and ``sa_top_tb +test=review``

Partial-sum band and clock revision
===================================

The floorplan and clocking were revised after the first routed top, in which
about 400 nets had to cross the upper partial-sum row. The revision was
checked the same way before its first run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - At 150 to 180 um the shared channel cannot hold its cells. The first
       routed top had 244,000 um2 of drain, output and self-test cells there,
       the output engine alone 927 flip-flops, before hold buffers for 384
       register-driven macro inputs. At 150 um the channel is 57 to 65%
       full, and its west end, beside the output engine, 64 to 96%.
     - serious
     - The channel's height comes from a census of every cell it must hold,
       hold buffers included, at no more than 55% local density. The census
       gives 312,853 um2 and 186 um, and the channel is 237 um.
     - ``flow/checks/band_census.tcl`` on the floorplan (runs/top_census.rst);
       global route of the band
   * - B2
     - More than the sums cross the upper row: drain and slot control,
       column selects, error injection and counts, the signature and its
       handshake, and the clock, reset, scan enable and chains of the
       channel's registers. The west gap, nearest the host logic, would carry
       about 190 nets on about 150 usable tracks.
     - serious
     - The census counts every crossing net by kind and gap: 199 on the west
       gap. The die was widened by 202 um so that each gap is 146 um and the
       west gap uses 59% of its vertical tracks.
     - ``flow/checks/band_census.tcl`` (fails over 60%); global route with no
       overflow at each gap
   * - B3
     - The gaps cannot sit under the tile columns, so column 8's sums run up
       to 560 um along the drain strip into a tile output closed against
       20 fF.
     - serious
     - The gaps stay evenly spaced, and the drain strip is a soft placement
       blockage, so that repeaters can be placed along it near the tiles'
       sum pins.
     - routed slow-corner timing of every sum path, flat; the electrical
       check at the tiles' sum pins
   * - B4
     - A column signature reaches the register port's read data through the
       nine-way multiplexer in one cycle, the worst setup path of top-route-6
       (-1.75 ns). With the MISRs in the channel it also crosses the row.
     - medium
     - The selected signature is registered beside its multiplexer and
       sampled one cycle later, inside the register handshake.
     - register reads of every signature in ``sa_top_tb`` and
       ``sa_stuck_tb``; flat setup timing
   * - B5
     - The tile's timing model gives its clock latency as 1.22 ns, sign-off
       measured 1.37 ns on the routed tile, and the difference is a fifth of
       the 0.7 ns skew window.
     - minor
     - The top's tree is balanced to the measured latency.
     - flat clock-tree script on routed parasitics at both corners
   * - B6
     - ``irq`` comes from the register block, north of the band, so a pin at
       the channel's height adds a net through the west gap.
     - minor
     - ``irq`` sits with the register port on the upper half of the west
       edge.
     - floorplan check of pin sides; port budget in sign-off
   * - B7
     - The whole-design size was already at the top of its range in the
       first routed pass, and the tiles' position and strip width in the
       plan disagreed with the floorplan script.
     - minor
     - The sizes and positions in the specification are the measured ones.
     - ``flow/checks/cell_census.tcl`` before and after the revision
