Weakest buffer kept out of placement repair
===========================================

Run route-1 ended at -0.719 ns after global route, on a path through six
``sg13g2_buf_1`` that the placement stage's design repair had strung on a
long net of the tap unit (``u_ffe_coef.offset_select_reg[3]`` to
``u_ffe_coef.sample_i_reg[3]``), the last of them taking 1.7 ns once the net
was routed. The detailed placement stage now keeps ``sg13g2_buf_1`` out of
``repair_design``. The run restarted from the stitched database of run
place-4 (commit 9c263e2) and went through detailed placement, the clock tree,
repair and global route with the stage scripts of the commit that adds this
record.

.. list-table::
   :header-rows: 1

   * - Point
     - route-1
     - route-2
   * - After the tree and repair, slow setup WNS / TNS (ns)
     - -0.107 / -0.398
     - -0.129 / -0.487
   * - After global route and repair, slow setup WNS / TNS (ns)
     - -0.719 / -44.801
     - -0.577 / -43.420
   * - After global route, slow hold WNS (ns)
     - -0.004
     - +0.051
   * - After global route, fast hold WNS (ns)
     - -0.126
     - +0.027
   * - Overflow
     - 0
     - 0

.. code-block:: text

   slow  setup wns  -0.577 tns   -43.420  hold wns   0.051 tns     0.000
   fast  setup wns   1.761 tns     0.000  hold wns   0.027 tns     0.000
   Endpoint: u_fb_estimator.u_multiply_b.product_i_reg[29]

The worst path moved from the buffer string to the estimator's multiplier,
and hold is now met at both corners after global route. Setup is still 0.58
ns short, so detailed routing was not started. The placement figures of this
run were not reported separately.
