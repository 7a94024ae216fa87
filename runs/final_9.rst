Release run: final-9 and respin-9
=================================

Run final-9 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 191475c with an empty build folder, the first whole run with the
run-time SRAM abstracts that carry each input pin's internal metal in its
gate area (commit dfc1b9c). It builds the base from the frozen RTL, signs it
off with the project's own checks, builds the metal-only respin on this
run's own final database (respin-9) and signs that off. The flow's thread
counts were the pinned ones (6, detailed routing 8, ECO, fill and final
stages 14; the respin stage 6). Run final-8, the same command from commit
dfc1b9c, was lost with its machine during its sign-off, and its build folder
with it.

Tool lines
----------

- Attempt 1, 18:52 UTC: synthesis to 5_3 (detailed routing 19:11 to 19:42,
  first ECO round to 19:54), then stage 5_4, the second ECO round, stopped
  in ``repair_timing`` with RSZ-0074 (``Failed to build tree from global
  routes for pin '_233337_/Y' and net '_159697_' ... found route to 1 pins,
  expected 5``). The net has no diode and kept its routed wire.
- Attempt 2, 19:59: the clone fast-forwarded to commit 9c4eeab, which
  gives every net a fresh global route ahead of the round's incremental
  session. ``make signoff SIGNOFF_ARGS=--record`` in the same build folder
  redid 5_4 only, and it stopped at the same net and message.
- Attempt 3, 20:16: the clone fast-forwarded to commit 83992bf, in which the
  round repairs setup without rebuffering (``repair_timing -skip_buffering``),
  since rebuffering builds its trees from those routes. Stages 5_4 to GDS
  ran (20:16 to 20:34), then the base's sign-off (20:34 to 21:27) with the
  respin stage beside it, the own checks and the respin's sign-off.
- Stages 1_synth to 5_3 and the respin's synthesis are therefore those of
  attempt 1, made from commit 191475c. No file that they read differs in
  83992bf, so make kept them.
- At 21:30, during the respin's sign-off, the clone was fast-forwarded to
  commit 42eb4ae, which adds the base's rows of ``runs/signoff.csv`` and
  changes no file that a stage or the respin's sign-off reads, so that the
  base's release run could start (see Release bars).

Flow figures
------------

The last timing line of each stage (the flow's own extraction, slow setup
and fast hold, in ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow)
     - Hold (fast)
   * - 5_1_global_route
     - -0.369
     - -0.169
   * - 5_3_eco, at its start
     - -0.398
     - -0.141
   * - 5_4_eco, at its start
     - -0.136
     - +0.025
   * - 5_5_eco, at its start
     - -0.114
     - +0.025
   * - 6_final
     - +0.010
     - +0.025

Global routing found 124 antenna violations on the first pass and inserted
142 diodes (run final-7: 120 and 141); detailed routing ended with 0
violations. The second ECO round's setup repair, without rebuffering, sized
two cells and swapped two pins and reached +0.073 ns on its estimate; the
third round took one cell a size up and buffered two SRAM outputs.

Base sign-off
-------------

``signoff run signoff/rxeq.toml -D flow=build/flow -j 8 --record``:

    SIGNOFF PASS rxeq-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-9
     - final-7
   * - Setup slack, slow corner (func)
     - +0.010 ns
     - +0.085 ns
   * - Hold slack, fast corner (func)
     - +0.025 ns
     - +0.032 ns
   * - Placed cells, cell area
     - 112,551, 1,760,117 um2
     - 112,578, 1,760,385 um2
   * - Utilization of the routed layout
     - 62.9%
     - 62.9%
   * - Wire length, vias
     - 5,443,829 um, 759,819
     - 5,446,087 um, 759,793
   * - Power (typical, workload)
     - 140.9 mW
     - 140.9 mW
   * - IR drop VDD, VSS
     - 0.47% (5.68 mV), 0.23% (2.81 mV)
     - 0.47% (5.65 mV), 0.23% (2.81 mV)
   * - Clock slew, worst register clock pin
     - 55.0 ps
     - 53.8 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Coverage lines, branches; mutants (control)
     - 99.5%, 98.4%; 90% (90%)
     - 99.5%, 98.4%; 90% (90%)

The setup margin is the thinnest of the signed-off runs (+0.0096 ns). The
gate-level runs passed from all four starts (seed1, seed2, seed3 and all
ones) on both netlists, the history run included. That run's margin is a
listed weakness, since it fails at other seeds (run record History run
margin in 1024-QAM). The DRC ran 862 rules of the kit's deck with the
SRAMs as black boxes; density was not checked, as the sign-off notes.

Own checks on the base, in the same command: ``make four-state`` pass
(3,830 checks, 0 unknown), ``make lms-latency`` pass (at most 10 cycles),
``make scan-shift`` on the final database pass (nine chains, no mismatch),
``make check-layout`` pass (240 spare groups, 3.69% of 1,760,117 um2, no
site over 92.8 um from a group).

Antennas with the stricter deck
-------------------------------

The kit's antenna deck in the stricter form of the sign-off's notes (a
diode counts only where it is on the net, and every gate is judged), run
with KLayout on the GDS of final-9 (3 threads, 18 minutes) and of respin-9
(19 minutes): 0 markers in each, over all 31 antenna rules. On the GDS of
final-7 and respin-8 the same deck marked three SRAM address nets at 249.6,
214.4 and 200.3 (run record Run final-7, Antennas at the SRAM pins).

Respin-9
--------

The respin stage ran once (attempt 1, no group passed over) on the final
database of final-9, 20:34 to 20:47, beside the base's sign-off: 45 nets
routed, 11 held signal nets beside changed pins released and routed again
(``_068801_``, ``_115897_``, ``net33089``, ``net33090``, ``net33124``,
``net33183``, ``net33871``, ``net33872``, ``net33875``, ``spare_122_low``,
``u_regs.flags[2]``), 111,335 held nets with unchanged wires, and 2 router
markers, which the stage leaves to the sign-off's DRC of the GDS. The
antenna check of the changed nets found none. Range select: 14 spare cells
(groups ``spare_115``, ``spare_123``, ``spare_229``, ``spare_230``,
``spare_231``); re-send alarm: 3 (``spare_123_ao21``, ``spare_130_mux``,
``spare_229_ao21``).

The respin's sign-off and own checks followed the base's in the same
command (``make respin-judge``, 21:28 to 22:23): ``signoff run
signoff/rxeq-respin.toml -D flow=build/flow -D respin=build/respin/flow -D
synthesis=build/respin/flow --out build/signoff/rxeq-respin -j 6
--record``:

    SIGNOFF PASS rxeq-respin: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - respin-9 (on final-9)
     - respin-8 (on final-7)
   * - Setup slack, slow corner (func)
     - +0.010 ns (0.00955)
     - +0.085 ns
   * - Hold slack, fast corner (func)
     - +0.025 ns
     - +0.032 ns
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Wire length, vias
     - 5,451,680 um, 760,031
     - 5,452,211 um
   * - Power (typical, workload)
     - 141.0 mW
     - 141.0 mW
   * - IR drop VDD, VSS
     - 0.47%, 0.24%
     - 0.47%, 0.24%
   * - DRC, router violations (sign-off)
     - 0, 0
     - 0, 0
   * - Router markers of the ECO stage
     - 2 (not in the GDS)
     - 0

Report excerpts of the sign-off (``report.json`` of
``build/signoff/rxeq-respin``)::

    equiv outputs    113 of 113 outputs proved equal to the synthesised netlist
    equiv registers  10658 of 10658 registers' next states proved equal
    equiv clocks     10657 of 10657 registers' clocks and edges proved equal
    equiv resets     10657 of 10657 registers' resets and sets proved equal
    equiv macros     1822 of 1822 macro inputs proved equal
    frozen placement, base_layers, clock_tree, ports, pins, pin_order,
      outline: 0 changes each

Own checks on the respin, in the same command:

- ``make respin-spares``: range select 14 spare cells (2 flops, 12 gates),
  re-send alarm 3 (3 gates), each under 30; metal-only comparison PASS.
- ``make respin-xor``: every layer below Metal1 XORs to zero against this
  run's base GDS: PASS.
- ``make four-state`` on the patched RTL: 3,830 checks, 0 unknown, pass.
- ``make scan-shift`` on the respin database: nine chains, no mismatch,
  pass.
- ``make respin-check-layout``: pass.

``make respin-xor`` (``scripts/gds_xor.py``; areas in the tool's units)::

    layer                      base       respin      xor
    Activ 1/0               4377763      4377763        0
    GatPoly 5/0             3431670      3431670        0
    Cont 6/0               12127571     12127571        0
    pSD 14/0                1050290      1050290        0
    DigiBnd 16/0             250124       250124        0
    SRAM 25/0                199008       199008        0
    NWell 31/0               696752       696752        0
    TEXT 63/0               2841158      2841158        0
    Recog 99/31                 360          360        0
    prBoundary 189/4         266307       266307        0
    PASS base layers

The command ended at 22:23 with no failure message from any of its steps.

Views
-----

``make views`` (21:31 to 21:36) and ``make respin-views`` with ``make
respin-lib-compare`` (21:52 to 21:58) in the same build folder, while the
respin's sign-off ran: every view was written and passed its check. The
respin's abstract is byte for byte the base's ``rxeq.lef``, and both sets
of timing models hold 253 timing arcs. ``make respin-lib-compare``: the
same 215 pins and 748 tables at each corner. The largest changes, respin
minus base (ns)::

    corner  setup              hold               clock to output
    slow    +0.202 smp_sof     +0.170 hdr_valid   +0.092 tap_data[16]
    typ     +0.114 smp_sof     +0.108 hdr_valid   +0.051 tap_data[16]
    fast    +0.070 hdr_mod[2]  +0.059 hdr_valid   +0.028 tap_data[16]

``scripts/lib_summary.py`` gives the worst arcs per interface for the port
timing table of the integration notes. ``make clock-figures`` (21:40 to
21:51) gave the insertion delays and skews of the README and the
integration notes, and ``make picture`` the layout picture.

Release bars
------------

On the same build folder, after each ``--record`` sign-off had written its
rows of ``runs/signoff.csv`` and they were committed: ``signoff run
signoff/rxeq.toml -D flow=build/flow -j 8 --release --out
build/signoff/release-base`` (21:31 to 21:46, against the base's rows of
commit 42eb4ae, beside the respin's sign-off), then ``signoff run
signoff/rxeq-respin.toml -D flow=build/flow -D respin=build/respin/flow -D
synthesis=build/respin/flow -j 8 --release --out
build/signoff/release-respin`` (22:28 to 22:41, against the respin's rows of
commit 347631e). Both ended with exit status 0. These are the two commands of ``make release``, run one
at a time so that the first could start before the respin's record
existed.

    SIGNOFF PASS rxeq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rxeq-respin: 31 passed; not applicable: rebuilt, levels, faults

In both, ``lock`` compared the locked limits, and ``record`` found the main
figures within 2% of the record (a slack within 2% of the period), 20 of 20
in each.

Release 1.0 is therefore declared on these two layouts. Weaknesses that
stay, each listed in the README: the decision margin of the history run in
1024-QAM (design review row P-1), the setup margin of +0.010 ns, the eleven
held signal nets that the respin stage released, the mutation survivors
named in the sign-off reports (bars met), and the stages from global
routing on, which do not repeat exactly between runs. The run also does not
repeat as one clean run (Tool lines).

