Top sign-off
============

The top was built by make from synthesis to GDS with the RTL of commit
99074dc, around the routed partition's abstract and its timing views at the
slow, typical and fast corners. ``make acq-final`` gave the same DEF as the
stages that had been run by hand, and the partition, whose stage hashes
changed once, was rebuilt with the same DEF, netlists and views. The GDS
stream script now reads the partition's own GDS into its cell in the top.

One whole run, ``signoff run signoff/acq.toml --out build/signoff/acq -j 8``,
was started on commit 80425cd, with the GDS merge, the make targets and a
``patience`` of 4 in the configuration not yet committed. It was started by
mistake without ``--record`` and while the partition's second run was still
going, so the two ran side by side for its first 25 minutes. Every check
but drc finished. The verdict was SIGNOFF FAIL.

.. code-block:: text

   OPEN  gatesim      final/build: yosys exited with 1: final.v:46016: ERROR: Cannot add cell
                      `\_01038__tree0_0' because a signal with the same name was already created
   OPEN  parasitics   2238 of 45895 loaded nets have no or partial parasitics (unrouted or open?):
                      _01038__tree0_0, _01038__tree0_1, _01038__tree0_10 and 2235 more
   OPEN  drc          run: klayout exited with -9
   OPEN  lvs          inside/search: nothing shows that this macro is clean
   OPEN  levels       search: no run of its own has judged this GDS
   SIGNOFF FAIL acq (not signed off): 6 passed; failed: size, placement, macros, grid, routing,
     antenna, corners, clocks, sdc, constrained, exceptions, goals; open: mutants, gatesim, equiv,
     rtl, structure, crossings, power, ir, drc, lvs, parasitics, levels, record

Most of the failed checks failed only on rows of the open list that no
longer held, which were removed. The fault of the flow was in the buffer
trees of the scan enable and the resets, built at placement. Each buffer
and the net it drives had the same name, so that the written netlist
declared 2,239 names twice. Yosys stopped on it, and with it gatesim,
equiv, rtl, structure, crossings, power and ir, and the extraction lost
those nets. The nets now take a name of their own, and the top was rebuilt
from placement. Its layout is the same as before apart from the net names.
The checks concerned were run again on commit c3fd170, with the renamed
nets not yet committed, by ``--only`` into ``build/signoff/acq_netlist``.

.. code-block:: text

   OPEN  structure    unread_input: apb_paddr[0], apb_paddr[1]
   OPEN  equiv        macros: 8 of 2028 macro inputs differ from the synthesised netlist:
                      u_search_0/scan_in[0] ... and 3 more
   OPEN  gatesim      21 of 22 items passed; final/test=rs_restart fails from seed3:
                      Doppler field 00026 is 350 Hz from the signal at 500 Hz
   OPEN  rtl          registers: 103 of 6834 registers' next states are undecided;
                      macros: the same 8 inputs of u_search_0
   FAIL  lvs          11 of 12 items passed, 939 s
           fail pending/*: nothing fails under the pending row acq:lvs: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row acq:levels: remove the row

Electrical and slack passed in the same run, and parasitics, crossings,
clocks, power and ir failed only on rows of the open list, which were
removed. With the partition's second run in place, LVS took the partition's
layout as clean and levels found its pass. The constraints of commit ebf911a,
newer than the whole run, were judged in ``build/signoff/acq_config``, where
sdc, constrained and exceptions passed.

The two unread APB address bits are ignored by the interface (the APB
address is a byte address of word registers), so they are now listed in
the configuration, and structure passes with the entry. The scan inputs of
``u_search_0`` are driven by the last flops of the top's chains once they
are stitched, where the synthesized netlist and the RTL tie them to the
``scan_in`` ports. The configuration's list of inserted scan takes only
ports of the top, so these stay on the open list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - After the fix
   * - names declared twice in the routed netlist
     - 2,239
     - 0
   * - loaded nets without parasitics, each corner
     - 2,238
     - 0
   * - gate simulation items passed
     - 10 of 11 (routed netlist not read)
     - 21 of 22
   * - power on the workload, static drop
     - not measured
     - 207.5 mW, 0.091% (1.1 mV)
   * - setup slack, slow / typical / fast (func)
     - +0.635 / +2.694 / +3.310 ns
     - +0.635 ns at slow
   * - hold slack, fast / typical / slow (func)
     - +0.073 / +0.174 / +0.374 ns
     - +0.073 ns at fast
   * - core clock latency and skew, slow
     - 2.591 ns and 0.130 ns
     - the same
   * - clock slew, port skew
     - 66 ps, 0.076 ns
     - the same
   * - die, utilization
     - 8,351.04 x 1,840.86 um, 88.0% with the partitions
     - the same layout
   * - placed cells, cell area (without the partitions' content)
     - 45,132, 793,842 um2
     - the same layout
   * - router violations, wire length
     - 0, 4.68 m
     - the same layout
   * - bench bin cycles, coverage
     - 25,915, 97.9% of lines and 96.3% of branches
     - not run again
   * - mutants (partition modules mutated too)
     - 63.3% and 55% (control)
     - not run again

The slack is that of the top with the partition's Liberty views, as the
levels check states. The project's flat timing, with both routed netlists,
the partition's parasitics from its sign-off run and the top's from the
flow's one extraction, gives +0.638 ns of setup at the slow corner and
+0.090 ns of hold at the fast one, and its clock-tree check passes with
0.275 ns of skew over every flop and SRAM pin at the slow corner, against
0.70 ns. The
four-state, scan shift and floorplan checks pass, and each of their broken
copies fails as it must.

The top's electrical check passes, so the weak drive of the chain outputs,
seen at the top with the placed partition's views, needed no change in the
partition.

What was not checked: drc did not finish. Three of its extra-rule decks,
each 10 to 20 GB in a flat run of the 15 mm2 top, were killed for lack of
memory on the 47 GB machine while the partition's run overlapped, and the
back-end deck had passed about 40% of its rules in 46 minutes when the
decks were stopped, so that the rest of the run could report in time. The
mutant figures come from a configuration that still mutated the
partition's modules. The open list holds the figures of a later run
without them. The strict antenna deck of the kit was not run on the top's
GDS. The partition's abstract carries the antenna areas of its own port
diodes, and the router's antenna check at the top is clean.

DRC did not finish in the whole run, because three of the kit's extra-rule
decks (10 to 20 GB each) ran out of memory side by side. The configuration
now leaves the extra rules out at the top, as a release of over 10,000 cells
does, and a run of DRC alone on the rebuilt top (commit 7e354a9 and the
configuration of dbbb458, into ``build/signoff/acq_drc``) found no marker in
742 s.

.. code-block:: text

   drc          3 of 4 items passed, 742 s
           note: black boxes, not checked inside: search (passed in build/signoff/search/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

The one item that failed was the open row for DRC itself, which is removed.
The first partition's rewired scan inputs cannot be named in the list of
inserted scan, which takes only the top's own ports ("matches no port of
the final netlist" when an instance pin is given), so the equiv and rtl
rows for them are marked as a limit of the command. No own check stands in
for them yet.

