Trial netlist placed
====================

The trial netlist of commit 9c263e2 was taken from a clean build folder
through synthesis, the floorplan, scan replacement, the grid, placement,
spares, scan stitching and detailed placement (``make place``), and then
through a trial global route (``make route-trial``). The history rework had
brought the synthesized count back under the cell limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - Logic cells at synthesis
     - 96,652
     - 92,434
   * - Placed cells
     - 113,154
     - 109,248
   * - Core (um)
     - 2456.16 x 1534.68
     - 2442.72 x 1527.12
   * - Placed WNS (ns)
     - 0.000
     - -0.007
   * - Placed TNS (ns)
     - 0.0
     - -0.007
   * - Spares
     - 3.7%, 94.8 um
     - 4.03%, 90.9 um

.. code-block:: text

   wns max -0.007
     -0.007  u_replica.coef_b_sum_reg[0]/Q   u_replica.u_multiply_b.stage_high_reg[39]/D
   PASS utilization    56.14% at the start, 56% within 1 point
   PASS scan_chains    9 of 9 chains whole, 0 scan flops outside them
   PASS spare_area     240 groups, 64883 um2, 4.03% of 1608954 um2
   Metal2          292974        169520           57.86%             0 /  0 /  0
   Metal3          521422        307318           58.94%             0 /  0 /  0
   Total          2423040        714940           29.51%             0 /  0 /  0
   wns max -1.452
   tns max -249.989

Placed setup at the slow corner is within 7 ps of met, inside the trial
netlist's bound of -0.36 ns. The trial global route has no overflow on any
layer, with Metal2 and Metal3 below 60%. Its slack of -1.452 ns is with
ideal clocks and global-route parasitics and without any repair after
routing; the clock tree and repair stages have not been written yet. Hold
was not repaired and not judged. The density of the history channel rows was
not measured.
