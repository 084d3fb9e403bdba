=======================
sa_tile to sign-off
=======================

The tile went from placement to GDS in two runs, and the second signed off.

Run tile-route-1 took the placed tile without scan through the tree, global
and detailed routing, fill and the GDS. Its tree put the three column clock
gates at 0.48 ns and every register between 1.49 and 1.53 ns (slow corner),
so the 0.9 ns of spread reported after the first trial was the gates against
the registers, not skew between registers. Before global routing each of the
250 inputs got an antenna diode beside its pin. Detailed routing needed 30
minutes on six threads and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

A whole signoff run of that database passed every check but two: structure,
because scan_in was unread and scan_out constant without chains, and record,
which needs a first row in runs/signoff.csv.

Run tile-route-2 swapped the 1,608 flops for scan flops at the floorplan and
stitched four chains of 402 on the legalized placement (29,276 um of chain
wire after 2-opt, 35,085 um before). The tree's repair added 359 hold buffers.
test_mode, which the tile only passes on, is allowed as an unread input.
Detailed routing again
took 30 minutes and ended with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-1 (no scan)
     - tile-route-2 (scan)
   * - Cell area (um2), utilization
     - 280,230, 54%
     - 305,521, 59.4% (target 58%)
   * - Setup slack, slow corner (signoff)
     - +0.44 ns
     - +0.064 ns
   * - Hold slack, fast corner (signoff)
     - +0.054 ns
     - +0.053 ns
   * - Clock latency, skew (signoff, slow)
     - not recorded
     - 1.37 ns, 0.050 ns
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Static IR drop (VDD, VSS)
     - pass
     - 0.074%, 0.087% (limit 1%)
   * - Power, workload at 7.2 ns
     - 32.3 mW
     - 29.3 mW
   * - Verdict
     - FAIL (structure, record)
     - SIGNOFF PASS

Setup slack fell from +0.44 to +0.064 ns with scan, because every flop now has
a scan multiplexer in front of its data input. The margin is thin: the flat
run at the top reads the tile's paths again with the top's tree in front.
Mutant survivors at this level are the clock gate's test enable inverted and
the processing element's control register stuck or never reset; the bench
reaches neither from the top's ports.

The tile's views for the top (abstract, one Liberty model per corner, each
written in its own session, netlist, parasitics and GDS) come from
tile-route-2. Their slow model gives the clock tree path 1.22 ns.
