Release 2.1
===========

Release 2.1 is release 2.0's routed top with one functional change, made in
metal from the top's spare gates: a result record whose cross-band check met
a disabled other band reads ``check`` = 3, where release 2.0 read 0 as for a
check switched off (Interface, Result records). The partition, every cell
and fill of the top and the grid's straps stay as released. The
specification's "ECO for release 2.1" derives the gates, the spares and the
goals, and this record gives the runs and the figures.

The test
--------

The bench's new part ``+then=check_disabled`` (``eco/tb.patch``) follows
``+test=reset_all`` in the same run, so the bench keeps the sign-off's limit
of 12 runs. After a fresh bring-up it enables the cross-band check with S
disabled for an L5 satellite and with L5 disabled for an S one, each with a
restricted-service sweep, so that both places where the check would start
(the sweep's close and the bump-jump test's pass) are taken, and expects 3
with no code asked for on the disabled band. Then it enables the other band
again, and the next checks must read 1. ``make eco-test-check-disabled``
runs it on both RTLs:

.. code-block:: text

   release 2.0's RTL
   [2337104000] error: record e224280037f00000: check field 0 not expected here
   [2995355000] error: record 471fb0003d700000: check field 0 not expected here
   BENCH FAIL
   release 2.1's RTL
   [2337590000] record e2e3e0004f680000: band 1 mode 1 sat 34 check 3 ...
   [2996079000] record 47cdf00038100000: band 0 mode 1 sat 7 check 3 ...
   [3496937000] record e278480035880000: band 1 mode 1 sat 34 check 1 ...
   [3996937000] record 474e100043a80000: band 0 mode 1 sat 7 check 1 ...
   BENCH PASS

Every other run of the bench passes on both RTLs, in the simulator and in
the sign-off's bench check (18 of 18 items on the patched RTL, and 17 of 18
on 2.0's, where the combined run fails). The reference model gives the rule as
``rules.check_field`` with its test (``eco/model.patch``). A band both
disabled and stopped reads 3 in the model and the RTL, and no run covers it,
nor a band disabled while its check is under way.

The ECO stage
-------------

``make eco-final`` runs ``flow/acq/eco_taps.py`` and ``flow/acq/eco.tcl`` on
``build/acq/final.odb`` (release 2.0's top as rebuilt, ``final.def`` equal to
the release run's) and streams the GDS. The stage took 34 s at 4 threads.

.. code-block:: text

   entry 7 test_done: _04788_ positive, arrival 5.88 ns, slew 0.73 ns
   entry 7 close_write: _03856_ negative, arrival 5.43 ns, slew 0.05 ns
   spares used: 55
   longest distance from a spare to its loads: 645.8 um
   nets routed again: 144
   nets held: 267
   router violations: 0

Each gate, the spare it took and its distance in um to the middle of its
loads, or for a copy of an enable to the enable's driver
(``build/eco/eco_spares.txt``):

.. code-block:: text

   eco_check_5_1          spare_92_xor2_1    xor2_1      78.1
   eco_check_4_0          spare_97_xor2_1    xor2_1      74.5
   eco_check_3_0          spare_97_mux2_1    mux2_1      70.3
   eco_check_3_1          spare_96_xor2_1    xor2_1      91.3
   eco_check_0_0          spare_98_xor2_1    xor2_1      77.7
   eco_check_1_0          spare_99_mux2_1    mux2_1     119.3
   eco_check_2_0          spare_99_xor2_1    xor2_1     122.9
   eco_check_2_1          spare_112_mux2_1   mux2_1     157.6
   eco_check_1_1          spare_91_xor2_1    xor2_1     157.0
   eco_check_0_1          spare_111_xor2_1   xor2_1     123.8
   eco_check_6_1          spare_91_mux2_1    mux2_1     102.3
   eco_check_5_0          spare_90_mux2_1    mux2_1     156.9
   eco_check_4_1          spare_84_mux2_1    mux2_1     143.8
   eco_check_7_1          spare_83_xor2_1    xor2_1     127.3
   eco_check_7_0          spare_84_xor2_1    xor2_1     129.2
   eco_check_6_0          spare_90_xor2_1    xor2_1      61.9
   eco_set_6              spare_82_mux2_1    mux2_1     214.1
   eco_set_5              spare_111_mux2_1   mux2_1     210.5
   eco_set_4              spare_93_mux2_1    mux2_1     216.4
   eco_set_1              spare_85_mux2_1    mux2_1     238.4
   eco_set_7              spare_78_mux2_1    mux2_1     206.5
   eco_set_0              spare_126_mux2_1   mux2_1     182.5
   eco_set_2              spare_100_mux2_1   mux2_1     181.1
   eco_set_3              spare_96_mux2_1    mux2_1      58.1
   eco_test_5             spare_109_mux2_1   mux2_1     223.1
   eco_test_3             spare_124_mux2_1   mux2_1     209.8
   eco_test_1             spare_79_mux2_1    mux2_1     163.4
   eco_test_7             spare_76_mux2_1    mux2_1     219.3
   eco_test_6             spare_75_mux2_1    mux2_1     161.0
   eco_test_2             spare_114_mux2_1   mux2_1     155.8
   eco_test_0             spare_127_mux2_1   mux2_1     109.9
   eco_test_4             spare_94_mux2_1    mux2_1     107.5
   eco_test_band_4        spare_87_mux2_1    mux2_1     162.9
   eco_test_band_0        spare_142_mux2_1   mux2_1     161.5
   eco_test_band_6        spare_69_mux2_1    mux2_1     159.1
   eco_test_band_7        spare_70_mux2_1    mux2_1     161.5
   eco_test_band_1        spare_72_mux2_1    mux2_1     152.0
   eco_test_band_3        spare_123_mux2_1   mux2_1     115.1
   eco_test_band_2        spare_115_mux2_1   mux2_1     112.3
   eco_test_band_5        spare_108_mux2_1   mux2_1     111.3
   eco_close              spare_141_mux2_1   mux2_1     436.9
   eco_close_pass         spare_139_mux2_1   mux2_1     216.9
   eco_close_no_test      spare_140_nand2_1  nand2_1     99.8
   eco_close_unchecked    spare_138_mux2_1   mux2_1     113.2
   eco_test_l5_buffered   spare_84_buf_2     buf_2      121.1
   eco_test_s_buffered    spare_90_buf_2     buf_2      169.2
   eco_test_s             spare_63_mux2_1    mux2_1     440.8
   eco_test_l5            spare_64_mux2_1    mux2_1     391.1
   eco_unchecked_l5       spare_55_mux2_1    mux2_1     587.2
   eco_unchecked_s        spare_121_mux2_1   mux2_1     645.8
   eco_test_done_4        spare_92_xnor2_1   xnor2_1     52.6
   eco_test_done_5        spare_92_inv_1     inv_1       15.3
   eco_close_write_5      spare_93_xor2_1    xor2_1      86.2
   eco_test_done_6        spare_98_inv_1     inv_1       98.1
   eco_test_done_7        spare_84_nor2_1    nor2_1      73.3

The used spares and their new wires, with the other cells hidden, are in
``acq-eco-spares.png`` (``make eco-picture``, the front end's north-east
quarter, the ring column's edge at the west).

.. image:: acq-eco-spares.png
   :alt: the ECO's new wires and used spares in the front end

Four layouts came before this one, each judged by the sign-off's frozen,
slack and electrical checks, and each fault found put a rule into the stage:

- The first took 48 gates, each enable at the proved net nearest its gate
  and each check bit on an XOR. Sign-off read +0.032 ns of setup into
  ``u_table.check[6][1]``: the enable taken was a late copy (9.1 ns at the
  multiplexer), and the XOR stood 217 um from its register. A multiplexer
  driving eight spread loads read 307.8 fF against 300, so the two band
  terms are now buffered.
- The second took the test enables' complements into NOR gates, to spare
  multiplexers. The complements come later still, and setup read +0.069 ns.
  The enables are now taken where they arrive first.
- The third read +0.177 ns on release 2.0's own next state of
  ``u_table.check[7][1]``, which arrives at 9.9 ns and now crossed 180 um of
  wire to its XOR and back. A check bit now takes an XOR or a multiplexer,
  whichever is nearer, which brought every one within 158 um.
- The fourth read +0.204 ns and six pins at 2.593 ns of slew against
  2.507: the earliest enables have weak drivers, and the long wire loaded
  them and their own paths (one shared with ``u_table.lag[6]``). The five
  enables with over 0.5 ns of slew are now copied beside their drivers.

Comparing each layout's DEF with release 2.0's by layer also showed a
neighbour's TopMetal1 jumper (``net3367``) moved 4.3 um, where a new Metal4
wire crossed its via stack. Detailed routing limited to Metal5 gave 69 shorts
at the vias up to TopMetal1, so the 267 nets with TopMetal1 or TopMetal2
wires are now held as special nets while the router works, and neither layer
changes.

Equivalence
-----------

``make eco-equivalence`` proves the ECO's final netlist equal to the patched
RTL as the CI's partition proof does (registers paired by behaviour), and
again register by register against the patched RTL's synthesis. Both end
EQUIVALENT, in about a minute each.

``make eco-equivalence-bad`` moves one spare's input to the neighbouring bit:
entry 3's band choice reads ``u_table.band[4]`` in place of
``u_table.band[3]`` (``tests/cases/eco_input_moved.py``). The
register-by-register proof refutes it with a counterexample (exit 1, waves
in ``build/eco/equivalence_bad/trace.vcd``) and names the fault:

.. code-block:: text

   Found difference for PO: u_table.check[3][1]$_DFFE_PP0P_:data (index 1)
   diagnosis: suspect: spare_123_mux2_1 (sg13g2_mux2_1) net eco_test_band_3,
     may have to be fed by u_table.band[3] in place of u_table.band[4]
   Verdict: NOT-EQUIVALENT (exit 1)

Release 1.1's planted fault ended INCONCLUSIVE because its proof, against
the RTL, lets registers pair by behaviour. There a wrong next state counts
only once a port shows it, and its count reached a port only after band stops
and a bump-jump test, deeper than the search goes (its log: "runs made
paired registers differ, but no port showed it"). The same holds for this
fault, which shows at a port only when entry 3's record is sent. Against the
patched RTL's synthesis every register pairs with its namesake, so a wrong
next state of one register is itself the counterexample. Against the RTL the
pairing cannot be asked for, because the RTL's reference keeps nine register
bits that nothing reads and synthesis leaves out.

Sign-off
--------

The ECO'd top's whole run with ``--record`` (``signoff run
signoff/acq_eco.toml -j 8 --record`` on the layout of commit 8359fe5, built
again unchanged by later commits) gave SIGNOFF PASS with 31 checks in 44
minutes, ``rebuilt``, ``faults`` and ``record`` not applying (the record
check wrote the ``acq_eco`` rows of ``signoff.csv``). Its ``frozen`` check
found no change of ports, pins, pin order, outline, clock tree, placement or
base layers, nor of any wire or via on TopVia1, TopMetal1, TopVia2 and
TopMetal2. The goals read 0 cells added, removed, resized and moved, and
235 nets routed again against at most 320: the 144 that the stage touched and
91 neighbours. ``equiv`` proved all 6,845 registers against the patched RTL's
synthesis, and ``rtl`` all 6,838 of its register items against the patched
RTL. Its ``gatesim`` check ran every run of the bench, ``+test=reset_all
+then=check_disabled`` among them, on the patched RTL's synthesis and on the
ECO'd netlist, from three random starts and from all ones, and all passed.
The mutants check caught 26 of 30 (86.7%) and 17 of 20 in control logic
(85%), as for release 2.0.

The project's own checks on this layout passed, run beside the sign-off:
``make eco-four-state eco-check-floorplan-final eco-scan-shift
eco-flat-timing eco-clock-tree eco-equivalence eco-equivalence-bad
eco-test-check-disabled``, and ``make eco-antenna-strict`` (0 markers, 62
minutes beside the sign-off). ``make eco-stop-restart
eco-stop-restart-netlist`` passed too (8 band cycles over 18 stops, on the
patched RTL and on the final netlist with the partition's). The SRAM seam
check on the ECO'd top ran first in the release run, below.

Release 2.0 against 2.1, each from its top's whole run with ``--record``
(2.0's on 4bcc114) and the project's flat checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - setup, functional, slow / fast
     - +0.765 / +3.221 ns
     - +0.566 / +3.219 ns
   * - hold, functional, slow / fast
     - +0.381 / +0.0866 ns
     - +0.382 / +0.0856 ns
   * - setup, shift, slow / fast
     - +11.014 / +18.119 ns
     - +11.012 / +18.118 ns
   * - hold, shift, slow / fast
     - +0.217 / +0.0749 ns
     - +0.218 / +0.0756 ns
   * - flat timing: setup / hold, functional
     - +0.311 / +0.087 ns
     - +0.311 / +0.086 ns
   * - flat timing: setup / hold, shift
     - +10.730 / +0.087 ns
     - +10.729 / +0.086 ns
   * - ``core_clk`` skew, all / front end
     - 0.294 / 0.124 ns
     - 0.294 / 0.126 ns
   * - power, typical corner, workload
     - 202.02 mW
     - 202.03 mW
   * - static IR drop
     - 0.596%
     - 0.596%
   * - wire length, vias
     - 4,636,134 um, 399,736
     - 4,672,653 um, 401,612
   * - wire on TopMetal1 / TopMetal2
     - 88,822 / 0 um
     - 88,822 / 0 um
   * - nets routed again
     - 
     - 235 (goal at most 320)
   * - cells placed; added, removed, resized, moved
     - 46,263
     - 46,263; 0, 0, 0, 0
   * - DRC, LVS
     - clean, 590 rules
     - clean, 590 rules
   * - DRC with the kit's extra rules (run of its own, below)
     - not run
     - clean, 862 rules
   * - mutants caught, all / control
     - 86.7% / 85%
     - 86.7% / 85%

The worst setup path is release 2.0's own (``u_host.u_regs.ctrl[2]`` to
``u_scheduler.asg_g2[0]``), 0.199 ns slower because the ECO taps a buffered
copy of ``ctrl[2]`` for one of its shared terms, 587 um away. The paths that
the change adds end at the check bits with 1.4 ns or more to spare in the
flow's timing. The functional hold at the fast corner fell by 1.0 ps, to
+0.0856 ns, below release 2.0's +0.0866 ns: it is the same scan path
(``u_codegen.store[125][6]`` to the next register's scan input), whose cells
and wire are unchanged, and the difference comes from the extraction of the
new wires round it. The shift hold, the top's worst, rose by 0.6 ps.

Release run
-----------

Release 2.1's release run is ``make signoff SIGNOFF_ARGS="-j 12 --release"``
in a clean clone of commit e2535a3, with ``build/`` linked to an empty
folder, alone on the machine, started at 14:08:55 on 2026-12-25 and ended
with exit 0 at 15:11:28, after 62.5 minutes. It built the partition, release
2.0's top and the ECO'd top from the RTL to GDS (4 minutes), signed off the
partition (10 minutes), release 2.0's top (20) and the ECO'd top (22), and
then ran the other own checks (6.5 minutes). The four checks that read only
a GDS ran in three lanes beside the sign-off runs from the fourth minute:
the strict antenna check of release 2.0's top (33 minutes) and of the ECO'd
top (35), and in the third lane the seam checks of release 2.0 (26), their
planted fault (4) and the ECO'd top (18), then the strict antenna check's
planted fault (10). The machine's memory in use peaked at 20.6 GB (sampled
every 30 s) and the largest process at 9.8 GB. The sign-off lines:

.. code-block:: text

   SIGNOFF PASS search: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 347 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  lvs          11 of 11 items passed, 1308 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS acq_eco: 32 passed; not applicable: rebuilt, faults

The lines above ``SIGNOFF PASS acq_eco`` are the ECO'd top's. Its ``lock``,
``frozen``, ``goals``, ``levels`` and ``record`` checks passed: no change
of ports, pins, pin order, outline, clock tree, placement, base layers or
TopVia1 to TopMetal2; 0 cells added, removed, resized or moved and 235 nets
routed again (at most 320); ``equiv`` 6,845 of 6,845 registers against the
patched RTL's synthesis and ``rtl`` 6,838 of 6,838 in each register item
against the patched RTL. The record check compared every figure with the
``acq_eco`` rows of ``signoff.csv`` written by the whole run on 8359fe5 and
found them equal.

Every layout is the one the records above describe: the ECO'd top's
``final.def`` (SHA-256 f77f0a70a0ce2591...) and ``final.v`` (0a45764d11024ca3...)
equal the whole run's, and release 2.0's top and partition GDS
(e0d41513457207eb... and 2d5ffe73f336fdd7...) equal release 2.0's hand-off
files. The figures are those of the table above: ECO'd top setup +0.566 ns,
hold +0.0856 ns (functional, fast) and +0.0756 ns (shift, fast), 202.03 mW,
0.596% drop, 25,991 cycles a bin, mutants 86.7% and 85%; release 2.0's top
+0.765, +0.0866 and +0.0749 ns, 202.02 mW; the partition +0.240 and +0.110
ns, 39.71 mW.

The own checks, each with its last line:

.. code-block:: text

   antenna-strict: PASS antenna                    (0 markers)
   eco-antenna-strict: PASS antenna                (0 markers)
   antenna-strict-bad: FAIL antenna                (48 markers, target passes)
   sram-seams: PASS sram seams: 24 SRAMs, no fault, no SRAM touching another
   sram-seams-bad: FAIL sram seams: 1270 faults at search; 1 SRAM pairs touch
   eco-sram-seams: PASS sram seams: 20 SRAMs, no fault, no SRAM touching another
   four-state: PASS four-state acq
   four-state-bad: PASS four-state acq: the broken copy was caught
   scan-shift-bad: PASS scan-shift acq: the simulation caught the cut in chain 3, and so did the trace
   check-floorplan-old-outline: FAIL utilization: 50.5% routed, target 52%
   flat-timing-bad: FAIL flat timing: func slow setup slack -10.750 ns
   clock-tree-bad: FAIL clock tree: core_clk slow all skew 0.869 ns over 0.70; ...
   eco-test-check-disabled: PASS eco test: +then=check_disabled fails on release 2.0's RTL and passes on release 2.1's
   eco-equivalence: ... Verdict: EQUIVALENT (exit 0) ...
   eco-equivalence-bad: PASS eco equivalence: the moved input was refuted with a counterexample

The lines of a planted fault print the failing check's own last line, and
each such target passes only when that check fails. The other checks
(``scan-shift``, the floorplan checks with 0 failed, ``flat-timing``,
``clock-tree``, and the ECO's four-state, floorplan, scan shift, flat timing
and clock tree checks) passed.

An earlier start of the same command on the same commit, in a clone outside
the workspace, was stopped after 37 minutes and does not count: there its
``lock`` check found no lock to compare and read not applicable.

Hand-off
--------

After the release run, in the same clone and build: ``make eco-stop-restart
eco-stop-restart-netlist`` ran the band stop and restart plan on the patched
RTL (37 s) and on the ECO'd final netlist with the partition's (945 s),
which it named by SHA-256 (the top's ``0a45764d...``, the partition's
``972589a9...``). Both passed the 18 stops with resume within 8 band cycles.
Then ``make handoff RELEASE=1`` (56 s) compared both final DEF files with
those the sign-off runs judged, wrote the ECO'd top's abstract and timing
models at three corners (one session a corner), resolved the constraints of
both modes at both levels and read each back (12 slacks equal in each of
the four; the planted change of one value failed), and collected 24 files
with ``RELEASE`` reading ``release 2.1``. Its ``SHA256SUMS``, in part:

.. code-block:: text

   b23ec99525ec9dea...  ./acq/acq.gds
   449c039a22d1a3de...  ./acq/acq.lef
   0a45764d11024ca3...  ./acq/acq.v
   fb9efbc1de833e1d...  ./acq/stop_restart_netlist.log
   2d5ffe73f336fdd7...  ./search/search.gds
   6e7ce75b8d3886e0...  ./search/search.lef
   972589a973f550b0...  ./search/search.v

The top's abstract is release 2.0's file unchanged (the same hash), and the
partition's GDS, abstract and netlist are release 2.0's. The views are in
the release clone's build folder, outside the repository.

``.ci/run`` on a clean clone of e2535a3 passed (15 passed, 0 failed), with
``make ci`` taking 507 s, beside the stop and restart run.

Extra-rule DRC
--------------

After the hand-off, alone on the machine, the ECO'd top's DRC ran once with
the kit's extra rules: ``signoff run signoff/acq_eco_extra_rules.toml --only
drc -j 1 --out build/signoff/acq_eco_extra_rules`` in the release run's
clone, on its build (e2535a3). The configuration differs from the ECO'd
top's only by ``extra_rules = true`` in ``[decks]``. It started at 15:48:51
and ended at 17:35:05, after 1 h 46 min (6,370 s in the check):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6370 s
           note: black boxes, not checked inside: search (passed in .../signoff/search/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL acq_eco_extra_rules (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules" with 0 markers (590 without the
extra rules). The decks ran one at a time, single-threaded: the whole
ruleset in flat mode for 4,672 s (78 minutes), then the wells deck (245 s),
the front-end tables (409 s) and the main tables (364 s); the first 11
minutes went to the two GDS items. The largest process peaked at 6.40 GB
resident (``/usr/bin/time``), 5.25 GB at the end of the whole ruleset, and
the machine's memory in use at 8.8 GB (sampled every 30 s), so the run fits
the machine's 48 GB with room. The partitions and the SRAMs
are black boxes here, as in every DRC run of the top; the partition, which
2.1 keeps as released, ran the extra rules clean in its own whole run on
fe2d644. Density was not checked.

An earlier try on the same layout (commit 8359fe5's build) was ended by the
machine's restart after 97 minutes in the deck, with no result; its logs
were lost with the machine.

Release 2.0's RTL check counts
------------------------------

In release 2.0's release run the top's ``rtl`` check proved 6,838 registers
in each of its items ``registers``, ``clocks`` and ``resets``, and the whole run
of 4bcc114, on the same netlist and RTL (every input hash of the two reports
equal), proved 6,914, 6,814 and 6,814. We read both runs' ``rtl`` folders
and reports. Both proved every point: ``points.txt`` is empty in both, no
random cycles ran and neither report carries a note of an incomplete proof.
The difference lies in how the proved points were grouped, not in what was
proved.

The RTL reader keeps the table's and the scheduler's unpacked arrays as flat
vectors (``u_table.doppler`` as 256 bits), while the netlist names each bit
by entry (``u_table.doppler[1][5]``), so about 2,480 registers of
``u_table``, ``u_scheduler`` and ``u_crossband`` cannot pair by name and are
grouped by their behaviour. That grouping is a search with a time budget.
``registers`` less ``clocks`` is 100 in the whole run and 0 in the release
run, which fits 100 of these registers left as constants (counted in
``registers`` only) in the whole run and put into classes with their twins
in the release run, each grouping then proved in full. The whole run was the
slower: its RTL read took 4.6 minutes against 1.8 and its comparison about
40 minutes against 21, with the other checks beside it slowed alike
(mutants 2,891 s against 1,642 s), and the final proof problem differs in
size (6,108 against 6,229 outputs in ``abc.aig``). Which 100 registers and 24
points differ cannot be named from the stored outputs, which keep no list of
the groups, so this reading fits the counts but is not shown register by
register.

Open
----

- The decks' density rules, at both levels.
- The test leaves out a band both disabled and stopped when the check would
  start (3 in the model and the RTL) and a band disabled while its check is
  under way.
- No spare multiplexer is left within 300 um of the check registers.
- The partition's ``rtl`` check in this release run proved 2,563 of its
  2,725 registers' next states and rests 162 of 9,499 compare points
  (``u_butterfly.product_common`` and others) on 64 random runs of 20,000
  cycles, as its note says; the check passes, but that part is not a
  proof. Its ``equiv`` check proved all 2,725 against the partition's
  synthesis. Earlier records do not mention this note, and this session did
  not look into it.
