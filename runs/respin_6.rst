Metal-only respin on the closed base: run respin-6
==================================================

Run respin-6 is the metal-only respin (range select and re-send alarm, the
Coleraine-RXEQ specification, Metal-only respin) built by the project's ECO
stage on the final database of run final-6, and its sign-off. It is **not
signed off**: on its first layout one new setup path missed by 0.382 ns;
the second layout, respin-6b, meets setup and passes the sign-off's layout
checks, but its whole sign-off was not run. In both, the ECO stage's router
leaves two spacing markers at one place, which the sign-off's DRC deck did
not report on the first layout.

Tool lines
----------

- Base: the build folder of run final-6 (commit baba6cd), named to make
  by ``FLOW_BUILD``; the respin stages read its
  ``6_final.odb``, ``6_final.gds``, ``2_5_pdn.odb`` and
  ``reports/scan_chains.txt`` and write nothing there.
- Layout: ``make respin-signoff FLOW_BUILD=<final-6 flow folder>
  RESPIN_AVOID_GROUPS=spare_121 RESPIN_JOBS=6 RESPIN_THREADS=6
  SIGNOFF_ARGS=--record`` in a clean clone of commit c3db604 (the stage's
  defaults: three release rounds, 30 routing iterations, three attempts).
  The one group passed over by request is the group that the first attempt
  of the same stage and settings named after its route (see Attempts), so
  the run starts where that attempt's second try would have started. The
  stage failed (two router markers, no group named for a further attempt),
  so make did not go on to the sign-off.
- Sign-off and own checks: ``make respin-judge FLOW_BUILD=<final-6 flow
  folder> RESPIN_JOBS=6 RESPIN_THREADS=6 SIGNOFF_ARGS=--record`` in the same
  clone, on the layout just built: ``signoff run signoff/rxeq-respin.toml``
  with the base's final database as the frozen start and the patched RTL's
  synthesis as ``files.synth``, then ``make respin-spares``, ``make
  respin-xor``, ``make four-state`` on the patched RTL, ``make scan-shift``
  on the respin database and ``make respin-check-layout``. Its sign-off
  step was killed by the kernel for want of memory after 686 s (it ran
  beside the base's release run and the 64-iteration route below; 48 GB);
  the own checks after it ran and passed. The sign-off was then run again
  alone with the command of that step (``signoff run
  signoff/rxeq-respin.toml -D flow=<final-6 flow folder> -D
  respin=build/respin/flow -D synthesis=build/respin/flow --out
  build/signoff/rxeq-respin -j 6 --record``). ``make signoff`` now runs the
  respin's sign-off after the base's.

What the stage built
--------------------

Range select: 14 spare cells in the groups ``spare_079``, ``spare_080``,
``spare_115``, ``spare_124``, ``spare_229``, ``spare_230`` and ``spare_231``
(three XORs, two NORs, an inverter, a NAND, an AO21, four muxes and two
flops), 28 signal nets. Re-send alarm: 3 spare cells (``spare_071_ao21``,
``spare_130_ao21``, ``spare_130_mux``), 7 signal nets. 48 nets were routed,
13 of them spare tie nets; no cell was added, moved, removed or resized
(the stage compares every cell's master, place and orientation before and
after its edits and stops otherwise).

Released nets: the route's release rounds found changed pins that lie under
held wires and routed these six held signal nets again as well:
``_068801_``, ``_115897_``, ``net33871``, ``net33872``, ``net33875`` and
``u_regs.flags[2]``. Every other wire of the base, the clock nets included,
is held as built. This departs from "only the changed nets routed with every
other wire held" by those six nets; no other way through was found (see
Attempts).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Commit, settings
     - Spare groups passed over
     - Result
   * - baba6cd (inside run final-6), every other wire held, 64 iterations
     - none
     - stopped by hand three minutes into its route: the same first attempt
       was running beside it from the next commit
   * - 828b3e0, every other wire held, 64 iterations
     - none
     - stopped at iteration 5 (9 violations, a minute an iteration)
   * - 0ea3386, every other wire held, 12 iterations, four attempts
     - none; then the groups near each attempt's markers
     - 7, 10, 3 (and 1 antenna net) and 4 (and 1 antenna net) violations;
       each time two markers sat at the same two pins of changed nets,
       ``_068813_`` and ``net33837``, between held wires, whatever spares
       were chosen
   * - 0ea3386 with three release rounds and 30 iterations
     - none
     - 7 held nets released, 2 markers: ``u_regs.flags[2]`` against the
       clock net ``clknet_leaf_823_clk_regs``; ``spare_121`` named
   * - c3db604 (defaults), this run
     - ``spare_121``
     - 6 held nets released, the same 2 markers (one place, reported twice)
   * - c3db604 with 64 iterations
     - ``spare_121``
     - the same 6 released nets and the same 2 markers

The remaining markers are Metal2 spacing between the released net
``u_regs.flags[2]`` and the clock leaf ``clknet_leaf_823_clk_regs`` at
(1,619.62, 897.61) um, next to ``_290151_/A2``. The re-send alarm changes
both inputs of the next-state gate ``_328254_`` (``sg13g2_nor2b_1``); its
``B_N`` pin at (1,619.79, 889.80) um lies under the held wire of
``u_regs.flags[2]``, so that net is released, and its new route then meets
the clock wire, which is never released. The flop's data pin, the other
place where the set term could join, lies under the held wire of its own
scan input (noted in the stage). A further attempt with 64 iterations of the
same route (``RESPIN_ROUTE_ITERS=64``, ``spare_121`` passed over, commit
c3db604) ended after 916 s of routing with the same two markers and the same
six released nets, so more iterations do not clear the place.

Sign-off of the respin
----------------------

``signoff run signoff/rxeq-respin.toml ... --record``, run alone, 08:08 to
08:59 UTC (DRC 3,037 s of it):

::

    FAIL  slack        38 of 39 items passed, 240 s
            fail setup/func/slow_1p08V_125C: -0.38225 ns (at least 0), hdr_valid to spare_230_flop_0/D; 1 of 22558 endpoints miss, by 0.3822 ns in all
    PASS  drc          3 of 3 items passed, 3037 s
    SIGNOFF FAIL rxeq-respin (not signed off): 28 passed; failed: slack; not applicable: lock, rebuilt, levels, faults, record

Equivalence with the patched RTL's synthesis (``files.synth``): 113 of 113
outputs, 10,658 of 10,658 registers' next states, their clocks and resets,
and 1,822 of 1,822 macro inputs proved equal. Frozen against the base's
final database: placement, layers below Metal1, clock tree, ports, pins, pin
order and outline, 0 changes each. Goals: cells added, removed, resized and
moved 0 each. Also passed: bench on the patched RTL (16 items), coverage,
mutants, gatesim, rtl, structure, electrical (the same worst pins as the
base), hold (+0.027 ns at the fast corner), clocks (54.1 ps), IR drop (0.47%
VDD, 0.24% VSS), power (141.0 mW), routing, LVS (matching) and DRC (0).
The figures are recorded in ``runs/signoff.csv`` under ``rxeq-respin``.

The one miss, ``hdr_valid`` to ``spare_230_flop_0/D`` (the new header-hold
flop) at -0.382 ns: the path leaves the 3.3 ns input budget, crosses the
base's header logic and then five size-1 spare gates, ``spare_079_inverter``,
``spare_080_nor`` (40.8 fF, 0.49 ns), ``spare_230_nand`` (46.4 fF, 0.64
ns), ``spare_080_ao21`` (47.5 fF, 0.54 ns) and ``spare_230_mux``, zigzagging
between the groups ``spare_079``/``spare_080`` (near y = 1,250 to 1,374 um)
and ``spare_230`` (y = 1,453 um), about 130 um apart in x. The stage takes
each spare nearest the centre of its own inputs, with a 60 um preference
for a group already in use, and does not weigh the path; since no cell may
be resized, the cure is to build the chain in one group beside the header
logic. That was not tried in this run. The miss was listed in ``signoff/pending`` until respin-6b below.

No ``signoff run --release`` was made for the respin: it would fail on this
item, and release 1.0 is not declared.

Own checks on the respin
------------------------

All passed on the respin's layout of this run (``make respin-judge``):

- Spare cells per change (``make respin-spares``, the project's
  ``scripts/spare_count.tcl`` comparing the respin database with the base
  database): range select 16 spare cells (4 flops, 12 gates, no tie cell),
  re-send alarm 3 (3 gates), each under the limit of 30; 0 instances with a
  new master, place, orientation or placement status; 8 other cells of the
  base with a rewired input (``_328254_``, ``_350591_``, ``_350593_``,
  ``_350599_``, ``_350601_``, ``_363143_``, ``_363145_``, ``place30485``);
  "PASS metal-only comparison, 0 failure(s)". The two spare flops after the
  new flops in the scan chain (``spare_079_flop_1``, ``spare_230_flop_1``)
  are counted because the net on their scan input was renamed.
- Layers below Metal1 (``make respin-xor``, the project's
  ``scripts/gds_xor.py``, KLayout): every datatype of the layers below
  Metal1 and the cell marker layers XOR to zero between the base GDS of run
  final-6 and the respin GDS (Activ 4,378,061 shapes, GatPoly, Cont, pSD,
  DigiBnd, SRAM, NWell, TEXT, Recog, prBoundary; 88.9 s): PASS. Metal1 and
  above are listed as not compared.
- ``make four-state`` on the patched RTL: pass. ``make scan-shift`` on the
  respin database with the base's chain report: nine chains, 0 mismatches.
  ``make respin-check-layout`` (the base's layout check on the respin
  database): every item passed (die ratio 1.6000, 240 spare groups, 3.69%
  of the cell area, no site over 92.8 um, nine chains whole).

Views
-----

``make respin-views`` in the same clone (09:01 to 09:07 UTC) built the
respin's hand-off views from its database and GDS, each view checked by the
stage's own check session. The abstract ``rxeq.lef`` is byte for byte the
base's of run final-6, and the Liberty views at the slow, typical and fast
corners have the same pin list and the same 253 timing arcs as the base's
(compared with ``diff`` on the pin lines and a count of the arcs).

Second layout: respin-6b, against the setup miss
------------------------------------------------

Cause: the stage takes each spare nearest the centre of its own inputs and
prefers a group already in use only within 60 um, so the range select's
chain of five gates alternated between groups about 130 um apart, each hop a
size-1 gate driving 40 to 47 fF. Fix: the preference became a setting,
``RESPIN_GROUP_BONUS`` (commit 6a9fc7f), and its default 300 um (commit
5f18d31). Tool line: ``make respin-layout FLOW_BUILD=<final-6 flow folder>
RESPIN_FLOW=<own folder> RESPIN_THREADS=8 RESPIN_ATTEMPTS=1
RESPIN_AVOID_GROUPS=spare_121 RESPIN_GROUP_BONUS=300`` from a clean clone of
6a9fc7f (09:16 to 09:30 UTC). The thread count was 8, not the 6 that ``make
signoff`` gives the stage, so a rebuild at 6 threads may route differently.

With the larger preference the range select took 14 spare cells in the
groups ``spare_229``, ``spare_230``, ``spare_231``, ``spare_115`` and
``spare_124`` (the chain's gates now in the three neighbouring groups
``spare_229`` to ``spare_231`` along y = 1,453 to 1,514 um) and the re-send
alarm 3 (``spare_229_ao21``, ``spare_130_ao21``, ``spare_130_mux``); 45 nets
routed, 10 of them tie nets. The route released the same six held nets and
ended with the same two markers (``u_regs.flags[2]`` against
``clknet_leaf_823_clk_regs``), which do not depend on the spare choice.

The sign-off's slack check alone on this layout (``signoff run
signoff/rxeq-respin.toml ... --only slack``, 4 minutes): setup +0.072 ns at
the slow corner in ``func`` on the base's own worst path
(``u_history.compute_index_reg[1]`` to ``u_history.operand_reg[1]``), hold
+0.027 ns at the fast corner; the respin's new path no longer fails. The
only failing item of that run was the pending row of the old miss, under
which nothing failed any more ("remove the row"), so the row was removed.

The sign-off's layout checks on respin-6b (``signoff run
signoff/rxeq-respin.toml ... --only design,equiv,frozen,placement,routing,
antenna,electrical,slack,clocks,corners,parasitics,constrained,crossings,sdc,
exceptions,macros,grid,power,ir,lvs,goals,structure,size``, empty pending
list, 09:39 to 09:54 UTC): 22 checks passed, among them equiv (against the
patched RTL), frozen (placement, layers below Metal1, clock tree, ports,
pins, pin order, outline: 0 changes), slack (39 of 39), electrical,
routing, IR drop and LVS. The goals check reported an error only for its
four bench figures, which a run without the bench does not measure; its six
layout goals (cells added, removed, resized and moved 0, die area) passed.
Not run on respin-6b: bench, coverage, mutants and rtl (RTL-level, passed on
the same patched RTL in respin-6), gatesim (on the new netlist) and DRC
(about 50 minutes, which did not fit before the end of this work). The own
checks on it: ``make respin-xor`` (every layer below Metal1 XORs to zero,
PASS) and ``make respin-spares`` (range select 14 spare cells, re-send alarm
3, each under 30; metal-only comparison PASS). Respin-6b is therefore not
signed off: its whole sign-off, its other own checks and its views remain to
be run, and ``make signoff`` of commit 5f18d31 builds and judges it in full.
