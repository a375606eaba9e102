Integration notes
=================

Allegheny-ACQ is delivered as one hard block, ``acq``, a strip with a 4:1
outline that sits between the tracking channels to the north and the CPU
subsystem to the south, with the L5 and S front ends to the west. Inside it
the search partition ``search`` is placed four times as a hardened abstract
(``u_search_0`` to ``u_search_3``, west to east). Its ports, registers and
records are given in the Interface, and its design in the Specification.

Hand-off views
--------------

``make handoff`` collects the views of the head's layouts below in
``build/handoff/``, with a ``SHA256SUMS`` list of every file in it and a
``RELEASE`` file that names the release. The target first compares each
layout's final DEF with the one that its sign-off run judged, and stops if
they differ, so every view belongs to a signed-off layout. The parasitics
come from those sign-off runs, which extract each corner on its own.
Every release builds from its own commit, which the README names.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - Files
     - Made by
   * - top GDS, with the four partitions and the kit's cells and SRAMs merged in
     - ``acq/acq.gds``
     - ``make acq-final``, judged by the top's sign-off run
   * - top abstract (LEF)
     - ``acq/acq.lef``
     - ``make acq-abstract``, from the same layout
   * - top timing models (Liberty)
     - ``acq/acq_slow.lib``, ``acq_typ.lib``, ``acq_fast.lib``
     - ``make acq-abstract``, on that sign-off run's parasitics
   * - top netlist (Verilog)
     - ``acq/acq.v``, the partitions as instances of ``search``
     - ``make acq-final``
   * - top parasitics (SPEF)
     - ``acq/acq_slow_1p08V_125C.spef``, ``acq_typ_1p20V_25C.spef``,
       ``acq_fast_1p32V_m40C.spef``
     - the top's sign-off run
   * - top constraints (SDC)
     - ``acq/acq_func.sdc``, ``acq/acq_shift.sdc``
     - ``make handoff-constraints``, on the signed-off layouts
   * - partition GDS, abstract (LEF) and timing models (Liberty)
     - ``search/search.gds``, ``search.lef``, ``search_slow.lib``,
       ``search_typ.lib``, ``search_fast.lib``
     - ``make search-final``, judged by the partition's sign-off run
   * - partition netlist, parasitics and constraints
     - ``search/search.v``, ``search_<corner>.spef``, ``search_func.sdc``,
       ``search_shift.sdc``
     - ``make search-final``, the partition's sign-off run and ``make
       handoff-constraints``
   * - band clock stop and restart simulation of the top's netlist
     - ``acq/stop_restart_netlist.log``
     - ``make stop-restart-netlist``

Release 1.0's views were built by its release run, a clean checkout of
c91e69e, and release 1.1's by its own, a clean checkout of fad0b38. Release
1.1 kept release 1.0's pin shapes, pin order and outline. Release 2.0 keeps
them too: the SRAM channels lie inside both outlines, and the partition's
pins and the top's port sides are unchanged, so a chip built around an
earlier abstract takes 2.0's without change. 2.0's views were built by
``make stop-restart-netlist`` and ``make handoff RELEASE=1`` after its
release run, in the same clean checkout of 4a0eb71; the run record
"Release 2.0", section "Hand-off", lists their checksums.

Release 2.1 is a metal-only change of 2.0's top, whose masks differ from
2.0's only in Metal1 to Metal5 and Via1 to Via4 of the top; its abstract
came out equal to 2.0's file. 2.1's views were built by ``make
eco-stop-restart-netlist`` and ``make handoff RELEASE=1`` after its release
run, in the same clean checkout of e2535a3; the run record "Release 2.1",
section "Hand-off", lists their checksums. The head no longer builds them.

Release 3.0 lays the top out again with the partition as released. Its
top is 7,854.72 x 1,961.82 um and still 4:1, three rows taller and 48.48 um
longer than release 2.x's, because its content grew (Specification,
"Outline"). Every port keeps its side, but the pins lie elsewhere along
their edges, placed anew for the new netlist and outline, and ``core_clk``
stays at the middle of the south edge, at x = 3,927.36 um. A chip built
around 2.x's abstract must take 3.0's. 3.0's views were built by ``make
stop-restart-netlist``, beside its release run, and ``make handoff
RELEASE=1`` after it, in the same clean checkout of 4b08577; the run record "Release 3.0",
section "Hand-off", lists their checksums.

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The kit characterizes the SRAMs' fast view at -55 C, and
that view stands in at the fast corner. ``make handoff RELEASE=1`` also
requires the stop and restart log, newer than both netlists and ending in a
pass. Without ``RELEASE`` a missing log is left out with a note.

Timing models
~~~~~~~~~~~~~

Each model is written in a layout session of its own, with only that corner
loaded, because a fast model written beside the slow libraries takes the
slow corner's clock-to-output and hides hold misses at the chip. The models
come from the functional constraints without their driving cells, which
would otherwise count the clock port's driver into every arc. ``test_mode``
and ``scan_en`` are therefore held at 0 and have no arcs. The flow's
constraints, which leave them free, were not used, because a model keeps no
path exception given with ``-to``. The band and APB inputs would then have
been checked against ``core_clk`` through the test clock muxes. Scan shift
at the chip is timed on the netlist with its parasitics and the ``shift``
constraints.

Each clock pin carries the block's own insertion delay as its minimum and
maximum clock tree path, so the chip's tree can allow for it. On the layout of
release 1.0 these are 2.20 ns and 2.55 ns for ``core_clk`` at the slow corner
and the smallest input slew.

Constraints
~~~~~~~~~~~

The project's constraints take their port budgets from a Tcl file of the
sign-off command, whose ``at_mean_arrival`` names the register nearest the
mean clock arrival as the reference pin of each delay. The hand-off files
hold the result with every value written out, so they read in any timer
without that file. They are written by the timer from the final layout with
the sign-off parasitics of all three corners loaded. The reference register
is then the one nearest the mean at every corner, so one file serves all
corners. Sign-off, which
times one corner a session, names the register nearest that corner's mean.
On the layouts of 1f44cad the two registers lay about 2 ps apart in clock
arrival at each corner, so the budgets differ by as much. The files also set
every clock as propagated, since the trees are built.

``make handoff-constraints`` reads each resolved file back in a new session
and compares it with the original at the slow and fast corners: the worst
setup and hold slack of all paths, of the paths from the inputs and of the
paths to the outputs, to 0.1 ps, and the constraints as the timer writes them
back, line by line. Any difference fails the target. ``make
handoff-constraints-bad`` raises the core clock's setup uncertainty by
0.1 ns in a copy and must see that check fail.

Pins
----

Every signal pin stands on the die edge. Pins on the north and south edges
are on Metal2 and Metal4, those on the west edge on Metal3 and Metal5, and
``core_clk`` is on Metal4. The north and south pins lie over the front-end
region east of the ring SRAM columns, and the exact places are those of the
abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 40

   * - Edge
     - Ports
     - Pins
     - Timing
   * - west
     - ``l5_clk``, ``l5_i``, ``l5_q``, ``s_clk``, ``s_i``, ``s_q``
     - 10
     - data 3 ns to 27 ns after the band clock's rising edge at the pin
   * - north, above the front-end region
     - ``res_valid``, ``res_ready``, ``res_data``
     - 66
     - 3.8 ns input and output delay, ``core_clk``
   * - south, below the front-end region
     - ``apb_*``
     - 81
     - 10 ns input and 9 ns output delay, ``apb_clk``
   * - south, below the front-end region
     - ``rs_*``, ``irq``
     - 24
     - 4.8 ns input and output delay, ``core_clk``
   * - south
     - ``core_clk`` at the middle of the edge, ``apb_clk`` and the four
       resets below the front-end region
     - 6
     - from their pads, resets asynchronous
   * - south, below the front-end region
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - 40% of the shift period

Every budget except the band data counts from the mean clock arrival at the
block's port registers, so the block's own clock insertion is inside the
timing models and the chip times these ports with them. The band data count
from the band clock at the pin. Inputs are assumed driven by a
``sg13g2_buf_4`` and outputs to load 20 fF, and clock inputs driven by a
``sg13g2_buf_8``. Minimum input and output delays are 0 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Clock
     - Source
     - Period
     - Insertion and skew inside the block
   * - ``core_clk``
     - pad
     - 9.524 ns (105 MHz)
     - at most 6.0 ns to any flop or SRAM pin, skew at most 0.7 ns
   * - ``l5_clk``, ``s_clk``
     - each forwarded from its front end with its data
     - 61.035 ns (16.384 MHz)
     - at most 3.5 ns, skew at most 0.5 ns
   * - ``apb_clk``
     - pad
     - 20 ns (50 MHz)
     - at most 3.5 ns, skew at most 0.5 ns

All four clocks are asynchronous to each other, and no clock leaves the
block. A band clock may stop at any phase and restart after any time. For
scan, ``test_mode`` high puts every domain on ``core_clk``, which then runs
at 25 MHz. ``l5_clk``, ``s_clk`` and ``apb_clk`` are unused in that mode and
the resets are held inactive inside.

The four resets are active low and asynchronous, and each may be driven from
any source. They assert at once and are released inside the block through a
two-flop synchronizer of their own domain. Each must be held low for at least
the time below (Interface, section "Resets").

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles and 3 ``apb_clk`` cycles, whichever is longer
   * - ``l5_rst_n``, ``s_rst_n``
     - 4 cycles of the band clock, or 100 ns while that clock is stopped
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles

A band reset may be held for as long as its band is powered down.

Power
-----

The block's supply pins are its power ring and the ends of its TopMetal2
straps. The ring runs round the core on TopMetal1 (west and east sides) and
TopMetal2 (north and south sides), 5 um wide with 2 um between VDD and VSS.
The TopMetal2 straps, 12 um wide, run east to west over the whole strip with
VDD and VSS alternating every 37.8 um, and their pins are the 12 um at each
end where they cross the ring's west and east sides. The chip grid must join
the ring on all four sides and every strap end: no layer lies above
TopMetal2, so the grid inside can be reached nowhere else. The drop was
analysed with the block fed at its TopMetal2 pins alone, that is the north
and south sides of the ring and the strap ends.

Inside, the top's grid has Metal1 rails, TopMetal1 straps in the front-end
region and the channels, and the TopMetal2 straps, with a TopMetal1 and
TopMetal2 ring round the core. Each partition has Metal1 rails with Metal5
and TopMetal1 straps, and its TopMetal1 straps are its supply pins, joined
from the top's TopMetal2. The block uses every layer up to TopMetal2, and the
abstract blocks them all over the die, so nothing of the chip may be routed
over it. At both levels the TopMetal1 straps are offset so that a VDD strap
crosses the short VDD! pins of every quarter-turned SRAM, and every supply
pin shape of the 20 SRAMs carries a via of the grid.

The static IR drop limit of 3% of the supply is shared between the levels,
since their drops add: 1.5% in the top, from its ring and strap-end pins down to
the partitions' TopMetal1 pins, and 1.5% in each partition from there. Each level
is signed off against its own share: in release 1.0 the top reads 0.629%
and the partition 0.087%. The chip's own drop to the block's pins comes on
top of the 3%.

Partition abstract
------------------

The partition is hardened once. The top places its abstract four times and
routes its own signals round it, in the 40 um channels and the trunk channel
below, because the abstract blocks every layer that the partition uses
(Metal1 to TopMetal1). Only TopMetal2, the top's power, runs over it.

The partition's timing models are also written one corner a session, from
the partition's flow constraints without driving cells, so that the top's
flow times the shift paths through them as well. The top is placed against
the model of the placed partition, and from the clock tree on every stage
reads the routed partition's model at each corner. The top's sign-off run
reads the same models. Paths that cross a partition's edge are checked once
more flat, with both levels' netlists and parasitics (``make
flat-timing``), and so are the clock trees (``make clock-tree``). The
partition's models rest on the flow's own extraction, not on the sign-off
run's corner extraction.

Band clock stop
---------------

A front end may stop its band clock at any phase and restart it after any
time, for example when its band powers down. Seen from outside:

* The block marks the band stopped about 67 core cycles (0.64 us) after the
  last ring word is written, sets its ``STATUS`` bits and raises ``irq`` if
  enabled. Holding the band's reset marks it stopped at once.
* The other band, and searches on it, go on at full rate.
* Capture resumes at the first band edge after the restart, and the band is
  seen running again within one ring word (8 band cycles). Searches of that
  band start again on fresh windows, and ``WINDOWS`` counts from 0.
* A candidate whose other band is stopped is reported with ``check`` = 2, or
  searched again on its home band if the stop came while it waited for a
  check (Interface, "Band stops").

Security module
---------------

The restricted-service code stream is a request protocol. The block raises
``rs_req`` with a satellite, band and tag, and takes only the 128 beats that
start with ``rs_first`` and carry that tag. Every rise of ``rs_req`` is a new
request, and the security module must answer it from chip 0 with
``rs_first`` high, whatever its tag. A fall of ``rs_req`` before its code is
taken withdraws the request, and the module must drop that code. A core reset
does this, and tags restart from 0 after it, so the first new request can
carry the tag of the one withdrawn. The protocol is given in the Interface, section
"Restricted-service code stream".

What was not checked
--------------------

* The decks' density rules, at either level. The blocks carry filler cells
  but no metal or active fill, and density is judged after fill, which the
  chip adds over the whole die.
* The kit's extra DRC rules on the tops of releases 2.0 and 3.0. A release
  run of this size leaves them out. They ran on release 2.1's top (862 rules, 0 markers, 1 h
  46 min single-threaded, 6.4 GB at most), with the partitions and SRAMs as
  black boxes, and on the partition in its own whole run; 2.1's top differs
  from 2.0's only in Metal1 to Metal5 and Via1 to Via4 (run record "Release
  2.1", "Extra-rule DRC").
* The inside of the SRAM macros. They are the kit's black boxes in DRC and
  LVS, where their pins and the spacing to their metal are checked.
* Scan capture in simulation. The project's scan shift check covers shift
  through every chain.
* The top's timing models against the netlist that they stand for. They were
  read back in the layout tool and in OpenSTA, but no path through them was
  compared with the same path timed on the netlist and its parasitics.

The list of open items is kept in ``signoff/pending``. Sizes and timing
figures in the Specification that are marked as estimates are replaced by
the measured ones in the README and in ``runs/``.
