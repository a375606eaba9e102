First synthesis and the table size
==================================

The first synthesis of the whole RTL counted each level against the plan's
estimate of 16,000 cells, so that ``CAND_ENTRIES`` and the outline could be
set from measured figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells
     - Estimate
   * - ``search``
     - 4c5c58c
     - 30,913
     - 16,000
   * - ``acq`` own logic, 16 entries
     - 307ccbb
     - 49,639
     - 16,000

Both were about twice the estimate. In the partition, the code product of
inverse stage 0 had two lanes of four multipliers (11,200 cells). We moved
every complex product to three multipliers and let the butterfly's own
multiplier take the odd point's code product, since the stage's twiddle is
fixed. The results stay bit for bit the same, and a bin now takes 25,807
cycles instead of 25,863. In the top, the candidate table kept an 8-deep
buffer of bin magnitudes per sweep slot and read its entries over a wide
bus, and the bump-jump test kept its own copy of the code. We kept only the
two neighbour magnitudes that the specification asks for, read entries out
in four beats and let the test read the code generator's store.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells after
   * - ``search``
     - bf011ce
     - 23,721
   * - ``acq`` own logic, 8 entries
     - 2463e1b
     - 37,304
   * - ``acq`` own logic, 16 entries
     - 2463e1b
     - 42,600
   * - ``acq`` own logic, 24 entries
     - 2463e1b
     - 48,145

``CAND_ENTRIES`` is set to 8, the value that brings the top's own count
nearest its estimate. At 24 entries the top would pass the size ceiling of
48,000 cells. The front end alone is about 14,100 cells, so the top's own
logic stays well over the estimate whatever the table size. The
specification's limit of 32,000 planned cells (48,000 synthesized) holds at
both levels.

Trial synthesis with the flow's script gave +0.03 ns of slack for the
partition and +0.05 ns for the top's own logic at the slow corner. These
figures are the synthesis tool's own wire estimate and were only a guide
for the placement runs.
