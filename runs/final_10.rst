Run final-10: mended handoff and electrical repairs
===================================================

Run final-10 builds the base from the RTL mended for four faults of the
handoff controller (design review R12-1 to R12-4) with the flow's repairs of
the two electrical misses of the rebuilt base (run record Repeatable
rebuild). It ran in one clone, ``/var/cache/rxeq-a/co``, from an empty build
folder, with the pinned thread counts (6, detailed routing 8, ECO, fill and
final stages 14). The stages up to placement are those of commit 10adaa5,
whose RTL and flow files up to 3_4 no later commit changes. Four stages
failed or were stopped on the way, and each fix was committed before the
stage ran again in the same build folder from the last good database.

Tool lines and fixes
--------------------

- Clock tree (commit f2f617e). The tree of ``u_capture.data_clk`` got no
  buffer above its last level, as ``u_fb_estimator.sum_clk`` had on the
  rebuilt base, and its root net drove 16 buffers. The new split in the
  tree stage put them behind two ``sg13g2_buf_16``, and the stage's check
  then read ``clock nets over the fanout limit of 8: 0, largest fanout 8``.
- Global routing, 15:55. With an adjustment of 0.15 on Metal5 one cell
  above the south row of history SRAMs kept an overflow of 1 after 50 extra
  iterations: ``Metal5 879786 158810 18.05% 1 / 0 / 1`` and ``[ERROR
  GRT-0116] Global routing finished with congestion``. With 0.1 (commit
  da8d877) the route ended with no overflow.
- Second ECO round, first try. Its start read -0.310 ns at
  ``u_fb_estimator.u_multiply_b.stage_high_reg[55]``, where the first
  round's setup repair had strung 28 ``rebuffer`` cells (3.3 ns) behind one
  xnor of the multiplier. Sizing cannot recover that, so the stage was
  stopped.
- Second ECO round, second try (commit 26cd34c). Removing the chain in the
  round stopped with ``[ERROR GRT-0703] No segment was found in the routing
  that connects to the pin position``, on the saved routes of the
  incremental session. The removal moved to the third round (commits
  43574d7 and 420b0f8), ahead of that round's global route of every net.
- Third ECO round, first try: the chain was removed (``eco3: 28 rebuffer
  cells on failing paths removed``), but the two remaining misses had
  drivers with no larger size, an xnor2 at -0.219 ns and an o21ai at the
  slew limit (``no larger size of sg13g2_o21ai_1 for _234739_, slew at
  _234741_/B1 stays``). The stage was stopped. Commit 979c1b5 buffers such
  a driver's output instead, and the round then read ``_191601_
  sg13g2_xnor2_1, buffer eco3_driver_1 for its loads`` and ``_234739_
  sg13g2_o21ai_1, buffer eco3_driver_2 for slew at _234741_/B1``.

The round's estimate after the buffering still reads -0.219 ns, because the
driver's old net keeps its extracted wire until it is routed again. The
final stage's extraction reads +0.081 ns.

Flow figures
------------

The last timing line of each stage (the flow's own extraction from 5_3 on,
slow setup and fast hold, in ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow)
     - Hold (fast)
   * - 4_1_cts
     - -0.397
     - -0.196
   * - 5_1_global_route
     - -0.553
     - +0.013
   * - 5_3_eco, at its start
     - -0.366
     - -0.004
   * - 5_4_eco, at its start
     - -0.310
     - +0.030
   * - 5_5_eco, at its start
     - -0.219
     - +0.030
   * - 6_final
     - +0.081
     - +0.030

Global routing found no antenna violation after its repair, and detailed
routing ended with 0 violations. The ECO rounds routed 1,295, 109 and 11
nets again, and changed 120, 6 and 5 held nets beside them (the rounds'
held-net reports).

Sign-off
--------

The sign-off ran from the same clone once it was fast-forwarded to commit
5a7c6ed, whose changes after 979c1b5 read by no stage of the base. The
steps of ``make signoff`` were run by hand, because its first attempt
(18:32, commit 31858b6) showed three faults that needed fixes before a
whole run:

- The respin stage stopped at once: ``hdr_profile_change: no net of the
  base database has this function``. The mended base folds the change into
  the handoff's issue logic. Commit adfbc25 lets the search take the
  change's product with adapting, which gives the same hold, and respin-10
  then routed in one attempt with 0 router markers (44 nets, one held net
  released).
- The electrical check failed only because both pending rows had nothing
  left under them (``nothing fails under the pending row ...: remove the
  row``). Commit 96f09ac removes them.
- In the next attempt the gate-level runs ``vectors`` and ``fine_step``
  failed from the all-ones start (``far end: version 7 held through 4
  headers since cycle 8``): the bench's far end took a word during the
  reset. The patched bench of the respin also failed ``fine_step`` (``290
  tap reads against the trajectory, 17 with the taps changing``). Commit
  5a7c6ed fixes the far end and lengthens the right-shift vectors.

Then, side by side from 19:19: ``make signoff-base SIGNOFF_ARGS=--record``
(the base's sign-off and own checks) and, after ``make respin-src``, ``make
respin-judge RESPIN_JOBS=4 RESPIN_THREADS=4 SIGNOFF_ARGS=--record`` (the
respin's sign-off and own checks). The respin's synthesis is that of the
first attempt, from the same patched RTL.

::

    SIGNOFF PASS rxeq-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS rxeq-respin: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-10
     - respin-10
     - final-9
   * - Setup slack, slow corner (func)
     - +0.081 ns
     - +0.081 ns
     - +0.010 ns
   * - Hold slack, fast corner (func)
     - +0.030 ns
     - +0.031 ns
     - +0.025 ns
   * - Cell area
     - 1,767,251 um2
     - 1,767,251 um2
     - 1,760,117 um2
   * - Wire length
     - 5,576,290 um
     - 5,582,380 um
     - 5,443,829 um
   * - Power (typical, workload)
     - 139.9 mW
     - 139.8 mW
     - 140.9 mW
   * - IR drop VDD, VSS
     - 0.49%, 0.40%
     - 0.49%, 0.40%
     - 0.47%, 0.23%
   * - Clock slew, worst register clock pin (typical)
     - 45.5 ps
     - 45.5 ps
     - 55.0 ps
   * - Slew and fanout items of the electrical check
     - all met
     - all met
     - all met

The gate-level runs passed from all four starts on both netlists (24 of 24
items on each layout). The mutation runs left the five survivors that the
testbench plan lists. The DRC check took 4,389 s of the base's run, beside
the respin's.

Own checks, in the same commands: on the base ``make four-state`` pass
(3,830 checks, 0 unknown), ``make lms-latency`` pass, ``make scan-shift``
pass (nine chains), ``make check-layout`` pass (240 spare groups, 3.67% of
1,767,251 um2, no site over 92.0 um from a group); on the respin the spare
count (14 and 3 cells, each under 30), the XOR of every layer below Metal1
against the base (0 on every layer), four-state, scan shift and the layout
check pass. A copy of the base's own checks, started by hand beside the
sign-off's, failed ``make lms-latency`` because both wrote one build folder;
the sign-off's own run of it passed.

Not run: ``make release``, the stricter antenna deck (stopped unfinished after about an hour, to
free memory for the two sign-offs), a second clean flow of the
final commit, and the hand-off views of these layouts.

Sign-off after the rule's mend
------------------------------

Commits 772eb28 and c3a8e1e change the bench (the rule's acquisition
counted from the controller's first STATUS read of ADAPTING, three
acquisitions at the end of the resets run, and the controller's step down
only at the limit of a profile above P_dense), and later commits change
documents and records only. None of them changes an input of a flow stage
(RTL, constraints, flow scripts), so the layouts of run final-10 and
respin-10 were not built again. The bench's files are inputs of the
sign-off, so both layouts were signed off again from the same clone, fast-
forwarded to commit c3a8e1e, by the commands of ``make signoff-base``
(without ``--record``) and, after ``make respin-src``, ``make respin-judge
RESPIN_JOBS=8 RESPIN_THREADS=8``, the respin's beside the base's from its
DRC on::

    SIGNOFF PASS rxeq-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rxeq-respin: 32 passed; not applicable: levels, faults

The base's figures are those of the first sign-off (setup +0.081 ns, hold
+0.030 ns, 139.87 mW), and the ``record`` check, which compares them with
``runs/signoff.csv``, passed (20 items). The gate-level runs passed from
all four starts on both netlists, the resets run with its acquisitions
among them, and the base's mutation run left the same five survivors. The base's
DRC took 4,804 s beside the respin's sign-off and the dense-profile
confirmation. Own checks: on the base ``make four-state``, ``make
lms-latency``, ``make scan-shift`` and the layout check pass; on the respin
the spare count (14 and 3 cells, each under 30), the XOR of every layer
below Metal1 against the base (0 failures), four-state, scan shift and the
layout check pass. The respin's DRC took 5,081 s. Both counts include
the ``record`` check, which the first sign-off's ``--record`` run did not
judge (31 and 32 checks against 30 and 31).

An earlier sign-off from commit d1586e5 passed the base (31 checks) and
was stopped during the respin's, when the repeated confirmation showed the
controller fault that commit c3a8e1e mends.
