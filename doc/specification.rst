Specification
=============

Allegheny-ACQ finds NavIC satellites on the L5 and S bands and hands each one
it has confirmed to the tracking channels. It captures the raw samples of both
front ends into a 1 ms ring per band, decimates them and broadcasts them to
four search partitions. Each partition correlates one Doppler bin at a time
against the satellite's code with a 2,048-point FFT and reports its strongest
peak. The top keeps the best peaks in a candidate table, rejects BOC side
peaks with a bump-jump test, confirms each candidate on the other band and
sends a 64-bit record north.

The engine sits between the tracking channels (north) and the CPU subsystem
(south), with the two front ends on its west edge. It is built in IHP SG13G2
at 105 MHz and has two levels. The top, ``acq``, holds capture, the rings,
the decimators, the code generator, the scheduler, the candidate table,
validation, the result port and the APB slave. The partition, ``search``, is
hardened once and placed four times as an abstract, ``u_search_0`` to
``u_search_3`` from west to east. Every clock other than ``core_clk`` stays
in the top, so a partition has a single clock.

Ports, registers, records and the datapath arithmetic are given in the
Interface document. This document explains how the design produces them and
how it is laid out, clocked and powered.

Data flow
---------

Normal operation
~~~~~~~~~~~~~~~~

We follow one SPS satellite on L5 through a search with ``BINS`` = 15 and
``NONCOH`` = 1, that is 16 Doppler bins of two windows each.

1. Capture packs eight L5 samples into a 32-bit word on ``l5_clk`` and writes
   it to the L5 ring, one word every 488 ns. The Gray write pointer crosses
   into ``core_clk``.
2. The scheduler takes a candidate-table entry for the sweep and has the code
   generator stream the satellite's L5 code to every partition whose code
   spectrum does not match. Each of those partitions transforms the code
   into ``u_ram_code`` (about 12,400 cycles).
3. The scheduler writes window jobs for bins 0 to 3 to the four partitions.
   When the next BPSK window is complete, the L5 decimator streams it down
   the sample chain, 1,024 beats in consecutive cycles. Every partition takes
   the same window and wipes it off at its own Doppler.
4. Each partition correlates its window in about 25,900 cycles and adds the
   magnitudes into ``u_ram_mag``. Its second window is the next ring window,
   1 ms later, after which it reports peak, lag and mean west along the peak
   chain.
5. Bins 4 to 7, 8 to 11 and 12 to 15 follow in the same way, so the sweep
   takes eight windows, about 8 ms. The entry then holds the best peak and its
   neighbours and goes to validation if it passes the threshold.
6. For the cross-band check three partitions first make the satellite's S
   code spectrum, then each searches one S window at the scaled Doppler or a
   neighbouring bin. The lag is carried over with the difference of the two
   windows' stamps.
7. The record goes out on ``res_data`` with the code phase at its first
   ``res_valid`` cycle.

Both bands run at once. The sample chain carries an L5 lane and an S lane side
by side, and a partition takes a job on either lane.

Formats and rates
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Stage
     - Format
     - Rate
   * - raw sample
     - 2-bit I and 2-bit Q
     - 16.384 Msps on the band clock
   * - ring word
     - eight raw samples, 32 bits
     - one every 8 band cycles (51.3 core cycles)
   * - window
     - 2,048 words (BPSK, 1 ms) or 1,024 words (BOC, 0.5 ms)
     - one per 1 ms or 0.5 ms and band
   * - decimated sample
     - 8-bit I and 8-bit Q
     - 2.048 Msps (BPSK) or 4.096 Msps (BOC), two per beat on each lane
   * - partition point
     - 16-bit I and 16-bit Q, two per SRAM word
     - one butterfly a cycle
   * - magnitude sum
     - 32 bits, two per word of ``u_ram_mag``
     - one word every two cycles
   * - peak record
     - 64 bits on the peak chain
     - one per job
   * - result record
     - 64 bits, valid/ready
     - one per confirmed satellite

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Work
   * - capture, per band
     - band clock
     - packs samples into words, writes the ring, keeps the Gray write
       pointer
   * - ring, per band
     - both
     - two ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, even words in one and odd
       words in the other, written on the band clock and read on
       ``core_clk``
   * - decimator, per band
     - ``core_clk``
     - BPSK reads two words a cycle and dumps by 8. BOC reads one word a cycle
       from alternate macros, shifts one sideband by 5.115 MHz and dumps
       by 4. The mode is latched per window.
   * - code generator
     - ``core_clk``
     - SPS Gold codes, or restricted-service chips from the ``rs_`` stream,
       sampled to 2,048 points
   * - scheduler
     - ``core_clk``
     - sweeps, jobs for the partitions, window requests, band-stop handling
   * - candidate table
     - ``core_clk``
     - ``CAND_ENTRIES`` flop entries (16 planned, 8 to 24 accepted), one
       peak record a cycle
   * - bump-jump test
     - ``core_clk``
     - correlates a BOC window's raw ring samples with the replica at twelve
       delays round the candidate and finds its main peak
   * - cross-band check
     - ``core_clk``
     - refines and scales the Doppler and carries the lag to the other band
   * - result port
     - ``core_clk``
     - holds one record until ``res_ready``
   * - APB slave
     - ``apb_clk``
     - transfers, and a request/acknowledge bridge to the register file in
       the core domain

The candidate table's update reads an entry, compares the 24-bit magnitude,
selects and writes back in one cycle, because two bins of one sweep can
report in consecutive cycles. Each sweep holds its own entry from its first
bin, so a record's tag names the entry directly and no search over entries
is needed. This path is one of the two we watch at every timing run (the
other is the SRAM read path below).

The scheduler counts the stops of each band in two bits (``epoch``). A
band's count is noted when the scheduler takes one of its windows
(``taken_epoch``), a partition takes that count at the window's first beat
(``part_epoch``), the peak record carries it into the table entry that the
peak improves, and a candidate goes to the bump-jump test only while its
entry's count equals its band's. A partition that holds a partial sum and
whose count differs from its band's is dropped or aborted, and its bin runs
again (Band clock stop and restart). Two bits wrap after four stops, so the scheduler and the table both
hold a count that differs from its band's at one below the band's, and later
stops never bring it level again. A window start or a peak write takes
priority over the hold. For example, a candidate whose band stops four times
after its best window, both counts having been 0 there, keeps 3 against the
band's 0 and is freed at the close.

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - chain registers
     - register samples, code, configuration and the reset once on their way
       east, and peak records once on their way west
   * - wipe-off
     - rotates each decimated sample by the bin's carrier with the CORDIC
   * - FFT engine
     - one radix-2 butterfly a cycle in constant geometry, ping-ponged between
       ``u_ram_ping`` and ``u_ram_pong``, twiddles from a pipelined CORDIC
   * - code spectrum
     - the same engine, writing the conjugate spectrum to ``u_ram_code``
   * - multiply and inverse FFT
     - the code product is merged into the first inverse stage, which reads
       ``u_ram_code`` beside the data
   * - magnitude sum
     - adds ``(re^2 + im^2) >> 4`` into ``u_ram_mag`` and tracks peak and
       mean
   * - peak report
     - a one-entry buffer that drives the peak chain only in a cycle when
       nothing arrives from the east

All four partition SRAMs are ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The order
of reads and writes for each step is in the Interface, section "Memory use".

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad, south edge
     - 9.524 ns (105 MHz)
     - partitions, decimators, ring read ports, scheduler, table, validation,
       result and ``rs_`` ports, register file
   * - ``l5_clk``
     - L5 front end, west edge
     - 61.035 ns (16.384 MHz)
     - L5 capture and ring write port
   * - ``s_clk``
     - S front end, west edge
     - 61.035 ns (16.384 MHz)
     - S capture and ring write port
   * - ``apb_clk``
     - pad, south edge
     - 20 ns (50 MHz)
     - APB slave and its side of the bridge

The four clocks are asynchronous to each other, and there are no generated or
divided clocks. A band clock may stop at any phase and restart after any
time.

The constraints have two modes. In ``func`` the four clocks are defined on
their ports and timed against each other only through the bounds of the
crossings below. ``test_mode`` and ``scan_en`` are held at 0 by case analysis.

In ``shift`` a test clock mux beside each of the ``l5_clk``, ``s_clk`` and
``apb_clk`` pins selects ``core_clk`` when ``test_mode`` is 1, so every flop
runs on the core clock pad at 25 MHz (40 ns). Only ``test_mode`` is held by
case analysis. ``scan_en`` is left free with its input delay, so shift,
capture (including capture across the former domain boundaries) and the
``scan_en`` network itself are timed at 25 MHz. Every reset synchronizer's
output is forced inactive while ``test_mode`` is 1.

There are eight scan chains. Each enters at ``scan_in``, passes every
partition in turn from west to east as the RTL joins them, then the top's
own flops, and leaves at ``scan_out``. The partitions' scan inputs are
therefore driven exactly as in the RTL, and only the output ports are
rewired by stitching. The top's flops are dealt to the chains in vertical
slices of the placement and ordered in bands, whatever their clock domain.
In shift every domain runs on ``core_clk`` but each tree keeps its own
insertion delay, so the hops between trees are held by hold repair in the
``shift`` mode rather than by lockup latches.
Scan flops are swapped in after the floorplan and chained after placement.
With about 20,000 flops (an estimate) a chain is about 2,500 flops long and
one load takes about 100 us.

Clock gates, synchronizers, test clock muxes and SRAMs are instantiated
through wrappers, one module per file. Clock gates are enabled in shift by
``scan_en``.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``l5_rst_n``,
``s_rst_n``, ``apb_rst_n``). Each asserts asynchronously and is released by
one two-flop synchronizer of its own domain in the top. The released core
reset passes one retiming register in each partition (``rst_in_n`` to
``rst_out_n``), so its release is timed over one partition and one channel
rather than along the strip. Assertion passes these registers asynchronously.
Configuration also passes one register per partition, so the first
configuration write after a release reaches each partition in the cycle after
that partition leaves reset.

Other domains see a reset through copies of their own:

* the APB side sees the core reset through a synchronizer in ``apb_clk``,
* the core side sees each band reset through a synchronizer in ``core_clk``,
* the register file, which is kept in the core domain, is cleared by the APB
  reset through a synchronizer in ``core_clk``.

A reset asserts at once, at any point of a cycle, and reaches registers only
through their clear pins. Where registers that it does not clear must act on
its assertion, they take it at a clock edge from a flop that it clears:

* ``band_up`` in each band's pointer synchronizer, taken by ``band_reset`` at
  the next core edge, which the watchdog and the pointer ignore read, so the
  stop, its event and the window count change in the same cycle,
* ``file_up`` in the register file, taken by a two-flop synchronizer. The
  configuration registers have no reset pin and clear at a clock edge while
  the synchronizer shows the reset, two edges after the assertion, because
  the scheduler, table and validation units take their next state from
  them. The interrupt enables, the stop events, ``irq`` and the bridge's
  core side clear at once. No read is served before the configuration has
  cleared, because the bridge's request synchronizer is held in reset too.

The APB side reads the core reset's copy as data in ``launch``, ``refuse``
and its two counters. Each of these registers changes in one bit at the
assertion, except that a request may be raised with its held words only
partly loaded. Such a request reaches the core side at least two core cycles
later, while the core is in reset, and is refused.

The minimum length of each reset, what it clears and what it does to the
other domains are in the Interface, section "Resets". Every register with a
reset pin clears as soon as its reset asserts, so the lengths are set by what
must see the pulse on another clock:

* The core reset must last three ``apb_clk`` cycles so that the APB side
  registers it, ends a transfer in flight with ``apb_pslverr`` and lowers its
  request before the core side restarts. Its eight ``core_clk`` cycles
  (76 ns, longer than the 60 ns of three ``apb_clk`` cycles at the nominal
  frequencies) also keep ``rs_req`` and ``res_valid`` low long enough for
  the security module and the tracking channels to see them withdrawn.
* A band reset of four band cycles (244 ns, about 25 core cycles) is seen by
  the core side's watchdog as a stop. While the band clock is stopped there
  is nothing to flush, and any pulse above the flops' minimum reset pulse
  width in the kit (well under 1 ns) clears capture and pointer.
* The APB reset's four ``apb_clk`` cycles let the core side's copy clear the
  register file and finish a transfer in flight, whose answer is dropped.

A reset of one domain alone works out as follows.

* Core reset: the scheduler, table, decimators, partitions, stamp counter
  and result port clear. The bridge's request synchronizer, pending write and
  answer are cleared by the APB reset instead, so a transfer in flight still
  gets its true outcome, and while the core is in reset the bridge answers
  every request with a refusal. The register file keeps
  its contents, so a search that was enabled starts again with the first
  enabled satellite once the reset ends. Capture goes on in both bands and
  the rings stay valid.
* Band reset: capture and the write pointer of that band clear, the core side
  treats the band as stopped and ignores its pointer (see "Band clock stop
  and restart"). The other band, the partitions and every running search of
  the other band go on.
* APB reset: the APB side and the register file clear, which also clears
  ``CTRL``, two core edges after the assertion. A search in progress
  therefore ends at its next sweep boundary, as for any configuration
  write.

A transfer that starts while the APB side still sees the core reset waits
three ``apb_clk`` cycles before it ends. If the release has reached the APB
side by then the transfer is served, else it ends with ``apb_pslverr``. The
first transfer that starts after the release at the pin is therefore always
served. One that starts in the last three ``apb_clk`` cycles of a core reset
may end either way.

Clock-domain crossings
----------------------

Every crossing uses one of four schemes. Each is constrained with a maximum
delay that ignores clock latency, and no hold check.

.. list-table::
   :header-rows: 1
   :widths: 26 18 30 26

   * - Crossing
     - Direction
     - Scheme
     - Bound
   * - write pointer, per band
     - band to core
     - 11-bit Gray pointer, two-flop synchronizer per bit
     - 9.524 ns, one core period
   * - ring data, per band
     - band to core
     - qualified by the synchronized pointer; the two ports of the macro
       have no common path
     - none needed
   * - band reset, per band
     - band to core
     - two-flop synchronizer, asynchronous assertion
     - 9.524 ns
   * - core reset
     - core to APB
     - two-flop synchronizer, asynchronous assertion
     - 20 ns, one APB period
   * - APB reset
     - APB to core
     - two-flop synchronizer, asynchronous assertion
     - 9.524 ns
   * - APB reset, as data in the core
     - within ``core_clk``
     - ``file_up``, cleared by the reset, then a two-flop synchronizer
     - one core period
   * - band reset, as data in the core
     - within ``core_clk``
     - ``band_up``, cleared by the reset, then one flop
     - one core period
   * - core reset, as data on the APB side
     - within ``apb_clk``
     - read by ``launch``, ``refuse`` and two counters, see "Resets"
     - one APB period
   * - request
     - APB to core
     - request/acknowledge bridge, four phases, two-flop synchronizer
     - 9.524 ns
   * - address, write data, direction
     - APB to core
     - qualified data, held from request to acknowledge
     - 9.524 ns
   * - acknowledge
     - core to APB
     - two-flop synchronizer
     - 20 ns
   * - read data and error
     - core to APB
     - qualified data, held until the request falls
     - 20 ns
   * - reset pins
     - pad to synchronizers
     - asynchronous assertion, two-flop release synchronizer
     - 9.524 ns, because every reset also reaches a synchronizer in
       ``core_clk``

A bound of one destination period keeps a qualified bus settled before the
synchronized qualifier can be seen, which takes at least one full
destination cycle. For the Gray pointer it also keeps the skew between bits
below one core period, so the core never samples two changed bits at once.
The pointer moves only once every 51 core cycles, far slower than that.

Capture writes a word into the ring at one band edge and moves the pointer at
the next, so a word is in the macro a full band cycle before its pointer can
be seen. A request that is raised before or during a core reset ends on the core
side's own answer. The register write and the error answer follow one flop
(``local_refused``), so a write is either done and served, or not done and
refused, whatever cycle the reset asserts in. Status read through the bridge is sampled in the core domain
when the request arrives, which makes it at most four ``apb_clk`` cycles old
when the transfer ends.

Band clock stop and restart
---------------------------

A band clock can stop at any phase, for any time, for example when its band
powers down. The design keeps four rules.

**Watchdog.** Each band has a watchdog in ``core_clk`` on its synchronized
pointer. A running band moves its pointer every 51.3 core cycles on average,
and never more than 53 cycles apart after the synchronizer, so 64 cycles
leave a margin of 11. A band is stopped when its pointer has not moved for
64 core cycles, or from the core edge after its reset asserts. A stop sets the
band's ``STATUS`` bits and can raise ``irq``, restarts the band's window
count, and frees every partition that waits for a window of that band and
every entry waiting for a cross-band check on it (Interface, "Band stops").
A window being streamed is not touched, because streaming starts only when a
window is complete.

**Pointer ignore window.** A band reset clears all pointer bits at once,
which is not a Gray step. The core side therefore ignores the pointer from
the core edge after the band reset asserts until two cycles after
``band_reset`` falls, which is one edge after the reset's synchronizer
releases. ``band_reset`` rises no later than the pointer's two-flop
synchronizer can show the cleared pointer. When the pointer is taken again it
is the reset value, and counting resumes from word 0.

**Window restart.** After a stop a bin of that band restarts its non-coherent
sum with the first window whose words were all written after the restart
(Interface, "Band stops"). Windows of one bin must lie whole code periods
apart to add at one code phase, and a stop of arbitrary length breaks that
spacing. The scheduler therefore notes each band's stop count when it takes
a window, and a bin whose partial sum holds a window taken before a stop,
even one that began and ended while that window was computed, is run again
from its first window. Only the last window of a bin may be computed across
a stop, since all its windows were written before it. A window that straddles the stop would also join samples from either
side of the gap, so the watchdog withholds its completion. While the band is
stopped, a half of the ring counts as fresh only if capture will resume at
its first word, and it becomes fresh again once the pointer enters it there.
A BPSK window is therefore taken at the second wrap after the restart and a
BOC window at the second half boundary, unless capture resumes at the first
word of a half.

**No partial word read.** Capture writes only whole words. A stop in the
middle of a word leaves the partial word in the packing register, and it is
completed by the samples after the restart. A word is read only after the
pointer shows it written, and a window only after all its words are written.

After a restart capture takes the next sample at the first band edge. The
first new word is written within 8 band cycles and the core sees the band
running again about three core cycles later, well inside the 64 band cycles
allowed. The other band has its own capture, ring, decimator and lane, so it
loses no sample.

Example: ``s_clk`` stops in the middle of S word 700 while an L5 bin and an
S bin run. The S pointer stays at 700, and 64 core cycles later the S band is
marked stopped. The S partition waiting for its next window is freed, the L5
partitions go on at full rate, and word 700 stays in the packing register.
When ``s_clk`` returns, word 700 is finished and written, and the pointer
moves. The window that completes at the next wrap holds words 0 to 699 from
before the stop, so it is withheld, and the S bin starts a fresh sum with the
BPSK window after it, about 1.66 ms after the restart.

Cycle budget
------------

A bin is one window for one Doppler bin, with the code spectrum already held.
It may take at most 28,000 core cycles, the specification's limit.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step of one bin
     - Arithmetic
     - Cycles
   * - load with wipe-off, two samples a beat
     - 2,048 / 2
     - 1,024
   * - forward FFT, 11 stages of 1,024 butterflies
     - 11 x 1,024
     - 11,264
   * - code product and inverse FFT
     - 11 x 1,024
     - 11,264
   * - magnitude sum, one word every two cycles (read, then write)
     - 1,024 x 2
     - 2,048
   * - pipeline fill at 23 step boundaries, about 12 each (estimate)
     - 23 x 12
     - 276
   * - total
     -
     - 25,876

This leaves 2,124 cycles (7.6%) of the 28,000. The fill is counted at every
boundary because a constant-geometry stage reads words written late in the
stage before, so each stage waits for the last write of the previous one.
BPSK and BOC cost the same, since both deliver 2,048 samples in 1,024 beats.

A code spectrum is a separate step: load 1,024, forward 11,264 and 12
boundaries of fill (about 144), about 12,430 cycles. It runs once for each
code, band and mode on a partition and cannot overlap a bin.

These figures fit the window rate. A BOC window arrives every 52,500 core
cycles, so a partition can take every window of its lane, and a code change
plus one bin (about 38,300 cycles) still fits between two BOC windows when
the code arrives at full rate.

Every run of either testbench prints ``FIGURE bin_cycles N`` once, for its
longest window from the first sample accepted to the last write of
``u_ram_mag``. Runs that make code spectra also print ``FIGURE code_cycles
N`` for the longest one, from the first code beat accepted to the last write
of ``u_ram_code``. The sign-off goal ``bench_max_bin_cycles`` bounds the
longest ``bin_cycles`` over all runs by 28,000.

SRAM timing
-----------

The read path leaves the SRAMs almost no time. Within one core period we
have:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - period
     - 9.524
   * - setup uncertainty, 3% of the period
     - -0.286
   * - clock to ``A_DOUT`` at the slow corner, 7.41 ns plus 5% OCV
     - -7.781
   * - setup of the capture flop at the slow corner (about)
     - -0.25
   * - left for wire and skew between macro and flop
     - about 1.2

Every SRAM output is therefore registered at once, in a flop placed beside
the macro, with no logic in between. The SRAM clock pins are balanced with
the flops, so the 1.2 ns is not spent on an early macro clock.

On the input side the kit's tables ask for 0.3 ns to 1.05 ns of hold on the
address, data and enable pins. This is closed with delay cells at both
corners, which the read budget does not see.

Floorplan
---------

Partition
~~~~~~~~~

The four SRAMs of a partition stand in two columns turned a quarter turn, so
that their pin edges face the centre. ``u_ram_ping`` stands above
``u_ram_pong`` on the west edge (R90) and ``u_ram_code`` above ``u_ram_mag``
on the east edge (R270). A turned macro is 336.46 um wide and 784.48 um tall.
The two SRAMs of a column are parted by a channel of 10 um (SRAM channels
below), so each column is 336.46 um wide and 1,578.96 um tall. The datapath
fills the column between them, next to the pins of all four macros.

A strip 267 um tall runs along the south edge under both columns and holds
the chain registers. The partition's height follows from the 4:1 top, and
what it leaves above the SRAM stack goes to this strip rather than above the
columns, because the strip lies next to the chain pins and joins the
datapath's column at its foot, where the configuration and samples enter.
Releases 1.0 and 1.1 had no channel in the columns and a strip of 277 um.
Every chain pin is on the west or east edge of this
strip, and a pin and its partner on the other edge stand at the same height,
so neighbouring partitions meet straight across a channel. Each of those edges
carries 188 pins (68 samples, 6 code, 38 configuration, 65 peak, 11 reset
and test). Spread over Metal3 and Metal5 at two tracks apart (0.84 um on each
layer) they take about 79 um, inside the strip. The clock pin is at the
middle of the south edge, beside the two ``part_id`` pins.

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with
TopMetal1 straps crossing the SRAMs' Metal4 supply pins.

Chain ports are budgeted so that a path across a channel is split between
the two partitions. Outside the partition, an input sees the neighbour's
clock-to-output, its output buffer and the channel, about 0.7 ns at the slow
corner plus up to 0.2 ns of skew between taps. We give inputs 25% of the
period (2.381 ns) and outputs the other 75% (7.143 ns), which adds up to one
period and covers the flat path across the channel.

Top
~~~

The top is a strip with a 4:1 outline. At its west end the front-end region
holds the four ring SRAMs in two quarter-turned columns, one per band, with
their pins facing the logic. A turned two-port macro is 385.37 um wide and
685.49 um tall. The columns stand back to back with a 10 um channel between
them and between the two SRAMs of each, so together they are 780.74 um wide
and 1,380.98 um tall. The L5 capture stands in the strip west of the
columns, beside the L5 ring's pins, and the S capture east of them, beside
the S ring's pins. The decimators, table, scheduler, validation and APB
logic fill the rest of the region toward the partitions, and the code
generator the band above the columns. Timing-driven placement alone filled
the rows under the columns with table and scheduler logic, whose wires then
crossed east through the corner south-east of the S column, where global
routing overflowed (the floorplan review's F4). A soft blockage keeps logic
out of those rows during placement and leaves them to repair buffers, and
placement at the top is also routability-driven. The four partitions follow to the east with plain channels of 40 um
between them, and the trunk channel under the partitions (at least 40 um,
Outline below) carries the clock trunk and the released core reset. The west pins are at the front-end region,
the result pins on the north edge above it, and the APB, ``rs_`` and test
pins on the south edge below it, ``scan_in`` and ``scan_out`` among them. Signals use up to TopMetal1 and power uses TopMetal1 and
TopMetal2.

SRAM channels
~~~~~~~~~~~~~

Every two SRAMs that face each other stand 10 um apart, at both levels. In
releases 1.0 and 1.1 the two SRAMs of each partition column abutted, and so
did the ring columns and the two SRAMs of each ring column. The kit's SRAMs
keep their metal close to their edges (Metal1 0.06 um inside, Metal2 0.03 um
inside the two-port macro's long side, Metal3 at its short edges), so abutted
macros broke the spacing rules M1.b and M2.b and merged Metal3 shapes of two
macros. Sign-off keeps the kit's SRAMs as black boxes and never saw it; the
SRAM seam check (``make sram-seams``) stands in for it.

The width is set as follows.

* The kit's rules on the facing edges need at most 1.8 um. The SRAMs'
  NWell reaches their edges, and two wells need 0.62 um (NW.b), or 1.8 um
  if they are on different nets (NW.b1). Their metal needs at most the
  wide-metal spacing of 0.6 um (M1.f, Mn.f), and they draw nothing above
  Metal4.
* The halo on the SRAMs' other sides is 10 um, and no row stands within it.
  A channel of one halo is therefore free of rows with no blockage of its
  own, and it holds no cell that needs a tap or a route into a closed
  corner.
* The straps that cross the channel stay on their pitch: TopMetal1 in the
  partition and at the top, and the top's 12 um TopMetal2 straps. The
  partition's Metal5 straps stop at the SRAM columns. Each SRAM's supply pins take vias of the
  grid within its own outline, so none is fed through its neighbour.

A channel of one side halo, 10 um, meets all three. In the partition it
takes 10 um off the feedthrough strip (277 to 267 um, against its least of
120 um), and at the top it takes 10 um of the front-end region's width
from the logic, with the outline unchanged.

Outline
~~~~~~~

The outline follows from both utilizations at once. Utilization here is the
placed standard cells (after the clock tree and repair, without fill) plus
the level's own SRAMs, over the area the level places in. For the top that is
the core less the partitions, so the plain channels and the trunk channel
count as the top's own area.

* The partition's area ``A`` is its content over 0.53.
* The strip's area is ``4A + C / 0.52``, with ``C`` the top's own content. The
  channels lie inside ``C / 0.52``, because the utilization rule counts them
  as the top's core.
* The partition's height is the strip's core height less the trunk channel,
  and its width is ``A`` over that height.
* The front-end region takes what is left of the width.
* The SRAM stack, with its channel, and the feedthrough strip must fit the
  partition's height with real halos.

The plan also stated the strip as ``4A + C / 0.52`` plus the channels. Sized
that way, the top would read about 43% by the utilization rule, so we keep
the rule and size the strip without the extra term. With the plan's
estimates (about 19 um² for a cell as placed, 16,000 cells per partition and
16,000 of the top's own) this gives:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity (estimate)
     - Value
   * - partition cells and SRAMs, 0.304 + 1.056 mm²
     - 1.360 mm²
   * - partition area ``A`` = 1.360 / 0.53
     - 2.566 mm²
   * - top cells and ring SRAMs, 0.304 + 1.057 mm²
     - 1.361 mm²
   * - top area ``C / 0.52``
     - 2.617 mm²
   * - strip ``4H^2`` = 4 x 2.566 + 2.617
     - 12.881 mm²
   * - strip, ``W`` x ``H``
     - 7.18 mm x 1.79 mm

The first synthesis replaced the estimates, and both levels came out larger
(see Size below). The outline is derived by ``make outline``
(``scripts/outline.py``) from the cell areas as routed, which the sign-off
runs record, and the SRAMs of each netlist. The strip's height ``H`` is not
free, because the 4:1 die is fixed by the neighbours' spacing: it sets the
partition's height (the core height less the trunk channel, in whole rows),
the partition's width follows from its core area at 53%, and the top's width
from its content at 52%. The free area grows with ``H``, so ``H`` is found by
bisection and then snapped to whole rows and sites.

A hardened partition keeps its outline while that outline holds the
partition's content at 53% within the floorplan check's 0.5 points. The top
is then derived round it in the same way, and the trunk channel takes what
the core height leaves over the partitions. The script fails when the aspect
is off 4:1 by more than 1%, when the trunk channel falls under 40 um or the
feedthrough strip under 120 um, when either die exceeds its area goal, or
when the flow's settings differ from the derived outline by more than 0.5%.

The outline below is derived from the top's content as routed on release
3.0's layout of commit 0aa8b37 and the partition as hardened in release 2.0.
The utilizations are those of the routed layouts that the sign-off runs in
``runs/`` judged.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - partition cells as routed
     - 423,136 um²
   * - partition SRAMs
     - 1,055,785 um²
   * - partition die
     - 1,505.76 x 1,863.54 um (2,806,044 um², goal 2,834,000)
   * - partition core
     - 1,496.16 x 1,855.98 um
   * - feedthrough strip
     - 267.0 um
   * - partition utilization, routed
     - 53.3%
   * - top content, cells as routed and ring SRAMs
     - 894,051 + 1,056,669 um²
   * - top die
     - 7,854.72 x 1,961.82 um (4.004:1, 15,409,547 um², goal 15,470,000)
   * - top core
     - 7,814.40 x 1,916.46 um
   * - trunk channel
     - 52.92 um
   * - front-end region
     - 1,631.36 x 1,916.46 um
   * - top utilization, routed, by the utilization rule
     - 52.0%

Size
~~~~

The plan estimated about 16,000 cells per partition and 16,000 of the top's
own, about 80,000 as placed with 20 SRAMs. Both levels are larger, because
the estimate counted the arithmetic and left out the state that holds it.
The counts below are from a synthesis that keeps each unit whole
(``make sizing``), within 1% of the flat synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Share
   * - partition: butterfly, with its delay lines
     - 7,253
     - 30%
   * - partition: carrier wipe-off, two CORDIC rotators
     - 7,882
     - 33%
   * - partition: spectrum product
     - 4,770
     - 20%
   * - partition: magnitude, sequencer, configuration, report, chain
     - 3,269
     - 14%
   * - partition: twiddle table and glue
     - 718
     - 3%
   * - top: candidate table (8 entries)
     - 8,631
     - 21%
   * - top: scheduler, its slots and retry state
     - 8,050
     - 19%
   * - top: code generators
     - 5,141
     - 12%
   * - top: two bands (capture, decimator, ring port)
     - 5,624
     - 14%
   * - top: cross-band check and bump-jump test
     - 8,704
     - 21%
   * - top: APB host, results, watchdogs, stamp, resets and glue
     - 5,325
     - 13%

The corrected plan is therefore about 24,000 cells per partition and 37,000
of the top's own at synthesis. The top's rows are release 3.0's, 41,475 in
all, whose bump-jump unit (6,224 cells) scores twelve delays where release
2.1's (1,965) scored three. As placed, with scan, the clock trees, hold
and repair buffers, taps, spares and antenna diodes, the layouts hold
29,257 cells per partition and 51,536 at the top (SRAMs and partitions
included), about 168,600 in all with 20 SRAMs. The limits allow each level 32,000 planned cells, twice
the plan's estimate, and 48,000 at synthesis, so both levels lie within them. Nothing was added or
removed to move these figures.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit 99074dc on. Both benches pass on it, with
coverage above 90% at both levels, and the layouts of both levels were built
from it. A later change to the RTL needs a reason from a sign-off report, the
review table or a failing test.

One change has been made since. The band stop run showed a bin retried after
an S clock stop taking a window of which 56% was written before the stop,
against the window restart rule above, so the watchdog now withholds a window
that straddles a stop (commit efb1408). It changed the top's own logic from
37,445 to 37,372 cells at synthesis. The outline was derived again at 4:1
after the freeze (Outline above), with the RTL unchanged.

A second change came from the top bench. A restricted-service bin whose
Doppler word is negative was searched about 1 MHz away, because the
scheduler halved the word with a logical shift where the Interface
(Operation) and the reference model shift with the sign. The halved word
now has its own signed assignment (commit edd5fdc), and ``+test=rs_restart``
sweeps negative words. The top's own logic went from 37,372 to 37,336 cells
at synthesis, and the top was laid out and signed off again.

A third fault was found after release 1.0: a restricted-service candidate
whose home band stopped four times since its best window was tested as if
the band had run on (Interface, Band stops). Release 1.0 kept its RTL, and
the fix was made as a functional ECO on its routed top for release 1.1 (ECO
for release 1.1 below), with the RTL, bench and model changes kept as
patches beside the frozen sources.

The fourth change puts that fix into the RTL for release 2.0, whose top is
laid out again. Its reason is ``+test=stop_count`` of the top bench, which
fails on release 1.0's RTL, where each of its two candidates asks for a third
code (the bump-jump test's), and passes on the new RTL. The scheduler's
window counts and the table's entry counts are held behind their band's as
described under Top units. Synthesized side by side with the same scripts,
release 1.0's RTL gives 37,344 cells of the top's own logic and the new RTL
37,465, so the change adds 121 cells. The partition is unchanged.

The fifth change is release 2.1's. A result record read ``check`` = 0 both
when the cross-band check was switched off and when it was on but the other
band was disabled when the check would start, and software reads the record
too late to tell them apart from ``CTRL`` (Interface, Result records). The
second case now reads 3. Release 2.0's RTL stays as it is, so that make
rebuilds its database, and the change is made as a metal-only ECO on its
routed top (ECO for release 2.1 below), with the RTL, bench and model changes
kept as patches in ``eco/``. Its reason is ``+then=check_disabled`` of the top
bench, which fails on release 2.0's RTL with two records reading 0 where 3 is
expected, and passes on the patched RTL.

Release 3.0 lays the top out again. It takes release 2.1's change into the
RTL and mends four faults, each with a test that fails on release 2.1's RTL
and passes on the new one (``tb/README.rst``):

* a bin summed a window taken before a band stop with one taken after it
  (Window restart above),
* the bump-jump test rejected genuine BOC satellites and could carry a lag
  one decimated sample late (Interface, Operation),
* the APB reset cleared ``CTRL`` in mid-cycle, and a table entry under
  validation could stay taken for ever (Resets above),
* a band reset's assertion, used as data in the watchdog, could lose the
  stop event and the window count's restart (Resets above).

The top's own logic goes from 37,465 cells at synthesis in release 2.0 to
41,754. The bump-jump unit accounts for about 4,300 of them, because it now
scores twelve delays with six correlators where it scored three, and judges
23 centres from their sums. The partition is unchanged. As placed the top
holds 51,536 cells with its spares, partitions and SRAMs. Release 2.x's
outline held it at 54.7%, so the outline is derived again from the new
content under a die area goal revised for it (Outline above), and the top
routes at 52.0%.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis, as sign-off counts them
     - Cells as placed
     - Utilization, routed
     - Outline
     - Run
   * - ``search``
     - 23,914
     - 29,257
     - 53.3% with its SRAMs
     - 1,505.76 um x 1,863.54 um
     - release run of 3.0, 4b08577
   * - ``acq`` own logic
     - 41,746
     - 51,536 with the partitions and SRAMs
     - 52.0% with its ring SRAMs, by the utilization rule
     - 7,854.72 um x 1,961.82 um
     - release run of 3.0, 4b08577

Clock tree
----------

The ``core_clk`` pin is at the middle of the south edge. From it the trunk
runs east and west along the channel under the partitions, with a tap at the
middle of each partition's south edge (its clock pin) and a branch into the
front-end region at the west end. The farthest points, the front-end region
and ``u_search_3``, are both about 3 mm from the pin, so the trunk is
balanced by design and the nearer taps get the delay to match.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the ``core_clk`` tree
     - Insertion
     - Skew
   * - trunk, pin to each tap and to the front-end branch
     - about 2.5 ns
     - 0.2 ns between taps
   * - partition tree, tap to every flop and SRAM pin
     - about 2 ns
     - 0.3 ns
   * - front-end region tree
     - matched to the partitions
     - 0.2 ns
   * - whole tree, pad to any flop or SRAM pin, measured flat
     - at most 6.0 ns
     - at most 0.7 ns

The split adds up to the flat skew limit, 0.3 + 0.2 + 0.2 = 0.7 ns. SRAM
clock pins are balanced with the flops rather than pulled early, because the
read path keeps its 1.2 ns only with a balanced clock. Clock gates stand at
the root of their branches, so gated and free branches are built alike.

Port registers must also stay within 0.3 ns of their mean clock arrival at
each level (0.5 ns where macros are involved), which the partition tree's
0.3 ns provides.

The band and APB trees are small and local to the front-end region. Their
limits are 3.5 ns insertion and 0.5 ns skew. The band data inputs are timed
against the band clock at the pin, and their data may change 3 ns after the
edge. We keep each band tree under about 2.5 ns so that this hold is met
without delay cells, with the first capture register beside the pins.

Power grid
----------

The partition's grid uses Metal1 rails, Metal5 straps and TopMetal1 straps.
TopMetal1 crosses the SRAM columns and connects to the macros' Metal4 supply
pins. The partition's supply pins are its TopMetal1 straps.

The top's grid uses TopMetal1 in the front-end region and the channels and
TopMetal2 over the whole strip, in straps 12 um wide at a 75.6 um pitch
inside a ring of both layers. TopMetal2 crosses the partitions' TopMetal1
straps and connects to them. No layer lies above TopMetal2, so the chip can
join the strip only at its ring. The top's supply pins are therefore the
ring's shapes and the TopMetal2 straps' ends where they cross its west and
east sides, and the drop is analysed from those. Each partition's current
then runs up to 3.9 mm along the TopMetal2 straps, which is why they are
wide.

Static IR drop may be 3% per rail in all. The drop in a partition is counted
from its TopMetal1 pins and the drop in the top from its TopMetal2 pins down to
those same partition pins, so the two add. We split the limit into 1.5% at
the top and 1.5% in the partition, and each level is signed off against its
own share. Strap widths and pitches are set by the first static IR analysis
on the placed design, with the activity of the sustained workload run.

Targets
-------

These are the specification's limits. Setup is checked at the slow corner
(1.08 V, 125 C) and hold at both the slow and the fast corner, with extracted
parasitics and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - setup uncertainty
     - 3% of each period: 0.286 ns (``core_clk``), 1.831 ns (band clocks),
       0.6 ns (``apb_clk``), 1.2 ns (shift)
   * - hold uncertainty
     - 50 ps
   * - ``core_clk`` insertion and skew
     - at most 6.0 ns from the pad to any flop or SRAM pin, skew at most
       0.7 ns, measured flat
   * - other clocks
     - insertion at most 3.5 ns, skew at most 0.5 ns
   * - recovery and removal
     - met on every reset pin at both corners
   * - band clock stop and restart, in simulation
     - after a stop of any length and a restart, capture resumes within 64
       band cycles, the other band loses no sample, no running search is
       disturbed and no partial word is read
   * - static IR drop
     - 1.5% at the top and 1.5% in the partition, 3% per rail in all
   * - bin cycles
     - at most 28,000 core cycles, longest over all testbench runs
   * - utilization
     - 53% in the partition, 52% at the top
   * - routing layers
     - partition signals to Metal5 with the grid on Metal5 and TopMetal1, top
       signals to TopMetal1 with power on TopMetal1 and TopMetal2

Port budgets are in the Integration notes.

Spare cells
-----------

From release 2.0 each level carries spare gates, so that a later fix can be
made in metal alone, where release 1.1 needed new base layers for its 104
cells. The spares stand in small groups spread evenly over the level's
standard-cell area. At the top that is the front-end region west of the
partitions, and in the partition its rows outside the SRAM halos. The inputs
of each group are tied low to a ``sg13g2_tielo`` of its own, and the outputs
are left open. A fix lifts the inputs it needs off the tie net and wires the
gates in.

The cells' Liberty fanout limit is 8, so one tie cell serves at most eight
inputs, which is four small gates. The groups take three kinds in turn
(``sg13g2_`` cells):

.. list-table::
   :header-rows: 1

   * - Group of a cycle
     - Cells
     - Inputs
   * - first
     - ``mux2_1``, ``xor2_1``, ``nor2_1``, ``buf_2``
     - 8
   * - second
     - ``mux2_1``, ``xor2_1``, ``nor2_1``, ``inv_1``
     - 8
   * - third
     - ``xor2_1``, ``xnor2_1``, ``nand2_1``, ``inv_1``
     - 7

A cycle of three groups holds the two multiplexers, three XORs, two NORs and
one XNOR that release 1.1 added for each count, a buffer for a signal that
needs a copy, and two inverters and a NAND for other fixes. It takes
158 um² with its tie cells.

The top's set is sized on release 1.1's change, which needed 12 cycles'
worth of gates and 8 buffers among the count registers of the table and the
scheduler. These two units hold 43% of the front end's registers (2,928 of
6,844), spread over most of its logic east of and below the ring columns.
In a test build of release 2.0 with 48 cycles (144 groups, about 115 um
apart), 53 groups had one of their registers as the nearest, so some 17
cycles stand among the table and the scheduler, against the 12 that the
change needs.

The 12 counts sit close together near the east end of the front end (in
that build the middles of their registers lie within about 270 by 260 um),
so not every gate can take the spare beside it. We put each of the 104 gates
at the middle of its count's two registers and matched it to a spare of its
own kind, so that the longest distance was as short as it could be. Measured
along x and y, 79 gates found one within 300 um and all within 410 um. At
the slow corner 400 um of wire (about 70 fF) slows a ``_1`` gate by up to
about 0.6 ns, and the paths from the count registers had 2.9 ns of setup
slack at placement.

A fix in the partition cannot be foreseen, so its set is a share of its
cells: about 1% of its 28,400 placed cells, which is 24 cycles (72 groups,
about 147 um apart).

.. list-table::
   :header-rows: 1

   * - Cell
     - ``search``
     - ``acq``
   * - ``sg13g2_mux2_1``
     - 48
     - 96
   * - ``sg13g2_xor2_1``
     - 72
     - 144
   * - ``sg13g2_nor2_1``
     - 48
     - 96
   * - ``sg13g2_xnor2_1``
     - 24
     - 48
   * - ``sg13g2_nand2_1``
     - 24
     - 48
   * - ``sg13g2_inv_1``
     - 48
     - 96
   * - ``sg13g2_buf_2``
     - 24
     - 48
   * - spare gates
     - 288
     - 576
   * - ``sg13g2_tielo``, one a group
     - 72
     - 144
   * - area, and its share of the utilization
     - 3,790 um², 0.14 points
     - 7,580 um², 0.21 points

There are no spare flip-flops. A flop under dont_touch stops the clock tree
builder, and a flop that no tree reaches fails sign-off, so a fix that needs
a new register still needs base layers.

The spares are inserted after global placement and before the design
repair, on a staggered grid that is drawn closer until enough of its points
fall on free rows, clear of halos, channels and blockages. Every spare, its
tie cell and its tie net are under dont_touch, so the repair, buffering and
later stages keep them, and the legalizer moves them onto free sites. A
spare is named ``spare_<group>_<cell>`` (``spare_12_mux2_1``), and its tie
net ``spare_<group>_low``. ``make search-picture-spares
acq-picture-spares`` marks them on each level (``runs/search-spares.png``,
``runs/acq-spares.png``). Both pictures are from the test build and will be
redrawn on the final layouts.

ECO for release 1.1
-------------------

Release 2.0 carries the same change in its RTL (RTL freeze above), and this
section records how release 1.1 was made from release 1.0's routed top.

Release 1.0 counts band stops in two bits for each band (the scheduler's
``epoch``). A partition takes its band's count when its window starts
(``part_epoch``), its peak record carries that count into the candidate
entry it improves, and the entry keeps it. A candidate whose home band
stopped four times, or a multiple of four, since that window therefore
looked fresh, and its bump-jump test started from a lag that no longer
held. Release 1.1 adds one statement to each of the two places that keep a
count: a partition's window count or an entry's count that differs from
its band's is set to one below the band's. One stop leaves the count one
behind, and each later stop leaves it one or two behind, so it never comes
level again. A window start or a peak write still takes priority, and no
register is added, so the clock tree and the scan chains stay as released.

The counts are read only where a peak record is written, by the sweep's
close and by the wait for the test, so holding them behind changes nothing
else that can be seen. Two places hold a count for a short time without the
new rule. The peak record's count waits one cycle in the scheduler, and a
close reads the entry's count and compares it with the band's about 20
cycles later. A stop is seen only after 64 cycles without a write, so at
most one stop falls into either, and one stop always shows.

The change is written into release 1.0's routed database by query
(``flow/acq/eco.tcl`` of commit fad0b38). Each count register takes its old
next-state logic with its own output replaced by the new value, which eight
gates compute from the count, its band bit and the two band counts:

.. list-table::
   :header-rows: 1

   * - Cells
     - Number
     - Use
   * - ``sg13g2_buf_2``
     - 8
     - two copies of each band count bit, one for the 8 entries and one for
       the 4 partitions, since 12 more loads on its 4 would break the fanout
       limit of 8
   * - ``sg13g2_mux2_1``
     - 24
     - the band count of each entry and window, by its band bit
   * - ``sg13g2_xor2_1``
     - 36
     - bits that differ, and the new bit 1 (the band's bit 1 flipped by a
       borrow)
   * - ``sg13g2_nor2_1``
     - 24
     - counts level, and the borrow when they are not
   * - ``sg13g2_xnor2_1``
     - 12
     - the new bit 0

The 104 cells touch 144 nets: the 4 band count bits, their 8 copies, the 12
band bits, the 24 count bits and 96 new nets inside the groups. Each group
of eight gates starts at the middle of its count registers and the gates
that read them, and each set of buffers at the middle of the groups it
feeds. Fill within 20 um and 13 um of each point is taken out, every other
cell is locked, and the detailed placer puts the new cells on free sites.
The touched nets lose their wires and are routed again by incremental global
and detailed routing, and fill goes back into the gaps.

The ECO's sign-off holds release 1.0's ports, pin shapes, pin order,
outline, placement and clock tree unchanged, and its goals follow from the
change: 104 cells added, none removed, resized or moved, and at most 288
nets routed again, twice the nets touched, because the router may move a
neighbour of each to make way.

ECO for release 2.1
-------------------

Release 2.1 is release 2.0's routed top with the check field's new value 3
(Interface, Result records) made from the top's spare gates, in metal alone.
The partition, every cell and fill of the top, and the grid's straps stay as
released.

The change as gates
~~~~~~~~~~~~~~~~~~~

``route_check`` gives an entry's state and check field when a sweep's close
passes without a bump-jump test, and when a bump-jump test passes. The close
path computes its check value without a register, and the entry takes it in
the cycle of the close's write, so the only registers whose next state
changes are the two check bits of each of the eight entries
(``u_table.check[0..7]``). Where release 2.0 wrote 0 because the other band
was disabled, both bits now take 1:

.. code-block:: text

   unchecked(band) = CTRL[3] & !CTRL[band ? 1 : 2]
   close           = close_pass & !(close_mode & CTRL[4]) & unchecked(close_band)
   test(band)      = test_pass & unchecked(band)
   set[i]          = close_write[i] ? close : (test_done[i] & test(band[i]))
   check[i][b]'    = check[i][b]' of release 2.0, with 1 where set[i] is 1

Release 2.0's next state is 0 wherever ``set[i]`` is 1, so an XOR of the old
next state with ``set[i]`` gives the new one, as does a multiplexer that
passes ``set[i]`` where it is 1. No flop and no inverter is needed. A
multiplexer with one data input left on its tie net is an AND, and swapping
its data inputs takes a select of either polarity.

.. list-table::
   :header-rows: 1

   * - Cells
     - Number
     - Use
   * - ``sg13g2_xor2_1`` or ``sg13g2_mux2_1``
     - 16
     - each check bit's new next state, from the old one and ``set[i]``
   * - ``sg13g2_mux2_1``
     - 24
     - for each entry ``set[i]`` (by ``close_write[i]``), the test term (by
       ``test_done[i]``, other input tied low) and ``test(band[i])`` (by the
       band bit)
   * - ``sg13g2_mux2_1``
     - 7
     - ``unchecked`` for each band, ``test`` for each band, and the close's
       band choice, pass and test terms
   * - ``sg13g2_nand2_1``
     - 1
     - ``!(close_mode & CTRL[4])``
   * - ``sg13g2_buf_2``
     - 2
     - copies of ``test(band)`` for the eight entries, whose spread loads
       would take a multiplexer's output past its 300 fF limit
   * - one of ``buf_2``, ``xor2_1``, ``inv_1``, ``nor2_1``, ``xnor2_1``
     - 5
     - copies of the five write enables whose drivers are weak (below)

That is 55 gates of the 576 spares.

Write enables
~~~~~~~~~~~~~

``close_write[i]`` and ``test_done[i]`` carry the table's priorities (reserve,
abandon, close, test) and have no names after synthesis, so
``flow/acq/eco_taps.py`` finds them in the routed netlist by function. The
close's write enable is the select through which the entry's Doppler takes
the close's Doppler: the Boolean difference of ``u_table.doppler[i][0]``'s
next state with respect to ``close_doppler[0]``. The test's is a net whose
AND with ``test_pass`` is the Boolean difference of ``u_table.lag[i][0]``'s
next state with respect to ``test_lag[0]``. Biased random simulation of the
cone proposes nets, and an SMT solver proves each one over every input. Each
enable has 2 to 9 proved nets (buffer copies and complements).

The enables arrive late and their copies even later: at the slow corner the
first proved net of an entry's close enable arrives at 5.4 ns and the last
buffer copy at up to 8.2 ns, in a period of 9.524 ns. The ECO therefore taps
the proved net that arrives first, among those with room for one more load
(fanout limit 8) and no wire on TopMetal1 or TopMetal2. Five of the sixteen
have a slew over 0.5 ns there, from a weak driver that a few hundred microns
more wire would take past the 2.5 ns slew limit. Each of these is copied by
the nearest free gate to its driver that can pass a signal on (a buffer, or
an XOR, NOR or XNOR with its other input left tied low, or an inverter), and
the copy drives the long wire.

Spares
~~~~~~

The gates take spares level by level, from the check registers back to the
sources. Each takes the nearest free spare of its kind to the middle of its
loads (a register's pin or gates already placed), measured along x and y.
Within a level the gate whose nearest spare lies farthest chooses first, so
that none is left with a distant spare while others took near ones. A check
bit's gate takes an XOR or a multiplexer, whichever lies nearer, because the
old next state arrives late (up to 8.2 ns) and both wires to and from the
gate count. In the layout of the ECO stage (``build/eco/eco_spares.txt``):

.. list-table::
   :header-rows: 1

   * - Gates
     - Number
     - Distance to the middle of the loads
   * - check bits (10 XOR, 6 multiplexers)
     - 16
     - 62 to 158 um
   * - ``set[i]``, test terms, band choices
     - 24
     - 58 to 238 um
   * - close terms and ``test(band)`` buffers
     - 6
     - 100 to 437 um
   * - ``test(band)``, ``unchecked(band)``
     - 4
     - 391 to 646 um
   * - copies of weak enables, from their drivers
     - 5
     - 15 to 98 um

The shared terms lie farthest, because the spares near the table were taken
by the per-entry gates first. They read registers (``CTRL``, ``test_pass``,
the close's registers) with 3 ns or more of slack and feed no late path. All
55 spares stand between x = 666 and 1,580 um and y = 937 and 1,906 um, in the
front end's north-east quarter.

Afterwards 521 spares stay free: 133 XOR, 95 NOR, 94 inverters, 59
multiplexers, 47 XNOR, 47 NAND and 46 buffers, spread over the whole front
end. Within 300 um of the check registers no multiplexer and four XORs are
left, so a later fix in the table would reach farther for its multiplexers.

Goals
~~~~~

No cell is added, removed, moved or resized, and fill and filler stay. The
nets that the change touches are the 55 gates' outputs, at most 34 tapped
nets (``CTRL[1..4]`` with a second copy of ``CTRL[3]``, ``test_pass`` twice,
the three close registers, eight band bits and sixteen enables), the 16 old
next-state nets and at most one tie net a gate: 160 in all. As for release
1.1, the router may move a neighbour of each, so the goal is at most 320 nets
routed again.

Routing
~~~~~~~

Every touched net loses its wires and is routed again by incremental global
and detailed routing, with the new wires on Metal1 to Metal5. The router
also moves neighbours to make way, and one neighbour's short TopMetal1
jumper moved 4.3 um in a first run. So the 267 nets with wires on TopMetal1
or TopMetal2 are held while the router works: each one's wire is set aside,
the net is made special for the time, and a copy of its shapes is given to it
as special wires, which the router neither moves nor crosses. Afterwards the
copies go and the wires come back. The ECO's sign-off then freezes TopVia1,
TopMetal1, TopVia2 and TopMetal2 with the base layers, so every mask but
Metal1 to Metal5 and Via1 to Via4 is release 2.0's.
