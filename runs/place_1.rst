First placement
===============

The first full placement ran at four units on the designed floorplan, from
the RTL of commit 3cf962f with the handoff controller as it stood in the
working tree: synthesis, floorplan from the 56% rule, macros, pins, scan
replacement, power grid, global placement, spares, scan stitching and
detailed placement.

.. code-block:: text

   core                2493.60 x 1557.36 um, 3883433 um2
   utilization         56.04%
   wns max -2.856
   tns max -10176.144
   worst slack min -0.710
     -2.856  u_fb_estimator.err_sign_q_reg/Q   u_ffe_coef.working_i_reg[408]/D

All of the ten worst paths end in the FFE tap accumulators. The error sign
fans out to 960 accumulator bits through the update's group select, the step
shift and a 25-bit saturating add in one cycle. Unit-level placements of the
tap unit gave -1.45 ns for the same path, so most of the miss is in the unit
and the rest is the distance between the estimator and the taps.

The fix that followed turns the working set over by one group each update
cycle, so the adders need no select, and decodes the line offset a cycle
ahead. The unit-level slack moved to -1.17 ns. A pipeline stage on the error
inputs comes next, which the 12-cycle limit on the update allows.

Hold at -0.71 ns is before any hold repair and was not judged.
