Operating rule for dense profiles
=================================

The history run of release 1.0 switched to 1024-QAM about 1,400 decisions
after the core reset and gave wrong decisions at 8 of 30 seeds (run record
History run margin in 1024-QAM). The block cannot refuse a profile, so the
fix is a rule for the modem's profile controller, which sees only CONTROL,
STATUS, HISTORY_COUNT, FB_TAP1 to FB_TAP8, the tap messages and the decision
port. This record gives the rule's values and the figures that chose them.
They come from ``make dense-rule`` on seeds 1 to 300, and on seeds 1,001 to
4,000 for the acquisition, with the RTL of release 1.0, the bench of commit
15685de and the probe of commit c265788. The confirmation on other seeds is
in the run record Dense profile confirmation.

Rule
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Bench constant
   * - P_dense, the highest profile that needs no rule
     - 6 (64-QAM)
     - ``RULE_DENSE``
   * - D_max, set distance between the last set sent and b'
     - 40 LSB of Q3.13
     - ``RULE_DISTANCE``
   * - W, decisions under the limit since the later of the last core reset
       and the last step down
     - 2,048
     - ``RULE_WINDOW``
   * - Limit of the decision error, 4- and 8-QAM
     - 20
     - ``RULE_LIMIT``
   * - Limit of the decision error, 16- to 64-QAM
     - 16
     - ``RULE_LIMIT``
   * - Limit of the decision error, 128- to 1024-QAM
     - 40
     - ``RULE_LIMIT``
   * - Tracking steps, written and read back before a step up
     - MU_FFE = MU_FB = 11, CONTROL 0x0000_0BB3
     - ``RULE_CONTROL``
   * - Acquisition
     - 4-QAM at 0x0000_0223 for 400 decisions, 16-QAM at the reset value for
       1,200, then 64-QAM at MU_FFE = MU_FB = 6
     - ``RULE_ENTRY`` (0x0000_0663)

The decision error is the root mean square, over the last 64 decisions and
both components, of the soft value's distance from the decided point, in
Q8.8 units. The decision boundary lies at 256. The set distance is the root
of the sum of squares over the eight complex taps. The controller steps down
to P_dense when the decision error reaches the limit of the profile that
STATUS shows. A return to P_dense or below by any other way also ends the
permission, so that every step above P_dense meets the rule. After a core
reset that it sees in the registers, the controller acquires again from
4-QAM.

Two findings shaped the acquisition. 64-QAM at the reset steps
(MU_FFE = MU_FB = 4) gives isolated wrong decisions from step noise. At the
former schedule 3 of 3,000 seeds failed at the switch into 64-QAM, and the
other 2,997 gave 30 wrong decisions at 29 seeds in about 6,000,000 decisions
after it. At MU 6 the same
switch gave no wrong decision in 3,000 seeds, with a largest deviation of 90.
The 800 more 16-QAM decisions lower that to 81, and they are kept as margin.
An earlier measurement on an intermediate bench found 2 wrong decisions in
3,000 seeds for the entry at MU 6 without them.

Figures
-------

The deviation is the soft value's distance from the point sent, in Q8.8
units. "First 1,000" are the first 1,000 decisions after the switch and
"later" the 7,000 after them, over 300 seeds unless stated.

The former schedule switched right after 300 decisions of 64-QAM at the reset
steps. At that switch profile 7 errs at the tracking steps and profile 8 at
both step settings, while 64-QAM keeps its largest deviation at 208. This
sets P_dense at 6.

.. list-table::
   :header-rows: 1

   * - Profile, CONTROL at the switch
     - Seeds with errors
     - Errors, first 1,000 / later
     - RMS, first 1,000 / later
     - Peak, first 1,000 / later
     - Set distance at the switch
   * - 6, 0x0883
     - 0
     - 0 / 0
     - 15.9 / 8.3
     - 189 / 47
     - 82 to 296
   * - 6, 0x0BB3
     - 0
     - 0 / 0
     - 29.7 / 9.5
     - 208 / 123
     - 82 to 296
   * - 7, 0x0883
     - 0
     - 0 / 0
     - 18.2 / 11.0
     - 205 / 78
     - 82 to 296
   * - 7, 0x0BB3
     - 7
     - 25 / 0
     - 38.8 / 9.9
     - wrong / 105
     - 82 to 296
   * - 8, 0x0883
     - 1
     - 1 / 0
     - 23.0 / 14.2
     - wrong / 107
     - 82 to 296
   * - 8, 0x0BB3
     - 40
     - 160 / 0
     - 54.4 / 10.7
     - wrong / 105
     - 82 to 296
   * - 9, 0x0883
     - 3
     - 5 / 0
     - 40.0 / 28.7
     - wrong / 210
     - 82 to 296
   * - 10, 0x0883
     - 55
     - 53 / 29
     - 56.1 / 43.6
     - wrong / wrong
     - 82 to 296
   * - 10, 0x0BB3
     - 273
     - 9,897 / 1,632
     - 79.8 / 19.9
     - wrong / wrong
     - 82 to 296

The tracking steps were compared after the rule's acquisition and 2,000
decisions of 64-QAM at the steps under test, then 8,000 decisions of profile
10. MU_FFE = 8 leaves the step noise of the sign-error FFE update (errors at
15 seeds). MU_FFE = MU_FB = 11 gives the smallest peak in the first 1,000
decisions after the switch. MU 12 is as good later and no better after the
switch.

.. list-table::
   :header-rows: 1

   * - CONTROL (MU_FB, MU_FFE)
     - Seeds with errors
     - RMS, first 1,000 / later
     - Peak, first 1,000 / later
     - Decision error, first 1,000 / later
   * - 0x0883 (8, 8)
     - 15
     - 43.2 / 42.7
     - 272 / 319
     - 78.8 / 83.0
   * - 0x0AA3 (10, 10)
     - 0
     - 18.1 / 14.5
     - 113 / 94
     - 30.1 / 24.7
   * - 0x0AB3 (10, 11)
     - 0
     - 16.4 / 12.5
     - 88 / 76
     - 31.4 / 24.0
   * - 0x0BA3 (11, 10)
     - 0
     - 18.4 / 16.4
     - 104 / 100
     - 31.6 / 26.5
   * - 0x0BB3 (11, 11)
     - 0
     - 15.9 / 11.4
     - 83 / 69
     - 30.8 / 23.5
   * - 0x0BC3 (11, 12)
     - 0
     - 16.2 / 12.2
     - 88 / 68
     - 32.0 / 25.7
   * - 0x0CB3 (12, 11)
     - 0
     - 16.4 / 13.6
     - 92 / 75
     - 32.0 / 21.9
   * - 0x0CC3 (12, 12)
     - 0
     - 15.6 / 10.5
     - 88 / 65
     - 30.7 / 24.2

For D_max the switch to profile 10 followed 0 to 4,000 decisions of 64-QAM
at 0x0BB3, 1,500 runs in all, grouped by the set distance that the
controller measured at the switch. Up to 40 LSB the first 1,000 decisions
stay within 103 of their points and the decision error within 30.9. From 40
LSB on, the peak reaches 152 and the decision error passes the 1024-QAM limit
of 40. No run gave a wrong decision.

.. list-table::
   :header-rows: 1

   * - Set distance (LSB)
     - Runs
     - Peak, first 1,000
     - Decision error, first 1,000
   * - 10 to 20
     - 13
     - 55
     - 17.3
   * - 20 to 30
     - 355
     - 76
     - 25.5
   * - 30 to 40
     - 478
     - 103
     - 30.9
   * - 40 to 50
     - 287
     - 152
     - 45.0
   * - 50 to 60
     - 154
     - 157
     - 48.6
   * - 60 to 100
     - 213
     - 158
     - 57.8

Up to 64-QAM, where a crossing only restarts the window, each limit is 1.25
times the largest decision error after the switch at the tracking steps,
rounded up to a multiple of 4. The larger values of the profile sweep there
come from the decisions right after the acquisition, before the tracking
steps are written. Above 64-QAM a crossing steps down and a
false one would end dense operation, so the limit is the level at which the
boundary lies 6.4 standard deviations away, 40. The largest decision error
seen there, 31.2 in 1024-QAM during the profiles run's sweep, stays under it.
The table gives the decision error after 3,000 decisions of 64-QAM at 0x0BB3
and a switch to the profile, and in the profiles run with its limits out of
the way.

.. list-table::
   :header-rows: 1

   * - Profile
     - Decisions
     - RMS, first 1,000 / later
     - Peak, first 1,000 / later
     - Decision error after the switch
     - Decision error in the profile sweep
     - Limit
   * - 2
     - 1,200,000
     - 10.2 / 10.8
     - 49 / 52
     - 14.3
     - acquisition
     - 20
   * - 3
     - 1,200,000
     - 8.7 / 9.0
     - 42 / 42
     - 13.0
     - 19.5
     - 20
   * - 4
     - 1,200,000
     - 8.2 / 8.4
     - 42 / 41
     - 12.0
     - acquisition
     - 16
   * - 5
     - 1,200,000
     - 7.0 / 6.9
     - 35 / 34
     - 9.9
     - 16.4
     - 16
   * - 6
     - 1,200,000
     - 7.2 / 7.0
     - 35 / 35
     - 10.1
     - acquisition
     - 16
   * - 7
     - 1,200,000
     - 7.9 / 7.3
     - 40 / 37
     - 12.5
     - 20.3
     - 40
   * - 8
     - 1,200,000
     - 8.7 / 7.7
     - 45 / 38
     - 14.9
     - 28.1
     - 40
   * - 9
     - 1,200,000
     - 11.6 / 9.8
     - 63 / 52
     - 21.6
     - 23.9
     - 40
   * - 10
     - 1,200,000
     - 14.1 / 11.6
     - 82 / 68
     - 26.6
     - 31.2
     - 40

W comes from 64-QAM after the tracking steps are written. The set distance
falls under 40 LSB at 26 of 300 runs within 256 decisions, while the
decision error is still 14.9, against 8.3 to 9.8 once settled. At 2,048
decisions the decision error has settled (9.2) and 295 runs are at 40 LSB
or less, all 300 by 2,560. The window keeps a brief dip of the set distance
during that settling from allowing a step up.

.. list-table::
   :header-rows: 1

   * - Decisions after the write
     - Largest decision error
     - Largest set distance
     - Runs at 40 LSB or less
   * - 0
     - 19.3
     - 97.0
     - 1
   * - 256
     - 14.9
     - 74.0
     - 26
   * - 1,024
     - 11.5
     - 57.3
     - 217
   * - 2,048
     - 9.2
     - 44.2
     - 295
   * - 2,560
     - 9.1
     - 38.7
     - 300
   * - 4,096 to 5,888
     - 8.3 to 8.8
     - 33.8 to 39.0
     - 300

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - History run schedule
     - Seeds
     - Seeds with errors
     - Profile-10 decisions
     - Peak deviation
   * - Release 1.0, switch at about 1,400 decisions, MU 8 (``make
       history-margin``)
     - 1 to 30
     - 8, one losing lock
     - 507,837
     - 7,949
   * - The rule, with the drift and the core reset (``make dense-confirm``)
     - 100,001 to 103,000
     - see the confirmation
     - see the confirmation
     - see the confirmation

``make history-margin`` still reproduces the release 1.0 figures exactly on
the new bench, as a patched test of its own: errors at 8 of 30 seeds, and
seed 22 loses lock with 606 wrong decisions in its first 1,000 profile-10
decisions and 15,687 of the 16,010 after. The figures did not move.

Checks shown failing
--------------------

Each new check was run once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - a step down in the history run's drift
     - no drift
     - ``BENCH FAIL history: rule: 0 step downs in a channel drift``
   * - the profile sweep steps up once and never down
     - limit of 8 in 1024-QAM
     - ``rule: 1 step ups and 1 step downs in the profile sweep``
   * - CONTROL reads the tracking steps back
     - steps written as 0x0000_1BB3, whose bit 12 is not stored
     - ``rule: CONTROL reads 00000bb3 after a write of 00001bb3``
   * - the core reset seen in the registers
     - the reset signature tested against CONTROL 0
     - ``rule: core reset not seen in the registers``
   * - no decision above 64-QAM in the messages run
     - the far end sends 1024-QAM there, decisions not checked
     - ``120 decisions in profile 10, which the far end never sends here``
   * - ``make dense-confirm`` fails on a controller without the rule
     - ``scripts/dense_confirm_no_rule.patch``, seeds 100,001 to 100,024
     - all 24 history runs fail, on no step down in the drift
   * - ``make dense-confirm`` fails on an unreadable log
     - a profile line changed, an exit line removed
     - ``unparsed profile or rule lines``, ``no single exit line``
   * - ``make dense-rule`` fails on an unreadable log
     - a probe line changed
     - ``no single probe line``

The controller without the rule made no wrong decision at those 24 seeds. It
stepped up at once after the acquisition, which the set distance table shows
to be safe at 35 to 97 LSB, and the drift of 24/1024 took the decision error
past its limit without reaching the boundary.

Not covered
-----------

The figures hold for the bench's channel, its noise of 0.02 grid units and
one slow drift of one post-cursor. A faster disturbance can reach the
boundary before the decision error over 64 decisions reaches its limit, and
the rule has no answer to it. The gate-level runs of the sign-off were not
run on the new bench. The decision error limits above 64-QAM rest on the
largest value in 300 seeds of one sweep. In the respin, the far end follows
a new profile only on a header that repeats it, and a second profile change
before that keeps it in the dense profile with a set quantized for the lower
one; the profiles run's descent therefore holds each profile for two frames.
