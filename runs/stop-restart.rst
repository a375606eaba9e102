Band clock stop and restart
===========================

The stop and restart bench (Testbenches, "Stop and restart run") ran with
seed 1 and the full list of 18 stops, on the RTL and on the top's final
netlist with the partition's final netlist. The last runs were made after
the release run, in its clean checkout of commit c91e69e, on the netlists
that it rebuilt (SHA-256 prefixes ebcd08b1 for ``build/acq/final.v`` and
da0ab012 for ``build/search/final.v``, both named in the log). Both runs
passed. The worst resume was 8 band cycles against the specification's 64,
and the RTL and netlist simulation logs are identical, every record and
stop at the same time. The netlists of the layouts signed off at commit
30fde72 gave the same stops and the same figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Simulated
     - Wall time
     - Resume figure
     - Records checked
     - Result
   * - RTL
     - ``make stop-restart``
     - 52.5 ms
     - 27 s
     - 8
     - 197
     - ``BENCH PASS``
   * - final netlists
     - ``make stop-restart-netlist``
     - 52.5 ms
     - 762 s
     - 8
     - 197
     - ``BENCH PASS``

The netlist run is the target's recipe with the layout's own targets taken
as built, so that make would not rebuild the layout under it. Its wall time
was taken while other runs shared the machine. With the
machine otherwise idle, an earlier final netlist of the top took 993 s for
the same list, about 16 times the RTL.

.. list-table::
   :header-rows: 1

   * - Stop
     - Band
     - Clock, held word and samples taken
     - Length
     - Resume
     - Other band's samples lost
     - Records
   * - 1
     - S
     - low, 526 + 3
     - 28.6 ns
     - 5
     - 0
     - 12
   * - 2
     - L5
     - low, 725 + 7
     - 18.9 ns
     - 1
     - 0
     - 12
   * - 3
     - S
     - low, 654 + 3
     - 999.0 ns
     - 5
     - 0
     - 8
   * - 4
     - S
     - high, 730 + 0
     - 35.3 us
     - 8
     - 0
     - 9
   * - 5
     - L5
     - high, 867 + 6
     - 22.0 us
     - 2
     - 0
     - 10
   * - 6
     - both
     - L5 low, 1850 + 1; S high, 1821 + 1
     - L5 14.2 us, S 12.6 us
     - 7 and 7
     - 
     - 10
   * - 7
     - L5
     - high, 2047 + 6
     - 8.1 us
     - 2
     - 0
     - 10
   * - 8
     - L5
     - low, 0 + 0
     - 85.6 us
     - 8
     - 0
     - 9
   * - 9
     - S
     - low, 1023 + 1
     - 206.6 us
     - 7
     - 0
     - 12
   * - 10
     - L5
     - low, 8 + 2
     - 89.6 us
     - 6
     - 0
     - 14
   * - 11
     - S
     - low, 1028 + 6
     - 159.0 us
     - 2
     - 0
     - 10
   * - 12
     - S
     - high, 275 + 2
     - 1.605 ms
     - 6
     - 0
     - 14
   * - 13
     - L5
     - high, 383 + 6
     - 1.998 ms
     - 2
     - 0
     - 21
   * - 14
     - both
     - L5 low, 590 + 3; S high, 995 + 3
     - L5 1.880 ms, S 1.601 ms
     - 5 and 5
     - 
     - 9
   * - 15
     - S, table full
     - low, 1487 + 1
     - 102.5 us
     - 7
     - 0
     - 11
   * - 16
     - S, in noise
     - high, 570 + 3
     - 10.8 us
     - 5
     - 0
     - 2
   * - 17
     - L5, in noise
     - high, 2017 + 5
     - 2.019 ms
     - 3
     - 0
     - 4
   * - 18
     - both, in noise
     - L5 low, 717 + 5; S high, 1500 + 4
     - L5 92.5 us, S 25.7 us
     - 3 and 4
     - 
     - 2

Every resume is 8 less the samples of the held word taken before the stop,
so the two stops placed right on a write (4 and 8) give the worst figure.
Stops 10 and 11 fell while the window just completed was being streamed, and
the stopped band's ring was read 1,210 and 785 times during the stop,
never at the held word. Word 0 was read 36 times on L5 and 7 times on S
while capture held the word after 2,047, each time at the start of a BPSK
window's stream. The monitors compared 94,711 L5 words and 22,409 S words
with the samples on the pins; the S count covers the stops in noise only,
because the constant S input of the first 15 stops cannot show a shift.
Five other seeds (2 to 5) passed on the RTL with the same figure.

The planted faults of ``make stop-restart-bad`` each failed the run on
their own check.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Lines from the run
   * - S write enables low for 70 band cycles after the restart
     - ``error: stop 1: S capture resumed after 76 band cycles``,
       ``FIGURE stop_resume_cycles 76``
   * - one L5 word not written during the S stop
     - ``error: L5 ring: 8 samples lost before word 707``
   * - one read of the held S word 700 during the stop
     - ``error: S ring: partial word read: word 700, with 4 of its samples
       taken``

Other band held back by the stopped band's sweeps
-------------------------------------------------

The first version of the run put the four L5 satellites in ``SAT_CFG`` 0 to
3 and the four S satellites in 4 to 7. An S stop at 2.343 ms, 1.867 ms long,
came while the four S sweeps held all four sweep slots and waited for their
S window. Their bins wait for a retry after the restart and keep their
slots, so no L5 sweep could start: the last L5 records before the stop came
at 2.248 ms, the S bins reported at 5.114 ms on their first window written
after the restart, and the next L5 records came at 6.247 ms. No running L5
search was disturbed, which is what the requirement asks, but the Interface
("Band stops") said that the other band goes on at full rate, and that does
not hold while the stopped band holds every slot. The Interface now says
that a stopped band's sweeps keep their slots until retried, so new sweeps
of the other band can wait for one. The bench alternates the bands in
``SAT_CFG``, so that most stops find sweeps of both bands running.

Not checked
-----------

* Which window a bin took after a restart: the phase check accepts any
  recent window of the band. ``+test=stop`` and ``+test=retry`` of the top
  bench cover the window restart rule.
* The cross-band check and the bump-jump test (both off), a band reset
  during a stop, and table sizes other than the default.
* Timing: both netlists run without delays, so the crossings are judged by
  function only.
* Verilator: the bench passes its lint, but it was run in the simulator
  only.
