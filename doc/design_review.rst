Coleraine-RXEQ design review
============================

The first plan of the block was reviewed by engineers who had no part in it,
working from the requirements and the plan alone. They worked concrete cases
through it and recomputed its budgets. The plan was then fixed, and the
specification carries each fix. A second review of the plan added the cases
R2-1 to R2-6, and the Murphi models of the tap handoff added M-1 and M-2.
A measurement of the decision margin in 1024-QAM after the layout runs added
P-1. A review of the plan for release 1.1 added R11-1 to R11-5, on the
operating rule for dense profiles and on the rebuild of the layout. Cases
worked on the respin's RTL against the specification added R12-1 to R12-4,
four faults of the handoff controller that the base RTL had too. The
operating rule's acquisition, worked against the mended start-up, added
R13-1.
Each row names the bench run or flow run that covers it. The
bench runs are described in the testbench plan.

Figures that the review recomputed and found sound: a core of about 1,850 by
1,140 um at 56% utilization with 585,355 um2 of macros, gaps of 183 um
(south) and 363 um (north), the pin counts of each edge, the SRAM read path
at the slow corner, the static drop of the Metal1 rails, one accumulator pass
a cycle at three to five units, and the replica loop at five units.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the main tap at 8, switching range and feedback set when the
       frame-start sample enters folds the last four symbols of the old frame
       in the new range and rebuilds them with the wrong set.
     - high
     - The frame-start flag travels with the samples and is applied at the
       decision of y(k0 + 4), the frame's first decided symbol.
     - bench runs ``boundary`` and ``vectors``
   * - DR-2
     - A confirming header one cycle before a frame start cannot load eight
       taps through port B in time, and sending would compete for port B.
     - high
     - Active and pending replica sets, the pending set loaded at the frame
       start and swapped by the delayed flag; a nine-word send buffer, so
       port B serves only the replica.
     - bench runs ``profiles`` (leads 1 to 20) and ``messages``
   * - DR-3
     - Lanes reading a working set that updates during a symbol give some taps
       a different update delay, and gaps move it, so no symbol-level model
       can be bit-exact.
     - high
     - Ring of three snapshots, symbol k reads the snapshot of symbol k - 3;
       ``LMS_DELAY`` = 3 at every setting.
     - bench runs ``vectors`` and ``vectors`` with gaps and stalls
   * - DR-4
     - A history cleared to zeros and always shifted by eight scales every set
       issued in the first 16,384 symbols by n/256.
     - medium
     - Entry count and division through a reciprocal table until 256 entries
       exist; entries are never read before they are written.
     - bench run ``history`` (256 equal entries, sent set against their mean)
   * - DR-5
     - After a core reset alone the block took version 0 as zeros, or re-sent
       from an SRAM that holds unknown data.
     - high
     - The far end's set is unknown after reset; the block issues an all-zero
       set past the reported version and holds its updates until that set
       or a later own version is confirmed.
     - bench run ``startup``; gate-level runs from random SRAM contents
   * - DR-6
     - A core reset after completion but before ``reg_ack`` made the core
       serve the same request again, and the next read returned the previous
       value.
     - high
     - ``reg_ack`` in ``reg_clk`` set by the synchronized completion; the core
       serves only while the synchronized acknowledge is low; the read-data
       hold register has no reset; reset minimum of 160 ns.
     - bench run ``resets``
   * - DR-7
     - Register-port inputs timed against ``clk`` with a 10 ns budget on
       ``reg_clk`` gave a setup of about -10.5 ns, or no bound at all.
     - medium
     - A ``reg_clk`` rank at the pins, and bounded crossings into ``clk``
       with a written reason.
     - slow-corner timing from the register inputs; the early sign-off's
       ``constrained`` check passes on the placed design, and on the routed
       layout of run final-1 every register-port input and output meets its
       budget (reg_clk port skew 0.084 ns, limit 0.6) with the crossings
       bounded and listed; on run final-4 the same, with reg_clk port skew
       0.055 ns and constrained and crossings passing; on the 1.6:1 layout
       of runs final-5a and final-5 constrained, crossings and clocks pass
       (worst port skew 0.176 ns in final-5a); on the closed layout of run
       final-6 (SIGNOFF PASS) constrained, crossings and clocks pass, with
       ``reg_clk`` port skew 0.031 ns at the slow corner in ``func`` (limit
       0.6) and every path between the clocks timed or bounded; the same
       on the layout of run final-7 (``reg_clk`` port skew 0.031 ns,
       ``clk`` 0.056 ns, at the slow corner in ``func``), and on the release
       layout of run final-9 (``reg_clk`` 0.028 ns, ``clk`` 0.058 ns)
   * - DR-8
     - A profile change during a message either delays the new message past
       the limit or produces a twelve-word message with one ``tap_last``.
     - high
     - The next word after the one in progress closes the old message; the
       far end discards messages that are not nine words.
     - bench run ``messages``; Murphi message model
   * - DR-9
     - Spare groups on a 140 um grid gave 2.2 to 2.8% of cell area and left
       sites up to 285 um from a group.
     - high
     - Groups region by region at 120 um or less, three flops a group, about
       110 groups.
     - floorplan check on the placed layout: 240 groups, 4.03% of cell area,
       no site over 90.9 um (run place-4); on the routed layout 3.71% and
       90.8 um (run final-1), and 3.71% and 91.8 um on the rebuilt layout
       of run final-4; 3.69% and 92.8 um on the 1.6:1 layout (run final-5a,
       the same spare groups in run final-5); on the closed layout of run
       final-6, 240 groups, 3.69% of the cell area and no site over 92.8 um
       (``make check-layout`` on its final database); the same figures on
       the layouts of runs final-7 and final-9
   * - DR-10
     - The lane adder tree, accumulator and a carry-propagate add do not fit
       one cycle at the slow corner.
     - medium
     - Carry-save accumulator; the carry-propagate add is in the slicer's
       cycle.
     - placed slow-corner timing: no failing path from the lane product
       registers (runs place-3 and place-4); none among the 14 failing
       endpoints of the routed layout either (run final-1), nor among the
       three of run final-4; run final-5 has no failing endpoint (setup
       +0.097 ns at the slow corner), nor has the closed layout of run
       final-6 (setup +0.072 ns at the slow corner, on a history operand
       path), the layout of run final-7 (setup +0.085 ns) or the release
       layout of run final-9 (setup +0.010 ns)
   * - DR-11
     - A 60 um history channel is half full before any arithmetic and has one
       exit for 372 pins.
     - medium
     - A 100 um channel, shared tie cells, and the channel budgeted in the
       floorplan.
     - trial global route of run place-4: no overflow on any layer, Metal2
       and Metal3 below 60%; global route of run route-2 without overflow;
       cells fill 56.2% (west) and 57.0% (east) of the channel area on the
       routed layout, which detailed routing completed (run final-1); 49.7%
       and 50.5% on run final-4, whose rows stop a row short of the pin
       edges, routed with no router fault and no DRC marker; 49.4% and 50.8%
       on the 1.6:1 layout of run final-5a, with no overflow at global route,
       no router violation and no DRC marker, and the SRAM pins' drivers in
       the channel the pins face; on the closed layout of run final-6 a
       channel of 100.46 um with cells on 49.4% (west) and 50.8% (east) of
       its area, no overflow at global route, no router violation and DRC
       0; on the layouts of runs final-7 and final-9 (the same placement up
       to hold repair) no overflow at global route (Metal2 58.1%, Metal3
       59.7%), no router violation and DRC 0
   * - DR-12
     - A last-sent register that updates two cycles after the header makes
       the late change depend on header lead; with seven versions unconfirmed
       a profile change has no version number.
     - medium
     - The late-change net is the newest issued version, set the cycle after
       the header; a full window re-sends the newest version and counts it.
     - bench run ``messages`` (window full); Murphi message model
   * - R2-1
     - A header accepted just after a frame's first sample replaced that
       frame's fields before its delayed flag applied them, so a whole frame
       was sliced in the wrong range.
     - high
     - A frame rank copies the header fields when the frame's first sample is
       accepted, and the delayed flag applies the rank.
     - bench run ``profiles`` (header just after the first sample)
   * - R2-2
     - A profile change during start-up replaced the start-up version, which
       was then never confirmed, so adaptation stayed held.
     - high
     - No version is issued while starting, so the start-up set stays the
       newest and is re-sent until it is reported; adaptation starts on the
       start-up set or any later own version. The message model also showed
       that an issue while starting could complete a message that a reset
       left half received.
     - bench run ``startup``; Murphi message model
   * - R2-3
     - A message fully received before a core reset could confirm the new
       all-zero set by its number.
     - high
     - The far end's bounds are stated in the interface (a word arrives
       within 1,024 cycles, a set held whole is applied by the fourth header
       after it arrived), and the block numbers the start-up set from the
       fourth header accepted from 1,024 cycles after the reset (R12-4).
     - bench run ``startup``; Murphi message model, whose far end holds sets
       up to the bound
   * - R2-4
     - Closing a cut message at its ninth word sent a tap of the new version
       as the old message's b_8, a whole but corrupt set.
     - high
     - A holding register keeps the old b_8 for a closing ninth word.
     - bench run ``messages`` (cut at each word); Murphi pipeline model
   * - R2-5
     - At three units a single committed copy taken at the first pass mixed
       two symbols' updates, so the delay was 2 for some taps.
     - high
     - The ring of three snapshots of DR-3.
     - bench run ``vectors`` with gaps
   * - R2-6
     - Nothing said when a new set is issued while the profile stays the
       same.
     - medium
     - A new version is issued when the newest is confirmed and the history
       has a new entry since it was issued.
     - bench run ``workload``; Murphi message model
   * - M-1
     - After the version numbers wrap, a frame could report the number of the
       replica's active set with new content, and the replica kept the old
       set.
     - high
     - A set whose number is issued again is stale and is loaded again at
       the next frame start.
     - Murphi pipeline model
   * - M-2
     - A header accepted at or after a frame's first sample could let port A
       rewrite the version that port B was still loading.
     - high
     - Port B reads tap j at s + 1 + j, ahead of any port A write of a
       version issued at s or later.
     - Murphi pipeline model
   * - P-1
     - A switch to 1024-QAM about 1,400 symbols after reset (release
       1.0's history run) sends a set averaged over about 21 history
       entries, some from the convergence, 82 to 183 LSB from the estimate.
       With four times the 64-QAM symbol
       size the residual precoder error crosses the decision boundary, and
       the wrong decisions feed the replica and the estimator, which can
       lose lock.
     - high
     - The profile controller keeps the operating rule for dense profiles
       (specification, Operating rule for dense profiles), which the
       requirements do not yet state. The early switch is outside the rule.
       On the RTL of the layouts it comes about 1,900 decisions after the
       reset, with the set 66 to 201 LSB from the estimate, and gives
       errors at 13 of 30 seeds and no loss of lock; on release 1.0's RTL,
       errors at 8 of 30 seeds and loss of lock at seed 22.
     - bench runs ``profiles`` and ``history`` (the rule); ``make
       history-margin`` (the early switch); ``make dense-confirm``
   * - R11-1
     - HISTORY_COUNT saturates at 256 about 0.83 ms after adaptation starts
       and only a core reset clears it. After a step-down for errors the
       disturbed entries stay in the average while the count reads 256, so
       a rule on the count admits 1024-QAM at once.
     - high
     - The rule tests the distance between the last set sent and b', and a
       window of decisions under the profile's limit counted from the later
       of the last core reset and the last step-down.
     - bench run ``history``: a channel drift steps the controller down
       before any decision is wrong, and it steps up again only by the rule
   * - R11-2
     - At MU_FFE = 8 the step noise leaves errors at 4 of 30 seeds whatever
       the hold-off. 100 clean seeds bound the failure rate only at 3%,
       while the sign-off draws each run about 32 times.
     - high
     - The tracking steps are part of the rule. The criterion is no decision
       error over at least 3,000 seeds not used to choose the parameters,
       for each run that reaches a dense profile, on the base and the
       patched RTL.
     - ``make dense-confirm`` (run record Dense profile confirmation); the
       gate-level starts of the release run
   * - R11-3
     - A core reset sets CONTROL to 0x443 (MU 4), the FFE to its reset value
       and b' to zero, while the far end stays in its profile. A fall-back
       to 64-QAM cannot acquire with the reset FFE, and a controller that
       set the tracking steps before the reset still believes they are set.
     - high
     - The controller detects the reset from STATUS, CONTROL and
       HISTORY_COUNT, re-acquires from 4-QAM, writes and reads back the
       tracking steps, and starts the rule again.
     - bench run ``history``: a core reset in 1024-QAM, seen in the
       registers and followed back up by the rule
   * - R11-4
     - The final-9 layout came from two commits in one build folder, and
       stages from global routing on did not repeat, so a clean ``make
       signoff`` built another base, against which the respin's frozen check
       and XOR passed.
     - high
     - Synthesis ordered the database by memory address (yosys splitnets),
       so the database is now linked again from a netlist in name order. The
       fingerprint of each release's layouts is committed and the sign-off's
       rebuilt check compares it, so a rebuild that differs fails. The base
       of release 1.1 replaces final-9 as the base for silicon.
     - run record Repeatable rebuild: two clean flows at different paths
       give the same fingerprint; the second clean ``make signoff`` of
       release 1.1
   * - R11-5
     - The requirements set no hold-off before a dense profile, so a
       controller built to them may switch to 1024-QAM about 1,900
       decisions after a reset, where decisions fail at 13 of 30 seeds on
       the RTL of the layouts. No sign-off run shows this under the plan.
     - medium
     - In part. The rule is listed as a condition that the requirements do
       not yet state, for the customer's acceptance, with the early-switch
       figures. The early switch is not a checked bench run, because its
       outcome outside the rule is random by seed.
     - ``make history-margin`` over 30 seeds; README and integration notes
   * - R12-1
     - UNKNOWN_VERSION was set for a frame that started in STARTING when a
       header in the frame-start cycle or the next one started adaptation,
       because the flag was gated with the state two cycles after the frame
       start.
     - medium
     - The replica keeps the state of the frame-start cycle for the flag.
     - bench run ``startup``: the header that reports the start-up version
       0, 1 and 2 cycles after the first sample of a frame of an unknown
       version leaves FLAGS at 0
   * - R12-2
     - The header that confirmed the start-up set issued a version for a new
       profile in STARTING, against the rule that no header issues a
       version there.
     - high
     - Issues and the WINDOW_FULL count take the state before the header,
       so the confirming header only updates the header register.
     - bench run ``startup`` (the monitor fails any version issued in
       STARTING); Murphi message model
   * - R12-3
     - A profile change refused with seven versions unconfirmed, one or two
       cycles after an issue, rewrote the issued version's rounding and
       profile code, because the refill read the header register at h + 2.
     - high
     - The profile of the issued set is kept from h + 1, or taken from the
       register when a second issue comes at h + 1.
     - bench run ``messages``: a refused change 1, 2 and 3 cycles after the
       seventh issue, whose version word and taps must be for the issuing
       header's profile; Murphi pipeline model
   * - R12-4
     - A set that the far end held whole before a core reset and applied at
       its third frame after it confirmed the all-zero start-up set, so the
       replica differed from the far end's precoder for about 500 symbols.
     - high
     - The far end's bounds in the interface, and the start-up wait of
       1,024 cycles and four headers in the block.
     - bench run ``startup``: two sets received whole just before a core
       reset and applied three headers after they arrived, with
       ``tap_ready`` low for 5,000 cycles; the monitor compares the
       replica's set with the far end's in every frame; Murphi message
       model (a start-up set confirmed by a set from before the reset is an
       error)
   * - R13-1
     - The operating rule counted its 400 decisions of 4-QAM acquisition
       from the core reset. With the start-up set issued at the fourth header
       from 1,024 cycles after the reset, adaptation starts 235 to 2,152
       decisions after it, later the longer the frames are, so a controller
       keeping the rule moved to 16-QAM with few or no adapting decisions
       and lost decisions there, at three and at five units.
     - high
     - Step 1 of the rule counts the 400 decisions from the first STATUS
       read that shows ADAPTING.
     - bench run ``resets``: three acquisitions by the rule after core
       resets, on frames of 16 to 40, 40 to 64 and 160 to 400 symbols, with
       every decision checked from the first 4-QAM frame; ``make
       acquisition-runs`` at three and five units (run record Acquisition
       after start-up)
