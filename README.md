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

The picture is the routed layout of run final-4 (runs/index.rst), drawn by
`make picture` from the final database: the version store (north-west), the
capture SRAM (north-east) and the eight history SRAMs in two rows along the
south edge.

## Status

The design is not signed off. Run final-4 built the block with `make` from
an empty build folder to GDS and ran the whole sign-off on it with
`make signoff SIGNOFF_ARGS=--record`, in both modes at the slow, typical and
fast corners. Its verdict was SIGNOFF OPEN (27 checks passed; open: slack, electrical). Two checks are open, each in
`signoff/pending` with its figure and cause: setup at the slow corner misses
on 3 of 22,553 endpoints by up to 0.039 ns, and slew is over the SRAM
data-pin limit at seven SRAM pins (0.763 ns against 0.595). All the figures
in this README are from run final-4 at the commit that adds its record,
unless a row names another run.

Closed: the specification, interface and design review; the Murphi models of
the tap handoff; the bit-exact reference model; the RTL at full size with
`MAC_UNITS` = 3; the closed-loop testbench (twelve runs); the constraints for
both modes; the flow from synthesis to GDS with two ECO rounds, and the
hand-off views. The sign-off passes the bench, coverage, mutants, gate-level
simulation of both netlists, equivalence, the RTL comparison, structure,
crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC,
LVS, corners, parasitics, clocks, hold at every corner and mode, SDC,
constraints, exceptions and goals; the record was renewed by the same run.

Open: the setup and slew misses above, which come from nets whose routes
change in the ECO's full reroute after the repair, and from wires that go
round the inner row of history SRAMs (runs/final_3.rst); the cell count,
which is 3.5 times the plan. Flat timing across a hierarchy does not apply,
because the block is one flat level.

**RTL freeze.** The RTL is frozen at commit 973fb65 (the RTL of the
synthesized netlist of commit 9c263e2, unchanged since). Later RTL changes
need a reason from a report, a review or a failing test. At 56% starting
utilization and 1.6:1 this RTL gives a core of 2,442.72 x 1,527.12 um and a
die of 2,492.64 x 1,580.04 um (3.94 mm2), derived in the specification
(Floorplan, Outline).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 137.5 MHz (7.272 ns) | sign-off setup -0.039 ns (3 of 22,553 endpoints): not met; hold +0.031 ns worst | run final-4 |
| MAC units, symbol rate | 3 to 5, at least 19.6 Mbaud | 3 units, 7 cycles a symbol, 19.64 Mbaud | sign-off goals, run final-4 |
| First re-sent tap word | within 8 cycles | 4 cycles | bench run workload |
| LMS update | within 12 cycles of the last sample | 10 cycles in the FFE taps (assertion in the tap unit) and in the feedback estimate (`make lms-latency`) | bench, `make lms-latency` |
| Cells | about 32,000 placed | 92,432 logic cells at synthesis, 113,439 placed: 3.5 times the plan, inside the cell limit's 96,000 at synthesis | run final-4 |
| Utilization | 56% at the floorplan | 56.14% as the floorplan check counts it; 62.6% on the routed layout | run final-4 |
| Outline | 1.6:1 | core 2442.72 x 1527.12 um (1.5996), die 2492.64 x 1580.04 um | run final-4 |
| Spares | at least 3% of cell area, no site over 100 um from a group | 240 groups, 3.71% of the cell area, no site over 91.8 um (routed layout) | `make check-layout`, run final-4 |
| Static IR drop | within 3% per rail | 0.60% VDD, 0.29% VSS | run final-4 |
| Power | | 140.9 mW on the workload at the typical corner | run final-4 |
| Clock slew | at most 150 ps at typical | 60.3 ps worst register clock pin | run final-4 |
| Routing, DRC, LVS | clean | routing clean (no open, short or router fault); DRC 0; LVS matches | run final-4 |

Runs final-3 and final-4 are one build from an empty folder; final-3 is its
layout after the first ECO round. Earlier runs (final-1, final-2, eco-3)
started from the placed database of commit 9c263e2, before the rows were cut
short at the macros' pin edges. Open items are listed in `signoff/pending`.

## The project's own checks

| Check | Command | Result |
|---|---|---|
| No control output unknown after reset (Icarus, four-state) | `make four-state` | pass, in CI |
| A pattern through every scan chain | `make scan-shift` | pass on the stitched netlist in CI and on the routed layout of run final-4 |
| Feedback estimator LMS latency | `make lms-latency` | at most 10 cycles, limit 12, in CI and in run final-4 |
| Starting utilization, outline, macros and their halos, rows clear of the pin edges, pins, chains, routing layers, spares | `make check-layout` (final layout), floorplan check in CI | pass on run final-4 |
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
| `signoff/` | sign-off configuration and open items |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts, Verilator, KLayout, Rumur
(Debian package `rumur`, for `make model` only) and Python 3, with the IHP
SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the model self-checks, the four-state and LMS latency checks, the flow through scan stitching with the floorplan checks, the early sign-off and the scan-shift check |
| `make signoff` | synthesis to GDS from this checkout, the whole sign-off and the own checks on the final layout (about three hours; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make` | the hand-off views in `build/flow/views`: GDS, LEF, netlists, SPEF, SDC and Liberty at the slow, typical and fast corners, each corner in a session of its own |
| `make bench` | the bench runs through the sign-off command |
| `make model` | the Murphi models of the tap handoff (outside CI) |
| `make place`, `make cts`, `make route`, `make final` | the flow up to detailed placement, the clock tree, routing, and the ECO, fill, final database and GDS |
| `make picture` | the layout picture from the final database |

The flow stages run at 6 threads, detailed routing at 8 and the ECO, fill
and final stages at 14 (`FLOW_THREADS`, `FLOW_ROUTE_THREADS`,
`FLOW_ECO_THREADS`), since results repeat only at a fixed count. Each stage
depends only on the scripts it reads, so a change redoes only the stages
that read it. `build/` may be a link to a folder elsewhere; every result rebuilds
from the committed files.
