# Coleraine-RXEQ

Coleraine-RXEQ is the receive equalizer of one carrier of a microwave backhaul
modem. It equalizes Tomlinson-Harashima precoded QAM (4- to 1024-QAM) with a
20-tap T/2 feed-forward equalizer, slices modulo the profile's range,
rebuilds the far end's precoder output, estimates the eight-tap feedback set
with a sign-error LMS, averages it over a 256-entry history and sends it back
to the far end as numbered versions until a frame header confirms one. The
block is one flat hardened level, `rxeq`, on IHP SG13G2 at 137.5 MHz, with
ten SRAM macros.

![Routed layout of rxeq](doc/images/layout.png)

The picture is the routed layout of run final-9 (runs/final_9.rst), drawn by
`make picture` from the final database: the version store (north-west), the
capture SRAM (north-east) and the eight history SRAMs in two rows along the
south edge.

## Status

**Release 1.1 is not yet declared.** It changes no RTL. It adds an
operating rule for dense profiles, which the profile controller of the chip
must keep, and a flow that rebuilds the layout exactly from a clean
checkout. What stands now, with the commits that gave the figures:

- The rule is stated in the specification (Operating rule for dense
  profiles) and handed to the chip in the integration notes (Profile
  controller). It is a condition that the customer's requirements do not
  yet state, and it is put to the customer for acceptance. Outside the rule,
  the early switch to 1024-QAM of release 1.0's history run still fails at
  8 of 30 seeds, and one seed loses lock (`make history-margin`).
- The testbench's far end plays the profile controller and keeps the rule
  in every run that goes above 64-QAM, checking every decision, with a
  step-down after a channel drift and a core reset in 1024-QAM.
  `make dense-confirm` runs the profiles and history runs on 3,000 seeds
  each from 100,001 on, on the base RTL and on the respin's patched RTL.
  All 12,000 runs passed with no wrong decision: on the base RTL about
  133 million decisions were checked in the history runs (78 million of
  them in 1024-QAM) and 19 million in the profiles runs, and on the patched
  RTL about 130 and 21 million. Every history run stepped down in its
  drift and saw its core reset, and every step up came at a set distance of
  40 LSB or less (run record Dense profile confirmation, bench of commit
  7a47676). The seeds are those of a first pass that was stopped after two
  failures, a wrong 16-QAM decision in the acquisition and a monitor fault.
  The acquisition was then changed, with its steps chosen on seeds 4,001 to
  5,500, so a confirmation on seeds that no change has seen is still to
  run.
- The layout rebuilds exactly. Synthesis had ordered the database by memory
  address, so stages from global routing on differed between runs (run
  record Repeatable rebuild). Two clean flows of commit 635833e from
  checkouts at different paths built the same base, and the respin built on
  each is the same too. Their fingerprints are committed in
  `runs/fingerprints/`, and the sign-off's `rebuilt` check compares every
  rebuild with them.
- **The base of release 1.1 replaces final-9 as the base for silicon**,
  because no checkout rebuilds final-9. The rebuilt base (runs repeat-1 and
  repeat-2, commit 635833e) is a new layout with setup +0.086 ns at the
  slow corner and hold +0.031 ns. The sign-off, run on repeat-1 in two
  parts with the bench of commit f2b1991, reads 28 checks as passing, the
  function checks on the new bench among them. It fails the electrical
  check at two slew pins (2.593 ns against 2.507) and at one clock buffer's
  fanout (16 against 8). Both misses stand in `signoff/pending` with their
  causes. Their fixes in the flow are not yet run, and they will give
  another layout and new fingerprints (run record Repeatable rebuild,
  Sign-off of the rebuilt base). The respin built on this base reads 29
  checks as passing, its frozen layers, both fingerprints, DRC and LVS among
  them, and fails the same electrical items. The own checks of the layouts
  pass on both (layout check, scan shift, spare count, XOR below Metal1).

Open for release 1.1: the two clean `make signoff SIGNOFF_ARGS=--record`
runs that the release needs (the second from another checkout path, each
about four hours, neither run yet), the record of their figures, `make
release` on both layouts, and the views and integration figures of the new
base. The targets table below and the integration notes still give the
figures of run final-9.

**Release 1.0** was declared on the layouts of run final-9 (base) and
respin-9, with the records of commit 347631e (run record Release run:
final-9 and respin-9): SIGNOFF PASS for `rxeq-base` (29 checks) and
`rxeq-respin` (30 checks), the own checks and the release bars on both. The
run was not one clean run: its second ECO round stopped twice with
RSZ-0074, and make went on in the same build folder after the fix (commit
83992bf), so no checkout rebuilds its layout, and a clean synthesis of the
same flow files leads to another layout from global routing on (run record
Repeatable rebuild). Release 1.0
was first declared on run final-7 and respin-8 (commit d2a7ba8), a
declaration withdrawn because the stricter antenna deck marks three SRAM
address nets of both layouts over the limit (run record Run final-7,
Antennas at the SRAM pins).

**Listed weaknesses.**

- The rule is a condition on the chip's profile controller. The block has
  no lock detector, and a controller that steps up early loses decisions
  and can lose lock (design review rows P-1, R11-5).
- The bench's runs that stay at or below 64-QAM keep release 1.0's
  schedule, which reaches 64-QAM at the reset steps (MU 4). That step gives
  rare wrong decisions from step noise (29 of 3,000 seeds over about 2,000
  decisions each, run record Operating rule for dense profiles), so their
  gate-level starts can still fail by seed, at a rate that was not
  measured for those runs.
- The fingerprints guard the rebuild on machines of this kind. Another
  machine, with other floating-point library paths, was not tried and
  could still give another layout.
- The respin stage releases held signal nets beside changed pins (three
  on the rebuilt base, eleven in respin-9), so not every other wire is held
  as built.

Earlier layouts: run final-9 and respin-9 (release 1.0, runs/final_9.rst),
run final-7 and respin-8 (withdrawn, runs/final_7.rst), run final-6 (the
first signed-off base, runs/final_6.rst), respin-7 on it
(runs/respin_7.rst), and respin-6 and -6b (a setup miss of 0.382 ns and its
fix, runs/respin_6.rst).

The figures below are from run final-9 and respin-9, unless a row names
another run.

**RTL freeze.** The RTL is frozen at commit 973fb65 (the RTL of the
synthesized netlist of commit 9c263e2, unchanged since). Later RTL changes
need a reason from a report, a review or a failing test; none was needed for
the closure. The planned size was corrected at the freeze to this RTL's
92,000 logic cells at synthesis; the first estimate was about 32,000 placed
cells (runs/cell_count.rst has the cells per unit). At 56% starting
utilization this RTL gives a 1.6:1 die of 2,509.92 x 1,568.70 um (3.937
mm2) around a core of 2,460.00 x 1,515.78 um, derived in the specification
(Floorplan, Outline).

| Target | Specification | Base, run final-9 | Respin-9 on final-9 |
|---|---|---|---|
| Core clock, slow corner | 137.5 MHz (7.272 ns) | setup +0.010 ns worst (slow); hold +0.025 ns worst (fast) | setup +0.010 ns worst (slow); hold +0.025 ns (fast) |
| MAC units, symbol rate | 3 to 5, at least 19.6 Mbaud | 3 units, 7 cycles a symbol, 19.64 Mbaud | same bench figures on the patched RTL (bench passes) |
| First re-sent tap word | within 8 cycles | 4 cycles | 4 cycles (bench goal) |
| LMS update | within 12 cycles of the last sample | 10 cycles in the FFE taps (assertion in the tap unit) and in the feedback estimate (`make lms-latency`) | unchanged unit (the patches leave the estimator as it is) |
| Cells | 92,000 logic cells at synthesis (first estimate about 32,000 placed) | 92,432 logic cells at synthesis, 112,551 placed | no cell added, moved, removed or resized (sign-off goals and frozen placement pass) |
| Utilization | 56% at the floorplan | 56.17% as the floorplan check counts it; 62.9% on the routed layout | as the base |
| Outline | 1.6:1, die 3.860 to 3.945 mm2 | die 2,509.92 x 1,568.70 um (1.6000:1, 3.937 mm2) | as the base |
| Spares | at least 3% of cell area, no site over 100 um from a group | 240 groups, 3.69% of the cell area, no site over 92.8 um (`make check-layout` on the final layout) | 14 spare cells for the range select, 3 for the re-send alarm, each under 30 (`make respin-spares`) |
| Static IR drop | within 3% per rail | 0.47% VDD, 0.23% VSS | 0.47% VDD, 0.24% VSS |
| Power | | 140.9 mW on the workload at the typical corner | 141.0 mW |
| Clock slew | at most 150 ps at typical | 55.0 ps worst register clock pin | 55.0 ps; clock tree unchanged (frozen check) |
| Capacitance, slew, fanout | Liberty limits | met; worst SRAM output 58.33 fF against 64, worst SRAM input slew 0.526 ns against 0.595 | met (the sign-off's electrical check, 19 items) |
| Routing, DRC, LVS | clean | router 0 violations; DRC 0; LVS matches | ECO stage's router 2 markers, which the sign-off's DRC of the GDS does not find; sign-off routing check passes, DRC 0, LVS matches |
| Antennas | the kit's rules | check_antennas 0; the stricter form of the kit's antenna deck 0 markers | the same |

Clock insertion delay and skew of the final layout of run final-9, from the
clock port to the register and SRAM clock pins (`make clock-figures`,
nominal, without the derates; the two modes give the same figures):

| Clock | Corner | Sinks | Insertion min / mean / max (ns) | Arrival spread (ns) | Worst local skew (ns) |
|---|---|---|---|---|---|
| clk | slow | 11,315 flops, 11 SRAM pins | 1.101 / 2.090 / 2.425 | 1.324 | 1.169 |
| clk | typical | same | 0.717 / 1.332 / 1.612 | 0.895 | 0.734 |
| clk | fast | same | 0.494 / 0.910 / 1.152 | 0.657 | 0.502 |
| reg_clk | slow | 60 flops | 0.796 / 0.824 / 0.848 | 0.052 | 0.486 |
| reg_clk | typical | same | 0.504 / 0.525 / 0.544 | 0.039 | 0.308 |
| reg_clk | fast | same | 0.343 / 0.354 / 0.365 | 0.021 | 0.213 |

For `clk` the earliest sink is the capture SRAM's clock pin and the latest a
history register (slow) or a spare flop (typical, fast), so the spread over all sinks is larger than any skew a timed path
sees. The local skew is the worst between launch and capture of the reported
setup paths, clock-gating checks included, which is why it exceeds the
spread for `reg_clk`.

Sign-off records: `runs/signoff.csv` holds the recorded figures of
`rxeq-base` (run final-9) and of `rxeq-respin` (run respin-9), both written
by the release run's `--record` sign-offs. The records of the runs are in
`runs/` (runs/index.rst lists them): the release run in runs/final_9.rst,
the margin of the history run in runs/history_margin.rst, the withdrawn
release run in runs/final_7.rst, the earlier base in runs/final_6.rst and
the earlier respin layouts in runs/respin_7.rst and runs/respin_6.rst.

Closed: the specification, interface and design review; the Murphi models of
the tap handoff; the bit-exact reference model; the RTL at full size with
`MAC_UNITS` = 3; the closed-loop testbench (twelve runs) with the profile
controller's operating rule; the constraints for both modes; the flow from
synthesis to GDS with three ECO rounds, each routing only the nets whose
pins changed, which rebuilds its layout exactly; the metal-only respin with
its equivalence, frozen-layer, XOR and spare-count checks; the hand-off
views of both layouts of release 1.0 (`make`; the respin's abstract is the
base's byte for byte); the integration notes (doc/integration.rst, figures
of run final-9); release 1.0.

Open: release 1.1 (above). Listed weaknesses besides those above: the
respin's router can leave markers that the layout does not show (two in
respin-7 and respin-9, none in respin-8 and on the rebuilt base), which the
stage then leaves to the sign-off's DRC; the survivors of the mutation runs
listed in the sign-off reports (bars met). Flat timing across a hierarchy
does not apply, because the block is one flat level.

## The project's own checks

| Check | Command | Result |
|---|---|---|
| No control output unknown after reset (Icarus, four-state) | `make four-state` | pass, in CI and in runs final-6, final-7 and final-9; on the patched RTL in runs respin-6, respin-7, respin-8 and respin-9 |
| A pattern through every scan chain | `make scan-shift` | pass on the stitched netlist in CI, on the final layouts of runs final-6, final-7 and final-9 and on the respin layouts of runs respin-6, respin-7, respin-8 and respin-9 |
| Feedback estimator LMS latency | `make lms-latency` | at most 10 cycles, limit 12, in CI and in runs final-6, final-7 and final-9 |
| Die ratio, starting utilization, macros and their halos, rows clear of the pin edges, pins, chains, routing layers, spares | `make check-layout` (final layout), floorplan check in CI | pass on runs final-6, final-7 and final-9 and on the respin layouts of runs respin-6, respin-7, respin-8 and respin-9 |
| Clock insertion delay and skew per corner and mode | `make clock-figures` | table above, run final-9 |
| Cells, flip-flops and area per unit at synthesis | `make unit-cells` | runs/cell_count.rst |
| Two runs compared stage by stage | `scripts/compare_runs.py` | runs/final_6.rst, Repetition; runs/final_7.rst |
| Fingerprint of a final layout (SHA-256 of each GDS layer, of the GDS instances and of the DEF), compared by the sign-off's `rebuilt` check | `scripts/layout_fingerprint.py`, run by `make final` and `make respin-layout` | run record Repeatable rebuild: equal for two clean flows at different paths, base and respin; a cell moved by one site fails the check |
| Respin: layers below Metal1 against the base, spare cells per change | `make respin-xor`, `make respin-spares` | pass on run respin-9: every layer below Metal1 XORs to zero against the base; 14 and 3 spare cells counted, each change under 30 (respin-8: 15 and 3; respin-7: 14 and 3; respin-6: 16 and 3) |
| Respin: timing models against the base's, table by table at each corner | `make respin-lib-compare` (part of `make`) | pass on the views of runs final-9 and respin-9: the same 215 pins and 748 tables at each corner; input setup grows by up to 0.202 ns (`smp_sof`) and hold by up to 0.170 ns (`hdr_valid`) at the slow corner, clock to output by up to 0.092 ns (`tap_data[16]`) (Coleraine-RXEQ integration, Metal-only respin) |
| Worst arcs of the timing models per interface | `scripts/lib_summary.py` | Coleraine-RXEQ integration, Port timing, on the views of run final-9 |
| Decision margin of release 1.0's early switch to 1024-QAM, 30 seeds, at two more steps and with the switch delayed (a measurement, outside the operating rule) | `make history-margin` | run record History run margin in 1024-QAM: errors at 8 of 30 seeds, one seed loses lock; unchanged on the new bench |
| Figures that chose the operating rule's values (a measurement on seeds 1 to 300, 1,001 to 4,000 and 4,001 to 5,500) | `make dense-rule` | run record Operating rule for dense profiles |
| Every dense-profile bench run on 3,000 seeds on the base and the respin RTL, failing on any wrong decision (outside CI, about two hours at 6 runs at a time) | `make dense-confirm` | run record Dense profile confirmation |
| Clock slew at every clock-tree pin | none | does not apply: the SDC sets no clock-path transition limit |

Each check was seen to fail once on a bad input.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rxeq_pkg.sv` holds the parameters |
| `tb/` | self-checking closed-loop testbench |
| `model/` | bit-exact Python reference model, vector generator, Murphi protocol models |
| `tests/cases/` | vectors generated by the model |
| `doc/` | specification, interface, design review, testbench plan |
| `flow/` | constraints, synthesis settings and the Tcl stages of the flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of the base and the respin, and open items |
| `eco/` | the respin's RTL, bench and model patches and its ECO stage |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts, Verilator, KLayout, Rumur
(Debian package `rumur`, for `make model` only) and Python 3, with the IHP
SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the respin's lock, design and bench on the patched copy, the model self-checks, the four-state and LMS latency checks, the flow through scan stitching with the floorplan checks, the early sign-off and the scan-shift check |
| `make signoff` | synthesis to GDS from this checkout, the whole sign-off and the own checks on the base's final layout, the respin's synthesis and layout beside them, then the respin's sign-off and own checks (about four hours; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `--release` is refused) |
| `make release` | the release bars (`signoff run --release`) on the base and the respin as built, once their record is committed |
| `make` | the hand-off views of the base in `build/flow/views` and of the respin in `build/respin/flow/views`: GDS, LEF, netlists, SPEF at each corner, SDC of each mode and Liberty at the slow, typical and fast corners, each corner in a session of its own; then the respin's Liberty views compared with the base's (`make respin-lib-compare`) |
| `make respin-layout`, `make respin-signoff`, `make respin-judge` | the metal-only respin on the base's final database (spare cells only, changed nets routed, other wires held except the neighbours the stage releases and lists), its sign-off (`signoff/rxeq-respin.toml`) with the spare count, XOR and own checks; `respin-judge` runs these on a respin layout already built |
| `make respin-bench` | the respin's RTL and bench patches from `eco/` applied to a copy, and its bench |
| `make bench` | the bench runs through the sign-off command |
| `make model` | the Murphi models of the tap handoff (outside CI) |
| `make place`, `make cts`, `make route`, `make final` | the flow up to detailed placement, the clock tree, routing, and the three ECO rounds, fill, final database and GDS |
| `make picture` | the layout picture from the final database |

The flow stages run at 6 threads, detailed routing at 8 and the ECO, fill
and final stages at 14 (`FLOW_THREADS`, `FLOW_ROUTE_THREADS`,
`FLOW_ECO_THREADS`), since results repeat only at a fixed count. Each stage
depends only on the scripts it reads, so a change redoes only the stages
that read it. `build/` may be a link to a folder elsewhere; every result rebuilds
from the committed files.
