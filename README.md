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

The picture is the routed layout of run final-10 (runs/final_10.rst), drawn
by `make picture` from the final database: the version store (north-west),
the capture SRAM (north-east) and the eight history SRAMs in two rows along
the south edge.

## Status

**The base of run final-10 and respin-10 built on it are signed off**
(SIGNOFF PASS for `rxeq-base`, 31 checks, and `rxeq-respin`,
32 checks, with the own checks passing on both, from commit
c3a8e1e; run record Run final-10, Sign-off after the rule's mend). The
commits after 5a7c6ed, where these layouts were first signed off, change
the bench, the documents and the records and no input of a flow stage, so
the layouts were not built again. They carry the RTL
mended for four faults of the handoff controller and the flow's repairs of
the rebuilt base's electrical misses. Release 1.1 is not declared: `make
release`, a second clean `make signoff` at another path, and the views and
integration figures of the new layouts have not been run. What stands now,
with the commits that gave the figures:

- The RTL (commit 10adaa5) mends four faults that the base RTL shared with
  the respin (design review R12-1 to R12-4): UNKNOWN_VERSION for a frame
  that started before adaptation, a version issued in STARTING by the
  header that confirms the start-up set, a refused profile change that
  rewrote the profile of the version issued just before it, and a start-up
  set that a set held by the far end across a core reset could confirm. The
  last rests on two bounds on the far end, stated in the interface (Tap
  messages) and handed to the chip in the integration notes (Resets): a
  word taken on `tap_data` reaches the far end within 1,024 cycles, and a
  set held whole is applied by the fourth header after it arrived. The
  block issues its start-up set at the fourth header accepted from 1,024
  cycles after the core reset. Each fault has a bench test that fails with
  the fault put back and passes on the mended RTL; the Murphi models follow
  the new rules, and the message model fails on the old start-up.
- The layout of run final-10 (flow of commit 979c1b5, respin ECO of commit
  adfbc25) is the base layout, and respin-10 is built on it. The
  clock-tree stage splits any clock net over the fanout limit of 8, the
  third ECO round removes rebuffer chains on failing paths and buffers the
  output of a driver that has no larger size, and global routing keeps 0.1
  on Metal5. Nothing is left in `signoff/pending`.
- The base fingerprint in `runs/fingerprints/` is that of run final-10 and
  the respin's that of respin-10. The sign-off's `rebuilt` check compared
  them with the layouts it judged, which are the same build. No second
  clean flow of the final commit was run, so the exact rebuild rests on run
  record Repeatable rebuild (commit 635833e) and on the flow's inputs being
  unchanged since each stage of final-10 ran.
- The operating rule for dense profiles (specification, Operating rule for
  dense profiles) stays a condition that the customer's requirements do not
  yet state. Its first step counts the 400 decisions of 4-QAM acquisition
  from the controller's first STATUS read of ADAPTING, since adaptation
  starts 235 to 2,152 decisions after the reset, later the longer the
  frames (design review R13-1). With the rule kept, 2,000 of 2,000 runs of
  `make acquisition-runs` pass at three and five units; with step 1 counted
  from the reset, all 200 seeds tried lose decisions, mostly in 16-QAM (run
  record Acquisition after start-up). The bench's resets run ends with
  three such acquisitions after core resets and fails at its seed with the
  rule counted from the reset (`scripts/acquisition_from_reset.patch`).
  The bench's profile controller keeps the rule as written, and steps down
  only at the limit of a profile above 64-QAM (step 4). The rule's
  confirmation over 3,000 seeds, on the RTL of the layouts and its respin
  with the bench of commit c3a8e1e, gives 12,000 of 12,000 runs passing
  with no wrong decision (run record Dense profile confirmation).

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
Antennas at the SRAM pins). Release 1.0's RTL has the four handoff faults
above.

**Listed weaknesses.**

- The rule is a condition on the chip's profile controller. The block has
  no lock detector. A controller that steps up early loses decisions (13 of
  30 seeds of the early switch on the RTL of the layouts), and a burst of
  wrong decisions can grow to a loss of lock, as at one seed of 30 on
  release 1.0's RTL (design review rows P-1, R11-5).
- The bench's runs that stay at or below 64-QAM keep release 1.0's
  schedule, which reaches 64-QAM at the reset steps (MU 4). That step gives
  rare wrong decisions from step noise (29 of 3,000 seeds over about 2,000
  decisions each, run record Operating rule for dense profiles), so their
  gate-level starts can still fail by seed, at a rate that was not
  measured for those runs.
- The fingerprints guard the rebuild on machines of this kind. Another
  machine, with other floating-point library paths, was not tried and
  could still give another layout.
- The respin stage releases held signal nets beside changed pins (one
  in respin-10, eleven in respin-9), so not every other wire is held as
  built.
- The start-up rests on the far end's bounds. The bench's far end receives
  each word at once, so the 1,024-cycle delivery bound is never stretched,
  and the bound on applying a held set is checked only for sets held across
  a core reset. The Murphi message model checks fewer profile changes and
  history entries after its later core reset than before it, to stay
  within its time limit.
- The ECO rounds change held wires beside the nets they route again (120,
  6 and 5 nets in run final-10), as the rounds' held-net reports list.
- The acquisitions by the rule are measured on one channel and one noise
  level. A channel with more intersymbol interference may need more than
  400 adapting decisions in 4-QAM, and the rule gives the controller no
  test of its own for that.

Earlier layouts: the rebuilt base of runs repeat-1 and repeat-2 and its
respin (electrical misses, runs/rebuild_1.rst), run final-9 and respin-9
(release 1.0, runs/final_9.rst),
run final-7 and respin-8 (withdrawn, runs/final_7.rst), run final-6 (the
first signed-off base, runs/final_6.rst), respin-7 on it
(runs/respin_7.rst), and respin-6 and -6b (a setup miss of 0.382 ns and its
fix, runs/respin_6.rst).

The figures below are from run final-10 and respin-10, unless a row
names another run.

**RTL freeze.** The RTL was frozen at commit 973fb65 (the RTL of the
synthesized netlist of commit 9c263e2). Later RTL changes need a reason from
a report, a review or a failing test. The only one since is commit 10adaa5,
the mend of the four handoff faults (design review R12-1 to R12-4), each
with a failing bench test. The respin's patches in `eco/` apply to it
unchanged, and every script and patch in `eco/` serves the respin of run
final-10, so none is left outside the build. The planned size was corrected at the freeze to this RTL's
92,000 logic cells at synthesis; the first estimate was about 32,000 placed
cells (runs/cell_count.rst has the cells per unit). At 56% starting
utilization this RTL gives a 1.6:1 die of 2,509.92 x 1,568.70 um (3.937
mm2) around a core of 2,460.00 x 1,515.78 um, derived in the specification
(Floorplan, Outline).

| Target | Specification | Base, run final-10 | Respin-10 on final-10 |
|---|---|---|---|
| Core clock, slow corner | 137.5 MHz (7.272 ns) | setup +0.081 ns worst (slow); hold +0.030 ns worst (fast) | setup +0.081 ns worst (slow); hold +0.031 ns (fast) |
| MAC units, symbol rate | 3 to 5, at least 19.6 Mbaud | 3 units, 7 cycles a symbol, 19.64 Mbaud | same bench figures on the patched RTL (bench passes) |
| First re-sent tap word | within 8 cycles | 4 cycles | 4 cycles (bench goal) |
| LMS update | within 12 cycles of the last sample | 10 cycles in the FFE taps (assertion in the tap unit) and in the feedback estimate (`make lms-latency`) | unchanged unit (the patches leave the estimator as it is) |
| Cells | 92,000 logic cells at synthesis (first estimate about 32,000 placed) | 92,630 logic cells at synthesis (94,469 with tie cells), 1,767,251 um2 of cells placed | no cell added, moved, removed or resized (sign-off goals and frozen placement pass) |
| Utilization | 56% at the floorplan | 56.19% as the floorplan check counts it; 63.1% on the routed layout | as the base |
| Outline | 1.6:1, die 3.860 to 3.945 mm2 | die 2,509.92 x 1,568.70 um (1.6000:1, 3.937 mm2) | as the base |
| Spares | at least 3% of cell area, no site over 100 um from a group | 240 groups, 3.67% of the cell area, no site over 92.0 um (`make check-layout` on the final layout) | 14 spare cells for the range select, 3 for the re-send alarm, each under 30 (`make respin-spares`) |
| Static IR drop | within 3% per rail | 0.49% VDD, 0.40% VSS | 0.49% VDD, 0.40% VSS |
| Power | | 139.9 mW on the workload at the typical corner | 139.8 mW |
| Clock slew | at most 150 ps at typical | 45.5 ps worst register clock pin | 45.5 ps; clock tree unchanged (frozen check) |
| Capacitance, slew, fanout | Liberty limits | met; worst SRAM output 61.3 fF against 64, worst SRAM input slew 0.322 ns against 0.476 (typical) | met (the sign-off's electrical check, 19 items) |
| Routing, DRC, LVS | clean | router 0 violations; DRC 0; LVS matches | ECO stage's router 0 markers; sign-off routing check passes, DRC 0, LVS matches |
| Antennas | the kit's rules | check_antennas 0; the stricter form of the kit's antenna deck not run | the same |

Clock insertion delay and skew of the final layout of run final-10, from
the clock port to the register and SRAM clock pins (`make clock-figures`,
nominal, without the derates; the two modes give the same figures):

| Clock | Corner | Sinks | Insertion min / mean / max (ns) | Arrival spread (ns) | Worst local skew (ns) |
|---|---|---|---|---|---|
| clk | slow | 11,331 flops, 11 SRAM pins | 1.658 / 2.129 / 2.537 | 0.880 | 0.930 |
| clk | typical | same | 1.055 / 1.360 / 1.676 | 0.621 | 0.583 |
| clk | fast | same | 0.717 / 0.930 / 1.183 | 0.466 | 0.401 |
| reg_clk | slow | 60 flops | 0.912 / 0.975 / 1.030 | 0.118 | 0.428 |
| reg_clk | typical | same | 0.575 / 0.618 / 0.657 | 0.081 | 0.271 |
| reg_clk | fast | same | 0.389 / 0.414 / 0.439 | 0.050 | 0.186 |

For `clk` the earliest sink is the capture SRAM's clock pin and the latest a
spare flop, so the spread over all sinks is larger than the skew that most
timed paths see. The local skew is the worst between launch and capture of
the reported setup paths, clock-gating checks included, which is why it
exceeds the spread for `reg_clk`. Against run final-9 the earliest sink is
0.56 ns later at the slow corner and the mean 0.04 ns later.

Sign-off records: `runs/signoff.csv` holds the recorded figures of
`rxeq-base` (run final-10) and of `rxeq-respin` (run respin-10), both written
by the `--record` sign-offs of run record Run final-10. The records of the
runs are in `runs/` (runs/index.rst lists them): this run in
runs/final_10.rst, the rebuild in runs/rebuild_1.rst, release 1.0's run in
runs/final_9.rst, the margin of the history run in runs/history_margin.rst,
the withdrawn release run in runs/final_7.rst, the earlier base in
runs/final_6.rst and the earlier respin layouts in runs/respin_7.rst and
runs/respin_6.rst.

Closed: the specification, interface and design review; the Murphi models of
the tap handoff; the bit-exact reference model; the RTL at full size with
`MAC_UNITS` = 3, mended for the four handoff faults; the closed-loop
testbench (twelve runs) with the profile controller's operating rule and a
test for each handoff fault; the constraints for both modes; the flow from
synthesis to GDS with three ECO rounds, each routing only the nets whose
pins changed; the metal-only respin with its equivalence, frozen-layer, XOR
and spare-count checks; the sign-off of run final-10 and respin-10; release
1.0 on run final-9.

Open: release 1.1, that is `make release` on the layouts of run final-10
and respin-10, a second clean `make signoff` of the final commit at another
path, and the hand-off views and integration figures of these layouts. The
views of `make` and the figures of the integration notes (clocks, port
timing, IR, power, respin against base) are still those of run final-9, and
the clock insertion delay of run final-10 is longer (table above), so the
port timing of final-9's views does not hold for it. The stricter antenna
deck was not run on the layouts of run final-10. Listed weaknesses besides
those above: the respin's router can leave markers that the layout does not
show (two in respin-7 and respin-9, none in respin-8, on the rebuilt base
and in respin-10), which the stage then leaves to the sign-off's DRC; the
five survivors of the mutation runs listed in the testbench plan (bars
met). Flat timing across a hierarchy does not apply, because the block is
one flat level.

## The project's own checks

| Check | Command | Result |
|---|---|---|
| No control output unknown after reset (Icarus, four-state) | `make four-state` | pass, in CI and in runs final-6, final-7, final-9 and final-10; on the patched RTL in runs respin-6 to respin-10 |
| A pattern through every scan chain | `make scan-shift` | pass on the stitched netlist in CI, on the final layouts of runs final-6, final-7, final-9 and final-10 and on the respin layouts of runs respin-6 to respin-10 |
| Feedback estimator LMS latency | `make lms-latency` | at most 10 cycles, limit 12, in CI and in runs final-6, final-7, final-9 and final-10 |
| Die ratio, starting utilization, macros and their halos, rows clear of the pin edges, pins, chains, routing layers, spares | `make check-layout` (final layout), floorplan check in CI | pass on runs final-6, final-7, final-9 and final-10 and on the respin layouts of runs respin-6 to respin-10 |
| Clock insertion delay and skew per corner and mode | `make clock-figures` | table above, run final-10 |
| Cells, flip-flops and area per unit at synthesis | `make unit-cells` | runs/cell_count.rst |
| Two runs compared stage by stage | `scripts/compare_runs.py` | runs/final_6.rst, Repetition; runs/final_7.rst |
| Fingerprint of a final layout (SHA-256 of each GDS layer, of the GDS instances and of the DEF), compared by the sign-off's `rebuilt` check | `scripts/layout_fingerprint.py`, run by `make final` and `make respin-layout` | run record Repeatable rebuild: equal for two clean flows at different paths, base and respin; a cell moved by one site fails the check |
| Respin: layers below Metal1 against the base, spare cells per change | `make respin-xor`, `make respin-spares` | pass on run respin-10: every layer below Metal1 XORs to zero against the base; 14 and 3 spare cells counted, each change under 30 (respin-9: 14 and 3; respin-8: 15 and 3; respin-6: 16 and 3) |
| Respin: timing models against the base's, table by table at each corner | `make respin-lib-compare` (part of `make`) | pass on the views of runs final-9 and respin-9: the same 215 pins and 748 tables at each corner; input setup grows by up to 0.202 ns (`smp_sof`) and hold by up to 0.170 ns (`hdr_valid`) at the slow corner, clock to output by up to 0.092 ns (`tap_data[16]`) (Coleraine-RXEQ integration, Metal-only respin) |
| Worst arcs of the timing models per interface | `scripts/lib_summary.py` | Coleraine-RXEQ integration, Port timing, on the views of run final-9 |
| Decision margin of release 1.0's early switch to 1024-QAM, 30 seeds, at two more steps and with the switch delayed (a measurement, outside the operating rule) | `make history-margin` | run record History run margin in 1024-QAM: errors at 8 of 30 seeds and one seed losing lock on the RTL of commit 973fb65; errors at 13 of 30 seeds and no loss of lock on the mended RTL (commit 10adaa5), whose switch comes 1,857 to 1,991 decisions after the reset, with the same report on the benches of commits 00c69d7, c3a8e1e and 1a772db |
| Figures that chose the operating rule's values (a measurement on seeds 1 to 300, 1,001 to 4,000 and 4,001 to 5,500) | `make dense-rule` | run record Operating rule for dense profiles |
| Every dense-profile bench run on 3,000 seeds on the base and the respin RTL, failing on any wrong decision (outside CI, about two hours at 6 runs at a time) | `make dense-confirm` | run record Dense profile confirmation |
| The rule's three acquisitions (power-up, then core resets, frames of 16 to 400 symbols) on many seeds at three and five units, failing on any wrong decision (outside CI, about 12 minutes for 1,000 seeds at 4 runs at a time) | `make acquisition-runs` | run record Acquisition after start-up: 2,000 of 2,000 pass; all 200 fail with `ACQUISITION_PATCH=scripts/acquisition_from_reset.patch` |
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
