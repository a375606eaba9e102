Top mutants after the faster bench
==================================

The top bench was cut from 98 s of runs to about 22 s, and its runs now
place their events from the band clocks and wait for what they observe
rather than for times read from a trace (Testbenches, "Top runs"). New
tests were written for the control survivors 91, 105, 107 and 109 of the
sign-off of commit 30fde72, and the Interface now gives the rules that 107
and 109 needed. This record gives what came of them and the argument for
each survivor left that no port sequence tells it from the design. The
draw is the sign-off command's, unchanged.

Release 2.0's whole run (commit 4bcc114) leaves the same seven survivors,
26 of 30 caught and 17 of 20 in control logic. Release 1.1's fix moved the
table's lines, so survivors 94, 96 and 106 now stand at lines 533, 565 and
545 of ``acq_table.sv``. The arguments below concern logic that the fix
did not touch.

.. list-table::
   :header-rows: 1

   * - Draw
     - 30fde72
     - Now
     - Survivors now
   * - all, bar 85%
     - 26 of 30, 86.7%
     - 26 of 30, 86.7%
     - 5, 9, 16, 19
   * - control, bar 70%
     - 14 of 20, 70.0%
     - 17 of 20, 85.0%
     - 94, 96, 106

Caught by new tests
-------------------

**91** (``acq_apb.sv`` line 68, ``~core_rst_apb_n`` stuck at 1 in
``refuse``). The Interface, "APB", said that a transfer starting in the last
three ``apb_clk`` cycles of a core reset may end either way. It now says when
the APB side sees the release and that a transfer is refused only when three
of its access edges in a row see the reset. ``+then=reset_apb`` runs a read
whose first two access edges see the reset and whose third sees the release
(served, ``ID`` read), and one that sees it at three (refused). The mutant
refuses the first::

  error: transfer with the release before its first access edge: pslverr 1 data 00000000

**105** (``acq_scheduler.sv`` line 302, ``cfg_addr == AddrJob`` inverted in
``just_written``). The mutant sits in the copy for partition 0 only, which
the old ``+test=retry`` reached by its fixed seed. The new run frees
partition 0 with an L5 reset, so that bin 2 of the S sweep makes its code
there, and holds that code's last beat until the cycle that puts the window
job on the first beat of the second half. The mutant takes that beat for the
bin, keeps its stamp and does not abort it at the stop, and the bin then
reports from the window after the restart with the old stamp::

  error: record d720700040e00266: phase 1038, the signal is at 861.03

**109** (``acq_scheduler.sv`` line 454, bit 1 of the L5 stop count stuck at
0). The Interface, "Band stops", now says that a restricted-service
candidate whose best window came before a stop of its home band is freed when
its sweep closes, with no code asked for, and that the stops are counted in
two bits. In ``+test=rs_restart`` an L5 sweep takes its best peak from the
first half, two L5 resets follow while its other bin makes its code, and the
sweep closes after the second. The mutant sees no stop and asks for the code
again::

  error: satellite 45 found before two L5 stops: 3 code requests, expected 2 and no test

**107**, caught by a held code
------------------------------

``acq_scheduler.sv`` line 673, the assignment condition inverted in the logic
of ``asg_gen``. Only that register changes: it loads ``job_gen`` in the
dispatcher's idle cycles in which no branch of the idle state fires, instead
of in the cycles that start an assignment. The check unit moves ``job_gen``
only when the table reads an entry while the unit is idle, at a sweep's close
and at a check's start. A check that starts while the dispatcher has had
work in every cycle since its entry was read therefore carries the
generation of an earlier read. Its job is not accepted, and the partition
gets the old generation, so the job counts as stale (the Interface,
"Operation").

What follows depends on the partition. A stale job that makes its code
keeps that partition busy, and once every partition is busy the dispatcher
has an idle cycle and loads the right generation. ``+test=offset`` starts
its first check while a sweep's bins wait for the code generator, and the
check still takes the first S window after its codes in both the design and
the mutant. A stale job given an idle partition that already holds its code
is set ready and dropped in the next cycle, ahead of any new assignment, and
the cycle after that assigns it again to the same partition. The dispatcher
then never has an idle cycle, the check unit has no time-out, and check jobs
go ahead of every bin, so the search stops for good.

``+then=held_code`` (after ``+test=offset``) arranges that case from a fresh
bring-up. Satellite 27, restricted-service, is entered with S and with L5 as
its home band. The S entry is swept once over a first S half without the
signal, so a partition keeps its S code. A third sweep (satellite 52, two
bins) has its first code held by the security-module model for the rest of
the run, so its second bin waits for the code generator from then on. Every
entry takes generation 1 at its first reservation and none is read before
the first close, so the mutant keeps generation 0 from before the third
sweep. The design confirms the L5 entry on S at the next half with check 1,
using the held code and asking for no S code. The mutant sends no record::

  error: no record with check 1 for satellite 27 within 1000 us

.. list-table::
   :header-rows: 1

   * - ``+verilator+seed+``
     - Design
     - Mutant 107
   * - 1
     - ``BENCH PASS``, record at 2,944 us
     - ``BENCH FAIL``
   * - 2
     - ``BENCH PASS``, record at 2,944 us
     - ``BENCH FAIL``
   * - 5
     - ``BENCH PASS``, record at 2,944 us
     - ``BENCH FAIL``

The hang itself is inferred from the RTL. The run shows only that no record
comes within 1 ms, and with the code generator held the mutant could not
make a code for the check either.

Survivors without a port effect
-------------------------------

**94** (``acq_table.sv`` line 527, bit 1 of ``gen[i] + 1`` inverted). The
generation then steps 0, 3, 2, 1 instead of 0, 1, 2, 3, which is the count
of reservations negated modulo 4. Every use compares two copies of the same
entry's generation for equality: the table against ``test_done_gen``,
``check_done_gen`` and ``send_done_gen``, which the units copy from bits
26:25 of the entry's first read word, the cross-band check's result against
its job, and the scheduler's check jobs against the check. Negation modulo 4
is one to one, so every comparison comes out the same, the reset value is 0
in both, and no generation reaches a port.

**96** (``acq_table.sv`` line 559, ``send_done_gen == gen[i]`` stuck at 1).
The result port reads an entry after the table marks it taken in the send
state, and answers that read with one ``send_done``. Between the two the
entry stays in that state: a reservation takes only a free entry (line 527,
through ``free_entry``), a stop abandons only entries under test or check
(line 163), and only ``send_done`` ends the send state. Its generation
therefore cannot change, and the term is always true when the others are.

**106** (``acq_table.sv`` line 539, the close term stuck at 0 in the logic of
``taken``). At the close the entry is in the sweep state, in which
``taken`` is 0: the reservation clears it, and only a pick sets it, which
takes entries waiting to send, check or test (lines 477 to 489). With the
close term removed, ``taken`` falls to the later terms, which need the entry
to be under test, check or send, or picked, so it keeps its value as in the
design.

**9** (``acq_serial_multiply.sv`` line 28, ``count`` of the result port's
multiplier never reset). ``count`` is read only while ``busy`` is set, and
``busy`` is reset and set only by ``start``, which loads ``count``. Its reset
value is never used, and the random start of ``+test=reset_all`` runs the
multiplier from an unknown ``count``.

**5** (``acq_crossband.sv`` line 199, the ``CheckIdle`` item forced in the
logic of ``tried``). In every other state that item gives ``tried`` its held
value, because ``check_start`` is high only while the unit is idle: the table
starts a check only with ``check_ready``. The failed check of
``+test=offset`` still ends after its third peak under the mutant.

**16** (``acq_stamp.sv`` line 12, bit 23 of the stamp stuck at 0 at the
adder's input). The stamp counts as in the design up to 2^23, and falls back
to 1 there, 79.9 ms after a core reset. ``STAMP`` and every code phase show
it after that, but no run lasts 4 ms, and a run of 80 ms would cost about
twice the bench's whole budget. It stays a survivor.

**19** (``clock_mux.sv`` line 9, the test clock input of the S clock mux
inverted). The mux passes that input only with ``test_mode`` high, which the
Interface holds at 0 in functional use and every run keeps at 0. The scan
shift simulation is where it can show.

Found on the way
----------------

Restricted-service bins whose Doppler word was negative found nothing. The
scheduler wrote ``DOPPLER`` as ``part_mode ? $signed(act_word) >>> 1 :
act_word``. Because ``act_word`` is unsigned, the whole conditional was
unsigned and the shift a logical one, so a negative word arrived near +2^31
and the bin was searched about 1 MHz away. The Interface, "Operation", and
the reference model shift arithmetically. At the ports a BOC signal at 0 Hz
was found by a bin word of 0 (magnitude 1,392, mean 42) and lost by one of
-200 Hz (293, mean 39), while a signal at -200 Hz was found by the word of
0 Hz.

The scheduler now halves the word with its sign on a line of its own
(``act_word_half``). ``+test=rs_restart`` covers it: its restricted-service
sweep on S has the words of -2,400 and -1,200 Hz, with the signal on the
second, and the record must name that bin with the signal's phase after the
bump-jump test. Built against a copy of the RTL with the old line, the run
finds nothing::

  [2526510000] error: no record with check 0 for satellite 29 within 1500 us

What ran
--------

``signoff run signoff/acq.toml --only bench,coverage,mutants -j 8`` on the
bench of this record took 306 s for the mutants and caught all but the
survivors above. Coverage is 98.7% of lines and 97.6% of branches. Before
it, each new test ran against its mutant alone, in a build of the mutated
design, with seeds 1, 2 and 5. The table's update of a lower neighbour that
reports after the best bin (``acq_table.sv`` line 233) and the bump-jump
test's reject path (``acq_bumpjump.sv`` lines 330 to 335) are not reached.
Mutant 6, in the bump-jump test's magnitude, is caught only because
``+test=reset_band`` starts its restricted-service carrier at half a turn: at
0.45 or 0.55 turns it survives. The check in ``+then=held_code`` that the
design asks for the S code only once was not seen to fail, because no
mutant or planted fault reaches it; only its missing-record check was.
