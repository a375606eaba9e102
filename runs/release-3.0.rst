Release 3.0
===========

Release 3.0 lays the top out again from RTL that holds release 2.1's change
and mends four faults of the top. The partition is release 2.0's, rebuilt
unchanged. This record gives each fault with its test and mend, the layout
runs and the sign-off.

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
     - GDS, router clean, signed off

The setup repair of the third layout rebuffered ``apb_rst_n``'s port net
and a later repair removed the new buffer, so the port met the reset
synchronizer's OR gate directly. Keeping the buffers that ``buffer_ports``
inserts (954c628) mended that, and moved the placement enough to change the
congestion and the skew at global routing. The overflow is counted against
the router's derated capacity, and every edge kept free tracks, so the
detailed router ended with no violation in every layout that reached it.
The overflow lies in the front end east of the ring columns, among the
scheduler's slot registers, the table's multiplier and the configuration,
and grows with the top's own logic there.

Sign-off
--------

The top's whole run is ``signoff run signoff/acq.toml --record -j 12`` in a
clean export of commit 50a9e34 under ``/work``, with ``build/`` holding the
layout above, started at 06:12 on 2026-12-26 and ended at 08:46:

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

The partition was not signed off again: its GDS equals release 2.0's
hand-off file, and release 2.1's release run gave it SIGNOFF PASS with the
release bars.

Own checks
----------

On the same layout, in ``/work/main`` (``make`` with ``SIGNOFF_acq`` naming
the whole run's folder for the flat checks):

.. code-block:: text

   four-state, four-state-bad, scan-shift, scan-shift-bad          pass
   search-check-floorplan(-final), check-floorplan-old-outline,
     check-floorplan-fails                                          pass
   acq-check-floorplan        FAIL utilization: 53.9% placed, target 52%
   acq-check-floorplan-final  FAIL utilization: 54.7% routed, target 52%
   flat-timing      func slow setup +0.397, fast hold +0.109 ns;
                    shift +11.976, +0.079 ns                        pass
   flat-timing-bad, clock-tree-bad                                  pass
   clock-tree       core_clk 2.158 to 2.568 ns, skew 0.410 ns
                    (front end 0.144, partition 0.271, taps 0.020)  pass
   antenna-strict   31 rules, 0 markers                             pass
   sram-seams       24 SRAMs, no fault, no SRAM touching another    pass
   stop-restart     8 band cycles; netlist run 1,450 s              pass
   stop-restart-bad three planted faults caught                     pass
   race, noncoh-restart, bumpjump                                   pass
   directed-bad     each fails on release 2.1's RTL                 pass

The planted faults of the strict antenna and seam checks work on the
partition, which is unchanged, and were not run again; release 2.1's
release run saw them fail. The flat checks took the partition's parasitics
from the flow's extraction (one file for both corners), not from a sign-off
run.

The utilization target is not met. With release 2.1's bump-jump unit the
same floorplan gives 52.2% (cells 805,586 um²); release 3.0's gives 54.7%
(cells 895,784 um², SRAMs 1,056,669 um², over 3,570,834 um² of core less
the partitions). Reaching 52.5% would need 148,000 um² more, a front end
about 78 um wider and a die of 7,884 x 1,950.48 um (4.042:1, 15,378,000
um²), outside the 4:1 strip's 1% and the die area goal of 15,340,000 um².

Open
----

- The top's sign-off: ``make signoff`` must run the partition's sign-off
  and then the top's in one build (above).
- The utilization target of the top (above). ``make signoff`` runs the
  floorplan check and fails on it, so no release run was made.
- The global route's overflow against derated capacity grew with the top's
  logic to 8,493 tracks; detailed routing is clean.
- The sign-off bench's twelve runs take about 68 s under load, over the
  40 s guide.
- The bump-jump figures of the Interface come from the reference model
  with no front-end filter, no multipath and no Doppler; the RTL matches
  the model bit for bit on the unit bench's 33 cases in a scratch folder,
  which is not in the repository.
- No hand-off views were built for release 3.0, and its pins along each
  edge differ from release 2.x's (Integration notes, "Hand-off views").
