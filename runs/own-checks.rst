The project's own checks
========================

At release 1.0
--------------

The release run was ``make signoff SIGNOFF_ARGS="-j 14 --release"`` from a
clean checkout of commit c91e69e, alone on the machine, in 66 minutes. It
rebuilt both levels from RTL to GDS, and both sign-off runs passed with the
release bars, their figures within the recorded ones:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 460 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS search: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      3 of 3 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, faults

Every check below then ran in the same run, on the layouts that it rebuilt
and with the parasitics of its own sign-off runs, and each planted fault
still failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Planted fault
   * - ``four-state``
     - pass, both levels, three seeds
     - caught at both levels
   * - ``scan-shift``
     - pass, partition 8 chains of 340 or 341, top 8 chains through the
       partitions
     - a cut chain 3 caught at each level
   * - ``search-check-floorplan-final``, ``acq-check-floorplan-final``
     - pass, 53.2% and 52.1% routed, top 4.002:1, every supply pin shape of
       the 20 SRAMs joined by the grid
     - ``check-floorplan-fails`` finds 7 faults, among them the SRAM whose
       grid vias were removed (68 of 200 shapes joined);
       ``check-floorplan-old-outline`` fails the aspect (4.536:1) and the
       utilization (50.3%)
   * - ``flat-timing``
     - pass: func +0.675 ns setup slow, +0.040 ns hold fast; shift
       +13.779 ns and +0.037 ns
     - heavy partition parasitics give -10.288 ns
   * - ``clock-tree``
     - pass: ``core_clk`` 2.639 ns, skew 0.293 ns (partition 0.198, taps
       0.025, front end 0.180 ns); other clocks at most 1.152 ns and
       0.114 ns
     - a delay cell as a tap gives taps 0.919 ns apart
   * - ``antenna-strict``
     - pass, 0 markers on the top's merged GDS (31 rules)
     - the partition's GDS without its 191 diodes gives 24 markers on Metal5
       and above
   * - ``stop-restart-netlist``
     - pass, 18 stops on the release run's netlists, resume within 8 band
       cycles (and 8 on the RTL)
     - ``stop-restart-bad`` fails on each of three planted faults
       (``runs/stop-restart.rst``)

At the 4:1 outline
------------------

Every check below ran again on the layouts signed off at the 4:1 outline
(partition of commit cb80aed, top of commit 30fde72), with the parasitics
of those sign-off runs, and each planted fault still failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Planted fault
   * - ``four-state``
     - pass, both levels, three seeds
     - caught at both levels
   * - ``scan-shift``
     - pass, partition 8 chains of 340 or 341, top 8 chains through the
       partitions
     - a cut chain 3 caught at each level
   * - ``search-check-floorplan-final``, ``acq-check-floorplan-final``
     - pass, 53.2% and 52.0% routed, top 4.002:1
     - ``check-floorplan-fails`` finds 5 faults; ``check-floorplan-old-outline``
       fails the aspect (4.536:1) and the utilization (50.2%)
   * - ``flat-timing``
     - pass: func +0.536 ns setup slow, +0.080 ns hold fast; shift
       +13.146 ns and +0.080 ns
     - heavy partition parasitics give -11.412 ns
   * - ``clock-tree``
     - pass: ``core_clk`` 2.629 ns, skew 0.362 ns (partition 0.214, taps
       0.104, front end 0.187 ns); other clocks at most 1.117 ns and
       0.056 ns
     - a delay cell as a tap gives taps 0.823 ns apart
   * - ``antenna-strict``
     - pass, 0 markers on the top's merged GDS (31 rules)
     - the partition's GDS without its 190 diodes gives 24 markers on Metal5
       and above
   * - ``stop-restart-netlist``
     - pass, 18 stops, resume within 8 band cycles
     - ``stop-restart-bad`` fails on each of three planted faults
       (``runs/stop-restart.rst``)

Earlier runs
------------

These are the checks that the sign-off command does not make. Each was seen
to fail once on a planted fault, kept in ``tests/cases/``. The figures below
come from runs on the routed layouts built by make: the partition's from the
RTL of commit 99074dc, the top's from the flow and RTL of commit 0868250,
with the parasitics of that top's whole sign-off run. After the build
folder was rebuilt from empty, every check here ran again on commit 1f44cad
with the parasitics of that commit's signed-off run, and gave the same
figures to the picosecond and the same planted-fault results.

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
   * - scan shift through every chain, partition alone and top through its
       partitions
     - ``scan-shift``
     - pass; partition 8 chains of 340 or 341 flops, top 8 chains of 2,215 or
       2,220 flops (4 partitions and 855 or 856 of the top's own)
     - ``scan-shift-bad``: a cut chain 3 is flagged at each level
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
     - ``clock-tree-bad``: a delay cell as one partition's tap gives 0.784 ns
       of tap skew
   * - strict antenna deck on the top's merged GDS
     - ``antenna-strict``
     - pass, no marker (see below for the run)
     - ``antenna-strict-bad``: the partition's GDS without its 190 diodes
       gives 18 markers on Metal5 and above

Flat timing reads the top's netlist with each partition instance linked to
the partition's routed netlist and its own parasitics, each level's from its
sign-off run's extraction at each corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, slow
     - +0.638 ns
     - +0.303 ns
   * - func, fast
     - +3.062 ns
     - +0.072 ns
   * - shift, slow
     - +14.005 ns
     - +0.198 ns
   * - shift, fast
     - +19.402 ns
     - +0.084 ns

The worst func setup slack, +0.638 ns, is within a picosecond of the
partition's own sign-off figure. The worst core_clk paths across a partition
boundary keep 3.18 ns of setup slack and 0.69 ns of hold slack at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Clock and region
     - Insertion, slow
     - Skew, slow
     - Skew, fast
     - Limit
   * - ``core_clk``, all 17,471 flops and 20 SRAM pins
     - 2.611 ns
     - 0.332 ns
     - 0.182 ns
     - 6.0 ns, 0.7 ns
   * - front-end region
     - 2.569 ns
     - 0.181 ns
     - 0.110 ns
     - 0.2 ns
   * - inside each partition
     - 2.494 to 2.611 ns
     - 0.216 ns
     - 0.108 ns
     - 0.3 ns
   * - between the partition taps
     - 1.550 to 1.666 ns
     - 0.115 ns
     - 0.074 ns
     - 0.2 ns
   * - ``l5_clk``
     - 0.878 ns
     - 0.052 ns
     - 0.023 ns
     - 3.5 ns, 0.5 ns
   * - ``s_clk``
     - 1.031 ns
     - 0.064 ns
     - 0.034 ns
     - 3.5 ns, 0.5 ns
   * - ``apb_clk``
     - 0.876 ns
     - 0.022 ns
     - 0.014 ns
     - 3.5 ns, 0.5 ns

The front end's share needed a step of its own. Before it, the same check
read 0.225 ns there on the whole run of commit 6aa4767, while the flow's
nominal extraction read 0.159 ns: branches of long wire come out late at the
sign-off corner. The route stage now puts buffers ahead of the early leaves
(``flow/acq/route.tcl``), and the share reads 0.181 ns, within its 0.2 ns
with little to spare.

The strict antenna deck is the kit's deck, edited at run time so that only
diodes count as protection. It read the top's GDS of commit 6aa4767 in 25
minutes and found no marker; its run on the GDS of commit 0868250 is
recorded in ``runs/acq-signoff.rst``.

What is not covered: the scan shift check shifts only, with the resets held
inactive, and does not simulate capture. Every traced chain is non-inverting,
so the tracer's handling of inverters has not been exercised. The four-state
check reads outputs only and follows the simulator's handling of X in
branches. Flat timing leaves out pulse width, slew and capacitance. The
clock-tree check skips the 278 ``core_clk`` pins behind the test clock
muxes, which the func constraints hold to their own clocks.
