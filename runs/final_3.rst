Release build from a clean folder: runs final-3 and final-4
============================================================

Runs final-3 and final-4 are one build of the flow by make, from an empty
build folder to GDS, with the RTL of the freeze. The floorplan now stops the
rows, and so their Metal1 rails, one row short of each macro's pin edge and
20 um past its corners; the tree stage gives each register that the builder
left on an upper tree level a buffer of its own (63 registers); and the ECO
stage repairs on the extracted wires with the sign-off's corner capacitance
(slow times 1.12, fast times 0.88). Run final-3 is the layout after the first
ECO round (stage 5_3). Run final-4 adds the second round (stage 5_4), which
repairs on the first round's routed wires; its layout is the release
candidate and the one in the README's picture.

Each stage ran with the scripts committed when it started, and none of a
stage's inputs changed after it ran: the stage scripts of the commit that
adds this record are the ones the stages ran with. A second build from an
empty folder was not run, so repetition at the pinned thread counts is
assumed, not shown. The
sign-off of run final-4 ran by ``make signoff SIGNOFF_ARGS=--record``, which
found the flow up to date. Synthesis to detailed placement took 8 minutes,
the tree and hold repair 4, global route with its repairs 37, detailed
routing 34 (8 threads), and the two ECO rounds 30 and 25 (14 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - final-2 (old floorplan)
     - final-3
     - final-4
   * - Placed cells
     - 113,245
     - 113,434
     - 113,439
   * - Flow setup WNS before the ECO (corner capacitance, ns)
     -
     - -1.067
     - -0.046 (before the second round)
   * - Sign-off setup WNS, slow corner (ns)
     - -0.358 (34 endpoints)
     - -0.046 (1 endpoint)
     - -0.039 (3 endpoints)
   * - Sign-off hold WNS (ns)
     - +0.021
     - +0.028
     - +0.031
   * - Pins over the slew limit, slow corner
     - 3
     - 7 (SRAM data pins)
     - 7 (SRAM data pins)
   * - Clock slew at typical, worst pin (limit 150 ps)
     - 610 ps
     - 62.5 ps
     - 60.3 ps
   * - DRC markers
     - 16
     - 0
     - 0
   * - LVS
     - six wires on macro Metal1
     - pass
     - pass
   * - Static IR drop, worst rail
     - 0.29%
     - 0.60%
     - 0.60% VDD, 0.29% VSS
   * - Power, workload at typical
     - 140.7 mW
     - 140.9 mW
     - 140.9 mW

Run final-3's sign-off ran every check but the bench, coverage, mutants,
gate-level simulation and the record (``--only``, out folder
``build/signoff/final3``, on a copy of its final files); its verdict was FAIL
only because the pending list of that commit still named clocks, LVS and DRC,
which then passed. Run final-4's sign-off is the whole run:

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, antenna,
         power, ir, drc (3,949 s), lvs, corners, parasitics, clocks, sdc,
         constrained, exceptions, goals
   OPEN  slack        setup/func/slow_1p08V_125C: -0.039398 ns, u_fb_estimator.err_sign_i_reg/Q
                      to u_ffe_coef.addend_q_reg[47]/D; 3 of 22553 endpoints miss, by 0.07293 ns in all
   OPEN  electrical   slew/func/slow_1p08V_125C: 7 pins over; worst
                      u_history.g_tap[6].u_sram.u_macro/A_DIN[8] 0.7634 ns (at most 0.5952)
   N/A   frozen, rebuilt, levels, faults; record: 18 figures written to runs/signoff.csv
   SIGNOFF OPEN rxeq-base (not signed off): 27 passed; open: slack, electrical

The own checks that ``make signoff`` runs after the sign-off passed on
run final-4: four-state (3,830 checks, no unknown), LMS latency, scan shift
through all nine chains on the final database, and the layout check (56.14%
starting utilization, 1.5996 outline, rows clear of every pin edge, spares
3.71% and 91.8 um, channel density 49.7% west and 50.5% east, no wiring
above Metal5). ``make views`` built the hand-off views of this layout.

The flow's own final timing, on extracted wires with the corner capacitance,
read the same slack as the sign-off to the picosecond in both runs, so the
gap of run final-2 (0.44 ns between the flow's nominal extraction and the
sign-off's slow corner) is closed.

What is left. The second ECO round met setup on the first round's wires
(+0.082 ns after repair) and then routed every net again, which moved three
endpoints below zero by up to 0.039 ns (``u_fb_estimator.err_sign_i_reg`` to
``u_ffe_coef.addend_q_reg[47]`` and the history's operand select). The seven
SRAM pins over the slew limit are driven by buffers that placement put north
of the inner history row, whose wires reach the SRAMs round the row's west
end (about 0.3 pF); the repair estimates such a wire by its placement
length and does not see the detour. Both need a repair that sees the final
routes: either an ECO that routes only the changed nets, which this
router release refuses on the database's own wiring (DRT-1010), or placement
that keeps the drivers of the history SRAM data pins south of the inner row.
