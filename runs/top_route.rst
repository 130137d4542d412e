=================
Top routing run
=================

The top went through scan insertion, the clock tree and global routing, and
into detailed routing, on the flow of commit 1938c27 (``NUM_CORES`` 4, then
10 for detailed routing). The tiles entered as views written from the
globally routed tile with estimated wires, because the routed tile came
later. Its outline and pins equal the routed tile's. Detailed routing was
stopped before it converged, so the top has no GDS and no sign-off run yet.

Scan and clock tree
===================

The die measures 632.45 x 200.07 um around the tile's new outline. The flow
replaced the top's 3,653 flops by SDFHx1 before the floorplan and
stitched 17 chains after the first global placement. Chains 0 to 15 pass two
chains of their tile and then 221 or 222 spine flops, and chain 16 holds the
115 ``cfg_clk`` flops. The floorplan check walks every chain on the placed
database.

The tree builder read each tile's insertion delay from the views (292 ps at
the slow corner) and delayed the top's register tree to match it. The SRAM
clock pins were taken off the tree before it was built and fed from the
register tree after, 40 ps ahead of the registers' mean. Setup and hold were
repaired after the tree with the port delays read again against the mean
register arrival. Hold repair inserted 3,812 buffers. Setup missed by 59.5 ps,
on the link port's state registers.

Global routing and the worst path
=================================

Global routing ended with no overflow after 10 extra iterations and 594,275 um
of wire. The stage took
64 minutes, most of it in repair. Setup then missed by 144.0 ps over 179
endpoints, and hold by 19.2 ps after repair. The worst path at the clock tree
stage shows the cause:

.. code-block:: text

   766.0  766.0   clock network delay (propagated)    reference register
   410.0 1176.0 v input external delay
   110.3 1317.4 v place10839/Y (BUFx12f_ASAP7_75t_SL)
    60.9 1378.3 v _18622_/Y (AND3x1_ASAP7_75t_SL)
   ...
          1553.3 ^ u_link_in.state[1]$_SDFFE_PN0P_/D
   639.9 1548.9   clock network delay (propagated)    capture register
   -60.5   slack (VIOLATED)

The input delay counts from the register nearest the mean clock arrival
(766 ps), while the link port's state registers are clocked 126 ps earlier,
and the 5% derates act on the whole 700 ps of latency on both sides. The
port registers must be balanced to the mean arrival, which the sign-off's
clock check also asks, before the port paths can close. A long wire from the
pin to the link logic adds 110 ps.

Detailed routing ended its first pass with 14,307 markers and was stopped
at 60% of its second pass with 8,172, after 55 minutes on 10 threads. The
following were also seen in scratch runs of the same flow and are open:

- Six AXI B-channel port registers at the east end are clocked about 140 ps
  late behind two clock-repair buffers.
- About 740 nets are routed around the tiles through the die's edge margins,
  because the spine around the SRAM columns has few horizontal tracks left.
- ``scan_en`` reaching about 3,650 scan-enable pins misses the functional
  clock after routing in the flow's own constraints, which is not a sign-off
  path but costs repair effort.

The top has to be run again on the routed tile's views. Their clock-tree
latency is 260 ps at the slow corner, 32 ps below the views used here.

Second top run
==============

The second run took the top from synthesis to GDS on the flow of commits
47994c3 and bac2c18 (``NUM_CORES`` 6). Its floorplan and placement read the
views of the placed tile of the tile's second routing run, and its tree and
every later stage the views of that tile after its own tree, with estimated
wires. The routed tile's views came later and serve the sign-off run.

The clock-tree stage now moves every register on a port path that arrives
more than 15 ps from the register mean onto a buffer of its own, fed from
the leaf behind delay buffers or from up to four levels above it. It moved
217 registers in 32 groups. At the slow corner 26 groups landed within
10 ps of the mean and five within 20 ps, while one group of seven stayed
86 ps late, having no earlier feed within four buffer levels. The stock repair then kept only 15 of about 800
hold buffers and left the fast corner at -86.6 ps, on scan links from the
gated branches to free registers that a repair buffer at the far end of a
long leaf wire clocks late. A second hold pass, which may cost setup,
inserted 585 buffers. The balancing also left one leaf buffer driving
nothing, which the clock-tree stage removes from the next run on (commit
f70707f).

=====================================  ==============  ==============
Figure                                 First run       Second run
=====================================  ==============  ==============
Setup WNS after the tree               -59.5 ps        -31.1 ps
Hold WNS after the tree, fast          \-              +9.2 ps
Hold buffers after the tree            3,812           600
Setup WNS at global route              -144.0 ps       -89.8 ps
Hold WNS at global route               -19.2 ps        -1.5 ps
Hold buffers added at global route     \-              781
Global route overflow                  0               0
Global route wire length               594,275 um      594,280 um
=====================================  ==============  ==============

The worst setup path at global route still ends at ``u_link_in.state[1]``.
Its register is now clocked at the mean, but the 5% derates act on the
whole 750 ps of clock latency on both sides of a port path, and the input
delay takes half the period, so the long wire from the link's pins to the
spine logic no longer fits. The same holds for the AXI4 write ready path into
``u_axi_wr.awaddr_q``. The latency follows from the tile's own insertion
delay and the trunk across the 632 um die.

Detailed routing ran its first five passes with 14,028, 2,856, 2,508, 296
and 67 markers in 2 h 6 min, then held 49 through passes 5 to 7. In the
router's report after pass 5, all 50 markers touch a supply net: 42 on M3,
spacing and shorts between signal wires and VSS or VDD inside the spine
(x 225 to 390 um, y 86 to 121 um), and 8 on M7, where pins on the die's north and south edges (for example
``s_axil_rdata[25]`` and ``scan_in[11]``) stand beside a VDD strap. The
ninth pass, the router's first on stubborn tiles, had reached 20% after
20 minutes and 26 GB, and was stopped. The top therefore has no routed
database, GDS or sign-off run from this run.

The M3 markers lie under the M7 straps: those at x = 236.59, 242.06 and
247.54 um lie within 0.2 um of the left edge of a VSS strap.
The top's core grid joins the M2 rails straight to the M7 straps, so every
crossing in the spine is a stack of vias with a pad on each of M3 to M6,
where the tile joins its rails to M5 first. The next run needs an
intermediate strap layer in the top's core grid, and pins kept clear of the
M7 straps.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:s_axil_rdata[25] net:VDD
           bbox = (336.8560, 199.9250) - (336.8960, 200.0700) on Layer M7
   violation type: Short
           srcs: net:_00113_ net:VSS
           bbox = (242.0640, 90.1630) - (242.0820, 90.1970) on Layer M3

The scan flush (``make check-scan-top``) was run on a netlist written from
the globally routed database. All 17 chains shift, chain 16 through its 115
``cfg_clk`` flops, but chains 0 to 15 measure 3,450 flops each, which are
their two tile chains alone:

.. code-block:: text

   scan flops 58853, in passing chains 55315, unscanned flops 0
   miss: the chains hold 55315 flops and the netlist 58853 scan flops
   SCAN FAIL: 1 miss on vsw_top

The netlist stitches each chain's 221 or 222 spine flops after its tile
chains (``scan_out[0]`` traces back through ``u_bcast.g_copy[0].data_q``),
so in the simulation the spine segment adds no cycle. The cause lies in
the written netlist, not in the layout. The stitch script moves each port
``scan_out[c]`` from the net that the RTL gave it (the tile's last scan
output) to the last spine flop, and that net keeps the port's name. Verilog
then reads it as the port, which the tile and the output buffer both drive.
With those 16 nets renamed in a scratch session on the same database, the
written netlist passes:

.. code-block:: text

   scan flops 58853, in passing chains 58853, unscanned flops 0
   SCAN PASS: 17 chains of vsw_top shift all 58853 scan flops

Chains 0 to 15 hold 3,671 or 3,672 flops. The stitch script now renames
such a net (``scan_out_0_link`` and so on), which takes effect from the
next top run.

Third top run
=============

The third run took the top from synthesis to GDS and a full sign-off run on
the flow of commit fa861de (``NUM_CORES`` 8), with the SLVT fillers of
commit feacca6 added when filling first stopped on DPL-0050. Every stage read
the views of the routed tile of the tile's second routing run.

The core grid now joins the spine's M2 rails to M5 straps, and those through
M6 straps to the M7 straps, 10.8 um apart, and the M7 straps end at the core.
Detailed routing then converged in five passes (8,178, 901, 587, 11 and 0
markers) in 82 minutes on 8 threads, against 49 markers left after eight
passes and 2 h 6 min before. Nothing marked touched a supply net. Global
routing took 14 minutes. The routed layout is shown in
``runs/img/vsw_top_routed.png``.

=====================================  ==============  ==============
Figure                                 Second run      Third run
=====================================  ==============  ==============
Setup WNS after the tree               -31.1 ps        -30.3 ps
Hold WNS after the tree, fast          +9.2 ps         +6.0 ps
Setup WNS at global route              -89.8 ps        -78.6 ps
Setup endpoints missed, global route   \-              140
Hold WNS at global route               -1.5 ps         -11.3 ps
Global route wire length               594,280 um      589,736 um
Detailed routing markers at the end    49 (stopped)    0
Standard cells after routing           \-              23,941
=====================================  ==============  ==============

The flow's final report on the extracted parasitics reads setup -54.7 ps
(TNS -1,960.5 ps) at the slow corner and hold -25.5 ps at the fast corner
and -44.7 ps at the slow one. Every hold miss runs from ``prim_data`` to
``u_link_in.link_data``, whose registers sit behind the link's port clock
gate. That branch arrives about 60 ps after the register mean at the slow
corner, which the port-register balancing does not correct behind a gate:

.. code-block:: text

   442.9  442.9   clock network delay (propagated)     (reference register)
     0.0  442.9 v input external delay
          532.7 v u_link_in.link_data[134]$_DFF_P_/D
   546.4  546.4   clock network delay (propagated)     (capture register)
          -25.5   slack (VIOLATED)

The scan flush (``make check-scan-top``) passes on the final netlist: all
17 chains shift, with 58,853 scan flops.

Port registers held at their pin edges
======================================

At the third run's global route, the worst setup paths ran from
``prim_valid`` on the west edge to ``u_link_in.state`` and from
``m_axi_awready`` and ``m_axi_wready`` on the east edge to the AXI4 master's
registers. The placer had drawn both units to the middle of the spine, next
to the broadcast and the buffer SRAMs: the link's registers stood at x = 208
to 278 um and half of the AXI4 master's near x = 384 um, and the wire from
the pin alone took 105 to 115 ps of a budget that the derates on 730 ps of
clock latency already cut to about 400 ps.

A trial on the same floorplan held the registers of ``u_link_in`` and
``u_axi_wr`` to bands of the spine 80 um and 110 um wide at their pin edges
during global placement (``flow/vsw_top/regions.tcl``), and lifted the bands
before legalization (``flow/vsw_top/regions_release.tcl``). The detailed
placer treats every region as a fence that keeps other cells out, and failed
first on 637 buffers and gates inside the bands, hence the release. The
trial ran on 4 threads with the hooks given on make's command line.

=====================================  ==============  ==============
Figure at global route                 Third run       Trial
=====================================  ==============  ==============
Link registers, median x               240 um          84 um
AXI4 master registers, median x        384 um          522 um
Setup WNS                              -78.6 ps        -130.0 ps
Setup endpoints missed                 140             8
Setup TNS at endpoints                 -7,359.6 ps     -464.2 ps
Hold WNS                               -11.3 ps        -7.8 ps
Wire length                            589,736 um      656,176 um
=====================================  ==============  ==============

Every port path of the link and the AXI4 master met. The eight misses left
run from ``u_merge.tile_grant`` to ``wo_grant`` of ``u_tile3`` and
``u_tile2``: with the link at the west edge, the merge stage moved about
60 um west, 300 um from the pins of the eastern upper tiles, whose
``wo_grant`` inputs carry a 206 ps setup time in the tile's view. Detailed
routing of the trial was stopped in its first pass to free the cores for
the third run's repair, so the trial has no routed database. The next run
needs the bands together with a register for ``wo_grant`` near each tile
column or a shorter path inside the tile.

Sign-off of the third run
-------------------------

The full ``signoff run signoff/vsw_top.toml --record`` on the third run's
database took 81 minutes on 8 cores and ended in SIGNOFF FAIL with 23 checks
passed. The design rule deck passed on the 269 of 1,344 windows that it drew
(sign-off leaves 18 rules that stock blocks also break unjudged), as did
the traced LVS, the routing, grid and macro checks, equivalence, the bench
and mutants. The virus workload draws 111.4 mW. The failed checks are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Figure
     - Cause and next step
   * - structure
     - 7 constant outputs, 4 unread inputs
     - By design (line-aligned write addresses, OKAY or SLVERR responses,
       whole-register access). Listed under ``[[allow]]`` since.
   * - crossings
     - 1,401 crossings between ``clk`` and ``cfg_clk`` without an entry
     - The two clocks keep a fixed phase, which ``related_clocks`` now
       declares.
   * - slack
     - setup -132.9 ps at SS, 128 endpoints, -2,945 ps in all, worst
       ``scan_in[7]`` to ``u_tile3/scan_in[2]``; hold -40.5 ps at SS,
       -21.0 ps at TT, -20.0 ps at FF, from ``prim_data`` to
       ``u_link_in.link_data``
     - The flow's constraints gave the scan inputs the whole cycle, so
       repair never buffered their wires (fixed in commit d1070f6). The hold
       misses follow from the late port clock gate branch.
   * - clocks
     - port registers up to 69.5 ps from the mean at SS (213 of 411 over
       45.5 ps); clock pin slew 109 ps at TT on 28 pins
       (``u_merge.bank_requests``)
     - The balancing moves a port register only within its own branch.
       Behind the link's port clock gate the whole subtree arrives about
       60 ps late, and ``u_axi_wr.b_resp_q[0]`` stays 69.5 ps late.
   * - electrical
     - 204 pins over the 320 ps slew limit at SS (worst 438 ps,
       ``_18329_/Y``), one output at 23.6 fF against 23.04 fF
     - Repaired last on global-route parasitics. A repair on the extracted
       wires is needed.
   * - ir
     - 3.06% on VDD and 3.05% on VSS at the bumps, against 2.0%
     - Hot spots lie in the rows at the spine's edges and between the
       buffer SRAMs, 5 to 9 um from the nearest M6 strap (the map in
       ``runs/img`` now shows the release run). The next grid needs the M5
       and M6 straps at the tile's 5.4 um pitch, with a pair at each spine
       edge.

With the structure entries and ``related_clocks`` added, a run of
``signoff run --only structure,crossings`` on the same database passed both
checks. The top's views were written from this database, one corner per session,
and the hand-off folder was filled from it (``make handoff`` with both levels'
views already built).

Flat timing (``make check-flat``) on both levels' sign-off parasitics
fails in every session. It reads the same misses as sign-off, 16 ps worse on
the scan input path, and finds hold inside ``u_tile3`` at -0.3 ps at the
fast corner, against +1.1 ps for the tile alone, within the 4 to 6 ps by
which hold inside a block can read worse in flat timing:

.. code-block:: text

   func-slow: fail
     setup  WNS    -148.8 ps, TNS      -3290.3 ps, 131 endpoints failing
     hold   WNS     -40.6 ps, TNS       -700.2 ps, 59 endpoints failing
   func-fast: fail
     hold   WNS     -19.9 ps, TNS       -219.0 ps, 39 endpoints failing

Hold repair on the routed top
=============================

The hold misses of the third run were repaired on its routed database as a
stage of its own (``flow/lib/eco.tcl``, ``make top-eco``, flow variant
``eco``, 6 threads). The stage reads the routed top with its extracted
parasitics at both corners, removes the fillers, repairs hold with an 8 ps
margin, legalizes only the new and resized cells, destroys the wires of
every net on a changed cell and routes them again, then fills. The stock
final report and GDS steps of the variant follow.

Hold repair found 186 endpoints and changed or added 225 cells, so 450 nets
were routed again. Detailed routing still works over the whole die: its
passes ended with 509, 220, 214, 2 and 0 markers in 79 minutes, the first
taking 31 of them while the sign-off run shared the machine.

=====================================  ==============  ==============
Figure, flow's final report            Third run       After repair
=====================================  ==============  ==============
Setup WNS, slow                        -54.7 ps        -54.0 ps
Setup TNS, slow                        -1,960.5 ps     -2,429.0 ps
Hold WNS, slow                         -44.7 ps        -8.3 ps
Hold WNS, fast                         -25.5 ps        -0.4 ps
Detailed routing markers               0               0
=====================================  ==============  ==============

The repair reads the flow's constraints, in which ``scan_en`` is free, and
the margin was not reached at every endpoint (RSZ-0064). Sign-off was run on
the repaired top only for its parasitics, slack, electrical, clock, routing
and LVS checks (``-D top_variant=eco``, ``--only``); the full run, with DRC
and drop, stands on the third run's database. Hold now passes at the
typical and fast corners and misses by 9.6 ps at two slow-corner endpoints,
while setup, the clock checks and the slew misses stay as they were:

.. code-block:: text

   fail setup/func/SS: -0.13348 ns (at least 0), scan_in[7] to u_tile3/scan_in[2]; 131 of 9775 endpoints miss
   fail hold/func/SS: -0.009605 ns (at least 0), prim_data[207] to u_link_in.link_data[207]$_DFF_P_/D; 2 of 9775 endpoints miss
   fail slew/func/SS: 204 pins over; worst _18329_/Y 0.4382 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.069355 ns (at most 0.04545), u_axi_wr.b_resp_q[0]$_DFF_P_/CLK; 213 of 411 port registers over
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed

The stage is not yet part of ``top-final``, so ``make signoff`` still signs
off the base variant. A repair of the slew misses on the extracted wires
(``repair_design``) belongs in the same stage.

Changes for the next run, judged before routing
===============================================

The following changes were judged on the third run's databases, or on
trials of the whole flow up to global route, with one or two threads beside
the release run. None has been through detailed routing or sign-off yet.

Clock tree
----------

The tree stage was run again on the third run's placed database
(``do-4_1_cts``), first with the flow as it stood and then with three
changes in ``flow/vsw_top/cts.tcl`` and ``flow/vsw_top/config.mk``. Clock
gates whose registers lie more than 10 ps from the register mean are fed
from higher in the tree or behind delay buffers. Each tile's clock pin gets
a buffer beside it, fed from its leaf directly or behind up to six delay
buffers, aimed at the register mean less the tile's insertion delay. Macro
leaves of the tree builder hold at most two sinks within 30 um, where before
up to four tiles shared a leaf across 279 um. With one sink a leaf, the
builder crashed (signal 11 in ``writeClockNetsToDb``).

The table gives the balance report at the slow corner, taken before the
tree's repair, and the slack after it, on estimated wires.

=====================================  ==============  ==============
Figure after the tree                  Before          After
=====================================  ==============  ==============
Register mean, slow                    746.3 ps        760.2 ps
Gated branches against the mean        -44.1..+53.2    -18.7..+3.6
Tiles against the mean                 -82.6..-26.3    -5.6..+9.3
SRAMs against the mean                 -55.9..-26.0    -44.0..-27.7
Port registers moved                   204             80
Setup WNS, slow                        -104.0 ps       -18.5 ps
Setup TNS, slow                        -1,627.7 ps     -93.6 ps
Hold WNS, slow and fast                +1.8, +6.0 ps   +1.0, +8.1 ps
Hold buffers inserted                  4,024           5,031
=====================================  ==============  ==============

The SRAMs are aimed 40 ps ahead of the mean and the tiles at the mean. A
run with the gate balance and the macro leaves but without the tile buffers
read -112.6 ps (TNS -725.7 ps), so most of the gain in WNS comes from the
tiles: the top's paths into them had paid for the tiles' early clock. The
hold buffers rose by a quarter, and where they went was not analysed. The free branch still spreads
from 700.7 to 862.3 ps at the slow corner.

Trials of the whole flow to global route
-----------------------------------------

The release run's top gives the flow of commit c7a0058 (spine bands, scan
input budgets, the builder's own macro tree). Three trials from synthesis
to global route on two threads followed, each on the top of that flow plus
the changes named. Figures are the flow's, at the slow corner, after the
tree on estimated wires and at global route before and after its repair.

===========================  ============  ============  ============  ============
Figure                       Release run   New tree,     New tree      New tree,
                                           5.4 um grid                 scan pins
                                                                       by column
===========================  ============  ============  ============  ============
Setup WNS after the tree     -57.7 ps      -32.0 ps      -60.0 ps      -10.7 ps
Setup TNS after the tree     -410.1 ps     -134.2 ps     -386.4 ps     -139.3 ps
Global route wire            652,168 um    702,947 um    646,704 um    678,429 um
WNS before repair            -380.7 ps     -403.8 ps     -212.4 ps     -446.2 ps
Endpoints missed before      186           1,114         257           343
WNS after repair             -263.5 ps     stopped       -211.9 ps     -377.7 ps
Endpoints missed after       13            \-            147           305
Endpoint TNS after repair    -1,057.4 ps   \-            -8,083.6 ps   -25,206.4 ps
===========================  ============  ============  ============  ============

The trial with the 5.4 um grid was stopped in its repair, which stood at
-233.3 ps after 2,345 passes. In the trial with the new tree alone, the
misses at global route were, by group: the scan inputs of ``u_tile3``,
``u_tile7``, ``u_tile0`` and ``u_tile4`` (-305.0 to -134.9 ps, the scan
pins standing in the middle channel), ``wo_grant`` of the eastern tiles
(to -79.7 ps), ``u_link_in.state`` (-59.4 ps) and 128 bits of
``u_axi_wr.m_axi_wdata`` (to -55.9 ps), whose registers the AXI4 band holds
at the east edge, far from the buffer SRAMs. Moving each tile's scan inputs
under its column met the scan paths after the tree but made global route
worse, so it was reverted. The results swing more from trial to trial
than the changes alone explain, so these comparisons judge them only
coarsely.
The new tree is kept for the sign-off's clock checks (tile clock pins, port
registers behind gates), which these figures do not measure, and it has
not yet been routed.

Power grid
----------

The core's M5 and M6 straps were moved from 10.8 um to the tile's 5.4 um
pitch, with the M6 pattern centred on the spine, and the SRAMs' own straps
were made twice as dense (``flow/vsw_top/pdn.tcl``). Both grids were built
on the third run's placed database and compared by the flow's own drop
analysis, with the typical views, default activity and sources at the bump
feed points. The tiles' typical views carry no power, so the analysis saw
25.8 mW against the 111.4 mW of the virus run, and the figures compare the
grids only.

=====================================  ==============  ==============
Worst static drop                      10.8 um grid    5.4 um grid
=====================================  ==============  ==============
VDD, anywhere                          13.84 mV        11.07 mV
VSS, anywhere                          15.04 mV        11.49 mV
VDD, rows at the spine's bottom edge   12.4 mV         7.0 mV
VDD, spine interior                    13.6 mV         9.6 mV
VDD, channels between the SRAMs        10.5 mV         9.9 mV
Supply shapes on M5, M6 track length   3%, 6%          6%, 13%
=====================================  ==============  ==============

``check_power_grid`` found every shape of both nets connected. The drop
between the SRAMs barely moved.

A trial of the whole flow with this grid, from synthesis to global route
on two threads, read setup -511.0 ps over 1,114 endpoints at global route,
against -32.0 ps after the tree on estimated wires. The global router took
the net of ``u_tile3/wo_valid`` from the tile's south edge east along M4,
up M3 past the tile to the die's top margin and back down, about 330 um,
where the third run and the spine region trial had left it straight down
into the spine. The grid was therefore reverted to the 10.8 um straps. A second
trial with the old grid and the new clock tree (below) routed that net
straight down again, with 646,704 um of wire against 702,947 um, so the
grid, not the tile's new clock buffers under the same pin, caused the
detours. A denser grid must keep the band under the tiles' pins clear.

Slew repair in the ECO stage
----------------------------

``flow/lib/eco.tcl`` now runs ``repair_design`` with a 10% slew and
capacitance margin on the extracted wires before the hold repair. The
repair part alone was run on the third run's final database, without
routing: it found the 204 slew violations that sign-off reports, resized
184 cells and inserted 5 buffers, and the hold repair then added 224
buffers. Sixteen slew violations and hold of +8.3 ps slow and +8.0 ps fast
remained, on estimated wires for the changed nets.

Fifth top run
=============

The fifth run took the top from synthesis to GDS with ``make top-final``
(12 threads) on the flow of commit 122e061, and signed off its repaired
variant with ``signoff run signoff/vsw_top.toml --record`` (10 threads) on
commit 8fa7275. Every stage read the views of the tile's second routing run,
whose database the release run rebuilt byte for byte. Against the release
run it has four changes:

- the scan inputs' setup paths are false in functional mode, with a proof in
  the flat timing check (``constraints/vsw_top_func.sdc``), and their
  functional crossing is listed as static (``signoff/vsw_top.toml``);
- the clock tree of the changes above: clock gates and tiles balanced to the
  register mean, a buffer at each tile's clock pin, macro leaves of at most
  two sinks;
- one more M6 pair of the core grid along each edge of the spine, 1 um
  inside its first and last full-width rows (``flow/vsw_top/pdn.tcl``);
- ``top-final`` now ends in the repair stage on the routed database (flow
  variant ``eco``), which repairs slew and capacitance, then setup with a
  5 ps margin, then hold with an 8 ps margin.

Figures at the slow corner, hold at the fast corner unless named. Those up
to the base variant's final report are the flow's.

=====================================  ==================================
Stage                                  Fifth run
=====================================  ==================================
Setup after the tree (estimated)       -24.9 ps, TNS -67.6 ps
Hold after the tree (estimated)        -4.0 ps slow, +9.1 ps fast
Hold buffers of the tree stage         3,973
Global route, before its repair        -137.4 ps over 203 endpoints
Global route, after its repair         -22.0 ps, TNS -26.0 ps
Global route wire, time                648,024 um, 16.5 min
Detailed route markers by pass         10,104, 1,643, 1,153, 14, 7, 7, 0
Detailed route time                    68.6 min on 12 threads
Base variant, final report             setup -59.1 ps (TNS -454.4 ps);
                                       hold -12.0 ps slow, -18.5 ps fast
Repair stage: slew and capacitance     331 pins; 133 cells resized,
                                       51 buffers
Repair stage: setup                    15 cells resized (9 to a faster
                                       threshold), 6 buffers; -40.1 ps
                                       estimated
Repair stage: hold                     203 endpoints, 181 buffers
Repair stage: routing                  430 cells new, resized or moved,
                                       849 nets routed again; markers
                                       4,292, 346, 296, 4, 0
Repair stage, time                     67 min on 10 threads, report and
                                       GDS included
Repaired variant, final report         setup -37.7 ps (TNS -104.9 ps);
                                       hold +8.9 ps slow, +0.6 ps fast
=====================================  ==================================

The sign-off run on the repaired variant ended in SIGNOFF FAIL with 24
checks passed. The design rule deck passed on the 269 windows it drew, as
did LVS, routing, equivalence, crossings (with the scan inputs' static
entry), structure, the bench and mutants. Timing is as follows.

=====================================  ==================================
Sign-off figure                        Fifth run, repaired variant
=====================================  ==================================
Setup, functional, SS                  -37.7 ps, 12 of 9,755 endpoints,
                                       -101 ps in all
Setup, functional, TT and FF           +88.2 ps, +134.2 ps
Setup, shift, SS                       +6,371 ps
Hold, SS, TT, FF (both modes)          +8.9 ps, +12.6 ps, +0.6 ps
Slew limit at SS                       19 pins over, worst 360 ps
Clock pin slew at TT                   44 of 3,653 pins over 60 ps,
                                       worst 173.4 ps
Port-register skew at SS               6 of 406 over 45.5 ps, worst
                                       51.7 ps
Cell area, wire                        3,388.3 um2, 596,670 um
Excepted endpoints                     17 (the scan inputs' SI pins)
=====================================  ==================================

The setup misses, by group:

- ``u_merge.tile_grant[15]`` and ``[14]`` to ``u_tile3/wo_grant``
  (-37.7 and -19.8 ps). The grant flops hang on
  ``clkbuf_leaf_41_clk_regs``, which the register tree reaches through a
  repair buffer and a long wire (126.6 ps for that stage), so they launch
  826 ps after the edge at SS; the register mean after the tree was
  737.6 ps. ``u_tile3``'s clock pin, behind one delay buffer, is reached at
  407.5 ps, against 462.7 ps that the tree stage estimated. The next tree
  needs the leaves of the spine's far end fed without such a wire, or the
  grant flops of each tile on a branch aimed at that tile.
- ``u_cfg.write_word[9]`` to the pointer SRAM's write data (-18.5 ps). The
  input of the SRAM's own clock buffer, which the flow hangs on the register
  tree after the tree is built, sees 360 ps of slew, the worst slew of the
  top; the same wire is one of the 19 slew misses.
- ``u_tile7`` to a merge clock gate (-7.8 ps) and ``m_axi_wready`` to the
  write data register (-4.4 ps).

The repair stage took the slew misses from 331 to 19 and hold from
-18.5 ps to +0.6 ps at the fast corner. Its setup repair moved the worst
path only from -41.7 to -37.7 ps, since that path's loss lies in the clock
tree. The clock pin slew of 44 registers at TT (173.4 ps worst, on
``u_drain.notify_valid``) and the port-register skew of 6 AXI4 registers
were not analysed further in this run.

The run also failed the levels check. While it ran, ``make
check-floorplan-final`` called the tile's finish, and the stock finish
merges the GDS again on every call, so the tile's GDS was new and no
sign-off run of the tile had judged it. Sign-off could then not take the
tile's power from the tile's own run either, and counted the tiles with
what their views state. The tile's sign-off was run again on that GDS
(``signoff run signoff/vsw_tile.toml``, 11 threads, 16 min) and ended in
SIGNOFF PASS with 28 checks, its figures within the record. Since commit
e851c80, ``tile-final`` and ``top-finish`` keep a GDS whose database is up
to date.

The project's checks on the repaired variant: scan flush through all 17
chains and 58,853 flops (``make check-scan-top``), the floorplan targets
on the routed top (1,357 items, ``make check-floorplan-final``), the SLVT
share (tile 9.74%, top 2.74%, all levels 9.21%, ``make checks``) and the
virus toggle ratio (1.913, ``make check-toggle``) pass. Flat timing (``make
check-flat``) fails in the functional session at the slow corner:

- ``u_merge.tile_grant[15]`` into ``u_tile3``'s output-queue data flops
  reads -93.4 ps flat (170 endpoints), 55.7 ps worse than the top's
  sign-off through the tile's view. The top's wire into the tile's input
  buffer arrives with 187 ps of slew, and the flat path takes 110.6 ps to
  the buffer's output, which the view's setup time does not fully carry.
- The top to ``u_tile7`` reads -17.1 ps and ``u_tile7`` to the top
  -18.2 ps.
- The functional session at the fast corner and both shift sessions pass,
  and hold passes in all four (+0.6 ps at the fast corner).
- In both functional sessions the proof of the scan inputs' false setup
  paths holds: 17 ports reach 17 scan flops' SI pins, each with its scan
  enable at the constant 0.

Static drop was judged again with the tiles' own power, after the tile's
sign-off ran anew (``signoff run signoff/vsw_top.toml --only
levels,power,ir --record``, 8 threads). The virus workload then draws
111.8 mW, and levels passes. The drop is 2.32% on VDD and 2.27% on VSS
against 2.0%, where the release run read 2.97% and 3.53%. The rows at the
spine's edges no longer hold the worst drop: it lies at the supply pins of
the buffer SRAMs ``u_wcb.u_bank1`` and ``u_bank2`` in the middle of the
spine (maps in ``runs/img``). Without the tiles' power, the full sign-off
run had read 2.26% and 2.24%. The next grid needs more strap metal over and
between the buffer SRAMs, whose own grid the run left as it was.
Sixth top run
=============

The sixth run rebuilt both levels from a fresh clone of commit 559567e,
with an empty home folder, on a machine of the same kind as the earlier
runs'. Against the fifth run the top has these changes:

- the repair stage first sets each tile's clock on the extracted wires
  (``flow/vsw_top/eco_clocks.tcl``, commit b333920): it measures each tile's
  clock pin against the register mean less the tile's own latency at the
  slow corner, and adds delay buffers between the tile's clock buffer and
  its pin, or takes the last ones out of that chain, within 15 ps;
- the bump mesh on M8 and M9 has 1.4 um straps at a 5 um pitch in place of
  1.6 um at 10 um (``flow/vsw_top/pdn.tcl``, commit 0cb20f9), so that each
  20 um pad covers four straps of its net on each layer, and the bump
  feed points lie 2.5 um apart (832 VDD and 784 VSS points, commit
  8bd3d98);
- each SRAM's clock buffer is fed through a tap buffer halfway between the
  chosen feed's driver and the SRAM, and register leaves more than 20 ps
  late or early against the mean are moved up the tree or given delay
  buffers (``flow/vsw_top/clock_tree.tcl``, commit 705d4c7);
- the repaired top's GDS is merged again when the tile's GDS is newer
  (commit 194fa10).

A first attempt at this run, on commit 6cda4ec, gave every non-clock input
of the tile's views a 60 ps transition limit, so that the top would repair
the slew into the tiles that made flat timing read 55.7 ps worse than
sign-off in the fifth run. Placement then inserted some 3,100 more buffers
than the release run's (5,629 timing-driven and 1,465 slew buffers against
3,750 and 186), nearly all at the tiles' pin edges, which already hold the
top's congestion. Global routing needed 30 extra iterations to clear its
overflow, wire grew to 716,940 um against 648,024 um, and setup read
-642.2 ps at the start of the stage's repair against -137.4 ps in the fifth
run. The run was stopped there and the limit reverted (commit 559567e). On
the fifth run's repaired top, 74 of 1,832 tile inputs see at most 60 ps,
1,307 see 200 to 400 ps and 431 exceed 320 ps, mostly the broadcast
primitive bits. The views' single setup values are taken at a sharp edge,
so they stay optimistic for such inputs, and sign-off through the views
does not judge the slew at those pins; the flat timing check remains the
check of those paths.

A second attempt on commit 559567e, on the machine that ran the earlier
records, was cut off in its detailed routing when that machine was shut
down; its figures through global route equal this run's.

Run and figures
---------------

The tile was rebuilt from a fresh clone of commit 559567e (``make
tile-views``, 14 threads) and came out as in the release run: detailed
routing passed through 11,878, 1,284, 927, 21, 3, 3 and 0 markers in
30 min, and its full ``signoff run`` (3 threads, beside the top's flow)
ended in SIGNOFF PASS with 27 checks, setup +18.7 ps at SS and hold +1.1 ps
at FF. The top then ran ``make top-final`` on 12 threads. Figures at the
slow corner, hold at the fast corner unless named; they are the flow's.

=====================================  ==================================
Stage                                  Sixth run
=====================================  ==================================
Setup after the tree (estimated)       -4.8 ps, TNS -8.8 ps
Hold after the tree (estimated)        -2.5 ps slow, +7.9 ps fast
Hold buffers of the tree stage         2,563
Register mean after the tree           733.0 ps slow, 426.2 ps fast
Register leaves moved                  14 late, 15 early
Global route                           9 extra iterations, no overflow,
                                       648,527 um
Global route, its repair               156 endpoints before; 91 slew
                                       buffers on 73 nets
Detailed route markers by pass         10,163, 1,566, 1,159, 27, 7, 7, 0
Detailed route time                    27.3 min on 12 threads
Base variant, final report             setup -30.4 ps (TNS -180.5 ps);
                                       hold -38.4 ps slow, -23.5 ps fast
Repair stage: tile clocks              target 456.0 ps; u_tile6 from
                                       396.8 to 459.6 ps (3 delay
                                       buffers), u_tile7 from 479.1 to
                                       460.3 ps; u_tile4 stays at
                                       498.0 ps, u_tile1 at 486.5 ps
Repair stage: slew, setup, hold        329 slew misses, 127 cells
                                       resized, 40 buffers; 29 setup
                                       endpoints, 3 buffers, 17 resized;
                                       154 hold endpoints, 78 buffers
Repair stage: routing                  418 cells new, resized or moved,
                                       826 nets routed again; stopped
                                       twice with DRT-1231, then 736
                                       markers left
Repaired variant, final report         setup -10.2 ps (TNS -10.2 ps);
                                       hold +10.9 ps slow, +4.3 ps fast
=====================================  ==================================

The repair stage's detailed routing on commit 559567e stopped in its third
pass with DRT-1231 (a pin without an access point) on the SE pin of
``u_axi_wr.g_buffer[1].data[122]``, a scan flop that the repair had not
changed. Commit d0d100e lets the stage take the wire off the named pin's
net and route again, at most three times. The stage was run again on that
commit: the second routing stopped the same way on the SE pin of
``u_axi_wr.m_axi_wdata[123]``, and the third ran to its last pass with
736 markers, the same count in 17 passes. Both pins lie on
scan-enable nets at the east end of the spine. The routing of the new
cells does not converge there, so the repaired variant is not a clean
layout, and the top's ``signoff run`` was not started on it. Only the tile
has a sign-off run on this flow.

What the next run needs: the stage routes new cells beside flops whose
access points the router keeps from the base variant's routing and does not
compute again (3,281 pins had their access computed, each time the same
pins). The access points of the cells beside each new or moved cell should
be cleared before routing (``clearPrefAccessPoints`` on their pins), so
that the router computes them against the new neighbours; this was not
tried in this run.

Not run on this flow: the top's ``signoff run``, the project's checks on
the final top (flat timing, scan flush, floorplan, SLVT, toggle), the IR
maps and the hand-off folder. The sign-off figures of the fifth run stay
the latest for the top.

Seventh top run
===============

The seventh run is the second release run (`Release runs <release.rst>`_).
It rebuilt both levels from a fresh clone of commit 388a9c3 to the top's
base variant, and then went on from commit a82ff1b, whose only flow change
is the repair stage's routing (commit 9c812ee).

The sixth run's reading of its routing stop was wrong. The 3,281 pins
whose access the router computed are those of the unique instances, which
the router computes in full in every session. The kept wires were the
cause: they meet each pin where the base variant's access point was, and
the access points computed afresh need not include that point. Once a
later pass ripped such a net up beside a changed cell, the pin had no
access point inside the window and the router stopped with DRT-1231. The
repair stage now destroys every signal wire after the repair and routes
the whole block again from its guides, as the base variant's routing did,
followed by the stock antenna repair. On the stock flow's gcd example with
19 hold buffers this routed to 0 markers.

Run and figures
---------------

The tile came out exactly as in the sixth run. The top's figures up to
global routing equal the sixth run's, since the tree and the global router
do not depend on the thread count; detailed routing on 14 threads took a
different course. Figures are at the slow corner, hold at the fast corner
unless named, and are the flow's.

=====================================  ==================================
Stage                                  Seventh run
=====================================  ==================================
Setup after the tree (estimated)       -4.8 ps, TNS -8.8 ps
Hold after the tree (estimated)        -2.5 ps slow, +7.9 ps fast
Global route                           9 extra iterations, no overflow,
                                       648,528 um
Detailed route markers by pass         9,942, 1,522, 1,220, 20, 5, 5, 0
Detailed route time                    26 min on 14 threads
Base variant, final report             setup -31.0 ps (TNS -154.1 ps);
                                       hold -35.3 ps slow, -22.5 ps fast
Repair stage: tile clocks              target 455.8 ps; u_tile6 from
                                       397.1 to 459.8 ps (3 delay
                                       buffers), u_tile7 from 479.1 to
                                       460.3 ps; u_tile4 stays at
                                       498.7 ps, u_tile1 at 487.3 ps
Repair stage: slew, setup, hold        331 slew misses, 124 cells
                                       resized, 43 buffers; 20 setup
                                       endpoints, 4 buffers, 6 resized;
                                       152 hold endpoints, 87 buffers
Repair stage: routing                  395 cells new, resized or moved;
                                       24,926 signal wires routed again,
                                       markers 10,107, 1,564, 1,327, 30,
                                       7, 1, 0 in 30 min; no antenna
                                       violation
Repaired variant, final report         setup -10.3 ps (TNS -26.5 ps);
                                       hold +8.6 ps slow, -6.0 ps fast
=====================================  ==================================

The top's full ``signoff run`` on the repaired variant ended in SIGNOFF
FAIL with 24 checks passed, among them drc, lvs, routing, equivalence and
gate-level simulation. The drop now passes, so the pending row for it
failed the ir check until it was removed; the other misses are listed in
the release run's record.

Slew after the second routing
-----------------------------

Routing every net again moved the wires of long nets. Sign-off finds 67
pins over the 320 ps slew limit at SS, against 19 in the fifth run. They
are the drivers and loads of long, lightly loaded nets, mostly broadcast
bits from an INVx2 to two tiles over 150 to 220 um, and the loads of one
BUFx10 net with 114 loads (``net10816``). Read by the flow with each
variant's extracted parasitics, ``_18367_/Y`` (``bc_data[1079]``,
188.5 um in both variants) goes from 309.6 ps in the base variant to
379.9 ps in the repaired one. Its wire kept its resistance (3.73 and
3.62 kOhm in the two SPEF files) but gained a quarter of its capacitance
(39.9 to 50.3 fF), from closer neighbours after the second routing. The
loads of ``net10816`` go from 238.9 ps to 348.4 ps while that net's own
wire changed by under 3%; the cause there was not traced. The repair
stage judges the nets it changes by placement estimates and leaves the
others on the base variant's parasitics, so its 10% slew margin did not
cover a change of this size.

A trial of wider margins ran the repair stage again on this run's base
variant on 8 threads, with a 30% slew margin, 20 ps of hold margin and
15 ps of setup margin in place of 10%, 8 ps and 5 ps. The repair found 941
slew misses (530 cells resized, 360 buffers) and 1,945 hold endpoints
(621 buffers), changed 3,126 cells and routed clean (10,219, 1,532, 1,230,
39, 2, 2 and 0 markers). Its final report read setup -429.2 ps at SS and
hold +9.9 ps at FF. The worst path leaves ``u_tile3/wo_bank[1]``, which now
drives 79.8 fF through a long wire to a slew buffer (``wire16362``) placed
away from the pin, at 504 ps of slew, into a merge clock gate. The wider
margins were not adopted, and sign-off was not run on the trial.
