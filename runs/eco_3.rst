ECO on the sign-off's corner capacitance, old floorplan (trial)
================================================================

Run eco-3 tried the ECO stage of commit 9e7e512 on the detailed-routed
database of runs final-1 and final-2 (placed at commit 9c263e2, before the
rows were cut short at the macros' pin edges). The stage read the extracted
wires with the sign-off's corner capacitance (slow times 1.12, fast times
0.88), gave the 70 registers that the tree builder had left on upper tree
levels a buffer each, and widened the blockage strip along each macro's pin
edge by 20 um past its corners, so that legalization moved the cells out of
the strips. Fill, the final database and the GDS followed. No sign-off was
run on it: the figures are the flow's, from the final stage on extracted
wires with the corner capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO start
     - after repair (ECO's estimate)
     - final layout
   * - Slow setup WNS (ns)
     - -1.517
     - -0.231 (one endpoint)
     - -3.882
   * - Slow setup TNS (ns)
     - -7.291
     -
     - -6.796
   * - Hold WNS, fast corner (ns)
     - +0.015
     - +0.031
     - -0.144

The repair closed the history's operand select to -0.231 ns at
``u_history.operand_reg[15]``, a 16-to-1 select of the eight taps' sums,
whose 4-input NOR sits between registers that the placement spreads across
the die. The final layout was worse than the repair's estimate because
legalization moved cells out of the widened strips, and their nets got new
global routes after the repair: ``_352510_`` (``sg13g2_nor3_1``, north of the
inner history row) reached its load in the history channel round the west
end of the macro row, 0.41 pF and 7.8 ns of slew, which set the worst path
(``u_fb_estimator.entry_tap_reg[1]`` to ``hist_data_reg[16]``). Hold misses of
up to 0.144 ns at the fast corner came from the same cause, on
``hist_data_reg`` into the tap 7 SRAM.

A second design repair on the new global routes, before detailed routing,
was tried in a scratch copy of the stage. It stopped with RSZ-0074 (a global
route that reached one of two pins) and was not kept. The release run final-3
instead cuts the rows short in the floorplan, so that the ECO does not move
cells out of strips.
