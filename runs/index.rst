Coleraine-RXEQ runs
===================

Each row is one run of the flow that decided something. Slack is at the slow
corner with 5% OCV and the specification's uncertainty, with ideal clocks
before the clock tree. Overflow and DRC count are given once a run reaches
global and detailed routing. Area is the standard-cell area of the placed
design without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - cells-1
     - 3cf962f
     - synthesis at 3, 4 and 5 units
     -
     -
     -
     -
     -
     - see cell_counts.csv
     - `Cell count and MAC_UNITS <cell_count.rst>`_
   * - place-1
     - 3cf962f
     - detailed placement, 4 units
     - -2.856
     - -10176
     - -0.710
     -
     -
     - 1,876,837
     - `First placement <place_1.rst>`_
   * - abc-delay
     - 970d8f6
     - detailed placement, 3 units, ABC delay script
     - -2.333
     - -799
     - -0.703
     -
     -
     -
     - `ABC script <abc_script.rst>`_
   * - place-2
     - 046c9c4
     - detailed placement, 3 units
     - -1.392
     - -74.8
     - -0.708
     -
     -
     - 1,618,211
     - `Pipelined tap update <place_2.rst>`_
   * - place-3
     - 601a120
     - detailed placement, 3 units
     - +0.040
     - 0.0
     - -0.715
     -
     -
     - 1,627,871
     - `Fast adders <place_3.rst>`_
   * - place-4
     - 9c263e2
     - detailed placement and trial global route, 3 units
     - -0.007 (placed), -1.452 (trial route)
     - -0.007 (placed), -250 (trial route)
     - -0.718
     - 0
     -
     - 1,608,954
     - `Trial netlist placed <place_4.rst>`_
   * - route-1
     - 9c263e2 (placed), stage scripts of the next commit
     - clock tree, repair and global route
     - -0.719
     - -44.8
     - -0.004 (slow), -0.126 (fast)
     - 0
     -
     -
     - `Clock tree and global route <route_1.rst>`_
   * - route-2
     - 9c263e2 (stitched), stage scripts of the next commit
     - detailed placement, clock tree, repair and global route
     - -0.577
     - -43.4
     - +0.051 (slow), +0.027 (fast)
     - 0
     -
     -
     - `Weakest buffer kept out <route_2.rst>`_

   * - route-3
     - RTL of commit 973fb65 with prefix adders in the estimator and multipliers, not committed
     - clock tree, repair and global route, stopped
     - -0.333 (after hold repair)
     -
     -
     - stopped in the incremental route
     -
     -
     - `Prefix adders in the estimator <route_3.rst>`_
   * - final-1
     - 9c263e2 (placed), stage scripts of dc20c74 and the next commit
     - detailed route, ECO, fill, GDS, whole sign-off
     - -0.516 (sign-off)
     - -3.181 (sign-off)
     - +0.022 (fast)
     - 0
     - 2 (router), 3,162 (DRC deck)
     - 1,747,772
     - `First full pass <final_1.rst>`_
   * - final-2
     - 9c263e2 (placed), stage scripts of the commit that adds its record
     - ECO with tie split, port buffers and design repair; sign-off without bench and DRC
     - -0.358 (sign-off)
     - -3.273 (sign-off)
     - +0.021 (fast)
     - 0
     - 0 (router), 16 (DRC deck)
     - 1,750,920
     - `ECO on extracted wires <final_2.rst>`_
   * - eco-3
     - 9c263e2 (placed), ECO stage of 9e7e512
     - trial ECO on the corner capacitance, to GDS; no sign-off
     - -3.882 (flow, corner capacitance)
     - -6.796 (flow)
     - -0.144 (fast, flow)
     - 0
     - 0 (router)
     -
     - `ECO trial on the old floorplan <eco_3.rst>`_
   * - final-3
     - the commit that adds its record, from an empty build folder
     - rows cut at the pin edges, clock-sink buffers, first ECO round on the corner capacitance; sign-off without bench and record
     - -0.046 (sign-off)
     - -0.046 (sign-off)
     - +0.028 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,750,907
     - `Release build <final_3.rst>`_
   * - final-4
     - the commit that adds its record, same build
     - second ECO round; whole sign-off by ``make signoff``
     - -0.039 (sign-off)
     - -0.073 (sign-off)
     - +0.031 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,750,992
     - `Release build <final_3.rst>`_
   * - place-5
     - 65b9b30 (netlist of final-4)
     - 1.6:1 die, drivers in front of the SRAM pin edges, no ``buf_1``; placement run twice, byte-identical
     - +0.069
     - 0.0
     - -0.710
     -
     -
     - 1,623,623
     - `Closure on the 1.6:1 die <final_5.rst>`_
   * - final-5a
     - place-5, stages of 35f5cb8 (second ECO round)
     - clock tree to GDS, two ECO rounds, the second routing only its 114 nets; whole sign-off without record
     - -0.027 (sign-off)
     - -0.027 (sign-off)
     - +0.031 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,760,487
     - `Closure on the 1.6:1 die <final_5.rst>`_
   * - final-5
     - final-5a, sizing stage of the commit that adds its record
     - third ECO stage (six cells sized, one SRAM output buffered, 31 nets routed); whole sign-off by ``make signoff``
     - +0.097 (sign-off)
     - 0.0
     - +0.031 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,760,541
     - `Closure on the 1.6:1 die <final_5.rst>`_
   * - final-6
     - baba6cd, from an empty build folder
     - ``make signoff``: synthesis to GDS, the first ECO round routing only its changed nets, SRAM outputs near their limit buffered; whole sign-off with ``--record``, SIGNOFF PASS
     - +0.072 (sign-off)
     - 0.0
     - +0.027 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,760,554
     - `Closing run <final_6.rst>`_
   * - respin-6
     - c3db604, on the final database of final-6
     - metal-only respin: 19 spare cells, 48 nets routed, 6 held nets released; sign-off with ``--record``, not signed off (setup miss on one new path, two spacing markers at one place)
     - -0.382 (sign-off)
     - -0.382 (sign-off)
     - +0.027 (fast)
     -
     - 2 (router), 0 (DRC deck)
     - 1,760,554
     - `Respin on the closed base <respin_6.rst>`_
   * - respin-6b
     - 6a9fc7f (group preference 300 um), on the final database of final-6
     - respin with the chain in neighbouring groups, 17 spare cells; sign-off's layout checks only (22 passed, no DRC), not signed off
     - +0.072 (sign-off slack check)
     - 0.0
     - +0.027 (fast)
     -
     - 2 (router), DRC not run
     - 1,760,554
     - `Respin on the closed base <respin_6.rst>`_
   * - respin-7
     - d2a7ba8, on the final database of final-6
     - ``make respin-signoff``: 17 spare cells, 45 nets routed, 6 held nets released, router markers left to the DRC; whole sign-off with ``--record``, SIGNOFF PASS, own checks pass
     - +0.072 (sign-off)
     - 0.0
     - +0.027 (fast)
     -
     - 2 (router, not in the GDS), 0 (DRC deck)
     - 1,760,554
     - `Respin on the closed base, signed off <respin_7.rst>`_
   * - final-7
     - d2a7ba8, from an empty build folder
     - ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, whole sign-off and own checks, SIGNOFF PASS; release bars pass; release 1.0, withdrawn (antennas at SRAM pins)
     - +0.085 (sign-off)
     - 0.0
     - +0.032 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,760,385
     - `Release run <final_7.rst>`_
   * - respin-8
     - d2a7ba8, on the final database of final-7, in the same ``make signoff``
     - metal-only respin: 18 spare cells counted, 47 nets routed, 3 held nets released, 0 router markers; whole sign-off and own checks, SIGNOFF PASS; release bars pass; release 1.0, withdrawn (antennas at SRAM pins)
     - +0.085 (sign-off)
     - 0.0
     - +0.032 (fast)
     -
     - 0 (router), 0 (DRC deck)
     - 1,760,385
     - `Release run <final_7.rst>`_
   * - final-8
     - dfc1b9c, from an empty build folder
     - ``make signoff SIGNOFF_ARGS=--record`` with the SRAM abstracts carrying their pins' internal metal; lost with its machine during the sign-off, whose gate-level history run had failed from one start
     -
     -
     -
     -
     -
     -
     - `History run margin in 1024-QAM <history_margin.rst>`_
   * - history-margin
     - RTL 973fb65, bench dc20c74
     - ``make history-margin``: the history run over 30 seeds with its profile-10 decisions counted, at MU_FFE 8, 10 and 12 and with the switch delayed; errors at 8 seeds, one loss of lock
     -
     -
     -
     -
     -
     -
     - `History run margin in 1024-QAM <history_margin.rst>`_
   * - final-9
     - 191475c, from an empty build folder; 5_4 onwards from 83992bf
     - ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS with the second ECO round's setup repair without rebuffering, whole sign-off and own checks, SIGNOFF PASS; stricter antenna deck 0 markers; release bars pass; release 1.0
     - +0.010 (sign-off)
     - 0.0
     - +0.025 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,760,117
     - `Release run final-9 <final_9.rst>`_
   * - respin-9
     - 191475c and 83992bf, on the final database of final-9, in the same ``make signoff``
     - metal-only respin: 17 spare cells counted, 45 nets routed, 11 held nets released, 2 router markers left to the DRC; whole sign-off and own checks, SIGNOFF PASS; release bars pass; release 1.0
     - +0.010 (sign-off)
     - 0.0
     - +0.025 (fast)
     -
     - 2 (router, not in the GDS), 0 (DRC deck)
     - 1,760,117
     - `Release run final-9 <final_9.rst>`_
   * - rebuild-1
     - b15a408
     - stage 5_1 six times from final-9's database of 4_2 (same and other paths, address randomization on and off): identical; syntheses at one and at two paths: netlists and databases differ (yosys splitnets)
     -
     -
     -
     -
     -
     -
     - `Repeatable rebuild <rebuild_1.rst>`_
   * - repeat-1, repeat-2
     - 635833e, two clean checkouts at different paths, from empty build folders
     - ``make final`` with the respin's synthesis beside it, side by side; identical stage logs from 1_2_netlist on and identical fingerprints of the final layout and of the respin built on it; sign-off of repeat-1 in two parts: 28 checks pass, electrical fails (2 slew pins, 1 clock-buffer fanout); respin 29 pass, the same electrical items fail
     - +0.086 (sign-off)
     - 0.0
     - +0.031
     -
     - 0 (router), 0 (DRC deck)
     - 1,763,678
     - `Repeatable rebuild <rebuild_1.rst>`_
   * - dense-rule
     - RTL 973fb65, bench 15685de and 7a47676
     - ``make dense-rule``: the operating rule's values chosen on seeds 1 to 300, the acquisition on seeds 1,001 to 5,500; P_dense 6, D_max 40 LSB, window 2,048 decisions, tracking steps MU 11
     -
     -
     -
     -
     -
     -
     - `Operating rule for dense profiles <dense_rule.rst>`_
   * - dense-confirm
     - RTL 973fb65 and its respin patches, bench 7a47676
     - ``make dense-confirm``: profiles and history runs on seeds 100,001 to 103,000, base and respin RTL; 12,000 of 12,000 runs pass, no wrong decision
     -
     -
     -
     -
     -
     -
     - `Dense profile confirmation <dense_confirm.rst>`_
   * - acquisition-runs
     - RTL 10adaa5, bench 772eb28
     - ``make acquisition-runs``: three acquisitions by the rule per seed at three and five units, seeds 200,001 to 201,000; 2,000 of 2,000 pass with step 1 counted from the STATUS read of ADAPTING, 200 of 200 fail with it counted from the reset (seeds to 200,100)
     -
     -
     -
     -
     -
     -
     - `Acquisition after start-up <acquisition.rst>`_
   * - final-10
     - 10adaa5 to 979c1b5 in one build folder (stages after a fix ran again from the last good database); sign-off from 5a7c6ed, and again from c3a8e1e (SIGNOFF PASS, 31 checks)
     - synthesis to GDS of the mended RTL with the clock-net split, Metal5 at 0.1, the rebuffer-chain removal and driver buffering of the third ECO round; ``make signoff-base SIGNOFF_ARGS=--record``: SIGNOFF PASS (30 checks), own checks pass
     - +0.081 (sign-off)
     - 0.0
     - +0.030 (fast)
     - 0
     - 0 (router), 0 (DRC deck)
     - 1,767,251
     - `Run final-10 <final_10.rst>`_
   * - respin-10
     - adfbc25, on the final database of final-10; sign-off from 5a7c6ed, and again from c3a8e1e (SIGNOFF PASS, 32 checks)
     - metal-only respin, one attempt, 0 router markers; ``make respin-judge SIGNOFF_ARGS=--record``: SIGNOFF PASS (31 checks), spare count, XOR and own checks pass
     - +0.081 (sign-off)
     - 0.0
     - +0.031 (fast)
     -
     - 0 (router), 0 (DRC deck)
     - 1,767,251
     - `Run final-10 <final_10.rst>`_
