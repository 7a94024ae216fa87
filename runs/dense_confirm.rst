Dense profile confirmation
==========================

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
------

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
-------------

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
