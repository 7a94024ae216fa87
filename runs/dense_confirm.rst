Dense profile confirmation
==========================

``make dense-confirm`` runs every bench run that reaches a profile above
64-QAM, profiles and history, on seeds 100,001 to 103,000, which were not
used to choose the rule's values (run record Operating rule for dense
profiles), on the base RTL and on the patched RTL and bench of the respin
from ``make respin-src``. A run fails on any wrong decision and on any
other bench check.

On the mended RTL
-----------------

The RTL is that of commit 10adaa5, whose start-up set comes at the fourth
header counted from 1,024 cycles after the core reset. The acquisition of
the bench's controller counts its 400 decisions of 4-QAM from its first
STATUS read of ADAPTING (specification, Operating rule for dense profiles,
step 1). Verilator 5.046. The seeds are those of the earlier confirmations,
and the change of commit c3a8e1e came from a failure among them (First
call, below), so they are not seeds that no change has seen.

Result
~~~~~~

On the bench of commit c3a8e1e all 12,000 runs passed and no checked
decision was wrong: 78,316,258 profile-10 decisions on the base RTL and
78,122,695 on the respin's, every step up at a set distance of 40 LSB or
less, and the profiles runs never stepped down. The call ran 7 runs at a
time beside the sign-offs of run final-10 and a CI run, 7,545 s of wall time
and 52,691 s of run time. Its report::

    | RTL | run | runs | passed | failed | run time mean / longest (s) | step ups | step downs | core resets seen | set distance at a step up |
    |---|---|---|---|---|---|---|---|---|---|
    | base | profiles | 3000 | 3000 | 0 | 1.31 / 2.48 | 3000 | 0 | 0 | 19.0 to 40.0 |
    | base | history | 3000 | 3000 | 0 | 7.61 / 15.24 | 9000 | 6000 | 3000 | 15.9 to 40.0 |
    | respin | profiles | 3000 | 3000 | 0 | 1.34 / 2.80 | 3000 | 0 | 0 | 20.0 to 40.0 |
    | respin | history | 3000 | 3000 | 0 | 7.30 / 13.12 | 9000 | 6000 | 3000 | 19.6 to 40.0 |

    run time 52691 s in all runs, 7545 s of wall time in 1 calls

    | RTL | run | profile | decisions checked | wrong decisions | deviation rms | peak deviation | largest decision error |
    |---|---|---|---|---|---|---|---|
    | base | profiles | 2 | 4344177 | 0 | 13.6 | 145 | 109.8 |
    | base | profiles | 3 | 288683 | 0 | 8.6 | 46 | 18.9 |
    | base | profiles | 4 | 6166717 | 0 | 13.1 | 122 | 40.1 |
    | base | profiles | 5 | 287669 | 0 | 11.8 | 62 | 16.1 |
    | base | profiles | 6 | 6099497 | 0 | 11.4 | 163 | 45.1 |
    | base | profiles | 7 | 288847 | 0 | 9.0 | 45 | 13.9 |
    | base | profiles | 8 | 575934 | 0 | 9.3 | 54 | 23.2 |
    | base | profiles | 9 | 287988 | 0 | 12.7 | 65 | 21.4 |
    | base | profiles | 10 | 287741 | 0 | 15.1 | 75 | 23.9 |
    | base | history | 2 | 2350484 | 0 | 26.0 | 160 | 170.1 |
    | base | history | 4 | 7382976 | 0 | 17.5 | 152 | 51.9 |
    | base | history | 6 | 44784938 | 0 | 10.9 | 106 | 45.1 |
    | base | history | 10 | 78028517 | 0 | 16.1 | 121 | 94.7 |
    | respin | profiles | 2 | 4774146 | 0 | 13.7 | 145 | 109.8 |
    | respin | profiles | 3 | 287183 | 0 | 10.2 | 88 | 19.7 |
    | respin | profiles | 4 | 7614665 | 0 | 11.2 | 89 | 31.9 |
    | respin | profiles | 5 | 287313 | 0 | 10.6 | 57 | 14.2 |
    | respin | profiles | 6 | 6982112 | 0 | 9.0 | 74 | 21.0 |
    | respin | profiles | 7 | 288594 | 0 | 8.9 | 44 | 14.8 |
    | respin | profiles | 8 | 575881 | 0 | 9.7 | 59 | 24.5 |
    | respin | profiles | 9 | 288060 | 0 | 13.2 | 69 | 22.6 |
    | respin | profiles | 10 | 288858 | 0 | 15.9 | 73 | 24.5 |
    | respin | history | 2 | 3094349 | 0 | 24.0 | 157 | 170.4 |
    | respin | history | 4 | 7382749 | 0 | 14.1 | 94 | 33.3 |
    | respin | history | 6 | 41093164 | 0 | 10.9 | 109 | 46.6 |
    | respin | history | 10 | 77833837 | 0 | 16.5 | 124 | 91.3 |
    dense-confirm: pass

First call
~~~~~~~~~~

The first call, on the bench of commit 772eb28 (8 runs at a time beside a
sign-off, 6,017 s of wall time, 48,023 s of run time), passed 11,999 of the
12,000 runs with no wrong decision in any of them. Respin profiles seed
102,537 failed a coverage check, ``profile 7: 0 decisions checked``: the
controller stepped up at decision 2,687 with 2,095 decisions under the limit
and a set distance of 32.8 LSB, and four decisions later, with the far end
still in 64-QAM, the decision error reached 16.1 against the 64-QAM limit of
16. The controller then stepped down, although step 4 of the rule steps
down only at the limit of a profile above P_dense, so the far end never
sent the run's profile-7 frames. Commit c3a8e1e makes the controller keep
step 4 as written (the 64-QAM limit then restarts the window only), and the
seed then passes on both RTLs with no step down. The report's run table::

    | base | profiles | 3000 | 3000 | 0 | 1.12 / 2.34 | 3000 | 0 | 0 | 19.0 to 40.0 |
    | base | history | 3000 | 3000 | 0 | 6.34 / 11.83 | 9000 | 6000 | 3000 | 15.9 to 40.0 |
    | respin | profiles | 3000 | 2999 | 1 | 1.40 / 2.41 | 2999 | 0 | 0 | 20.0 to 40.0 |
    | respin | history | 3000 | 3000 | 0 | 7.15 / 12.70 | 9000 | 6000 | 3000 | 19.6 to 40.0 |
    dense-confirm: respin.profiles.102537.log: BENCH FAIL profiles: profile 7: 0 decisions checked (cycle 46572, 338671.6 ns)

On the RTL before the start-up mend
-----------------------------------

``make dense-confirm`` ran every bench run that reaches a profile above
64-QAM, profiles and history, on seeds 100,001 to 103,000, which were not
used to choose the rule's values (run record Operating rule for dense
profiles). They are the seeds of a first call that was stopped, whose two
failures led to a change of the acquisition (First attempt, below), so they
are not seeds that no change has seen. It ran them on the base RTL and on the patched RTL and bench of
the respin from ``make respin-src``, whose ``eco/tb_respin.patch`` applies to
the new bench unchanged. The bench is that of commit 7a47676, built by
Verilator 5.046, with 6 runs at a time beside the place-and-route jobs of
another worktree.

Result
~~~~~~

All 12,000 runs passed, and no checked decision was wrong: 78,292,624
profile-10 decisions on the base RTL and 78,079,818 on the respin's. The
confirmation took 5,034 s of wall time in two calls and 30,123 s of run time.
Its report ends as follows::

    | respin | history | 3000 | 3000 | 0 | 4.35 / 7.67 | 9000 | 6000 | 3000 | 16.9 to 40.0 |
    run time 30123 s in all runs, 5034 s of wall time in 2 calls
    | respin | history | 10 | 77792701 | 0 | 16.5 | 126 | 90.4 |
    dense-confirm: pass

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Runs passed
     - Run time, mean / longest (s)
     - Step ups
     - Step downs
     - Core resets seen
     - Set distance at a step up (LSB)
   * - base
     - profiles
     - 3,000 of 3,000
     - 0.65 / 1.56
     - 3,000
     - 0
     - 0
     - 18.4 to 40.0
   * - base
     - history
     - 3,000 of 3,000
     - 4.15 / 7.11
     - 9,000
     - 6,000
     - 3,000
     - 18.5 to 40.0
   * - respin
     - profiles
     - 3,000 of 3,000
     - 0.89 / 2.01
     - 3,000
     - 0
     - 0
     - 18.2 to 40.0
   * - respin
     - history
     - 3,000 of 3,000
     - 4.35 / 7.67
     - 9,000
     - 6,000
     - 3,000
     - 16.9 to 40.0

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Profile
     - Decisions checked
     - Wrong decisions
     - Deviation RMS
     - Peak deviation
     - Largest decision error
   * - base
     - profiles
     - 2
     - 4,336,273
     - 0
     - 14.1
     - 150
     - 109.8
   * - base
     - profiles
     - 3
     - 288,398
     - 0
     - 8.6
     - 50
     - 18.6
   * - base
     - profiles
     - 4
     - 6,178,479
     - 0
     - 13.1
     - 133
     - 39.7
   * - base
     - profiles
     - 5
     - 287,890
     - 0
     - 11.8
     - 58
     - 15.9
   * - base
     - profiles
     - 6
     - 6,127,288
     - 0
     - 11.4
     - 165
     - 45.2
   * - base
     - profiles
     - 7
     - 287,697
     - 0
     - 8.9
     - 49
     - 13.1
   * - base
     - profiles
     - 8
     - 576,004
     - 0
     - 9.3
     - 59
     - 23.3
   * - base
     - profiles
     - 9
     - 288,380
     - 0
     - 12.7
     - 61
     - 19.7
   * - base
     - profiles
     - 10
     - 286,609
     - 0
     - 15.1
     - 71
     - 23.5
   * - base
     - history
     - 2
     - 2,411,512
     - 0
     - 27.0
     - 168
     - 168.8
   * - base
     - history
     - 4
     - 7,253,414
     - 0
     - 17.5
     - 151
     - 51.5
   * - base
     - history
     - 6
     - 44,905,239
     - 0
     - 10.9
     - 106
     - 45.4
   * - base
     - history
     - 10
     - 78,006,015
     - 0
     - 16.1
     - 124
     - 91.2
   * - respin
     - profiles
     - 2
     - 4,767,867
     - 0
     - 14.1
     - 150
     - 109.8
   * - respin
     - profiles
     - 3
     - 288,316
     - 0
     - 10.2
     - 84
     - 19.4
   * - respin
     - profiles
     - 4
     - 7,628,623
     - 0
     - 11.2
     - 106
     - 31.1
   * - respin
     - profiles
     - 5
     - 287,935
     - 0
     - 10.6
     - 54
     - 14.8
   * - respin
     - profiles
     - 6
     - 6,964,228
     - 0
     - 9.0
     - 82
     - 21.3
   * - respin
     - profiles
     - 7
     - 287,798
     - 0
     - 8.9
     - 51
     - 16.9
   * - respin
     - profiles
     - 8
     - 576,863
     - 0
     - 9.7
     - 58
     - 23.3
   * - respin
     - profiles
     - 9
     - 288,301
     - 0
     - 13.3
     - 63
     - 20.6
   * - respin
     - profiles
     - 10
     - 287,117
     - 0
     - 16.0
     - 80
     - 24.7
   * - respin
     - history
     - 2
     - 3,155,934
     - 0
     - 24.8
     - 161
     - 175.7
   * - respin
     - history
     - 4
     - 7,254,628
     - 0
     - 14.1
     - 96
     - 35.3
   * - respin
     - history
     - 6
     - 41,401,071
     - 0
     - 10.9
     - 114
     - 46.5
   * - respin
     - history
     - 10
     - 77,792,701
     - 0
     - 16.5
     - 126
     - 90.4

Every history run stepped up three times and down twice, once in its drift
and once at its core reset, whose wrong decisions cross the limit before the
controller's next STATUS poll sees the reset. Those decisions and the
acquisition after it give the largest decision errors in profiles 2 and 10
of the history run. No profiles run stepped down, and every step up came at
a set distance of 40 LSB or less. The largest deviation of a checked
profile-10 decision was 126, half the distance to the decision boundary. The
first of the two calls was cut after 2,482 s by a summary call that
overwrote its job list, and the second went on from the logs.

First attempt
~~~~~~~~~~~~~

A first call on the bench of commit 15685de was stopped after 2,602 of its
runs, with two failures among the base profiles runs. Seed 100,053 made a
wrong decision in 16-QAM during the acquisition, 116 decisions after the
switch from QPSK at MU_FFE = MU_FB = 2, where the decision error had risen to
50. Seed 102,370 failed a message check: a history entry's version was
superseded by a header's two cycles after the header, and the monitor took
the header's version word for the history entry's. The acquisition now takes
16-QAM at the reset steps, chosen on seeds 4,001 to 5,500, and the monitor
was corrected. This call then began again on all seeds.

The messages run was left out. Its far end sends no profile above 64-QAM,
which the run itself checks, and it reaches 64-QAM at the reset steps, whose
rare wrong decisions belong to that schedule and not to the rule.

Reproduction
------------

``make dense-confirm CHECKS_THREADS=6`` builds both variants and runs what
its logs in ``build/checks/dense_confirm/logs`` do not already hold, so the
same command goes on after a stop. It starts again from nothing when the
sources of a variant change.
