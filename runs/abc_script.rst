ABC script
==========

The flow maps with ABC's area script. One placement at three units was made
with the delay script instead, on the RTL of commit 970d8f6, to see whether
the misses came from the mapping.

.. list-table::
   :header-rows: 1

   * - Script
     - Logic cells
     - WNS (ns)
     - TNS (ns)
   * - area (flow setting, RTL of f0e81d5 with an intermediate tap unit)
     - 85,974
     - -2.407
     - -5,324
   * - delay (970d8f6)
     - 90,397
     - -2.333
     - -799

.. code-block:: text

   -2.333  u_replica.partial_i_reg[1]/Q     u_replica.partial_i_reg[26]/D
   -2.153  u_history.reciprocal_reg[2]/Q    u_history.partial_low_reg[28]/D
   -1.826  u_ffe.g_lane[2].u_cmac.partial_i_reg[120]/Q   u_ffe.g_lane[2].u_cmac.product_i_reg[28]/D

The delay script cut the total negative slack, but the worst paths moved to
adders that both scripts build as ripple chains, and it cost 5% more cells.
The two runs also differ in the tap unit, so the comparison is only a guide.
The area script was kept, and wide adders on critical paths are now written
as Kogge-Stone trees whose levels are kept through mapping
(``rxeq_prefix_adder``).
