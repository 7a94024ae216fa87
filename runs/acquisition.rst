Acquisition after start-up
==========================

The operating rule's first step acquires the link in 4-QAM for 400
decisions before 16-QAM. The block starts to adapt only when a header
reports the start-up set, which it issues at the fourth header accepted from
1,024 cycles after the core reset (specification, Start-up after a core
reset). This record measures when adaptation starts and whether a controller
that keeps the rule loses a decision, with the rule's 400 decisions counted
from the reset and counted from the controller's first STATUS read of
ADAPTING.

Runs
----

``make acquisition-runs`` builds the bench at three units (the block) and at
five, the five-unit bench from a copy of the RTL whose package sets
``MAC_UNITS`` to 5 (``SYMBOL_CYCLES`` 4), and runs ``+test=acquisition`` on
each seed: three acquisitions by the rule, the first from power-up on frames
of 16 to 40 symbols, the second and third after core resets in 64-QAM on
frames of 40 to 64 and of 160 to 400 symbols. The channel is symbol-spaced,
1, 0.22 + 0.09j, -0.10 + 0.05j, 0.03 - 0.04j, with noise of 0.6 LSB. The far
end applies each whole set at its next frame. Every decision in the far
end's profile is checked from the first 4-QAM frame of each start on; the
first wrong decision fails the run. The bench's resets run ends with the
same three acquisitions, each after a core reset.

The bench is that of commit 772eb28 (RTL of commit 10adaa5), built by
Verilator 5.046, four runs at a time beside the dense-profile confirmation.
The later controller change of commit c3a8e1e acts only with the ceiling
above 64-QAM, which these runs never raise (each run checks that the
controller made no step up), so it does not change them.

Rule counted from the reset
---------------------------

``ACQUISITION_PATCH=scripts/acquisition_from_reset.patch ACQUISITION_SEEDS=100``
counts the 400 decisions of 4-QAM from the core reset, as step 1 of the rule
read before. Every run failed on a wrong decision, seeds 200,001 to 200,100:

.. list-table::
   :header-rows: 1

   * - Units
     - Runs
     - Failed
     - Failed in the first acquisition (power-up, 16 to 40 symbols)
     - in the second (40 to 64)
     - in the third (160 to 400)
   * - 3
     - 100
     - 100
     - 0
     - 73
     - 27
   * - 5
     - 100
     - 100
     - 63
     - 37
     - 0

All failures but three were in 16-QAM; three were in 64-QAM, in the third
acquisition at three units. At three units the power-up acquisition on the
shortest frames survived, since adaptation started 60 to 165 decisions
before the step there; the later starts did not.

Rule counted from ADAPTING
--------------------------

``make acquisition-runs`` with ``ACQUISITION_SEEDS=1000``, seeds 200,001 to
201,000, on the rule as the specification now states it (Operating rule for
dense profiles, step 1). Its report::

    | units | runs | passed | failed | failed on a wrong decision | adapting from decision, start 0 / 1 / 2 | decisions checked in 4-, 16-, 64-QAM |
    |---|---|---|---|---|---|---|
    | 3 | 1000 | 1000 | 0 | 0 | 235 to 340 / 336 to 479 / 990 to 1953 | 3220981, 3592273, 4217101 |
    | 5 | 1000 | 1000 | 0 | 0 | 345 to 444 / 441 to 617 / 975 to 2152 | 3518756, 3612094, 4219061 |
    acquisition-runs: pass

All 2,000 runs passed with no wrong decision in 11.0 million checked
decisions at three units and 11.3 million at five. The adapting columns give
the decision, counted from the reset, at which the controller's STATUS read
first showed ADAPTING: 235 to 479 with frames of up to 64 symbols and up to
2,152 with frames of up to 400 symbols, so no count from the reset fits
every frame length. The run took 725 s of wall time.

The resets run, whose three acquisitions each follow a core reset, ran on
seeds 1 to 40 at three and at five units (``ACQUISITION_TEST=resets``): all
80 runs passed with the rule counted from ADAPTING, and all 80 failed on a
wrong decision with the rule counted from the reset, seed 3 of the bench's
run among them.

Not covered: one channel and one noise level; a channel with more
intersymbol interference may need more than 400 adapting decisions in
4-QAM. The far end applies sets at its next frame and delivers words at
once.
