Repeatable rebuild
==================

Run final-6 found that two runs of the same commit side by side differ from
the antenna check of global routing on (119 and 120 violations), and run
final-9 came from two commits in one build folder, so no checkout rebuilt
the layout that release 1.0 declared. The trials below find the cause in
synthesis, and the fix links the synthesis database again from a netlist in
name order.

Global routing from one database
--------------------------------

Stage 5_1 was run six times from final-9's database of stage 4_2 at its
pinned thread count of 6, four of them beside each other. For the runs at
one path, each run's folder was bind-mounted in a mount namespace of its own
at the same build path, so that the runs saw the same checkout and build
paths.

.. list-table::
   :header-rows: 1

   * - Trial
     - Paths
     - Address-space randomization
     - Antenna violations, diodes
     - Against the first trial
   * - a1, a2
     - the same
     - on
     - 124, 142
     - log, guides and reports identical
   * - b1, b2
     - the same
     - off (``setarch -R``)
     - 124, 142
     - identical
   * - c1
     - another build folder
     - on
     - 124, 142
     - identical
   * - c2
     - another checkout and build folder
     - on
     - 124, 142
     - identical

All six equal final-9's own stage. From a given database, global routing
with its repairs depends neither on the addresses that the process gets nor
on the paths, and its threads do not race. One thread was not tried, since
six threads already repeat.

Synthesis
---------

Synthesis was then run twice at the same path (in mount namespaces) and
twice at different paths. The netlists differed in every pair, by about
12,900 lines. With ``SYNTH_REPEATABLE_BUILD`` of the flow scripts, which
removes the source attributes and so every path from the design, the
canonical RTLIL was identical and the netlists still differed. Dumps of the
design after each step of synthesis were identical up to technology mapping
by ABC and differed from ``splitnets`` on. That pass keeps the wires that it
splits in a map keyed by their addresses and creates the new wires in that
order, so their names and their order follow the heap and change from run
to run. The differences show as the buffers that synthesis inserts on wires
that only pass a signal on, for example::

    <     .X(\u_handoff.g_quantize[5].u_round_q.carry_generate[1] )
    >     .X(\u_handoff.g_quantize[3].u_round_q.carry_generate[1] )

The floorplan stage removes those buffers. After the removal, the netlist
that OpenROAD writes was identical for four syntheses, and the DEF of stage
4_2 was identical for final-9 and two clean runs at different paths. The
databases still held their nets in different orders: of 222,767 instances
and nets listed by identifier, about 2,950 had another name at the same
identifier between any two of the three. Stage 5_1 from those three
databases gave three layouts:

.. list-table::
   :header-rows: 1

   * - Database of 4_2
     - Antenna violations, before and after diodes
     - Diodes
   * - final-9
     - 124, 90
     - 142
   * - clean run at path 1
     - 125, 91
     - 143
   * - clean run at path 2
     - 125, 90
     - 142

The run at path 1 already differed in the setup repair after global routing
(total negative slack -217.5 against -217.2 ns on the same worst path).
Stages from global routing on process nets in database order, so a synthesis
that orders its wires by address gives a layout that differs from run to
run, whatever the path and the thread count.

Fix
---

The synthesis rule of the flow now writes the netlist after the buffers are
removed (``flow/scripts/1_2_netlist.tcl``) and links the database again from
it (``flow/scripts/1_3_link.tcl``). OpenROAD writes instances and nets in the
order of their names, so the database's order no longer depends on yosys.
The synthesized netlist ``1_synth.v``, which the sign-off reads, is kept as
yosys wrote it.

A listing of every instance and net by identifier, with each net's pins in
order, compares the databases. For three syntheses of commit b15a408 (two at
one path, one at another) and the two clean syntheses of commit 635833e at
different paths, the databases that yosys and the flow scripts wrote differ
in every pair (4,306 lines between the first two), and the databases linked
again are identical in all five.

Two clean flows
---------------

Commit 635833e was cloned to two checkouts at different paths
(``/var/cache/rxeq-det1/co`` and ``/var/cache/rxeq-repeat/second-checkout/co``),
and each built ``make final`` into its own empty build folder, with the
respin's synthesis beside it, as ``make signoff`` runs them. The two flows
ran side by side at the pinned thread counts on the 15 cores, so that the
ECO stages at 14 threads each shared the machine with the other run, from
04:00 to 06:15 UTC.

.. list-table::
   :header-rows: 1

   * - Compared
     - Result
   * - Stage logs 1_2_netlist to 6_final, run times and paths left out
     - identical
   * - Synthesis log
     - differs in three lines, each naming the checkout path
   * - Databases of synthesis as yosys wrote them (pin listing)
     - differ
   * - Databases linked again, and of stage 4_2 (pin listing)
     - identical
   * - Guides of global routing
     - identical
   * - Fingerprint of the final layout
     - identical in the DEF, the GDS instances and all 34 GDS layers

The layout is not final-9's. Its global routing found 113 antenna
violations and inserted 106 diodes, and the flow's own timing of the final
database reads setup +0.086 ns at the slow corner and hold +0.031 ns at the
fast corner (final-9: +0.010 and +0.025 ns). The fingerprint is committed
as ``runs/fingerprints/rxeq-base.txt``.

The respin's stage then stopped on both bases alike: its search for the
range register's load enable found two roots, because on this layout the
scan chain runs from the frame-start flag ``u_ffe.sof_history_reg[3]`` into
the scan input of ``u_header.range_profile_reg[3]``, and the search took that
scan pin for a data path. The search now passes over a register's other
inputs (commit e17b301), and the respin stage was run again on both bases.

Sign-off of the rebuilt base
----------------------------

The sign-off command judged the layout of repeat-1 in parts, since the
testbench with the operating rule was not yet on the branch when the flow
ended: ``signoff run signoff/rxeq.toml -D flow=... --only
lock,logic,layout,decks,timing,rebuilt``, and then ``--only
lock,design,bench,coverage,mutants,gatesim,goals`` on the bench of commit
f2b1991. The first part read 23 checks as passing and failed the electrical
check. The second read design, bench, coverage, mutants and gatesim as
passing (24 of 24 gate-level items, each run from three random starts and
from all ones on both netlists). The goals check was not judged, because
its figures come from both parts.

::

    FAIL  electrical   11 of 19 items passed, 332 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _252279_/B1 2.593 ns (at most 2.507), _252277_/Y 2.592 ns (at most 2.507)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_fb_estimator.sum_clk/X 16 (at most 8)

.. list-table::
   :header-rows: 1

   * - Figure
     - final-9
     - repeat-1
   * - Setup, slow corner, ``func`` (ns)
     - +0.010
     - +0.086 (``u_replica.loop_q_reg[0]`` to ``u_replica.data_a_sum_reg[13]``)
   * - Hold (ns)
     - +0.025
     - +0.031 (``u_capture.y_hold_q_reg[9]`` to the capture SRAM's ``A_DIN[41]``)
   * - Power, workload, typical corner (mW)
     - 140.9
     - 141.3
   * - Static IR drop, VDD and VSS
     - 0.47%, 0.23%
     - 1.19%, 0.31%
   * - Routing rules, DRC deck, antennas
     - 0, 0, 0
     - 0, 0, 0

The respin on repeat-1 was judged the same way with
``signoff/rxeq-respin.toml``. It read 29 checks as passing, the frozen
layers and cells, both fingerprints, DRC and LVS among them, and failed the
same electrical items, which lie in the base. The own checks passed on both
layouts: the layout check, the scan shift, the spare count (14 and 3 spare
cells), the XOR of the layers below Metal1 and the respin's layout check.

The slew miss is a size-1 o21ai (``_252277_``) that drives a 160 um wire to
its one load, where final-9 placed the two cells 8 um apart, and no ECO
round repairs slew on the extracted wires. The fanout miss is the root
buffer of the four-level tree of ``u_fb_estimator.sum_clk`` (68 sinks). The
tree got no buffer at its upper levels, so the root drives all 16 buffers
of level 4, where final-9's drove the 8 of level 3, and the clock-tree stage
bounds only its leaf clusters at 8 sinks. Both stand in ``signoff/pending`` with their
figures. Their fixes change the layout, so the fingerprints committed here
are those of the flow as it is and will be written again with the fixes.

Fingerprint
-----------

``scripts/layout_fingerprint.py`` writes a SHA-256 hash of each GDS layer,
of the GDS instances and of the DEF. It reads the GDS through KLayout, so the
library header and its dates stay out, sorts each cell's shapes and takes the
cells in name order, and leaves out DEF comment lines. The final DEF holds
no path or date. ``make final`` writes ``6_final.fingerprint`` beside the
GDS, and the respin's layout stage writes its own. The sign-off's rebuilt
check compares them with the committed files in ``runs/fingerprints``, the
base's in both configurations and the respin's in the respin's.

Checked on final-9's layout:

.. list-table::
   :header-rows: 1

   * - Input
     - Fingerprint
     - ``signoff run signoff/rxeq.toml --only rebuilt``
   * - the DEF streamed again in another folder (the GDS differs from byte 16, its date)
     - equal
     - PASS
   * - the DEF with cell ``_178606_`` moved by one site (0.48 um), streamed
     - DEF and GDS instance hashes differ, every layer equal
     - FAIL (``differs from .../6_final.fingerprint``)
   * - no committed fingerprint
     -
     - FAIL (``there is no file runs/fingerprints/rxeq-base.txt``)

Not tried: another machine of the same kind. The fix removes the one cause
that was found, and a machine with other floating-point library paths could
still give another layout.
