Runs
====

Each row is a run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold, from the flow's own timing unless the
row says sign-off. Overflow is global-route overflow, DRC the router's and
the kit deck's markers, area the level's die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - first synthesis (``first-synthesis.rst``)
     - 4c5c58c, 307ccbb
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 30,913 and 49,639 cells
   * - first placement, partition
     - 42956fa
     - ``search``
     - global placement
     - +0.01 ns
     - 0
     - 
     - 0
     - 
     - 2.822 mm², 52.3%
   * - first placement, top
     - 42956fa
     - ``acq``
     - global placement
     - -2.82 ns
     - -7.18 ns
     - 
     - 
     - 
     - 49.3%
   * - smaller RTL (``first-synthesis.rst``)
     - bf011ce, 2463e1b
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,721 and 37,304 cells
   * - partition sign-off (``search-signoff.rst``)
     - f9aa344
     - ``search``
     - GDS, SIGNOFF PASS
     - +0.639 ns (sign-off)
     - 0
     - +0.103 ns
     - 0
     - 0
     - 2.822 mm², 53.2%
   * - top placement and routing by hand
     - d076d4a
     - ``acq``
     - routed
     - +1.02 ns placed, +0.635 ns routed (sign-off timing)
     - 0
     - +0.073 ns
     - 0 against physical tracks
     - 0
     - 15.37 mm², 50.9%
   * - top sign-off (``acq-signoff.rst``)
     - 80425cd, c3fd170
     - ``acq``
     - GDS, SIGNOFF FAIL
     - see the record
     - 
     - 
     - 
     - 
     - 
   * - partition sign-off after a rebuild (``search-signoff.rst``)
     - 6d67d99
     - ``search``
     - GDS, SIGNOFF PASS
     - +0.639 ns (sign-off)
     - 0
     - +0.103 ns
     - 0
     - 0
     - 2.822 mm², 52.4% placed
   * - top sign-off (``acq-signoff.rst``)
     - 1f44cad
     - ``acq``
     - GDS, SIGNOFF PASS
     - +0.723 ns (sign-off)
     - 0
     - +0.070 ns
     - 0
     - 0
     - 15.37 mm², 50.4% placed
   * - flat checks (``own-checks.rst``)
     - 48d4d98 to 1f44cad
     - both
     - routed
     - +0.633 ns flat
     - 0
     - +0.066 ns flat
     - 
     - 
     - 
   * - partition at 4:1, flow (``reshape.rst``)
     - cb80aed
     - ``search``
     - GDS
     - +0.511 ns
     - 0
     - +0.052 ns
     - 2 tracks
     - 0
     - 2.806 mm², 53.2% routed
   * - top at 4:1, first global route (``reshape.rst``)
     - cb80aed (settings of bcd10ed, tree at 0.12 ns)
     - ``acq``
     - global route, stopped on front-end skew 0.202 ns
     - 
     - 
     - 
     - 433 tracks over the adjusted capacity
     - 
     - 15.23 mm²
   * - partition sign-off at 4:1 (``search-signoff.rst``)
     - bcd10ed
     - ``search``
     - GDS, SIGNOFF PASS
     - +0.429 ns (sign-off)
     - 0
     - +0.121 ns
     - 2 tracks
     - 0
     - 2.806 mm², 53.2% routed
   * - top whole run on the strap-fed grid (``acq-signoff.rst``)
     - 5b9899e
     - ``acq``
     - GDS, stopped for finding F2
     - 
     - 
     - 
     - 
     - 
     - 15.23 mm², 52.0% routed
   * - top whole run on ring pins alone
     - 251ebce
     - ``acq``
     - GDS, stopped: ir read 1.77% on VDD
     - 
     - 
     - 
     - 
     - 
     - 15.23 mm²
   * - top sign-off at 4:1 (``acq-signoff.rst``)
     - 30fde72
     - ``acq``
     - GDS, SIGNOFF PASS
     - +0.537 ns (sign-off)
     - 0
     - +0.080 ns
     - 366 tracks over the adjusted capacity, none short
     - 0
     - 15.23 mm², 52.0% routed
   * - flat checks at 4:1 (``own-checks.rst``)
     - 30fde72
     - both
     - routed
     - +0.536 ns flat
     - 0
     - +0.080 ns flat
     - 
     - 
     - 
   * - top route after the new strap offset (``acq-signoff.rst``)
     - 620cfca
     - ``acq``
     - detailed route, stopped on test-mode skew 0.206 ns
     - 
     - 
     - 
     - 
     - 
     - 15.23 mm²
   * - partition sign-off, every SRAM pin strapped (``search-signoff.rst``)
     - 85eabd3
     - ``search``
     - GDS, SIGNOFF PASS
     - +0.526 ns (sign-off)
     - 0
     - +0.125 ns
     - 1 track, none short
     - 0
     - 2.806 mm², 53.2% routed
   * - top sign-off after the scheduler fix (``acq-signoff.rst``)
     - 1394761
     - ``acq``
     - GDS, SIGNOFF PASS
     - +0.894 ns (sign-off)
     - 0
     - +0.040 ns
     - 614 tracks over the adjusted capacity, none short
     - 0
     - 15.23 mm², 52.1% routed
   * - release 1.0, clean checkout (``own-checks.rst``)
     - c91e69e
     - both
     - GDS, SIGNOFF PASS with the release bars, own checks pass
     - +0.526 and +0.894 ns, +0.675 ns flat
     - 0
     - +0.125 and +0.040 ns, +0.040 ns flat
     - as the two rows above
     - 0
     - as the two rows above
   * - ECO with the table's count alone (``acq-eco.rst``)
     - 7bc0ce3 and a first patch
     - ``acq``, ECO
     - GDS; ``+test=stop_count`` failed in the L5 case
     - +0.894 ns (sign-off)
     - 0
     - +0.040 ns
     - 
     - 0 (router)
     - 15.23 mm², 68 cells added
   * - release 1.1 ECO, own checks (``acq-eco.rst``)
     - 2976b19
     - ``acq``, ECO
     - GDS, own checks pass
     - +0.894 ns (sign-off, timing and layout groups)
     - 0
     - +0.040 ns
     - 
     - 0 (router)
     - 15.23 mm², 104 cells added
   * - release 1.1 ECO, whole run before the partition's (``acq-eco.rst``)
     - 2976b19
     - ``acq``, ECO
     - GDS, SIGNOFF FAIL: drc, lvs and levels want the partition signed off
       in the same build
     - +0.894 ns (sign-off)
     - 0
     - +0.040 ns
     - 
     - 3,208 M1.b markers where the partitions' SRAMs abut, and 16,384
       off-grid pin markers of the kit's SRAMs
     - 15.23 mm²
   * - release 1.1 ECO, whole run (``acq-eco.rst``)
     - 2976b19
     - ``acq``, ECO
     - GDS, SIGNOFF PASS, 31 checks
     - +0.894 ns (sign-off)
     - 0
     - +0.040 ns
     - 
     - 0
     - 15.23 mm², 104 cells added
   * - release 1.1, clean checkout (``acq-eco.rst``)
     - fad0b38
     - both, and the ECO'd top
     - GDS, SIGNOFF PASS with the release bars at all three, own checks pass
     - +0.526, +0.894 and +0.894 ns, +0.675 ns flat
     - 0
     - +0.125, +0.040 and +0.040 ns, +0.040 ns flat
     - as the rows above
     - 0
     - as the rows above, 104 cells added

   * - release 2.0, first top layout (``release-2.0.rst``)
     - 7dfcd5c with timing-driven placement alone
     - ``acq``
     - global route, stopped: front-end skew 0.249 ns over 0.2
     - 
     - 
     - 
     - 2,040
     - 
     - 15.23 mm²
   * - release 2.0, partition whole run (``release-2.0.rst``)
     - 7dfcd5c
     - ``search``
     - GDS, SIGNOFF PASS, 29 checks
     - +0.086 ns (sign-off)
     - 0
     - +0.110 ns
     - 
     - 0
     - 2.81 mm², 53.3%
   * - release 2.0, partition whole run with ``--record``
       (``release-2.0.rst``)
     - fe2d644
     - ``search``
     - GDS, SIGNOFF PASS, 29 checks
     - +0.240 ns (sign-off)
     - 0
     - +0.110 ns
     - 0
     - 0
     - 2.81 mm², 53.3%
   * - release 2.0, top whole run with ``--record`` and own checks
       (``release-2.0.rst``)
     - 4bcc114
     - ``acq``
     - GDS, SIGNOFF PASS, 30 checks; own checks pass
     - +0.765 ns (sign-off), +0.311 ns flat
     - 0
     - +0.075 ns, +0.087 ns flat
     - 290
     - 0
     - 15.23 mm², 52.1%
   * - release 2.0, clean checkout (``release-2.0.rst``)
     - 4a0eb71
     - both
     - GDS, SIGNOFF PASS with the release bars at both, own checks pass
     - +0.240 and +0.765 ns (sign-off), +0.311 ns flat
     - 0
     - +0.110 and +0.075 ns, +0.087 ns flat
     - as the rows above
     - 0
     - 2.81 mm², 53.3%; 15.23 mm², 52.1%
   * - release 2.1, ECO layouts judged by sign-off's frozen, slack and
       electrical checks (``release-2.1.rst``)
     - working states before 8359fe5, not committed
     - ``acq`` ECO
     - GDS
     - +0.032, +0.069, +0.177, +0.204, +0.566 ns (sign-off)
     - 0
     - +0.075 ns
     - 
     - 0
     - 15.23 mm², 52.1%
   * - release 2.1, ECO'd top whole run with ``--record`` and own checks
       (``release-2.1.rst``)
     - 8359fe5
     - ``acq`` ECO
     - GDS, SIGNOFF PASS, 31 checks; own checks pass
     - +0.566 ns (sign-off), +0.311 ns flat
     - 0
     - +0.076 ns, +0.086 ns flat
     - 
     - 0
     - 15.23 mm², 52.1%
   * - release 2.1, clean checkout, with release 2.0 rebuilt
       (``release-2.1.rst``)
     - e2535a3
     - both, and ``acq`` ECO
     - GDS, SIGNOFF PASS with the release bars for ``search``, ``acq`` and
       ``acq`` ECO; own checks pass
     - +0.240, +0.765 and +0.566 ns (sign-off), +0.311 ns flat
     - 0
     - +0.110, +0.075 and +0.076 ns, +0.086 ns flat
     - 
     - 0
     - 2.81 mm², 53.3%; 15.23 mm², 52.1%
   * - release 3.0, top layouts of the new RTL (``release-3.0.rst``)
     - b7cee3b, c054ba3, 1503c81, a47bfcb with 954c628
     - ``acq``
     - global route to GDS
     - +0.833 to +0.959 ns
     - 0
     - +0.053 to +0.065 ns
     - 56 to 8,493
     - 0
     - 15.23 mm², 52.2% to 54.7%
   * - release 3.0, top whole run with ``--record`` and own checks
       (``release-3.0.rst``)
     - 50a9e34
     - ``acq``
     - GDS; SIGNOFF FAIL, 27 passed, DRC, LVS and levels failed with no
       partition run in the build; own checks pass but utilization
     - +0.573 ns (sign-off), +0.397 ns flat
     - 0
     - +0.109 ns, +0.109 ns flat
     - 8,493
     - 0
     - 15.23 mm², 54.7%

   * - release 3.0, utilization attempts (``release-3.0.rst``)
     - 7acd57b with the changes named; 6ca5e04
     - ``acq``
     - placement; global route; GDS for 6ca5e04
     - +0.844 ns (6ca5e04)
     - 0
     - +0.053 ns
     - 154 (6ca5e04); 5,958 with synthesis for area alone
     - 0
     - 15.34 mm², 52.3% placed, 53.0% routed (6ca5e04); 53.8% and 54.0%
       placed on the old outline
   * - release 3.0, ``make signoff`` on a clean clone (``release-3.0.rst``)
     - 111bf02
     - both
     - GDS; SIGNOFF PASS ``search``, SIGNOFF FAIL ``acq`` on one antenna
       ratio; own checks pass but the top's utilization (open)
     - +0.240 and +0.346 ns (sign-off), +0.311 ns flat
     - 0
     - +0.110 and +0.077 ns, +0.060 ns flat
     - 154
     - 0
     - 2.81 mm², 53.3%; 15.34 mm², 53.0%
   * - release 3.0, the top's sign-off and own checks again after the
       antenna diode (``release-3.0.rst``)
     - 0aa8b37
     - ``acq``
     - GDS; SIGNOFF PASS; own checks pass but utilization (open)
     - +0.346 ns (sign-off), +0.311 ns flat
     - 0
     - +0.077 ns, +0.060 ns flat
     - 154
     - 0
     - 15.34 mm², 53.0%

   * - release 3.0, the top on the outline under the revised goal
       (``release-3.0.rst``)
     - 69eeb97 with the diode list empty, 3c0bb43
     - ``acq``
     - GDS; sign-off's antenna check alone passes with no diode
     - +0.916 ns
     - 0
     - +0.059 ns
     - 1,144
     - 0
     - 15.41 mm², 52.0%
   * - release 3.0, ``make signoff`` with ``--record`` on a clean clone
       (``release-3.0.rst``)
     - cfc8e2b
     - both
     - GDS; SIGNOFF PASS ``search`` and ``acq``; own checks pass
     - +0.240 and +0.885 ns (sign-off), +0.311 ns flat
     - 0
     - +0.110 and +0.088 ns, +0.081 ns flat
     - 1,144
     - 0
     - 2.81 mm², 53.3%; 15.41 mm², 52.0%

   * - release 3.0, release run, stop and restart on the netlists,
       hand-off (``release-3.0.rst``)
     - 4b08577
     - both
     - GDS; SIGNOFF PASS with the release bars for ``search`` and ``acq``;
       own checks pass; hand-off views, 23 files
     - +0.240 and +0.885 ns (sign-off), +0.311 ns flat
     - 0
     - +0.110 and +0.088 ns, +0.081 ns flat
     - 1,144
     - 0
     - 2.81 mm², 53.3%; 15.41 mm², 52.0%

``signoff.csv`` holds the figures of the signed-off runs, written by the
sign-off command with ``--record``.
