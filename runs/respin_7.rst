Metal-only respin on the closed base: run respin-7
==================================================

Run respin-7 is the metal-only respin (range select and re-send alarm, the
Coleraine-RXEQ specification, Metal-only respin) built by the ECO stage of
commit d2a7ba8 on the final database of run final-6, and its whole sign-off
with the project's own checks. Its sign-off reads **SIGNOFF PASS** for
``rxeq-respin`` (29 checks passed, DRC included), and every own check on it
passes.

Tool lines
----------

- Base: the build folder of run final-6 (commit baba6cd), named to make by
  ``FLOW_BUILD``; the respin steps read its ``6_final.odb``,
  ``6_final.gds``, ``2_5_pdn.odb`` and ``reports/scan_chains.txt`` and write
  nothing there. Since baba6cd no file that the base flow reads has changed
  (``git diff baba6cd d2a7ba8``: the only flow script changed,
  ``eco_route_scratch.tcl``, takes a new iteration setting that only the
  respin stage sets), so a base built from d2a7ba8 runs the same scripts.
- ``make respin-signoff FLOW_BUILD=<final-6 flow folder> RESPIN_THREADS=6
  RESPIN_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of commit d2a7ba8
  with an empty build folder, 10:27 to 12:28 UTC: synthesis of the patched
  RTL (2 minutes), the respin stage with its defaults (nothing passed over
  by request, group preference 300 um, three release rounds, 30 routing
  iterations, up to three attempts; 37 minutes), then ``make respin-judge``:
  ``signoff run signoff/rxeq-respin.toml`` with ``--record`` (79 minutes,
  DRC the longest at 77), ``make respin-spares``, ``make respin-xor``,
  ``make four-state`` on the patched RTL, ``make scan-shift`` on the respin
  database and ``make respin-check-layout``. Exit status 0.
- The clone stood where the sign-off finds no locked limits to compare, so
  its ``lock`` check read N/A; the same files were compared in the clone by
  ``signoff lock`` afterwards: LOCK PASS, no locked file missing or changed.

Attempts of the stage
---------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spare groups passed over
     - Outcome
   * - 1
     - none
     - routed, 2 router markers; the group ``spare_121`` (the re-send
       alarm's set gate) lies near them, so a further attempt was made
   * - 2
     - ``spare_121``
     - routed, 2 router markers, no used group near them or on their nets:
       the stage ends here and keeps this layout

The layout of attempt 2 uses the same 17 spare cells as layout respin-6b
(range select: 14 in ``spare_229`` to ``spare_231``, ``spare_115`` and
``spare_124``; re-send alarm: ``spare_229_ao21``, ``spare_130_ao21`` and
``spare_130_mux``). 45 nets were routed, 10 of them spare tie nets; the
route released six held signal nets beside changed pins (``_068801_``,
``u_regs.flags[2]``, ``net33875``, ``net33871``, ``_115897_``,
``net33872``), so those six are not held as built; every other net,
111,366 of them, kept its wires (the stage's comparison of held wires).

Router markers
--------------

The router ends with the two markers of respin-6 and -6b, one place
reported twice: "Metal Spacing" on Metal2 between the released
``u_regs.flags[2]`` and the held clock leaf ``clknet_leaf_823_clk_regs``,
box (1,619.62, 897.605) to (1,619.80, 897.64) um, next to ``_290151_/A2``.
Since commit d2a7ba8 the stage counts them (``reports/respin_markers.txt``)
and leaves them to the sign-off's DRC, where before it stopped. What was
read there:

- The held clock wire as the stage hands it to the router (its own shape
  list of the net, printed for this place from the respin database): a
  Metal2 segment from x = 1,619.90 um and a ``Via2_YX`` at (1,620.00,
  897.54) um, whose Metal2 enclosure starts at x = 1,619.895 um.
- The streamed GDS of respin-6, -6b and -7, Metal2 (10/0) within
  (1,618.5, 896.5) to (1,621.5, 899.0) um, merged and checked for space
  below 0.21 um with KLayout's ``space_check``: the ``flags[2]`` shape ends
  at x = 1,619.625 um and the clock shape starts at 1,619.895 um, 0.27 um
  apart, and no pair is closer than 0.21 um. The layer's widest spacing in
  the technology LEF is 0.24 um (wires over 0.39 um wide).
- The sign-off's DRC on respin-7: 0 violations.

Why the router reports 0.18 um there was not found. The markers are
therefore not counted as faults of the layout, and they are listed here and
in the README.

Sign-off
--------

``signoff run signoff/rxeq-respin.toml -D flow=<final-6 flow folder> -D
respin=build/respin/flow -D synthesis=build/respin/flow --out
build/signoff/rxeq-respin -j 6 --record``:

    SIGNOFF PASS rxeq-respin: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Respin-7
     - Base, final-6
   * - Setup slack, slow corner (func)
     - +0.072 ns
     - +0.072 ns
   * - Hold slack, fast corner (func)
     - +0.027 ns (0.026891)
     - +0.027 ns (0.026982)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 
   * - Nets rerouted (sign-off's count)
     - 52
     - 
   * - Placed cells, cell area
     - 112,609, 1,760,554 um2
     - 112,609, 1,760,554 um2
   * - Wire length
     - 5,453,931 um
     - 5,446,590 um
   * - Power (typical, workload)
     - 141.0 mW
     - 140.9 mW
   * - IR drop
     - 0.47%
     - 0.47%
   * - Clock slew
     - 54.1 ps
     - 54.1 ps
   * - DRC, router violations (sign-off)
     - 0, 0
     - 0, 0
   * - Line and branch coverage, mutants
     - 99.5%, 98.4%, 90% (control 90%)
     - 

Equivalence (against the patched RTL's synthesis), frozen (placement, layers
below Metal1, clock tree, ports, pins, pin order, outline), LVS, gate-level
simulation, the bench on the patched RTL and its mutants are among the 29
passed checks. The mutants check passed its bars; its report lists the
survivors 9, 13, 23, 92 and 102 (a scan-enable inversion, two registers
without reset and two control-logic mutants of the slicer and the history
unit), which are weaknesses of the bench and are not removed by changing
the design.

Own checks
----------

- ``make respin-spares``: range select 14 spare cells (2 flops, 12 gates),
  re-send alarm 3 (3 gates), each under 30; 10 other cells had input pins
  moved to new nets, 0 cells changed placement; metal-only comparison PASS.
- ``make respin-xor``: every layer below Metal1 XORs to zero against the
  final-6 GDS (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT,
  Recog, prBoundary): PASS.
- ``make four-state`` on the patched RTL: 3,830 checks over 600 cycles, 0
  unknown, pass.
- ``make scan-shift`` on the respin database: nine chains (1,415 x 7,
  1,410, 60), 0 mismatches, pass.
- ``make respin-check-layout``: the floorplan and spare checks of the base
  on the respin database, all pass (spares 3.69%, 92.8 um).

Record
------

The run renewed the ``rxeq-respin`` rows of ``runs/signoff.csv`` (setup
slack from -0.382 to +0.072 ns, hold slack, power and wire length). The
release bars (``signoff run --release``) were not run on respin-7.
