Closing run: final-6
====================

Run final-6 is ``make signoff SIGNOFF_ARGS="--record --release"`` from a
clean clone of commit baba6cd with an empty build folder: synthesis of the
frozen RTL, the flow to GDS with three ECO rounds, the whole sign-off of the
base (``signoff/rxeq.toml``, both modes, slow, typical and fast corners) and
the project's own checks on its layout, and beside them the synthesis of the
patched RTL and the metal-only respin on the base's final database. The
flow's thread counts were the pinned ones (6, detailed routing 8, ECO, fill
and final stages 14).

Changes since run final-5
-------------------------

Three causes that run final-5 left were fixed in the stage scripts before
this run (commits dd90e05, 5c4f4d1 and baba6cd):

- The first ECO round routed every net again from the guides, because its
  repair changes about 550 cells. It now saves the routed wires before
  extraction, restores them after it, snapshots every cell, and destroys and
  routes only the nets whose pins changed or moved, as the second and third
  rounds already did. One procedure ends every round: detailed routing of
  the changed nets, up to three antenna rounds that route only the nets a
  diode joined, the list of nets routed and the comparison of every other
  net's wire against the wires saved at the round's start.
- The capacitance at a version store output (64.13 fF against 64 in run
  final-5) was one of several SRAM outputs that read within 1% of the limit
  in the flow and just over it in the sign-off, which extracts slightly
  more. The third round now buffers every SRAM output whose net, by the
  flow's extraction at the worst corner, carries more than 97% of the
  Liberty limit (``reports/eco3_macro_caps.txt`` lists each).
- ``make signoff`` builds and signs off the base and then the respin, and
  runs the own checks on both.

The stages 1_synth to 5_2 read the same scripts and settings as in run
final-5, which took its netlist from run final-4 and ran 2_1 onwards.

Tool lines
----------

- Flow: ``make signoff SIGNOFF_ARGS="--record --release"`` in a clean clone
  of baba6cd, ``build`` a link to an empty folder; stages as in
  ``flow/flow.mk`` (yosys with ``read_slang``, OpenROAD 26Q2, KLayout 0.30.8
  for the GDS).
- The base's sign-off step of that command stopped at once with "SIGNOFF
  ERROR: CI and releases compare figures with the record; write it in a run
  of your own": the sign-off does not take ``--record`` and ``--release``
  together. The own checks after it ran (four-state, LMS latency, scan shift,
  ``check-layout``). The sign-off was then run on the same build folder with
  the command of the Makefile and ``--record`` alone (``signoff run
  signoff/rxeq.toml -D flow=build/flow -j 8 --record``), and the release
  bars in a run of their own afterwards. ``make signoff`` now refuses
  ``--release``, and ``make release`` judges the bars on both layouts.
- The respin part of the command was stopped by hand three minutes into
  its route, because the same first attempt was running beside it from a
  later commit; the respin on this run's base is recorded in
  runs/respin_6.rst.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, 5% OCV)
     - final-5
     - final-6
   * - After the tree and hold repair: setup / hold WNS (ns)
     - -0.024 / +0.040
     - -0.024 / +0.040
   * - Global route: setup WNS / TNS (ns), overflow
     - -0.361 / -19.8, 0
     - -0.361 / -19.714, 0
   * - Detailed route: violations
     - 0
     - 0
   * - First ECO round, extracted start: WNS / TNS (ns)
     - -0.464 / -2.07
     - -0.483 / -2.028
   * - First round: cells changed, nets routed again
     - 553 (160 tie cells), every net (109,732)
     - 598 (160 tie cells), 1,054
   * - Second round, extracted start: WNS (ns)
     - -0.021
     - +0.020
   * - Second round: nets routed again
     - 114
     - 34
   * - Third round, extracted start: WNS (ns)
     - -0.027
     - +0.072
   * - Third round: cells sized, SRAM outputs buffered, nets routed again
     - 6, 1, 31
     - 0, 1, 14
   * - Flow's final timing: setup slow / hold fast (ns)
     - +0.097 / not recorded
     - +0.072 / +0.027

Nets routed again by each ECO round, and the held nets whose wires the
router changed while it cleared a violation next to a changed pin (the
comparison of every other net's wire with the wires saved at the round's
start, ``reports/eco_held.txt``, ``eco2_held.txt``, ``eco3_held.txt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed again
     - Held nets whose wire changed
     - Held nets compared
     - Router violations at the end
   * - First (5_3)
     - 1,054
     - 163
     - 110,341
     - 0
   * - Second (5_4)
     - 34
     - 37
     - 111,367
     - 0
   * - Third (5_5)
     - 14
     - 1
     - 111,388
     - 0

The first round now routes 1,054 nets in place of every net; the router
still moves a few neighbours of the changed pins, which is why the rounds
hold wires by comparison and not by a guarantee. The third round's SRAM
output list (``reports/eco3_macro_caps.txt``) buffered
``u_version_store.u_macro/B_DOUT[19]`` (62.38 fF by the flow's extraction,
97.5% of 64 fF) and kept the next three, ``B_DOUT[10]`` at 60.30, ``[20]``
at 59.76 and ``[3]`` at 58.97 fF.

Repetition
----------

The same stages were run a second time from a clean clone of the same
commit into another empty build folder, up to global routing, at the same
thread counts beside this run (``scripts/compare_runs.py``, which compares
each stage's log once the two checkouts' and build folders' paths are
replaced, and leaves out lines of run time and memory):

.. list-table::
   :header-rows: 1

   * - Stages
     - Logs
     - Timing summary
   * - 1_synth to 4_2_hold
     - identical
     - identical (4_2: slow setup -0.024, fast hold +0.015 ns)
   * - 5_1_global_route
     - differ from the antenna check on
     - identical (slow setup -0.361, fast hold -0.116 ns)

The databases differ byte by byte at every stage, because they keep the
folder paths. Global routing, its repairs and the detailed placements inside
the stage printed the same lines in both runs; the antenna check after them
found 119 violations in this run and 120 in the repeat, and the repair then
inserted 138 and 139 diodes. From there on the two runs are different
layouts. A separate test loaded the database of 4_2 four times, routed it
globally and ran the antenna repair at one and at six threads: all four
found 133 violations and then 92, so the difference is not reproduced by the
antenna check alone and its cause was not found. Stages 5_1 onwards
therefore do not repeat exactly at the pinned thread counts.

Against run final-5, the run before at the same stage scripts up to
detailed routing: the timing after the tree and hold repair is the same
(-0.024 / +0.040 ns), global routing gives the same worst slack (-0.361 ns)
with a different total (-19.714 against -19.8 ns), and the first ECO
round's extracted start differs (-0.483 against -0.464 ns), in line with
the global-routing difference above. Stage logs 1_synth to 4_1 of a clean
run of commit dd90e05, stopped at 4_2, had been compared with final-5's and
were identical; that comparison's build folders are not kept.

Sign-off
--------

``signoff run signoff/rxeq.toml -D flow=build/flow -j 8 --record`` on the
build folder of this run, 07:32 UTC after an hour (DRC 3,808 s of it):

::

    SIGNOFF PASS rxeq-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-5
     - final-6
   * - Setup, slow corner, ``func`` (ns)
     - +0.097
     - +0.072 (``u_history.compute_index_reg[1]`` to ``u_history.operand_reg[1]``)
   * - Hold, fast corner (ns)
     - +0.031
     - +0.027 (``u_handoff.buffer_i_reg[82]`` to ``u_version_store.u_macro/A_DIN[18]``)
   * - Worst capacitance at an SRAM output (fF, limit 64)
     - 64.13 (failed)
     - 60.36 (``u_version_store.u_macro/B_DOUT[20]``)
   * - Worst slew at an SRAM input, slow (ns, limit 0.595)
     - not recorded
     - 0.522 (``u_history.g_tap[6].u_sram.u_macro/A_ADDR[1]``)
   * - Placed cells / cell area (um2)
     - 112,592 / 1,760,541
     - 112,609 / 1,760,554
   * - Static IR drop, VDD / VSS
     - 0.47% / not recorded
     - 0.47% (5.62 mV) / 0.23% (2.81 mV)
   * - Power, workload, typical (mW)
     - 140.9
     - 140.9 (clock network 54.1)
   * - Clock slew, typical (ps, limit 150)
     - 53.5
     - 54.1
   * - Port skew, ``func`` slow, ``clk`` / ``reg_clk`` (ns)
     - not recorded
     - 0.051 / 0.031
   * - DRC, LVS
     - 0, matches
     - 0, matches (265,603 instances, 112,876 nets, 217 ports)

The recorded figures are in ``runs/signoff.csv`` (18 rows for
``rxeq-base``). The pending list was empty, so nothing was open.

Own checks of ``make signoff`` on this layout, all passed: ``make
four-state`` (3,830 checks over 600 cycles, none unknown), ``make
lms-latency`` (at most 10 cycles, limit 12, in three bench runs), ``make
scan-shift`` on ``6_final.odb`` (nine chains, 0 mismatches), ``make
check-layout`` on the final layout (die ratio 1.6000, utilization 56.17% at
the start, 240 spare groups with 3.69% of the cell area and no site over
92.8 um from one, history channel 100.46 um with cells on 49.4% and 50.8% of
its area), and afterwards ``make clock-figures`` (README) and ``make
views``.

Release bars of the base
------------------------

With the new record in the clone's ``runs/signoff.csv``, ``signoff run
signoff/rxeq.toml -D flow=build/flow -j 8 --release --out
build/signoff/release-base`` (the base's command of ``make release``) ran on
the same build folder, 07:33 to 07:52 UTC:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rxeq-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The base passes the release bars. The respin's release run was not made,
because the respin is not signed off (runs/respin_6.rst).
