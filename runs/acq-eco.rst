Release 1.1 ECO
===============

Release 1.1 is release 1.0's routed top with one functional change made as
an ECO. The partition and every start cell of the top stay as signed off.
The specification's section "ECO for release 1.1" gives the rule, the cells
and the goals; this record gives how the fault showed, the runs and the
figures. The make targets, files and line numbers it names are those of
commit fad0b38, from which release 1.1 builds; the head builds release 2.0
(``release-2.0.rst``).

The fault
---------

Release 1.0 counts band stops in two bits. A restricted-service candidate
whose home band stopped four times, or eight, between the window of its best
peak and its bump-jump test was tested as if the band had run on. The ECO's
bench adds ``+test=stop_count`` (``eco/tb.patch``): an L5 sweep whose band
stops four times while bin 0 still works on its window, and an S sweep whose
band stops eight times after bin 0's peak has reached the table. On release
1.0's RTL it fails at every seed tried (1 to 4), with these lines at seed 1:

.. code-block:: text

   [1295864000] error: four L5 stops between the best window and the close: satellite 38 asked for 3 codes, expected 2 and no test
   [2292650000] error: eight S stops between the best window and the close: satellite 21 asked for 3 codes, expected 2 and no test
   checks 93, errors 2
   BENCH FAIL

The third code is the bump-jump test's. Seeds 2 to 4 add a record that 1.0
sends for the tested candidate (``check field 0 not expected here``).

The first patch held only the table entry's count behind its band's. The new
run failed on it too, in the L5 case alone: the peak's count is taken when its
window starts and reaches the table about 25,800 cycles later, and the four
L5 stops fell in between, so the count had wrapped before the entry got it.
The patch now holds the partitions' window counts in the scheduler behind in
the same way. On that RTL ``+test=stop_count`` passes at seeds 1 to 5, and so
does every other run of the bench, in the simulator and in the sign-off's
bench check (18 of 18 items, the 12 runs in 19 s).

The change
----------

``make eco-final`` runs ``flow/acq/eco.tcl`` on ``build/acq/final.odb`` and
saves ``eco_1_netlist``, ``eco_2_place``, ``eco_3_route`` and ``final``. It
took 26 s at 8 threads.

.. code-block:: text

   ECO cells: 104
   fill cells taken out: 699
   largest move of a new cell from its point: 24.1 um
   nets routed again: 144
   [INFO GRT-0752] Incremental routing of 144 nets left an overflow of 27. Rerouting them with the nets around the congestion, in up to 3 passes.
   router violations: 0
   [INFO DPL-0001] Placed 620 filler instances.

The final netlist is proved equal to the patched RTL (``make
eco-equivalence``, EQUIVALENT in 17 s). ``make eco-equivalence-bad`` runs the
same proof on that netlist with one new NOR gate made a NAND; the proof does
not pass, but the checker ends INCONCLUSIVE after about 8 minutes rather than
with a counterexample.

All 104 cells stand in the front-end region, next to the table and the
scheduler (``acq-eco-cells.png``, new cells in green among the placed cells,
from ``make eco-picture``).

.. image:: acq-eco-cells.png
   :alt: the ECO's cells among the placed cells of the front end

Figures
-------

Before is release 1.0's layout, rebuilt by make and judged with ``signoff
run signoff/acq.toml --only timing,layout``; after is the ECO's layout judged
the same way with ``signoff/acq_eco.toml``. Both layouts are the ones that
make builds at commit 2976b19, where a clean clone rebuilt the same DEF files.
Slacks are sign-off's, in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, func, slow / fast
     - +0.894 / +3.110
     - +0.894 / +3.110
   * - hold, func, fast / slow
     - +0.040 / +0.298
     - +0.040 / +0.298
   * - setup, shift, slow / fast
     - +13.943 / +19.105
     - +13.943 / +19.104
   * - hold, shift, fast / slow
     - +0.062 / +0.277
     - +0.063 / +0.278
   * - static IR drop, VDD / VSS, in these runs
     - 0.142% / 0.127%
     - 0.142% / 0.127%
   * - placed cells
     - 45,694
     - 45,798
   * - wire length
     - 4,765,335 um
     - 4,773,424 um (+0.17%)
   * - router violations
     - 0
     - 0
   * - power on the workload, static IR drop (whole runs)
     - 205.5 mW, 0.629%
     - 205.5 mW, 0.629%
   * - DRC (whole runs, the partition signed off first)
     - clean
     - clean

No worst path moved. The func hold slack at the fast corner stays +0.040 ns
on the same scan input between the two capture units. The new gates' paths
run from one core_clk register to another through about eight gates, well
inside the period. The frozen check found no change of ports, pin shapes,
pin order, outline, placement or clock tree, and counted 104 cells added,
none removed, resized or moved, and 193 nets routed again (goal at most 288).

Whole runs
----------

Both ran in a clean clone of commit 2976b19 with its own build folder, at 8
and 12 threads. The first, with ``--record``, gave SIGNOFF FAIL in 4,397 s
on three checks that want the partition signed off in the same build: lvs
(``nothing shows that this macro is clean``), levels (``no run of its own
has judged this GDS``) and drc, which then read the partitions' GDS flat:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 4397 s
           fail rule/M1.b: 3208 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (7588.87, 1139.54) in acq, ...
           fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' ...

Every M1.b marker lies at y = 1,139.48 um, 1,075.2 um above the partitions'
origin, across all four of them, and the off-grid pin shapes lie inside them
too, none near the ECO's cells. Release 1.0's runs followed the partition's
own run and took the partition as checked, so they were never seen before.

Both kinds come from the partition's SRAMs, not from the ECO (``make
sram-spacing`` and the kit's offgrid rules on the same SRAMs; ``make
sram-spacing sram-spacing-apart`` ran again in the release run's clone of
commit fad0b38, below, with the same counts):

- M1.b: in each column of the partition the upper SRAM stands on the lower
  one's top edge at 1,075.28 um, with no channel. Each SRAM keeps its Metal1
  0.06 um inside its edge, so the two leave 0.12 um between them where the
  rule wants 0.18 um. The partition's SRAMs alone, as placed, give 802
  markers under the kit's Metal1 rules, all along y = 1,075.22 to 1,075.34
  um (one at x = 1,455.5 to 1,455.7 um); four partitions give the 3,208
  above. The same
  SRAMs 2 um apart give none (``make sram-spacing-apart``). Sign-off's DRC
  of the partition keeps the kit's SRAMs as black boxes and does not judge
  the two against each other, so neither release's partition run shows it.
  It is a fault of the partition's floorplan, in releases 1.0 and 1.1 alike,
  and only hardening the partition again with a channel in each column
  mends it; the ECO keeps the partition as released.
- metal1_pin_Offgrid: the kit's SRAM cell alone, at its own origin, gives
  1,024 of these markers; four SRAMs in each of four partitions give the
  16,384. They are the kit macro's own shapes.

After the partition's whole run in the same clone (SIGNOFF PASS, 30
checks), the second run with ``--record`` gave SIGNOFF PASS in about 20
minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 322 s
   PASS  power        6 of 6 items passed, 903 s
           note: each search counts with the 40.68 mW of its own run
   PASS  rtl          6 of 6 items passed, 952 s
   PASS  ir           2 of 2 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1152 s
           note: black boxes, not checked inside: search (passed in .../signoff/search/report.json)
   PASS  lvs          11 of 11 items passed, 1163 s
   PASS  mutants      3 of 3 items passed, 1178 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS acq_eco: 31 passed; not applicable: rebuilt, faults, record

Power on the workload is 205.5 mW and the static drop 0.595% on VDD and
0.629% on VSS, as in release 1.0. The mutants check caught 26 of 30 and 17
of 20 in control logic, release 1.0's rates, with the same survivors (5, 9,
16, 19, 94, 96 and 106, argued in ``acq-mutants.rst``) and one equivalent
mutant. The recorded figures are the ``acq_eco`` rows of ``signoff.csv``.

Own checks on the ECO's layout
------------------------------

Each ran on the ECO's layout with the flow's extraction, before its sign-off
run, and passed: four-state reset on the patched RTL (three seeds), the
floorplan check (every SRAM supply pin joined, 8 scan chains of 6,845 flops),
scan shift through all eight chains and the partitions, flat timing in both
modes at the slow and fast corners, the flat clock tree (core_clk 2.440 ns
insertion, 0.263 ns skew, front end 0.134 ns, taps 0.027 ns, at the slow
corner) and the strict antenna deck on the merged GDS (22 minutes). ``make
eco-stop-restart eco-stop-restart-netlist`` ran the 18 stops on the patched
RTL (23 s) and on the ECO's netlist with the partition's (667 s), both with
resume within 8 band cycles and ``BENCH PASS``. The release run below ran
them again with the sign-off run's parasitics.

Hand-off views
--------------

In the release run's clone (below), ``make eco-stop-restart`` (51 s) and
``make eco-stop-restart-netlist`` (1,764 s, beside a run of the CI
command in another clone) passed again, with resume within 8
band cycles, and ``make handoff RELEASE=1`` built release 1.1's views with the
stop and restart log: 23 files and their ``SHA256SUMS``, ``RELEASE`` reading
``release 1.1``, each resolved constraint file giving its original's slacks
and the planted change failing.

Before that, ``make handoff`` ran in the clone of commit 2976b19 and built
release 1.1's views (``RELEASE`` reads ``release 1.1``): the ECO'd top's
GDS, abstract, timing models at three corners, netlist, parasitics and
resolved constraints of both modes, with the partition's. Every resolved
constraint file gave its original's 12 slacks, and the planted change of one
value failed as it should. The stop and restart log was left out with a
note, since it was run in the working build, not in that clone, so ``make
handoff RELEASE=1`` was not run.

Release run
-----------

The first release run, in a clean clone of commit f208057, found that ``make
signoff`` did not build the patched sources before the ECO'd top's sign-off:
``acq_eco`` gave SIGNOFF FAIL with no files in ``build/eco/src``. Commit
d2365a0 mended the target. The release run then made was cut off by the
machine's restart during the own checks, after SIGNOFF PASS at all three
configurations, so it does not count.

Release 1.1's release run is ``make signoff SIGNOFF_ARGS="-j 14 --release"``
in a clean clone of commit fad0b38, with ``build/`` linked to an empty
folder, alone on the machine, started at 17:01 on 2026-12-24. It rebuilt
release 1.0 and the ECO and signed off all three configurations:

.. code-block:: text

   SIGNOFF PASS search: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  frozen       6 of 6 items passed, 558 s
   PASS  drc          3 of 3 items passed, 2160 s
   PASS  lvs          11 of 11 items passed, 2163 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 32 passed; not applicable: rebuilt, faults

The ``acq_eco`` figures equal the committed ``signoff.csv`` rows (the record
check) and the tables above: setup +0.894 ns (slow) and hold +0.040 ns
(fast) in func, +13.943 ns and +0.063 ns in shift, 104 cells added, none
moved, 193 nets routed again, 205.45 mW, 0.629% drop, 86.7% and 85% of
mutants caught, 37,457 cells at synthesis.

Then both releases' own checks ran on the signed-off layouts, with the
sign-off runs' parasitics, and passed, each planted fault failing:

.. code-block:: text

   flat-timing: PASS flat timing
   clock-tree: PASS clock tree
   antenna-strict: PASS antenna
   eco-four-state: PASS four-state acq
   eco-equivalence: ... Verdict: EQUIVALENT (exit 0) ...
   eco-equivalence-bad: ... Verdict: INCONCLUSIVE (exit 2) ...
   eco-check-floorplan-final: 0 failed
   eco-scan-shift: PASS scan-shift acq
   eco-flat-timing: PASS flat timing
   eco-clock-tree: PASS clock tree
   eco-antenna-strict: PASS antenna
   signoff exit 0

Flat timing of the ECO'd top with the sign-off parasitics: func +0.675 ns
setup (slow) and +0.040 ns hold (fast), shift +13.779 ns and +0.037 ns, as
on release 1.0's top in the same run. The flat clock tree at the slow corner:
core_clk 2.639 ns insertion and 0.294 ns skew (limits 6.0 and 0.70 ns),
front end 0.180 ns, taps 0.025 ns; each of the eight scan chains, 2,215
or 2,220 flops long through the partitions, shifted its 2,310 or 2,315 bits
out as sent. The strict antenna deck found no marker on
either top's GDS, and took about an hour on each. ``make signoff`` ended
with exit 0 at 21:27, 266 minutes after it started; the two strict antenna
runs took two of those hours, and the ECO'd top's sign-off 36 minutes.

Not done or weaker
------------------

- The proof's planted fault ends INCONCLUSIVE, not with a counterexample.
- The model copy in ``build/eco/src/model`` has no ``tests/cases`` beside
  it, so its committed-vector test cannot run there; the rule tests pass.
- The close in ``+test=stop_count`` is estimated 26,000 cycles after bin 1's
  window, since the ports do not show it. A close more than 20 us earlier than
  that would hide the fault, though a correct design still passes.
