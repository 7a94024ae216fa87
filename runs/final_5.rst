Closure on the 1.6:1 die: run final-5
=====================================

Run final-5 is the layout of the frozen RTL on the corrected outline, a die
of 2,509.92 x 1,568.70 um (1.6000:1) around a core of 2,460.00 x 1,515.78
um at 56% starting utilization. It reused the synthesized netlist of run
final-4 (same RTL, settings and synthesis scripts) and ran every later stage
by make, at the pinned thread counts, with the stage scripts of the commits
named below. Three causes found in run final-4 were fixed before it:

- Drivers of SRAM inputs behind a macro row. The history SRAMs of the inner
  row face the channel, and placement put the buffers that drive six of
  their data pins north of the row, so the wires went round its west end
  (0.3 pF, 0.76 ns of slew against 0.595). Each stage that places or
  repairs now gives a net whose driver lies behind a macro row a buffer in
  front of the pin edge, or moves the driver there when it is a buffer that
  drives nothing else (10 buffers at placement, 1 in the first ECO round).
- Strings of the weakest buffer. Timing-driven global placement had left
  10,700 ``sg13g2_buf_1`` cells, and the worst routed paths of final-4 ran
  through them (1.8 ns of slew on the history's operand select). The cell
  is now kept out of every stage.
- The ECO rerouted every net. The router's DRT-1010 came from extraction in
  the same session, which rewrites every wire into an ordered form whose
  junctions at SRAM and port pins it reads back as diagonals; it was not
  caused by pins off the tracks (every port pin centre lies on its track).
  The later rounds now save the routed wires before extraction, restore
  them after it, and route only the nets whose pins changed.

Placement repeats: stages 2_1 to 3_4 run twice from the same netlist at 6
threads gave byte-identical databases (run place-5 and its repeat).

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, 5% OCV)
     - final-4
     - final-5
   * - Placement, ideal clocks: WNS (ns) / cell area (um2)
     - +0.056 / 1,610,385
     - +0.069 / 1,623,623
   * - After the tree and hold repair: setup / hold WNS (ns)
     - -0.047 / +0.022
     - -0.024 / +0.040
   * - Global route: setup WNS / TNS (ns), overflow
     - -0.410 / -29.7, 0
     - -0.361 / -19.8, 0
   * - Detailed route: violations
     - 0
     - 0
   * - First ECO round, extracted start: WNS / TNS (ns)
     - -1.067 / -5.53
     - -0.464 / -2.07
   * - Second round, extracted start: WNS (ns), slew misses at SRAM pins
     - -0.046, 7
     - -0.021, 0
   * - Second round: nets routed again
     - 111,000 (every net)
     - 114 (other nets whose wires the router moved: 24)
   * - After the second round, flow's extracted WNS (ns)
     - -0.039
     - -0.027 (1 endpoint)

The second round's repair met its own estimate, and the one endpoint that
stayed short (``u_history.compute_index_reg[1]`` to
``u_history.operand_reg[1]``, -0.027 ns) is a path through an inverter with
a fanout of 8 and two buffers on long wires. A third resizer round on those
wires could not run: on their global routes it stopped with RSZ-0074, and
without them it crashed in the global router's callbacks (signal 11 in
``GlobalRouter::addDirtyNet``). The last stage (5_5) therefore sizes by
script: each combinational cell that drives an edge slower than 0.35 ns on
a path with less than 0.05 ns of slack goes one size up, and only the nets
of the changed cells are routed again.

The whole sign-off of the second round's layout (run final-5a, ``signoff
run signoff/rxeq.toml -D flow=build/flow5_eco2``) passed every check but
two: setup on that one endpoint, and the capacitance at one pin of the
version store (``B_DOUT[10]``, 64.25 fF against 64), which the flow's own
list of violators leaves out, because it reads 0.2 fF less than the
sign-off. Stage 5_5 gives such an SRAM output a buffer in front of the pin.

Stage 5_5 sized ``_233138_`` and ``_233341_`` (``inv_1`` to ``inv_2``),
``place30807`` and ``place29124`` (``buf_2`` to ``buf_4``), ``_234514_``
(``nor2_1`` to ``nor2_2``) and ``_234520_`` (``a21oi_1`` to ``a21oi_2``),
and buffered ``u_version_store.u_macro/B_DOUT[10]`` with one ``buf_4``. Its
report line "8 cells resized" counts the buffer and the buffered pin as well.
The flow's final timing on the extracted wires read +0.097 ns at the slow
corner, the same as the sign-off.

The first try of this stage buffered the same SRAM pin ten times in a row,
because the pin's net kept its extracted wire until it was routed again and
so still read over the limit. It was stopped before routing, and each pin is
now buffered once.

Nets routed again by each ECO round:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Nets routed again
     - Other nets whose wires the router changed
     - Router violations at the end
   * - First (5_3)
     - 553 (160 tie cells)
     - every net (109,732), from the guides
     - all
     - 0
   * - Second (5_4)
     - 17
     - 114
     - 24, two of them clock nets
     - 0
   * - Third (5_5)
     - 7
     - 31
     - 6
     - 0

The lists are in the build folder (``reports/eco2_rerouted.txt``,
``eco3_rerouted.txt``) with the held-wire comparison (``eco2_held.txt``,
``eco3_held.txt``). In the second and third rounds the router changes other
wires only where it clears a violation next to a changed pin. The first
round still routes every net, because its repair changes 553 cells, and was
not tried with the saved wires. Stages 5_4 and 5_5 were run with ``make -o``
on the database of 5_4, because the second round's script was then split
into ``eco_round.tcl`` and ``5_4_eco.tcl`` with the same commands, which
makes the database look out of date; a build from an empty folder runs it
again.

Repetition. Stages 2_1 to 3_4 were run twice from the same netlist at 6
threads and gave byte-identical databases and reports. The later stages were
run once, so their repetition is not shown here.

Respin on the layout of run final-4
-----------------------------------

The respin's ECO stage (``make respin-layout``) was tried on the final
database of run final-4. It rewires spare cells only: 14 for the range
select (``spare_080``, ``spare_089``, ``spare_228``, ``spare_079``,
``spare_113`` and ``spare_124``) and 3 for the re-send alarm (``spare_071``
and ``spare_130``). It adds, moves, removes and resizes no cell, routes the
46 changed nets and holds 112,183 others. With every other wire held the
router stopped at 7 Metal2 violations at changed pins under held wires, so
the run that passed released one neighbouring net (``net33910``) and kept
two spare groups out of the choice (``RESPIN_RELEASE_ROUNDS=1``,
``RESPIN_AVOID_GROUPS="spare_114 spare_105"``). On that layout the sign-off
passed equiv, rtl, frozen (no cell added, moved, removed or resized),
routing and antenna, and slack and electrical failed only on the base's own
misses of run final-4; the layers below Metal1 XOR clean against the base
(74 s), and the spare count passed. The respin was not built on run
final-5's layout, and its whole sign-off was not run.

Sign-off of run final-5
-----------------------

The whole sign-off ran on the final layout with ``--record`` (DRC about an
hour of its run). Every check passed except electrical, open on the
capacitance at ``u_version_store.u_macro/B_DOUT[17]`` (64.13 fF against 64
at the slow corner, both modes): setup +0.097 ns, hold +0.031 ns, DRC 0,
LVS matching, IR drop 0.47%, 140.9 mW. Its verdict line read SIGNOFF FAIL,
because the pending list it read at its start still held run final-4's
setup row, under which nothing failed ("remove the row"); the list was
corrected during the run. The project's own checks were not run on this
layout: scan shift and ``check-layout`` passed on run final-5a's layout,
which differs by the 31 nets of stage 5_5, and four-state and LMS latency
run on the RTL in CI.
