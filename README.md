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

The picture is the routed layout of run final-6 (runs/final_6.rst), drawn by
`make picture` from the final database: the version store (north-west), the
capture SRAM (north-east) and the eight history SRAMs in two rows along the
south edge.

## Status

**The base, `rxeq-base`, is signed off: SIGNOFF PASS.** Run final-6 built
it from a clean clone of commit baba6cd with an empty build folder by `make
signoff` (synthesis of the frozen RTL, the flow to GDS with three ECO
rounds, the project's own checks, which all passed), and the sign-off of
that layout, run with `--record` on the same build folder, read SIGNOFF
PASS: 28 checks passed, none pending (runs/final_6.rst). The `make signoff`
command of that run had been given `--record --release`, which the sign-off
refuses together, so its sign-off step stopped at once; it was run again
by the same command with `--record` alone. The release bars of the base
(`signoff run --release`, the base's half of `make release`) pass on the
same build folder against that record: SIGNOFF PASS, 29 checks. Since
that run, only the respin's stage and the order of the respin's steps in
`make signoff` changed (its sign-off now follows the base's, after two
sign-offs and a route beside each other ran out of memory); the base's
stage scripts are the same. Two runs of the same commit repeat exactly up to
the clock tree and differ slightly from global routing on (runs/final_6.rst,
Repetition).

**The metal-only respin, `rxeq-respin`, is signed off on the base of run
final-6: SIGNOFF PASS.** Run respin-7 (runs/respin_7.rst) built it with
`make respin-signoff` from a clean clone of commit d2a7ba8 on run final-6's
final database: 17 spare cells (14 for the range select, 3 for the re-send
alarm), no cell added, moved, removed or resized, 45 nets routed. Its
sign-off against the base read SIGNOFF PASS (29 checks: equivalence with
the patched RTL, frozen placement, layers below Metal1, clock tree, ports
and outline, setup +0.072 ns, hold +0.027 ns, DRC 0, LVS, gate-level
simulation, the patched bench, its coverage and mutants), and its own
checks (XOR of the layers below Metal1, spare counts, four-state,
scan-shift, layout check) pass. Two weaknesses stay and are listed: to
route at all the stage released six held signal nets beside changed pins,
so those six are not held as built; and the ECO stage's router ends with
two Metal2 spacing markers at one place (a released net against a held
clock wire), where the streamed layout keeps 0.27 um against the 0.21 um
rule and the sign-off's DRC reads 0. Since commit d2a7ba8 the stage leaves
such markers to the sign-off's DRC and no longer stops on them. The
earlier respin layouts respin-6 (one setup miss of 0.382 ns) and respin-6b
are in runs/respin_6.rst.

**Release 1.0 is not declared yet**: the release bars (`make release`) have
not been run on the respin, and the release asks for one `make signoff` of
both layouts from a clean checkout with an empty build folder.

The figures below are from run final-6, commit baba6cd for the base flow and
sign-off, and from run respin-7, commit d2a7ba8, for the respin on that
base, unless a row names another run.

**RTL freeze.** The RTL is frozen at commit 973fb65 (the RTL of the
synthesized netlist of commit 9c263e2, unchanged since). Later RTL changes
need a reason from a report, a review or a failing test; none was needed for
the closure. The planned size was corrected at the freeze to this RTL's
92,000 logic cells at synthesis; the first estimate was about 32,000 placed
cells (runs/cell_count.rst has the cells per unit). At 56% starting
utilization this RTL gives a 1.6:1 die of 2,509.92 x 1,568.70 um (3.937
mm2) around a core of 2,460.00 x 1,515.78 um, derived in the specification
(Floorplan, Outline).

| Target | Specification | Base, run final-6 | Respin-7 on final-6 |
|---|---|---|---|
| Core clock, slow corner | 137.5 MHz (7.272 ns) | setup +0.072 ns worst (slow); hold +0.027 ns worst (fast) | setup +0.072 ns worst (slow), the base's own worst path; hold +0.027 ns (fast) |
| MAC units, symbol rate | 3 to 5, at least 19.6 Mbaud | 3 units, 7 cycles a symbol, 19.64 Mbaud | same bench figures on the patched RTL (bench passes) |
| First re-sent tap word | within 8 cycles | 4 cycles | 4 cycles (bench goal) |
| LMS update | within 12 cycles of the last sample | 10 cycles in the FFE taps (assertion in the tap unit) and in the feedback estimate (`make lms-latency`) | unchanged unit (the patches leave the estimator as it is) |
| Cells | 92,000 logic cells at synthesis (first estimate about 32,000 placed) | 92,432 logic cells at synthesis, 112,609 placed | no cell added, moved, removed or resized (sign-off goals and frozen placement pass); 17 spare cells rewired |
| Utilization | 56% at the floorplan | 56.17% as the floorplan check counts it; 62.9% on the routed layout | as the base |
| Outline | 1.6:1, die 3.860 to 3.945 mm2 | die 2,509.92 x 1,568.70 um (1.6000:1, 3.937 mm2) | as the base |
| Spares | at least 3% of cell area, no site over 100 um from a group | 240 groups, 3.69% of the cell area, no site over 92.8 um (`make check-layout` on the final layout) | 14 spare cells for the range select, 3 for the re-send alarm (`make respin-spares`) |
| Static IR drop | within 3% per rail | 0.47% VDD, 0.23% VSS | 0.47% VDD, 0.24% VSS |
| Power | | 140.9 mW on the workload at the typical corner | 141.0 mW |
| Clock slew | at most 150 ps at typical | 54.1 ps worst register clock pin | 54.1 ps; clock tree unchanged (frozen check) |
| Capacitance, slew, fanout | Liberty limits | met; worst SRAM output 60.36 fF against 64, worst SRAM input slew 0.522 ns against 0.595 | met (the sign-off's electrical check, 19 items) |
| Routing, DRC, LVS | clean | router 0 violations; DRC 0; LVS matches | sign-off routing check passes, DRC 0, LVS matches; the ECO stage's router leaves 2 Metal2 spacing markers at one place, where the GDS keeps 0.27 um (rule 0.21) |

Clock insertion delay and skew of the final layout of run final-6, from the
clock port to the register and SRAM clock pins (`make clock-figures`,
nominal, without the derates; the two modes give the same figures):

| Clock | Corner | Sinks | Insertion min / mean / max (ns) | Arrival spread (ns) | Worst local skew (ns) |
|---|---|---|---|---|---|
| clk | slow | 11,315 flops, 11 SRAM pins | 1.086 / 2.088 / 2.418 | 1.332 | 1.188 |
| clk | typical | same | 0.708 / 1.332 / 1.609 | 0.901 | 0.746 |
| clk | fast | same | 0.489 / 0.911 / 1.148 | 0.659 | 0.510 |
| reg_clk | slow | 60 flops | 0.813 / 0.844 / 0.871 | 0.058 | 0.481 |
| reg_clk | typical | same | 0.513 / 0.536 / 0.558 | 0.044 | 0.304 |
| reg_clk | fast | same | 0.347 / 0.360 / 0.373 | 0.026 | 0.210 |

For `clk` the earliest sink is the capture SRAM's clock pin and the latest a
spare flop, so the spread over all sinks is larger than any skew a timed path
sees. The local skew is the worst between launch and capture of the reported
setup paths, clock-gating checks included, which is why it exceeds the
spread for `reg_clk`.

Sign-off records: `runs/signoff.csv` holds the recorded figures of
`rxeq-base` (run final-6) and of `rxeq-respin` (run respin-7, SIGNOFF
PASS). The records of the runs are in `runs/` (runs/index.rst lists them):
the base in runs/final_6.rst, the respin in runs/respin_7.rst, the earlier
respin layouts in runs/respin_6.rst.

Closed: the specification, interface and design review; the Murphi models of
the tap handoff; the bit-exact reference model; the RTL at full size with
`MAC_UNITS` = 3; the closed-loop testbench (twelve runs); the constraints for
both modes; the flow from synthesis to GDS with three ECO rounds, each
routing only the nets whose pins changed; the base's sign-off and release
bars; the hand-off views of the base and of the respin (`make`; the
respin's abstract is the base's byte for byte); the respin's sign-off on the base of run final-6 (respin-7) with its
equivalence, frozen-layer, XOR and spare-count checks.

Open: release 1.0 (the release bars on the respin, and one `make signoff`
of both layouts from a clean checkout); the six held nets that the respin
stage releases; the router's two markers at one place, which the layout
and the sign-off's DRC do not show. Stages 5_1 onwards do not repeat exactly between two
runs at the same thread counts (runs/final_6.rst, Repetition). Flat timing
across a hierarchy does not apply, because the block is one flat level.

## The project's own checks

| Check | Command | Result |
|---|---|---|
| No control output unknown after reset (Icarus, four-state) | `make four-state` | pass, in CI and in run final-6; on the patched RTL in runs respin-6 and respin-7 |
| A pattern through every scan chain | `make scan-shift` | pass on the stitched netlist in CI and on the final layout of run final-6 and on the respin layouts of runs respin-6 and respin-7 |
| Feedback estimator LMS latency | `make lms-latency` | at most 10 cycles, limit 12, in CI and in run final-6 |
| Die ratio, starting utilization, macros and their halos, rows clear of the pin edges, pins, chains, routing layers, spares | `make check-layout` (final layout), floorplan check in CI | pass on run final-6 and on the respin layouts of runs respin-6 and respin-7 |
| Clock insertion delay and skew per corner and mode | `make clock-figures` | table above, run final-6 |
| Cells, flip-flops and area per unit at synthesis | `make unit-cells` | runs/cell_count.rst |
| Two runs compared stage by stage | `scripts/compare_runs.py` | runs/final_6.rst, Repetition |
| Respin: layers below Metal1 against the base, spare cells per change | `make respin-xor`, `make respin-spares` | pass on run respin-7: every layer below Metal1 XORs to zero against the base; 14 and 3 spare cells, each change under 30 (run respin-6: 16 and 3) |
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
| `make` | the hand-off views of the base in `build/flow/views` and of the respin in `build/respin/flow/views`: GDS, LEF, netlists, SPEF at each corner, SDC of each mode and Liberty at the slow, typical and fast corners, each corner in a session of its own |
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
