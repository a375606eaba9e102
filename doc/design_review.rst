Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and then a second time after the first fixes.
Each row below gives a case that failed, how bad it was, what changed and the
test or run that covers it. Findings 1 to 14 come from the first review and
S1 to S5 from the second. Runs of ``search_tb`` check one search partition
and runs of ``acq_tb`` check the top, as the Testbenches document describes.
Each entry gives the run's outcome on the current RTL. Every run of both
benches passes, and so do the partition's coverage and mutant checks. Two
partition mutants survive. One, in the sequencer's write-delay comparison,
writes words that the same stage overwrites before any read; the other
loads an idle multiplier operand whose partner is 0 in the same cycle. No
run at the ports can see either (``runs/search-signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A band reset clears the Gray write pointer in one step. The core can
       sample a mix of old and cleared bits (1407 from 1365), complete a
       bogus window, and the writer then overwrites a window still being
       read.
     - high
     - The band reset reaches ``core_clk`` through its own synchronizer. The
       pointer is ignored from its assertion until two cycles after its
       release, and the band counts as stopped.
     - ``acq_tb +test=reset_band`` passes. It resets L5 at each sample of a
       word, at words 1,365 and 2,047, and at one core cycle of a stream
       chosen at random.
   * - 2
     - When ``s_clk`` stops, L5 candidates each hold a partition for an S
       check that never gets a window. After four, L5 search stops though L5
       runs, and an S bin between rounds resumes at another code phase.
     - high
     - Watchdog per band (64 core cycles, or band reset) with status and
       interrupt. Waiting partitions are freed, the bin's sum restarts and
       checks wait in the table without a partition.
     - ``acq_tb +test=stop`` passes, with S stopped while a check waits and
       L5 at full rate. An S bin stopped between rounds is not run at the
       top.
   * - 3
     - With 8 entries, a stronger bin of the same satellite overwrites an
       entry during its own validation, so the record carries unchecked
       values or the satellite is lost.
     - high
     - Entry states and a generation count, updates only to found entries,
       stale results dropped, no new sweep while no entry is free. The
       second review replaced the shadow record (see S4).
     - ``acq_tb +test=table_full`` passes at the default 8 entries. The
       24-entry table is not run, because the bench cannot override the
       parameter.
   * - 4
     - A BOC window read at two words a cycle gives four samples a cycle,
       twice what a partition can load.
     - high
     - BOC reads one word a cycle from alternate macros, two samples a
       cycle over 1,024 cycles. The mode is latched per window.
     - ``acq_tb +test=boc`` and ``acq_tb +test=rs_restart`` check the switch at
       the ports and pass. ``acq_tb +test=constant`` checks each BOC
       record's magnitude exactly against the model. The top does not check
       every decimated sample. The partition vectors and the model's
       decimator cases cover them instead.
   * - 5
     - A core reset after a status read was done but before it was
       acknowledged leaves ``apb_pready`` low for the whole reset, then the
       read repeats and the event is lost.
     - medium
     - The core reset is synchronized into ``apb_clk`` and transfers end
       with ``apb_pslverr`` during it. The core side takes a request only
       after seeing it low, and the reset lasts at least three ``apb_clk``
       cycles.
     - ``acq_tb +test=reset_apb`` passes. It first found a write cut by a
       core reset that was carried out although the transfer ended with
       ``apb_pslverr``. The bridge's state now follows the APB reset and one
       flop decides both the write and the answer.
   * - 6
     - The outline could not reach 52% at the top (39.8% in a 7.4 mm by
       1.85 mm strip), and shrinking the strip left no room for the ring
       SRAMs.
     - high
     - Outline derived from both utilizations at once (Specification,
       "Outline"), ring SRAMs in two quarter-turned columns 771 um wide.
     - The outline script (``make outline``) derives the outline from the
       measured areas. The partition placed at 53.0%, and its routed
       sign-off run passed placement. The top's utilization is measured by
       ``scripts/utilization.tcl`` at placement, and that check is still
       open.
   * - 7
     - Early SRAM clocks took 0.4 ns of the 0.7 ns skew budget and left
       0.3 ns for every flop in four partitions and the front end.
     - high
     - SRAM clock pins balanced with the flops, skew split 0.3 ns in a
       partition, 0.2 ns between taps and 0.2 ns in the front end, SRAM
       input hold closed with delay cells.
     - The partition's clock tree has 0.109 ns skew and 0.92 ns latency in
       its routed sign-off run. The flat skew and insertion script across
       the hierarchy is not written yet and stays open.
   * - 8
     - The bin budget left out the code spectrum (about 12,400 cycles), and
       the goal bounded the workload run only, so a slower BOC or
       cross-band run passed unseen.
     - medium
     - A bin is one window with the code held. Every run prints its longest
       ``bin_cycles`` and the goal ``bench_max_bin_cycles`` bounds all runs.
       Code spectra print ``code_cycles``.
     - ``search_tb +test=workload`` and ``search_tb +test=boc`` pass, with a
       longest ``bin_cycles`` of 25,807 and ``code_cycles`` of 12,389.
       ``acq_tb +test=collide`` passes and gives 25,915 from the ports. The
       top's sign-off goal check is still open.
   * - 9
     - The cell ceiling of 32,000 lets up to twice the estimate through the
       size check.
     - medium
     - No change. The ceiling is a bar, because synthesis settings alone
       move a count by half. The outline is derived from the measured
       counts.
     - The first synthesis counted 30,913 cells in the partition, and 23,721
       remained after the three-multiplier products. The top's own logic
       counted 49,639 cells at first synthesis with 16 entries, and 37,304
       with ``CAND_ENTRIES`` = 8 after the control logic was reduced.
   * - 10
     - The cross-band check searched the first window's code phase, but the S
       window ends 299.5 us after the L5 one, about 613 samples away.
     - medium
     - Every window is stamped with a free-running ``core_clk`` count, and
       the lag is carried by the stamp difference.
     - ``acq_tb +test=offset`` passes, with the band clocks offset and a
       satellite confirmed on S at the carried phase.
   * - 11
     - Peak records of two partitions meet on the westbound chain in one
       cycle and one is lost.
     - medium
     - A one-entry buffer per partition, driven only when nothing arrives
       from the east. The table takes records in any order.
     - ``search_tb +test=noncoh`` and ``acq_tb +test=collide`` pass, with
       windows 2 to 7 core cycles apart at the top.
   * - 12
     - Half a bin of error on L5 becomes 1.06 bins on S, and the peak falls
       by 4.5 dB to 8.9 dB.
     - medium
     - Doppler refined from the neighbours before scaling, and the scaled
       bin searched with its neighbours.
     - ``acq_tb +test=offset`` passes. The refinement is not visible in the
       bench, so the run covers this finding only through the confirmation
       on the other band (``check`` = 1).
   * - 13
     - 32-bit non-coherent sums wrap after four full-scale passes and a
       weaker neighbour wins.
     - medium
     - Each magnitude is shifted right by 4 before the add, at most 16
       windows are summed and sums saturate.
     - ``search_tb +test=maxcount`` and ``search_tb +test=saturate`` pass.
   * - 14
     - Running the forward address pattern again does not give an inverse
       transform, so a single delay gives no single peak.
     - medium
     - The inverse runs the transposed pattern and ends in natural order.
       Both patterns are in the Interface, "Partition datapath".
     - ``search_tb +test=single_delay`` and the reference model's self-checks
       pass.
   * - S1
     - A stopped band fills the table with entries waiting for a cross-band
       check, which halts search on the band that still runs. The waiting
       entries also go stale.
     - high
     - Handled. Entries waiting on a stopped band return to found, are no
       longer held and are searched again on the home band before another
       check (Interface, "Band stops").
     - ``acq_tb +test=stop`` passes without a full table. A stopped band with
       the table filled is not run at the top.
   * - S2
     - The restricted-service port could not ask for a code or mark where
       one starts, so a core reset in mid-code misaligns every later code.
     - high
     - Handled. ``rs_req`` with satellite, band and tag, ``rs_first`` and
       ``rs_tag`` on the beats, and beats discarded until the first beat
       that answers the current request (Interface, "Restricted-service
       code stream").
     - ``acq_tb +test=boc`` and ``acq_tb +test=rs_restart`` pass. They first
       found tags that did not restart from 0 after a core reset, a repeated
       first marker that did not restart the code, and a deadlock between
       BPSK and BOC jobs waiting on one band, all now fixed.
   * - S3
     - The result's code phase had no time reference visible at the ports.
     - medium
     - Handled. The phase is that at the first ``res_valid`` cycle,
       computed from the window stamp, and the record is held unchanged
       until accepted (Interface, "Result records").
     - ``acq_tb +test=workload`` passes, with the first record held
       150 us.
   * - S4
     - Holding new bins does not save the peaks of bins already running when
       the table fills, and one shadow record cannot hold two.
     - high
     - Handled. Each sweep reserves its entry before its bins start, and a
       held entry never enters validation. The shadow record is gone
       (Interface, "Operation").
     - ``acq_tb +test=table_full`` passes at the default 8 entries.
   * - S5
     - Scan capture between clock domains was timed in neither mode.
     - medium
     - Handled in the constraints. In shift only ``test_mode`` is held by
       case analysis, and ``scan_en`` is free with its input delay, so
       shift, capture and the ``scan_en`` network are timed at 25 MHz.
     - The shift constraints of both levels (``sdc/acq_shift.sdc`` and
       ``sdc/search_shift.sdc``) are judged by the sign-off timing check in
       the shift mode once routed. The partition's routed sign-off run passed
       slack in both modes, and the top is not routed yet.

Floorplan review at the 4:1 outline
-----------------------------------

The reshaped floorplan was reviewed by an engineer who had only the
requirements and the floorplan with its numbers (scripts, settings and the
routed layouts of commit bcd10ed). Rows F1 to F9 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The top's 52% counts the plain channels (0.298 mm²) and the trunk
       channel (0.257 mm²), which hold almost no cells. Over the front-end
       region alone the top reads 61.6%, and its rows 43.7% in cells.
     - high
     - None in the layout. The utilization rule of the specification
       (Floorplan, "Outline") counts the core less the partitions, and the
       locked die-area goal is derived with it. Counted over the front end
       alone, 52% would need a front end of about 1.85 mm and a die of about
       15.8 mm², over the goal. Both figures are now given.
     - ``make acq-check-floorplan-final`` reads 52.0%. The front-end figure
       is from the review's own query on the same layout.
   * - F2
     - The top's grid was fed over all its TopMetal2 straps, as if the chip
       could reach them anywhere. No layer lies above TopMetal2, so the chip
       can join the strip only at its ring. Fed there, the 2.2 um straps
       dropped 2.15% (VDD) and 1.95% (VSS), over the 1.5% share, worst at
       ``u_search_2``.
     - high
     - The top's supply pins are now the ring's shapes and the TopMetal2
       straps' ends where they cross its west and east sides, so sign-off
       feeds the grid where the chip can, and the TopMetal2 straps are
       12 um wide. The same analysis then reads 0.53% (VDD) and 0.54%
       (VSS) (commit 30fde72). Pins on the ring alone left only its
       TopMetal2 sides as sources, which read 1.77%.
     - The top's sign-off ir check, on its ring pins (``runs/reshape.rst``).
   * - F3
     - Quarter-turned R90 SRAMs have short VDD! stripes on Metal4 that no
       TopMetal1 strap crosses: 8 of 40 shapes joined in each S ring SRAM
       (56.6% of the pin area), 4 of 68 in ``u_ram_ping`` and ``u_ram_pong``
       (35.1%). R270 macros and every VSS! and VDDARRAY! pin are fully
       joined.
     - medium
     - Fixed (commit 620cfca). Each level derives its TopMetal1 strap offset
       from the placed SRAMs, so that a VDD strap lies at least 15.7 um
       (partition) and 6.3 um (top) inside every band of short VDD! pins.
     - ``make search-check-floorplan-final acq-check-floorplan-final``: every
       supply pin shape of all SRAMs carries a via of the grid (200 of 200
       in each partition SRAM, 112 of 112 in each ring SRAM);
       ``make check-floorplan-fails`` shows the check failing when the vias
       onto one SRAM are removed.
   * - F4
     - The front end's routing hot spot lies at the S column's south-east
       corner (187 of 357 overflow tracks in x 800 to 1,000 um, y 100 to
       400 um, against 99 on the old outline), and the 20 um beside each
       ring pin face is the densest band (68.0% and 63.1%), with no density
       limit as the partition has.
     - medium
     - Fixed in release 2.0. The hot spot came from table and scheduler
       logic that placement put in the rows under the ring columns, whose
       wires crossed east through that corner. A soft blockage keeps logic
       out of those rows during placement, and placement at the top is
       routability-driven. Global routing overflow fell from 614 tracks to
       290, none of them in that corner, and the largest pocket left is 43
       tracks in the west strip. Routability-driven placement alone gave
       509, and a hard blockage 358.
     - The top's global routing log (GRT-9010) and congestion report.
   * - F5
     - ``rst_in_n`` of ``u_search_0`` is one leaf of the front end's reset
       tree and arrives about 4.0 ns after the partition's tap, while the
       partition's budget assumes a register one channel away (2.381 ns).
     - low
     - None. The partition retimes the reset at its input, and flat timing
       of the whole strip meets recovery with 4.66 ns to spare and removal
       with 2.13 ns (slow) and 0.86 ns (fast).
     - ``make flat-timing``.
   * - F6
     - The flat clock and timing figures quoted were on the flow's single
       nominal extraction.
     - low
     - The project's flat checks read the sign-off runs' parasitics of each
       corner once those runs judged the layout built, and the figures in
       ``runs/`` are from those.
     - ``make clock-tree flat-timing`` after the sign-off runs.
   * - F7
     - The tied peak inputs of ``u_search_3`` hang off a buffer with 40
       loads, against a fanout limit of 8 (RSZ-9473). Both tie nets of the
       top (968 and 1,796 loads) had been buffered by timing-driven
       placement into trees of 203 and 411 buffers, some chains 21 deep.
     - low
     - Fixed at the top (commit efa2d8c). The buffers on tie nets are taken
       out after global placement and the tie cells are split before the
       design repair, which merges them into 1,422 tie cells of at most 8
       loads. In release 2.0 the partition does the same, and no tie net of
       either level carries a buffer (one had reached 65 loads through 10).
     - Each level's placement log lists its tie nets' loads and buffers.
   * - F8
     - Figures of the Floorplan section, as the review was given it, did
       not all follow from the layout: the outline was derived from
       415,626 um² of partition cells where 420,952 um² are routed, the
       south edge holds 129 pins with
       ``core_clk``, the ring columns end at 1,662.04 um, and the S column
       stands off the site grid (502.97 um).
     - low
     - The specification gives the routed figures. ``make outline`` allows
       the settings 0.5% from the derivation, so the recorded content
       reproduces the outline. The column's x needs no site grid.
     - ``make outline``.
   * - F9
     - The trunk channel is 41.58 um, not 40 um.
     - info
     - None. The partition's height is rounded down to whole rows, and the
       40 um limit binds the plain channels between partitions, which are
       39.84 um and 40.0 um.
     - ``make acq-check-floorplan-final``.

Floorplan review of release 2.0
-------------------------------

The SRAM channels, the new placement of the top's front end and the spare
cells were reviewed by an engineer who had no part in them, with the
requirements, the specification's changed sections ("Floorplan", "Spare
cells", "RTL freeze"), the floorplan, grid and placement scripts, and the
layouts built from commit 7dfcd5c with the first under-column blockage. Only
faults shown with a failing case were to be reported. Rows G1 to G6 are the
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The top's blockage under the ring columns, described as holding the
       rows to 30%, left them empty: 0 cells over 202,263 um² of rows,
       against 32.4% in release 1.1. Global placement put 9.9% there and
       the legalizer moved it all out (387 mm of displacement), into the
       corner south-east of the S column (72.8% full) that it was meant to
       relieve.
     - medium
     - Fixed (commit ca79bb9). The blockage is soft, so that global
       placement keeps logic out of those rows and repair buffers may use
       them, and the specification says so. Overflow 290 tracks, none in
       that corner.
     - The top's placement and global routing logs; ``runs/release-2.0.rst``.
   * - G2
     - The partition's pin-face blockages, described as holding the rows to
       60%, are empty too, as in release 1.1.
     - low
     - The comment now says what the legalizer does with them (commit
       fe2d644); the rows stay free for the pins' escapes, which is their
       purpose.
     - The partition's routing, clean at sign-off.
   * - G3
     - The channel derivation's "at most 0.6 um" missed the SRAMs' NWell,
       which reaches their edges: NW.b is 0.62 um and NW.b1 1.8 um. It also
       claimed Metal5 straps across the partition's channels, where none
       run.
     - low
     - The specification's "SRAM channels" gives 1.8 um from NW.b1 and
       names only the straps that cross (commit ca79bb9). The 10 um channel
       is unchanged.
     - ``make sram-seams``, which runs the whole deck on every seam.
   * - G4
     - The specification put the L5 decimator in the strip west of the
       columns; 273 of its 330 named cells lie east of them.
     - low
     - The specification now places only the L5 capture there (commit
       ca79bb9).
     - None needed; a description.
   * - G5
     - The chain pins stand 0.84 um apart on each layer and span 78.5 um,
       not 0.96 um and 90 um.
     - low
     - Corrected in the specification (commit ca79bb9).
     - ``make search-check-floorplan-final`` (pin heights).
   * - G6
     - The macro gap check took its bar from the setting it guards: with
       ``sram_channel 0.0`` it passed release 1.1's abutted partition.
     - low
     - The bar is now the plan's 10 um in the check's own targets, and the
       setting must equal it (commit b23e43a).
     - ``make check-floorplan-fails``, whose damaged floorplan fails the
       gap.

The review found the SRAM gaps (10.000 um at both levels), the grid vias on
every SRAM supply pin, the partition's outline, pin shapes and pin order
(equal to release 1.1's), the strip and chain pins, the top's outline,
channels and die-area goals, and the spares' number, ties and places as the
specification states them. It did not simulate, run the seam check or read
the sign-off runs.
