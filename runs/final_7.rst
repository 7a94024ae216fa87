Release run: final-7 and respin-8
=================================

Run final-7 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit d2a7ba8 with an empty build folder: synthesis of the frozen RTL, the
flow to GDS with three ECO rounds, the whole sign-off of the base
(``signoff/rxeq.toml``) with the project's own checks on its layout, and
with them the synthesis of the patched RTL, the metal-only respin on this
run's own final database (respin-8), its whole sign-off
(``signoff/rxeq-respin.toml``) and its own checks. The release bars
(``signoff run --release``) were then judged on both layouts of the same
build folder. The flow's thread counts were the pinned ones (6, detailed
routing 8, ECO, fill and final stages 14; the respin stage 6).

Tool lines
----------

- ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of d2a7ba8,
  ``build`` a link to an empty folder, 10:27 UTC onwards (synthesis 10:29,
  detailed routing 10:51 to 11:33, the three ECO rounds to 12:29, GDS 12:32,
  the base's sign-off 12:32 to 13:28, the respin stage 12:32 to 12:41 beside
  it).
- At 12:57, while the base's sign-off ran, the clone was fast-forwarded to
  commit a46409a, which changed only the README, the integration notes and
  records in ``runs/`` (``git diff --stat d2a7ba8 a46409a``: README.md,
  doc/integration.rst, runs/index.rst, runs/respin_7.rst,
  runs/signoff.csv); no file that a stage, the sign-off configuration or an
  own check reads changed, except the record ``runs/signoff.csv``, whose
  ``rxeq-respin`` rows became those of run respin-7. This was done so that
  the respin's release run could start before the respin's own record was
  written (see Release bars).
- The clone's parent folder gave the sign-off the locked limits to compare
  (its ``lock`` check: PASS in both sign-offs and both release runs).

Stages against run final-6
--------------------------

``scripts/compare_runs.py`` on the build folders of final-6 and final-7
(logs with the folders' paths normalised): stages 1_synth to 4_2 have
identical logs; 5_1 onwards differ, as in the repetition of runs/final_6.rst.
The last timing line of each stage (flow's own figures, slow setup, fast
hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - final-6
     - final-7
   * - 4_2_hold
     - -0.024, +0.015
     - -0.024, +0.015
   * - 5_1_global_route
     - -0.361, -0.116
     - -0.361, -0.116
   * - 5_3_eco
     - -0.483, -0.134
     - -0.440, -0.132
   * - 5_4_eco
     - +0.020, +0.031
     - +0.032, +0.028
   * - 5_5_eco / 6_final
     - +0.072, +0.027
     - +0.085, +0.032

Base sign-off
-------------

``signoff run signoff/rxeq.toml -D flow=build/flow -j 8 --record``:

    SIGNOFF PASS rxeq-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-7
     - final-6
   * - Setup slack, slow corner (func)
     - +0.085 ns
     - +0.072 ns
   * - Hold slack, fast corner (func)
     - +0.032 ns
     - +0.027 ns
   * - Placed cells, cell area
     - 112,578, 1,760,385 um2
     - 112,609, 1,760,554 um2
   * - Utilization of the routed layout
     - 62.9%
     - 62.9%
   * - Wire length, vias
     - 5,446,087 um, 759,793
     - 5,446,590 um
   * - Power (typical, workload)
     - 140.9 mW
     - 140.9 mW
   * - IR drop VDD, VSS
     - 0.47% (5.65 mV), 0.23% (2.81 mV)
     - 0.47%, 0.23%
   * - Clock slew, worst register clock pin
     - 53.8 ps
     - 54.1 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Coverage lines, branches; mutants (control)
     - 99.5%, 98.4%; 90% (90%)
     - 

Own checks on the base, in the same command: ``make four-state`` pass,
``make lms-latency`` pass, ``make scan-shift`` on the final database pass
(nine chains, no mismatch), ``make check-layout`` pass (spares 240 groups,
3.69% of 1,760,385 um2, no site over 92.8 um from a group).

Respin-8
--------

The respin stage ran once (attempt 1, no group passed over) and routed
clean: 0 router markers, 47 nets routed, 3 held signal nets beside changed
pins released and routed again (``_068801_``, ``net33875``,
``_115897_``), 111,363 held nets with unchanged wires. Range select: 14
spare cells (``spare_230``, ``spare_231``, ``spare_089``, ``spare_115``,
``spare_124``); re-send alarm: 3 (``spare_071_ao21``, ``spare_121_ao21``,
``spare_130_mux``).

The respin's sign-off and own checks followed the base's in the same
command (``make respin-judge``, 13:32 to 14:34): ``signoff run
signoff/rxeq-respin.toml -D flow=build/flow -D respin=build/respin/flow -D
synthesis=build/respin/flow --out build/signoff/rxeq-respin -j 6
--record``:

    SIGNOFF PASS rxeq-respin: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - respin-8 (on final-7)
     - respin-7 (on final-6)
   * - Setup slack, slow corner (func)
     - +0.085 ns
     - +0.072 ns
   * - Hold slack, fast corner (func)
     - +0.032 ns
     - +0.027 ns
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - 51
     - 52
   * - Wire length
     - 5,452,211 um
     - 5,453,931 um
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
     - 0
     - 2 (not in the GDS)

Equivalence against the patched RTL's synthesis, frozen (placement, layers
below Metal1, clock tree, ports, pins, pin order, outline), LVS, gate-level
simulation, the patched bench, its coverage and mutants are among the 30
passed checks; ``lock`` compared the locked limits (PASS).

Own checks on the respin, in the same command:

- ``make respin-spares``: range select 15 spare cells counted (3 flops, 12
  gates), re-send alarm 3 (3 gates), each under 30; metal-only comparison
  PASS. The range select's fifteenth cell, ``spare_230_flop_1``, is counted
  because its scan input lies on the output net of the reused
  ``spare_230_flop_0``, which the change joins to ``u_header.header_hold``;
  its own pins were not moved. Nine other cells had an input moved to a new
  net.
- ``make respin-xor``: every layer below Metal1 XORs to zero against this
  run's base GDS: PASS.
- ``make four-state`` on the patched RTL: 3,830 checks, 0 unknown, pass.
- ``make scan-shift`` on the respin database: nine chains, no mismatch,
  pass.
- ``make respin-check-layout``: pass.

The command ended with exit status 0 at 14:34.

Report excerpts of respin-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Equivalence and frozen items of the sign-off (``report.json`` of
``build/signoff/rxeq-respin``)::

    equiv ports      the same port bits as the synthesised netlist
    equiv outputs    113 of 113 outputs proved equal to the synthesised netlist
    equiv registers  10658 of 10658 registers' next states proved equal
    equiv clocks     10657 of 10657 registers' clocks and edges proved equal
    equiv resets     10657 of 10657 registers' resets and sets proved equal
    equiv macros     1822 of 1822 macro inputs proved equal
    frozen placement, base_layers, clock_tree, ports, pins, pin_order,
      outline: 0 changes each

``make respin-xor`` (``scripts/gds_xor.py``, the layers below Metal1 of
the respin GDS against this run's base GDS; areas in the tool's units)::

    layer                      base       respin      xor
    Activ 1/0               4377907      4377907        0
    GatPoly 5/0             3431737      3431737        0
    Cont 6/0               12128078     12128078        0
    pSD 14/0                1050342      1050342        0
    DigiBnd 16/0             250124       250124        0
    SRAM 25/0                199008       199008        0
    NWell 31/0               696778       696778        0
    TEXT 63/0               2841168      2841168        0
    Recog 99/31                 370          370        0
    prBoundary 189/4         266333       266333        0
    PASS base layers

``make respin-spares`` (``scripts/spare_count.tcl``), the cells per
change::

    range_select: 15 spare cells used (3 flops, 12 gates, 0 tie cells), limit under 30
      spare_089_ao21 spare_089_flop_0 spare_089_inverter spare_089_mux
      spare_089_xor spare_115_mux spare_124_mux spare_230_flop_0
      spare_230_flop_1 spare_230_mux spare_230_nand spare_230_nor
      spare_230_xor spare_231_nor spare_231_xor
    resend_alarm: 3 spare cells used (0 flops, 3 gates, 0 tie cells), limit under 30
      spare_071_ao21 spare_121_ao21 spare_130_mux
    PASS metal-only comparison, 0 failure(s)

Views
-----

``make views`` and ``make respin-views`` on the same build folder (the
final databases named up to date with ``-o``, so that make built views
only), 14:03 to 14:20: every view was written and passed its check. The
abstract of final-7 is byte for byte that of final-6, and the respin's
abstract is byte for byte the base's; the respin's Liberty views at the
three corners have the same pins and the same 253 arcs as the base's.
``make clock-figures`` gave the clock table of the README and the
integration notes; ``make picture`` the layout picture.

Timing models of respin-8 against final-7
-----------------------------------------

Added after the release, on the views above: ``make respin-lib-compare
FLOW_BUILD=<build>/flow RESPIN_FLOW=<build>/respin/flow`` (commit
6e0ddb1; ``scripts/lib_compare.py`` on the Liberty views of each corner).
Every corner passed: the same 215 pins and 748 tables. The slow corner's
report (``lib_compare_slow.rpt``; paths shortened)::

    pins 215 and 215, tables 748 and 748
    largest pin capacitance difference 0.0004 pF at hdr_valid
    largest value difference per timing type and table, second file minus first (ns):
      hold_rising            fall_constraint    +0.13371  hdr_valid from clk
      hold_rising            rise_constraint    +0.05328  hdr_valid from clk
      max_clock_tree_path    cell_fall          +0.00000  clk from -
      max_clock_tree_path    cell_rise          -0.00007  clk from -
      min_clock_tree_path    cell_fall          +0.00000  clk from -
      min_clock_tree_path    cell_rise          +0.00000  clk from -
      rising_edge            cell_fall          -0.01316  tap_data[23] from clk
      rising_edge            cell_rise          -0.01575  tap_data[23] from clk
      rising_edge            fall_transition    -0.00055  tap_data[23] from clk
      rising_edge            rise_transition    -0.00077  tap_data[23] from clk
      setup_rising           fall_constraint    +0.17186  hdr_mod[2] from clk
      setup_rising           rise_constraint    +0.23595  hdr_valid from clk
    PASS timing models final-7/rxeq_slow.lib against respin-8/rxeq_slow.lib

The typical and fast corners give +0.119 and +0.079 ns of setup and +0.087
and +0.047 ns of hold at ``hdr_valid``. The script was seen to fail
(status 1) on three bad inputs made from these views: the respin's slow
view with the hold arc of ``dec_ready`` removed (two tables reported
missing), the same view with one line replaced by text it cannot parse,
and the base's slow view with one clock-to-output value moved by 0.1 ns,
compared with ``--limit 0.05``.

Antennas at the SRAM pins
-------------------------

Found after the release. The kit's antenna deck was run on both GDS in a
stricter form, in which a driver's diffusion protects a gate only on the
layers that already join them (the change that the sign-off command's
closing notes give for the IHP kit, written to a scratch folder, not
committed): ``klayout -b -r strict.drc -rd input=6_final.gds -rd
topcell=rxeq -rd threads=4``, 25 minutes each. The base and the respin
give the same markers, rule Ant.b (cumulative ratio without a protection
diode, limit 200) from Metal4 to TopMetal2, at three gates inside SRAMs:

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Net
     - Deck, Metal1 to Metal4
     - check_antennas, Metal4
   * - version store ``A_ADDR[5]``
     - ``net32154``
     - 249.6
     - 182.3
   * - history tap 2 ``A_ADDR[7]``
     - ``net35144``
     - 214.4
     - 143.2
   * - history tap 2 ``A_ADDR[0]``
     - ``net35170``
     - 200.3
     - 154.7

The nets reach the pin on Metal2 to Metal4, and the driver joins them only
on Metal5. Per layer, check_antennas and the deck agree on Metal3 (116.93)
and Metal4 (56.58) at ``A_ADDR[5]``, but on Metal2 check_antennas reads
8.77 where the deck reads 75.17: it leaves out the SRAM's own metal behind
the pin, which the abstract states (``ANTENNAPARTIALMETALAREA 13.2691``,
``ANTENNAMAXAREACAR 66.97`` on Metal2, for a gate of 0.20085 um2). Counted
with it, the cumulative ratio is 249.3. The sign-off's antenna check is
check_antennas on the final database, so it passed these nets, and so did
the flow's repair. The kit's deck unchanged was not run; it counts the
driver as a diode on every layer.

Fix (commits becfb0b and dfc1b9c): the flow reads run-time copies of the
SRAM abstracts in which each input pin's gate area is scaled by (200 - 10 -
c) / 200, c being the pin's internal ratio, so that check_antennas and
repair_antennas hold the routed wires to what the SRAM leaves of the limit,
less 10 points for the deck's higher count (214.4 against 206.0 by the
abstract's figures at ``A_ADDR[7]``). The sign-off names the same copies.
Read with these copies, the DEF of final-7 has four violating nets:
``net32154`` (296.3 in the scaled units), ``net35144`` (222.6),
``net35170`` (204.4) and ``net37057`` (210.3, ``A_DIN[1]`` of history taps
0 and 4). The layouts of this run therefore keep these antenna
violations, and the declaration of release 1.0 on them is withdrawn. Run
final-9 rebuilt both with the copies, and the stricter deck finds no marker
on its GDS (run record Release run: final-9 and respin-9).

Release bars
------------

``make release`` on the same build folder, 14:36 to 15:25 UTC, after both
``--record`` sign-offs had written their rows of ``runs/signoff.csv``
(the file committed with this record): ``signoff run signoff/rxeq.toml -D
flow=build/flow -j 8 --release --out build/signoff/release-base``, then
``signoff run signoff/rxeq-respin.toml -D flow=build/flow -D
respin=build/respin/flow -D synthesis=build/respin/flow -j 4 --release
--out build/signoff/release-respin``. Exit status 0.

    SIGNOFF PASS rxeq-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rxeq-respin: 31 passed; not applicable: rebuilt, levels, faults

In both, ``lock`` compared the locked limits and ``record`` found the 20
main figures within 2% of the record (a slack within 2% of the period).

Two earlier release runs on the same layouts, made before the respin's own
record existed, also passed and are kept for completeness: the respin's
at 12:57 to 13:17 against the ``rxeq-respin`` rows of run respin-7 (31
passed, record 20 of 20), beside the base's sign-off, and the base's at
13:33 to 13:49 against its own new rows (30 passed), beside the respin's
sign-off.

Release 1.0 is therefore declared on these two layouts. Weaknesses that
stay, each listed in the README: three held signal nets released by the
respin stage; the mutation survivors named in the sign-off reports (bars
met); the stages from global routing on do not repeat exactly between runs.
