Release 2.0
===========

Release 2.0 lays both levels out again so that no SRAM touches another,
takes release 1.1's band-stop fix into the RTL and gives each level spare
gates. The outlines, ports, pin shapes and pin order stay as in releases 1.0
and 1.1, and so do the specification's targets. This record gives the
cause, the runs and the figures; the specification's "SRAM channels", "Spare
cells" and "RTL freeze" give the design.

The fault
---------

Release 1.1's record found the partition's two SRAMs of each column abutted,
breaking the kit's Metal1 rule M1.b. The top had the same fault: its two
ring columns stood back to back and each column's pair edge to edge. Sign-off
keeps the kit's SRAMs as black boxes, so neither release's sign-off could
see it.

The seam check (``make sram-seams``, ``scripts/sram_seams.py``) runs the
kit's DRC deck on a window round every SRAM as placed, at both levels, and
on a window round every seam where two SRAMs face each other. The window
holds everything within a few microns: the neighbour SRAM, cells, wires and
straps. Markers that the bare kit SRAM gives on its own (found once per SRAM
type and matched by rule and position) and markers cut by the window's edge
are not faults; every other marker is. It also checks from the same GDS
that no shape of one SRAM touches a shape of another on any layer. The
density rules judge a whole die and are left out, and the extra rules run
only on windows under 50,000 um² (the seam windows).

On release 1.1's layouts (the release run's build of fad0b38) the seam
check fails at both levels, in 2,371 s with four deck runs at once:

.. list-table::
   :header-rows: 1

   * - Level
     - Faults by rule
     - SRAM pairs whose shapes touch
   * - ``search``
     - M1.b 802 (401 a column seam)
     - 2
   * - ``acq``, the partitions' SRAMs
     - M1.b 3,208
     - 8
   * - ``acq``, the ring SRAMs
     - M2.b 2,068 and NW.b 8, all at the back-to-back seam (0.06 um of
       Metal2)
     - 6

.. code-block:: text

   FAIL sram seams: 802 faults at search; 5284 faults at acq; 16 SRAM pairs touch

The touching shapes are NWell, the SRAMs' boundary layers and, where they
are stacked, Metal3; the back-to-back ring columns also meet on Metal4. The
floorplan check's new macro gap fails on both of 1.1's floorplans
(``smallest gap 0.000 um``). With the same SRAMs alone and every pair 10 um
apart the check passes with no fault, which shows that matching the bare
SRAMs' own markers leaves no false fault.

On release 2.0's layouts (commit 4bcc114) it passes at both levels:

.. code-block:: text

   bare RM_IHPSG13_1P_1024x64_c2_bm_bist: 1024 markers, metal1_pin_Offgrid 1024
   bare RM_IHPSG13_2P_1024x32_c2_bm_bist: 0 markers, none
   search faults by rule: none; 4096 markers of the kit SRAMs' own, 14940 cut by window edges
   acq faults by rule: none; 16384 markers of the kit SRAMs' own, 74725 cut by window edges
   time 2925 s with 4 deck runs at once
   PASS sram seams: 24 SRAMs, no fault, no SRAM touching another

The floorplans
--------------

Every two facing SRAMs now stand 10 um apart, one side halo, so the channel
holds no row and needs no blockage of its own. In the partition this takes
10 um off the feedthrough strip (277 to 267 um). At the top the two ring
columns take 10 um more of the front end's width, and the column stack 10 um
more of its height, inside the same outline. The floorplan check measures
the smallest gap between any two macros (10.000 um at both levels) and
fails on release 1.1's floorplans and on ``tests/cases/damaged_floorplan.tcl``.
Every supply pin shape of every SRAM carries a grid via of its own (200 of
200 in each partition SRAM, 112 of 112 in each ring SRAM).

The front end's hot spot (the floorplan review's F4) came from table and
scheduler logic in the rows under the ring columns, whose wires crossed east
through the corner south-east of the S column. The first 2.0 layout, with
timing-driven placement as before, overflowed global routing by 2,040 tracks
and stopped at global route with the front end's skew at 0.249 ns against
its 0.2 ns share. The tries, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Placement of the top
     - Overflow, tracks
     - Front-end skew at global route
     - Outcome
   * - timing-driven (release 1.1's script)
     - 2,040
     - 0.249 ns
     - stopped by the skew check
   * - routability-driven
     - 509
     - 0.138 ns
     - hot spot still at the corner
   * - routability-driven, 30% partial blockage under the columns
     - 85
     - 0.162 ns
     - the legalizer cleared the rows as if the blockage were full, moving
       cells 419 mm in all (found by the floorplan review)
   * - routability-driven, hard blockage under the columns
     - 358
     - 0.132 ns
     - 
   * - routability-driven, soft blockage under the columns (release 2.0)
     - 290
     - 0.141 ns
     - no overflow left in that corner; largest pocket 43 tracks

The partition's first 2.0 layout signed off with +0.086 ns of setup slack on
a chain output, a ``buf_1`` driving 235 fF with a 1.48 ns slew. The flow had
read +0.200 ns there: sign-off reads the slow corner's wires 12% heavier
than the flow's extraction. The routed repair's setup margin was raised from
0.15 to 0.3 ns in the partition, which gave +0.342 ns in the flow and +0.240
ns at sign-off.

Spares
------

The partition holds 72 groups and the top 144, each of four gates on a
``sg13g2_tielo`` of its own: 288 and 576 gates (mux2, xor2, nor2, xnor2,
nand2, inv, buf_2 in the specification's cycle), 3,790 and 7,580 um². They
are placed on a grid after global placement, 147 um and 114 um apart, and
kept by ``dont_touch``. The pictures show them on the routed levels
(``search-spares.png``, ``acq-spares.png``, ``make search-picture-spares
acq-picture-spares``).

Results
-------

Release 1.1's figures are from its release run (fad0b38); 2.0's from the
whole runs with ``--record``, the partition's on fe2d644 and the top's on
4bcc114, and the release run on a clean checkout of 4a0eb71 (below) gave
every one of them again. Setup is at the slow corner and hold at the fast
one unless named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - partition setup, func, slow and fast
     - +0.526, +1.481 ns
     - +0.240, +1.438 ns
   * - partition hold, func, slow and fast
     - +0.423, +0.125 ns
     - +0.409, +0.110 ns
   * - partition setup and hold, shift, slow
     - +5.964, +0.423 ns
     - +5.608, +0.409 ns
   * - partition setup and hold, shift, fast
     - +6.440, +0.125 ns
     - +6.363, +0.110 ns
   * - top setup, func, slow and fast
     - +0.894, +3.110 ns
     - +0.765, +3.221 ns
   * - top hold, func, slow and fast
     - +0.298, +0.040 ns
     - +0.381, +0.087 ns
   * - top setup and hold, shift, slow
     - +13.943, +0.278 ns
     - +11.014, +0.217 ns
   * - top setup and hold, shift, fast
     - +19.104, +0.063 ns
     - +18.119, +0.075 ns
   * - flat setup and hold, func (slow setup, fast hold)
     - +0.675, +0.040 ns
     - +0.311, +0.087 ns
   * - flat setup and hold, shift
     - +13.779, +0.037 ns
     - +10.730, +0.087 ns
   * - ``core_clk`` insertion, slow, flat
     - 2.639 ns
     - 2.172 ns
   * - ``core_clk`` skew, slow: all, partition, taps, front end
     - 0.294, 0.198, 0.025, 0.180 ns
     - 0.294, 0.262, 0.028, 0.124 ns
   * - utilization by the specification's rule, partition and top
     - 53.2%, 52.1%
     - 53.3%, 52.1%
   * - placed cells, partition and top
     - 28,409, 45,798
     - 29,257, 46,263 (with 360 and 720 spares and their ties)
   * - power on the workload, partition and top
     - 40.68, 205.45 mW
     - 39.71, 202.02 mW
   * - static IR drop, partition and top
     - 0.087%, 0.629%
     - 0.107%, 0.596%
   * - wire length, partition and top
     - 2.039 m, 4.773 m
     - 2.137 m, 4.636 m
   * - global routing overflow at the top
     - 614 tracks
     - 290 tracks
   * - DRC and LVS at sign-off, both levels
     - clean
     - clean
   * - SRAM seam check
     - fails at both levels (above)
     - passes at both levels
   * - mutants, top: all and control
     - 86.7%, 85%
     - 86.7%, 85%, the same survivors


Own checks
----------

Each ran on the layouts of the whole runs, with their parasitics where
the check reads them, and each bad case failed as planted.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad case
   * - four-state reset, both levels, seeds 1 to 3
     - PASS
     - a control register without its reset is caught
   * - scan shift through every chain
     - PASS
     - the cut in chain 3 is caught by the simulation and the trace
   * - floorplan checks, placed and routed, both levels
     - 0 failed; macro gap 10.000 um at both levels
     - the damaged floorplan gives 9 FAIL lines, macro gap among them; the
       old outline fails utilization (50.5%)
   * - flat timing
     - PASS, func +0.311 and +0.087 ns, shift +10.730 and +0.087 ns
     - a partition with parasitics four times too heavy fails (-10.750 ns)
   * - flat clock tree
     - PASS, figures in the table above
     - u_search_2's tap driven by the weakest inverter fails (taps skew
       0.423 ns)
   * - strict antenna, top with its partitions
     - PASS, 0 markers
     - the partition with its 191 antenna diodes taken out fails (48 markers)
   * - band clock stop and restart, RTL and final netlists
     - PASS, resume within 8 band cycles, 18 stops, 1,707 s on the netlists
     - a late resume, a lost word and a partial read are each caught
   * - SRAM seam check
     - PASS, 24 SRAMs and 15 seam windows, no fault, no SRAM touching
       another, in 2,925 s
     - the partition with ``u_ram_code`` moved 10 um down onto ``u_ram_mag``
       fails: M1.b 401, M2.a 249 and M2.b 620 (the moved SRAM over the
       channel's wires), and the pair touches


Release run
-----------

Release 2.0's release run is ``make signoff SIGNOFF_ARGS="-j 14 --release"``
in a clean clone of commit 4a0eb71, with ``build/`` linked to an empty
folder, alone on the machine, started at 03:34 on 2026-12-25. It built both
levels from the RTL to GDS (6 minutes), signed off the partition (16
minutes) and the top (32 minutes), and ran the project's own checks (123
minutes, of which the strict antenna deck took 58 and the seam check 45),
ending with exit 0 after 178 minutes. The sign-off lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 926 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS search: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  lvs          11 of 11 items passed, 1952 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, faults

The layouts are those of the whole runs: each level's ``final.def`` and
``final.gds``, its netlist and every other input that the two reports hash
are equal, and so is every figure of the reports. The record check compared
the figures with the committed ``signoff.csv`` rows and passed at both
levels. The partition: setup +0.240 ns (slow) and +1.438 ns (fast), hold
+0.110 ns (fast), shift +5.608 and +0.110 ns, 39.71 mW, 0.107% drop, 29,257
placed cells, 25,807 cycles a bin, mutants 96.7% and 95%. The top: setup
+0.765 ns, hold +0.087 ns in func and +0.075 ns in shift (fast), shift setup
+11.014 ns, 202.02 mW, 0.596% drop, 46,263 placed cells, 25,991 cycles a bin,
mutants 86.7% and 85%.

Two lines differ from the whole runs. The release bars leave the kit's extra
DRC rules out of a design of over 10,000 cells, so the partition's DRC ran
590 rules here and 862 in its whole run (both clean). In the partition's
mutant check one of the two equivalent mutants was set aside by the
command's rule, with the same 29 of 30 caught. The top's ``rtl`` check
counted 6,838 registers in each item here and 6,914, 6,814 and 6,814 in the
whole run, from the same netlist and RTL, all proved equal; the cause was
not looked into.

The own checks, each with its planted fault:

.. code-block:: text

   four-state: PASS four-state acq
   four-state-bad: PASS four-state acq: the broken copy was caught
   scan-shift: PASS scan-shift acq
   scan-shift-bad: PASS scan-shift acq: the simulation caught the cut in chain 3, and so did the trace
   search-check-floorplan: 0 failed
   acq-check-floorplan: 0 failed
   search-check-floorplan-final: 0 failed
   acq-check-floorplan-final: 0 failed
   check-floorplan-old-outline: FAIL utilization: 50.5% routed, target 52%
   check-floorplan-fails: 9
   flat-timing: PASS flat timing
   flat-timing-bad: FAIL flat timing: func slow setup slack -10.750 ns
   clock-tree: PASS clock tree
   clock-tree-bad: FAIL clock tree: core_clk slow all skew 0.869 ns over 0.70; core_clk slow taps skew 0.423 ns over 0.20
   antenna-strict: PASS antenna
   antenna-strict-bad: FAIL antenna
   sram-seams: PASS sram seams: 24 SRAMs, no fault, no SRAM touching another
   sram-seams-bad: FAIL sram seams: 1270 faults at search; 1 SRAM pairs touch

The flat timing and clock tree tables equal those of the whole runs: func
+0.311 and +0.087 ns, shift +10.730 and +0.087 ns; ``core_clk`` 2.172 ns
insertion and 0.294 ns skew at the slow corner (partition 0.262, taps 0.028,
front end 0.124 ns), the other clocks at most 0.939 ns and 0.063 ns. The
strict antenna deck gave 0 markers on the top and 48 on the partition
without its diodes. The seam check found no fault in 24 SRAM windows and 15
seam windows (2,296 s with four deck runs at once); the abutted partition
gave M1.b 401, M2.a 249 and M2.b 620.

Hand-off
--------

After the release run, in the same clone and build: ``make stop-restart``
(the RTL, 49 s) and ``make stop-restart-bad`` (the three planted faults,
each caught), then ``make stop-restart-netlist`` on the final netlists
(1,414 s), which named them by SHA-256 (the top's ``54d91080...``, the
partition's ``972589a9...``), ran the 18 stops and passed with resume
within 8 band cycles::

   FIGURE stop_resume_cycles 8
   BENCH PASS
   PASS stop-restart full: resume within 8 band cycles

Then ``make handoff RELEASE=1`` (57 s) compared both final DEF files with
those the sign-off runs judged, wrote the top's abstract and timing models
at three corners (one session a corner), resolved the constraints of both
modes at both levels and read each back (12 slacks equal in each of the
four; the planted change of one value failed), and collected 23 files with
``RELEASE`` reading ``release 2.0``. Its ``SHA256SUMS``, in part:

.. code-block:: text

   e0d41513457207eb8b688478cb1ca3cbda1e84cf7da842bfd34fe56cc3640870  ./acq/acq.gds
   449c039a22d1a3de57a31ff2a08c0a9b4bb64c8cf36e535ca00a3e5ee1ccea98  ./acq/acq.lef
   54d91080ec083d47e5d9860d2a76fecf0b4bc67b3bb37f8cd559189ea38c9cb6  ./acq/acq.v
   0cac4758cdafa52b3c7954d9d937c0b26924e24ce2ec3845f62c1573046f8c58  ./acq/stop_restart_netlist.log
   2d5ffe73f336fdd7085bd2e87965e05c1431a691be27baaabab7219d1da77b90  ./search/search.gds
   6e7ce75b8d3886e0edcbd7e3396763af02798e8294493c35136188dab366b529  ./search/search.lef
   972589a973f550b0a10a41a2e8447ef77a2dbbb88f38e4f251cfdd7305ba9b3b  ./search/search.v

The two GDS files are those whose hashes the sign-off reports give. The
constraints check reads timing in the layout tool with the sign-off
parasitics, so its slacks are its own: the partition's func slow setup
reads +0.203 ns there and +0.240 ns at sign-off, the top's +0.764 and
+0.765 ns. The views are in the release clone's build folder, outside the
repository.

Not done or unchecked
---------------------

- The seam check leaves out the kit's density rules, and its extra rules on
  windows of over 50,000 um², so only the seam windows get them. It drops
  markers within 1 um of a window's edge as cuts of the clip (14,940 in the
  partition and 74,725 at the top); that band lies 4 to 5 um out from the
  SRAM and is left to sign-off's DRC, which judges everything outside the
  SRAMs.
- ``make ci`` took 1,322 s on a clean clone of commit 820a08a, beside the
  seam check and the strict antenna deck, and 1,202 s on c448325 with less
  beside it. Its sign-off steps now run beside the flow's steps, and
  ``.ci/run`` on a clean clone of 2323b09 passed with ``make ci`` in 685 s
  (13 passed, 0 failed), and on a clean clone of 0ad7b29, after the release
  run, in 636 s (13 passed, 0 failed).
