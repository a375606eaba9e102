Integration notes
=================

Allegheny-ACQ is delivered as one hard block, ``acq``, a strip with a 4:1
outline that sits between the tracking channels to the north and the CPU
subsystem to the south, with the L5 and S front ends to the west. Inside it
the search partition ``search`` is placed four times as a hardened abstract.
Its ports, registers and records are given in the Interface document, and
its design in the Specification.

Hand-off views
--------------

The hand-off consists of these views, each built by the Makefile from a clean
checkout. None has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - top GDS
     - the whole block with the four partitions merged in
   * - top abstract (LEF)
     - outline, pins and blockages of ``acq``
   * - top timing views (Liberty)
     - slow (1.08 V, 125 C), typical and fast corners
   * - netlist (Verilog)
     - the top with the partitions as instances of ``search``
   * - parasitics (SPEF)
     - per level and per corner, from extraction
   * - constraints (SDC)
     - the ``func`` and ``shift`` modes for each level
   * - partition abstract (LEF) and timing views (Liberty)
     - ``search`` at the same corners, as used inside the top

Pins
----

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
     - ``core_clk`` (middle of the edge), ``apb_clk``, the four resets
     - 6
     - from their pads, resets asynchronous
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, and ``scan_out`` under
       ``u_search_3``
     - 18
     - 40% of the shift period

Every budget except the band data counts from the mean clock arrival at the
block's port registers, so the block's own clock insertion is inside the
timing views and the chip times these ports with them. The band data count
from the band clock at the pin. Inputs are assumed driven by a
``sg13g2_buf_4`` and outputs to load 20 fF, and clock inputs driven by a
``sg13g2_buf_8``. Minimum input and output delays are 0 ns.

Clocks and resets
-----------------

``core_clk`` (105 MHz) and ``apb_clk`` (50 MHz) come from pads. ``l5_clk``
and ``s_clk`` (16.384 MHz) are forwarded from the front ends, each with its
data. All four are asynchronous to each other and no clock leaves the block.
Inside, ``core_clk`` reaches every flop and SRAM pin within 6.0 ns and the
other clocks within 3.5 ns.

The four resets are active low and asynchronous, and each may be driven from
any source. They assert at once and are released inside the block through a
synchronizer of their own domain. Their minimum lengths are in the Interface,
section "Resets". A band reset may be held for as long as its band is powered
down.

For scan, ``test_mode`` high puts every domain on ``core_clk``, which then
runs at 25 MHz. ``l5_clk``, ``s_clk`` and ``apb_clk`` are unused in that
mode and the resets are held inactive inside.

Power
-----

The block's supply pins are its TopMetal2 straps, which run east to west over
the whole strip. The chip grid connects to them on TopMetal2. The block uses
every layer up to TopMetal2, so nothing of the chip may be routed over it.
The static IR drop inside the block, top and partitions together, stays
within 3% of the supply measured from these pins. The chip's own drop to the
pins comes on top of that.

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
start with ``rs_first`` and carry that tag. The security module must begin a
code for every new tag, and it must accept that ``rs_req`` falls during a
core reset. The protocol is given in the Interface, section
"Restricted-service code stream".

Open items
----------

The list of open items is kept in ``signoff/pending`` and is empty. ``make
handoff`` builds every view listed above into ``build/handoff/``, and both
levels are signed off, so the views are those of the signed-off layouts.
The top's DRC was run without the kit's extra rules. Sizes and timing
figures in the specification that are marked as estimates are replaced by
the measured ones in the README and in ``runs/``.
