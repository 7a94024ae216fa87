Coleraine-RXEQ integration
==========================

``rxeq`` is a flat hard block on IHP SG13G2 with ten SRAM macros inside. The
modem places it twice, one instance for each carrier. Every signal pin lies on
the outline on Metal2 or Metal3, the supply pins are the block's TopMetal1
straps, and the chip reaches the block from outside its edges and from
TopMetal2 above it. The two instances are the same layout and use the same
views, and they differ only in orientation.

No checkout rebuilds the layout of run final-9, which came from two commits
in one build folder while the flow did not yet repeat from global routing
on. The base of release 1.1, which the flow rebuilds exactly from its commit,
therefore replaces final-9 as the base for silicon (run record Repeatable
rebuild). Until release 1.1 is signed off and its views are built, the
figures in this document are those of run final-9.

The figures in this document come from run final-9, the base layout of
release 1.0, which carries the 1.6:1 floorplan of the frozen RTL and passed
the whole sign-off and the release bars. The views that the chip takes are
those built by ``make`` from that run's final database. Up to the clock
tree and its hold repair, run final-9 reads the same inputs as the earlier
signed layouts, runs final-6 and final-7, apart from the antenna areas of
the SRAM abstracts, which no stage before global routing reads. Outline,
macros, pins, supply grid and scan chains are therefore theirs, and the
floorplan and layout checks read the same values on all three. Routing and
the ECO rounds differ slightly.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run final-9 (current views)
   * - Die, the block's outline
     - 2,509.92 x 1,568.70 um (1.6000:1), 3,937,312 um2
   * - Core, lower left to upper right
     - (24.96, 26.46) to (2,484.96, 1,542.24) um
   * - Core size
     - 2,460.00 x 1,515.78 um, 401 rows of 5,125 sites, cut back at the
       macros
   * - Origin
     - lower left corner of the die at (0, 0)

Every cell and macro of the block lies in the core, which is inset 24.96 um
from the west and east edges and 26.46 um from the south and north edges.
The inset holds the supply ring.

The block is used at R0 and MY. Both keep the clock, reset, register and
test pins on the south edge and the TopMetal1 straps upright, so the two
instances take their clocks and register ports from the same side. MX and
R180 are geometrically valid as well, but they move those pins to the north
edge, and this document does not cover them. Rotations by 90 degrees are
not provided for, because the pins (Metal3 on the west and east edges, Metal2
on the south and north edges) and the upright TopMetal1 straps follow the
kit's preferred routing directions, which a rotation would turn.

Mirroring changes the geometry only. The netlist, the parasitics and the
timing models apply unchanged to both instances.

.. list-table::
   :header-rows: 1

   * - Item
     - R0
     - MY (x becomes 2,509.92 - x)
   * - Samples
     - west edge
     - east edge
   * - Decisions
     - east edge
     - west edge
   * - Pin order on the south and north edges
     - port order from west to east
     - port order from east to west
   * - VSS strap centres
     - 38.56 + 75.6 k um, k = 0 to 32
     - 52.16 + 75.6 k um, k = 0 to 32
   * - VDD strap centres
     - 76.36 + 75.6 k um, k = 0 to 31
     - 89.96 + 75.6 k um, k = 0 to 31
   * - Scan chain 0 column
     - west end of the core
     - east end of the core

The strap grid of a mirrored instance is offset by 13.6 um against that of
an R0 instance, because the strap centres start 13.6 um from the west edge
of the core and end 27.2 um from its east edge. A chip grid that places its
TopMetal2 to TopMetal1 vias at fixed positions must take the offset into
account.

Macros
~~~~~~

The SRAMs sit along the north and south edges of the core (the
Coleraine-RXEQ specification, Macros). Their positions in run final-9 are
given below for reference, in R0 coordinates.

.. list-table::
   :header-rows: 1

   * - Role
     - Instance
     - Orientation
     - Box (um)
   * - Version store
     - ``u_version_store.u_macro``
     - R0
     - (24.96, 1,402.38) to (727.79, 1,539.35)
   * - Capture
     - ``u_capture.u_sram.u_macro``
     - R0
     - (1,700.16, 1,421.28) to (2,484.64, 1,540.06)
   * - History, taps 0 and 1
     - ``u_history.g_tap[0]``, ``[1]``
     - MX
     - (24.96, 26.46) to (858.24, 145.24)
   * - History, taps 2 and 3
     - ``u_history.g_tap[2]``, ``[3]``
     - MX
     - (1,651.68, 26.46) to (2,484.96, 145.24)
   * - History, taps 4 and 5
     - ``u_history.g_tap[4]``, ``[5]``
     - R0
     - (24.96, 245.70) to (858.24, 364.48)
   * - History, taps 6 and 7
     - ``u_history.g_tap[6]``, ``[7]``
     - R0
     - (1,651.68, 245.70) to (2,484.96, 364.48)

Pins
----

Each interface is one group of pins in port order, and every bus runs from
its most significant bit. Along the west and east edges the order runs from
south to north, and along the south and north edges from west to east (R0).
Every signal pin is a rectangle on the outline, 0.20 um wide and 0.72 um
deep into the block. The pins below are those of run final-9.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
     - Pitch
     - Pin centres (um)
     - Free span of the edge (um)
   * - West
     - 27
     - Metal3
     - 0.84 um
     - y 753.06 to 774.90
     - y 374.48 to 1,392.38
   * - East
     - 45
     - Metal3
     - 0.84 um
     - y 786.66 to 823.62
     - y 374.48 to 1,392.38
   * - North
     - 44
     - Metal2
     - 0.96 um
     - x 1,222.56 to 1,263.84
     - x 737.79 to 1,690.16
   * - South
     - 99
     - Metal2
     - 0.96 um
     - x 1,155.36 to 1,249.44
     - x 868.24 to 1,641.68

The free span is the part of the edge 10 um clear of the macros, within
which the pins were placed.

.. list-table::
   :header-rows: 1

   * - Side
     - Order
   * - West
     - ``smp_valid``, ``smp_ready``, ``smp_sof``, ``smp_i[11:0]``,
       ``smp_q[11:0]``
   * - East
     - ``dec_valid``, ``dec_ready``, ``dec_sof``, ``dec_sym_i[4:0]``,
       ``dec_sym_q[4:0]``, ``dec_soft_i[15:0]``, ``dec_soft_q[15:0]``
   * - North
     - ``hdr_valid``, ``hdr_ready``, ``hdr_mod[3:0]``, ``hdr_ver[2:0]``,
       ``tap_valid``, ``tap_ready``, ``tap_last``, ``tap_data[31:0]``
   * - South
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``clk``, ``rst_n``, ``reg_clk``,
       ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[8:0]``,
       ``scan_out[8:0]``

Keep-outs
---------

The abstract obstructs Metal1 to TopMetal1 over the whole outline. The chip
may route signals and its supply grid over the block on TopMetal2 only. The
block's routing and grid stop at TopMetal1, and the SRAM abstracts have no
shapes on the top metals. Signal pins are reached from outside the
outline on their own layer.

The supply ring lies 8.46 um inside the west and east edges and 9.96 um
inside the south and north edges. The block holds no metal fill, because
its flow places filler cells only.

Antennas across the edge
------------------------

The abstract carries no antenna figures: ``rxeq.lef`` holds no
``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` statement on any pin. The chip's
router therefore sees neither the gate area behind an input pin nor the
driver behind an output pin, and its antenna check can pass a net that
crosses the outline while the chip GDS breaks the rule. The chip should put
a diode cell (``sg13g2_antennanp``) beside each of the block's inputs and
beside each gate that an output of the block drives before global routing,
or add the figures to its copy of the abstract, and check the antenna rule
on the chip GDS. The block's own sign-off judges the antenna rule on the
block's layout alone, without the chip's wires.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is
joined to ``VDD`` inside the block. The supply pins are the TopMetal1 straps
and the TopMetal1 sides of the ring, and the chip joins them from TopMetal2
with vias at the crossings. TopMetal2 runs east to west in the kit, so
TopMetal2 stripes in their preferred direction cross every strap of both
instances.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run final-9, R0)
   * - Strap layer and direction
     - TopMetal1, north to south
   * - Strap width
     - 2.2 um
   * - Pitch
     - 75.6 um for each net, each VDD strap 37.8 um east of a VSS strap
   * - Count
     - 33 VSS straps, 32 VDD straps
   * - First strap
     - VSS at x = 37.46 to 39.66 um, VDD at x = 75.26 to 77.46 um
   * - Extent
     - y = 9.96 to 1,558.74 um, across the ring
   * - Ring sides on TopMetal1
     - 5.0 um wide, VDD outside (x = 8.46 and 2,496.46 um), VSS inside
       (x = 15.46 and 2,489.46 um), left edges given
   * - Below the straps
     - Metal1 rails on every row, joined to the straps by stacked vias, and
       Metal5 straps over the SRAMs

The IR-drop analysis of run final-9 held every TopMetal1 pin shape at the
ideal supply over its whole length, with the power of the workload at the
typical corner (140.9 mW at 1.20 V). The figures are therefore the block's
own share, from the straps down to the cells.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Share of the supply
     - The specification's limit
   * - VDD
     - 5.68 mV
     - 0.47%
     - 3%
   * - VSS
     - 2.81 mV
     - 0.23%
     - 3%

The limit applies to the block and gives no separate share to the chip's
grid. If the chip keeps its own drop up to the straps under 2.5% of the
supply on VDD and 2.7% on VSS, the cells stay within 3% in total.

.. list-table::
   :header-rows: 1

   * - Power of one instance (run final-9, workload, typical corner)
     - mW
   * - Total
     - 140.9
   * - Clock network
     - 54.1
   * - Internal
     - 99.7
   * - Switching
     - 41.1
   * - Leakage
     - 0.03

Each instance draws about 117 mA (140.9 mW at 1.20 V), and the two instances
together about 282 mW.

Clocks
------

``clk`` runs at 137.5 MHz (7.272 ns) and ``reg_clk`` at 50 MHz (20 ns), and
the two are asynchronous. Both run at 25 MHz (40 ns) in scan shift. All
crossings lie inside the block and are bounded in its own constraints, and
every port of the timing models is related to one clock only.

The insertion delay below runs from the clock port to every register and
SRAM clock pin, with the clock ports driven by ``sg13g2_buf_4`` as the
constraints set, on extracted wires at the corner's capacitance and without
the timing derate. Skew is the spread of the insertion delay over all sinks.
Local skew is the largest skew between the launch and capture clock pins of a
timed path, clock-gate enables included, less the clock uncertainty. The
figures are the same in ``func`` and ``shift``, because the modes differ only
in their periods and case analysis.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - Local skew (ns)
   * - slow
     - ``clk``
     - 11,315 flops, 11 SRAM pins
     - 1.101
     - 2.090
     - 2.425
     - 1.324
     - 1.169
   * - slow
     - ``reg_clk``
     - 60 flops
     - 0.796
     - 0.824
     - 0.848
     - 0.052
     - 0.486
   * - typical
     - ``clk``
     - 11,315 flops, 11 SRAM pins
     - 0.717
     - 1.332
     - 1.612
     - 0.895
     - 0.734
   * - typical
     - ``reg_clk``
     - 60 flops
     - 0.504
     - 0.525
     - 0.544
     - 0.039
     - 0.308
   * - fast
     - ``clk``
     - 11,315 flops, 11 SRAM pins
     - 0.494
     - 0.910
     - 1.152
     - 0.657
     - 0.502
   * - fast
     - ``reg_clk``
     - 60 flops
     - 0.343
     - 0.354
     - 0.365
     - 0.021
     - 0.213

These are the figures of run final-9 in both modes (``make clock-figures``).
The worst clock slew at a register clock pin was 55.0 ps at the typical
corner.

The timing models carry the insertion delay as clock-tree paths of the clock
pins, which a chip clock-tree builder reads to balance the block against the
chip's own registers. They were written with the port drivers left out, and
they are smaller than the figures above. The difference has not been broken
down.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min, max (ns)
     - ``reg_clk`` min, max (ns)
   * - slow
     - 0.850, 2.173
     - 0.657, 0.710
   * - typical
     - 0.577, 1.470
     - 0.423, 0.463
   * - fast
     - 0.417, 1.074
     - 0.298, 0.319

Rising edges are given. The values are those of the run final-9 views.

Port timing
-----------

The block was closed to the port budgets below (the specification's limits).
Each budget is the share of the clock period given to the logic outside the
block, as an input delay on inputs and an output delay on outputs, and the
minimum delay is 0 ns. The delays count from the mean clock arrival at the
block's registers, which the written constraints express through a reference
register clock pin (``u_ffe_coef.working_i_reg[61]`` for ``clk`` and
``u_regs.u_completion_sync.q_reg`` for ``reg_clk`` in run final-9; runs
final-6 and final-7 named other registers, so the pins can change from one
layout to the next). Every input is
driven by ``sg13g2_buf_4`` and every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget in ``func`` (ns)
   * - Samples
     - ``smp_*``
     - ``clk``
     - 2.6
   * - Decisions
     - ``dec_*``
     - ``clk``
     - 2.9
   * - Frame header
     - ``hdr_*``
     - ``clk``
     - 3.3
   * - Tap messages
     - ``tap_*``
     - ``clk``
     - 4.0
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 10.0

The budgets hold as agreed when the chip's clock at the block's registers,
that is at ``clk`` or ``reg_clk`` plus the insertion delay, lines up with the
clock of the chip registers on the other end. A chip whose clock reaches
``clk`` at the same time as its own registers sees the block's internal clock
late by the insertion delay, which costs output time and adds input hold.
Chip timing is run on the Liberty views in either case.

In ``shift`` every port has a quarter of the 40 ns period (10 ns), and the
scan ports of chains 0 to 7, ``test_mode`` and ``scan_en`` are timed on
``clk`` and those of chain 8 on ``reg_clk``. In ``func`` the following ports
are not timed to a clock:

.. list-table::
   :header-rows: 1

   * - Ports
     - Treatment in ``func``
   * - ``rst_n``, ``reg_rst_n``
     - bounded at 7.272 ns to the reset synchronizers, no hold check
   * - ``scan_in``, ``scan_out``
     - bounded at 7.272 ns, no hold check, no data carried
   * - ``test_mode``, ``scan_en``
     - held low by case analysis
   * - ``reg_wdata[31:12]``
     - not read by the block

The Liberty views model the functional mode at each corner. The worst values
of their arcs at a 20 fF load are summarized below (run final-9 views,
``scripts/lib_summary.py``).
Setup and hold are taken at the clock pin, so they include the insertion
delay. In the views they are single values, independent of the input
transition, and the clock-to-output delays were read at 20 fF by linear
interpolation between the tables' load points of 1 fF and 46.8 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup, slow (ns)
     - Input hold, worst corner (ns)
     - Clock to output, slow max (ns)
     - Clock to output, fast min (ns)
   * - Samples
     - 2.087
     - 1.299 (slow)
     - 2.462
     - 1.096
   * - Decisions
     - 1.562
     - 0.469 (slow)
     - 3.197
     - 1.128
   * - Frame header
     - 1.164
     - 1.161 (slow)
     - 2.466
     - 1.081
   * - Tap messages
     - 0.485
     - 1.202 (slow)
     - 3.343
     - 1.139
   * - Register port
     - 0.288
     - 0.322 (slow)
     - 1.681
     - 0.542

Each model holds setup and hold arcs for the 58 timed inputs, setup arcs
alone for ``rst_n``, ``reg_rst_n`` and ``scan_in`` (from their bounds), a
clock-to-output arc for every one of the 122 outputs, the clock-tree paths of
``clk`` and ``reg_clk``, and ``VDD`` and ``VSS`` as supply pins at the
corner's voltage. ``test_mode``, ``scan_en`` and ``reg_wdata[31:12]`` have no
arc. The models hold no power data, and their area attribute is not the
outline's area, so the outline must be taken from the abstract.

Timing of the released layout (run final-9) is given below for the
functional mode. Its sign-off ended with the verdict PASS: no endpoint
misses setup or hold at any corner in either mode, and no pin is over its
slew, capacitance or fanout limit (the worst slew, at an SRAM data input, is
0.526 ns against 0.595 ns at the slow corner). The base is signed off by run
final-9.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - slow
     - +0.010
     - +0.063
   * - typical
     - +1.431
     - +0.061
   * - fast
     - +2.019
     - +0.025

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are low active, asserted asynchronously and released through a two-stage
synchronizer in their own domain, so the chip need not time them to either
clock. Each must be held low for at least 160 ns, which is eight
``reg_clk`` cycles and 22 ``clk`` cycles with both clocks running. While a
domain is in reset, and for the two cycles of its release, no port of that
domain offers or accepts a transfer. The core's ports come out of reset at
the third rising edge of ``clk`` after ``rst_n`` rises.

After a core reset the block issues its first set, the all-zero start-up
set, at the fourth header accepted from 1,024 ``clk`` cycles after the
release. The path from ``tap_data`` to the far end and the far end itself
must keep the bounds of the interface (Tap messages): a word reaches the far
end within 1,024 cycles, and a set received whole is applied by the fourth
header after it arrived. A far end that holds sets longer can confirm the
start-up set with a set received before the reset, and the replica then
differs from the far end's precoder until the next version.

Either reset may be used alone. A core reset keeps the register domain and
serves a pending register access once afterwards. A register reset keeps the
configuration and status registers, which lie in the ``clk`` domain. The
Coleraine-RXEQ specification (Resets) gives the complete behaviour.

``test_mode`` bypasses both synchronizers, so it must be held low in
functional use, together with ``scan_en``. In scan shift the tester holds
both resets inactive.

Scan
----

Every flip-flop is a scan flop, and the spare flops are in the chains. Scan
shift runs with ``test_mode`` and ``scan_en`` high and both clocks at 40 ns.
Chains 0 to 7 take the ``clk`` flops in eight columns by position, from
the west end of the core (chain 0) to the east end (chain 7), and chain 8
takes the ``reg_clk`` flops. The counts below are those of run final-9.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0 to 6
     - ``clk``
     - 1,415 each
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``clk``
     - 1,410
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - ``reg_clk``
     - 60
     - ``scan_in[8]``
     - ``scan_out[8]``

The Coleraine-RXEQ specification (Scan) lists five flops fewer in each
``clk`` chain. The stitched layout of run final-9 has the counts above.

Each chain starts at the flop nearest its ``scan_out`` pin and is ordered
back from there by nearest neighbour, so the long wire from the south edge
belongs to ``scan_in``. No chain ends on a synchronizer stage. A pattern
through every chain is checked by ``make scan-shift``.

Views
-----

``make`` writes the hand-off views into ``build/flow/views`` from the final
database. Each view is written by an OpenROAD session of its own, checked by
a second session, and renamed to its own name only after the check passes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made and checked
   * - Layout
     - ``rxeq.gds``
     - copy of the final GDS, checked for a top cell ``rxeq`` with shapes
   * - Abstract
     - ``rxeq.lef``
     - abstract of the final database with pins and obstructions, occupied
       layers blocked over the whole outline, checked for a block with an
       outline, pins and obstructions
   * - Netlist
     - ``rxeq.v``
     - without the physical-only cells (fill, antenna and well-tap masters),
       checked to read and link with the kit's views
   * - Netlist with supplies
     - ``rxeq_pg.v``
     - every cell with its supply connections, checked for ``VDD`` and
       ``VSS`` ports
   * - Parasitics
     - ``rxeq.spef``
     - extraction of the detailed wires at nominal capacitance, checked that
       every timed net is annotated
   * - Parasitics at the slow and fast corners
     - ``rxeq_slow.spef``, ``rxeq_fast.spef``
     - the nominal parasitics with the corner's capacitance unit, checked
       for that unit and that every timed net is annotated
   * - Constraints
     - ``rxeq.sdc``
     - the project's constraints in ``func`` with propagated clocks, checked
       to read cleanly on the final database with ``test_mode`` and
       ``scan_en`` held low
   * - Shift-mode constraints
     - ``rxeq_shift.sdc``
     - the project's constraints in ``shift`` with propagated clocks, checked
       to read cleanly on the final database with ``test_mode`` and
       ``scan_en`` held high
   * - Timing models
     - ``rxeq_slow.lib``, ``rxeq_typ.lib``, ``rxeq_fast.lib``
     - one session per corner with only that corner's Liberty loaded, the
       parasitics scaled to the corner's capacitance and the port drivers
       left out, checked for every port and for timing arcs

The corners are 1.08 V and 125 C (slow), 1.20 V and 25 C (typical) and
1.32 V and -40 C (fast), with the SRAM views at 1.32 V and -55 C at the fast
corner. On extracted wires the slow corner takes the capacitance times 1.12
and the fast corner times 0.88, with resistance nominal. The corner
parasitics views, and the corner copies written into
``build/flow/views_spef`` while the models are made, differ from the nominal
file only in its capacitance unit.

The timing models cover the functional mode only. The shift mode is
delivered as constraints, so shift-mode timing at chip level is run on the
netlist and parasitics views with ``rxeq_shift.sdc``. The views in
``build/flow/views`` of the release are those of run final-9, made by
``make views`` from its final database, and the check of every view passed.

Metal-only respin
-----------------

The respin changes the metal and via masks only. It adds, moves and resizes
no cell, and it builds both changes from the spare groups and from nets that
the base already holds. The respin's sign-off holds the placement, the base
layers, the clock tree, the ports, the pins, the pin order and the outline as
they are in the base. The respin starts from the final database of the base,
so it follows the outline of whichever base is taped out.

.. list-table::
   :header-rows: 1

   * - Item
     - Respin against the base
   * - Ports, pins, pin order, outline
     - unchanged, same abstract
   * - Supply straps and ring
     - unchanged
   * - Timing models
     - the same pins and the same 748 tables at each corner; setup, hold
       and clock-to-output values move by up to 0.202 ns (below)
   * - FLAGS bit 3
     - RESEND_ALARM, write 1 to clear, sticky, cleared by the core reset
       and kept by the register reset (reads as zero in the base)
   * - Range at a frame start
     - once the block is adapting, a header moves the range only if it
       reports the newest version N and changes no profile, otherwise
       STATUS [3:0] keeps the range it shows
   * - Other registers
     - unchanged

Software that clears FLAGS by writing all ones also clears RESEND_ALARM in
the respin. The behaviour of both changes is given in the Coleraine-RXEQ
interface specification (Respin changes) and the Coleraine-RXEQ
specification (Metal-only respin).

The respin of release 1.0 is run respin-9, built on the base of run
final-9 in the same ``make signoff`` (run record Release run: final-9 and
respin-9), and signed off against it: SIGNOFF PASS, with the placement, the
layers below Metal1, the clock tree, the ports, the pins, the pin order and
the outline of the base kept, DRC 0 and LVS matching; its layers below
Metal1 XOR clean against the base GDS, and its release bars pass. Eleven
held signal nets beside changed pins were routed again by the respin, so
their wires differ from the base's. Its views were built by ``make
respin-views`` from its final database: its abstract is byte for byte the
base's ``rxeq.lef``, and its Liberty views at the three corners have the
same pins and the same 253 timing arcs as the base's, with values from the
respin's own extraction.

``make respin-lib-compare`` (``scripts/lib_compare.py``) compares the
respin's Liberty views with the base's table by table at each corner, on
the views of run final-9 and respin-9: the same 215 pins and 748 tables at
every corner, and the largest changes (respin minus base) below. The range
select puts new logic behind ``hdr_valid`` and ``hdr_mod``, and the respin
reroutes the nets around it, so input setup grows by up to 0.202 ns at the
slow corner (at ``smp_sof``) and the frame header's worst setup becomes
1.240 ns (base 1.164 ns); its worst hold is 1.146 ns (base 1.161 ns), both
at the slow corner. The other interfaces' figures of the table in Port
timing stay within 1 ps at 20 fF, although single outputs of the tap
messages move by up to 0.092 ns. The clock-tree paths are unchanged (0.07
ps at most). A chip timed on the base's views must be timed again on the
respin's before the respin is taped out; the respin was signed off against
the same port budgets as the base.

.. list-table::
   :header-rows: 1

   * - Arc kind
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Worst port
   * - Input setup
     - +0.202
     - +0.114
     - +0.070
     - ``smp_sof`` (slow, typical), ``hdr_mod[2]`` (fast)
   * - Input hold
     - +0.170
     - +0.108
     - +0.059
     - ``hdr_valid``
   * - Clock to output
     - +0.092
     - +0.051
     - +0.028
     - ``tap_data[16]``
   * - Output transition
     - +0.0044
     - +0.0024
     - +0.0012
     - ``tap_data[16]``
   * - Pin capacitance (pF)
     - +0.0004
     - +0.0003
     - +0.0002
     - ``hdr_valid``

Profile controller
------------------

The chip's profile controller must keep the operating rule of the
specification (Operating rule for dense profiles) for every profile above
64-QAM. It reads the block's decision port and registers and the tap
messages that the modem forwards to the far end, and it writes CONTROL. The
rule is a condition of the block that the customer's requirements do not
yet state. In short, the controller:

- acquires in 4-QAM after power-up and after every core reset of the block,
  which it detects from STATUS, CONTROL and HISTORY_COUNT, and counts the
  4-QAM acquisition's 400 decisions from the first STATUS read that shows
  ADAPTING, not from the reset, since the start-up set, and with it
  adaptation, comes later after the reset the longer the frames are,
- writes and reads back the tracking steps before the first dense profile,
- steps up above 64-QAM only when the last set sent lies within the rule's
  distance of FB_TAP1 to FB_TAP8 and the decision error has stayed under its
  limit for the rule's window, and
- steps down to 64-QAM as soon as the decision error reaches its limit.

A controller that does not keep the rule can lose decisions and lock. In the
testbench's early switch to 1024-QAM, about 1,900 decisions after the
reset, decisions fail at 13 of 30 seeds on the RTL of the layouts, with no
loss of lock in those seeds; on release 1.0's RTL one seed of 30 lost lock
(run record History run margin in 1024-QAM). The block has no lock
detector.

Open points
-----------

The following have not been established and are open for the integration.

- The IR-drop figures assume ideal supply along every strap. The drop in the
  chip's grid up to the straps, dynamic drop and the power at the slow and
  fast corners have not been analysed.
- The block holds no metal fill. How the chip's fill treats the outline has
  not been settled.
- The spacing between the block's edge shapes and the chip's shapes, and a
  mirrored instance as a whole, are checked only by the chip's DRC and LVS.
- No shift-mode timing models are delivered.
