The project's own checks
========================

These are the checks that the sign-off command does not make. Each was seen
to fail once on a planted fault, kept in ``tests/cases/``. The figures below
come from runs on the routed layouts of both levels built by make from the
frozen RTL (commit 99074dc), with the flow of commit 7e354a9.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Result
     - Planted fault, and what it gave
   * - four-state reset, both levels, three seeds
     - ``four-state``
     - pass, no control output unknown after reset
     - ``four-state-bad``: a register without its reset shows X on
       ``pk_out_valid`` and on ``irq``
   * - scan shift through every partition chain
     - ``scan-shift``
     - pass, 8 chains of 340 or 341 flops
     - ``scan-shift-bad``: a cut chain 3 is flagged
   * - floorplan and scan targets
     - ``search-check-floorplan``, ``acq-check-floorplan``
     - pass at both levels
     - ``check-floorplan-fails``: five planted faults found
   * - flat timing across the hierarchy
     - ``flat-timing``
     - pass, see below
     - ``flat-timing-bad``: partition parasitics four times too heavy give
       -8.933 ns
   * - flat insertion and skew
     - ``clock-tree``
     - pass, see below
     - ``clock-tree-bad``: a delay cell as one partition's tap gives 0.673 ns
       of tap skew

Flat timing reads the top's netlist with each partition instance linked to
the partition's routed netlist and its own parasitics. The partition's come
from its sign-off run's extraction. The top's come from the flow's one
extraction of the rebuilt top (commit 7e354a9, with net names of its own in
the scan-enable and reset trees), because its sign-off layout differs from
that rebuild by those names.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - +0.638 ns
     - +0.337 ns
   * - func, fast
     - +3.265 ns
     - +0.090 ns
   * - shift, slow
     - +12.178 ns
     - +0.294 ns
   * - shift, fast
     - +18.576 ns
     - +0.091 ns

The worst func path is inside the top's scheduler, the same one the top's
sign-off timing reports. The worst hold path runs from ``scan_in[7]`` into
the register file.

.. list-table::
   :header-rows: 1

   * - Clock and region
     - Insertion, slow
     - Skew, slow
     - Skew, fast
     - Limit
   * - ``core_clk``, all 17,467 flops and 20 SRAM pins
     - 2.495 ns
     - 0.275 ns
     - 0.141 ns
     - 6.0 ns, 0.7 ns
   * - front-end region
     - 2.451 ns
     - 0.134 ns
     - 0.056 ns
     - 0.2 ns
   * - inside each partition
     - 2.436 to 2.495 ns
     - 0.216 ns
     - 0.108 ns
     - 0.3 ns
   * - between the partition taps
     - 1.493 to 1.551 ns
     - 0.058 ns
     - 0.033 ns
     - 0.2 ns
   * - ``l5_clk``
     - 0.714 ns
     - 0.025 ns
     - 0.012 ns
     - 3.5 ns, 0.5 ns
   * - ``s_clk``
     - 0.914 ns
     - 0.040 ns
     - 0.020 ns
     - 3.5 ns, 0.5 ns
   * - ``apb_clk``
     - 0.830 ns
     - 0.014 ns
     - 0.010 ns
     - 3.5 ns, 0.5 ns

What is not covered: the scan shift check traces the partition's chains
only, since the top's chains run through the four partitions and the tracer
does not follow them into the partition netlist, so the top's eight chains
have not been flushed in simulation. The four-state check reads outputs only
and follows the RTL simulator's handling of X in branches. Flat timing leaves
out pulse width, slew and capacitance. The clock-tree check skips the 278
``core_clk`` pins behind the test clock muxes, which the func constraints
hold to their own clocks.
