Interface
=========

Allegheny-ACQ is seen from outside through its ports, its APB registers and
the 64-bit result records it sends north. Inside, the top talks to the four
search partitions over four chains (samples, code, configuration and peaks).
All of these are given here, together with the arithmetic of the datapath,
so that a testbench and a reference model can be written from this page
alone.

Top ports
---------

All ports are active high unless the name ends in ``_n``. Inputs timed
against ``core_clk`` are sampled on its rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - own
     - south
     - main clock, 105 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset
   * - ``apb_clk``
     - in
     - 1
     - own
     - south
     - APB clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     - APB domain reset
   * - ``l5_clk``, ``s_clk``
     - in
     - 1
     - own
     - west
     - band clocks, 16.384 MHz, may stop at any phase
   * - ``l5_rst_n``, ``s_rst_n``
     - in
     - 1
     - async
     - south
     - band domain resets
   * - ``l5_i``, ``l5_q``
     - in
     - 2
     - ``l5_clk``
     - west
     - L5 raw sample, see below
   * - ``s_i``, ``s_q``
     - in
     - 2
     - ``s_clk``
     - west
     - S raw sample
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - result record valid
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - result record accepted
   * - ``res_data``
     - out
     - 64
     - ``core_clk``
     - north
     - result record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - south
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - south
     - APB completion and error
   * - ``rs_req``
     - out
     - 1
     - ``core_clk``
     - south
     - restricted-service code wanted
   * - ``rs_req_id``
     - out
     - 6
     - ``core_clk``
     - south
     - satellite of the wanted code
   * - ``rs_req_band``
     - out
     - 1
     - ``core_clk``
     - south
     - band of the wanted code (0 L5, 1 S)
   * - ``rs_req_tag``
     - out
     - 2
     - ``core_clk``
     - south
     - tag of the request, echoed on ``rs_tag``
   * - ``rs_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - chip beat valid
   * - ``rs_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - chip beat accepted
   * - ``rs_first``
     - in
     - 1
     - ``core_clk``
     - south
     - beat carries chips 0 to 7 of a code
   * - ``rs_tag``
     - in
     - 2
     - ``core_clk``
     - south
     - tag of the request that the beat answers
   * - ``rs_chip``
     - in
     - 8
     - ``core_clk``
     - south
     - eight chips, the earliest in bit 0
   * - ``irq``
     - out
     - 1
     - ``core_clk``
     - south
     - interrupt, level
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - ``core_clk``
     - south
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``core_clk``
     - south
     - scan chains

Raw samples
-----------

Each band clock edge brings one complex sample. Each of ``I`` and ``Q`` is a
sign bit (bit 1, set for negative) and a magnitude bit (bit 0, set for 3), so
the four codes 00, 01, 10 and 11 mean +1, +3, -1 and -3.

Capture packs eight samples into a 32-bit ring word. Sample ``k`` of a word
(``k`` = 0 is the oldest) sits in bits ``4k+3:4k`` as ``{Q[1:0], I[1:0]}``.
Ring word ``w`` (0 to 2,047) is stored in macro ``w[0]`` at address ``w >> 1``.
The ring holds exactly 1 ms.

Windows
-------

A BPSK window is the whole ring, words 0 to 2,047. A BOC window is half of it,
words 0 to 1,023 or 1,024 to 2,047. A window is complete at the first
``core_clk`` cycle in which the synchronized write pointer shows its last word
written, provided that every word of it was written after the band's last
stop (a word that capture completes after the restart counts as written
after it). That cycle's value of the free-running 32-bit stamp counter is the
window's stamp. The decimator starts streaming a requested window within 16
cycles of its completion, and streams all 1,024 beats in consecutive cycles.

Decimated samples
-----------------

A decimated sample is ``{Q[7:0], I[7:0]}``, both signed.

BPSK takes one ring word for each decimated sample:
``d = 4 * (v0 + v1 + ... + v7)`` on ``I`` and on ``Q`` separately, where
``vk`` is the value of sample ``k`` of the word. Two words are read a cycle.

BOC shifts one sideband of the raw signal to zero frequency and dumps by 4.
Raw sample ``r`` of the window (``r`` = 0 is sample 0 of the first word) gets
the phase ``P(r) = r * F`` modulo 2^32, with ``F`` = 1,340,866,560 for the
upper sideband and its negative for the lower one. The decimators use the
upper sideband. With ``p = P(r) >> 28``,
``c = C[p]`` and ``s = S[p]`` from

.. list-table::
   :header-rows: 1

   * - p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C
     - 8
     - 7
     - 6
     - 3
     - 0
     - -3
     - -6
     - -7
     - -8
     - -7
     - -6
     - -3
     - 0
     - 3
     - 6
     - 7
   * - S
     - 0
     - 3
     - 6
     - 7
     - 8
     - 7
     - 6
     - 3
     - 0
     - -3
     - -6
     - -7
     - -8
     - -7
     - -6
     - -3

the rotated sample is ``u = (I*c + Q*s) + j(Q*c - I*s)``, and decimated sample
``n`` is ``(u(4n) + u(4n+1) + u(4n+2) + u(4n+3)) >>> 1`` on each part, where
``>>>`` is an arithmetic shift. One word is read a cycle, alternating the two
macros.

Either way a window gives 2,048 decimated samples in 1,024 beats.

Result records
--------------

A record is presented with ``res_valid`` high and held, unchanged, until a
cycle with ``res_ready`` high. ``res_valid`` never falls before that.
Records that wait in the table go out one at a time, in an order and with a
spacing that are not specified.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``band``
     - home band of the satellite, 0 L5, 1 S
   * - 62
     - ``mode``
     - 0 SPS (BPSK), 1 restricted service (BOC)
   * - 61:56
     - ``sat``
     - satellite number from ``SAT_CFG``
   * - 55:54
     - ``check``
     - 1 confirmed on the other band, 2 other band stopped when the check
       would start, 3 other band disabled in ``CTRL`` when the check would
       start (stopped or not), 0 not checked (``CTRL`` bit 3 clear)
   * - 53:43
     - ``phase``
     - code phase at the record's first ``res_valid`` cycle, in 1/2,048 of a code period
   * - 42:19
     - ``mag``
     - peak magnitude of the home band's best bin
   * - 18:0
     - ``doppler``
     - refined Doppler word of the home band, the NCO word at 2,048 ksps,
       bits 31:13 (3.9 Hz a step)

The code phase is the position within the code at the first cycle in which
the record is presented. It is computed from the home window's stamp ``T``
and the peak's lag ``L`` as ``(2048 - L + (D * K >> 32)) mod 2048``, where
``D = (t - T) mod 2^32``, ``t`` is that cycle and ``K`` = 83,772,314 (2,048
samples in 105,000 cycles; twice that for BOC). The stamp counter wraps
after 40.9 s, far longer than any candidate waits. Capture registers the
window's last sample, writes its word and then moves the pointer, so the
stamp follows the band edge that took that sample by three band cycles and
the synchronizer (21 to 23 core cycles). With the floor in ``D * K >> 32``
the phase can read up to two samples late (about 1.3 for BPSK and 1.7 for
BOC). Tracking channels can therefore start at the
phase given, counted from the rising ``res_valid``.

Restricted-service code stream
------------------------------

When a partition needs a restricted-service code, the top raises ``rs_req``
with ``rs_req_id``, ``rs_req_band`` and a new ``rs_req_tag``, and holds them
until the code is taken. The security module answers with 128 beats of eight
chips, chips 0 to 1,022 of the code; bit 7 of the last beat is unused. The
first beat has ``rs_first`` high. Every beat carries the tag of the request it
answers.

Tags count 0, 1, 2, 3 and wrap, one a request, starting from 0 after a core
reset. While ``rs_req`` is high, the top accepts every beat (``rs_ready`` high)
and discards each until one arrives with ``rs_first`` high and the current
tag. A later beat with ``rs_first`` high and the current tag starts the code
again from chip 0.
It then takes that beat and the next 127 beats that carry the same tag, and
drops ``rs_req`` in the cycle after the last. While ``rs_req`` is low,
``rs_ready`` is low. A chip of value 0 stands for +1 and 1 for -1, as for SPS
codes.

Every rise of ``rs_req`` is a new request, to be answered from chip 0 with
``rs_first`` high, whatever its tag. A fall of ``rs_req`` before its code is
taken withdraws the request, and the security module drops that code. A core
reset does this, and because tags restart from 0, the first request after it
can carry the tag of the one withdrawn.

Code samples
------------

A code of 1,023 chips is sampled to 2,048 points: point ``n`` takes chip
``(n * 1023) >> 11``. SPS codes are made by the code generator from two
10-stage shift registers, G1 with taps 3 and 10 and G2 with taps 2, 3, 6, 8,
9 and 10, both shifted toward stage 10, the chip being G1[10] xor G2[10]. G1
starts as all ones, and G2 from the ``g2`` value of the satellite's
``SAT_G2`` for the band (bit 0 is stage 1).

APB
---

Transfers follow AMBA APB with wait states. A transfer ends with
``apb_pready`` high. Reads and writes of an address that is not listed, and
transfers refused during a core reset, end with ``apb_pslverr`` high; such a
write changes nothing and such a read returns 0. The APB side sees
``core_rst_n`` through two flip-flops of ``apb_clk``, so a release is first
seen at the third rising edge of ``apb_clk`` after it (one edge later if it
falls inside the first flip-flop's setup window). A transfer that sees the
core reset at three access edges in a row (rising edges with ``apb_psel``
and ``apb_penable`` high) before it is passed to the core side is refused at
the fourth access edge. A transfer already under way when the core reset
asserts is either done and served, or not done and refused, and every other
transfer is served. A read whose first two access
edges see the reset and whose third sees the release therefore returns
``ID``, and the first transfer that starts after the release is always
served. A transfer is never lost, repeated or served twice.

Registers are 32 bits, at word addresses. Bits not named read 0 and are
ignored on write. RW registers read back what was written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x41435131
     - identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 search enable; 1 L5 enable; 2 S enable; 3 cross-band check enable;
       4 bump-jump enable
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 L5 stopped (RO); 1 S stopped (RO); 2 L5 stop event; 3 S stop event;
       4 result waiting (RO); 5 table full (RO)
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0
     - enables for ``STATUS`` bits 2, 3 and 4, in the same places
   * - 0x010
     - ``NONCOH``
     - RW
     - 0
     - 3:0 windows in a bin less one (1 to 16)
   * - 0x014
     - ``FWD_SHIFT``
     - RW
     - 0x555
     - 10:0 forward stages that halve, stage ``s`` in bit ``s``
   * - 0x018
     - ``INV_SHIFT``
     - RW
     - 0x555
     - 10:0 inverse stages that halve
   * - 0x01C
     - ``CODE_SHIFT``
     - RW
     - 0x7FF
     - 10:0 stages of the code transform that halve
   * - 0x020
     - ``PROD_SHIFT``
     - RW
     - 9
     - 3:0 shift after the code product
   * - 0x024
     - ``DOP_FIRST``
     - RW
     - 0
     - 31:0 Doppler word of the first bin, signed
   * - 0x028
     - ``DOP_STEP``
     - RW
     - 0
     - 31:0 Doppler word from one bin to the next, signed
   * - 0x02C
     - ``BINS``
     - RW
     - 0
     - 5:0 bins in a sweep less one (1 to 64)
   * - 0x030
     - ``THRESH``
     - RW
     - 160
     - 7:0 detection ratio of peak to mean, in 1/16
   * - 0x034
     - ``PHASE_TOL``
     - RW
     - 2
     - 3:0 code phase tolerance of the cross-band check, in samples
   * - 0x038
     - ``WINDOWS``
     - RO
     - 0
     - 15:0 L5 ring wraps (1 ms each) since its last stop or core reset,
       saturating, counting every wrap of the write pointer (the first after
       a restart in the middle of the ring included); 31:16 S
   * - 0x03C
     - ``STAMP``
     - RO
     - 0
     - 31:0 stamp counter
   * - 0x100 + 8k
     - ``SAT_CFG`` k
     - RW
     - 0
     - for k = 0 to 15: 0 enable; 1 home band; 2 mode (1 restricted service); 13:8 satellite number
   * - 0x104 + 8k
     - ``SAT_G2`` k
     - RW
     - 0
     - 9:0 G2 start on L5; 25:16 G2 start on S

The registers, the event bits of ``STATUS`` included, are cleared by
``apb_rst_n`` alone, so a core reset leaves them as written and the search
starts again by itself after it. A write
to a configuration register while a search runs takes effect at the next
sweep. Writing a 1 to a W1C bit in the same cycle that its event sets it
leaves it set. Status bits 0, 1, 4 and 5 read the core domain's state, at most
four ``apb_clk`` cycles old.

Interrupt
---------

``irq`` is high while ``STATUS & IRQ_EN`` is not zero for bits 2 to 4.

Table size
----------

The candidate table has ``CAND_ENTRIES`` entries, a parameter of ``acq`` that
takes 8 to 24. At most that many satellites are swept or validated at once.
The default is 8, the value that brings the top's own logic nearest its
estimate of 16,000 cells (37,304 cells at 8, 42,600 at 16 and 48,145 at 24 in
trial synthesis).

Operation
---------

With ``CTRL`` bit 0 set, the scheduler sweeps the enabled satellites in turn,
lowest ``k`` first, and starts again from the lowest after the last. A
satellite whose home band is disabled in ``CTRL`` bits 1 and 2 is passed
over, and so is a ``SAT_CFG`` entry ``k`` that still has an entry in the
table. This goes by ``k``, so two ``SAT_CFG`` entries that name the same
satellite number are swept and reported each on its own. A sweep covers ``BINS + 1`` bins from ``DOP_FIRST`` in
steps of ``DOP_STEP`` on the satellite's home band, each bin being
``NONCOH + 1`` windows. A partition whose code spectrum does not match the
sweep's code first makes it. Before a search bin starts, the sweep holds one
candidate-table entry for its result; a sweep takes a free entry at its first
bin, and the scheduler starts no sweep while no entry is free.

When the last bin of a sweep has reported, its entry holds the best peak
(highest magnitude; the lowest bin on a tie) and the magnitudes last reported
for the bins either side of it. Records reach the table in any order, so a
neighbour that reported before its bin was next to the best counts as 0. If ``mag * 16 >= mean * THRESH`` for the best peak, the entry goes
to validation, else it is freed.

Validation runs up to two tests, the bump-jump test and then the cross-band
check. A candidate that passes both, or meets a stopped or disabled other
band when its check would start, is sent as a record. One that fails is
freed. The record's ``check`` field tells these apart (table above), because
software reads it later, when ``CTRL`` may have changed. Up to release 2.0 a
candidate that met a disabled other band read 0, as one that was never
checked did; from release 2.1 it reads 3. ``CTRL`` bits 1 to 4 are read for
a candidate as they stand when its sweep closes and when each test starts,
not as they stood at the sweep's start.

The bump-jump test runs for restricted-service candidates with ``CTRL`` bit 4
set. It asks for the candidate's code again on the ``rs_`` port. Each run
then waits for the next BOC window of the home band to complete and works on
all 8,192 raw samples of that window's ring words ``W .. W + 1023``, where
``W`` is its first word and raw sample ``r`` = 0 is sample 0 of word ``W``.
For a delay of ``D`` raw samples the replica of raw sample ``r`` is the code
chip times the subcarrier sign, both from 32-bit phase accumulators started at
``-D`` times their step: the code steps by 536,346,624 a sample and moves to
the next chip (modulo 1,023) on each carry, and the subcarrier steps by
1,340,866,560 and is negative while its top bit is set. The chip at ``r`` is
therefore ``floor((r - D) * 1023 / 8192) mod 1023``. The carrier is wiped with
``DOPPLER >>> 3`` a sample, from phase 0 at ``r`` = 0, and the C and S table
above.

A run works on the twelve delays ``R - 4`` to ``R + 7``, which reach past the
negative lobes and the first side peaks (3.2 raw samples from a peak) on both
sides of ``R .. R + 3``. Delay ``R - 4 + k`` (``k`` = 0 to 11) is taken as
``D = D7 - 11 + k`` with ``D7 = (R + 7) mod 8192``, and ``D`` is not reduced
again, so it can be as low as -11. The subcarrier turns 2,557.5 times in
8,192 samples, and reducing one delay alone modulo 8,192 would invert its sum.
``S(k)`` is the sum of the wiped samples times the replica of delay
``R - 4 + k``, without loss, and ``s(k)`` is ``S(k) >>> 7`` in each part.

The test judges 23 centres, one at each delay and one half a sample after
each of the first eleven. Centre ``2k`` takes ``Z = 7 s(k)`` and centre
``2k + 1`` takes ``Z = 6 (s(k) + s(k + 1)) - s(k - 1) - s(k + 2)``, where
``s(2)`` stands in for ``s(-1)`` and ``s(9)`` for ``s(12)``. The score of a
centre is ``|re Z| + |im Z|``. The half centres let a peak that falls between
raw samples show its main lobe, which the sampled negative lobes at about
1.5 samples would otherwise beat. The main peak ``M`` is the best of centres
8 to 15 (``R`` to ``R + 3.5``) and ``G`` the best of the other fifteen, the
lowest centre on a tie in both.

The test passes if the score of ``M`` is at least that of ``G`` plus that
score shifted right by 4. The record then carries the lag
``((P + 2) mod 8192) >> 2`` with ``P = R - 4 + (M >> 1)``, so a half centre
counts as the delay below it. Otherwise ``R`` moves and the test runs once
more on the next window. With ``g = R - 4 + (G >> 1)``, ``R`` moves to
``g - 1`` if ``g`` is below ``R`` and to ``g - 2`` if it is above, so that the
new ``R .. R + 3.5`` holds ``g`` and the two samples next to it towards the
old range. A second move rejects the candidate. The first run starts at
``R = 4 L``. The margin of a sixteenth keeps candidates on noise alone from
passing more often.

Because the decimator dumps by 4, a genuine peak at delay ``d`` normally lies
0 to 4 raw samples after ``4 L`` and passes at once with the lag
``(d + 2) >> 2`` (mod 2,048) of a raw sample next to ``d``. A candidate on a
side peak finds the main peak among the twelve delays and passes after one
move, with the main peak's lag. A run reads the window twice, six delays at a
time, and ends about 24,700 cycles after the window completes (more while the
decimator streams), long before the window's words are written again.

The reference model's studies of the test take one BOC(5,2) path with no
multipath and no Doppler, 2-bit samples of complex noise with sigma 1 per
part and the magnitude threshold at 1, fresh noise in every window, and 400
satellites for each figure. With the true delay anywhere within a raw sample
and ``L`` from the search (``make bumpjump-fraction``), the test rejects none
of the genuine satellites at a signal amplitude of 0.3 of sigma (58.7 dB-Hz)
and 1.8% at 0.15 of sigma (52.7 dB-Hz), and passes none and 2.8% with a lag
that is not the lag of a raw sample next to the true delay. At 0.1 of sigma
(49 dB-Hz) it rejects 7.5%, and at 0.07 of sigma (46 dB-Hz) 19%. With the
delay on a whole raw sample (``make bumpjump-share``) it rejects none at 0.3
of sigma at any offset of 0 to 3 from ``4 L``, and at 0.15 of sigma 0.2% at
offset 0 and none of those that the search found. A delay 2 raw samples
after ``4 L`` lies as near lag ``L`` as ``L + 1``, and at 0.15 of sigma 3%
take ``L``. Candidates on noise alone pass 47% of the time.

The cross-band check, with ``CTRL`` bit 3 set, searches the other band at the
scaled Doppler and one ``DOP_STEP`` either side, for one window each, with the
satellite's code for that band. It passes if one of the three peaks meets the
threshold and lies within ``PHASE_TOL`` samples of the carried lag, the
distance being taken modulo 2,048.

The check's jobs go to partitions ahead of every sweep bin, also of bins that
already wait for a partition or for the code generator. A check that starts
while other work waits therefore gets the next partitions and codes in turn,
and each job takes the next window of the other band once its code is made.
The check ends at the first peak that passes, or after its third peak. Its
other jobs are then stale: one that waits for its window is aborted, one not
yet written is dropped, one that makes its code is dropped once the code is
done, and one already running finishes with its peak ignored.

All Doppler registers are NCO words at 2,048 ksps. For a BOC window the top
writes ``DOPPLER`` as the word ``>>> 1``, because the samples come at 4,096
ksps.

The Doppler is refined before scaling: if the larger neighbour is at least
half the best peak, the Doppler moves by ``DOP_STEP >>> 2`` toward it. Equal
neighbours count as the lower bin being larger, and a best bin at the edge of
the sweep has only its one neighbour. The scaled
word is ``(F * 138823) >>> 16`` from L5 to S and ``(F * 30939) >>> 16`` from S
to L5, kept to 32 bits. The carried lag is ``(L - (D * K >> 32)) mod 2048``
with ``D`` the stamps' difference, other band's stamp less the home one. The
code Doppler is left out because it moves the phase by under 0.2 samples in
the 20 ms that a check takes, well inside ``PHASE_TOL``.

The detection ratio depends on the non-coherent count. With noise alone the
largest of 2,048 sums is about 7.8 times the mean for one window, 3.8 for
four and 2.1 for sixteen, so software sets ``THRESH`` above 16 times that
figure for its ``NONCOH``. The reset value suits one window.

Band stops
----------

A band is stopped when its synchronized write pointer has not moved for 64
``core_clk`` cycles, or while its reset is asserted. The stop sets
``STATUS`` bits 0 or 1 and the event bit, its window count restarts, and
partitions that wait for a window of that band are freed. The event bit sets
when the band goes from running to stopped. This includes a band that is
stopped or in reset when a core reset ends, but not a band reset while the
band is already stopped. A bin of that band
restarts its non-coherent sum with the first window whose words were all
written after the restart. Entries whose cross-band check on the stopped band
is under way are freed, so their satellites are swept again on the home band
in the normal rotation before another check. The same happens when the other
band is disabled in ``CTRL`` while the check is under way. No entry waits on a stopped
band, and no running search of the other band is disturbed. The scheduler
runs up to four sweeps at once, each in its own slot, and a sweep of the
stopped band keeps its slot until its bins have been retried. While the
stopped band's sweeps hold all four slots, new sweeps of the other band wait
for one.

A restricted-service candidate that waits for the bump-jump test, or is under
it, is freed when its home band stops or is disabled in ``CTRL``. The test also needs the home band to
have run without a stop since the window of the candidate's best peak,
because the lag it starts from is tied to that window. Otherwise the
candidate is freed when its sweep closes, with no code asked for, and its
satellite is swept again in turn. Any number of stops frees it, four or eight
as well as one.

Note that releases 1.0 and 1.1 differ here. Release 1.0 counted the stops in
two bits, so a candidate whose band stopped four times (or a multiple of
four) since that window was tested as if the band had run on. Release 1.1
frees it, as the design does now.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - Effect on the other domains
   * - ``core_rst_n``
     - 8 ``core_clk`` and 3 ``apb_clk`` cycles
     - scheduler, table, decimators, partitions and result port; the bridge
       refuses requests but keeps the answer of a transfer in flight
     - APB transfers end with ``apb_pslverr`` until released; band capture goes on
   * - ``l5_rst_n``, ``s_rst_n``
     - 4 cycles of its band clock, or 100 ns while that clock is stopped
     - capture and write pointer of the band
     - the band is stopped as above; the other band and running searches go on
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - APB side of the bridge and the registers
     - a transfer in flight to the core is finished there and its answer dropped

Each reset asserts at once and is released through two flip-flops of its own
domain. A port takes no transfer while the logic behind it is in reset. A
core reset drops a record that the result port presents, so ``res_valid``
falls with it. After a band reset the ring's word boundary is not tied to a
given band clock edge; result records carry their own phase reference, so
nothing outside depends on it.

Search partition ports
----------------------

Every chain enters on the west side as ``*_in`` and leaves on the east side
as ``*_out``, except the peak chain, which runs the other way. Each chain is
registered once in each partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_in_n``, ``rst_out_n``
     - in, out
     - 1
     - core reset from the west, retimed once and passed east
   * - ``test_mode_in``, ``test_mode_out``
     - in, out
     - 1
     - buffered through
   * - ``scan_en_in``, ``scan_en_out``
     - in, out
     - 1
     - buffered through
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, passed on to the next partition
   * - ``part_id``
     - in
     - 2
     - this partition's number, tied at the top
   * - ``smp_in_valid``, ``smp_out_valid``
     - in, out
     - 2
     - beat valid on lane 0 (L5) and lane 1 (S)
   * - ``smp_in_first``, ``smp_out_first``
     - in, out
     - 2
     - first beat of a window on each lane
   * - ``smp_in_data``, ``smp_out_data``
     - in, out
     - 64
     - lane 0 in bits 31:0, lane 1 in 63:32; two decimated samples a lane,
       sample ``2m`` in the low half
   * - ``cod_in_valid``, ``cod_out_valid``
     - in, out
     - 1
     - code beat valid
   * - ``cod_in_first``, ``cod_out_first``
     - in, out
     - 1
     - first beat of a code
   * - ``cod_in_part``, ``cod_out_part``
     - in, out
     - 2
     - partition that takes the code
   * - ``cod_in_data``, ``cod_out_data``
     - in, out
     - 2
     - two code chips, point ``2m`` in bit 0
   * - ``cfg_in_valid``, ``cfg_out_valid``
     - in, out
     - 1
     - configuration write valid
   * - ``cfg_in_part``, ``cfg_out_part``
     - in, out
     - 2
     - partition written
   * - ``cfg_in_addr``, ``cfg_out_addr``
     - in, out
     - 3
     - register
   * - ``cfg_in_data``, ``cfg_out_data``
     - in, out
     - 32
     - value
   * - ``pk_in_valid``, ``pk_out_valid``
     - in (east), out (west)
     - 1
     - record valid
   * - ``pk_in_data``, ``pk_out_data``
     - in (east), out (west)
     - 64
     - record

Partition configuration
-----------------------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
   * - 0
     - ``DOPPLER``
     - 31:0 NCO word of the bin
   * - 1
     - ``SHIFTS``
     - 10:0 forward, 21:11 inverse, 25:22 product shift
   * - 2
     - ``CODE_SHIFT``
     - 10:0
   * - 3
     - ``JOB``
     - 1:0 kind (0 code, 1 window, 2 abort); 2 lane; 3 first window of the bin;
       4 last window of the bin; 13:8 tag
   * - 4 to 7
     - none
     - ignored

The registers other than ``JOB`` have no reset value. The top writes
``CODE_SHIFT`` before every code job and ``DOPPLER`` and ``SHIFTS`` before
every window job. A write to ``JOB`` starts a job, and the other registers are
taken at that write. ``JOB`` kind 3 does nothing and gives no
record. A partition runs one job at a time and the top writes ``JOB`` only to
an idle partition, with one exception: an abort may be written to a partition
that waits for a window. Every job ends with exactly one peak-chain record.

* A code job takes the 1,024 code beats that follow with ``cod_in_part`` equal
  to ``part_id``, the first having ``cod_in_first`` high. It transforms them,
  conjugates the result into ``u_ram_code`` and reports.
* A window job takes the next window on its lane whose first beat arrives
  after the job, wipes it off, correlates it and adds it into ``u_ram_mag``
  (or writes it there for a first window). For a last window it reports the
  peak and mean, else a plain completion.
* An abort ends a window job that has not yet seen its first beat, and is
  ignored otherwise. An abort that arrives with the first beat is ignored. An abort has no record of its own. The window job
  reports once, with its own tag: aborted (kind 3), or as usual. After an
  aborted job ``u_ram_mag`` is undefined, so the next window job of that
  partition is the first of a bin.

Samples and configuration travel the same number of registers to every
partition, so a window job written in cycle ``t`` at the top takes the first
window whose first beat leaves the top after cycle ``t``.

Peak records
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind: 0 code done, 1 window done, 2 peak, 3 aborted
   * - 61:60
     - partition
   * - 59:54
     - tag of the job
   * - 53:30
     - peak magnitude (``sum >> 8``), kind 2 only, else 0
   * - 29:19
     - peak lag ``L``, 0 to 2,047, kind 2 only, else 0
   * - 18:0
     - mean magnitude ``>> 8``, clamped to 2^19 - 1, kind 2 only, else 0

A partition registers the record from the east each cycle. Its own record
waits in a one-entry buffer and goes west only in a cycle when no record
arrives from the east. The table therefore takes records in any order.

Partition datapath
------------------

The arithmetic is exact; the reference model follows it bit for bit. ``>>>``
is an arithmetic shift (a floor), and ``sat16`` clamps to -32,768 and 32,767.
A complex point is ``{im[15:0], re[15:0]}`` and memory word ``j`` holds points
``2j`` (bits 31:0) and ``2j+1``.

CORDIC
~~~~~~

Angles are 20-bit signed binary turns (2^20 is one turn). The rotator takes
``(x, y, z)`` as 18-bit, 18-bit and 20-bit signed values. If bits 19 and 18
of ``z`` differ, it first negates ``x`` and ``y`` and adds 2^19 to ``z``
modulo 2^20. Then for ``i`` = 0 to 15, with ``d`` = +1 when ``z >= 0`` and -1
otherwise::

   x' = x - d * (y >>> i)
   y' = y + d * (x >>> i)
   z' = z - d * A[i]

where ``A`` = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
163, 81, 41, 20, 10, 5. The result is the final ``x`` and ``y`` clamped by
``sat16``. During the iterations ``x`` and ``y`` wrap at 18 bits, which no
legal input reaches. Its gain is 1.6468.

Twiddles
~~~~~~~~

``W(e)`` for ``e`` = 0 to 1,023 stands for exp(-j 2 pi e / 2048) times
2^14. With ``f = e mod 512`` the rotator is given ``x`` = 9,949, ``y`` = 0 and
``z = -(f * 512)``, and returns ``(c, s)``. For ``e < 512``, ``W = c + js``;
otherwise ``W = s - jc``.

Wipe-off
~~~~~~~~

The NCO phase starts at 0 with the first sample of each window and adds
``DOPPLER`` for every sample: ``P(n) = n * DOPPLER`` modulo 2^32. Sample ``n``
``(I, Q)`` goes to the rotator as ``x = I * 64``, ``y = Q * 64`` and
``z = -(P(n) >> 12)`` modulo 2^20; the result is the point ``w(n)``. Each beat
gives ``w(2m)`` and ``w(2m+1)``, written as word ``m`` of ``u_ram_ping``.

Code input
~~~~~~~~~~

Code point ``n`` is ``(8192, 0)`` for chip 0 and ``(-8192, 0)`` for chip 1.

Forward transform
~~~~~~~~~~~~~~~~~

Eleven stages ``s`` = 0 to 10, each over ``k`` = 0 to 1,023, from array ``x``
to array ``y``::

   a = x[k]            b = x[k + 1024]
   e = ((k >> s) << s) mod 1024
   u = a + b           v = (a - b) * W(e)
   y[2k] = h(u)        y[2k + 1] = h(v)

A product ``(p + jq) * (c + js)`` is ``((p*c - q*s) >>> 14) + j((p*s + q*c) >>> 14)``.
``h`` halves each part (``>>> 1``) when bit ``s`` of the stage mask is set,
then applies ``sat16``. The output is in bit-reversed order. The code
transform uses ``CODE_SHIFT`` and stores ``(re, -im)`` with ``sat16`` in
``u_ram_code``; the data transform uses the forward mask.

Inverse transform
~~~~~~~~~~~~~~~~~

Stage 0 first multiplies every point by the stored code point at the same
index: ``(p + jq) * (c + jd)`` is ``sat16((p*c - q*d) >>> S) + j sat16((p*d +
q*c) >>> S)`` with ``S`` the product shift. Then eleven stages ``s`` = 0 to
10, with ``t = 10 - s``::

   a = x[2k]           b = x[2k + 1] * conj(W(e))
   e = ((k >> t) << t) mod 1024
   y[k] = h(a + b)     y[k + 1024] = h(a - b)

with the inverse mask for ``h``. ``(p + jq) * conj(c + js)`` is
``((p*c + q*s) >>> 14) + j((q*c - p*s) >>> 14)``. The output ``z[n]`` is in
natural order: ``n`` is the lag.

Magnitude sum
~~~~~~~~~~~~~

``m(n) = (re^2 + im^2) >> 4`` of ``z[n]``, at most 2^27. In the first window
of a bin ``sum(n) = m(n)``; in later windows ``sum(n) = min(sum(n) + m(n),
2^32 - 1)``. In the last window the peak is the largest ``sum(n)``, the
lowest ``n`` on a tie, and the mean is ``(sum(0) + ... + sum(2047)) >> 11``.

Memory use
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
   * - load
     - none
     - ``u_ram_ping``
   * - forward stage ``s``
     - ping if ``s`` is even, else pong
     - the other one; the code transform's stage 10 writes ``u_ram_code``
   * - inverse stage ``s``
     - pong if ``s`` is even, else ping; stage 0 also ``u_ram_code``
     - the other one
   * - magnitude
     - ``u_ram_ping``
     - ``u_ram_mag`` (read, then write)

Forward stages read words ``j`` and ``j + 512`` and write words ``2j`` and
``2j + 1`` for butterflies ``2j`` and ``2j + 1``. Inverse stages read words
``2j`` and ``2j + 1`` and write words ``j`` and ``j + 512``.
