Pipelined tap update
====================

Placement at three units on the RTL of commit 046c9c4, with the flow scripts
of that time. The FFE tap update now reads the line, forms the signed step and
adds in three stages with Kogge-Stone adders, so the error signs no longer
reach the accumulators in one cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (place-1, 4 units)
     - After
   * - WNS (ns)
     - -2.856
     - -1.392
   * - TNS (ns)
     - -10,176
     - -74.8
   * - Failing path groups
     - 12
     - 4

.. code-block:: text

   u_ffe -> u_slicer              -1.392  u_ffe.acc_sum_i_reg[3]/Q -> u_slicer.f_i_reg[4]/D
   u_history -> u_history         -0.710  u_history.partial_high_reg[1]/Q -> u_history.avg_q_reg[124]/D
   u_ffe_coef -> u_fb_estimator   -0.409  u_ffe_coef.write_group_reg[0]/Q -> u_fb_estimator.g_group[0].group_work_i_reg[36]/D
   u_header -> u_handoff          -0.120  u_header.hdr_profile_reg[0]/Q -> u_handoff.buffer_q_reg[38]/D

The slicer's 34-bit carry-propagate add, saturation and fold remain the
worst path. The third group shows a register of the tap unit driving the
estimator: flat synthesis merged two equal control registers of different
units, so one flop drives both across the die. The spare check passed on this
placement with no site more than 90.4 um from a group. Hold is before any
repair and was not judged.
