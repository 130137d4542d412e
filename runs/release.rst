============
Release runs
============

``make -k signoff`` has run four times from a fresh clone, each time in an
empty folder with an empty home folder and only the tools' paths set. The
third run, on commit 30fe307, is release 1.0. It applied the release bars
(``SIGNOFF_FLAGS=--release``), under which an item on the pending list
fails instead of staying open. The fourth, on commit 1ef03ff, ran without
them and is not a release. Two later runs are recorded first: the run of
the reset fixes, which stopped at the top's global route, and the run on
the fourth clean run's base, which is the last database that signed off.

Run of the reset fixes
======================

This run did not finish and is not a release. It was to lay out and sign
off the RTL of commit 8803a72, whose tiles take the core reset from the
top's first reset stage, whose write master holds its valids low until the
core is out of reset, whose AXI4-Lite slave clears its access state while
``cfg_rst_n`` is low, and whose constraints derate the SRAMs' setup and hold
checks by 1.10. It ran in a fresh clone in an empty folder with an empty
home folder, on 8 threads (``SIGNOFF_CORES=4``). The tile was built while
the clone stood at fc1cc71, whose tile inputs no later commit changes, and
the clone was then brought forward for the top. Bench runs of other work and a
CI run shared the machine.

=====================================  ==========  ===========================
Part                                   Time        Result
=====================================  ==========  ===========================
Tile, synthesis to GDS, views          69 min      0 router markers
Tile sign-off (4 threads, 8803a72)     23 min      SIGNOFF PASS
Top on 287ec59, synthesis to global    21 min      GPL-0305, diverged
placement
Top on 7b1a9d2, synthesis to clock     12 min
tree
Top on 7b1a9d2, global route           11 min      DPL-0036 in the repair
=====================================  ==========  ===========================

The tile came out as in the release runs: its sign-off passed with 27
checks and the recorded figures (setup +18.7 ps at SS, hold +1.1 ps at FF,
7.31 mW, drop 0.187% on VDD and 0.168% on VSS, 0 router markers).

A first top run on 8803a72 placed and reached its clock tree. It was then
stopped by hand for commit 287ec59, which also cleared the write valids
with ``rst_n`` itself, so that they fall after the edge that first samples
it low. That puts a path from the ``rst_n`` pin on the west edge to the
valid flops on the east edge. Global placement of that netlist did not
converge:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 407.1459
   [INFO GPL-0042] Number of overflowed tiles: 157940 (40.57%)
   [INFO GPL-1012] Total routability artificial inflation: 3226.47 (+123.19%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Commit 7b1a9d2 took that change back, so the RTL is 8803a72's again. Its
placement repeated the first run's exactly (the same database checksums
from synthesis to detailed placement). The placer's first routability pass
read an overflow of 1,127.7, against 808 in the release run (top closure
runs), it reverted to its least congested iteration after a divergence
warning (GPL-0324), and it ended with 39.5% routability inflation. The
clock tree passed. Global route then finished without overflow, but with
684,941 um of wire against 579,815 um in the fourth run from a clean clone,
and the repair after it stopped the stage:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Rip-up and replace Failure:        6
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 121 DPL-0036

The stage was repeated on the clock tree's database with the failing
buffers listed. All six are buffers that the repair put into long wires
at y = 193.0 to 194.4 um, at the north end of the channels between the
upper row's tiles (x = 331.6 to 335.7 um, between ``u_tile1`` and
``u_tile2``, and 480.2 um, between ``u_tile2`` and ``u_tile3``), where the
channels' rows are 5.184 um wide and end at y = 194.67 um, for example:

.. code-block:: text

   wire18251 BUFx16f_ASAP7_75t_L at 335.34 194.4
     A from wire18252 at 331.56 155.25, Y to wire18250 at 480.168 156.06
   wire18257 BUFx12_ASAP7_75t_L at 331.56 193.86
     A from wire18258 at 187.056 152.28, Y to wire18256 at 331.56 194.4

These are chains of buffers on long nets that run along the upper row
between the channels, which the repair stacks at the channels' north
ends. The repair legalizes its buffers itself, within the stock reach of
500 sites and 100 rows (27 um), and found no free site in that part of
the channels. The top's routing script gives a reach of a tile's width and
height only to the flow's own legalization after the repair. In the fourth
run from a clean clone the same stage passed with the same scripts on a
placement whose global route was 15% shorter.

The top after its clock tree, the last database of this run, is shown in
``runs/img/vsw_top_reset_fixes_cts.png`` (drawn by
``scripts/layout_picture.tcl`` from ``4_cts.odb``). The six buffers lie at
the north ends of the two channels on either side of ``u_tile2``.

Two trials from synthesis on the same machine, thread count and tile
views then separated the causes. Without the SRAMs' check derate the RTL of
8803a72 placed as badly, so the constraint change is not the cause. The RTL
of fc1cc71 placed nearly as in the fourth run from a clean clone (579,764
um of global route against 579,815 um) and passed the global-route stage, so the small RTL change alone moved the placer to a
worse result. The table lists each trial by its commit; the first row is
the RTL and constraints before 8803a72.

========================  =================  ==========  ============  ============
Top from synthesis        First routability  Divergence  Global route  Repair after
                          overflow           warning                   global route
========================  =================  ==========  ============  ============
fc1cc71                   1,077.7            none        579,764 um    passed
8803a72, no check derate  1,151.7            GPL-0324    not run       not run
7b1a9d2, 8803a72's RTL    1,127.7            GPL-0324    684,941 um    DPL-0036
287ec59                   1,120.2            GPL-0305    \-            \-
========================  =================  ==========  ============  ============

Not run: the top's detailed routing, repair chain and sign-off, flat
timing, the project checks on final databases and the hand-off. No
database of this RTL exists, so the targets table and the integration notes
still give the figures of earlier runs, each with its run and commit.

Run on the fourth clean run's base
==================================

This run is not from a clean clone and is not a release. Commit fa18784
gives late clock-gate enables a copy of their logic in the first repair
round (top closure runs, clock-gate enables with logic of their own). It
changes no input of the tile or of the top's base variant, so the tile's
results, the tile's sign-off and the top's routed base variant were taken
from the build of the fourth run from a clean clone, and ``make
top-final``, ``signoff run signoff/vsw_top.toml``, the project checks and
``make handoff`` ran in a checkout of fa18784 on 8 threads
(``SIGNOFF_CORES=6`` for the checks). A CI run from a fresh clone of the
same commit shared the machine during the first round.

=====================================  ==========  ===========================
Part                                   Time        Result
=====================================  ==========  ===========================
Top, repair round 1 and its report     36 min      0 router markers
Top, repair round 2 and its report     36 min      0 router markers
Top, threshold swaps, report, GDS      11 min      19 cells to SLVT
Top sign-off (8 threads)               36 min      SIGNOFF FAIL (slack: the
                                                   pending row excused
                                                   nothing)
Project checks                         about 20    FLAT PASS; AXI FAIL, the
                                       min         listed miss
=====================================  ==========  ===========================

The top's sign-off passed 28 checks, among them the design rule check,
LVS, routing, equivalence, gate-level simulation, clocks, electrical, IR
drop and record. The slack check passed all 36 timing items and failed on
the 37th:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 404 s
         fail pending/*: nothing fails under the pending row vsw_top:slack: remove the row
   SIGNOFF FAIL vsw_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

=============================================  ===============  ===============
Figure                                         Fourth run       This run
=============================================  ===============  ===============
Sign-off setup at SS                           -4.1 ps,         +5.9 ps
                                               1 endpoint
Sign-off hold at FF                            +3.8 ps          +6.2 ps
Register clock pins over 60 ps at TT           0, worst 50.4    0, worst 50.3
Port registers beyond 45.5 ps of their mean    0, worst 39.3    0, worst 40.8
Static drop at the bumps, VDD and VSS          1.372%, 1.455%   1.372%, 1.455%
Power at virus activity                        109.52 mW        109.5 mW
Flat timing, setup at SS                       -4.1 ps          +5.9 ps
Flat timing, hold at FF                        +3.8 ps          +6.1 ps
=============================================  ===============  ===============

Flat timing passed in both modes at both corners; across the tile
boundaries setup was at least +16.8 ps and hold at least +7.1 ps. The other
project checks gave what the fourth run gave: latency, reset, SLVT share,
floorplan at both levels, scan flush at both levels and toggle rate passed,
and the write master's round trip failed as its listed miss. ``make
handoff`` wrote the hand-off folder for commit fa18784 with the top's
verdict above.

The pending rows of the top's slack and of flat timing were then removed
(commit 2ea10af), the record was written from this build (commit 0259fc1,
``signoff run --only placement,routing,power,slack --record``, whose four
checks passed), and ``make -k signoff NUM_CORES=8 SIGNOFF_CORES=8`` ran in
the same build on commit 0259fc1, with every database up to date, so that
only the sign-off, the project checks and the hand-off ran again:

.. code-block:: text

   SIGNOFF PASS vsw_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 422 s
   PASS  clocks       16 of 16 items passed, 574 s
   PASS  drc          3 of 3 items passed, 2172 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vsw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project checks gave the same results as on fa18784: flat timing
passed (func slow setup +5.9 ps, func fast hold +6.1 ps), latency, reset,
SLVT share, floorplan at both levels, scan flush at both levels and toggle
rate passed, and the write master's round trip failed as its listed miss.
``make handoff`` wrote 34 files (385,772,042 bytes) with both verdicts
SIGNOFF PASS and the commit as
``0259fc1370369716aee6daf02a11e8873d56fee4`` without a ``-dirty`` mark.
Make then stopped with errors (exit status 2), as the round-trip check's
failure requires. The whole rerun took 62 min.

The lock check found no locked limits beside this checkout's folder, as in
the clean runs; the floorplan and toggle checks' own bad-input targets are
not part of ``make signoff``.

Fourth run from a clean clone
=============================

``make -k signoff NUM_CORES=8 SIGNOFF_CORES=6`` ran from a fresh clone of
commit 1ef03ff, on a machine that held no earlier result. The thread counts
were fixed. A trial of the repair stages (top closure runs, clock-gate
margin in the repair) shared the machine on 8 threads from the base
variant's end to the threshold swaps, so the wall times are those of a
shared machine.

=====================================  ==========  ===========================
Part                                   Time        Result
=====================================  ==========  ===========================
Tile, synthesis to GDS                 55 min      0 router markers
Tile sign-off                          11 min      SIGNOFF PASS
Tile views, one corner per session     1 min       LEF and three Liberty views
Top, synthesis to placement            6 min
Top, clock tree                        6 min
Top, global route and repair           16 min      no overflow, 579,815 um
Top, detailed routing                  45 min      0 router markers
Top, fill, GDS and final report        6 min
Top, repair round 1 and its report     37 min      0 router markers
Top, repair round 2 and its report     50 min      0 router markers
Top, threshold swaps, report, GDS      16 min
Top sign-off                           51 min      SIGNOFF FAIL (record; slack
                                                   open)
Project checks                         17 min      FLAT and AXI FAIL, the rest
                                                   passed
Top views, hand-off folder             13 min      both levels' views
Whole run                              5 h 29 min  make stopped with errors
=====================================  ==========  ===========================

The tile came out as in the release runs, and its sign-off passed with 27
checks, setup +18.7 ps at SS and hold +1.1 ps at FF. The top's base variant
came out as the eighth top run's (the same 579,815 um of global route), and
the repair chain of that commit ran on it (top closure runs, the repair
chain from a clean clone). The top's sign-off:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 506 s
         fail setup/func/SS: -0.00408 ns (at least 0), u_link_in.link_data[207]$_DFF_P_/QN to u_bcast.g_copy[2].u_gate.u_icg/ENA; 1 of 9755 endpoints miss, by 0.00408 ns in all
   PASS  clocks       16 of 16 items passed, 722 s
   PASS  drc          3 of 3 items passed, 3067 s
   FAIL  record       16 of 17 items passed, 0 s
         fail setup_slack_ns: -0.00408, recorded as -0.044343 (within 0.0182)
   SIGNOFF FAIL vsw_top (not signed off): 27 passed; failed: record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check passed, among them LVS, routing, equivalence, gate-level
simulation, electrical and IR drop. The record check failed because
``runs/signoff.csv`` still held release 1.0's figures; in the same clone's
build, ``signoff run signoff/vsw_top.toml --only placement,routing,power,slack
--record`` then wrote this run's figures to it, and they are now committed.

=============================================  ===============  ===============
Figure                                         Release 1.0      Fourth run
=============================================  ===============  ===============
Sign-off setup at SS                           -44.3 ps,        -4.1 ps,
                                               8 endpoints      1 endpoint
Sign-off hold                                  +4.7 ps at FF    +3.8 ps at FF
Pins over the 320 ps slew limit                0                0, worst 240.4
Register clock pins over 60 ps at TT           19, worst 109.3  0, worst 50.4
Port registers beyond 45.5 ps of their mean    3, 59.0 ps       0, worst 39.3
Static drop at the bumps, VDD and VSS          1.371%, 1.454%   1.372%, 1.455%
Power at virus activity                        109.42 mW        109.52 mW
Flat timing, setup at SS                       -44.3 ps         -4.1 ps
Flat timing, hold at FF                        +4.7 ps          +3.8 ps
=============================================  ===============  ===============

The routed top of this run is shown in
``runs/img/vsw_top_fourth_clean_run.png``. The one setup miss is the
enable of broadcast copy 2's clock gate, which
``signoff/pending`` lists (``vsw_top:slack``), so the slack check stays
open rather than failing; its cause is recorded in the top closure runs.

The project's checks on the final databases, each with its bad input:

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Word latency                           PASS, 12 cycles, limit 16
Control outputs after reset            PASS, 10 outputs known
SLVT share                             PASS, at most 9.74% at every level
Floorplan, pins, scan stitching        PASS at both levels (857 and 1,357
                                       items)
Scan flush, tile                       PASS, 4 chains, 6,900 flops
Scan flush, top                        PASS, 17 chains, 58,853 flops
Flat timing                            FAIL, func slow -4.1 ps, 1 endpoint;
                                       the other three sessions pass; across
                                       the tiles' boundaries setup at least
                                       +8.9 ps, hold at least +5.4 ps
Virus toggle rate                      PASS, 1.913 times the workload's
Write master at a 128-cycle round      FAIL, 0.9846 beats per cycle, the
trip                                   listed miss
=====================================  =====================================

``make handoff`` then wrote ``build/handoff`` from the databases that
sign-off judged: its manifest lists 34 files (385,814,001 bytes) with size,
SHA-256 and run, both verdicts as above, and the commit as
``1ef03ff363be187700bec9a5ca85cf77efd5e5d0`` without a ``-dirty`` mark.
Make then stopped with errors, as the failed flat-timing and round-trip
checks and the top's verdict require.

Not run or not judged in this run: the lock check found no locked limits
beside the clone's folder; the floorplan and toggle checks' own bad-input
targets are not part of ``make signoff``.

Third release run: release 1.0
==============================

``make -k signoff NUM_CORES=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--release``
ran from a fresh clone of commit 30fe307. It rebuilt both levels from the
RTL to GDS, ran ``signoff run --release`` on each, the project's checks on
the final databases, and wrote the hand-off folder. The thread counts were
fixed. Trials of the repair stage on the eighth top run's databases (top
closure runs, tree edits on the routed top) shared the machine on four
threads, so the wall times below are those of a shared machine.

=====================================  ==========  ===========================
Part                                   Time        Result
=====================================  ==========  ===========================
Tile, synthesis to GDS                 54 min      0 router markers
Tile sign-off                          8 min       SIGNOFF PASS
Tile views, one corner per session     1 min       LEF and three Liberty views
Top, synthesis to placement            5 min
Top, clock tree                        6 min
Top, global route and repair           15 min      no overflow
Top, detailed routing                  32 min      0 router markers
Top, fill, GDS and final report        6 min
Top, repair stage                      33 min      0 router markers
Top, repaired variant's report, GDS    6 min
Top sign-off                           38 min      SIGNOFF FAIL
Project checks                         24 min      FLAT and AXI FAIL, the rest
                                                   passed
Top views, hand-off folder             16 min      both levels' views
Whole run                              4 h 4 min   make stopped with errors
=====================================  ==========  ===========================

Tile
----

The tile came out as in the second release run. Its sign-off with the
release bars passed with 27 checks: setup +18.7 ps at SS, hold +1.1 ps at
FF, 33,220 cells after synthesis, 7.31 mW on the virus workload and a
static drop of 0.187% on VDD and 0.168% on VSS.

.. code-block:: text

   SIGNOFF PASS vsw_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top
---

The top was built by the flow of the eighth top run (commit 6d209d1 and the
tree scripts' cleanup of a51a6fb), at 11 threads where the eighth run's
stages had run at 8. The clock tree and routing differ with the thread
count, and the release reads worse than the eighth run on setup and slew.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 456 s
         fail setup/func/SS: -0.044343 ns (at least 0), u_merge.bank_requests[26]$_SDFF_PN0_/QN to u_merge.tile_grant[15]$_SDFF_PN0_/D; 8 of 9755 endpoints miss, by 0.1392 ns in all
   FAIL  clocks       11 of 16 items passed, 676 s
         fail port_skew/func/SS/clk: 0.058953 ns (at most 0.04545), u_wcb.line_mask[37]$_SDFF_PP0_/CLK at 0.5991, mean 0.5402; 3 of 408 port registers over
         fail slew/func/TT: 109.3 ps (at most 60), u_bcast.g_copy[2].data_q[58]$_DFF_P_/CLK; 19 of 3653 pins over
   PASS  drc          3 of 3 items passed, 2257 s
   FAIL  record       13 of 17 items passed, 0 s
   SIGNOFF FAIL vsw_top (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars the two pending items fail rather than stay open.
The record check failed because ``runs/signoff.csv`` still held the second
release run's figures (setup -10.3 ps, 111.76 mW, 596,670 um of wire); the
release's figures were then written to it in the same clone by ``signoff run
signoff/vsw_top.toml --only placement,routing,power,slack --record``. The figures are compared with the eighth top run.

=============================================  ===============  ===============
Figure                                         Eighth top run   Release 1.0
=============================================  ===============  ===============
Sign-off setup at SS                           -15.5 ps,        -44.3 ps,
                                               2 endpoints      8 endpoints
Sign-off hold                                  +3.6 ps at FF    +4.7 ps at FF
Pins over the 320 ps slew limit at SS          0                0
Register clock pins over 60 ps at TT           26, worst 110.2  19, worst 109.3
Port registers beyond 45.5 ps of their mean    2, 63.2 ps       3, 59.0 ps
Static drop at the bumps, VDD and VSS          1.371%, 1.454%   1.371%, 1.454%
Power at virus activity                        109.42 mW        109.42 mW
Flat timing, setup at SS                       -15.5 ps         -44.3 ps
Flat timing, hold at FF                        +3.6 ps          +4.7 ps
=============================================  ===============  ===============

The worst setup path is again the allocation's wire into the grant
registers beside the tiles' pins, here into ``u_tile3``'s. The slew misses
are the long leaf wires to distant registers, and the port-register miss is
``u_wcb.line_mask[37]``, the last register of scan chain 10. These are the
three items that the tree edits of the repair stage address after the
release (top closure runs, tree edits on the routed top). The routed top is
shown in ``runs/img/vsw_top_release_1_0.png``.

Checks
------

The project's checks ran on the final databases of both levels, each with
its bad input in the same run.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Word latency                           PASS, 12 cycles, limit 16
Control outputs after reset            PASS, 10 outputs known
SLVT share                             PASS, tile 9.74%, top 5.03%, all 9.35%
Floorplan, pins, scan stitching        PASS at both levels
Scan flush, tile                       PASS, 4 chains, 6,900 flops
Scan flush, top                        PASS, 17 chains, 58,853 flops
Flat timing                            FAIL, func slow -44.3 ps, 8
                                       endpoints; the other three sessions
                                       pass
Virus toggle rate                      PASS, 1.913 times the workload's
Write master at a 128-cycle round      FAIL, 0.9846 beats per cycle, the
trip                                   listed miss
Drop maps                              drawn, tile 0.187% and 0.168%, top
                                       1.371% and 1.454%
=====================================  =====================================

Flat timing reads the same worst setup as sign-off through the tile's views.
Across the tile boundaries setup is at least +7.1 ps and hold at least
+3.2 ps. The hot-spot script (IR hot spots record) found no hot spot at
either level on this run's sign-off. The sum of both levels' drops at 1.25
times the virus power is 1.95% on VDD and 2.03% on VSS (scaled).

Hand-off
--------

``make handoff`` wrote ``build/handoff`` from the databases that sign-off
judged: GDS, netlist, SPEF, LEF, Liberty for each corner and SDC for each
mode of both levels, the drop maps and voltage files of both sign-off runs,
and the virus and workload vectors with SAIF from the final netlists. Its
manifest lists its 34 files with size, SHA-256 and run, and both
verdicts. The manifest names the commit as ``30fe307...-dirty``: the drop
maps target writes the top's pictures into ``runs/img`` of the clone before
the hand-off reads the commit, so the clone's tree differed from the commit
in those two pictures. They are the pictures now committed in
``runs/img``.

Not run or not judged
---------------------

- Sign-off found no locked limits beside the clone's folder, so its lock
  check was not applicable in this run, as in the earlier release runs.
- The floorplan and toggle checks' own bad-input targets are not part of
  ``make signoff`` and were not tried here.

Second release run
==================

The run was made in two parts. The first, ``make top-finish
NUM_CORES=14`` on a fresh clone of commit 388a9c3, built the tile, its
views and the top's base variant. The clone was then moved to commit
a82ff1b, whose changes since 388a9c3 are the repair stage's routing
(commit 9c812ee), the tile's own bench and documents, none of them an
input of the part already built. ``make -k signoff NUM_CORES=14
SIGNOFF_CORES=14`` then found that part up to date and went on from the
tile's sign-off. The thread counts were fixed, so other work on the
machine changed only the wall times. During the first part it also ran the
stock flow's gcd example on one thread, mutation runs of the tile's bench
on four and a CI dry run at low priority. During the second it ran short
reads of the finished databases and, for its last 25 minutes, one trial
of the repair stage on 8 threads (`Top routing run <top_route.rst>`_, seventh top
run).

The table lists each part of the run with its wall time.

=====================================  ==========  ===========================
Part                                   Time        Result
=====================================  ==========  ===========================
Tile, synthesis to GDS                 45 min      0 router markers
Tile views, one corner per session     1 min       LEF and three Liberty views
Top, synthesis to placement            6 min
Top, clock tree                        4 min
Top, global route and repair           7 min       no overflow
Top, detailed routing                  26 min      0 router markers
Top, fill, GDS and final report        8 min
Tile sign-off                          11 min      SIGNOFF PASS
Top, repair stage                      33 min      0 router markers
Top, repaired variant's report, GDS    7 min
Top sign-off                           34 min      SIGNOFF FAIL
Project checks                         26 min      FLAT FAIL, the rest passed
Top views, hand-off folder             2 min       both levels' views
Whole run                              3 h 30 min  make stopped with errors
=====================================  ==========  ===========================

Tile
----

The tile came out as in the first release run and the sixth top run.
Detailed routing passed through the same marker counts (11,878, 1,284, 927,
21, 3, 3 and 0), and its full ``signoff run`` passed with 27 checks, setup
+18.7 ps at SS, hold +1.1 ps at FF and 7.31 mW on the virus workload.

.. code-block:: text

   SIGNOFF PASS vsw_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top
---

This is the seventh top run. Its flow figures and the cause of its slew
misses are in the `Top routing run <top_route.rst>`_. The full ``signoff
run`` on the repaired variant ended as below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2042 s
   PASS  lvs          7 of 7 items passed, 806 s
   PASS  routing      6 of 6 items passed, 961 s
   OPEN  slack        33 of 36 items passed, 398 s
         fail setup/func/SS: -0.010343 ns (at least 0), u_merge.tile_grant[29]$_SDFF_PN0_/QN to u_tile7/wo_grant[1]; 4 of 9755 endpoints miss
         fail hold/func/FF: -0.006001 ns (at least 0), u_drain.read_mask[1]$_DFF_P_/QN to u_drain.line_strb[7]$_DFF_P_/D; 1 of 9772 endpoints miss
   OPEN  clocks       13 of 16 items passed, 602 s
   OPEN  electrical   7 of 13 items passed, 397 s
   FAIL  ir           2 of 3 items passed, 1036 s
         fail pending/*: nothing fails under the pending row vsw_top:ir: remove the row
   FAIL  record       16 of 17 items passed, 0 s
         fail setup_slack_ns: -0.010343, recorded as -0.037663 (within 0.0182)
   SIGNOFF FAIL vsw_top (not signed off): 24 passed; failed: ir, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The static drop now meets its limit, at 1.909% on VDD and 1.897% on VSS
against 2.0%, with the 5 um bump mesh of commit 0cb20f9. The ir check
failed only because its pending row still stood, and the row has been
removed. The record check failed on the new setup slack. The slack
figures were recorded afterwards in the same clone with ``signoff run
signoff/vsw_top.toml --only slack --record``, which wrote setup -10.3 ps
and hold -6.0 ps to ``runs/signoff.csv``. The open items are compared with
the fifth top run below.

=========================  ===============================  ===============================
Check                      Fifth top run                    Second release run
=========================  ===============================  ===============================
Setup at SS                -37.7 ps, 12 endpoints           -10.3 ps, 4 endpoints
Hold                       passes                           -6.0 ps at FF, 1 endpoint
Register clock pin slew    173.4 ps at TT, 44 pins          126.0 ps at TT, 32 pins
Port-register skew         51.7 ps, 6 registers             52.1 ps, 2 registers
Slew limit, SS             19 pins, worst 360 ps            67 pins, worst 379.9 ps
Static drop                2.32% VDD, 2.27% VSS             1.909% VDD, 1.897% VSS
Flat timing, setup         -93.4 ps, 170 endpoints          -96.8 ps, 213 endpoints
=========================  ===============================  ===============================

The worst setup path still starts at the merge's grant flops, now into
``u_tile7``. The tile clock setter took ``u_tile7`` from 479.1 to 460.3 ps,
and the path that was worst in the fifth run, into ``u_tile3``, no longer
misses. The hold miss and the new slew misses come from routing every net
again after the repair, which moved slack and slew by more than the
stage's margins of 8 ps and 10%. The routed top is shown in
``runs/img/vsw_top_routed.png`` and its drop maps in ``runs/img``.

Checks
------

The project's checks ran on the final databases of both levels. The
latency, reset, SLVT, scan and flat timing checks were also seen to reject
their bad inputs in the same run. ``make signoff`` does not call the
floorplan and toggle checks' own bad-input targets, so those two were not
tried on a bad input here.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Word latency                           PASS, 12 cycles, limit 16
Control outputs after reset            PASS, 10 outputs known
SLVT share                             PASS, tile 9.74%, top 2.74%, all 9.21%
Floorplan, pins, scan stitching        PASS, tile 857 items, top 1,357 items
Scan flush, tile                       PASS, 4 chains, 6,900 flops
Scan flush, top                        PASS, 17 chains, 58,853 flops
Flat timing                            FAIL, see below
Virus toggle rate                      PASS, 1.913 times the workload's
Drop maps                              drawn, tile 0.187% and 0.168%, top
                                       1.909% and 1.897%
=====================================  =====================================

Flat timing reads setup at -96.8 ps over 213 endpoints at the slow corner,
from ``u_merge.tile_grant[29]`` into ``u_tile7``'s output-queue data
flops, 86.5 ps worse than sign-off through the tile's view from the same
flop. The views' single setup values are taken at a sharp edge, and the
grant wires into the tiles are long, so the views stay optimistic there.
Hold reads -6.0 ps at the fast corner in both modes at the same endpoint
as sign-off, and at least +5.1 ps across the tile boundaries. The shift
session at the slow corner passes.

Not run or not judged
---------------------

- Sign-off found no locked limits beside the clone's folder, so its lock
  check was not applicable in this run, as in the first.
- The tile's own bench counts toward the tile's mutation figure in this
  run but not at a release, where the tile's draw stands at 28 of 30.
- The hand-off views of the top were written from the repaired variant,
  one corner per session, and were not read back by another tool.

First release run
=================

``make -k signoff`` ran from a fresh clone of commit c7a0058 in an
empty folder, with an empty home folder and only the tools' paths set, as
``make -k signoff NUM_CORES=14 SIGNOFF_CORES=14``. It rebuilt both levels
from the RTL to GDS, ran ``signoff run`` on each, the project's checks on
the final databases, and wrote the hand-off views. Trials of later flow
changes shared the machine on one or two threads.

A first attempt with ``make -j2`` was stopped within a minute, because the
stock flow then ran its synthesis step twice at once into the same files.

Stages
------

The table lists each part of the run with its wall time.

=====================================  ==========  ===========================
Part                                   Time        Result
=====================================  ==========  ===========================
Tile, synthesis to GDS                 1 h 47 min  0 router markers
Tile sign-off                          16 min      SIGNOFF PASS
Tile views, one corner per session     3 min       LEF and three Liberty views
Top, synthesis to placement            14 min
Top, clock tree                        6 min
Top, global route and repair           34 min      no overflow
Top, detailed routing                  74 min      0 router markers
Top, fill, GDS and final report        9 min
Top sign-off                           42 min      SIGNOFF FAIL
Project checks                         18 min      FLAT FAIL, the rest passed
Top views, hand-off folder             2 min       both levels' views
Whole run                              5 h 29 min  make stopped with errors
=====================================  ==========  ===========================

Tile
----

The tile came out as in its second routing run. Detailed routing passed
through the same marker counts (11,878, 1,284, 927, 21, 3, 3 and 0), and
sign-off read the same figures: setup +18.7 ps at the slow corner, hold
+1.1 ps at the fast corner, 33,220 cells after synthesis and 7.31 mW on
the virus workload. Its sign-off run passed with 27 checks.

Top
---

This is the fourth top run, and the first with the spine bands for the link
and AXI4 registers and with the scan inputs' functional budgets in the
flow's constraints. Detailed routing ended with no marker after nine passes
(11,611, 2,056, 1,656, 84, 11, 7, 7, 2 and 0). The flow's final report reads
setup -170.3 ps (TNS -858.6 ps) at the slow corner and hold -2.1 ps slow and
-4.0 ps fast, with 25,630 standard cells.

The top's full ``signoff run`` ended in SIGNOFF FAIL with 24 checks passed,
among them the design rule check on the 269 windows that it drew, the
traced LVS, routing, equivalence, crossings, structure and mutants. The
port-register skew now passes at every corner. The virus workload draws
111.6 mW. Four checks stay open on items that ``signoff/pending`` lists,
and the record check failed because the figures differ from those of the
third top run in ``runs/signoff.csv``, which this run did not rewrite.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -179.7 ps at SS, 40 endpoints, -905.2 ps in all, worst
       ``scan_in[15]`` to ``u_tile7/scan_in[2]``; hold -0.3 ps at SS and
       -4.0 ps at FF
     - The scan inputs stand in the middle channel, up to 300 um from the
       outer tiles, against the half-cycle budget of functional mode. The
       hold misses are scan links.
   * - clocks
     - clock pin slew 106.5 ps at TT on 10 register pins
       (``u_drain.notify_valid[6]``), against 60 ps
     - Long leaf wires. The tiles' clock pins, which the check does not
       count, see up to 288 ps.
   * - electrical
     - 288 pins over the 320 ps slew limit at SS, worst 404 ps
     - Repaired last on global-route parasitics.
   * - ir
     - 2.97% on VDD and 3.53% on VSS at the bumps, against 2.0%
     - Worst in the spine's bottom rows near x = 219 um.

The setup misses at the slow corner fall into the groups below.

================================================  =========  ==========
Path group                                        Endpoints  Worst
================================================  =========  ==========
``scan_in`` to ``u_tile7/scan_in``                2          -179.7 ps
``u_drain.read_row`` to ``u_drain.read_mask``     6          -48.8 ps
``scan_in`` to ``u_tile3/scan_in``                2          -46.4 ps
``u_cfg.write_word`` to the pointer SRAM          26         -36.6 ps
``u_merge.tile_grant`` to ``u_tile3/wo_grant``    2          -34.5 ps
``m_axi_awready`` to ``u_axi_wr.awaddr_q``        1          -8.9 ps
``u_drain.read_row`` to ``u_drain.line_data``     1          -2.1 ps
================================================  =========  ==========

The routed top is shown in ``runs/img/vsw_top_routed_release.png``.

Checks
------

The project's checks ran on the final databases of both levels. Each
check that passed below was also seen to reject its bad input in the same
run.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Word latency                           PASS, 12 cycles, limit 16
Control outputs after reset            PASS, 10 outputs known
SLVT share                             PASS, tile 9.74%, top 3.09%, all 9.22%
Floorplan, pins, scan stitching        PASS, tile 857 items, top 1,357 items
Scan flush, tile                       PASS, 4 chains, 6,900 flops
Scan flush, top                        PASS, 17 chains, 58,853 flops
Flat timing                            FAIL, see below
=====================================  =====================================

Flat timing reads the scan input into ``u_tile7`` at -281.9 ps over 193
endpoints at the slow corner, because it also sees the tile's own wire from
its pin to the first scan flop, and hold at -0.3 ps slow and -4.0 ps fast
over 56 endpoints. Across the tile boundaries hold stays at +6.7 ps or
more. The shift sessions meet setup.

The recipe of ``signoff-checks`` stopped at the failing flat timing, so the
toggle check and the drop maps did not run within ``make signoff``. Each
group of checks now runs whatever an earlier one returned. Both were run by
hand afterwards in the same clone (``make check-toggle ir-maps``): the
virus run toggles each flop 1.913 times as often as the workload, against
at least 1.5, and the drop maps in ``runs/img`` were drawn from this run's
sign-off, with the tile at 0.187% on VDD and 0.168% on VSS and the top at
2.967% and 3.529%.

Not run or not judged
---------------------

- Sign-off found no locked limits beside the clone's folder, so its lock
  check was not applicable in this run. It passed in the tile's full
  sign-off run in the working copy (tile routing run, second run).
- The floorplan check's make target ran the top's last flow step again
  after sign-off, which merged the top's GDS anew. Sign-off had read the
  merge made at the end of the flow. Both merges read the same inputs, but
  the two files were not compared.
- The trials of the clock tree, grid and pin changes made after commit
  c7a0058 are recorded in the `Top routing run <top_route.rst>`_; none of
  them is part of this run.
