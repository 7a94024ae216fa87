Clock tree and global route
===========================

The run took the placed database of run place-4 (commit 9c263e2, 109,248
standard cells, setup worst slack -0.007 ns with ideal clocks at the slow corner)
through the clock tree, setup and hold repair at both corners, and global
routing on Metal2 to Metal5. The stages are ``4_1_cts``, ``4_2_hold``,
``5_1_global_route``, ``5_2_detail_route``, ``6_1_fill`` and ``6_final``, run
by ``make cts``, ``make route`` and ``make final``. The stage scripts are
those of the commit that adds this record; only the first three stages ran.

Clock tree
----------

The tree was built with clusters of 8 sinks and a buffer every 200 um, so
that no clock net exceeds the Liberty fanout limit of 8. Only
``sg13g2_buf_16`` was chosen as a clock buffer. The ten SRAMs have eleven
clock pins, which were taken off their nets before the tree was built and
joined afterwards to a leaf of the register tree with room under the limit.
The capture SRAM is the only sink of its own clock gate and was given back to
that gate.

The first tree left the flops behind the 47 clock gates up to 0.5 ns ahead of
the ungated flops, because the gate branches are shallower than the register
tree. The worst setup path then ran from an ungated flop into a gated one,
and sizing recovered little of it. Balancing by levels (``-balance_levels``)
made it worse. The clock tree stage now puts ``sg13g2_buf_4`` buffers in
front of each gate until the mean arrival of its flops is within 0.06 ns of
the ungated flops of the same clock. 58 buffers went in front of 31 gates.
Eleven gate branches arrive up to 0.3 ns after the ungated flops and were left
as built, since the builder gives no way to speed them up.

The first tree was built on an earlier placement (before the last change to
the history RTL), so the first row compares only roughly with the others.

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow setup WNS / TNS, as built (ns)
     - Slow setup WNS / TNS, repaired (ns)
     - Slow hold WNS / TNS, as built (ns)
     - Fast hold WNS / TNS, as built (ns)
   * - As built, earlier placement
     - -0.523 / -13.787
     - -0.448 / -3.672
     - -0.560 / -21.341
     - -0.303 / -23.881
   * - With ``-balance_levels``
     - -0.577 / -147.567
     - not run
     - -0.519 / -33.903
     - -0.258 / -34.289
   * - Gate branches balanced
     - -0.534 / -12.857
     - -0.107 / -0.398
     - -0.348 / -16.190
     - -0.195 / -27.306

Setup and hold were then repaired at both corners, setup by sizing and pin
swaps only, and hold with a margin of 0.03 ns (525 hold buffers, 149 cells
resized).

Global route
------------

Global routing used the layer adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 on Metal4 and Metal5 and the tracks of the floorplan (0.48 um in x,
0.42 um in y). It had no overflow in either run, and the wire length was
7.36 m over 110,148 nets. Antenna repair took two rounds (48 jumpers and 156
diodes) and left no violation.

.. code-block:: text

   Metal2          292974        171806           58.64%             0 /  0 /  0
   Metal3          521422        315245           60.46%             0 /  0 /  0
   Metal4          728209        108760           14.94%             0 /  0 /  0
   Metal5          880435        148568           16.87%             0 /  0 /  0
   Total          2423040        744379           30.72%             0 /  0 /  0

Setup was 0.95 ns worse at global route than after the tree. The worst paths
have single-strength gates on long routes, such as an ``sg13g2_a21oi_1`` with
2.3 ns of delay, and 421 slew and capacitance limits were exceeded, 296 of
them at the SRAMs' tied pins. The global
route stage therefore runs ``repair_design``, setup and hold repair on the
global-route parasitics, with incremental routing after each. This
buffered 24 nets, resized 1,516 cells, swapped pins on 717 and added 120
hold buffers, and took about ten minutes. The antenna diodes then cost
another 0.14 ns. The worst path is now a string of six ``sg13g2_buf_1``
from the placement stage's design repair on the coefficient select
(``u_ffe_coef.offset_select_reg[3]`` to ``u_ffe_coef.sample_i_reg[3]``),
whose last buffer alone takes 1.7 ns. The one fast-corner hold miss is
``scan_in[1]``, whose budget moved with the routed tree's mean arrival.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS / TNS (ns)
     - Fast setup WNS (ns)
     - Fast hold WNS / TNS (ns)
   * - Placement, ideal clocks
     - -0.007 / -0.007
     - -0.718 (worse corner)
     -
     -
   * - After the tree, before repair
     - -0.534 / -12.857
     - -0.348 / -16.190
     - 1.732
     - -0.195 / -27.306
   * - After the tree and repair
     - -0.107 / -0.398
     - 0.008 / 0
     - 1.716
     - 0.012 / 0
   * - Global route, first run without repair
     - -1.057 / -349.983
     - -0.378 / -4.212
     - 1.688
     - -0.247 / -9.143
   * - Global route, repaired, before antennas
     - -0.583 / -34.7 (endpoints)
     - 0.030 / 0
     -
     -
   * - Global route, repaired, after antennas
     - -0.719 / -44.801
     - -0.004 / -0.004
     - 1.777
     - -0.126 / -0.126

Clock latency after the tree and repair, on placement parasitics. The
register figures are rising-edge arrivals at the flops' clock pins at the
slow corner, clock gates and SRAMs left out.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Least (ns)
     - Mean (ns)
     - Greatest (ns)
     - 1st to 99th percentile (ns)
   * - ``clk``, registers, slow
     - 11,326
     - 1.760
     - 2.425
     - 2.730
     - 2.344 to 2.640
   * - ``reg_clk``, registers, slow
     - 60
     - 0.915
     - 1.000
     - 1.078
     - 0.915 to 1.078
   * - ``clk``, every sink, fast
     -
     - 0.927 (capture SRAM)
     -
     - 1.455
     -

Open items
----------

- Detailed routing was not started, because setup at global route (-0.719 ns)
  is far outside the -0.1 ns at which it was to start. Fill, the final
  database, the DEF, the netlist and the GDS were therefore not written, and
  the scripts and make rules for them have not run.
- The buffer chains from the placement stage's ``repair_design`` on long
  nets set the worst paths at global route. Timing repair here runs without
  buffering, which the placement stage found to string rebuffer chains.
- The capture SRAM's clock gate has no flop behind it, so its branch was not
  balanced, and the SRAM is clocked about 0.8 ns before the flops at the slow
  corner. Its input hold misses were repaired with buffers.
- None of the flops within four gates of a history SRAM's outputs hangs on an
  ungated leaf, so each history SRAM was joined to the nearest leaf with room
  instead.
- ``report_clock_skew`` counts the clock pins of the gates and the SRAMs and
  reads 1.15 ns of setup skew after the tree, against 0.30 ns between the 1st
  and 99th percentile of the register arrivals.
- At global route, seven pins on weak nets that took an antenna diode exceed
  their slew limit (up to 2.79 ns against 2.51 at ``u_ffe_coef.sample_i_reg[3]/D``),
  and three drivers reach a fanout of 9 or 10 with their diodes counted.
- 296 slew limits are exceeded at the SRAMs' tied inputs (the BIST and mask
  pins of the version store and the capture SRAM), where one tie cell drives
  a long net. They were not repaired, and whether they came from placement was
  not checked.
- The final stage reads one SPEF for both corners, since the kit's extraction
  rules have one model.
