====
Runs
====

Each run that decided something is listed below, newest last. Slack figures
are at the slow corner for setup and the fast corner for hold, with placement
parasitics and ideal clocks unless the stage says otherwise. Overflow is the
global router's; DRC is the router's count after detailed routing. A dash
means that the stage did not reach that figure.

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 9 9 9 8 6 12 20

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - Tile, 16 bins
     - Placement
     - none (1)
     - +12.8
     - 0.0
     - -6.5
     - \-
     - \-
     - 150.66 x 75.33 um
     - `Tile sizing run <tile_sizing.rst>`_
   * - Tile, 12 bins
     - Placement
     - 259176f
     - +9.9
     - 0.0
     - -5.4
     - \-
     - \-
     - 132.30 x 66.15 um
     - `Tile placement run <tile_placement.rst>`_
   * - Top, first full placement
     - Placement
     - 259176f (2)
     - -134.7
     - -1955.1
     - -7.9
     - 0 (3)
     - \-
     - 604.80 x 193.05 um
     - `Top placement run <top_placement.rst>`_
   * - Top, ready paths and scan_en fixed
     - Placement
     - 20c4bfb
     - +5.7
     - 0.0
     - -14.2
     - \-
     - \-
     - 604.80 x 193.05 um
     - `Top placement run <top_placement.rst>`_
   * - Tile, scan, first clock tree
     - Global route
     - none (4)
     - -9.3 (5)
     - -31.8 (5)
     - +12.0
     - 0
     - \-
     - 139.32 x 69.66 um
     - `Tile routing run <tile_route.rst>`_
   * - Tile, scan_en held in sign-off
     - GDS and sign-off
     - 1938c27
     - -1.8 (6)
     - -1.8 (6)
     - +1.7 (6)
     - 0
     - 0
     - 139.32 x 69.66 um
     - `Tile routing run <tile_route.rst>`_
   * - Top, scan and first clock tree
     - Global route
     - 1938c27
     - -144.0 (5)
     - -6288.7 (5)
     - -19.2 (5)
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_
   * - Tile, tree up to BUFx12, 15 ps setup margin
     - GDS and sign-off
     - a2d2626
     - +18.7 (6)
     - 0.0 (6)
     - +1.1 (6)
     - 0
     - 0
     - 139.32 x 69.66 um
     - `Tile routing run <tile_route.rst>`_, second run
   * - Top, port registers at the mean, hold pass after setup
     - Detailed routing, stopped
     - bac2c18
     - -89.8 (5)
     - -6447.5 (5)
     - -1.5 (5)
     - 0
     - 49
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, second run
   * - Top, core grid through M5 and M6, routed tile views
     - GDS and sign-off
     - feacca6
     - -132.9 (6)
     - -2945.0 (6)
     - -20.0 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, third run
   * - Top, link and AXI4 registers in bands at their pin edges
     - Global route
     - none (7)
     - -130.0 (5)
     - -464.2 (5)
     - -7.8 (5)
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, port registers held at their pin edges
   * - Tile, release run from a clean clone
     - GDS and sign-off
     - c7a0058
     - +18.7 (6)
     - 0.0 (6)
     - +1.1 (6)
     - 0
     - 0
     - 139.32 x 69.66 um
     - `Release runs <release.rst>`_, first release run
   * - Top, spine bands and scan input budgets, release run
     - GDS and sign-off
     - c7a0058
     - -179.7 (6)
     - -905.2 (6)
     - -4.0 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, first release run
   * - Top, clock gates and tiles balanced, tree stage alone
     - Clock tree
     - 380dd33 (9)
     - -18.5 (10)
     - -93.6 (10)
     - +8.1 (10)
     - \-
     - \-
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, changes for the next run
   * - Top, new clock tree and 5.4 um M5 and M6 straps (reverted)
     - Global route, stopped
     - 380dd33 (8)
     - -233.3 (5)
     - -25722.3 (5)
     - \-
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, changes for the next run
   * - Top, clock gates and tiles balanced to the register mean
     - Global route
     - 10442da (8)
     - -211.9 (5)
     - -8083.6 (5)
     - +9.2 (5)
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, changes for the next run
   * - Top, scan inputs under each tile column (reverted)
     - Global route
     - 0585477 (8)
     - -377.7 (5)
     - -25206.4 (5)
     - \-
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, changes for the next run
   * - Top, fifth run: scan inputs false for setup, new tree, spine edge straps, repair stage
     - Sign-off
     - 122e061
     - -37.7 (6)
     - -101 (6)
     - +0.6 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, fifth top run
   * - Top, tile views with a 60 ps input slew limit (reverted)
     - Global route, stopped
     - 6cda4ec
     - -642.2 (11)
     - \-
     - \-
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, sixth top run
   * - Top, sixth run: tile clocks set on extracted wires, 5 um bump mesh, SRAM clock taps
     - Repair stage, routing not converged
     - d0d100e
     - -10.2 (12)
     - -10.2 (12)
     - +4.3 (12)
     - 0
     - 736
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, sixth top run
   * - Tile, rebuilt from a clean clone
     - GDS and sign-off
     - 559567e
     - +18.7 (6)
     - 0.0 (6)
     - +1.1 (6)
     - 0
     - 0
     - 139.32 x 69.66 um
     - `Top routing run <top_route.rst>`_, sixth top run
   * - Top, seventh run (second release run): repair stage routes every net again
     - GDS and sign-off
     - a82ff1b
     - -10.3 (6)
     - -26.5 (6)
     - -6.0 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, second release run
   * - Tile, second release run
     - GDS and sign-off
     - 388a9c3
     - +18.7 (6)
     - 0.0 (6)
     - +1.1 (6)
     - 0
     - 0
     - 139.32 x 69.66 um
     - `Release runs <release.rst>`_, second release run
   * - Top, broadcast copies held under their tiles' pins (stopped)
     - Placement
     - none (13)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, eighth top run
   * - Top, grant registers clocked 35 ps after the mean (not kept)
     - Global route
     - none (13)
     - -46.1 (5)
     - -166.5 (5)
     - +9.6 (5)
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, eighth top run
   * - Top, eighth run: clk on the north edge, broadcast by column, grant registers at the tiles' pins
     - Base variant routed and extracted
     - 6d209d1
     - -26.5 (14)
     - -108.7 (14)
     - -16.3 (14)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, eighth top run
   * - Top, repair stage in rounds on changed nets (trial on the second release run's databases)
     - Repair stage round 1, routing not converged; round 2 stopped
     - 0e704b7 (15)
     - -8.0 (15)
     - -17.8 (15)
     - -3.1 (15)
     - \-
     - 354
     - 632.45 x 200.07 um
     - `Top routing run <top_route.rst>`_, ECO stage on changed nets
   * - Top, eighth run, repair stage and sign-off's timing, clock, electrical and drop checks
     - GDS and sign-off (part)
     - 6d209d1
     - -15.5 (6)
     - -21.2 (6)
     - +3.6 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, eighth top run
   * - Top, own leaf buffers for registers far from every leaf (not kept)
     - Clock tree
     - none (13)
     - -41.3 (10)
     - -83.8 (10)
     - +8.5 (10)
     - \-
     - \-
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, eighth top run
   * - Top, tree edits in the repair stage, first trial (eighth run's routed base)
     - GDS and sign-off (part)
     - 5347ed3
     - -13.6 (6)
     - -22.8 (6)
     - -4.5 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, tree edits on the routed top
   * - Top, tree edits, second trial: repair margins 10 and 15 ps, grant aim 35 ps (not kept)
     - GDS and sign-off (part)
     - 5347ed3 (16)
     - -7.5 (6)
     - -11.1 (6)
     - -10.4 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, tree edits on the routed top
   * - Release 1.0 (third release run)
     - GDS and full sign-off
     - 30fe307
     - -44.3 (6)
     - -139.2 (6)
     - +4.7 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, third release run
   * - Top, third tree-edit trial: grant aim 35 ps, late port registers
     - GDS and sign-off (part)
     - e7c2fec (17)
     - -9.2 (6)
     - -20.3 (6)
     - -9.3 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, port registers, kept wires and threshold swaps
   * - Top, fourth trial: only the changed nets routed (not kept)
     - GDS and sign-off (part)
     - e7c2fec (17)
     - -17.5 (6)
     - -47.2 (6)
     - -13.6 (6)
     - 0
     - 67
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, port registers, kept wires and threshold swaps
   * - Top, second repair round on the first trial
     - GDS and sign-off (part)
     - e7c2fec (17)
     - -6.2 (6)
     - -11.1 (6)
     - +2.2 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, second repair round
   * - Top, second repair round on the third trial
     - GDS and sign-off (part)
     - e7c2fec (17)
     - +1.0 (6)
     - 0.0 (6)
     - +3.6 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, second repair round
   * - Top, threshold swaps on the first trial
     - GDS and sign-off (part)
     - e7c2fec (17)
     - +0.4 (6)
     - 0.0 (6)
     - -4.5 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, threshold swaps
   * - Top, repair chain end to end: two rounds and threshold swaps
     - GDS and full sign-off
     - c3a3c1f (18)
     - +4.6 (6)
     - 0.0 (6)
     - +5.0 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, the repair chain end to end
   * - Top, second round with the repeater beside the feed (not kept)
     - Final report and sign-off (part)
     - c3a3c1f (17)
     - -1.8 (6)
     - -1.8 (6)
     - +5.3 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, why one port register stays late
   * - Top, second round with small port-register groups on a nearby leaf
     - GDS and sign-off (part)
     - c3a3c1f (17)
     - -2.9 (6)
     - -2.9 (6)
     - +5.9 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, small port-register groups on a nearby leaf
   * - Fourth run from a clean clone (make -k signoff, not a release)
     - GDS, full sign-off and project checks
     - 1ef03ff
     - -4.1 (6)
     - -4.1 (6)
     - +3.8 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, fourth run from a clean clone
   * - Top, clock-gate margin in the repair (not kept)
     - GDS and final report
     - 1ef03ff (19)
     - -4.0 (19)
     - -15.6 (19)
     - +3.7 (19)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, clock-gate margin in the repair
   * - Top, registered accept flag (not kept)
     - Global route, stopped in detailed routing
     - none (20)
     - -267.2 (5)
     - -5,275.4 (5)
     - \-
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, registered accept flag
   * - Top, registered accept flag with nearby feeds for late leaves (not kept)
     - Global route, stopped in detailed routing
     - none (20)
     - -129.9 (5)
     - -1,467.4 (5)
     - \-
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, registered accept flag
   * - Top, clock-gate enables with logic of their own
     - GDS, full sign-off and project checks
     - fa18784 (21)
     - +5.9 (6)
     - 0.0 (6)
     - +6.2 (6)
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Top closure runs <top_closure.rst>`_, clock-gate enables with logic of their own
   * - Tile, run of the reset fixes
     - GDS and sign-off
     - fc1cc71 (22)
     - +18.7 (6)
     - 0.0 (6)
     - +1.1 (6)
     - 0
     - 0
     - 139.32 x 69.66 um
     - `Release runs <release.rst>`_, run of the reset fixes
   * - Top, write valids cleared by rst_n (not kept)
     - Global placement, diverged
     - 287ec59
     - \-
     - \-
     - \-
     - \-
     - \-
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, run of the reset fixes
   * - Top, run of the reset fixes
     - Global route, stopped in its repair
     - 7b1a9d2 (23)
     - \-
     - \-
     - \-
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, run of the reset fixes
   * - Top, placer step bound 1.02
     - Global route, stopped in its repair
     - 18e4b6f (24)
     - \-
     - \-
     - \-
     - 0
     - \-
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, second run of the reset fixes
   * - Top, AXI4 band of 45 um
     - GDS and sign-off
     - 2580b6a (25)
     - -10.3
     - -10.3
     - -1.0
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, second run of the reset fixes
   * - Top, branch feeds for late clock leaves
     - GDS and sign-off
     - 1f19635 (26)
     - +10.1
     - 0.0
     - +7.6
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, third run of the reset fixes
   * - Top, crowded clock leaves split
     - GDS and sign-off
     - 111d90a (27)
     - +24.8
     - 0.0
     - -2.8
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, fourth run of the reset fixes
   * - Top, repair round 3
     - GDS and sign-off
     - 8e487da (28)
     - +8.7
     - 0.0
     - +4.9
     - 0
     - 0
     - 632.45 x 200.07 um
     - `Release runs <release.rst>`_, fifth run of the reset fixes

The function runs that decided something are recorded in
`Mutation runs <mutants.rst>`_, `Virus toggle run <virus_toggle.rst>`_ and
`Write master round-trip run <axi_round_trip.rst>`_.

(1) The tile's RTL before its first commit, with ``TILE_BIN_COLS = 4``.
(2) The RTL of that commit, with the write master before its ready paths
    were restructured (commit dd8d874).
(3) A trial global route on the placed database.
(4) The flow of commit 1938c27 before its flow constraints, hold margin
    and layer adjustments. It was stopped in detailed routing.
(5) Global-route parasitics and propagated clocks, after repair.
(6) Sign-off's extracted parasitics, with the slow corner for setup and the
    fast corner for hold.
(7) The flow of commit fa861de with the region hooks of commit
    708939e given on make's command line. TNS over endpoints.
(8) A trial from synthesis to global route on two threads. TNS over
    endpoints.
(9) The tree stage alone, rerun on the third run's placed database on one
    thread.
(10) Placement parasitics and propagated clocks after the tree's repair;
     hold at the fast corner.
(11) Global-route parasitics and propagated clocks before the stage's
     repair, where the run was stopped.
(12) The flow's final report of the repaired variant, on the extracted
     wires of a layout that still held 736 router markers.
(13) The eighth top run's flow with that trial's scripts, not committed.
(14) The flow's final report of the base variant on its extracted wires.
(15) Sign-off's slack check on round 1's database, which still held 354
     router markers. The stage ran in a version that differs from that
     commit in two points named in the record.
(16) That commit's flow with the repair margins and the grant aim given on
     make's command line.
(17) That commit's flow with the scripts of the record, not committed as
     run; the record names the differences.
(18) Round 1 ran with the scripts of edf29a9, which that commit moves
     between files without a change; all three stages on 8 threads from the
     eighth top run's routed base.
(19) That commit's repair stages with the late-port step of 2b9a098 and an
     SDC, not committed, that gives the top's clock gates 10 ps more setup
     uncertainty; the flow's final report of the swapped variant, which
     reads with that margin. Its setup figure is that reading less the
     10 ps, not timed apart.
(20) The RTL of ac0fe70 with the link's accept flag registered, and for the
     second run also the tree scripts' nearby feeds, on side commits that
     the repository does not hold; the top from synthesis on 8 threads with
     the tile's results of the fourth run from a clean clone. The setup
     figures are those of the global route's repair at its end, with
     global-route parasitics and propagated clocks; TNS over endpoints.
(21) The repair chain, sign-off, project checks and hand-off on 8 threads
     from the tile and the routed base variant of the fourth run from a
     clean clone (1ef03ff), whose inputs that commit does not change; not a
     run from a clean clone. The sign-off, the checks and the hand-off ran
     again in the same build on 0259fc1, with SIGNOFF PASS at both levels.
(22) The tile flow ran in a fresh clone of fc1cc71 on 8 threads; its
     sign-off ran after the clone was brought to 8803a72, whose tile inputs
     are the same.
(23) The RTL and constraints of 8803a72; the flow on 8 threads with the
     tile of the same clone. Global route ended without overflow at
     684,941 um, and the repair after it failed to legalize six buffers
     (DPL-0036).
(24) The RTL and constraints of 8803a72 with the placer's step bound of
     1.02; the top from synthesis on 8 threads with the tile of the run of
     the reset fixes. Global route ended without overflow at 650,907 um, and
     the repair after it failed to legalize 128 buffers (DPL-0036).
(25) The same, with the AXI4 band of 45 um, from global placement on with
     the synthesis and floorplan of (24). The slack figures are the flow's
     final report of the threshold-swapped variant on its extracted wires;
     hold is the slow corner's reading, the worse of the two.
(26) The RTL and constraints of 3b71f35 with the clock tree scripts of
     1f19635, from the clock tree on, with the synthesis and placement of
     3b71f35 and the tile of (25). The slack figures are the flow's final
     report of the threshold-swapped variant; hold is the fast corner's
     reading, the worse of the two. Sign-off failed on register clock-pin
     slew at TT (62 pins) and on a pending row that nothing failed under.
(27) A fresh clone of 111d90a: the RTL and constraints of 3b71f35 with the
     flow of dbf9329, from synthesis, with the tile built in the same
     clone. The slack figures are the flow's final report of the
     threshold-swapped variant; hold is the fast corner's reading. Sign-off
     failed on that one hold path, at FF in both modes.
(28) The build of (27) up to its second repair round, then the third
     round of 8e487da and the threshold swaps, in the same clone. The
     slack figures are the flow's final report of the threshold-swapped
     variant; hold is the fast corner's reading. Sign-off passed at both
     levels.
