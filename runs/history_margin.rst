History run margin in 1024-QAM
==============================

The history run of the testbench converges in QPSK, 16-QAM and 64-QAM,
switches to 1024-QAM about 1,400 decisions after the core reset with MU_FFE
= MU_FB = 8, and checks every decision in profile 10 against the symbol that
the far end sent. Its own seed (9) passes on the RTL, but the sign-off of
run final-8 failed it on the final netlist from one of its random starts
(decision 1859 was (-15, 14), the far end sent (-16, 14)); that run's build
folder was lost with its machine before it ended. A gate-level start also
reseeds the bench's random numbers, so each start is in effect another seed
of channel noise and symbols. Repeated by hand over the starts 1 to 24, the
gate-level history run failed at three starts on each netlist tried,
including those of run final-7, whose sign-off had passed on its own
starts. On the RTL the history run fails at 8 of 30 seeds, always on a
profile-10 decision.

Measurement
-----------

``make history-margin`` builds the RTL with a copy of the bench in which
the history run counts its profile-10 decisions instead of checking them
(``scripts/history_margin.patch``), and runs seeds 1 to 30 at the bench's
step, with the switch delayed, and at finer FFE steps. The deviation is the
soft value's distance from the sent point, in Q8.8 units, where 256 reaches
the decision boundary. The set distance compares the set that the far end
applies in the first profile-10 frame with the block's own estimate b', as
the root of the sum of squares over the eight complex taps in Q3.13 LSBs.
Figures from the RTL of commit 973fb65 and the bench of commit dc20c74, run
on the commit that adds the probe (6 threads, 82 s):

.. list-table::
   :header-rows: 1

   * - MU_FFE
     - Decisions added before the switch
     - Seeds with errors
     - Errors, first 1,000 decisions
     - Errors, later
     - RMS deviation, first 1,000 / later
     - Peak deviation, later
     - Set distance at the switch (LSB)
   * - 8
     - 0 (the bench's run)
     - 8
     - 638 of 30,000
     - 15,691 of 477,837
     - 84.3 / 296.2
     - 7,949
     - 82 to 183
   * - 8
     - 4,000
     - 4
     - 1 of 30,000
     - 3 of 480,427
     - 44.5 / 42.5
     - 265
     - 22 to 42
   * - 8
     - 12,000
     - 4
     - 0 of 30,000
     - 4 of 479,995
     - 45.1 / 42.8
     - 288
     - 20 to 43
   * - 10
     - 0
     - 26
     - 447 of 30,000
     - 0 of 477,837
     - 76.3 / 22.0
     - 218
     - 86 to 183
   * - 12
     - 0
     - 30
     - 2,838 of 30,000
     - 106 of 477,837
     - 121.7 / 25.3
     - 563
     - 87 to 184

In the bench's own schedule, seven of the eight failing seeds have 1 to 26
errors, most within 80 decisions of the switch. Seed 22 loses lock: 606
errors in its first 1,000 profile-10 decisions and 15,687 of the 16,010
after, with an RMS deviation of 1,602. Its version and history checks still
pass, because they read registers and not decisions.

Cause
-----

The set that the far end applies is the average of the tap history, which
holds about 21 entries when the bench switches, the first of them taken
while the loop was still converging in QPSK. That set lies 82 to 183 LSB
from the block's estimate. 1024-QAM symbols are four times as large as
64-QAM ones, so the same set error gives four times the residual precoder
error, and it reaches the decision boundary. A wrong decision gives the
replica a wrong symbol, which the estimator and the FFE then adapt on, so a
burst can grow until the loop has lost lock (seed 22). With 4,000 more
decisions in 64-QAM before the switch, the set distance falls to 22 to 42 LSB
and the errors nearly vanish.

What remains at MU_FFE = 8 is the step noise of the sign-error FFE update,
whose step in tap units grows with the sample amplitude: an RMS deviation of
about 43 with peaks of 265 to 288, which gave 3 and 4 isolated errors in
about 480,000 decisions. A finer step lowers that to about 22 (MU_FFE = 10),
but the FFE then follows the switch more slowly, and the errors after the
switch grow.

Outcome
-------

The bench is not changed: its history run stays as written and fails
wherever its seed or start meets one of these cases, so the gate-level
runs of the sign-off pass or fail by the start. The design has no
loss-of-lock detection and no rule that holds a dense profile until the
history has settled, and neither the requirements nor the specification
give a decision error rate for the block. Both belong to the next change of
the architecture, with its own design review. Not measured: other channels
and noise levels, and the other bench runs that reach 1024-QAM (the
profiles and messages runs).

On the mended start-up
----------------------

``make history-margin`` (2 threads, 365 s) on the RTL of commit 10adaa5,
whose start-up comes at the fourth counted header, gave the same report on
the bench of commit 00c69d7 and on that of commit c3a8e1e::

    | MU_FFE | decisions before the switch | seeds with errors | errors, first 1000 decisions | errors, later | rms first 1000 | rms later | peak later | set distance at the switch (LSB) |
    |---|---|---|---|---|---|---|---|---|
    | 8 | 0 more | 13 | 61 of 30000 | 3 of 478491 | 60.1 | 43.0 | 266 | 66 to 201 |
    | 8 | 4000 more | 1 | 0 of 30000 | 1 of 479903 | 44.8 | 42.1 | 265 | 22 to 44 |
    | 8 | 12000 more | 4 | 2 of 30000 | 4 of 480033 | 45.3 | 42.7 | 313 | 24 to 41 |
    | 10 | 0 more | 25 | 379 of 30000 | 0 of 478491 | 71.3 | 20.4 | 191 | 64 to 201 |
    | 12 | 0 more | 30 | 2059 of 30000 | 14 of 478491 | 111.2 | 24.0 | 324 | 71 to 201 |

The same report came again from ``make history-margin`` on commit 1a772db
(4 threads). Its margin lines at the bench's own schedule (MU_FFE 8, no
decisions added) put the first profile-10 decision at decision 1,857 to
1,991 after the reset, later than the about 1,400 that the opening of this
record gives for the RTL of commit 973fb65 (not measured again here), as
the start-up comes at the fourth counted header.

At the bench's own schedule 13 of 30 seeds make wrong decisions, 64 in
all, and none loses lock; the table of the Measurement section, with 8
seeds and seed 22 losing lock, comes from the RTL of commit 973fb65. The early
switch is still outside the operating rule, and the switch still comes with
the sent set 66 to 201 LSB from b'.
