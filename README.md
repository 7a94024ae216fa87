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

The picture is the routed layout of run final-5 (runs/index.rst), drawn by
`make picture` from the final database: the version store (north-west), the
capture SRAM (north-east) and the eight history SRAMs in two rows along the
south edge.

## Status

The design is not signed off. Run final-5 built the block on the corrected
1.6:1 die from the frozen netlist through three ECO rounds to GDS and ran the
whole sign-off on it (`signoff run` with `--record`, both modes, slow,
typical and fast corners; runs/final_5.rst). Setup and hold are met at every
corner and mode (setup +0.097 ns, hold +0.031 ns), DRC and LVS pass, and the
SRAM data-pin slew of run final-4 is gone. One check is open, in
`signoff/pending` with its figure and cause: the capacitance at one output of
the version store is 64.13 fF against its limit of 64 fF. The run's verdict
line was SIGNOFF FAIL only because the pending list it read at its start
still held the setup row of run final-4, which nothing failed under; the
list was corrected during the run; a run that reads the corrected list has
not been made.
The own checks were run on the layout of run final-5a (scan shift,
`check-layout`) and in CI (four-state, LMS latency), not on final-5 itself.
The figures in this README are from run final-5 at the commit that adds its
record, unless a row names another run.

Closed: the specification, interface and design review; the Murphi models of
the tap handoff; the bit-exact reference model; the RTL at full size with
`MAC_UNITS` = 3; the closed-loop testbench (twelve runs); the constraints for
both modes; the flow from synthesis to GDS with three ECO rounds, of which the
last two route only the nets whose pins changed; the hand-off views. The
sign-off passes every other check, DRC and LVS among them.

Open: the capacitance miss above; the metal-only respin has been built and
checked on run final-4's layout (runs/final_5.rst, Respin) but not yet on
the closed base, and release 1.0 is not declared. Flat timing across a
hierarchy does not apply, because the block is one flat level.

**RTL freeze.** The RTL is frozen at commit 973fb65 (the RTL of the
synthesized netlist of commit 9c263e2, unchanged since). Later RTL changes
need a reason from a report, a review or a failing test. The planned size
was corrected at the freeze to this RTL's 92,000 logic cells at synthesis;
the first estimate was about 32,000 placed cells (runs/cell_count.rst has
the cells per unit). At 56% starting utilization this RTL gives a 1.6:1 die
of 2,509.92 x 1,568.70 um (3.937 mm2) around a core of 2,460.00 x 1,515.78
um, derived in the specification (Floorplan, Outline).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 137.5 MHz (7.272 ns) | sign-off setup +0.097 ns worst; hold +0.031 ns worst (fast) | run final-5 |
| MAC units, symbol rate | 3 to 5, at least 19.6 Mbaud | 3 units, 7 cycles a symbol, 19.64 Mbaud | sign-off goals, run final-5 |
| First re-sent tap word | within 8 cycles | 4 cycles | bench run workload |
| LMS update | within 12 cycles of the last sample | 10 cycles in the FFE taps (assertion in the tap unit) and in the feedback estimate (`make lms-latency`) | bench, `make lms-latency` |
| Cells | 92,000 logic cells at synthesis (first estimate about 32,000 placed) | 92,432 logic cells at synthesis, 112,592 placed | run final-5 |
| Utilization | 56% at the floorplan | 56.17% as the floorplan check counts it; 62.9% on the routed layout | run final-5 |
| Outline | 1.6:1, die 3.860 to 3.945 mm2 | die 2,509.92 x 1,568.70 um (1.6000:1, 3.937 mm2) | run final-5 |
| Spares | at least 3% of cell area, no site over 100 um from a group | 240 groups, 3.69% of the cell area, no site over 92.8 um (routed layout) | `make check-layout`, run final-5a |
| Static IR drop | within 3% per rail | 0.47% worst rail | run final-5 |
| Power | | 140.9 mW on the workload at the typical corner | run final-5 |
| Clock slew | at most 150 ps at typical | 53.5 ps worst register clock pin | run final-5 |
| Capacitance, slew, fanout | Liberty limits | slew and fanout met; one version store output 64.13 fF against 64 | run final-5 |
| Routing, DRC, LVS | clean | routing clean; DRC 0; LVS matches | run final-5 |

Clock insertion delay and skew of the final layout, from the clock port to
the register and SRAM clock pins (`make clock-figures`, nominal, without
the derates; the two modes give the same figures):

| Clock | Corner | Sinks | Insertion min / mean / max (ns) | Arrival spread (ns) | Worst local skew (ns) |
|---|---|---|---|---|---|
| clk | slow | 11,315 flops, 11 SRAM pins | 1.108 / 2.098 / 2.440 | 1.332 | 1.167 |
| clk | typical | same | 0.722 / 1.337 / 1.626 | 0.903 | 0.731 |
| clk | fast | same | 0.498 / 0.913 / 1.162 | 0.664 | 0.500 |
| reg_clk | slow | 60 flops | 0.808 / 0.840 / 0.867 | 0.059 | 0.480 |
| reg_clk | typical | same | 0.511 / 0.535 / 0.554 | 0.044 | 0.304 |
| reg_clk | fast | same | 0.346 / 0.359 / 0.370 | 0.025 | 0.210 |

For `clk` the earliest sink is the capture SRAM's clock pin and the latest a
spare flop, so the spread over all sinks is larger than any skew a timed path
sees. The local skew is the worst between launch and capture of the reported
setup paths, clock-gating checks included, which is why it exceeds the
spread for `reg_clk`.

Run final-5a is the layout after the second ECO round, signed off in full;
run final-5 adds the third, which sized six cells, buffered one SRAM output
and routed 31 nets again. Open items are listed in `signoff/pending`.

## The project's own checks

| Check | Command | Result |
|---|---|---|
| No control output unknown after reset (Icarus, four-state) | `make four-state` | pass, in CI |
| A pattern through every scan chain | `make scan-shift` | pass on the stitched netlist in CI and on the routed layout of run final-5a |
| Feedback estimator LMS latency | `make lms-latency` | at most 10 cycles, limit 12, in CI and in run final-5 |
| Die ratio, starting utilization, macros and their halos, rows clear of the pin edges, pins, chains, routing layers, spares | `make check-layout` (final layout), floorplan check in CI | pass on run final-5a |
| Clock insertion delay and skew per corner and mode | `make clock-figures` | table above, run final-5 |
| Cells, flip-flops and area per unit at synthesis | `make unit-cells` | runs/cell_count.rst |
| Respin: layers below Metal1 against the base, spare cells per change | `make respin-xor`, `make respin-spares` | pass on the respin of run final-4's layout |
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
| `make signoff` | synthesis to GDS from this checkout, the whole sign-off and the own checks on the final layout (about three hours; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make` | the hand-off views in `build/flow/views`: GDS, LEF, netlists, SPEF at each corner, SDC of each mode and Liberty at the slow, typical and fast corners, each corner in a session of its own |
| `make respin-layout`, `make respin-signoff` | the metal-only respin on the base's final database (spare cells only, changed nets routed with every other wire held), its sign-off (`signoff/rxeq-respin.toml`), spare count and XOR |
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
