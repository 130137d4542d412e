=================
Top closure runs
=================

The closure runs take the top from the second release run's layout towards
sign-off by class: the clock tree and its skew, the broadcast and grant
wires into the tiles, and the margins of each repair stage. Every run starts
from the routed tile of the second release run (views of its routed
database, unchanged) and from the top's synthesis.

Eighth top run
==============

Changes
-------

Against the second release run the top has these changes:

- ``clk`` enters on the north edge beside ``cfg_clk`` (specification,
  section 13.4), reviewed as recorded in the design review, section 3;
- copy k of the broadcast register feeds the facing tiles k and k + 4
  (``vsw_bcast``), whose primitive pins lie at the same x on the spine's two
  edges, in place of the side-by-side tiles 2k and 2k + 1. The reason is the
  second release run's slew and flat timing reports: copies drove tiles up to
  188.5 um away from an INVx2, ``bc_data[1079]`` read 379.9 ps of slew, and
  flat timing read 86.5 ps worse than sign-off through the tile's view;
- each tile's four grant registers are placed beside its grant pins by
  query and held there through global placement;
- the tree scripts move every register that lies more than 25 um from its
  leaf buffer to a nearer leaf, take feeds from higher up only within 60 um,
  and the tree builder's leaves are BUFx8;
- the flow's margins are 25 ps for setup and 10 ps for hold, and the flow
  constraints limit transitions to 250 ps (specification, section 13.6).

Tried and reverted on the way
-----------------------------

The placement of the broadcast copies and grant registers took five
attempts, with the placer's messages listed below.

=============================================  =================================
Attempt                                        Result
=============================================  =================================
A region of its own for each tile's grant      GPL-0304, diverged at the first
registers (4 registers, 261 um²)               iteration; the placer set the
                                               region's target density to 0
One region a column for the copy and both      GPL-0307, divergence detected,
tiles' grant registers                         with routing inflation of +152%
Copies and grants placed under their pins      GPL-0305, diverged during
and held from the first placement, before      gradient descent
the pins are placed
The same, held from the main placement         routability overflow 1,252 at
                                               the placer's first routability
                                               pass against 808 in the
                                               release run, still 669 after 11
                                               passes; stopped
Grant registers held from the main placement,  converged; kept
copies left to the placer
=============================================  =================================

The copies need no hold: their two loads face each other at the same x, so
the placer puts each bit between them by wire length alone. Held in blocks
eight rows deep, their 208 input and 416 output wires crowded the placer's
routing estimate.

The clock tree took three trials on the same placement. With feeds limited
to 60 um, leaves and port registers that the builder clocked late could no
longer be moved up: port registers spread from 612.2 to 690.3 ps against a
mean of 626.6 ps, and hold repair with the 20 ps margin found 3,197
endpoints and stopped at the resizer's limit (``[ERROR RSZ-0060] Max buffer
count reached``). With feeds allowed within 150 um the port registers spread
from 569.4 to 665.2 ps and the free registers from 569.4 to 743.3 ps, so
the wider reach was not kept. The builder's register tree is only two
levels deep: each branch net drives up to 15 leaf buffers over about
170 um, and with BUFx24 leaves their inputs saw up to 132 ps at the slow
corner. BUFx8 leaves lowered that to 115 ps and the mean register arrival
from 614 to 592 ps, but the leaves still spread over about 95 ps. The hold
margin went back to 10 ps.

Figures up to global routing
----------------------------

The figures of the kept trial are listed below, with the release run's for
comparison. They are the flow's, at the slow corner for setup and the fast
corner for hold unless named.

=======================================  ==================  ==================
Figure                                   Seventh top run     Eighth top run
=======================================  ==================  ==================
Register mean after the tree, SS         733.0 ps            603.4 ps
Register mean after the tree, FF         426.2 ps            336.3 ps
Tile registers against the mean, SS      -54.9 to +25.8 ps   -3.9 to -0.3 ps
Free registers, SS                       703.0 to 805.7 ps   573.5 to 682.9 ps
Port registers, SS                       711.5 to 771.3 ps   580.8 to 666.6 ps
Registers moved to a nearer leaf         none                41 (24 beyond
                                                             25 um of any leaf)
Setup after the tree                     -4.8 ps             -5.6 ps
Hold after the tree, SS and FF           -2.5 and +7.9 ps    +3.9 and +8.5 ps
Hold buffers of the tree stage           2,563               4,962
Global route wire                        648,528 um          579,815 um
Global route overflow                    0                   0
Setup at global route, before repair     -78.0 ps            -100.5 ps
Setup at global route, after repair      -8.2 ps             -44.8 ps
=======================================  ==================  ==================

The column pairing cut the global route's wire by 68,700 um. Setup at global
route is now set by the allocation into the grant registers at the tiles'
pins, for example ``u_merge.bank_requests[27]`` to
``u_merge.tile_grant[15]`` at -43.0 ps: about 500 ps of allocation logic,
then 225 ps through seven buffers over about 250 um, captured by a leaf that
clocks the grant register 36 ps before the launching register. The wire that
flat timing saw on the grant's path into the tile now lies on this
register-to-register path, which the flow times and repairs.

A trial on the same placement clocked each tile's grant registers through a
buffer of their own, aimed 35 ps after the register mean, so that the
allocation's wire would borrow time from the short path into the tile. Three
tiles' grant registers came about 60 ps later than aimed, because their leaves
were already late. The tree stage then ended at +12.9 ps of setup with 3,155
hold buffers, against -5.6 ps and 4,962 without the trial, but global route
read -94.1 ps before its repair and -46.1 ps after, no better than the kept
run's -100.5 and -44.8 ps. The trial was not kept.

Routing and the base variant
----------------------------

Detailed routing ran on 8 threads beside other work and took 51 min, with
8,824, 1,543, 1,240, 54, 10, 9, 9 and 0 markers by pass. The base variant's
final report, on its extracted wires, is compared below with the release
run's.

=======================================  ==================  ==================
Figure                                   Seventh top run     Eighth top run
=======================================  ==================  ==================
Setup, SS                                -31.0 ps            -26.5 ps
Setup TNS, SS                            -154.1 ps           -108.7 ps
Hold, SS and FF                          -35.3 and -22.5 ps  -3.7 and -16.3 ps
Transitions over 250 ps, SS              not read            46, worst 317.5 ps
=======================================  ==================  ==================

The worst setup endpoints are the grant registers of ``u_tile3`` and
``u_tile7`` (-26.5 and -25.0 ps), the enable of broadcast copy 2's clock gate
(-15.8 ps), which the link register drives from the west edge across 380 um,
and a merge clock gate (-8.0 ps). No pin exceeds the 320 ps of sign-off in
the flow's reading, against 67 in the release run's sign-off.

Repair stage and sign-off
-------------------------

The repair stage on the routed top ran as in the release run (slew 10%,
setup 5 ps and hold 8 ps of margin, every signal wire routed again). The
tiles' clock pins lay within 13 ps of their target on the extracted wires,
and the stage found 86 slew misses (115 buffers), 14 setup endpoints and 106
hold endpoints (56 buffers), changed 271 cells and routed to 0 markers in
seven passes. The sign-off command then ran the checks that the repair
affects, and the project's flat timing check followed (``signoff run
signoff/vsw_top.toml --only slack,clocks,electrical,power,ir``, 10 threads,
and ``make check-flat``). The figures are compared below with the second
release run's.

=============================================  ===============  ===============
Figure                                         Seventh top run  Eighth top run
=============================================  ===============  ===============
Repaired variant, flow's setup at SS           -10.3 ps         -15.5 ps
Repaired variant, flow's hold at FF            -6.0 ps          +3.4 ps
Sign-off setup at SS                           -10.3 ps,        -15.5 ps,
                                               4 endpoints      2 endpoints
Sign-off hold                                  -6.0 ps at FF    +3.6 ps at FF
Pins over the 320 ps slew limit at SS          67               0
Register clock pins over 60 ps at TT           32, worst 126.0  26, worst 110.2
Port registers beyond 45.5 ps of their mean    2, 52.1 ps       2, 63.2 ps
Port-register mean at SS                       674.1 ps         540.2 ps
Flat timing, setup at SS                       -96.8 ps         -15.5 ps
Flat timing, hold at FF                        -6.0 ps          +3.6 ps
Static drop at the bumps, VDD and VSS          1.909%, 1.897%   1.37%, 1.45%
Power at virus activity                        111.85 mW        109.42 mW
=============================================  ===============  ===============

Flat timing now reads the same worst setup as sign-off through the tile's
views: the grant registers stand beside the pins they drive, so no tile input
sees the long, slow wire that the views' setup times did not cover. Across
a tile boundary the worst setup is -2.1 ps (``u_tile3/wo_bank[1]`` to a merge
clock gate) and the worst hold +4.7 ps. The electrical check passed, so its
pending row was removed. The drop fell by about a quarter: the second release
run's ten hot spots were rows of broadcast inverters packed beside the
tiles' edges (IR hot spots record), and the column pairing spread those drivers
over the four columns.

The project's checks on the repaired top pass: the floorplan targets on the
routed database (1,357 items), the scan flush through all 17 chains and
58,853 flops, and the SLVT share (tile 9.74%, top 4.77%, all levels 9.33%,
against 32%). They were run by their scripts on this run's databases.

Three kinds of miss remain. Two grant registers miss setup by up to 15.5 ps
on the allocation's wire. ``u_wcb.line_mask[37]`` and one other port
register are clocked 63.2 ps after their mean, and 26 register clock pins see
up to 110.2 ps at TT: ``u_drain.notify_valid[6]`` hangs on a leaf whose other
registers lie 57 um or more away. The tree scripts found 24 registers with
no leaf buffer within 25 um and left them on their leaves; such a register
needs a leaf buffer of its own, which the next run must add. The checks not
run here (drc, lvs, routing, equivalence and the rest) and a full ``make -k
signoff`` from a clean clone were not run on this flow.

A trial after the run gave the registers with no leaf within 25 um leaf
buffers of their own, one for each group of them within 25 um, fed from
their old leaf's feed. On the eighth run's placement the tree scripts added
six such buffers for 24 registers, the free registers then spread from 573.3
to 654.1 ps instead of 573.5 to 682.9 ps, and the port registers from 577.0
to 653.4 ps. The tree stage's setup, however, fell from -5.6 to -41.3 ps, at
``u_merge.tile_grant[15]``: the grant registers beside the tiles' pins are
among those registers, and without the long leaf wire their clock comes
earlier, which the allocation's wire into them cannot afford. The change was
not kept. It needs the grant registers clocked after the mean on purpose,
which the earlier trial of this record did without a gain at global route,
or a grant register that the allocation reaches in a cycle of its own.

Tree edits on the routed top
============================

The repair stage now edits the clock tree on the extracted wires of the
routed base variant before it repairs (specification, section 13.5, items 7
to 9). Both trials below start from the eighth top run's routed base variant
and the same tile; they differ only in the margins of the repair stage.

Cause
-----

The eighth run's remaining misses came from the tree's last level and from
the grant registers:

- Two repair buffers on the west branch (``wire13504`` and ``wire13506``)
  drove leaf and port-register buffers up to 80 um away. Their inputs saw up
  to 157.1 ps at the slow corner, and the ten leaves behind them ran about
  45 ps after the others.
- Leaf ``clkbuf_leaf_39_clk_regs`` carried ``u_drain.notify_valid[6]`` 70.7 um
  away, and ``clkbuf_leaf_34_clk_regs`` the grant registers of ``u_tile3``
  over 50 um away. Every register on such a leaf saw a slow edge, up to
  110.2 ps at TT.
- The grant registers beside the tiles' pins had +82 ps of setup slack or
  more on the paths out of them, into the tiles and the link unit, and as
  little as -15.5 ps on the allocation's wire into them.

Edits
-----

The stage added two repeaters ahead of twelve slow buffer inputs, moved 35
registers from twelve overloaded nets to buffers of their own, delayed to
their former arrival by up to four delay buffers, and clocked grant registers
later by one or two delay buffers each. The stage's log reads:

.. code-block:: text

   Slow buffer inputs: 2 repeaters
   Far sinks: 35 clock pins moved to 12 buffer copies
   Grant skew: 3 shifts of grant registers below 10 ps of setup slack
   ECO cells new, resized or moved: 292, nets with new guides: 498
   ECO routing markers left: 0

After the edits, the timer's incremental update had left stale required
times: ``sta::worst_slack`` read -1,065.6 ps at the output of a dummy load
of the tree while no path report showed a miss. The script now forces a full
timing update after each kind of edit.

First trial
-----------

The first trial kept the stage's margins of the eighth run (setup 5 ps,
hold 8 ps) and aimed the grant registers at 10 ps of setup slack. It routed
to 0 markers. Sign-off then ran ``signoff run signoff/vsw_top.toml -D
top_variant=eco2 --only slack,clocks,electrical,power,ir`` (4 threads).

=============================================  ===============  ===============
Figure                                         Eighth top run   First trial
=============================================  ===============  ===============
Sign-off setup at SS                           -15.5 ps,        -13.6 ps,
                                               2 endpoints      4 endpoints
Sign-off hold at FF                            +3.6 ps          -4.5 ps,
                                                                4 endpoints
Pins over the 320 ps slew limit at SS          0                0
Register clock pins over 60 ps at TT           26, worst 110.2  0, worst 49.6
Port registers beyond 45.5 ps of their mean    2, 63.2 ps (SS)  3, 68.4 ps (SS)
Static drop, VDD and VSS                       1.37%, 1.45%     1.37%, 1.45%
Power at virus activity                        109.42 mW        109.47 mW
=============================================  ===============  ===============

The clock pin slew is met with 10 ps to spare. Setup and hold drifted from
the stage's estimates to the extracted wires: ``u_merge.tile_grant[31]``,
which the edits had left above the 10 ps aim and so did not delay, read
-13.6 ps, and scan links into ``rst_core_n`` and ``u_merge.tile_grant[22]``,
repaired to +8 ps of hold, read -4.5 ps. The port register
``u_wcb.line_mask[37]``, the last register of scan chain 10 and so on a path
to ``scan_out[10]``, hangs on ``clkbuf_port_core_5`` behind one of the
repeaters. The repeater added 51.5 ps while the buffer's own delay fell from
107.9 to 61.7 ps, so the register stayed late (610.7 ps against a mean of
542.3 ps at SS). The repeaters do not move a port register that is late
because its whole branch is late.

Second trial
------------

The second trial raised the repair stage's margins to 10 ps for setup and
15 ps for hold and aimed the grant registers at 35 ps of setup slack, to
cover the drift that the first trial measured. Sign-off ran as for the
first trial (``-D top_variant=eco3``).

=============================================  ===============  ===============
Figure                                         First trial      Second trial
=============================================  ===============  ===============
Grant-register shifts                          3                19
Hold endpoints found by the repair             117              682
Hold buffers inserted                          69               236
Cells new, resized or moved                    292              930
Sign-off setup at SS                           -13.6 ps,        -7.5 ps,
                                               4 endpoints      2 endpoints
Sign-off hold at FF                            -4.5 ps,         -10.4 ps,
                                               4 endpoints      19 endpoints
Register clock pins over 60 ps at TT           0                0
Port registers beyond 45.5 ps of their mean    3, 68.4 ps (SS)  3, 70.1 ps (SS)
=============================================  ===============  ===============

Every grant register now meets setup. The two setup misses left are the
enable of broadcast copy 2's clock gate, which ``u_link_in.port_valid``
drives across the spine. Hold, however, drifted further: the repair put
236 hold buffers on 682 endpoints, and after every net was routed again
the write master's scan links and ``ptr_line_bin`` registers read up to
-10.4 ps. The second trial's settings were not kept, and the flow keeps
the first trial's. The next trial is the 35 ps grant aim with the first
trial's repair margins.

Port registers, kept wires and threshold swaps
==============================================

The runs below again start from the eighth top run's routed base variant
and its tile. They follow the three misses that the tree-edit trials left:
hold drift after the repair stage's rerouting, setup on a few paths, and
the port register ``u_wcb.line_mask[37]``.

Routing the base again without the tree's rule
----------------------------------------------

Routed again unchanged in a later session, the seventh run's base variant
gave 181 spacing markers between the supply rails and the tree's root nets,
which carry its non-default rule of double width and spacing (top routing
run). The eighth run's base variant was read into a session of its own, its
fillers removed, the rule taken off its 65 nets, and routed with nothing
changed and no wire taken off (``detailed_route`` alone, 6 threads). The
first pass found no marker and the router stopped there, after 13.5 min.
The markers therefore come from the rule, not from the wires.

Late port registers
-------------------

The repair stage now takes port registers more than 35 ps after their mean
at the slow corner off their net before any other tree edit, on the
extracted wires, and feeds each group from a net higher up the tree through
a repeater (specification, section 13.5, item 10). On the eighth run's base
it moved two groups:

.. code-block:: text

   Late port registers: 2 on clknet_port_core_5, 638.8 ps against a port mean of 586.4 ps, fed 1 levels above through clkbuf_port_clk_0_repeater: 585.9 ps
   Late port registers: 1 on clknet_port_core_16, 622.1 ps against a port mean of 586.4 ps, fed 1 levels above through clkbuf_port_clk_1_repeater: 572.7 ps

The same step run after the other edits, on their estimated wires, put no
port register more than 22.8 ps after the mean, where sign-off had read
68.4 ps, so it runs first.

Trials
------

Each trial ran the repair stage on 4 threads from the committed flow of
e7c2fec with the changes named, and then ``signoff run
signoff/vsw_top.toml -D top_variant=VARIANT --only
slack,clocks,electrical,power,ir``. The third trial is the 35 ps grant aim
with the first trial's margins (5 ps setup, 8 ps hold) and the late port
registers. Its first run, on 8 threads, routed to 0 markers but stopped in
its last commands: the repair script had been replaced in its checkout
while it ran, and OpenROAD reads a script as it runs it, so it has no
result. The run below is its rerun on 4 threads.

The fourth trial had the same edits and margins and routed only the nets
that the repair changed (657 cells, 533 nets), with the other wires kept
and the tree's rule taken off. The router stopped in its third pass with
``[ERROR DRT-1231] Pin u_bcast.g_copy\[2\].data_q\[138\]$_DFF_P_/SI does
not have access point``, on a pin that the repair had not touched. After
that cell's five nets lost their wires, the second attempt went from 2,599
markers to 67 in five passes and kept 67 to the twentieth (24 cut-spacing
on V5 and V3, 28 shorts, 15 others, around the new nets west of the
spine). That layout is not clean, and its timing was worse: kept wires do
not keep the edited clock nets, whose estimates had drifted.

=============================================  ============  ============  ============
Figure                                         First trial   Third trial   Fourth trial
=============================================  ============  ============  ============
Grant aim, late port registers                 10 ps, no     35 ps, yes    35 ps, yes
Wires routed again                             all           all           changed nets
Hold buffers of the repair                     69            70            70
Router markers left                            0             0             67
Sign-off setup at SS                           -13.6 ps,     -9.2 ps,      -17.5 ps,
                                               4 endpoints   5 endpoints   9 endpoints
Sign-off hold at FF                            -4.5 ps,      -9.3 ps,      -13.6 ps,
                                               4 endpoints   4 endpoints   45 endpoints
Register clock pins over 60 ps at TT           0, worst      0, worst      0, worst
                                               49.6 ps       49.7 ps       47.0 ps
Port registers beyond 45.5 ps of their mean    3, 68.4 ps    1, 54.0 ps    1, 56.3 ps
Static drop, VDD and VSS                       1.37%, 1.45%  1.37%, 1.45%  1.37%, 1.45%
=============================================  ============  ============  ============

The late-port step took ``u_wcb.line_mask[37]`` and its neighbour off the
late branch; one port register is left over the limit,
``u_wcb.line_mask[81]``, 54.0 ps after the mean, which the step's reading
on the extracted wires had put within 35 ps. The third trial's hold misses
are the scan link from ``u_merge.tile_grant[17]`` into
``u_merge.tile_grant[22]``: the grant shifts read hold at D only, and one
delay buffer of 22.9 ps went ahead of ``u_merge.tile_grant[27]`` for an
aim of 13.4 ps. The grant step now reads hold at the scan input too and
adds a buffer only while the shift with one more step stays within 5 ps
above the aim; a probe of the edits on the base variant (no routing) then
left ``u_merge.tile_grant[27]`` and ``[30]`` unshifted and the others
within their hold guard. No routed run has these two changes.

A fifth trial, the third with the unchanged clock nets' wires kept, was
ended by the system (exit 137) in its router's second pass while five flow
runs shared the machine, and has no result.

Second repair round
-------------------

A second round runs the repair stage again on the first round's final
database and extracted parasitics (``flow/vsw_top/top.mk``, variant
``eco_round2``), with the same margins and no tree edit. It destroys every
signal wire but keeps the wires of the clock nets that it leaves unchanged,
with the tree's rule taken off, so the tree's extracted arrivals stay as
they were. The fourth trial showed that kept wires alone do not route
clean; a second round with fresh signal wiring routes as the first does.

=============================================  ===================  ===================
Figure                                         On the first trial   On the third trial
=============================================  ===================  ===================
Setup endpoints found, hold endpoints found    7, 57                17, 69
Hold buffers inserted                          60                   72
Cells new, resized or moved                    95                   93
Clock nets kept                                439                  456
Router markers left                            0                    0
Sign-off setup at SS                           -6.2 ps,             +0.96 ps,
                                               2 endpoints          every endpoint met
Sign-off hold at FF                            +2.2 ps              +3.6 ps
Register clock pins over 60 ps at TT           0, worst 50.3 ps     0, worst 50.6 ps
Port registers beyond 45.5 ps of their mean    3, 66.5 ps           1, 52.4 ps
Static drop, VDD and VSS                       1.37%, 1.45%         1.37%, 1.45%
Power at virus activity                        109.5 mW             109.5 mW
=============================================  ===================  ===================

Both rounds ran on 6 and 5 threads; sign-off ran as for the trials (``-D
top_variant=r2a`` and ``r2b``). On the third trial the second round closes
setup and hold at every corner of both modes, and sign-off's slack check
passes with its pending row still in place (the check then asks for the
row's removal). The clock check still fails on ``u_wcb.line_mask[81]``
(52.4 ps against 45.5 ps). The checks not run here, drc, lvs, routing,
equivalence and the rest, were not run on these variants, and no ``make -k
signoff`` from a clean clone has run with the rounds.

Threshold swaps
---------------

ASAP7's LVT and SLVT flavours of a cell share their layout but the implant,
so a swap changes no wire and the extracted parasitics stay valid. A new
stage (``flow/lib/eco_vt.tcl``) reads a repaired variant's final database
and parasitics, swaps the logic cells on every path under 3 ps of setup
slack from LVT to SLVT where the hold slack through the cell keeps 10 ps,
then the SLVT cells on paths under 3 ps of hold slack back to LVT where
setup keeps 13 ps, and writes its own variant for the final report and GDS.
Registers, latches, clock gates and clock buffers keep their flavour.

On the first trial's repaired variant, the stage read setup -13.6 ps and
hold -4.5 ps at FF, the figures of sign-off, and swapped 42 cells in four
passes; setup then read +0.4 ps. Sign-off on that variant (``-D
top_variant=vt2``) read setup +0.38 ps at SS, every endpoint met, and hold
-4.5 ps at FF as before: the four hold misses are scan links from a
register's QN straight into the next SI, with no logic cell to swap. The
run's script lacked the full timing update after each pass, which its
final slack read needed (-770.8 ps stale where no path report showed a
miss), and the hold pass; a rerun with both made the same 42 swaps and read
the same slack, and its hold pass found no SLVT cell on the hold paths.

On the first trial's second round the stage swapped 17 cells and left the
flow's setup at -6.2 ps: the one path short of it ends at the enable of
broadcast copy 2's clock gate, whose logic cells were already SLVT. Its
sign-off was not run. The flow now ends with this stage (variant ``eco``)
after the two rounds; a full ``make top-final`` with the three stages has
not run.

The repair chain end to end
===========================

The three repair stages of ``flow/vsw_top/top.mk`` ran one after the other
on the eighth top run's routed base variant and its tile, on 8 threads, by
the stage commands of those rules (variants ``eco_round1``, ``eco_round2``
and ``eco``): round 1 with the scripts of commit edf29a9, which commit
c3a3c1f moves between files without a change, and round 2 and the
threshold swaps with those of c3a3c1f, whose second round takes late port
registers higher up the tree again (30 ps tolerance). Each stage was timed
by the flow's final report; the last variant then had its GDS, ``signoff
run signoff/vsw_top.toml`` with every check (``-D top_variant=eco``), ``make
check-flat`` on that sign-off's folder, and ``make checks`` on its final
database.

=============================================  ===============  ===============
Figure                                         Round 1          Round 2
=============================================  ===============  ===============
Clock nets kept with their wires               380              439
Late port register groups moved                2                3
Slew repairs (buffers)                         86 (115)         22 (23)
Hold endpoints found (buffers)                 116 (69)         92 (98)
Cells new, resized or moved                    301              140
Router markers left                            0                0
Time on 8 threads, with the report             31 min           41 min
=============================================  ===============  ===============

Round 1 alone read setup -14.2 ps at SS on 14 endpoints and hold -12.1 ps
at FF on 18 in sign-off (``--only slack,clocks,electrical,power,ir``), the
worst hold again the scan link from ``u_merge.tile_grant[17]`` into
``u_merge.tile_grant[22]``, neither of which the grant step had shifted.
The threshold swaps found setup -2.5 ps on round 2's extracted wires,
swapped 57 cells to SLVT in four passes, found no hold path to swap back,
and left +4.6 ps.

.. figure:: img/vsw_top_repair_chain.png
   :width: 100%

   The final variant of the repair chain (``scripts/layout_picture.tcl``).

Sign-off of the final variant:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 460 s
   OPEN  clocks       15 of 16 items passed, 661 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  drc          3 of 3 items passed, 3731 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL vsw_top (not signed off): 25 passed; failed: slack, levels, record; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Setup is +4.6 ps at SS and hold +5.0 ps at FF, every endpoint met in both
modes at every corner; the slack check fails only on its pending row,
which now covers nothing. The clock-pin slew is 48.4 ps at most at TT, no
pin misses the 320 ps limit, and the static drop is 1.373% on VDD and
1.455% on VSS at 109.55 mW. The other failures:

- clocks: ``u_wcb.line_mask[81]`` is clocked 53.7 ps after the port
  registers' mean at SS (606.1 against 552.4 ps), over the 45.5 ps of the
  specification; the other 407 port registers are within it.
- levels: the tile's sign-off folder that this run read was older than the
  checkout's ``rtl/vsw_bcast.sv``, whose file date the checkout had set; the
  tile was not signed off again in this run.
- record: the setup figure, +4.6 ps, lies outside 2% of release 1.0's
  -44.3 ps in ``runs/signoff.csv``, which keeps release 1.0's figures.

Flat timing passed in all four sessions: setup +4.6 ps at SS and hold
+4.2 ps at FF, with +25.3 ps of setup and +4.2 ps of hold across the tile
boundaries. The latency, reset and SLVT checks passed (top 4.86%, all
levels 9.34%). The scan flush and the routed floorplan check were not run
on this variant. The second round on the third trial, checked the same way
by ``make check-flat``, also passed (setup +1.0 ps, hold +3.6 ps).

Why one port register stays late
--------------------------------

The late-port step reads the group's new arrival right after it connects
the new buffer and repeater, and the timer then holds no parasitics for
the nets that the step creates: they get their placement estimate only at
the resizer's next repair. A probe of the final database read
``u_wcb.line_mask[81]`` at 643.3 ps on the extracted wires and at 658.3 ps
with every net estimated from placement, where the step had read 589.8 ps.
The register hangs 134 um west of the branch that feeds it; round 1 had
moved it the same way, and read 572.7 ps for what became 641.7 ps once
routed. The slew repair of round 1 also split that branch behind a
BUFx16f, because the repeater placed halfway had hung 67 um of wire on it.

Three changes were tried on round 1's final database and none is kept:

1. The repeater beside the feed's driver instead of halfway, so that the
   feed gains no long branch, and a group buffer of an earlier round left
   without loads removed with its repeater (variant ``eco_round2b``, 6
   threads, then sign-off as for the trials). The register read 65.0 ps
   from its mean, setup -1.8 ps on one grant register, hold +5.3 ps.
2. The touched nets estimated one by one with
   ``est::estimate_parasitic_net``: OpenROAD stopped with signal 11 in
   ``EstimateParasitics::computeAverageCutResistance`` at the first call,
   in the first round's step.
3. Every net estimated from placement for the step's readings, then the
   extracted parasitics read again: the step moved five groups (83
   registers, 37 to 47 ps late against a mean of 624.1 ps on those
   estimates), after which ``repair_design`` stopped with ``[ERROR
   EST-0104] inconsistent parasitics state``, also with the parasitics
   source set to placement again after the reading.

Sign-off reads the port registers' spread wider than the flow's timer
does: on the second-round trial's database the flow put
``u_wcb.line_mask[81]`` 40.7 ps after its port mean (601.2 ps, derated) and
sign-off 52.4 ps after its own (552.6 ps). With every derate set to 1 the
flow read 611.3 ps for that register and a mean of 572.6 ps, where sign-off
read 604.9 and 552.6 ps. The registers that the two means count, or their
weights, therefore differ; this was not traced further.

Small port-register groups on a nearby leaf
-------------------------------------------

A fourth change keeps new nets out of the reading: a late group of one or
two registers is moved to the nearest leaf net within 30 um whose
registers arrive within 10 ps of the port mean on the extracted wires
(``flow/vsw_top/eco_ports.tcl``), and a group buffer of an earlier round
left without loads is removed with its repeater. Larger groups are fed from
higher up the tree as before. The second round ran with it on round 1's
final database above (variant ``c4_round2``, 8 threads), then the threshold
swaps and ``signoff run ... --only slack,clocks,electrical,power,ir``:

.. code-block:: text

   Late port registers: 1 on clkbuf_port_clk_1_net, 641.7 ps against a port mean of 599.7 ps, moved to leaf net clkbuf_leaf_27_clk_regs_far_9_net whose registers arrive at 598.4 ps, 2 buffers without loads removed

=============================================  ===================  ===================
Figure                                         Second round above   Leaf rule
=============================================  ===================  ===================
Port registers beyond 45.5 ps of their mean    1, 53.7 ps           0, worst 37.9 ps
Sign-off setup at SS                           +4.6 ps              -2.9 ps, 1 endpoint
Sign-off hold at FF                            +5.0 ps              +5.9 ps
Register clock pins over 60 ps at TT           0, worst 48.4 ps     0, worst 48.5 ps
Cells swapped to SLVT                          57                   44
Static drop, VDD and VSS                       1.373%, 1.455%       1.372%, 1.455%
=============================================  ===================  ===================

The clock check now passes in full. The one setup miss runs from
``u_link_in.link_data[207]`` to the enable of broadcast copy 2's clock
gate across the spine, the path that the first trial's second round also
left; the threshold swaps found no cell to swap on it. ``make check-flat``
on this sign-off's folder failed on that path alone (func slow setup -2.9
ps); the other three sessions passed, with +22.7 ps of setup and +4.4 ps of
hold across the tile boundaries. The flow keeps the leaf rule, and the
slack and flat-timing rows of ``signoff/pending`` carry that miss. On this
variant only these checks ran, not drc, lvs or the rest, and no ``make -k
signoff`` from a clean clone has run.

The repair chain from a clean clone
-----------------------------------

``make -k signoff NUM_CORES=8 SIGNOFF_CORES=6`` ran from a fresh clone of
commit 1ef03ff (release runs, fourth run from a clean clone). Its base
variant came out as the eighth top run's, with the same 579,815 um of
global route, which indicates that the base of the earlier trials on 8
threads was rebuilt as it was; no other figure of the two was compared. The repair chain then ran with that commit's scripts, in which the
leaf rule also acts in the first round:

.. code-block:: text

   round 1: Late port registers: 2 on clknet_port_core_5, 638.8 ps against a port mean of 586.4 ps, fed 1 levels above through clkbuf_port_clk_0_repeater: 585.9 ps
   round 1: Late port registers: 1 on clknet_port_core_16, 622.1 ps against a port mean of 586.4 ps, moved to leaf net clkbuf_port_clk_0_net whose registers arrive at 585.9 ps, 1 buffers without loads removed
   round 2: Late port registers: 30 on clknet_port_core_6, 630.5 ps against a port mean of 599.4 ps, fed 3 levels above through clkbuf_port_clk_1_repeater: 587.3 ps
   round 2: Late port registers: 29 on clknet_port_core_7, 631.4 ps against a port mean of 599.4 ps, fed 3 levels above through clkbuf_port_clk_2_repeater: 586.6 ps
   threshold swaps: after slow setup WNS -4.1 ps TNS -4.1 ps hold WNS 14.7 ps

The second line shows a weakness of the leaf rule: the leaf net that it
chose, ``clkbuf_port_clk_0_net``, is the one that the first group's edit
had just made, so its 585.9 ps was read without parasitics, which is what
the rule is meant to avoid. The rule does not yet exclude nets made in the
same step.

The one endpoint left is again the enable of broadcast copy 2's clock gate:

.. code-block:: text

   Startpoint: u_link_in.link_data[207]$_DFF_P_
   Endpoint: u_bcast.g_copy[2].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
                         559.5  559.5   clock network delay (propagated)
        2    4.5   67.5   86.2  645.6 ^ u_link_in.link_data[207]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                  142.5   47.0 1176.9 ^ u_bcast.g_copy[2].u_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                         342.7 1251.7   clock network delay (propagated)
                                 -4.1   slack (VIOLATED)

The full sign-off of this variant (release runs, fourth run from a clean
clone) read the same -4.1 ps on that endpoint and passed every other check
but record: port registers within 39.3 ps of their mean, register clock
pins at 50.4 ps at most, hold +3.8 ps at FF, drop 1.372% and 1.455%. Flat
timing read -4.1 ps on that endpoint alone.

Its cause is in the structure, not in the repair: the gate sits above the
208 registers of its copy, so its clock arrives 216.8 ps before the
launching register's, and the enable runs from the link's valid register at
the west edge to the third column of tiles through ten cells, all of them
SLVT buffers and gates of strength 2 to 16. Sizing, buffering and
threshold swaps have left it between +4.6 and -4.1 ps in four chains.

Clock-gate margin in the repair (not kept)
------------------------------------------

A trial gave the repair stages 10 ps more setup margin at the clock gates:
an SDC read after the flow constraints set 37 ps of setup uncertainty, where
the functional constraints give 27 ps, on the clock pins of the top's 22
gates. It ran from the same base on 8 threads. Two findings on the tool:
uncertainty set on a pin for setup alone timed that pin's hold with none,
which the first attempt showed (on the base variant before repair, hold
WNS at SS read +1.5 ps where the chain reads -3.7 ps) and which a second
attempt, setting 8 ps of hold again, cured; and the pin's uncertainty also holds for every register below the gate,
since their clock passes through that pin (``u_drain.line_data[4]`` read 37
ps), so the margin covered the gated domains and not only the enables.

=============================================  ===================  ===================
Flow figure after the threshold swaps          Chain of 1ef03ff     With the gate margin
=============================================  ===================  ===================
Enable of broadcast copy 2's gate, slow        -4.1 ps              -14.0 ps read with
                                                                    the margin, so -4.0
                                                                    ps without it (not
                                                                    timed apart)
Setup TNS as the stage reads it, slow          -4.1 ps              -15.6 ps, with the
                                                                    margin
Cells swapped to SLVT                          45                   150
=============================================  ===================  ===================

The repair did not move the enable, so the margin is not kept, and its
constraints were not committed. The remaining ways are at the cause: the gate's place in the tree or the copy's
structure (an RTL change, which needs this report as its reason).
