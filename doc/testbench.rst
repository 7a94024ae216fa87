Coleraine-RXEQ testbench
========================

The testbench ``rxeq_tb`` closes the loop around ``rxeq`` with a model of
the far-end transmitter and checks every port against the Coleraine-RXEQ
specification and the Coleraine-RXEQ interface specification. It is built by
Verilator with ``--binary --timing`` and runs once for each entry of its
plusargs list. A run passes when it ends with ``BENCH PASS``. The first failed
check prints ``BENCH FAIL`` with the test name, the reason and the cycle, and
ends the run.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/rxeq_tb_pkg.sv``
     - the arithmetic of the specification (fold, quantization, precoder),
       the random generator, the far-end log and the block-side state that
       every part of the bench shares
   * - ``tb/rxeq_far_end.sv``
     - far-end transmitter, channel, header sender and tap message receiver,
       and the profile controller that the far end follows
   * - ``tb/rxeq_monitor.sv``
     - checks of the sample, header, decision and tap message ports, and the
       replica and capture model
   * - ``tb/rxeq_reg_master.sv``
     - four-phase register master with its handshake checks
   * - ``tb/rxeq_tb.sv``
     - clocks, resets, the block, and the tests

The clocks run at ``+period_ns`` (default 7.272 ns) and 20 ns. The phase of
``reg_clk`` is taken from ``+seed``, so runs with different seeds meet the
crossings at different points. Reset edges are placed at least 1 ns away from
the edges of both clocks, and the bench follows each reset through a
two-stage synchronizer of its own to know the cycles in which the block may
not transfer. Both resets are held high for the first four ``reg_clk``
cycles, so that the block's synchronizers leave their initial state and the
first reset gives them a falling edge. The checks are armed three ``clk``
cycles into that reset, so nothing is judged before the reset has acted.
Test sequences wait on falling clock edges and drive the ports only through
the clocked processes of the far end and the register master, which keeps
the runs independent of the order in which the simulator resumes processes. All randomness comes from an
xorshift generator in the package seeded by ``+seed``, which gives the same
stream in every simulator.

Far end
~~~~~~~

The far end draws QAM symbols for the profile of each frame and precodes them
with the set that it applies::

    x(k) = wrap_m(a(k) * 2^8 - floor(p(k) / 2^13))

It keeps only whole nine-word messages, those whose ``tap_last`` comes on the
ninth word. When it fixes a frame's plan it applies the newest whole message
that has waited its apply lag, counted in headers accepted since the message
arrived, and passes over the older ones. The lag is zero unless a test sets
it, so a message is normally applied from the next frame on. Its state (set,
version, held messages, precoder history, channel memory) is kept across
resets of the block. Frames are 32 to 64 symbols unless a test sets other
lengths.

The far end checks its side of the interface (Tap messages): a set that it
holds whole must be applied, or passed over, by the frame of the fourth
header accepted after it arrived. The check covers every set held across a
core reset, on which the block's start-up rests, and in the startup run
every set. Elsewhere bursts of injected headers exceed the bound, and the
runs that stop the far end from applying are outside it by design. Words
reach the far end in the cycle they are taken, well within the 1,024-cycle
bound.

A frame's plan (profile, version, set and header delivery) is fixed when its
first symbol is generated, eight symbols ahead of the sample driver, because
the channel has a precursor. The header reports the plan. It is delivered in
one of these ways:

.. list-table::
   :header-rows: 1

   * - Delivery
     - Header timing
   * - background
     - with the second sample of the frame's last symbol, no gap
   * - exact lead
     - the sample stream pauses 16 cycles, the header is accepted in cycle h
       and the frame's first sample in cycle h + L, L = 1 to 20
   * - same cycle
     - with the previous frame's first sample, so it applies to this frame
       only
   * - after
     - one or three cycles after the previous frame's first sample
   * - none
     - the frame keeps the previous frame's profile and version

Tests can also inject headers outside the plan, for example to change the
profile in the middle of a frame, to send an invalid code or to report an
unknown version. Unless a test chooses another, an injected header reports
the version that the header of the next frame to reach the block will
report.

The channel is T/2 spaced. Sample n is the sum of ``x(j)`` times the gain at
offset ``n - 2j - 1`` half symbols, for offsets -3 to 7, then Gaussian noise
is added, the value is rounded to Q7.5 and saturated to 12 bits. The main
cursor sits on the second sample of each symbol. The closed-loop channel is:

.. list-table::
   :header-rows: 1

   * - Offset (half symbols)
     - -2
     - -1
     - 0
     - 1
     - 2
     - 4
     - 6
   * - Gain
     - 0.08 + 0.02j
     - 0.5
     - 1.0
     - 0.5
     - 0.25 - 0.1j
     - -0.1 + 0.05j
     - 0.05

The noise is 0.02 grid units per component. The boundary test raises the
precursor to 0.2 + 0.05j. With this channel the loop converges in about 800
symbols when it starts in QPSK with MU_FFE = MU_FB = 2 and continues in 16-QAM
at the reset step. The runs that go above 64-QAM take their profiles and steps
from the profile controller.

Profile controller
~~~~~~~~~~~~~~~~~~

The modem's profile controller chooses the profile that the far end sends.
The bench models it in ``rxeq_profile_rule``, which keeps the operating rule
for dense profiles and uses only what the block gives: the decision port,
the tap messages, and STATUS, CONTROL, HISTORY_COUNT and FB_TAP1 to FB_TAP8,
which the bench reads for it through the register master. The far end never
sends a profile above the controller's ceiling and lowers any planned
profile above it to the ceiling. The ceiling is ``RULE_DENSE`` (P_dense)
until the rule lets the controller step up. The values of the rule's
constants in ``rxeq_tb_pkg`` and the figures that chose them are in the run
record Operating rule for dense profiles.

.. list-table::
   :header-rows: 1

   * - Quantity
     - What the controller takes
   * - decision error
     - root mean square, over the last 64 decisions and both components, of
       the soft value's distance from the decided point, in Q8.8 units
   * - its limit
     - ``RULE_LIMIT`` of the profile that STATUS last showed
   * - window
     - decisions since the decision error last reached its limit, since the
       last step down and since the last core reset seen
   * - set distance
     - root of the sum of squares, over the eight complex taps, of the tap
       words of the last whole message less FB_TAP1 to FB_TAP8, in LSBs of
       Q3.13
   * - core reset
     - STATUS state not ADAPTING, CONTROL at 0x0000_0443 and HISTORY_COUNT 0,
       after STATUS has shown ADAPTING

.. list-table::
   :header-rows: 1

   * - Event
     - What the controller does
   * - start, or a core reset seen
     - ceiling at ``RULE_DENSE``, window and decision error cleared; 4-QAM at
       CONTROL 0x0000_0223 until its STATUS read shows ADAPTING and for 400
       decisions after that read, 16-QAM for 1,200 decisions at the reset
       value, then 64-QAM at ``RULE_ENTRY``
   * - a test asks for a profile above ``RULE_DENSE``
     - writes ``RULE_CONTROL`` (the tracking steps) and reads it back, waits
       until the window holds ``RULE_WINDOW`` decisions and the set distance
       is at most ``RULE_DISTANCE``, then raises the ceiling
   * - decision error at its limit with the ceiling and the STATUS range
       above ``RULE_DENSE``
     - steps down: ceiling at ``RULE_DENSE``
   * - decision error at its limit with the ceiling above ``RULE_DENSE`` and
       the STATUS range still at or below it
     - restarts the window only, as step 4 of the rule steps down only at the
       limit of a profile above P_dense
   * - STATUS range back at or below ``RULE_DENSE``
     - ceiling at ``RULE_DENSE``, so that the next step up needs the rule
       again

The controller reads STATUS at every ``dec_sof`` while a test lets it share
the register port, in the profiles, history and resets runs. Its acquisition
waits for a STATUS read of ADAPTING and never for the block's internal state,
so it starts counting the 400 decisions of 4-QAM up to a frame after the block
starts adapting. The register master
serves one access at a time to the test and the controller. Each event
prints a line that begins with ``rule:``, and every run ends with the
controller's largest decision error in each profile and its counts of step
ups, step downs and core resets seen.

Block-side model
~~~~~~~~~~~~~~~~

The monitor keeps what the block must hold, from the ports alone: the
pairing of samples into symbols since the core reset, the header register,
the frame rank, the range that applies to each decision, the handoff state,
the versions issued since the reset and the words sent for each, the
replica's active set and the capture triggers. Decision d is the decision for
the symbol that the block accepted as symbol d - 4, which the far-end log maps
to the symbol that was sent.

The start-up wait is counted from the core's release, the third ``clk`` edge
after ``rst_n`` rises, at which ``hdr_ready`` rises. A header accepted 1,024
or more cycles after that edge is counted, and the monitor predicts the
start-up set at the fourth counted header. A set issued before the history's
first entry is known from its header (all zero, for the header's profile),
so the replica's set is known even while its message waits on ``tap_ready``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - no transfer on ``smp_ready``, ``hdr_ready``, ``dec_valid``,
       ``tap_valid`` while the core is in reset or in the two cycles of its
       release, ``hdr_ready`` high otherwise
     - Resets, Frame header
   * - ``reg_ack`` low while the register domain is in reset, rises only on a
       request, stays high while ``reg_req`` is high, ``reg_rdata`` stable
       while ``reg_ack`` is high
     - Register port
   * - decision and tap words held unchanged until accepted
     - streaming handshake
   * - decision of symbol k leaves no earlier than 5 cycles after its second
       sample, one decision for every accepted symbol, in order
     - Decisions
   * - ``dec_sof`` exactly on the decision of y(k0 + 4)
     - Frames, Decisions
   * - ``dec_sym`` and ``dec_soft`` inside the range that applies to the
       decision, ``dec_sym`` equal to ``floor(dec_soft / 2^9)``
     - Slicer
   * - ``dec_sym`` equal to the transmitted symbol index, once the test has
       declared the loop converged
     - Precoder replica, Frames
   * - header of a frame applies when accepted before its first sample, a
       header in the same cycle or later applies to the next frame
     - Frames, Frame header
   * - version word format, profile code valid, tap words quantized to
       2^(10 - b) for the profile of the message (or 32767)
     - Messages, Quantization
   * - no message before the start-up set is issued, at the fourth header
       counted from 1,024 cycles after the core's release, as R + 1 and all
       zero, every set issued before the history's first entry all zero
     - Start-up after a core reset
   * - new versions numbered N + 1, only on a profile change in ADAPTING, the
       start-up or (while adapting, after at least 64 adapting symbols) with N
       confirmed, and a header's set quantized for that header's profile
     - Versions, Start-up after a core reset
   * - in every frame whose version was issued since the core reset, the
       replica's set equal to the far end's
     - Precoder replica, Start-up after a core reset
   * - version word at h + 3 and first tap word at h + 4 when nothing is in
       flight, first tap word by h + 6 after a cut and by h + 8 always, with
       ``tap_ready`` high
     - Issue timing, Sending, re-sending and cuts
   * - a cut message is closed within the next words, its closing word is zero
       unless it is the ninth, and the new version follows
     - Sending, re-sending and cuts
   * - every word of a version equal in every message of that version
     - Versions
   * - a re-send of N only after a header reporting another version while no
       message of N is in flight, and within 10 cycles
     - Sending, re-sending and cuts
   * - a profile change with seven versions unconfirmed issues nothing and is
       counted in WINDOW_FULL_COUNT
     - Versions
   * - capture words: y folds to the decision's soft value, x equals the
       replica run on the block's own decisions, frames and sets, and equals
       the far end's x where the test requires it
     - Capture, Precoder replica
   * - register reset values, unused addresses, read-only fields, W1C flags,
       write-clear counter, CONTROL and CAPTURE_ADDR fields
     - Register port
   * - STATUS fields that are stable when read: state, N, range profile,
       active version
     - Register port
   * - cycles per decision in steady state equal ``SYMBOL_CYCLES``
     - Samples
   * - with ``dec_ready`` held low, exactly 8 symbols accepted and not
       taken, no sample accepted while the FIFO is full, ``dec_valid`` high
     - Samples, Decisions
   * - an FFE tap read during adaptation equals the model's tap after the
       update of a symbol that can have been updating or updated while the
       read was served (below)
     - Adaptation delay, Register port
   * - ``hdr_ready`` high from the third ``clk`` edge after ``rst_n`` rises,
       from the first with ``test_mode`` high, and ``reg_ack`` for a request
       held through a register reset earlier with ``test_mode`` high than
       in every release without it
     - Resets
   * - CONTROL reads its reset value after a core reset that follows a
       write of every field bit inverted
     - Resets, Register port
   * - a header in WAIT that reports N's reset value with a new profile
       issues nothing, and the header that confirms the start-up version and
       changes the profile issues nothing: N stays, and the range takes the
       new profile from the next frame
     - Versions, Start-up after a core reset
   * - headers one cycle before and at the end of the start-up wait, only
       the second counted, and the start-up set's version word for the
       issuing header's profile when the next header changes the profile
     - Start-up after a core reset, Messages
   * - FLAGS clear when the header that starts adaptation comes 0, 1 or 2
       cycles after the first sample of a frame whose version has not been
       written since the core reset
     - Frames, Sign-error updates
   * - with two sets that the far end received whole just before a core
       reset and applies three headers after they arrived, the start-up set
       numbered past both, no adaptation while ``tap_ready`` is low, the
       confirming frame precoded with the start-up set as received after the
       reset, and the capture's x equal to the far end's from that frame on
     - Start-up after a core reset, Tap messages (interface)
   * - a profile change refused with seven versions unconfirmed, one, two or
       three cycles after the issuing header: the issued set's version word
       and tap words for the issuing header's profile, and WINDOW_FULL_COUNT
       counts the refusal
     - Versions, Messages
   * - profile changes in two consecutive cycles: one message, of the second
       version, for the second header's profile
     - Versions, Sending, re-sending and cuts
   * - the first header of the vectors at least 1,024 cycles after the
       core's release
     - Start-up after a core reset
   * - HISTORY_COUNT reads 256, and a set issued after 256 entries of a held
       estimate equals that estimate exactly at profile 10
     - Tap history, Quantization
   * - CONTROL reads the tracking steps after their write; the profile sweep
       steps up once by the rule and never down; the history run steps down
       once in its channel drift, steps up again by the rule, and sees a core
       reset in the registers
     - operating rule for dense profiles (run record)
   * - no decision above ``RULE_DENSE`` in the messages run
     - operating rule for dense profiles (run record)

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it does
   * - ``+test=workload``
     - Closed loop from reset to convergence and through 64-QAM, 32-QAM,
       16-QAM and 8-QAM frames with ``smp_valid`` and ``dec_ready`` held
       high. Checks every decision, one capture around a frame start, and the
       rate. Prints ``FIGURE symbol_cycles``, ``FIGURE mac_units`` and
       ``FIGURE resend_cycles``.
   * - ``+test=vectors``
     - Replays the reference model's open-loop vectors with no gaps, from
       1,024 cycles after the core's release on, so that every header of the
       vectors is counted. Compares every decision word bit for bit, reads
       FFE_TAP0 to FFE_TAP19 in turn while the block adapts, then reads
       FFE_TAP0 to FFE_TAP19 and FB_TAP1 to FB_TAP8.
   * - ``+test=vectors +gaps +seed=5``
     - The same with random gaps on ``smp_valid``, stalls on ``dec_ready`` and
       a toggling ``tap_ready``, and with ``dec_ready`` held low for 140
       cycles six times, which fills the decision FIFO. The results must not
       change.
   * - ``+test=profiles +seed=1``
     - After the controller's acquisition, two frames in each profile from
       8-QAM to 64-QAM, then, once the controller's rule lets it step up, two
       frames in each profile from 128-QAM to 1024-QAM and down to 4-QAM,
       each header at an exact lead cycling from 1 to 20 cycles, then a header
       in the cycle of a frame's first sample and headers one and three cycles
       after it. Every profile must have at least 32 checked decisions, every
       lead must have occurred, and the controller must have stepped up once
       and never down. Each profile of the descent is held for two frames,
       because the respin's far end follows a profile only on a header that
       repeats it.
   * - ``+test=messages +seed=2``
     - A set for profile 10 is issued and cut at each of its nine words by a
       second profile change, with ``tap_ready`` high and then toggling. A
       message closed on its ninth word must carry the old b_8, which is
       checked by requantizing the old set for the new profile. With
       ``tap_ready`` low, profile changes then fill the version window, and a
       refused change follows the last issuing header by one, two or three
       cycles. Two profile changes in consecutive cycles follow, with
       ``tap_ready`` high. Then the far end stops applying, the version window
       fills, and WINDOW_FULL_COUNT is read, cleared, and swept against a
       write. The far end sends no profile above 64-QAM, and no decision may
       fall in one.
   * - ``+test=resets +seed=3``
     - Both resets at their minimum of 160 ns from the start, then each alone
       and both together in traffic, with a header held through the core
       reset and a register request in the first cycle after the register
       reset. Then a core reset falls in each of 24 ``clk`` cycles of a read
       and of a write, and a register reset in each of 8 ``reg_clk`` cycles.
       CONTROL is written with every field bit inverted and a core reset
       follows. The release of each domain is then timed three or four
       times with ``test_mode`` low and then high. Last come three
       acquisitions by the profile controller's rule, each after a core
       reset, on the channel 1, 0.22 + 0.09j, -0.10 + 0.05j,
       0.03 - 0.04j (symbol-spaced) with noise of 0.6 LSB, with frames of 16
       to 40, 40 to 64 and 160 to 400 symbols. The second and third resets
       fall in 64-QAM. Every decision in the far end's profile is checked
       from the first 4-QAM frame after the controller has seen the reset,
       and each acquisition must check at least 300 decisions in 4-QAM,
       1,100 less the longest frame in 16-QAM and 900 in 64-QAM. With the
       rule counted from the reset instead
       (``scripts/acquisition_from_reset.patch``) the run fails at its seed,
       on a wrong 16-QAM decision.
   * - ``+test=startup +seed=4``
     - Core reset while the far end applies version 0 after a wrap, then
       while it applies version 5. The block must wait 1,024 cycles and four
       counted headers, issue the zero set as R + 1, hold its taps and
       history, and adapt when the far end reports the start-up version. In
       the first round the first header after the reset reports version 0
       with profile 6, seven headers back to back cross the end of the wait,
       and the header that reports the start-up version also changes the
       profile from 4 to 2. In the second round the profile changes while
       starting. Three more core resets follow, in 4-QAM with a far end that
       applies a set two headers after it arrives, each with the confirming
       header 0, 1 and 2 cycles after the first sample of a frame of an
       unknown version. Last, the far end receives two sets whole just before
       a core reset, applies them three headers after they arrived, and
       ``tap_ready`` is low for 5,000 cycles from the reset.
   * - ``+test=boundary +seed=6``
     - A precursor channel, then one frame start that changes both the
       profile and the set. The decisions and the capture's x are compared
       with the far end over the 16 symbols around the boundary.
   * - ``+test=registers +seed=7``
     - Reset value of every address, writes to every read-only and unused
       address, CONTROL and CAPTURE_ADDR fields, each flag set, kept by a
       write of zero and cleared by its own bit, a sweep of an INVALID_PROFILE
       event across a clearing write, capture freeze and re-arm, and
       HISTORY_COUNT against the number of adapting symbols.
   * - ``+test=stalls +seed=8``
     - The closed loop with 30 % sample gaps, 40 % decision stalls and a
       toggling ``tap_ready``, with exact and background headers and a
       capture check. After convergence ``dec_ready`` is held low for 160
       cycles twice, and every decision of the full FIFO is checked.
   * - ``+test=history +seed=9``
     - With 120- to 128-symbol frames, acquires and steps up to 1024-QAM by
       the controller's rule. The first post-cursor then drifts by 24/1024,
       one step every 400 decisions. The sent set lags b', and the controller
       must step down to 64-QAM during the drift, before any decision is
       wrong, and then step up again by the rule. Then the run clears
       ADAPT_FB and reads FB_TAP1 to FB_TAP8. After 258 entries' worth of
       adapting symbols (16,512), HISTORY_COUNT must read 256 and the next
       version issued must carry exactly the estimate that was read. Last, a
       core reset in 1024-QAM: the controller must see it in the registers,
       acquire again from QPSK and step up by the rule. This is about 310,000
       cycles.
   * - ``+test=fine_step +seed=10``
     - Writes CONTROL to 0x0000_0AE3 (MU_FFE = 14, MU_FB = 10) after the
       reset, reads it back, and then replays the ``step_`` vectors as the
       vectors run does, with the same tap reads. Every FFE and feedback
       update is a right shift with floor, and the FFE update drops six bits,
       so the floor remainder is exercised over bits 0 to 5. The 3,600
       symbols take about 0.6 s.

The runs take 17 to 20 s together in the sign-off's bench check on a machine
shared with layout runs, of which the history run takes 8 to 11 s. The
resets run took 4 s with its acquisitions.

Every run also ends by draining the block and checking that every accepted
symbol gave exactly one decision. A run fails when fewer checks than its
minimum (6,000 to 20,000) have executed.

Tap reads during adaptation
---------------------------

The working FFE taps turn over during the three update cycles of every
symbol, so a register read can be served in any phase of an update. The
vectors and fine_step runs read each FFE tap in turn while the block adapts
and compare the value with the model's trajectory, the working taps after
every symbol's update (``vectors_tap_trace.hex``, written by
``model/make_tap_trace.py`` from the vectors scenario, and
``step_tap_trace.hex`` for the fine_step run). A read requested in cycle c is
accepted when it equals the trajectory at some symbol from the newest symbol
whose second sample was accepted more than 12 cycles before c, to the newest
symbol accepted when the read returns. Before the first symbol the reset set applies. The runs
must make at least 200 such reads, at least 20 of them across a change of
the tap.

Resets across register accesses
-------------------------------

For a core reset that falls during an access, the expected result follows
from the time of ``reg_ack`` against the reset's falling edge. An access
acknowledged before the fall was served on the old state, so a read returns
the old value and a written CONTROL is cleared by the reset. An access
acknowledged more than two ``reg_clk`` cycles after the fall was served on the
reset state, so a read returns the reset value and a write survives. Within
those two cycles either result is accepted. The next read, of a register that
holds another value, must return that register's own value. For a register
reset, an access acknowledged before the reset must have taken effect, one
ended by the reset may or may not have, and the first access after the reset
must return its own register's value.

Limits of the testbench
-----------------------

The following rules are not checked, or only in part:

- The LMS update within 12 cycles of a symbol's last sample is internal. The
  tap unit bounds its own update by an assertion that every bench run
  evaluates. The feedback estimator's update is measured by a checker bound
  into the RTL (``tb/rxeq_update_check.sv``), which the signed-off bench may
  not contain because it reaches inside the design. ``make lms-latency``
  builds the bench with it and runs workload, stalls and vectors with gaps
  (at most 10 cycles in each). Elsewhere the latency shows only through the
  vectors and fine_step runs, whose taps and decisions match the model only
  with an adaptation delay of exactly three symbols.
- The set-wins rule of FLAGS and the count-wins rule of WINDOW_FULL_COUNT
  cannot be seen at the ports, because the cycle in which the core serves a
  write is not visible. The sweeps check that no event is lost, that one
  event counts once and that the outcome changes once across the sweep, but
  a clear that wins in its own cycle followed by a set in the next cycle
  would pass.
- The capture freezes 127 words after its trigger word, and the bench
  accepts 127 or 128. It finds the alignment from the soft values and then
  keeps it for the rest of the run.
- Verilator simulates two states, so the check that ``tap_data`` is never
  unknown while valid only acts in a four-state simulator. The zero start-up
  set is checked instead.
- ``valid never depends on ready`` is not checked.
- The saturation of WINDOW_FULL_COUNT at 65,535 is not reached, and the
  40-cycle bound on recomputing the averages is internal. The history is
  filled only in the history run, with one held estimate, so a wrong
  subtraction shows only as a set that differs from that estimate.
- The early switch to 1024-QAM of release 1.0's history run, made while
  the sent set still lags the estimate, is outside the operating rule and
  is not a bench run. ``make history-margin`` measures it on a patched copy
  of the bench (run record History run margin in 1024-QAM). On the mended
  RTL the switch comes about 1,900 decisions after the reset, and decisions
  are wrong at 13 of 30 seeds, with no loss of lock; on the RTL of commit
  973fb65 it came about 1,400 decisions after the reset, with wrong
  decisions at 8 of 30 seeds and loss of lock at seed 22. This is the
  outcome when the rule is not kept.
- The rule is exercised on one channel, with one slow drift of one
  post-cursor and one core reset. A disturbance that takes the decision
  error from under its limit to the decision boundary within about a frame
  is not covered, and the rule has no answer to it.
- 64-QAM at the reset steps (CONTROL 0x0000_0443) gives isolated wrong
  decisions, and so, more rarely, does the switch into 16-QAM at
  MU_FFE = MU_FB = 2 (run record Operating rule for dense profiles). Every
  run but profiles and history still reaches 16-QAM that way, and the
  workload, stalls, messages and boundary runs reach 64-QAM at the reset
  steps. They pass at their seeds, and may fail at others.
- The controller reads STATUS one register access after each ``dec_sof``, so
  the first few decisions of a frame are judged against the previous frame's
  limit. It lowers planned profiles only, so injected headers reach the block
  as written.
- Each run has one seed here. ``make dense-confirm``, outside CI, repeats the
  runs that reach a profile above 64-QAM on 3,000 more seeds each, on the
  base RTL and on the respin's (run record Dense profile confirmation).
  ``make acquisition-runs``, also outside CI, repeats the resets run's
  acquisitions, the first from power-up, over many seeds at three units and
  at five, the five-unit bench built from a copy of the RTL with
  ``MAC_UNITS`` at 5 (run record Acquisition after start-up). The acquisitions
  use one channel, and the rule's 400 decisions are not shown to be enough on
  channels with more intersymbol interference.
- The RTL's assertions are disabled only while the synchronized reset is
  low. From a random start they can fire in the first cycles, before the
  bench's first reset has acted, and so they are read only from zero starts.
- Scan is held at zero. ``test_mode`` is raised only while the resets run
  times the release of each domain, with no traffic.
- A register that is loaded in every cycle from a register that the core
  reset clears returns to its reset value at the first ``clk`` edge of the
  reset. A lost reset of such a register cannot be seen at the ports, because
  every reset is at least 22 ``clk`` cycles long.

Surviving mutants
-----------------

The mutation runs of the two sign-offs of run final-10 (commits 5a7c6ed
and c3a8e1e) each caught 27 of 30 mutants over all modules and 18 of 20 in
control logic, with the same survivors, as the
run of run place-4 did. These survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``u_fb_estimator.phase_3`` never reset
     - loaded every cycle from a register that the reset clears, so it is
       back at its reset value one edge into any legal reset
   * - ``u_handoff.refill_due`` never reset
     - the same, loaded from ``issue_delayed``
   * - slicer ``slc_adapt`` loaded when ``acc_valid`` is low
     - ``acc_adapt`` is held between symbols, so the flag read with x(k) is
       the same in every reachable case
   * - history clock gate of the high sum halves with its test pin inverted
     - the gate then stays open in functional mode; no run observes a
       difference, and whether one is reachable has not been analysed
   * - history ``finish_strobe`` stuck at 1 in a clock-gate enable
     - an extra enable of the high sum halves; no run observes a difference,
       and whether one is reachable has not been analysed
