ECO on extracted wires: ties, port buffers and design rules
===========================================================

Run final-2 repeated the ECO stage of run final-1 on the same detailed-routed
database, with the fixes that the sign-off of run final-1 called for. The
stage splits each macro tie net into groups of eight neighbouring pins with a
tie cell of their own (160 tie cells added), buffers every port (67 input and
122 output buffers), keeps the row along each macro's pin edge free of cells
by a placement blockage, and repairs slew, capacitance, setup and hold on the
extracted wires. Fill, the final database and the GDS followed, with the
stage scripts of the commit that adds this record. The sign-off then ran
every check except the bench, coverage, mutants, the two gate-level and RTL
comparisons of the netlists, DRC and the record, in a run of its own
(``--only``, out folder ``build/signoff/final2``); DRC ran separately
(``--only drc``, out folder ``build/signoff/final2_drc``, 59 minutes). It
found 16 markers where run final-1 had 3,162: NW.b1 4, NW.d 9 and NW.f 3,
all at the corners of macro pin edges, just past the ends of the cell-free
strip; M2.b and the pSD rules were clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1
     - final-2
   * - Placed cells
     - 112,809
     - 113,245
   * - Router faults
     - 2
     - 0
   * - Slow setup WNS, flow's extraction (ns)
     - -0.028
     - +0.081
   * - Slow setup WNS, sign-off (ns)
     - -0.516 (14 endpoints)
     - -0.358 (34 endpoints)
   * - Hold WNS, sign-off (ns)
     - +0.022
     - +0.021
   * - Pins over the slew limit, slow corner
     - 170
     - 3
   * - Ports without a buffer
     - 185
     - 0
   * - Static IR drop, worst rail
     - 0.68%
     - 0.29%
   * - Power, workload at the typical corner
     - 140.6 mW
     - 140.7 mW

.. code-block:: text

   PASS  routing, antenna, placement, macros, grid, structure, crossings, equiv,
         parasitics, corners, power, ir, sdc, constrained, exceptions, size
   OPEN  slack        setup/func/slow_1p08V_125C: -0.35807 ns, u_ffe_coef.offset_select_reg[3]/Q
                      to u_ffe_coef.sample_i_reg[15]/D; 34 of 22550 endpoints miss
   OPEN  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst _352512_/B1 2.662 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: place30961/X 339.8 fF (at most 300)
   OPEN  clocks       slew/func/typ_1p20V_25C: 609.83 ps (at most 150), u_history.finish_strobe_reg[0]/CLK
   OPEN  lvs          compared 268593 instances, 113454 nets and 217 ports; a wire touches the
                      inner Metal1 of six macros at their pin edges

The goals check reported an error in this run only because the bench, whose
figures it reads, was left out. The floorplan, spare and wiring checks and
the scan-shift simulation pass on the final database (3.71% spare area, no
site over 90.8 um from a group, nine chains whole).

The remaining setup misses differ from the flow's reading mainly because the
sign-off's slow corner takes the nominal extraction's capacitance times 1.12.
The next ECO round should scale the slow corner's wire capacitance the same
way before it repairs. The clock slew is that of one history clock gate
driving four flops over a long net, which the tree builder left unbuffered.
The LVS faults and the well rules need the rows and their rails cut short
at the macros' pin edges in the floorplan, and so a new placement.
