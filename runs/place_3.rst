Fast adders
===========

Placement at three units on the RTL of commit 601a120 with the flow scripts
of commit bd28a66. The slicer's 34-bit add is split at bit 25 with both upper
sums formed ahead of the carry, the handoff quantizer rounds by an increment
on a prefix adder, the history's sums and reciprocal multiply end in prefix
adders, and the estimator's update phase registers hold while idle so that
flat synthesis no longer merges them with the tap unit's.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - WNS (ns)
     - -1.392
     - 0.000 (worst slack +0.040)
   * - TNS (ns)
     - -74.8
     - 0.0
   * - Logic cells at synthesis
     - 90,472
     - 96,652
   * - Placed cells
     - 109,474
     - 113,154
   * - Die (um)
     - 2480.64 x 1572.48
     - 2506.08 x 1587.60

.. code-block:: text

   wns max 0.000
   tns max 0.000
   worst slack max 0.040
     0.040  u_fb_estimator.phase_0_reg/Q   u_replica.coef_a_difference_reg[15]/D
     0.066  smp_valid                      u_ffe.operand_sample_i_reg[1]/D
   PASS spare_reach   no site more than 94.8 um from a group (at 2480.0 1203.9)
   PASS utilization   56.15% at the start, 56% within 1 point

Setup at the slow corner is met with ideal clocks and placement parasitics.
The margin is thin: the clock tree, extraction and hold repair are still to
come. The adders cost 6,180 cells, and the synthesized count is now 0.7%
over the 96,000 logic cells that the specification's cell limit allows the
synthesized netlist. Hold (-0.715 ns before repair) was not judged, and the
density of the history channel rows was not measured.
