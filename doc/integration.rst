=======================
Yasawa-SA integration
=======================

Yasawa-SA is delivered as one hard block, ``sa_top``, with six hardened tiles
and 20 SRAM macros inside it. This note lists what the chip needs to know to
place, connect and time it. The ports and registers are in the interface
description, and the reasons behind the numbers are in the specification.

Outline and pins
================

The block is 3088.32 x 2449.44 um. Every signal port is on the west edge, on
Metal3, at a pitch of 1.68 um: the stream input and the register port on the
upper half, the clocks, resets and scan in the middle, and the stream output
and ``irq`` on the lower half. Signals use Metal1 to Metal5 inside the block.
The supply grid uses Metal5, TopMetal1 and TopMetal2, and the supply pins are
the TopMetal2 straps (VDD and VSS). The chip's grid connects to them from
above. TopMetal2 straps are 8 um wide and 22 um apart, so a chip strap that
runs beside them must keep the 5 um of the kit's TM2.bR rule.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 7.2 ns
     - 40 ns
     - compute clock; stream ports and ``irq`` are on it
   * - ``cfg_clk``
     - 20 ns
     - 40 ns
     - register port; asynchronous to ``clk`` in functional mode

The stream and interrupt budgets (3.2 ns for the stream ports, 3.6 ns for
``irq``) and the register port's 9 ns count from the mean clock arrival at the
block's port registers, so the chip's bus fabric must be balanced to that
arrival, not to the clock pin. The insertion delay of ``clk`` is planned at
about 3.5 ns and capped at 5.1 ns, with at most 0.7 ns of skew.

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released inside
the block through two-stage synchronizers. ``rst_n`` must stay low for at
least 4 ``clk`` periods, and ``cfg_rst_n`` for at least 4 ``cfg_clk`` periods
and 4 ``clk`` periods, whichever is longer. The register master must drop
``reg_req`` while ``cfg_rst_n`` is asserted.

Test
====

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both clock pins carry
the 25 MHz shift clock. ``test_mode`` bypasses the reset synchronizers. The
block has 16 scan inputs and outputs, and each chain stays within one clock
domain. The chains are not stitched yet: the RTL drives ``scan_out`` at 0.

Status of the hand-off views
============================

The make flow takes both levels through placement only. The views that the
chip needs (GDS, LEF, Liberty for the slow, typical and fast corners, the
netlist, SPEF and the SDC of each mode) are not built yet, and none of the
figures above comes from a routed or signed-off layout.
