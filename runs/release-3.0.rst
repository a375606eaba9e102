Release 3.0
===========

Release 3.0 lays the top out again from RTL that holds release 2.1's change
and mends four faults of the top. The partition is release 2.0's, rebuilt
unchanged. The top was first laid out on an outline two rows taller, as
large as the die area goal of the RTL freeze allowed, and missed its 52%
utilization; the release is the layout on the outline derived from the new
content under the revised goal. This record gives each fault with its test
and mend, the layout runs, the attempts at the utilization target, the
sign-off of both layouts, the release run and the hand-off.

The faults and their tests
--------------------------

Each test fails on release 2.1's RTL and passes on 3.0's. ``make
directed-bad`` runs the three directed tests on release 2.1's RTL, made from
``rtl/`` by ``tests/cases/release_2.1_rtl.patch``, and passes only when each
ends in ``FAIL``.

**A bin summed windows from either side of a band stop.** A partition that
was computing a window when its band stopped and ran again kept its partial
sum, because the scheduler's abort and drop looked only at ``band_stopped``
as it stood. When the window's record came the band ran again, so the next
window job went out with the first-window bit clear. The scheduler now notes
each band's stop count when it takes a window (``taken_epoch``), and a
partition holding a partial sum whose count differs from its band's is
dropped or aborted and its bin runs again. ``+then=noncoh_restart`` (chained
to ``+test=collide`` in the sign-off bench, and ``make noncoh-restart``)
stops the L5 clock for 3 us while four two-window bins compute their first
window, then holds the L5 reset for four band cycles in the same place:

.. code-block:: text

   release 2.1
   error: L5 clock stop while bins compute: record at 1750.2 us, before the
     second half written after the restart completed at 2003.7 us
   error: L5 reset while bins compute: record at 2828.7 us, before the
     second half after the reset
   release 3.0
   L5 clock stop while bins compute: record 246.6 us after the second half
     written after the restart
   L5 clock stop while bins wait: record 246.6 us after the second half
     written after the restart

**The bump-jump test rejected genuine BOC satellites.** Started at ``4 L``,
which lies 0 to 3 raw samples before the true delay, and comparing single
delays 3 samples apart, the test often sat in a null or a negative lobe of
the 1.6-sample-wide BOC(5,2) main lobe, moved and rejected. The first mend
(1503c81) scored twelve delays round ``4 L`` and took the best of the home
four, which cured whole-sample delays, but the reference model then showed
that a delay half a sample between raw samples still lost its main peak to
the sampled negative lobes. The test of release 3.0 judges 23 whole and
half-sample centres made from the twelve complex sums before the magnitude
(Interface, Operation). The model's figures, 400 satellites each, the
rejected share and the share passed with a lag that is not a raw sample's
next to the true delay:

.. list-table::
   :header-rows: 1

   * - Amplitude
     - Whole-sample delays, release 2.1's test
     - Whole-sample delays, release 3.0
     - Delay anywhere within a sample, 1503c81
     - Delay anywhere within a sample, release 3.0
   * - 0.3 of sigma
     - 3.3% rejected
     - 0%
     - 1.0%, 10.8%
     - 0%, 0%
   * - 0.15 of sigma
     - 19% rejected
     - 0.2% at offset 0
     - 3.3%, 12.1%
     - 1.8%, 2.8%

The whole-sample figures come from ``make bumpjump-share`` and the others
from ``make bumpjump-fraction``, with ``L`` from the search; release 2.1's
test was modelled for the comparison in a scratch folder and is not kept. At
0.15 of sigma release 3.0 gives 3% of whole-sample delays at offset 2 the
lag below, which is as near. ``+test=bumpjump`` (``make bumpjump``) runs twelve whole-sample
cases at 0.3, 0.2 and 0.15 of sigma and offsets 0 to 3 from ``4 L``, and one
with the noise held the same in every window:

.. code-block:: text

   release 2.1
   error: bump-jump at 0.30 sigma, offset 1: satellite 2, delay 4457.00 raw
     samples at half 5, record lag 1115, main peak at 1114
   error: bump-jump at 0.15 sigma, offset 2: satellite 11, delay 7362.00 raw
     samples at half 36, record lag 1839, main peak at 1841
   error: bump-jump at 0.15 sigma, offset 3: satellite 12 rejected
   error: bump-jump at 0.20 sigma, offset 1, held noise 561: satellite 13
     rejected by all 3 tests
   release 3.0
   records 13, worst phase error 1.87 points
   PASS bumpjump

**The APB reset cleared ``CTRL`` in mid-cycle.** The register file cleared
at once, at any point of a core cycle, and in the table ``band_down`` reached
``down_seen`` through about two gates and each entry's state through six or
seven, so a clear that fell between them left an entry in Test with
``taken`` set and nothing to free it. A first mend gave the core a second
copy of the configuration that cleared at a clock edge (b7cee3b). It added
592 flops on the write bus and the read multiplexer, the top's global route
overflowed by 6,129 tracks against 56 without it, and the front end's clock
skew rose to 0.201 ns over its 0.2 ns share, so the configuration
registers themselves now clear at a clock edge, two edges after the reset
asserts, and the reset still asserts at once on the bridge, the interrupt
state and ``file_up`` (c054ba3).

**A band reset's assertion could lose the stop event.** The watchdog used
the band reset as data into ``stopped``, ``stop_event`` and the window count,
which only the core reset clears, and the pointer's ignore flag came from a
counter that the band reset cleared. Both now read ``band_reset``, which
takes the assertion at a clock edge from ``band_up``, the only flop the
band reset clears.

``make race`` (``tb/acq_race_tb.sv``) lets each reset fall at a random point
of a core cycle and forces the registers of the slower path back to their
old values just after the next edge, as the race does:

.. code-block:: text

   release 2.1
   error: bump-jump test: satellite 11 not swept again within 100 us of CTRL
   0x1F; entry 0 in state 3, taken 1
   error: cross-band check: satellite 23 not swept again within 100 us of
   CTRL 0x1F; entry 0 in state 4, taken 1
   error: band reset: STATUS 00000000, the L5 stop event is lost
   release 3.0
   PASS race

Layouts
-------

Each layout is the flow of the head from synthesis (``make acq-final``,
4 threads, about 12 minutes to GDS); the partition is release 2.0's and
came out equal to its hand-off GDS (SHA-256 2d5ffe73f336fdd7...). Figures
are the flow's own, the front end's clock skew at global routing against
its 0.2 ns share.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top's own cells at synthesis
     - Global route overflow, tracks
     - Front-end skew
     - Setup, hold (flow)
     - Outcome
   * - items 1, 3, 4 with a second copy of the configuration (b7cee3b)
     - 39,696
     - 6,129
     - 0.201 ns (0.250 in test mode)
     - 
     - stopped at global routing by the skew check
   * - the same with the configuration clearing at an edge (c054ba3)
     - 37,767
     - 56
     - 0.144 ns
     - +0.959, +0.053 ns
     - GDS, router clean
   * - with the first new bump-jump unit (1503c81)
     - 40,071
     - 1,086
     - 0.161 ns
     - +0.833, +0.055 ns
     - GDS, router clean; sign-off's electrical check failed
       ``port_buffers`` on ``apb_rst_n``
   * - the same with the port buffers kept
     - 40,071
     - 3,704
     - 0.234 ns
     - 
     - stopped at global routing by the skew check
   * - with the half-sample bump-jump unit and the port buffers kept
       (50a9e34)
     - 41,754
     - 8,493
     - 0.150 ns
     - +0.869, +0.065 ns
     - GDS, router clean; utilization 54.7%
   * - the same on the outline two rows taller (6ca5e04)
     - 41,754
     - 154
     - 0.162 ns
     - +0.844, +0.053 ns
     - GDS, router clean; utilization 53.0%, signed off

The setup repair of the third layout rebuffered ``apb_rst_n``'s port net
and a later repair removed the new buffer, so the port met the reset
synchronizer's OR gate directly. Keeping the buffers that ``buffer_ports``
inserts (954c628) mended that, and moved the placement enough to change the
congestion and the skew at global routing. The overflow is counted against
the router's derated capacity, and every edge kept free tracks, so the
detailed router ended with no violation in every layout that reached it.
On release 2.x's outline the overflow lay in the front end east of the
ring columns, among the scheduler's slot registers, the table's multiplier
and the configuration, and grew with the top's own logic there. The taller
outline (Utilization below) gives the front end 25.92 um more width and two
more rows, and the overflow fell to 154 tracks.

Utilization
-----------

On release 2.x's outline release 3.0's top routed at 54.7% against the
specification's 52%, and its floorplan check allows 0.5 points either way.
With release 2.1's bump-jump unit the same outline gave 52.2% (cells
805,586 um²). The new unit adds about 90,000 um² of placed cells: it holds
972 scan flops (63.5 um² each), with their enables, its adders and the
buffers that the fanout limit needs. Each attempt below was judged at
placement first, with the utilization script of the floorplan check
(``make acq-utilization``). Attempts 1 and 2 ran in scratch trees of
7acd57b with the change named, and were not committed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placed
     - Routed
     - Outcome
   * - 50a9e34
     - release 2.x's outline, 7,806.24 x 1,950.48 um
     - 53.9%
     - 54.7%
     - global route overflow 8,493 tracks
   * - attempt 1
     - the placer keeps none of its own repair
       (``-keep_resize_below_overflow 0``), so that buffers are put in once,
       after placement, on final wires
     - 54.0%
     - 
     - no gain, dropped
   * - attempt 2
     - the top synthesized at high effort with area as the goal, the
       partition as before
     - 53.8%
     - 
     - 5,100 um² fewer cells
   * - attempt 3, 6ca5e04
     - the die two rows taller and 25.92 um longer, 7,832.16 x 1,958.04 um,
       still 4:1 and 15,335,683 um² against the goal's 15,340,000
     - 52.3%
     - 53.0%
     - global route overflow 154 tracks, taken
   * - attempts 2 and 3
     - both
     - 52.3%
     - 
     - stopped at global routing, front-end skew 0.272 ns

The placer's repair added 64,400 um², mostly ``sg13g2_buf_1``, and the
first attempt was to see whether a repair on final wires needs fewer. It
put in 3,193 buffers after placement in their place. Of the 9,705 buffers
of 50a9e34's routed top, 4,769 are the least that the kit's fanout limit of 8 allows on the
nets they drive: the clock, the scan enable, the resets, and the enables of
the registers that hold their value. Synthesis at high effort for area
saved 0.6% of the top's cells. Together with the new outline, its layout
read 0.272 ns of front-end clock skew at global routing against the 0.2 ns
share: two registers placed just south of the ring columns came 0.06 ns early and the east of the front end 0.15 ns
late, where each change alone read 0.139 ns (synthesis) and 0.162 ns
(outline). Its gain, about 0.1 point, did not pay for another round of
clock tree work, so release 3.0 takes the outline alone.

The outline is now as large as the die area goal allows at 4:1. The routed
top holds 894,046 um² of cells and 1,056,669 um² of SRAMs over 3,679,121
um² of core less the partitions. For 52.5% the cells must come down by
about 19,200 um², or the core less the partitions must grow by about 36,500
um², which takes the die to some 15,372,000 um², over the goal. The
bump-jump unit's registers were counted for savings that keep its results:
about 100 of its 972 (start phases held for a cycle, a negated addend and
the centre pipeline's inner and outer sums) could go, which is an estimate
of about 8,000 um² with their enables, under half of what is missing. The
candidate table already has 8 entries (``CAND_ENTRIES``), the fewest that
the requirements accept. The target is listed in ``signoff/pending`` with the routed figure.

Sign-off
--------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a clean clone of
111bf02 under ``/work``, alone on the machine with its own lanes, from
10:09 to 11:41 on 2026-12-26. Its build folder started with the
partition's build from a flow run of the same files, whose stage hashes
matched, so the partition was not built again. The top was built from
synthesis in the run, and its final DEF and GDS came out equal to those of
attempt 3 (SHA-256 69d1cbaf... and cc1a8a0a...).

.. code-block:: text

   search, 111bf02
   PASS  drc          3 of 3 items passed, 2276 s
   SIGNOFF PASS search: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record
   acq, 111bf02
   FAIL  antenna      0 of 1 items passed, 341 s
   SIGNOFF FAIL acq (not signed off): 29 passed; failed: antenna; not
   applicable: frozen, rebuilt, faults, record
   own checks: every one passed but acq-check-floorplan-final (53.0%),
   open, listed in signoff/pending: acq-check-floorplan-final

The top failed one check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 341 s
           fail nets: 1 nets break an antenna rule: net9126 on Metal2 at
           u_band_l5.u_ring.u_ram_even.u_macro/B_ADDR[3] (ratio 269.96,
           at most 200.00)

The SRAM's LEF gives that input's gate area on Metal3 only
(``ANTENNAGATEAREA 0.20085 LAYER Metal3``) and its cumulative ratio at
Metal3 as 21.5, which leaves out its own 13.1 um² of Metal2, so the gate
meets the wire only once Metal3 is made. The flow's check follows that and
read the net at 37 on Metal3. Sign-off's check counts the Metal2 wire that
reaches the pin against the same gate. The kit's antenna deck (``make
antenna-strict``) found no marker on the same GDS. Rather than argue the
reading, the finish stage now puts an antenna diode beside each pin that
``antenna_diode_pins`` lists, legalizes the diodes alone and routes their
nets again (0aa8b37). On the same routed layout it placed one diode, 7 um
from where it was put, the router ended with no violation, and sign-off's
antenna check alone passed.

The top's sign-off and the own checks then ran again in the same build
with ``make signoff signoff_configs=acq SIGNOFF_ARGS="-j 8 --record"`` on
0aa8b37, from 11:52 to 12:38. The top's levels check read the
partition's run of the first pass.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 299 s
   PASS  bench        18 of 18 items passed, 361 s
   PASS  slack        42 of 42 items passed, 391 s
   PASS  power        6 of 6 items passed, 1350 s
   PASS  lvs          11 of 11 items passed, 1859 s
   PASS  drc          3 of 3 items passed, 1907 s
   PASS  ir           2 of 2 items passed, 1937 s
   PASS  mutants      3 of 3 items passed, 2457 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, faults, record
   open, listed in signoff/pending: acq-check-floorplan-final

The target ended with exit 0, the utilization being open. Its figures,
which ``--record`` wrote into ``signoff.csv``, against release 2.0's run
on the old outline:

.. list-table::
   :header-rows: 1

   * - Top
     - Release 2.0
     - Release 3.0
   * - setup, slow corner
     - +0.765 ns
     - +0.346 ns
   * - hold, fast corner, functional and shift modes
     - +0.087 and +0.075 ns
     - +0.077 and +0.077 ns
   * - shift setup
     - +11.014 ns
     - +12.211 ns
   * - power at the workload, whole top
     - 202.0 mW
     - 205.2 mW
   * - IR drop, whole top
     - 0.596%
     - 0.591% (VSS), 0.584% (VDD)
   * - cells at synthesis, top's own
     - 37,457
     - 41,746
   * - cells as placed, partitions and SRAMs included
     - 
     - 51,453
   * - cell area as routed
     - 808,921 um²
     - 894,051 um²
   * - wire length
     - 4.64 m
     - 5.12 m
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The setup margin fell. The worst path is the top's own, in the scheduler
(``asg_shift[9]`` to ``part_bin[2][2]``); on the old outline the worst was
+0.573 ns. The mutant survivors are release 1.1's: 5, 9, 16 and 19
over all modules, and 94, 96 and 107 in control logic, each argued in
``acq-mutants.rst``. The partition's figures equal release 2.1's release
run: setup +0.240 ns, hold +0.110 ns, 39.71 mW, IR drop 0.107%, 29 of 30
and 19 of 20 mutants. The kit's extra DRC rules were not run on either
level, as the command leaves them out of a design of over 10,000 cells, and
density was not checked.

A later commit (705aac8) moved the step that legalizes the new cells alone
into a procedure used by both the route and the finish stage. The top,
rebuilt from its floorplan on, came out with the same final DEF, netlist
and GDS as the run above.

Earlier runs
~~~~~~~~~~~~

On release 2.x's outline the top's whole run was ``signoff run
signoff/acq.toml --record -j 12`` in a clean export of commit 50a9e34 under
``/work``, started at 06:12 on 2026-12-26 and ended at 08:46:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 231 s
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   ERROR lvs          11 of 12 items passed, 1861 s
           error inside/search: nothing shows that this macro is clean: give
           its SPICE as netlist, or give its gds and sign that off first
   PASS  gatesim      24 of 24 items passed, 1576 s
   PASS  rtl          6 of 6 items passed, 1608 s
   PASS  mutants      3 of 3 items passed, 1958 s
   FAIL  drc          3 of 4 items passed, 8836 s
           fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid ...'
   FAIL  levels       0 of 1 items passed, 0 s
           fail search: no run of its own has judged this GDS
   SIGNOFF FAIL acq (not signed off): 27 passed; failed: drc, lvs, levels;
   not applicable: frozen, rebuilt, faults, record

The run's build held no sign-off run of the partition. In releases 2.0 and
2.1 ``make signoff`` signed off the partition first in the same build, and
the top's run then took the partition's GDS as judged. Without it DRC read
the partitions flat, which took two hours and found only the kit SRAMs'
own markers inside them (1,024 ``metal1_pin_Offgrid`` in each bare
1024x64 SRAM, as the seam check also sees, times 16), LVS refused the
partition as unproven, and levels named it. The power (46.2 mW) and IR drop
(0.16% on VDD, 0.14% on VSS) leave the partitions' current out for the
same reason, where release 2.0's runs read 202 mW and 0.596%. Its
``--record`` figures were not taken into ``signoff.csv``. Its worst slacks
are +0.573 ns setup at the slow corner and +0.094 ns hold at the fast one,
and its timing reports give +0.109 ns for the functional mode's hold and
+11.932 and +0.094 ns for shift.

The first whole run, on 2cf3990 with the same layout, failed ``mutants``
among the checks that it finished: 25 of 30 caught over all modules, one short of the bar, with
the new survivors 23 (bit 0 of ``SAT_G2`` 15's L5 field toggling) and 102
(control, the bump-jump test's second pass starting its code six delays
early). The bench gained a read-back of the whole satellite table and a
bump-jump case at offset 2 (50a9e34), and in the second run the survivors
are those of releases 1.1 to 2.1: 5, 9, 16 and 19 over all modules, 94, 96
and 107 in control logic (107 is release 2.0's 106, one line lower since
release 2.1's change), each argued in ``acq-mutants.rst``. That first run was
stopped in its DRC.

No run of the partition stood in the builds of those two runs, which is
why DRC, LVS and levels failed there.

Own checks
----------

In the run on 0aa8b37 above, with the flat checks reading both levels'
sign-off parasitics:

.. code-block:: text

   four-state, four-state-bad, scan-shift, scan-shift-bad          pass
   search-check-floorplan(-final), check-floorplan-old-outline,
     check-floorplan-fails                                          pass
   acq-check-floorplan        utilization: 52.3% placed             pass
   acq-check-floorplan-final  FAIL utilization: 53.0% routed, target 52%
                              (open, listed in signoff/pending)
   flat-timing      func slow setup +0.311, fast hold +0.060 ns;
                    shift +11.857, +0.061 ns                        pass
   flat-timing-bad, clock-tree-bad                                  pass
   clock-tree       core_clk 2.637 to 2.951 ns, skew 0.314 ns
                    (front end 0.145, partition 0.262, taps 0.049)  pass
   antenna-strict   31 rules, 0 markers                             pass
   antenna-strict-bad                                               pass
   sram-seams       24 SRAMs, no fault, no SRAM touching another    pass
   sram-seams-bad   1,270 faults at the abutted partition           pass

In the same clone, on 0aa8b37:

.. code-block:: text

   stop-restart          8 band cycles over 18 stops, RTL, 47 s     pass
   stop-restart-netlist  8 band cycles over 18 stops, 1,471 s       pass
   stop-restart-bad      three planted faults caught                pass

``make stop-restart-netlist`` also passed on 111bf02's netlists, without
the diode (1,971 s). The directed tests of release 3.0 and their runs on
release 2.1's RTL are part of ``make ci`` (README, "Status").

Outline under the revised goal
------------------------------

The die area goal of the RTL freeze, 15,340,000 um², was derived from the
top's content then. The limits now allow the top 15,470,000 um², derived from
release 3.0's content (894,051 um² of cells as routed on 0aa8b37), and the
52% target and the 4:1 outline stand.

``make outline`` derived afresh would give a partition of 1,500.96 x
1,878.66 um and a die of 7,868.16 x 1,965.60 um (15,465,655 um²). Round the
partition as hardened, which is 1,505.76 x 1,863.54 um and smaller, that die
would hold the top's content at about 51.2%, outside the floorplan check's
0.5 points. The partition as hardened still holds its own content at 53.3%,
so the script now keeps it and derives the top round it (69eeb97):
7,854.72 x 1,961.82 um, 4.004:1 and 15,409,547 um², with a trunk channel of
52.92 um and a front-end region 1,631.36 um wide.

The flow's layout of it, built from the floorplan with the antenna diode list
empty (``make acq-final``, 4 threads, about 5 minutes to GDS):

.. code-block:: text

   global route   overflow 1,144 tracks on 1,114 edges, all with free tracks
   router         0 violations
   flow timing    setup +0.916 ns, fast hold +0.059 ns
   floorplan      PASS utilization: 52.0% routed, target 52%
                  PASS aspect: die 7854.72 x 1961.82 um, 4.004:1, target 4:1

Sign-off's antenna check alone (``signoff run signoff/acq.toml --only
antenna``) passed it with no diode, 1 of 1 items, so the diode lines left
the finish stage for ``flow/acq/antenna_diodes.tcl``, which no stage
sources (3c0bb43). The top rebuilt from the floorplan on 3c0bb43 gave the
same final DEF, netlist and GDS (SHA-256 11ffa8f2..., 2adc146c... and
192b0f67...). The utilization row left ``signoff/pending`` (cfc8e2b).

Sign-off on the new outline
---------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a clean clone of
cfc8e2b under ``/work``, from 14:39 to 16:12 on 2026-12-26. Its build
folder started with the partition's build from a flow run of the same
files, whose stage hashes matched; the top was built from synthesis in the
run, with the final DEF, netlist and GDS above.

.. code-block:: text

   search, cfc8e2b
   SIGNOFF PASS search: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record
   acq, cfc8e2b
   PASS  antenna      1 of 1 items passed, 318 s
   PASS  slack        42 of 42 items passed, 414 s
   PASS  power        6 of 6 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 1710 s
   PASS  lvs          11 of 11 items passed, 2015 s
   PASS  drc          3 of 3 items passed, 2109 s
   PASS  mutants      3 of 3 items passed, 2622 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed, and the target ended with exit 0. The top's figures,
which ``--record`` wrote into ``signoff.csv`` (4b08577), against the
previous layout's run on 0aa8b37:

.. list-table::
   :header-rows: 1

   * - Top
     - 0aa8b37, 7,832.16 x 1,958.04 um
     - cfc8e2b, 7,854.72 x 1,961.82 um
   * - setup, slow corner
     - +0.346 ns
     - +0.885 ns
   * - hold, fast corner, functional and shift modes
     - +0.077 and +0.077 ns
     - +0.122 and +0.088 ns
   * - shift setup
     - +12.211 ns
     - +11.384 ns
   * - power at the workload, whole top
     - 205.2 mW
     - 205.7 mW
   * - IR drop, whole top
     - 0.591% (VSS), 0.584% (VDD)
     - 0.596% (VSS), 0.610% (VDD)
   * - cells as placed, partitions and SRAMs included
     - 51,453
     - 51,536
   * - cell area as routed
     - 894,051 um²
     - 895,044 um²
   * - utilization, routed
     - 53.0%
     - 52.0%
   * - wire length
     - 5.12 m
     - 5.14 m
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The own checks of the same run:

.. code-block:: text

   four-state, four-state-bad, scan-shift, scan-shift-bad          pass
   search-check-floorplan(-final), acq-check-floorplan,
     check-floorplan-fails                                          pass
   acq-check-floorplan-final  utilization: 52.0% routed             pass
   check-floorplan-old-outline  FAIL utilization: 52.8% routed      pass
   flat-timing      func slow setup +0.311, fast hold +0.111 ns;
                    shift +11.151, +0.081 ns                        pass
   flat-timing-bad  func slow setup slack -10.750 ns                pass
   clock-tree       core_clk 1.692 to 2.082 ns, skew 0.390 ns
                    (front end 0.147, partition 0.262, taps 0.110)  pass
   clock-tree-bad   all skew 0.903 ns, taps 0.450 ns                pass
   antenna-strict   31 rules, 0 markers                             pass
   antenna-strict-bad                                               pass
   sram-seams       24 SRAMs, no fault, no SRAM touching another    pass
   sram-seams-bad   1,270 faults at the abutted partition           pass

The core clock reaches the flops about 0.9 ns earlier than on the previous
layout (2.082 against 2.951 ns at the latest), and the partitions' taps lie
0.110 ns apart against 0.049, within their 0.2 ns share. ``make
stop-restart-netlist`` in the same clone passed on these netlists: 8 band
cycles over 18 stops, 1,922 s, beside the sign-off run.

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 12 --release"`` ran on a clean checkout of
4b08577 under ``/work``, its ``build/`` linked to an empty folder, from
16:16 to 17:28 on 2026-12-26, with ``make stop-restart-netlist`` beside it
once the netlists were built. Both levels were built from RTL in the run,
and every input that the reports hash (final DEF and GDS, netlists, views,
RTL, constraints and bench) equals the run on cfc8e2b above. The target
ended with exit 0.

.. code-block:: text

   search, 4b08577, release bars
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  drc          3 of 3 items passed, 1183 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS search: 30 passed; not applicable: frozen, rebuilt, levels, faults
   acq, 4b08577, release bars
   PASS  antenna      1 of 1 items passed, 152 s
   PASS  slack        42 of 42 items passed, 476 s
   PASS  power        6 of 6 items passed, 1697 s
   PASS  ir           2 of 2 items passed, 1844 s
   PASS  mutants      3 of 3 items passed, 2145 s
   PASS  lvs          11 of 11 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2254 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal the run on cfc8e2b, the partition's mutants aside: the
top's setup +0.885 ns, hold +0.122 ns (functional) and +0.088 ns (shift) at
the fast corner, shift setup +11.384 ns, 205.7 mW, IR drop 0.610% (VDD)
and 0.596% (VSS), 51,536 cells placed, 26 of 30 and 17 of 20 mutants; the
partition's setup +0.240 ns, hold +0.110 ns, 39.71 mW, IR drop 0.107%. At
the release bars the partition's mutant check set aside three equivalent
mutants of the draw and one of the control draw and caught 30 of 30 and 19
of 20 (29 of 30 and 19 of 20 in the run on cfc8e2b). Both DRC runs ran 590
rules of the kit's deck; the command leaves the kit's extra rules out of a
design of over 10,000 cells, and density was not checked. Every own check
passed, each planted fault failing, with the figures of the run on cfc8e2b
(flat timing, clock tree, strict antenna 0 markers, seam check clean,
utilization 52.0%).

Hand-off
--------

In the same checkout: ``make stop-restart-netlist`` on the final netlists
(1,978 s, beside the release run), which named them by SHA-256 (the top's
``2adc146c...``, the partition's ``972589a9...``), ran the 18 stops and
passed with resume within 8 band cycles; after the release run ``make
stop-restart`` (the RTL, 58 s) and ``make stop-restart-bad`` (the three
planted faults, each caught).

.. code-block:: text

   FIGURE stop_resume_cycles 8
   BENCH PASS
   PASS stop-restart full: resume within 8 band cycles

Then ``make handoff RELEASE=1`` (82 s) compared both final DEF files with
those the sign-off runs judged, wrote the top's abstract and timing models
at three corners (one session a corner), resolved the constraints of both
modes at both levels and read each back (12 slacks equal in each of the
four; the planted change of one value failed), and collected 23 files with
``RELEASE`` reading ``release 3.0``. Its ``SHA256SUMS``, in part:

.. code-block:: text

   192b0f67d662e94cc2a500857ccaad08f1b4f6bea960609e1a1a935fa89e4088  ./acq/acq.gds
   fd8ede2488b2a63e650d4e23b880562948dff042057ad3a07d1a8fcd619b04fe  ./acq/acq.lef
   2adc146cde8ada3183e78c0fbf0c6da6bd1b5524f0b57d2ce56fdf44d99c4318  ./acq/acq.v
   f1481055e2a68d458cfd6b79a7bc82a2dec8c28ab6e8f79133db1c725f54aafb  ./acq/stop_restart_netlist.log
   2d5ffe73f336fdd7085bd2e87965e05c1431a691be27baaabab7219d1da77b90  ./search/search.gds
   6e7ce75b8d3886e0edcbd7e3396763af02798e8294493c35136188dab366b529  ./search/search.lef
   972589a973f550b0a10a41a2e8447ef77a2dbbb88f38e4f251cfdd7305ba9b3b  ./search/search.v

The two GDS files are those whose hashes the sign-off reports give, and the
partition's GDS, abstract and netlist equal release 2.0's. The constraints
check reads timing in the layout tool with the sign-off parasitics, so its
slacks are its own: the top's func slow setup reads +0.884 ns there and
+0.885 ns at sign-off, the partition's +0.203 and +0.240 ns. The views are
in the release checkout's build folder, outside the repository.

Open
----

- Sign-off's antenna check and the flow's read the ring SRAMs' inputs
  differently (Sign-off above). The layout of the release needs no diode,
  but a later layout may meet the difference, and then
  ``flow/acq/antenna_diodes.tcl`` can be sourced again.
- The top's global route leaves 1,144 tracks over the derated capacity,
  all with free tracks, against 154 on the previous layout; the router
  ends with no violation.
- The sign-off bench's twelve runs take about 72 s under load, over the
  40 s guide.
- The bump-jump figures of the Interface come from the reference model
  with no front-end filter, no multipath and no Doppler; the RTL matches
  the model bit for bit on the unit bench's 33 cases in a scratch folder,
  which is not in the repository.
- The kit's extra DRC rules and the decks' density check were not run on
  the top, as the command leaves them out of a design of over 10,000
  cells.
