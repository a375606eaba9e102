The project's own checks
========================

These are the checks that the sign-off command does not make. Each was seen
to fail once on a planted fault, kept in ``tests/cases/``. The figures below
come from runs on the routed layouts of both levels built from commit
99074dc (the top around the partition's views), made between commits
48d4d98 and c3fd170, whose changes to the scripts do not touch these
layouts.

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
the partition's routed netlist and its own parasitics, both from the
sign-off runs' extraction.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - +0.633 ns
     - +0.334 ns
   * - func, fast
     - +3.317 ns
     - +0.066 ns
   * - shift, slow
     - +11.784 ns
     - +0.280 ns
   * - shift, fast
     - +18.665 ns
     - +0.066 ns

The worst func path is inside the top's scheduler, the same one the top's
sign-off timing reports. The worst hold path runs from ``scan_in[7]`` into
the register file. Of the paths that cross a partition boundary, the worst
hold is from ``u_search_0``'s peak record into the scheduler, +0.26 ns at the
fast corner.

.. list-table::
   :header-rows: 1

   * - Clock and region
     - Insertion, slow
     - Skew, slow
     - Skew, fast
     - Limit
   * - ``core_clk``, all 17,467 flops and 20 SRAM pins
     - 2.645 ns
     - 0.309 ns
     - 0.145 ns
     - 6.0 ns, 0.7 ns
   * - front-end region
     - 2.645 ns
     - 0.140 ns
     - 0.076 ns
     - 0.2 ns
   * - inside each partition
     -
     - 0.216 ns
     - 0.108 ns
     - 0.3 ns
   * - between the partition taps
     - 1.608 to 1.662 ns
     - 0.055 ns
     - 0.037 ns
     - 0.2 ns
   * - ``l5_clk``
     - 0.739 ns
     - 0.024 ns
     - 0.014 ns
     - 3.5 ns, 0.5 ns
   * - ``s_clk``
     - 0.972 ns
     - 0.040 ns
     - 0.022 ns
     - 3.5 ns, 0.5 ns
   * - ``apb_clk``
     - 0.892 ns
     - 0.022 ns
     - 0.018 ns
     - 3.5 ns, 0.5 ns

What is not covered: the scan shift check traces the partition's chains
only, since the top's chains run through the four partitions and the tracer
does not follow them into the partition netlist, so the top's eight chains
have not been flushed in simulation. The four-state check reads outputs only
and follows the RTL simulator's handling of X in branches. Flat timing leaves
out pulse width, slew and capacitance. The clock-tree check skips the 278
``core_clk`` pins behind the test clock muxes, which the func constraints
hold to their own clocks.
