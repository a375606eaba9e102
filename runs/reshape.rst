Reshape to the 4:1 outline
==========================

Both levels were signed off on an outline that held the partition under a
1.755 mm height ceiling, so the top came out 4.54:1 and read 51.1% by the
utilization rule. The ceiling had no physical cause, and the requirements
fix a 4:1 strip at 52% and a partition at 53%. We derived the outline again
from the content as routed (``make outline``), so the strip grew taller and
shorter, the partitions taller and narrower, and the height that the
partition gained beyond its SRAM stack went to the feedthrough strip.

The first build on the new outline showed two causes to fix before routing.
The partition's flow left ``test_mode_in`` free, so repair worked on the
path from it through the reset logic to ``rst_out_n`` (-2.5 ns, timed in no
mode): holding it at 0, as both modes do, saved about 1,400 cells and 23 mm
of wire, and the outline was derived again from that smaller partition. At
the top, global routing put the front end's clock 0.2 ns late east of the
S ring column (skew 0.202 ns in test mode, over the 0.2 ns share). The tree
is now built to 0.08 ns, and reads 0.124 ns at global route.

The floorplan review then found that the top's grid was fed over its whole
TopMetal2, where the chip can reach only its ring (finding F2 of the design
review). Fed at the ring, the 2.2 um straps dropped 2.15%. The TopMetal2
straps are now 12 um wide and the top's supply pins are the ring and the
straps' ends, and the top was signed off again on that grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before: partition 6d67d99, top 1f44cad
     - After: partition bcd10ed, top 30fde72
   * - top die, aspect
     - 8,351.04 x 1,840.86 um, 4.54:1
     - 7,806.24 x 1,950.48 um, 4.00:1
   * - partition die
     - 1,608.96 x 1,753.92 um
     - 1,505.76 x 1,863.54 um
   * - utilization, routed (partition, top by the rule)
     - 53.2%, 51.1%
     - 53.2%, 52.0%
   * - setup WNS, sign-off (partition, top)
     - +0.639 ns, +0.723 ns
     - +0.429 ns, +0.537 ns
   * - TNS
     - 0, 0
     - 0, 0
   * - hold WNS, fast, sign-off (partition, top)
     - +0.103 ns, +0.070 ns
     - +0.121 ns, +0.080 ns
   * - flat timing, func slow setup and fast hold
     - +0.638 ns, +0.072 ns
     - +0.536 ns, +0.080 ns
   * - global-route overflow after repair (partition, top)
     - not kept, 386 tracks on 376 edges
     - 2 tracks on 2 edges, 366 tracks on 332 edges
   * - router violations, DRC markers
     - 0, 0 at both levels
     - 0, 0 at both levels
   * - wire length (partition, top)
     - 2.08 m, 4.75 m
     - 2.04 m, 4.76 m
   * - power on the workload (partition, top)
     - 41.6 mW, 207.3 mW
     - 40.7 mW, 205.7 mW
   * - static drop (partition, top)
     - 0.075%, 0.133% fed over every strap
     - 0.085%, 0.592% fed at the ring
   * - ``core_clk`` insertion and skew, flat
     - 2.611 ns, 0.332 ns
     - 2.629 ns, 0.362 ns
   * - skew in a partition, between taps, in the front end
     - 0.216, 0.115, 0.181 ns
     - 0.214, 0.104, 0.187 ns

The top's overflow is over the adjusted capacity that the flow's layer
adjustments set, with no edge short of its tracks, at both outlines. Its hot
spot, at the S ring column's south-east corner, grew (finding F4), and the
front end's skew now sits 13 ps under its share.

Each figure of the "after" column is from the whole sign-off runs of the
commits named (``runs/search-signoff.rst``, ``runs/acq-signoff.rst``) or the
project's own checks on those layouts (``runs/own-checks.rst``). The
partition's overflow on the old outline was not kept, and the top's old
figure comes from a global route of its saved routed database.

.. code-block:: text

   [INFO GRT-9038] Overflow: 366 tracks on 332 gcell edges, 0 edges short of tracks.
   PASS utilization: 52.0% routed, target 52%
   PASS aspect: die 7806.24 x 1950.48 um, 4.002:1, target 4:1
   PASS utilization: 53.2% routed, target 53%
   FAIL aspect: die 8351.04 x 1840.86 um, 4.536:1, target 4:1
   FAIL utilization: 50.2% routed, target 52%

The last two lines are the floorplan check on the routed top given its old
outline (``make check-floorplan-old-outline``), which must fail.
