==============================
Shelduck-VSW integration notes
==============================

1 Design
========

Shelduck-VSW is the visibility-stream writer of the GPU's binning pass. It is a
hard macro of 632.448 x 200.070 um (126,534 um²) in ASAP7, with eight copies
of one hardened tile and five SRAMs inside. The setup unit delivers one
primitive per cycle over a 208-bit valid/ready link on the west edge, the
coded streams leave through a 128-bit AXI4 write master on the east edge, and
software reaches the registers over a 32-bit AXI4-Lite slave on the north
edge. The scan ports are on the south edge. Supplies come from bumps over the
whole area of the block.

The function is given in the specification and every port in the interface
specification. These notes give what the chip needs beyond them. The
database that ``make handoff`` packs is that of the fifth run of the reset
fixes (Release runs record): the RTL and constraints of commit 3b71f35 with
the flow of commit 8e487da. It is signed off at both levels (section 11).
The clock figures of section 2, the port figures of sections 4.2 and 4.3,
the supply figures of section 6, the scan chains of section 7.2 and the
figures of sections 10 and 11 are from that database, and so are the drop
maps of the hand-off. Unless another run is named, the other figures are
from the second release run (Release runs record), on the RTL before commit
8803a72, and were not measured again on the handed-off database: pin spans,
bumps and supply straps.

1.1 Hand-off views
------------------

``make -k signoff`` ends by writing the hand-off views of both levels into
``build/handoff/``, and ``make handoff`` writes them alone. The files for the
chip are listed below. The folder ``build/handoff/vsw_tile/`` holds the same
set for the tile.

=============================  ====================================================
File in build/handoff/vsw_top  Content
=============================  ====================================================
vsw_top.gds                    Layout, with the tiles' layout merged in and the
                               SRAMs as empty cells
vsw_top.lef                    Outline, signal pins, supply pins on M8 and M9, and
                               an obstruction over the whole die on M1 to M9
vsw_top_slow.lib               Timing model at the slow corner
vsw_top_typical.lib            Timing model at the typical corner
vsw_top_fast.lib               Timing model at the fast corner
vsw_top.v                      Final netlist, with the scan chains stitched
vsw_top.spef                   Extracted parasitics of the final layout
vsw_top_func.sdc               Constraints of the functional mode
vsw_top_shift.sdc              Constraints of the scan shift mode
=============================  ====================================================

The corners of the views are listed below.

=======  ==========  =======  ===========  ==========================================
View     Corner      Supply   Temperature  Target of the specification
=======  ==========  =======  ===========  ==========================================
slow     SS          0.63 V   100 C        Setup and hold
typical  TT          0.70 V   25 C         Power and static drop
fast     FF          0.77 V   0 C          Hold
=======  ==========  =======  ===========  ==========================================

Sign-off times setup and hold at all three corners.

2 Clocks
========

2.1 Clock pins
--------------

The block has two clocks from one source. ``cfg_clk`` is ``clk`` divided by
two, and each rising edge of ``cfg_clk`` falls on every second rising edge of
``clk`` at the block's pins. The clocks are synchronous at 2:1, so every
crossing between them is a timed path without a synchronizer (specification,
section 10.1). The clock pins are listed below, with the pin capacitance that
the slow view states.

=========  =====  =====  ==========  ===========  ==========  ===========
Pin        Edge   Layer  Functional  Shift        Duty cycle  Capacitance
=========  =====  =====  ==========  ===========  ==========  ===========
clk        north  M5     909 ps      10 ns        50%         16.1 fF
cfg_clk    north  M7     1818 ps     10 ns        50%         12.5 fF
=========  =====  =====  ==========  ===========  ==========  ===========

In the shift mode both clocks run at 10 ns (100 MHz) with their rising edges
aligned. The source must therefore give ``cfg_clk`` the rate of ``clk`` while
scan shifts, not half of it.

Every flop captures on the rising edge. The clock gates are ASAP7 ICG cells,
whose latch is open while the clock is low, so both phases count. The minimum
pulse width check passes with 327.6 ps of slack at SS.

2.2 What the block assumes of the source
----------------------------------------

The block's timing rests on the following assumptions about the clock source.

1. ``clk`` and ``cfg_clk`` come from one source, and their rising edges are
   aligned at the block's pins at every second ``clk`` edge.
2. The constraints carry 27 ps of setup and 8 ps of hold uncertainty on each
   clock and no other margin for the source. Jitter and any offset between the
   two clocks at the pins must fit within it and within the slack of the
   crossings (section 2.4).
3. Both clocks run while either reset is asserted, because both resets are
   synchronous.
4. In the shift mode both clocks run at 10 ns with aligned edges.

2.3 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the clock's registers
(section 4.1), and every register on a port path lies within 5% of the
period of that mean. The chip's flops on the far side of an interface must therefore
be clocked at that arrival, so the chip's tree reaches the block's clock pin
earlier than its own leaves by the block's insertion delay. The mean arrivals
that sign-off measured on the handed-off database are listed below, with
the number of registers on port paths and the widest spread of one of them
from the mean at SS.

=========  ========  ========  ========  ==============  =======================
Clock      SS        TT        FF        Port registers  Spread at SS (limit)
=========  ========  ========  ========  ==============  =======================
clk        555.2 ps  429.2 ps  359.4 ps  407             25.5 ps (45.5 ps)
cfg_clk    551.8 ps  408.0 ps  324.1 ps  107             10.8 ps (90.9 ps)
=========  ========  ========  ========  ==============  =======================

Since the two clocks must also be aligned at the pins, the AXI4-Lite
master's flops are clocked 3.5 ps earlier than the core's at SS and 35.3 ps
earlier at FF.

The top's views also state the clock-tree paths of both clocks (section
10.2). The chip should take the insertion delay from the table above, which
is the mean over the registers that the port budgets count from.

2.4 Crossings between the clocks
--------------------------------

Every crossing is timed with both clocks' edges aligned at the pins. An offset
between them at the pins is therefore taken from the crossings' slack. A
delay of ``cfg_clk`` against ``clk`` takes it from the setup of the paths into
``clk`` and from the hold of the paths into ``cfg_clk``, and an advance from the
other two. The worst crossings in the sign-off reports are listed below. Where
no crossing is among the five worst paths that a report lists for its group,
the fifth path's slack is given as a bound.

=========================  =====  ======  ======================================
Crossing                   Check  Corner  Worst slack
=========================  =====  ======  ======================================
``clk`` to ``cfg_clk``     setup  SS      +127.2 ps
``clk`` to ``cfg_clk``     hold   SS      at least +26.9 ps
``clk`` to ``cfg_clk``     hold   FF      at least +13.6 ps
``cfg_clk`` to ``clk``     setup  SS      at least +24.6 ps
``cfg_clk`` to ``clk``     hold   FF      +6.9 ps
=========================  =====  ======  ======================================

The block therefore tolerates a delay of ``cfg_clk`` against ``clk`` of at
least 13.6 ps, read from the bounds above, and an advance of 6.9 ps, set by
the hold of the pointer-table request toggle into ``u_cfg_cmd`` at FF. The
exact tolerance to a delay has not been measured.

3 Resets
========

3.1 Reset pins
--------------

Both resets are synchronous and active low, each on its own clock, and each is
pipelined inside the block (specification, section 10.2). They are listed
below.

=========  =====  =====  =======  ===========  ====================================
Pin        Edge   Layer  Clock    Budget       Domain
=========  =====  =====  =======  ===========  ====================================
rst_n      west   M4     clk      454.5 ps     Link, tiles, buffer, pointer table
                                               access, AXI4 write master, pass
                                               state, STATUS and counters
cfg_rst_n  north  M7     cfg_clk  909 ps       AXI4-Lite slave, CONFIG, ``irq``
=========  =====  =====  =======  ===========  ====================================

3.2 Hook-up and order
---------------------

The block relies on the following reset hook-up, which the interface
specification, section 10, states in full.

1. ``rst_n`` changes only within its budget after a ``clk`` edge, and
   ``cfg_rst_n`` within its budget after a ``cfg_clk`` edge. Each therefore
   comes from a reset synchronizer on its own clock.
2. One sampled low level resets a domain. The core is out of reset one edge
   after ``rst_n`` is sampled high, and the configuration domain one edge after
   ``cfg_rst_n`` is.
3. The fabric's AXI4 slave port and the setup unit's side of the link are in
   the core reset domain and are reset with ``rst_n``. The AXI4-Lite master is
   reset with ``cfg_rst_n``, because a configuration reset abandons an access in
   flight without a response.
4. The fabric's AXI4 slave port stays in reset through edge e + 1 of a core
   reset, e being the first edge that samples ``rst_n`` low. With ``rst_n``
   low for two cycles or more, resetting the fabric with ``rst_n`` meets this.
5. No order between the two resets is required. Either can be asserted alone,
   or both together. The outputs that the interface specification, section
   7.3, lists are known only once both resets have acted, so the chip ignores
   them before that.
6. After a core reset that interrupted a pass, software programs the pointer
   table again before the next START.

3.3 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other domain running. The effect of each is
summarized below from the specification, section 10.3, and what the ports show
is given in the interface specification, section 7.

================================  ===============================  ===========================
State                             ``rst_n`` alone                  ``cfg_rst_n`` alone
================================  ===============================  ===========================
Link and pass                     Link closed, pass abandoned      Pass goes on
AXI4 write master                 Open bursts abandoned            Untouched
AXI4-Lite port                    Accepted accesses complete, new  Accesses in flight
                                  ones wait for the core           abandoned
STATUS, PRIM_COUNT, LINE_COUNT    Cleared                          Kept
CONFIG                            Kept                             Reset values
``irq``                           Low (DONE cleared)               Low (IRQ_EN cleared)
Pointer table contents            Kept                             Kept
================================  ===============================  ===========================

4 Port timing
=============

4.1 Budgets
-----------

Each budget is the time used outside the block, counted from the mean clock
arrival at the clock's registers (section 2.3). The minimum delay is 0 ps on every
port, every input is driven by a BUFx4_ASAP7_75t_L, and every output drives
the load given. The budgets of the functional mode are listed below.

===========================  ========  ==========  ==========  =====
Ports                        Clock     Input max   Output max  Load
===========================  ========  ==========  ==========  =====
prim_valid, prim_data        clk       410 ps
prim_ready                   clk                   410 ps      4 fF
m_axi_*                      clk       455 ps      455 ps      10 fF
s_axil_*, irq                cfg_clk   730 ps      730 ps      6 fF
rst_n                        clk       454.5 ps
cfg_rst_n                    cfg_clk   909 ps
scan_en, scan_in[15:0]       clk       454.5 ps
scan_out[15:0]               clk                   454.5 ps    4 fF
scan_in[16]                  cfg_clk   909 ps
scan_out[16]                 cfg_clk               909 ps      4 fF
===========================  ========  ==========  ==========  =====

A chip wire whose delay exceeds its budget, or a load above the table's, must
be timed against the views (section 10.2). Most ports are registered at the
pin. The exceptions pass through a few gates first and are listed in the
interface specification, section 1.1 (``prim_valid``, ``prim_data[207]``,
``m_axi_awready``, ``m_axi_wready``, ``m_axi_bvalid``, ``s_axil_bready``,
``s_axil_rready`` and ``cfg_rst_n``).

In the functional mode ``scan_en`` is held at 0. Each scan input then reaches
only the deselected scan input of the first flop of its chain, so its setup
checks are declared false and its hold checks stay. The flat timing check
proves this on the routed netlists (section 10.3).

4.2 Input pin capacitance
-------------------------

Most inputs present at most 5.0 fF in the slow view of the fifth run of the
reset fixes. The inputs above 5 fF are listed below.
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are not connected inside,
because the address is decoded on bits 11:2.

=====================================  ==================
Input                                  Capacitance
=====================================  ==================
clk                                    16.1 fF
cfg_clk                                11.6 fF
s_axil_wdata[29]                       18.5 fF
s_axil_wdata[31], [4], [28]            5.1 to 6.4 fF
scan_in[15:0]                          5.4 to 34.4 fF
=====================================  ==================

Each of ``scan_in[15:0]`` leads into the first chain of a tile, and its
capacitance includes the top's wire to that tile.

4.3 Shift mode
--------------

In the shift mode both clocks run at 10 ns and ``scan_en`` is held at 1, which
selects the scan input of every flop and opens every clock gate. Every input
and output of both domains has a budget of 30% of the period (3 ns) for input
and output delay, a minimum of 0 ps and a 4 fF load. On the handed-off
database setup passes with +6,516.3 ps at SS (``scan_in[15]`` into
``u_tile7``), and hold with +4.9 ps at FF, on the same path as in the
functional mode.

Capture is not a mode of its own. A capture at the shift period is covered by
the functional mode's checks, which are tighter. The change of ``scan_en``
between shift and capture is not timed in either mode, since ``scan_en`` is a
constant in both. It fans out to every scan flop and clock gate of the block,
and its settling time after a change has not been measured.

5 Pins
======

5.1 Die
-------

The die is 632.448 x 200.070 um with its origin at the lower left corner, and
the core is inset by 5.184 um at the sides and 5.400 um at the top and bottom.
Two rows of four tiles face a horizontal spine from y = 75.060 to 125.010 um,
which holds the top's own logic and the SRAMs. The rows are listed below.

=====  ===================  ==================  ===========  =========================
Row    Tiles, west to east  y (um)              Orientation  Tile origins x (um)
=====  ===================  ==================  ===========  =========================
Upper  u_tile0 to u_tile3   125.010 to 194.670  R0           5.184, 190.080, 338.688,
                                                             487.296
Lower  u_tile4 to u_tile7   5.400 to 75.060     MX           5.184, 190.080, 338.688,
                                                             487.296
=====  ===================  ==================  ===========  =========================

Each tile is 139.320 x 69.660 um. The gap between the first and second
tiles of each row is 45.576 um wide and holds the keep-out in the upper row
(section 6.1). The other gaps are plain channels of 9.288 um.

5.2 Pin groups by edge
----------------------

Each interface has its own edge. The west and east pins stand within the
spine's band, and the north and south pins stand over the channel between the
second and third tiles of their row (x = 329.400 to 338.688 um). The pin
groups are listed below, read from the final database of the second release
run, except ``clk``, which moved from the west edge to the north edge in the
eighth top run and is given from that run's placed database. The span is given along the edge, in um from the die's origin.

=====  ===============================  =====  ========  ======================
Edge   Pins                             Count  Layers    Span (um)
=====  ===============================  =====  ========  ======================
West   rst_n, prim_valid, prim_ready    3      M4        y = 98.508 to 98.892
West   prim_data[207:0]                 208    M4, M6    y = 76.620 to 123.180
West   All                              211    M4, M6    y = 76.620 to 123.180
East   AW channel (m_axi_aw*)           66     M4, M6    y = 81.612 to 116.112
East   W channel (m_axi_w*)             147    M4, M6    y = 76.812 to 115.984
East   B channel (m_axi_b*)             8      M4        y = 99.948 to 103.116
East   All                              221    M4, M6    y = 76.812 to 116.112
North  clk                              1      M5        x = 335.628
North  cfg_clk                          1      M7        x = 336.784
North  cfg_rst_n                        1      M7        x = 333.712
North  irq                              1      M7        x = 330.384
North  AXI4-Lite write (aw, w, b)       56     M5, M7    x = 329.488 to 338.604
North  AXI4-Lite read (ar, r)           50     M5, M7    x = 329.484 to 337.936
North  All                              110    M5, M7    x = 329.484 to 338.604
South  scan_en, scan_in, scan_out       35     M5, M7    x = 329.484 to 338.604
=====  ===============================  =====  ========  ======================

The pin placer set each pin within its edge's span without regard to bit
order, so the bits of a bus interleave with each other and with other buses.
Every pin's position and shape is in the LEF. The pins are minimum-width
rectangles at the die's edge.

6 Keep-out, bumps and supplies
==============================

6.1 Keep-out
------------

The 40 x 40 um keep-out for the GPU's thermal diode and process monitor lies
at x = 146.504 to 186.504 um and y = 154.670 to 194.670 um, in the upper row
between ``u_tile0`` and ``u_tile1``. It is 2.000 um from ``u_tile0``, 3.576 um
from ``u_tile1`` and 5.400 um from the north edge. It blocks placement and
every metal layer from M1 to M9, and the block draws no shape in it. The M8
and M9 straps stop 0.8 to 4.0 um short of it. The bump above it feeds the sensor
only (section 6.2).

Note that the LEF does not show the keep-out. Its obstruction covers the whole
die on M1 to M9 (section 10.2).

6.2 Bump map
------------

The bumps stand on a 50 um grid of 13 columns at x = 16.224 + 50i um (i = 0 to
12) and 4 rows at y = 25.035 + 50j um (j = 0 to 3), and each has a 20 um square
pad. The grid is placed so that the pad of one bump, at (166.224, 175.035),
lies wholly over the keep-out, for the sensor. The others alternate as a checkerboard,
VDD where i + j is odd and VSS where it is even, which gives 26 VDD and 25 VSS
bumps. The map is shown below, with north at the top and T for the sensor's
bump.

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
y \\ i   0    1    2    3    4    5    6    7    8    9    10   11   12
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
175.035  VDD  VSS  VDD  T    VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
125.035  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
75.035   VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
25.035   VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The bumps of one rail are about 71 um apart. The pads are not drawn in the
block, and the chip draws them.

6.3 Supply hook-up
------------------

The block's supply pins are the straps of its M8 and M9 mesh. Their layout is
listed below.

=====  ==========  =====  ======  ====================  ====================================
Layer  Direction   Width  Pitch   VDD centres (um)      Extent
=====  ==========  =====  ======  ====================  ====================================
M9     vertical    1.4    5 um    x = 9.974 + 5k        Full height, except above the keep-out
M8     horizontal  1.4    5 um    y = 8.785 + 5k        Full width, except beside the keep-out
=====  ==========  =====  ======  ====================  ====================================

The VSS straps lie 2.5 um beyond the VDD straps on each layer (x = 12.474 + 5k
on M9 and y = 11.285 + 5k on M8). A VDD strap lies 1.25 um before each
multiple of 5 um from a bump centre and a VSS strap 1.25 um after it, so a
20 um pad covers four M9 straps of each net. The chip joins each pad through vias from the pad layer to the
four M9 straps of its own net only. Nothing else needs to be connected, because
the block's grid below M9 is complete (specification, section 14.1). The
straps also end as pins at the die's edges, M9 at the north and south edges and
M8 at the west and east edges, but the block's drop was measured with the
pads as its only feeds.

No chip wire may cross the block on any layer from M1 to M9.

The supply figures are listed below.

=================================  ==============================  =============
Figure                             Value                           Limit
=================================  ==============================  =============
Power on the virus workload, TT    109.18 mW, with each tile at    none
                                   7.312 mW and the SRAMs counted
                                   at 11.5 mW
Static drop of the top, VDD        1.60% (11.2 mV)                 2.0%
Static drop of the top, VSS        1.48% (10.4 mV)                 2.0%
Static drop of the tile            0.187% VDD, 0.168% VSS          0.4%
=================================  ==============================  =============

The top's figures are the sign-off's on the handed-off database. The drops
were measured at the virus power with ideal sources at 832 VDD and
784 VSS feed points, 2.5 um apart along the M9 straps under the pads, so they
count from the pads to the cells. The limits of the two levels add to 2.4% at
the virus power, which is the specification's 3% at 1.25 times that power
(specification, section 14.2). The bumps, the package and the chip's supply
are outside that share.

7 Scan
======

7.1 Ports and structure
-----------------------

Scan is full scan with a multiplexer ahead of each flop (ASAP7 SDFHx1) and no
asynchronous reset. ``scan_en`` selects the scan inputs and is also the test
enable of every clock gate. The block has no test-mode pin. No chain changes
clock, so no chain has a lockup latch. The resets are synchronous and their
flops are in the chains. The scan flop has an inverted output only, so a
chain of odd length inverts its data. The scan ports are described in the
interface specification, section 8.

7.2 Chains
----------

The top has 17 chains with 58,853 flops, of which 55,200 lie in the tiles. The
chains, as ``make check-scan-top`` shifted them, are listed below.

==================  =======  =============================================  =====  =========
Top chain           Clock    Path from scan_in[i] to scan_out[i]            Flops  Polarity
==================  =======  =============================================  =====  =========
0 to 10, 12 to 14   clk      Chain 2 x (i mod 2) of tile i div 2, chain     3,671  inverted
                             2 x (i mod 2) + 1 of the same tile, then 221
                             top flops
11 and 15           clk      The same, then 222 top flops                   3,672  true
16                  cfg_clk  The top's 115 ``cfg_clk`` flops                115    inverted
==================  =======  =============================================  =====  =========

Each tile chain holds 1,725 flops and inverts (``make check-scan-tile``). Both
checks passed on the handed-off database.

7.3 Order within a chain
------------------------

The scan flops are stitched after a first global placement. In each tile the
flops are cut into four groups by x, west to east, one per chain. At the top,
the 3,538 ``clk`` flops of the spine are cut into 16 groups by x, west to east,
and the groups go in that order to the chains of tile columns 0 to 3 (chains
0, 1, 8 and 9 first, then 2, 3, 10 and 11, and so on). Inside each group the
flops are linked in rows 2.16 um high, starting from the row nearest the scan
ports, alternately west to east and east to west. The order of the flops is
therefore set by placement and is recorded only in the final netlist
(``build/handoff/vsw_top/vsw_top.v``). No scan description file is handed off.

The SRAMs are in no chain and have no bypass, so their inputs and outputs are
not observed through scan. No test patterns are generated, and the fault
coverage is not measured.

8 AXI4 write master
===================

8.1 Transfers
-------------

Each line of a bin's stream is written as one burst of two 16-byte beats at a
32-byte aligned address, so no burst crosses a 4 KB boundary. The fields that
the fabric sees are listed below, and the interface specification, section 4,
specifies the channel in full.

============================  ==================================================
Field                         Value
============================  ==================================================
AWID                          0, 4 bits wide
AWADDR                        40 bits, 32-byte aligned
AWLEN, AWSIZE, AWBURST        1 (two beats), 4 (16 bytes), INCR
AWCACHE, AWPROT               0011 (bufferable, modifiable), 000
AWLOCK, AWQOS, AWREGION       No port, tied to 0 by the fabric
WSTRB                         All four strobes of a word high or all low. A beat
                              may have every strobe low and is still sent.
BREADY                        High outside reset
Read channels                 None, tied off by the fabric
============================  ==================================================

8.2 Outstanding bursts
----------------------

At most 64 bursts are open at a time, and the master keeps full rate for a
round trip of up to 126 cycles from the AW handshake to the B handshake with
``m_axi_awready`` high, sending 128 beats every T + 2 cycles at a round trip of T
cycles above that (specification, section 7.5).

At 96 bins and one coded bit per bin per primitive the block needs 0.75 beats
per cycle, which a round trip of up to 168 cycles still carries, with nothing
spare for lines that complete together. Beyond that the slot queues fill and
the link is throttled, and no data is lost.

8.3 Ordering
------------

The AW and W channels run independently. The W beats follow the order of the
lines' AW transfers, and the write data runs at most three lines ahead of the
accepted addresses. Every presented transfer is held until its handshake. All
bursts carry ID 0, so the fabric returns the B responses in order. The lines of
one bin are written in address order, and lines of different bins in the
drain's rotating bin order (interface specification, section 4.3).

DONE is set once every line of the pass has received its B response. Because
AWCACHE marks the writes bufferable, the fabric may respond before the data
reaches memory. A reader of the streams that starts at DONE relies on the
fabric to make the writes visible by then.

8.4 Responses
-------------

Any response other than OKAY, that is SLVERR or DECERR, and any BID other than
0, sets STATUS.ERROR, which stays set until CLEAR_ERROR. The line still counts
in LINE_COUNT and in the pointer table's line count, nothing is retried, and
the pass goes on to DONE (interface specification, section 4.4). ``irq``
follows DONE only, so software reads STATUS.ERROR at each DONE.

9 AXI4-Lite slave and interrupt
===============================

9.1 Accesses
------------

The slave has a 12-bit byte address, so it takes a 4 KB region of the chip's
map, and 32-bit data with byte strobes. The address is decoded on bits 11:2. A
write is accepted when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high,
with ``s_axil_awready`` and ``s_axil_wready`` raised together for one cycle. One
write and one read are served at a time, independently of each other, and the
latency is not fixed. The responses are OKAY and SLVERR only. The accesses that
get SLVERR are listed in the interface specification, section 5.4.

9.2 Register map
----------------

The registers are summarized below. Their fields, reset values and responses
are specified in the interface specification, section 5.3.

===============  ===========  ============  ===============================================
Address          Register     Access        Function
===============  ===========  ============  ===============================================
0x000            ID           RO            Constant 0x5653_5701
0x004            CONFIG       RW            Bin size, interrupt enable
0x008            COMMAND      WO, reads 0   START, CLEAR_DONE, CLEAR_ERROR
0x00C            STATUS       RO            BUSY, DONE, ERROR
0x010            PRIM_COUNT   RO            Primitives accepted in the pass
0x014            LINE_COUNT   RO            Lines acknowledged in the pass
0x800 + 8b       PTR_BASE(b)  RW, no pass   Low part of bin b's base address
0x804 + 8b       PTR_CTRL(b)  RW, no pass   High part of the base, line count
===============  ===========  ============  ===============================================

The pointer-table entries exist for b from 0 to 95, at 0x800 to 0xAFC. An
access to them while a pass runs completes with SLVERR and changes nothing.
The pointer table is an SRAM whose contents are undefined after power-up.

9.3 Interrupt
-------------

``irq`` is a ``cfg_clk`` flop on the north edge, loaded with the AND of DONE and
IRQ_EN, so it is a level synchronous to ``cfg_clk`` (interface specification,
section 6). It stays high until CLEAR_DONE or START clears DONE, or IRQ_EN is
written 0, and either reset brings it low. An interrupt controller on another
clock synchronizes it.

10 Views and hierarchy
======================

10.1 Tile views
---------------

The tile is hardened once and placed eight times, four in R0 and four in MX.
The top reads it as a LEF abstract and a Liberty view for each corner, which
``make tile-views`` writes from the routed tile and its extracted parasitics.
Each corner is written in a session of its own. With several corners loaded in
one session, every view took the slow clock-to-output, and the hold checks
against the tile went blind.

The views rest on the following assumptions.

1. The tile's functional constraints apply, with ``scan_en`` at 0.
2. No driving cell is modelled on the tile's inputs, because the top times its
   own drivers.
3. The clock is propagated with no source latency, so the tile's insertion
   delay is part of its arcs. The slow view states 187.2 to 263.8 ps on the
   rising edge.
4. Setup and hold of each input are single values taken at a sharp input
   edge. For an input driven with a slow edge they are optimistic.

The tile's LEF holds 282 signal pins on M5 in 40.5 um at the middle of the
edge that faces the spine, its M6 straps as supply pins, and obstructions over
M1 to M6. The top's clock tree aims each tile's clock pin at the top's register
mean less the tile's own insertion delay. In the flow's final report of the
handed-off database the tiles' registers are clocked -15.2 to +11.8 ps from the
top's register mean at SS.

10.2 Top views
--------------

The top's views in ``build/handoff/vsw_top/`` are written in the same way, one
corner per session, from the repaired top, its extracted parasitics and its
functional constraints. They carry the same assumptions as the tile's views.
Input setup and hold are single values, and clock-to-output is a table over
loads of 1.44 to 92.16 fF. Every functional port is registered in the top's own
logic, so the tile views' optimism does not reach the top's port arcs. The scan
inputs are the exception, since each leads straight into a tile.

The LEF's obstruction covers the whole die on M1 to M9, including the
keep-out, and its supply pins are the M8 and M9 straps.

The views state the clock-tree paths of both clocks. In the slow view of the
handed-off database the rising edge of ``clk`` spans 263.0 to 574.1 ps and that
of ``cfg_clk`` 512.3 to 545.1 ps. The views were not read back by another tool.

10.3 Flat timing
----------------

Sign-off times the top through the tile's Liberty view. ``make check-flat``
times the top again with the eight tiles' netlists and parasitics in place of
the views, in both modes at the slow and fast corners, and it is the check of
the hierarchy. On the handed-off database it passed in all four sessions,
with setup +8.5 ps at SS (+55.3 ps across a tile boundary) and hold +4.4 ps
at FF, on the scan stitch from ``u_tile1`` to a merge register. Sign-off,
which times the tiles through their view, read +4.9 ps on a path inside the
top. In
both functional sessions the check found every endpoint that a scan input
reaches to be the scan input of a flop whose scan enable is the constant 0,
which is the proof behind the false setup paths of section 4.1.

11 Known limits
===============

The handed-off database is signed off: its tile's ``signoff run`` ended in
SIGNOFF PASS with 26 checks passed, and its top's with 28. Release 1.0 (third
release run, commit 30fe307) is not signed off: its top failed on setup,
register clock-pin slew and port-register skew. The open items and the checks
that were not made in full are listed below. Of them, the round-trip item is
in the project's list of pending items, and the checks not made in full are
in the Release runs record. The last item was found in the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Figure
     - Run
   * - Setup at SS
     - Met, +8.5 ps in the functional mode, +6,516.3 ps in the shift mode
     - Release runs, fifth run of the reset fixes
   * - Hold
     - Met, +4.9 ps at FF, +19.6 ps at SS and +13.6 ps at TT in both modes
     - Release runs, fifth run of the reset fixes
   * - Clock pin slew
     - Met, 44.9 ps at TT against 60 ps
     - Release runs, fifth run of the reset fixes
   * - Port-register skew
     - Met, ``clk`` 25.5 ps and ``cfg_clk`` 10.8 ps at SS
     - Release runs, fifth run of the reset fixes
   * - Flat timing
     - Met, setup +8.5 ps at SS and hold +4.4 ps at FF; across tile
       boundaries setup +55.3 ps and hold +4.4 ps
     - Release runs, fifth run of the reset fixes
   * - Write master round trip
     - Full rate up to 126 cycles against the 128 that the architecture plan
       asked for, and 0.9846 beats per cycle at 128 (section 8.2)
     - Write master round-trip run, ``make check-axi-round-trip``
   * - SRAMs
     - The five SRAMs are the kit's abstract models, with a typical timing view
       only, no power model and no layout. The GDS holds empty cells for them.
       Timing through them carries twice the derate, their setup and hold
       checks a derate of 1.10, and power and drop count 2.5 mW for each
       buffer bank and 1.5 mW for the pointer table, so these figures are
       estimates.
     - Every run
   * - Design rules
     - The deck ran on 269 of the die's 1,344 windows. It found no marker in the rules that it judges.
       317,899 markers lie in 18 rules that stock blocks break too and were
       not judged.
     - Release runs, fifth run of the reset fixes
   * - LVS
     - The kit has no LVS deck. The metal and vias were traced to the cells'
       pins, no device was extracted, and the tiles were not checked inside at
       the top (the tile's own run checks them).
     - Release runs, fifth run of the reset fixes
   * - Antennas
     - Not checked, because the kit has no antenna rules
     - Every run
   * - Locked limits
     - The lock check was not applicable, because the clone had no locked
       limits beside it
     - Release runs, fifth run of the reset fixes
   * - Keep-out in the LEF
     - The LEF's obstruction covers the keep-out on every layer, so the chip
       cannot place the sensor there from the abstract alone (section 6.1)
     - Hand-off views of the second release run

The following figures have not been measured: the tolerance to an offset
between ``clk`` and ``cfg_clk`` beyond the slacks of section 2.4, the
settling time of ``scan_en``, the current per bump, the dynamic drop, the
drop in the bumps and the package, electromigration, and the fault coverage
of the scan chains.
