Top sign-off
============

The top is built by make from synthesis to GDS around the routed
partition's abstract and its timing views at the slow, typical and fast
corners, each view written in a session of its own. Every run below is
``signoff run signoff/acq.toml`` with all checks, into
``build/signoff/acq``.

Whole run after the scheduler fix, the SRAM straps and the tie cells
--------------------------------------------------------------------

Three changes came after the run below. The scheduler now halves a BOC
window's Doppler word with its sign (commit edd5fdc), the TopMetal1 straps
cross every SRAM's short VDD! pins (commit 620cfca, the design review's F3),
and the tie cells stand beside their loads in place of 614 buffers on
constants (commit efa2d8c, F7). The new strap offset left the band registers,
which join core_clk only in test mode, 0.09 ns ahead of the rest once routed,
and the route stage stopped on a test-mode skew of 0.206 ns. The skew balance
now reads both modes (commit 929982e). The whole run with ``--record`` on
commit 1394761, with the faster bench, gave SIGNOFF PASS in 1,185 s at 8
threads.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 130 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  clocks       19 of 19 items passed, 527 s
   PASS  ir           2 of 2 items passed, 783 s
           note: static, with ideal supplies: VDD over its 52 pin shapes on TopMetal2
   PASS  lvs          11 of 11 items passed, 941 s
   PASS  gatesim      24 of 24 items passed, 964 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  mutants      3 of 3 items passed, 1185 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1394761
     - before, 30fde72
   * - setup slack, slow / typical / fast (func)
     - +0.894 / +2.410 / +3.110 ns
     - +0.537 / +2.284 / +3.059 ns
   * - hold slack, fast / typical / slow (func)
     - +0.040 / +0.128 / +0.298 ns
     - +0.080 / +0.195 / +0.372 ns
   * - shift setup, slow
     - +13.943 ns
     - +13.341 ns
   * - core clock latency, port skew, slow
     - 2.558 ns, 0.103 ns
     - 2.526 ns, 0.102 ns
   * - clock slew at typical
     - 54 ps
     - 55 ps
   * - power on the workload
     - 205.5 mW
     - 205.7 mW
   * - static drop, VDD and VSS
     - 0.595% and 0.629%
     - 0.592% and 0.587%
   * - cell area, placed cells (without the partitions' content)
     - 802,393 um2, 45,694
     - 800,521 um2, 45,432
   * - bench bin cycles, coverage
     - 25,991, 98.7% of lines and 97.6% of branches
     - 25,915, 98.6% and 97.4%
   * - mutants
     - 86.7% (26 of 30) and 80% (16 of 20, control)
     - 86.7% and 70% (14 of 20)

The worst setup path is now in the candidate table, from ``close_state`` to
the serial multiplier's operand (+0.894 ns). The worst hold path is a scan
input of the S capture fed from the L5 capture (+0.040 ns at the fast
corner), which the chains' order puts one after the other. The bench's runs
took about 20 s, and the gate-level and mutant checks fell from 1,803 s and
2,645 s to 964 s and 1,185 s into the run.

Whole run at the 4:1 outline
----------------------------

The top was re-floorplanned round the reshaped partition (commit bcd10ed),
its grid was given the ring feed of the design review's finding F2 (commits
251ebce and 30fde72), and the whole run with ``--record`` on commit 30fde72
gave SIGNOFF PASS in 2,645 s at 10 threads. Two earlier whole runs of this
outline were stopped: one on the grid before F2, and one on the ring pins
alone, whose drop figure was 1.77%.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 309 s
           note: the runs took 98 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 472 s
   PASS  clocks       19 of 19 items passed, 732 s
   PASS  gatesim      24 of 24 items passed, 1803 s
   PASS  ir           2 of 2 items passed, 1935 s
           note: static, with ideal supplies: VDD over its 52 pin shapes on TopMetal2
   PASS  drc          3 of 3 items passed, 2252 s
   PASS  lvs          11 of 11 items passed, 2316 s
   PASS  mutants      3 of 3 items passed, 2645 s
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 4:1 outline, 30fde72
     - before, 1f44cad
   * - setup slack, slow / typical / fast (func)
     - +0.537 / +2.284 / +3.059 ns
     - +0.723 / +2.381 / +3.093 ns
   * - hold slack, fast / typical / slow (func)
     - +0.080 / +0.195 / +0.372 ns
     - +0.070 / +0.157 / +0.293 ns
   * - shift setup, slow
     - +13.341 ns
     - +14.215 ns
   * - core clock latency, port skew, slow
     - 2.526 ns, 0.102 ns
     - 2.483 ns, 0.077 ns
   * - clock slew at typical
     - 55 ps
     - 63 ps
   * - power on the workload
     - 205.7 mW
     - 207.3 mW
   * - static drop, VDD and VSS
     - 0.592% and 0.587%, fed at the ring and strap ends
     - 0.133% and 0.085%, fed over every TopMetal2 strap
   * - die, core
     - 15.23 mm², 14.80 mm² (7,806.24 x 1,950.48 um)
     - 15.37 mm², 14.92 mm² (8,351.04 x 1,840.86 um)
   * - cell area, placed cells (without the partitions' content)
     - 800,521 um2, 45,432
     - 800,091 um2, 45,482
   * - wire length
     - 4.76 m
     - 4.75 m
   * - bench bin cycles, coverage
     - 25,915, 98.6% of lines and 97.4% of branches
     - the same
   * - mutants
     - 86.7% (26 of 30) and 70% (14 of 20, control)
     - the same

The worst setup path is now inside the front end, from the S watchdog's
``stopped`` flag to the scheduler's assignment registers
(``u_scheduler.asg_g2[8]``, +0.537 ns), whose wires are longer in the
taller, narrower front end. The drop rose because the chip can feed the strip
only at its ring.

Earlier runs
------------

The first whole run (commit 80425cd) stopped on a fault of the flow: the
buffers of the scan-enable and reset trees were named like their nets, so
the routed netlist declared 2,239 names twice. After the fix the checks were
rerun by ``--only`` on the rebuilt top (commit 7e354a9), and DRC passed in a
run of its own with the kit's extra rules left out, as a release of over
10,000 cells leaves them out (742 s). The first partition's scan inputs were
then rewired by stitching, which the configuration's list of inserted scan
cannot name, and equiv and rtl stayed open on them.

Whole run of commit 6aa4767
---------------------------

This run judged the top with its chains reordered (the partitions first,
then the top's own flops) and the window fix of commit efb1408 in the RTL.
Equiv and rtl passed at the partitions' pins, and the open rows for them and
for the 103 undecided registers were removed. Every physical and timing
check passed. The project's flat clock check then read 0.225 ns of skew in
the front-end region at the slow corner, over the plan's 0.2 ns share, which
led to the skew balance of the route stage (``runs/own-checks.rst``).

Whole run of commit 0868250
---------------------------

The layout of this commit is the one signed off below. The run took 15 minutes
and gave SIGNOFF FAIL on two items, both fixed in the testbench since: the
design check counted 13 bench runs where 12 are allowed, and gatesim found
nothing failing under the open row for the ``rs_restart`` start seed, whose
cause was the bench's Doppler step (a bin 500 Hz away loses under 1 dB in a
0.5 ms BOC window and can win on noise; the run now steps by 1,200 Hz).

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        19 of 19 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  clocks       19 of 19 items passed, 216 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  power        6 of 6 items passed, 640 s
   FAIL  gatesim      26 of 27 items passed, 665 s
           fail pending/final/test=rs_restart: nothing fails under the pending row
   PASS  rtl          6 of 6 items passed, 704 s
   PASS  ir           2 of 2 items passed, 712 s
   OPEN  mutants      2 of 3 items passed, 806 s
           fail control: 60 % (at least 70), 12 of 20 caught
   PASS  drc          3 of 3 items passed, 874 s
   PASS  lvs          11 of 11 items passed, 880 s
   PASS  levels       1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow / typical / fast (func)
     - +0.723 / +2.381 / +3.093 ns
   * - hold slack, fast / typical / slow (func)
     - +0.070 / +0.157 / +0.293 ns
   * - setup and hold slack in shift
     - +14.215 ns (slow), +0.071 ns (fast)
   * - core clock latency and skew over the top's own sinks, slow
     - 2.483 ns and 0.202 ns
   * - power on the workload, static drop
     - 207.3 mW (166.4 mW in macros), 0.133% (1.6 mV)
   * - die, utilization with the partitions
     - 8,351.04 x 1,840.86 um, 88.1%
   * - placed cells, cell area (without the partitions' content)
     - 45,482, 800,091 um2
   * - router violations, wire length
     - 0, 4.75 m
   * - bench bin cycles, coverage
     - 25,915, 98.6% of lines and 97.4% of branches
   * - mutants
     - 86.7% (26 of 30) and 60% (12 of 20, control)

The slack is that of the top with the partition's Liberty views, as the
levels check states. The project's flat timing and clock-tree checks read
the same layout with both levels' parasitics (``runs/own-checks.rst``).

The strict antenna deck found no marker on this GDS (``make
antenna-strict``, 25 minutes). The kit's extra DRC rules were not run at
the top, and the deck's density check was not run.

Signed-off runs of commits 6d67d99 and 1f44cad
----------------------------------------------

Both levels were rebuilt by make from an empty build folder (about 7
minutes from RTL to both GDS files). The top's DEF, netlist and sign-off
figures came out equal to those of commit 0868250. A whole run with
``--record`` on commit 6d67d99 wrote the top's figures into
``runs/signoff.csv`` and was left with two items: the record's open row,
which then had nothing under it, and the control mutants at 13 of 20. The
retry run of the testbench then gained a sweep whose last window job is
written in the cycle of a first beat, with the band stopped before the next
window (commit da5bbaa). It catches survivor 105, a scheduler condition that
took such a job as started on that beat. Both open rows were removed.

The whole run of commit 1f44cad gave SIGNOFF PASS in 2,299 s, at 12
threads with the project's own checks running beside it.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 318 s
           note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 473 s
   PASS  clocks       19 of 19 items passed, 789 s
   PASS  gatesim      24 of 24 items passed, 1761 s
   PASS  lvs          11 of 11 items passed, 2128 s
   PASS  drc          3 of 3 items passed, 2182 s
   PASS  mutants      3 of 3 items passed, 2299 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow (func)
     - +0.723 ns
   * - hold slack, fast (func)
     - +0.070 ns
   * - core clock port skew, slow / typical / fast
     - 0.077 / 0.065 / 0.057 ns
   * - clock slew at typical
     - 63 ps
   * - power on the workload, static drop
     - 207.3 mW, 0.133% on VDD and 0.085% on VSS
   * - die, core, cell area (without the partitions' content)
     - 15.37 mm², 14.92 mm², 800,091 um2
   * - synthesized cells of the top's own logic
     - 37,372
   * - wire length
     - 4.75 m
   * - bench bin cycles, coverage
     - 25,915, 98.6% of lines and 97.4% of branches
   * - mutants
     - 86.7% (26 of 30) and 70% (14 of 20, control)

The control bar is met with no margin. The six control survivors left are
four table and APB conditions (91, 94, 96, 106) that change nothing the
interface fixes at the ports, a stale check job (107) that only delays a
check that no rule bounds, and an epoch bit (109) that acts only on a
restricted-service candidate found before two stops, for which the interface
gives no rule. The new sweep reaches its target cycle only with the run's
fixed seed and the present bin and code times; with another seed the run
still passes but no longer tests that cycle.

The strict antenna deck found no marker on the rebuilt GDS (``make
antenna-strict``), and the kit's extra DRC rules and the deck's density
check were not run at the top.
