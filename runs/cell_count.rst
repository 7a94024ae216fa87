Cell count and MAC_UNITS
========================

The block was synthesized through the flow's synthesis step at each setting
of ``MAC_UNITS``, from the RTL of commit 3cf962f with the handoff controller
as it stood in the working tree. ``cell_counts.csv`` holds the figures. The
logic cells leave out the buffers that the synthesis script inserts and the
placement removes (RSZ-0026).

.. list-table::
   :header-rows: 1

   * - MAC_UNITS
     - Logic cells
     - Flip-flops
     - Symbol rate (Mbaud)
   * - 3
     - 98,266
     - 10,856
     - 19.6
   * - 4
     - 103,177
     - 11,105
     - 27.5
   * - 5
     - 106,275
     - 11,610
     - 34.4

Each lane costs about 4,000 cells, so the setting moves the total by only 4%.
Three units come nearest the planned 32,000 cells, and ``MAC_UNITS`` was set
to 3. The symbol rate of 19.6 Mbaud is the least that the specification
allows.

The count is about three times the plan at every setting. The kit has no
full-adder cell, so each of the four real 12 by 16 products of a lane costs
about 900 cells. The snapshot rings that fix the adaptation delay hold 1,920
flip-flops in the FFE and 512 in the estimator, and the replica and estimator
each carry two complex multipliers. After the replica and estimator were
reduced (commit f0e81d5) the synthesized count at three units is 85,974
logic cells, within the ceiling of 96,000 that the specification's cell
limit gives the synthesized netlist but still 2.7 times the plan. The gap is
open.
