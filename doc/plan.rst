==========================
Shelduck-VSW specification
==========================

1 Design
========

Shelduck-VSW is the visibility-stream writer of the GPU's binning pass. It
accepts one primitive per cycle from the setup unit, tests it against every bin
of the pass, run-length codes each bin's visibility bits and writes each bin's
coded stream to memory in 32-byte lines. The core clock is 1.1 GHz, so that
binning keeps pace with the geometry front end's 1.1 G primitives/s. The block
is built in ASAP7 as a top level that holds eight copies of one hardened tile
and five SRAMs.

The block sustains one primitive per cycle while every bin codes at most 192
bits in any 192 consecutive primitives, with a round trip of at most 126 cycles
from the AW handshake to the B handshake and AWREADY and WREADY held high by
the fabric (section 6.2). Denser coding throttles the link, and no data is
lost.

1.1 Data flow
-------------

The setup unit delivers a primitive over a 208-bit valid/ready link on the west
edge. The top registers it and broadcasts it along a horizontal spine to eight
identical tiles. Each tile owns 12 bins in a group of 4 rows by 3 columns. Its
edge-test unit evaluates the three edge equations at each bin's trivial-reject
corner and combines the result with the primitive's bounding box into one
visibility bit per bin. Twelve encoders code these bits with an order-0
Exp-Golomb code into 32-bit partial words held in flops. Filled words wait in
per-bin slot queues and leave the tile tagged with their bin and line position.

The top merges the tiles' words into a write-combining buffer of four 128 x 64
1R1W SRAMs with write masks. Rows 0 to 95 hold one 32-byte line for each of the
96 bins, and the other rows are unused. When a bin's line is complete, the
drain reads it from all four banks in one cycle, and the 128-bit AXI4 write
master writes it to the address that the pointer table holds for the bin. The
pointer table is one 128 x 64 single-port SRAM, of which entries 0 to 95 are
used. Configuration, commands and the pointer table are reached over AXI4-Lite
at half the core clock.

The top's units are listed below in the order of the data flow.

=============  ==================================================================
Unit           Function
=============  ==================================================================
vsw_link_in    Port register of the primitive link, flow control, pass start and
               pass_end sequencing
vsw_bcast      Broadcast register of the primitive, in four copies that each
               feed the two facing tiles of one column
vsw_merge      Request and grant per bank over the eight tiles, one word per bank
               per cycle, allocated in two rounds and pipelined over two cycles
vsw_wcb        Buffer control with four ``vsw_wcb_ram`` banks, per-bin line
               position and drain-pending bits
vsw_drain      Picks pending lines in rotating bin order, reads each from all
               four banks in one cycle and passes it to the write master
vsw_ptr        Pointer table (``vsw_ptr_ram``), read-modify-write of base and line
               count for each line
vsw_axi_wr     AXI4 write master, one 2-beat burst per line, up to 64 open
vsw_cfg        AXI4-Lite slave, registers and interrupt (``cfg_clk`` domain)
vsw_cfg_cmd    Core-domain side of the registers, commands and status
=============  ==================================================================

The tile's units are listed below.

================  ===============================================================
Unit              Function
================  ===============================================================
vsw_tile_in       Input register, reset stage and replicated fan-out registers
                  for the column slices
vsw_edge          Per-bin sums at the trivial-reject corner, sign and box test
vsw_edge_terms    Column and row terms of one edge, inside ``vsw_edge``
vsw_enc           One per bin, with run count, code length, fill position and
                  partial word
vsw_oq            Slot queues, one request per bank from the bins' head words,
                  word output and slot status for the top
vsw_slot_queue    One bin's queue of D words, inside ``vsw_oq``
vsw_bank_arbiter  Rotating choice of one bin for a bank, inside ``vsw_oq``
================  ===============================================================

1.2 Tile ports
--------------

Every tile output is a flop. Every tile input is captured by a flop before use,
except ``wo_grant``, which selects the granted word ahead of the tile's output
register. The tile's port budgets are derived from the top's timing and are not
part of the locked limits. The ports are listed below.

=============  ====  =====  ======================================================
Port           Dir   Width  Function
=============  ====  =====  ======================================================
clk            in    1      Core clock
rst_n          in    1      Core reset from the first stage of the top's reset
                            pipeline, registered once more in the tile
scan_en        in    1      Scan shift enable, also the clock gates' test enable
scan_in        in    4      Scan chain inputs
scan_out       out   4      Scan chain outputs
tile_index     in    3      Tile position t, tied at the top
cfg_bin_size   in    2      BIN_SIZE latched at START, static during a pass
bc_valid       in    1      Broadcast primitive valid
bc_data        in    208    Broadcast primitive
wo_req         out   4      Request per bank, each for one bin
wo_grant       in    4      Grant per bank for the request made two cycles
                            earlier, at most one bit set
wo_valid       out   1      Granted word valid
wo_bank        out   2      Bank of the word
wo_bin         out   4      Local bin l of the word (0 to 11)
wo_pos         out   3      Line position p of the word
wo_data        out   32     The word
wo_read_valid  in    1      Line-read notice for this tile
wo_read_bin    in    4      Local bin whose line was read (0 to 11)
wo_space_ok    out   1      Every bin has at least R free slot entries
wo_empty       out   1      Every slot queue is empty and the output register
                            holds no word
=============  ====  =====  ======================================================

2 Levels and sizes
==================

The design has two sign-off levels. Their sign-off names are the module names
below, and the cell figures count standard cells after synthesis. The tile's
planned size is its synthesized count, which replaces the first estimate of
26,000 cells.

==============================  =========  =============  ===============  ===========
Level                           Module     Planned cells  Synthesized      Cells limit
==============================  =========  =============  ===============  ===========
Tile (hardened, eight copies)   vsw_tile   33,220         33,220           52,000
Top (own logic, five SRAMs)     vsw_top    14,000         about 11,300     28,000
==============================  =========  =============  ===============  ===========

The size parameter is ``TILE_BIN_COLS`` in the package ``vsw_pkg``, set to 3. A
tile holds 4 rows of ``TILE_BIN_COLS`` bins. The pass is a grid of
8 x ``TILE_BIN_COLS`` columns (gx) by 4 rows (gy), and tile t owns columns
gx = t x ``TILE_BIN_COLS`` + c for c from 0 to ``TILE_BIN_COLS`` - 1 in all four
rows. The global bin number is b = t x ``BINS_PER_TILE`` + gy x ``TILE_BIN_COLS``
+ c, which is b = 12t + 3gy + c, and the local bin number inside the tile is
l = 3gy + c.

The sizes that follow from the parameter are derived below.

=================================  =============================  ====================
Quantity                           Rule                           At 3
=================================  =============================  ====================
Bins per tile (``BINS_PER_TILE``)  4 x ``TILE_BIN_COLS``          12
Bins per pass (``NUM_BINS``)       8 x ``BINS_PER_TILE``          96
Pass grid                          8 x ``TILE_BIN_COLS`` by 4     24 x 4 bins
Pass size at bin shift s = 3..6    grid x 2^s pixels              192 x 32 to
                                                                  1536 x 256
SRAM rows and table entries used   ``NUM_BINS``                   0 to 95 of 128
Words per cycle at 1 bit per bin   ``NUM_BINS`` / 32              3, or 0.75 of the
                                                                  4 the ports carry
Instances                          8 x 33,220 + about 11,300      about 277,000
                                                                  (estimate) and
                                                                  5 SRAMs
=================================  =============================  ====================

The instance figure counts cells after synthesis. Clock-tree cells, buffers
added in placement and routing, and scan are still to come.

The buffer's four write ports and the write master's 128-bit beat per cycle
carry four words per cycle. At 20 or 24 bins per tile the pass would hold 160 or
192 bins, which need 5 or 6 words per cycle at 0.999 bits per bin, and the SRAMs
hold 128 rows. Only 3 and 4 are therefore usable values. The parameter was set
once, from the first tile synthesis, to the value whose cell count came nearest
the planned 26,000. The flow's synthesis gave 44,211 cells at 4 (16 bins) and
33,220 at 3 (12 bins), as recorded in the tile sizing run in the runs record.
The tile was neither padded nor cut, and the parameter is never overridden on
an instance.

At 3 the buffer ports and the AXI port run at 0.75 of their capacity at one
coded bit per bin, and the spare quarter absorbs lines that complete together.
With 16 bins per tile the ports would run at 0.999 of capacity, and the lockstep
run of the testbench reached only 0.964 primitives per cycle. With 12 bins per
tile it passes.

3 Primitive format
==================

A primitive is one 208-bit word, bit 0 being the LSB of ``prim_data``. Edge k
(0 to 2) occupies bits 62k + 61 to 62k. The fields are listed below.

=======  =============  ========================================================
Bits     Field          Type and meaning
=======  =============  ========================================================
15:0     edge 0 A       signed 16
31:16    edge 0 B       signed 16
61:32    edge 0 C       signed 30
77:62    edge 1 A       signed 16
93:78    edge 1 B       signed 16
123:94   edge 1 C       signed 30
139:124  edge 2 A       signed 16
155:140  edge 2 B       signed 16
185:156  edge 2 C       signed 30
190:186  x_min          unsigned 5, first bin column of the box
195:191  x_max          unsigned 5, last bin column of the box
198:196  y_min          unsigned 3, first bin row of the box
201:199  y_max          unsigned 3, last bin row of the box
202      inclusive      an edge sum of exactly zero passes
205:203  edge_en        bit k enables edge k
206      negate         changes the sign of A, B and C of every edge
207      pass_end       closes the pass and carries no primitive
=======  =============  ========================================================

When ``pass_end`` is set, every other bit of the transfer is ignored.

4 Edge test
===========

4.1 Visibility rule
-------------------

The bin-size shift is s = 3 + BIN_SIZE, where BIN_SIZE is the CONFIG field
latched at START, so bins are 8 to 64 pixels square. When ``negate`` is set,
A' = -A, B' = -B and C' = -C, otherwise the primed values equal the fields.
The negation is exact, so -(-32768) is 32768, and it is applied before the
corner is chosen.

The trivial-reject corner of edge k for bin (gx, gy) is the corner at which the
edge function is largest::

    x = (gx + (A' > 0 ? 1 : 0)) << s
    y = (gy + (B' > 0 ? 1 : 0)) << s
    E = A'x + B'y + C'

The edge passes when E > 0, or when E = 0 and ``inclusive`` is set. A disabled
edge passes. The bin is inside the box when x_min <= gx <= x_max and
y_min <= gy <= y_max, compared unsigned. A box whose minimum exceeds its maximum
is empty, and columns and rows beyond the pass grid do not exist. A bin is
visible when it is inside the box and passes all three edges.

The column term A'x is formed once per column, and the row term B'y + C' once
per row. Each bin adds its column's and its row's terms and takes the sign. The
hardware keeps A, B and C as received and, when ``negate`` is set, reads the
sign of the sum inverted, which gives the same result without a 17-bit
negation.

4.2 Sum width
-------------

The terms are largest in magnitude when A' and B' are 32768 or -32768, in the
last column (gx = 23) and row (gy = 3), and at the largest shift (s = 6). The
extremes are listed below.

=======  =======================================  ========================================
Term     Largest value                            Smallest value
=======  =======================================  ========================================
A'x      32768 x 1536 = 50,331,648                -32768 x 1472 = -48,234,496
B'y      32768 x 256 = 8,388,608 (2^23)           -32768 x 192 = -6,291,456
C'       536,870,912 (2^29)                       -536,870,912
E        595,591,168                              -591,396,864
=======  =======================================  ========================================

A positive coefficient selects the far corner (x up to 24 x 64 = 1536) and a
negative one the near corner (x up to 23 x 64 = 1472). Every sum lies within
+/- 2^30 (1,073,741,824), so a 31-bit signed sum is exact. The sums are 32 bits
wide, which leaves one bit of margin.

5 Run-length code
=================

5.1 Code
--------

Each bin holds a run count n (0 to 254), a fill position f (0 to 31 bits used),
a 32-bit partial word P and a count of the words emitted in the pass, of which
only the value modulo 8 is used. On each accepted primitive a visible bin emits
the order-0 Exp-Golomb code of n and sets n to 0. A bin that is not visible
emits the escape code of 255 and sets n to 0 when n is 254, and otherwise
increments n. The escape therefore stands for 255 misses and no visible bit.

The code of value v is m = v + 1 written in L = 2 x floor(log2 m) + 1 bits,
which gives (L - 1) / 2 leading zeros. The code lengths are listed below.

==============  ==========  ===========  =====================
Run v           m           Length L     Code
==============  ==========  ===========  =====================
0               1           1            1
1 to 2          2 to 3      3            01x
3 to 6          4 to 7      5            001xx
7 to 14         8 to 15     7            0001xxx
15 to 30        16 to 31    9            00001xxxx
31 to 62        32 to 63    11           000001xxxxx
63 to 126       64 to 127   13           0000001xxxxxx
127 to 254      128 to 255  15           00000001xxxxxxx
255 (escape)    256         17           00000000100000000
==============  ==========  ===========  =====================

Codes are packed MSB first into P from bit 31 - f downward. When f + L >= 32
the word completes. The first 32 - f code bits fill P, the completed word is
pushed into the bin's slot queue, the remaining f + L - 32 bits start the new P
at its MSB, and f becomes (f + L) mod 32. At most one word completes per
primitive.

The run count, the fill position and the partial word advance once per accepted
primitive in a single cycle, and no pipelining breaks that loop. The length of
the next code is held in a register beside the run count, so that the loop is
an adder and a barrel shift.

5.2 Flush at pass_end
---------------------

The flush takes two cycles. When ``pass_end`` reaches the encoders, a bin whose
run count n is above zero emits the code of n in the first cycle, as if a
visible bit followed the last primitive, and this code may complete a word. In
the second cycle, if f is above zero, P is pushed zero padded in its low bits
as the bin's last word. A bin can therefore push up to two words in the flush,
one in each cycle. Afterwards n, f, P and the word count are zero, so the next
pass starts afresh at line position b mod 8.

A decoder reads the codes MSB first from stream word 0, turning value v into v
zeros and a one, or into 255 zeros for the escape. It stops when the pass's
primitive count (PRIM_COUNT) is reached and truncates to it. The implied
visible bit and the padding are therefore never read as data, and without the
implied code the decoder would run past the stream's end into stale memory.

5.3 Word rate bound
-------------------

A bin completes at most one word in any 11 consecutive accepted primitives. The
flush is excluded. The proof has four steps.

1. A word completes at primitive i only when a code is emitted at i, and every
   emission leaves n at zero. Every run coded in primitives i + 1 to i + 10
   therefore starts inside that window, and none of them is an escape, which
   needs 255 primitives.
2. After the completion at i, f = f_before + L - 32 <= 31 + 17 - 32 = 16.
3. A run of v misses and a hit spans v + 1 primitives and costs L(v) bits. The
   cost per primitive is 1 for v = 0, 1.5 for v = 1, 1 for v = 2, 1.25 for
   v = 3 and at most 1 for longer runs. Since no run costs more than 1.5 bits
   per primitive, ten primitives carry at most 15 bits, as five miss-hit
   pairs.
4. After primitive i + 10, f <= 16 + 15 = 31, so no word completes before
   primitive i + 11.

The bound is tight. The sequence below completes two words 11 primitives apart,
at the first and the twelfth primitive.

================  ========================  =====  ====================
Primitive         Event                     Bits   Fill after
================  ========================  =====  ====================
i                 escape at fill 31         17     16, word completes
i + 1             hit after no miss         1      17
i + 2, i + 3      miss, hit                 3      20
i + 4, i + 5      miss, hit                 3      23
i + 6, i + 7      miss, hit                 3      26
i + 8, i + 9      miss, hit                 3      29
i + 10, i + 11    miss, hit                 3      0, word completes
================  ========================  =====  ====================

The testbench asserts the bound in every run.

6 Flow control
==============

6.1 Window and reserve
----------------------

The top accepts primitives against a snapshot of slot occupancy that is several
cycles old. W is the number of accepted primitives whose words the snapshot may
not yet show. The status passes three registers on its way to ``prim_ready``
(``wo_space_ok`` in the tile, its copy in the top and the ready flop). The
terms of W are listed below.

===================================================================  ======
Term                                                                 Cycles
===================================================================  ======
Link handshake (cycle 0) to the word in its slot (cycle 6)           6
Slot status to ``prim_ready``                                        3
The transfer that the ready flop admits                              1
W                                                                    10
===================================================================  ======

Since a bin completes at most one word in 11 primitives, W primitives add at
most R = ceil(W / 11) = 1 word per bin. ``prim_ready`` may be high only while
the last snapshot shows every bin with at least R free slot entries. A pipeline
stage added before the slots raises W, and W = 12 would need R = 2, so spare
latency cycles are spent after the slots. The values are ``WINDOW``,
``RESERVE`` and ``SLOT_DEPTH`` in ``vsw_pkg``.

6.2 Slot depth
--------------

The stream offsets of section 7.1 spread line completions, but after the start
of a pass the completion times of many bins can still fall together. The slot
depth D is sized for the worst case, in which all 96 lines complete together.
The drain then takes 192 cycles at two AXI cycles per line, and the last bin
waits that long for its line to be read. A bin coding at up to one bit per
primitive produces 6 words in that time. The terms are listed below.

===================================================================  =====
Term                                                                 Words
===================================================================  =====
Words coded in 192 cycles at one bit per primitive                   6
Reserve R                                                            1
Spare                                                                3
D                                                                    10
===================================================================  =====

D was set to 10 for 128 bins, where the drain takes 256 cycles and a bin codes
8 words, and it is kept at 10 with 96 bins. A bin can therefore hold every word
that it codes while its line waits, so the link need not be held while the
coding stays below one bit per bin per primitive. Denser traffic (up to 1.5
bits per bin per primitive) throttles the link through the reserve, and no slot
overflows.

7 Streams, buffer and memory
============================

7.1 Stream layout
-----------------

Each bin's stream starts at word b mod 8 of its first 32-byte line. Stream
word n of bin b sits at line position p = (n + b mod 8) mod 8 of line
k = (n + b mod 8) div 8, counted from the bin's first line in the pass. Bins
whose bits are equal therefore complete their lines in eight different phases,
and at most 12 of the 96 lines complete together. Since b = 12t + l, the first
position b mod 8 = (4t + l) mod 8 depends on the tile index as well as on the
local bin. The tile forms it from ``tile_index``.

7.2 Buffer banks
----------------

Word n of bin b is written to bank (p[2:1] + b[1:0]) mod 4, row b, half p[0]
(half 0 is bits 31:0), under the SRAM write mask. Because 12 is a multiple of
4, b[1:0] equals the local bin's l[1:0], so a tile finds the bank of each word
without knowing its own index. Row b of the four banks holds the bin's line,
and the line is complete when position 7 is written. Pending lines are drained
in rotating bin order, and the drain reads row b from all four banks in one
cycle, at most one line every two cycles.

A tile presents one request per bank, each for one of its bins, chosen in
rotating order among the bins whose head word maps to that bank. Only a bin's
head word may request, so a bin's words reach the buffer in stream order. The
top registers the requests and allocates the banks in two rounds of offer and
accept in one cycle. The second round offers the banks left unmatched to the
tiles left unmatched, which matches more words in a cycle when several banks
offer themselves to the same tile in the first round. Each bank goes to at
most one tile and each tile gets at most one bank in a cycle, so no bank waits
behind another. A request that is not granted is dropped. A bin requests at
most once every four cycles, so that its next request sees its slot queue after
the grant of the last one has acted, and a bin that was not granted requests
again then.

After sending the word at position 7 a bin sends nothing until the top reports
that line read. A row is therefore never written while its drain is pending,
and no SRAM sees a write and a read of one row in the same cycle.

7.3 Line address
----------------

The pointer table holds, in entry b for b from 0 to 95, bin b's 32-byte
aligned 40-bit base address and the 24-bit count c of lines written. A line is
written as one burst at address base + 32 x c, and c is then incremented in the
table. Each line takes one read and one write of the single port over two
cycles, which matches the line's two AXI beats. The table entry is laid out as
below.

=======  ===============================
Bits     Field
=======  ===============================
34:0     base[39:5]
58:35    line count c
63:59    zero
=======  ===============================

The stream of bin b in memory starts at byte base + 32 x c + 4 x (b mod 8),
with c as it stood at START, and runs over consecutive lines. Each word is
stored little endian, so the first code bit of a word is bit 7 of its byte 3.

7.4 Partial lines
-----------------

Position p of line k of bin b is written when stream word n = 8k + p - (b mod 8)
exists in the pass, that is when 0 <= n < N for a stream of N words. The write
strobes cover exactly these positions, so the first and the last line of a
stream are partial, and no stale word from an earlier line or pass reaches
memory. A bin with no words writes nothing. What the bus carries for the
positions that are not written is specified in the interface specification,
section 4.2.

7.5 Write master
----------------

The write master sends each drained line as one AW transfer and two W beats,
ordered as the interface specification, section 4.3, states. At most 64 bursts
are open at a time. A burst counts as open from the cycle its address is loaded
into the AW output register until its B response has been captured in the B
port flop, and the slot it frees is reused in that cycle. A burst therefore
holds its slot for its round trip from the AW handshake to the B handshake plus
two cycles. At full rate a line leaves every two cycles, so 64 slots cover 128
cycles, and full rate holds for a round trip of up to 126 cycles with AWREADY
high.

The count starts at the load because a loaded address is presented until its
handshake, and with AWREADY high it is taken in the next cycle. A load in cycle
t can therefore reuse only the slot of a response captured by cycle t, that is,
handshaken by cycle t - 1, while the new burst is handshaken at t + 1. At full
rate the burst that held the slot was handshaken 128 cycles before the new one,
at t - 127, so its round trip can be at most 126 cycles. The two cycles are
those of the AW output register and the B port flop, and no count with both
ports registered removes them. A count from the AW handshake reaches 128
cycles only by loading against a response that has not yet arrived, and a
response one cycle later than that puts 65 bursts on the bus.

The architecture plan asks for at most 64 open bursts and for full rate up to
a round trip of 128 cycles. With both ports registered the two figures cannot
hold together, as shown above, so the design keeps the 64-burst limit and
reaches full rate up to 126 cycles. The 128-cycle figure is not met, and the
miss is listed as ``axi_round_trip`` in ``signoff/pending``.

The rate is measured by the write master's own testbench (``vsw_axi_wr_tb``)
over 2,048 W beats. Its runs at 126 and 160 cycles belong to sign-off, and its
run at 128 cycles is made by ``make check-axi-round-trip``, which fails. The
figures are listed below (write master round-trip run in the runs record).

==========  ==================  =============================
Round trip  Beats per cycle     Run
==========  ==================  =============================
126         1.0000              sign-off
128         0.9846 (128 / 130)  ``make check-axi-round-trip``
160         0.7901 (128 / 162)  sign-off
==========  ==================  =============================

The rate at 128 cycles is still well above the 0.75 of the port's rate that 96
bins need at one coded bit per bin.

8 Pass protocol
===============

A pass runs from a START command to DONE, and the link is closed outside a
pass. The steps of a pass are listed below.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Software programs the pointer table and CONFIG while no pass runs.
2     START latches BIN_SIZE in the core domain, clears DONE, PRIM_COUNT and
      LINE_COUNT, sets BUSY and opens the link. ERROR is kept.
3     Accepted primitives are counted in PRIM_COUNT. Lines are drained and
      written as they complete.
4     A ``pass_end`` transfer closes the link (interface specification,
      section 3.2). It is held in the link port register until W cycles have
      passed since the last accepted primitive and every tile reports all its
      slots empty (``wo_empty``).
5     ``pass_end`` travels down the primitive pipeline, and every bin flushes
      (section 5.2).
6     The top waits W cycles for the flush words to reach the slots, then until
      every tile is empty again and the merge has written the words.
7     In the final sweep, every bin whose current line holds a position written
      in the pass is marked for drain, and its line is written under the write
      strobes of section 7.4.
8     When every line has been written and every B response has returned, DONE
      is set and BUSY clears at the same clk edge, and ``irq`` rises if IRQ_EN
      is set. That edge is the third clk edge after the later of the pass's
      last B handshake and the edge that starts the final sweep. The link
      stays closed until the next START.
====  ==========================================================================

An error response sets the sticky ERROR bit and does not stop the pass
(interface specification, section 4.4). A pass whose first transfer is
``pass_end`` writes nothing and sets DONE at most 23 cycles after that
transfer.

9 Pipeline and latency
======================

A filled word must reach the buffer within 16 cycles of the primitive that
completes it, when no other request contends. The stages are listed below,
counted from the link handshake.

=======  ========================================================  ======
Cycle    Stage                                                     Level
=======  ========================================================  ======
0        Link handshake into the top port register                 top
1        Broadcast register, one copy between the facing tiles     top
2        Tile input register                                       tile
3 to 5   Edge test (column and row terms, per-bin sums, sign and   tile
         box)
6        Encoder update, completed word into the bin's slot        tile
7        Tile request register, one request per bank               tile
8        Top request register and bank allocation in two rounds    top
9        Grant register                                            top
10       Granted word at the tile output register                  tile
11       Top merge register                                        top
12       SRAM write                                                top
=======  ========================================================  ======

The word latency is 12 cycles from the link handshake to the SRAM write,
against the limit of 16, so cycles 13 to 16 are spare. A stage added for timing
goes after the slots (section 6.1).

10 Clocks, resets and commands
==============================

10.1 Clocks
-----------

The block has two synchronous clocks. They are listed below.

=========  ==========  ==========  =================================================
Clock      Period      Frequency   Relation
=========  ==========  ==========  =================================================
clk        909 ps      1.1 GHz     Core, link and AXI4 write master
cfg_clk    1818 ps     550 MHz     AXI4-Lite, rising edges aligned with every
                                   second rising edge of clk
=========  ==========  ==========  =================================================

In the shift mode both clocks run at 10 ns. Setup is closed at SS, 0.63 V,
100 C with 27 ps of uncertainty, and hold at SS and FF with 8 ps. Every
crossing between the clocks is a timed path and needs no synchronizer. No
single-cycle pulse crosses. An event from ``clk`` to ``cfg_clk`` is a sticky
level that software clears, and a command from ``cfg_clk`` to ``clk`` is a
toggle, so each acts exactly once.

10.2 Reset pipelines
--------------------

Both resets are synchronous and active low, each on its own clock, and each is
pipelined to the logic. The core reset passes r1 <= ``rst_n`` and r2 <= r1 in
the top, and each tile registers r1 once more, so the tile's stage and r2
reset their logic at the same edges. The core is out of reset when r1 and r2
are both high. ``m_axi_awvalid`` and ``m_axi_wvalid`` are held low while the
core is not out of reset, so that they load only from an address queue and
line buffers that r2 has cleared, and ``m_axi_bready`` is loaded with the
out-of-reset state. The stages act as listed below, with e the ``clk`` edge at
which ``rst_n`` is sampled low and e' the edge at which it is sampled high
again.

==================================================================  ===========
Action                                                              After edge
==================================================================  ===========
r1 low, core no longer out of reset                                 e
``prim_ready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and             e + 1
``m_axi_bready`` low, r2 and the tile reset stages low
Top and tile logic in reset                                         e + 2
r2 and the tile reset stages high, core out of reset, top and       e' + 1
tile logic running from the next edge
``m_axi_bready`` high, ``m_axi_awvalid`` and ``m_axi_wvalid`` no    e' + 2
longer held low
==================================================================  ===========

The configuration reset passes c1 <= ``cfg_rst_n`` and c2 <= c1 in
``vsw_cfg``. The AXI4-Lite access phases, the ready flops, ``s_axil_bvalid``
and ``s_axil_rvalid`` are cleared while ``cfg_rst_n`` or c1 is low, so an
access whose handshake falls on the ``cfg_clk`` edge e at which ``cfg_rst_n``
is first sampled low gets no response. The stages act as listed below, with e'
the edge at which ``cfg_rst_n`` is sampled high again.

==================================================================  ===========
Action                                                              After edge
==================================================================  ===========
c1 low, AXI4-Lite access phases, ready flops, ``s_axil_bvalid``     e
and ``s_axil_rvalid`` cleared
Registers and ``irq`` at their reset values                         e + 2
c1 and c2 high again                                                e' + 1
==================================================================  ===========

What is seen at the ports during and after each reset is specified in the
interface specification, section 7.

10.3 Reset of one domain alone
------------------------------

Either reset can be asserted alone, in any state. The effect of each is listed
below.

================================  ==============================  ==========================
State                             ``rst_n`` alone                 ``cfg_rst_n`` alone
================================  ==============================  ==========================
Pass, link and flow control       cleared, link closed            kept, the pass goes on
Encoders, slot queues, merge      cleared                         kept
Buffer line state and drain       cleared                         kept
AXI4 write master                 cleared, open bursts abandoned  kept
Pointer-table access in flight    ended with SLVERR               abandoned at the port
STATUS, PRIM_COUNT, LINE_COUNT    cleared                         kept
CONFIG                            kept                            reset values
Command toggles                   copies load the toggles         toggles cleared, copies
                                                                  load them
SRAM contents                     kept                            kept
================================  ==============================  ==========================

The pass status and error bits live in the core domain, so a configuration
reset loses none of them, and the pass keeps the bin size latched at its START.
The fabric's AXI4 port must be reset together with ``rst_n``.

10.4 Commands
-------------

START, CLEAR_DONE, CLEAR_ERROR and the pointer-table request each cross from
``cfg_clk`` to ``clk`` as a toggle. The core keeps a copy of each toggle, and a
command acts once when the toggle differs from its copy. While the core is not
out of reset, while the configuration domain is in reset as seen from the core,
and for one ``clk`` cycle after either, the copies load the toggle values and no
command acts. A reset of either domain alone therefore creates no command, and
an access that the configuration side accepts at the first ``cfg_clk`` edge
after the core reset edge, whose toggle change reaches the core in the cycle
after it is out of reset, is discarded. DONE
and ERROR are sticky levels in the core domain, cleared by their commands and
read directly by ``vsw_cfg``, as are the two counters. START clears DONE,
PRIM_COUNT and LINE_COUNT but not ERROR. When an event sets DONE or ERROR in
the cycle in which its clear acts, the set wins.

A core reset while a pointer-table access is in flight ends the access with
SLVERR, because the core acknowledges every table request with an error while
it is not out of reset and for one ``clk`` cycle after.

11 Registers
============

The registers are reached over AXI4-Lite with a 12-bit byte address. They are
summarized below, and their fields, reset values and responses are specified in
the interface specification, section 5.

===============  ===========  ====================================================
Address          Register     Function
===============  ===========  ====================================================
0x000            ID           Block identification
0x004            CONFIG       Bin size and interrupt enable
0x008            COMMAND      START, CLEAR_DONE and CLEAR_ERROR
0x00C            STATUS       BUSY, DONE and ERROR
0x010            PRIM_COUNT   Primitives accepted in the current or last pass
0x014            LINE_COUNT   Lines acknowledged in the current or last pass
0x800 + 8b       PTR_BASE(b)  Low part of bin b's base address, between passes
0x804 + 8b       PTR_CTRL(b)  High part of the base and line count, between passes
===============  ===========  ====================================================

The pointer-table window holds entries for b from 0 to 95, at 0x800 to 0xAFC.
The rest of its page, 0xB00 to 0xBFF, is unmapped.

12 Clock gating and scan
========================

Clock gates are ASAP7 integrated clock-gating cells behind the wrapper
``vsw_clock_gate``, at both levels. Their test enable is ``scan_en``, so every
gate is open during shift. Register groups that load only with a valid are
gated. Under the power virus nearly every gate is open.

Scan is full scan, with a multiplexer ahead of each flop, and no flop has an
asynchronous reset. Both clocks shift at 10 ns. The tile has 4 chains. The top
has 17 chains, and no chain changes clock. They are listed below.

===========  =========  ===========================================================
Top chain    Clock      Path
===========  =========  ===========================================================
i = 0..15    clk        ``scan_in[i]``, chain 2 x (i mod 2) of tile i div 2, chain
                        2 x (i mod 2) + 1 of the same tile, a share of the top's
                        own ``clk`` flops, ``scan_out[i]``
16           cfg_clk    ``scan_in[16]``, the top's ``cfg_clk`` flops,
                        ``scan_out[16]``
===========  =========  ===========================================================

Scan is inserted by the project's own flow script at each level. Before the
floorplan is sized, every flop of the synthesized netlist is replaced under its
own name by the ASAP7 scan flop SDFHx1, so the starting utilization includes
scan. After a first global placement the flops are cut into chains of equal
length across the width of the level and linked row by row in a serpentine, so
each link is short. The scan flop has an inverted output only, so a chain of L
flops inverts its data when L is odd. Shift paths are left free in the flow's
own constraints, so their hold is repaired with the functional paths. The
chain lengths are listed below.

=========  =====================  =======  ==========================================
Level      Chains                 Flops    Length
=========  =====================  =======  ==========================================
Tile       4                      6,900    1,725 each
Top        0 to 15                3,538    two tile chains (3,450) and 221 or 222
                                           top flops, so 3,671 or 3,672
Top        16                     115      115 ``cfg_clk`` flops
=========  =====================  =======  ==========================================


13 Floorplan
============

13.1 Tile
---------

The tile is a 2:1 rectangle routed on M1 to M6. Its flow sizes the core from the
synthesized cell area at 58% utilization, rounded to whole rows, and adds
margins of four rows (1.08 um) above and below and twice that at the sides, so
the die keeps the 2:1 shape. The first estimate at 16 bins and the measured
figures at 12 bins are listed below. The synthesized count is from the tile
sizing run and the placed figures are from the tile placement run, both in the
runs record. The first estimate included full scan. The measured figures
of the placement run include the slot queues but not the scan flops. With
scan, the routed tile measures 139.32 x 69.66 um at the same 58% starting
utilization (tile routing run).

============================  =====================  ===========================
Quantity                      First estimate         Measured
============================  =====================  ===========================
Cells after synthesis         26,000                 33,220
Cells placed, taps excluded   not estimated          31,856
Mean cell area                0.14 um²               0.14 um² (derived)
Cell area                     3,640 um²              about 4,760 um² (derived)
Core                          6,276 um² at 58%       127.98 x 63.99 um
                                                     (8,189 um²)
Utilization                   58%                    58.1% at the floorplan,
                                                     57.0% placed
Die                           112 x 56 um            132.30 x 66.15 um
============================  =====================  ===========================

The mean cell area reflects the share of flops in the slot queues (an ASAP7 flop
is 0.29 um² and a two-input gate 0.06 um²).

The tile's ports lie on the long edge that faces the spine, near its middle.
Its 282 pins take about 54 um of the 132.3 um edge at a span of four M5 tracks
(0.192 um) per pin. Above the tile, only M7 is left for the top's wiring.

13.2 Top
--------

Two rows of four tiles face a horizontal spine 50 um high. The lower row is
mirrored about the spine, so every tile's pins face it. Plain channels between
tiles in a row are at most 10 um wide. The 40 x 40 um keep-out for the GPU's
thermal diode and process monitor sits in the upper row between the first and
second tiles from the west. It occupies a gap of about 44 um that is not a
plain channel, so no spine wire passes it. The matching gap in the lower row is
free for top logic. The outline follows from the measured tile, as estimated
below. The top's flow derives the exact outline from the tile abstract and
snaps each step to the site and track grids, so its figures can differ from
these by a few microns.

=========  ======================================================  ===========
Dimension  Terms (um)                                              Estimate
=========  ======================================================  ===========
Width      4 tiles x 132.30 + keep-out gap 44 + 2 channels x 10    604 um
           + 2 edge margins x 5.4
Height     2 rows x 66.15 + spine 50 + 2 edge margins x 5.4        193 um
Area                                                               116,600 um²
=========  ======================================================  ===========

The spine holds, from west to east, the link port register, the merge and the
drain between the four buffer banks at the centre, and the pointer table with
the write master near the east edge. Copy k of the broadcast register stands
under the primitive pins of tiles k and k + 4, which face each other across the
spine at the same x, so each copy drives two wires of about 25 um. Each tile's
grant register stands at the tile's grant pins beside it.
``vsw_cfg`` sits at the spine centre. The top's own logic of about 11,300 cells
takes about 1,580 um² at 0.14 um² per cell (estimate), or 2,730 um² at 58%,
and the SRAMs take 1,485 um² (four banks of 8.36 x 33.6 um and a pointer table
of 16.72 x 21.6 um). Together they fill about 13% of the spine (593 x 50 um)
and the lower-row gap (44 x 66.15 um), so the spine's height is set by its
wiring.

The banks stand upright in the spine, two on each side of the merge and drain
logic, with their pin edges facing it and a routing channel on the pin side.
The pointer table's pin edge faces the write master.

13.3 Spine wiring
-----------------

Over a tile only M7 (vertical) is free for top signals, so all horizontal top
wiring runs in the spine. Review item DR-11 of the design review showed that a
keep-out inside the spine would leave 10 um, which hold 364 M4 and M6 tracks,
while the broadcast to the four columns, the tiles' buses and the control
wires crossing it need about 365. With the keep-out in the upper row, the full
spine is available. Its
horizontal tracks and the demand at its busiest cut, just east of the centre,
are estimated below.

=============================================================  ============
Item                                                           Wires/tracks
=============================================================  ============
M4 tracks (48 nm pitch) over 50 um                             1,041
M6 tracks (64 nm pitch) over 50 um                             781
Tracks over the spine (M2 is left to the cells)                1,822
Tracks beside and over a bank (M4 in 16.4 um, M6 over 50 um)   1,122
Broadcast to the eastern columns (primitive, valid, bin size)  211
Buses of four tiles (48 out, 9 in)                             228
Line from the drain to the write master (data, strobes, bin)   295
Scan, reset, pass control and the two ``clk`` branches         about 40
Demand at the cut                                              about 775
=============================================================  ============

The cut uses about 43% of the spine's tracks, or 69% where it crosses a bank.
West of the centre the line bus to the write master is absent, so the demand is
lower. The top's global-route overflow is the measured check.

13.4 Top pins
-------------

Each interface has its own edge. The pin counts and the edge length that they
take at one pin on every fourth track are listed below.

=====  ================================  ====  ================================
Edge   Ports                             Pins  Span
=====  ================================  ====  ================================
West   rst_n, primitive link             211   41 um of M4, within the spine
East   AXI4 write master                 221   42 um of M4, within the spine
North  clk, cfg_clk, cfg_rst_n,          110   21 um of M5, centred on the upper
       AXI4-Lite, irq                          row's centre channel
South  scan_en, scan_in, scan_out        35    7 um of M5
=====  ================================  ====  ================================

The AXI4-Lite wires run down the upper row's centre channel to ``vsw_cfg``. A
10 um channel holds 208 M5 and 156 M7 tracks for them. Both clocks enter
beside each other in that channel, about 100 um from the die's centre, so the
two trees start from one point and neither needs a trunk along the spine
(section 13.5).

13.5 Clock distribution
-----------------------

Both clocks enter in the upper row's centre channel, ``clk`` at x = 333 um and
``cfg_clk`` beside it, about 100 um above the die's centre. From the foot of the
channel ``clk`` branches west and east along the spine to the register leaves,
the eight tiles' clock pins on the spine's two edges and the five SRAMs. The
tree builder places the branches on M4 to M7 with strong buffers and clusters
the registers into leaves of at most 20 um. The tree scripts then adjust the
tree in this order:

1. Every register more than 25 um from its leaf buffer moves to the nearest
   leaf within that reach.
2. Each SRAM gets a buffer of its own, fed through a tap halfway from a free
   branch and aimed 40 ps ahead of the register mean.
3. Leaves and clock gates more than 20 ps and 10 ps from the register mean
   are fed from higher up, within 60 um of their own position, or delayed.
4. Each tile's clock pin gets a buffer aimed at the register mean less the
   tile's own insertion delay, so the tile's registers are clocked at the mean.
5. ``cfg_clk`` is delayed behind a buffer chain to the mean of ``clk``, since
   the two ports share no clock path inside the block.
6. Port registers more than 15 ps from the mean get buffers of their own.

The targets are listed below, at the slow corner and estimated after the tree
unless stated. Sign-off holds port registers within 45.5 ps of their mean and
register clock pins under 60 ps of slew at TT.

==========================================  ==============  ================
Figure                                      Target          Reason
==========================================  ==============  ================
Register mean, ``clk``                      at most 620 ps  derate on the
                                                            unshared path
Tile registers against the register mean    within 15 ps    tile paths
Port registers against their mean           within 35 ps    10 ps for the
                                                            routed drift
``cfg_clk`` register mean against ``clk``   within 20 ps    2:1 crossings
                                            at SS and FF
Register distance from its leaf buffer      at most 25 um   clock pin slew
==========================================  ==============  ================

The register mean was 733 ps with ``clk`` on the west edge, where the trunk
crossed half the die (seventh top run). The figures reached are recorded in
the top closure runs.

The first round of the repair on the routed top (section 13.6) edits the
tree again on the extracted wires of the base variant, before it repairs
(``eco_sinks.tcl``, with item 10 in ``eco_ports.tcl``), in the order 10,
7, 8, 9, then gives late clock-gate enables logic of their own (item 11,
``eco_enables.tcl``):

7. A clock buffer whose input sees more than 100 ps at the slow corner is
   fed through a repeater halfway along its wire. Repairs on the long
   branch wires had left leaf and port-register buffers at the end of
   80 um wires, 45 ps late.
8. On a clock net whose register pins see more than 60 ps at the slow
   corner, registers more than 20 um from the buffer move to a buffer of
   their own at their centre, delayed to the arrival that they had.
9. A grant register whose setup slack is under 35 ps is clocked later
   through delay buffers of its own (useful skew), by at most half the
   difference between the slack out of it and the slack into it, and
   keeping 15 ps of hold slack at its data and scan inputs. A delay
   buffer goes in only while the shift stays within 5 ps above that aim.
   The grant registers stand at the tiles' pins with over 50 ps to spare
   on their paths into the tiles, while the allocation reaches them over
   about 250 um.
10. Before the other edits, port registers more than 35 ps after their
    mean at the slow corner are taken off their net, a group for each
    net, onto a buffer at the group's centre fed through a repeater from
    the net up to six levels higher in the tree whose estimated arrival
    comes nearest the mean. A branch that is late as a whole, such as the
    one behind ``u_wcb.line_mask[37]``, is not mended by the edits below
    it. The second round runs this step again, alone, on the first round's
    extracted wires, with a tolerance of 30 ps: sign-off reads the port
    registers' spread wider than the flow does (52.4 ps where the flow read
    40.7 ps for ``u_wcb.line_mask[81]`` on the second-round trial). A group
    of one or two registers is instead moved to the nearest leaf net within
    30 um whose registers arrive within 10 ps of the port mean, so that no
    new net carries its clock: the step reads a new net before it has
    parasitics.
11. A clock gate's clock runs a whole gated subtree ahead of its
    registers, so its enable has the least time of any path from the same
    registers. Every gate whose enable has less than 25 ps of setup slack
    at the slow corner (the setup margin of the tree and global-route
    stages) gets a copy of the enable's logic cone: each gate of the cone,
    traced back through buffers to registers, ports and macros, is copied
    once, placed at the centre of its inputs' driving pins and wired
    without buffers, and the enable moves to the copy, which the repairs
    then buffer and size. A copy stays only where it gives the enable more
    slack on estimated wires than the original cone. Synthesis had shared
    the enable of broadcast copy 2's gate with the configuration unit's
    accepted-primitive counter, and the placer had drawn that logic 285 um
    east of the link's registers, so the enable ran about 700 um and
    missed setup by 4.1 ps after every repair (top closure runs,
    clock-gate enables with logic of their own).

13.6 Margins by stage
---------------------

Each stage that repairs timing does so with a margin that covers the drift up
to the next stage that repairs again. The drifts that the seventh top run
measured and the margins set from them are listed below.

=====================  ===========================  ==========================
Stage                  Drift to the next repair      Margin
=====================  ===========================  ==========================
Clock tree             setup -73 ps to global       setup 25 ps, hold 10 ps
                       route, repaired there
Global route           setup -23 ps, hold -25 to    setup 25 ps, hold 10 ps
                       -38 ps to the extracted
                       base variant
Repair on the routed   setup -15 ps, hold -14 ps,   setup 5 ps, hold 8 ps,
top, first round       slew +26% on long nets       slew 10%, flow limit
                                                    250 ps
Second round           setup -4 to -11 ps, hold     setup 5 ps, hold 8 ps,
                       -4 to -6 ps to sign-off      slew 10%
                       (top closure runs)
Threshold swaps        none: no wire changes        setup 3 ps, hold guard
                                                    10 ps
=====================  ===========================  ==========================

The first round's tree edits move clock nets whose estimates drift once
routed, so hold drifted by 12 to 25 ps there in the tree-edit trials. The
second round edits no clock net but those of the late port registers (item
10) and keeps the unchanged clock nets' wires, so its drift is that of the
data nets and those few clock nets; the threshold swaps change no wire and
read what sign-off reads.

The hold margin stays at 10 ps. At 20 ps the tree stage's hold repair found
3,197 endpoints and stopped at the resizer's buffer limit (RSZ-0060). The rest
of the hold drift is repaired on the extracted wires of the routed top. The
flow limits transitions to 250 ps, which covers a 26% rise on rerouting
against the 320 ps of sign-off.

14 Power grid and IR drop
=========================

14.1 Grid
---------

The grid at each level is listed below.

=======  ===========  ============================================================
Level    Layers       Use
=======  ===========  ============================================================
Tile     M1, M2       Standard-cell rails
Tile     M5, M6       Straps, with the power pins on M6
Top      M1, M2, M5,  Rails and straps of the spine logic, as in the tile
         M6
Top      M7           Straps over the whole die, joined to every tile's M6 straps
Top      M8, M9       Power mesh
Top      M9 pads      20 um square bump pads on a 50 um grid
=======  ===========  ============================================================

The SRAMs' supply pins are on M4, and M5 straps over each macro join them to
the grid. The bumps form a VDD and VSS checkerboard over the whole top, so the
bumps of one rail are 50 x sqrt(2), about 71 um, apart. Each bump feeds the top
only through the M9 straps under its pad. The bump over the keep-out feeds the
sensor only, and no bump feeds the top there. The keep-out blocks placement and
every metal layer, so the tiles beside it lose a feed point.

14.2 IR-drop budget
-------------------

The static drop is limited to 3% per rail at 1.25 times the virus power. The
drops of the two levels add, so the limit is shared out between them. The tile
is fed over its M6 straps across its whole area and needs little. The top's
drop is set by the spread between bumps 71 um apart. Static drop scales with
current, so the shares are divided by 1.25 for sign-off, which measures at the
virus power. The split is listed below.

=====  ====================================  ====================================
Level  Share at 1.25 x virus power           Limit at virus power
=====  ====================================  ====================================
Tile   0.5%                                  0.4%
Top    2.5%                                  2.0%
Sum    3.0%                                  2.4%
=====  ====================================  ====================================

The SRAMs have no power model. Each buffer bank is counted at 2.5 mW and the
pointer table at 1.5 mW, 11.5 mW in all. The activity of both levels comes from
the virus run. Hot spots are cleared inside the fixed outline by added straps
and vias and by spreading clock buffers, and setup and hold are closed again
after each fix. The measured drops are recorded in the runs record.

14.3 Hot spots
--------------

A hot spot is a connected area of at least 2 um² in which the static drop of
one supply net (VDD or VSS) at the virus power exceeds 80% of the level's
limit of section 14.2. The area is measured on bins of 1 x 1 um from the die
origin. Each bin takes the worst drop of the instance points that sign-off
reports in it (every placed instance has one, fillers included), and bins that
share an edge are connected. The project's hot-spot script lists each hot spot
with its net, bounding box, area, worst drop, cells (fillers and taps
excluded), clock buffers and surroundings. The thresholds are listed below.

=====  ==============  ==============  ==================
Level  Limit           Hot above       At 0.7 V
=====  ==============  ==============  ==================
Tile   0.4%            0.32%           2.24 mV
Top    2.0%            1.6%            11.2 mV
=====  ==============  ==============  ==================

The limits are fixed, but the layout around a cleared hot spot keeps
changing. Each IR fix is followed by repair of setup and hold, which adds and
moves buffers, and the virus activity is simulated again on each netlist. A
point at 80% of the limit reaches it only when the current behind its drop
rises by a quarter, and that margin is kept between the rule and the limit.

The drop peaks on the M1 and M2 rails midway between the M5 straps of a net,
which stand 10.8 um apart in the spine and 5.4 um apart in the tile. An area
over the threshold is therefore a length of one rail less than 1 um high, and
a square floor such as 10 x 10 um would not be met even by a rail at the
limit. The bins are smaller than half of either strap pitch, so a hot rail
segment spans several of them. A lone bin is not counted, so that the node of
one cell cannot make a hot spot by itself.

The top's hot spots in the second release run (Release runs in the runs
record) are listed below, worst first.

====  ===================  =====  ================  =====  =====  =======================
Net   Box x, y (um)        Area   Worst             Cells  Clock  Broadcast copy (tiles)
                           (um²)                           bufs
====  ===================  =====  ================  =====  =====  =======================
VDD   399-406, 122-123     7      13.36 mV, 1.909%  48     0      1 (u_tile2, u_tile3)
VSS   216-222, 77-78       6      13.28 mV, 1.897%  32     0      2 (u_tile4, u_tile5)
VSS   399-405, 77-78       6      13.02 mV, 1.859%  39     0      3 (u_tile6, u_tile7)
VSS   196-201, 122-123     5      12.80 mV, 1.829%  51     0      0 (u_tile0, u_tile1)
VDD   205-211, 122-123     6      12.57 mV, 1.795%  29     0      0 (u_tile0, u_tile1)
VSS   226-231, 77-78       5      12.20 mV, 1.743%  25     0      2 (u_tile4, u_tile5)
VSS   390-395, 77-78       5      12.13 mV, 1.733%  29     0      3 (u_tile6, u_tile7)
VDD   196-200, 122-123     4      11.82 mV, 1.688%  37     0      0 (u_tile0, u_tile1)
VDD   391-394, 122-123     3      11.49 mV, 1.641%  19     0      1 (u_tile2, u_tile3)
VDD   401-404, 77-78       3      11.42 mV, 1.632%  16     0      3 (u_tile6, u_tile7)
====  ===================  =====  ================  =====  =====  =======================

Every hot spot lies in the spine's row next to a tile edge, 2 um from the
tile, and holds the inverters (INVx2 and INVx3) that drive ``bc_data`` from
one broadcast copy into its two tiles. The virus changes most primitive bits
on nine cycles in ten (section 15.1), and each of these nets spans 150 to
195 um (half perimeter) from its inverter to the pins of its two tiles. The
inverters of one copy stand five to nine to the micron in one row, midway
between two M5 straps of the net. In the worst hot spot that 7 um of row
draws 0.128 mW, against 0.011 mW in the next 1 um below. The likely cause is
therefore the cluster of broadcast drivers on a rail that is fed only from
straps 5.4 um away on each side. The likely fixes are to spread each copy's
inverters over several rows and to add M5 straps or vias at the tile's
5.4 um pitch over the spine's edge rows.

No hot spot holds a clock buffer. The bump lost to the sensor is a VSS bump,
and the nearest VSS hot spot is 33 um from the keep-out and 9.1 um from a VSS
feed point, while the same pattern stands at x = 400 um, far from the
keep-out. Beside the buffer banks the drop reaches 1.559% on VDD and 1.465%
on VSS, under the threshold. The tile has no hot spot. Its worst drop is
0.187% on VDD at ``clkbuf_leaf_5_clk`` and 0.168% on VSS at ``clkload37``,
against 0.32%.

Static drop scales with current, so at 1.25 times the virus power the worst
drops of the two levels sum to (1.909% + 0.187%) x 1.25 = 2.62% on VDD and
(1.897% + 0.168%) x 1.25 = 2.58% on VSS, against 3%. The sum is an upper
bound, because the top's worst lies in the spine, where no tile draws.

The eighth top run cleared all ten hot spots by spreading the broadcast
drivers, with no change to the grid. Copy k of the broadcast register now
feeds the facing tiles k and k + 4 (section 13.2), so each driver stands
between two pins at the same x and the drivers are spread over the four
columns instead of packed beside the tiles' edges. The results before and
after are listed below, from sign-off's drop and timing checks on the
repaired top.

=====================================  ================  ================
Figure                                 Second release    Eighth top run
                                       run
=====================================  ================  ================
Worst drop, VDD                        1.909%            1.371%
Worst drop, VSS                        1.897%            1.454%
Hot spots under the rule               10                0
Setup at SS                            -10.3 ps          -15.5 ps
Hold at FF                             -6.0 ps           +3.6 ps
=====================================  ================  ================

The worst drop now lies at the buffer banks at the spine's centre
(``u_wcb.u_bank0`` and ``u_bank1``), under the threshold. With the tile's
drop of the second release run, the two levels sum at 1.25 times the virus
power to 1.95% on VDD and 2.03% on VSS.

15 Verification
===============

15.1 Testbench
--------------

A bit-exact reference model of this specification produces each run's
primitives and expected line writes in ``tests/cases/<run>/``. The
self-checking top-level testbench is written from this specification and the
interface specification. It compares every line write, its strobes and the
line counts with the model, and it asserts the 11-primitive bound of section
5.3, that no slot overflows, that a bin's words reach the buffer in order, and
that no SRAM row is written and read in one cycle. Each run is selected with
``+test=<run>``. The runs, at most twelve and under 40 seconds together, are
listed below.

=============  ==================================================================
Run            Purpose
=============  ==================================================================
workload       Sustained workload of adjacent triangles of mixed sizes, coded at
               0.80 to 0.95 bits per bin per primitive, about 3000 primitives
               offered every cycle. It alone prints ``FIGURE prims_per_cycle``
               and ``FIGURE coded_bits_per_bin`` over its steady window.
virus          Power workload with every field random every cycle, every bin
               active, random hits with miss runs of up to 6 per bin so that
               codes and words vary, coded at 0.90 to 0.98 bits per bin per
               primitive, about 2000 primitives at full rate. Each bit of the
               coefficients and flags differs from the previous primitive's
               with a chance of 0.9, and C is the value in its hit range
               nearest such a draw, so the edge pipeline toggles near its
               maximum
pass_end       Bins holding 0, 1, 7, 8 and 9 words at ``pass_end``, ``pass_end``
               right after a primitive that completes a word in every bin, a bin
               whose last hits fill a word exactly followed by 10 misses, a bin
               with 31 hits then misses, and the next pass's first primitive
               offered right after the ``pass_end`` transfer
lockstep       Column and row boxes that bring every bin to the same line
               position, fill and run, then
               primitives covering every bin at about 0.99 bits per bin per
               primitive, with the accepted rate checked
dense          1.5 bits per bin per primitive (miss-hit pairs) with every bin
               aimed at one bank, an escape at fill 31 in every bin and every
               tile's slot queues kept backed up
axi_stress     Random AW and W back-pressure, B responses delayed up to 128
               cycles, some SLVERR responses, ERROR sticky until CLEAR_ERROR,
               edge sums at and next to zero, and a held pass with B delayed
               250 to 300 cycles that checks the drain's rotating order and
               the limit of 64 open bursts
core_reset     ``rst_n`` alone in mid-burst and mid-pass with the fabric model
               reset too (once for ten cycles while every bin holds a pending
               run, a partial word and queued words, once for one cycle with
               the write channels idle), once while a pointer-table read is in
               flight, valids low in reset, a primitive and
               an AXI4-Lite access in the first cycle after reset, an odd
               number of STARTs before the reset, then a full pass
cfg_reset      ``cfg_rst_n`` alone in mid-pass, the pass completing exactly with
               DONE read after, an AXI4-Lite access in the first cycle after the
               reset, no spurious command, then a CONFIG write and an ID read
               whose handshake falls on the edge that first samples
               ``cfg_rst_n`` low (for one and for two cycles), and a response
               shown at that edge, none of which may be answered
reset_pulse    Both resets low for one sampled edge from power-up, then
               ``rst_n`` low for one cycle with both write valids low before the
               first line, while lines are written and after ``pass_end`` with
               64 bursts open, the fabric model held in reset through e + 1,
               each followed by a checked pass on a new table
reset_accept   ``rst_n`` low for one edge e that is also a ``cfg_clk`` edge,
               with a START, a PTR_CTRL write and a PTR_BASE read in turn whose
               handshake falls on e + 2, the first ``cfg_clk`` edge after e:
               the START answered OKAY and discarded, with STATUS 0 and
               ``prim_ready`` low for 200 cycles, the table accesses ended with
               SLVERR and read data 0, then a checked pass on a new table
registers      Every register on both ``cfg_clk`` phases, write strobes,
               unmapped and read-only addresses, START while busy, pointer-table
               access during and between passes and in the cycle of a START,
               ``irq`` with IRQ_EN
back_to_back   Three passes with different bin sizes, bases reprogrammed and line
               counts read between passes, line counts starting at carry
               boundaries of the 24-bit count, edge sums at and next to zero,
               and an escape in every bin
=============  ==================================================================

The workload must give at least 1.0 primitives per cycle and a coded density of
0.75 to 0.999 bits per bin per primitive. The measured figures are recorded in
the runs record.

The tile has a testbench of its own (``vsw_tile_tb``), which drives the
tile's ports with random boxes, grants and line reads. Its checker keeps every
bin's queued words and waits from the ports and asserts the rotating choice of
section 7.2 for every bank request and granted word. It runs with an even and
an odd tile index.

15.2 Own checks
---------------

The project's own scripts cover the targets that the sign-off tool does not
measure. They are listed below.

=====================================  =========================================
Check                                  Target
=====================================  =========================================
Word latency                           At most 16 cycles (section 9)
SLVT share                             At most 32% of cells, at both levels
Virus toggle rate                      At least 1.5 times the workload's
                                       average per flop, also reported per unit
Floorplan                              Tile utilization 58% at the start and
                                       2:1 outline, channels at most 10 um,
                                       keep-out, pin sides, macro orientation,
                                       routing layers
Scan                                   A flush through every chain in shift
                                       mode
Reset                                  A four-state simulation in which no
                                       control output is unknown after reset
Flat timing                            Setup and hold across the hierarchy
=====================================  =========================================

15.3 Virus toggle rates
-----------------------

The toggle check counts the value changes of every flop bit of the RTL over
each run's steady window and divides them by the flop bits and the cycles. The
ratio of section 15.2 applies to the whole design. The check also gives the
rate of each unit group, and a group whose virus rate is below its own
workload rate is printed as a weakness without failing the check. The rates
below come from ``make check-toggle`` on the RTL and testbench of the second
release run (commit a82ff1b), over windows of 2,801 workload cycles and 1,801
virus cycles, in value changes per flop bit per cycle.

====================  =========================================  =========  ========  ======  =====
Unit group            Modules                                    Flop bits  Workload  Virus   Ratio
====================  =========================================  =========  ========  ======  =====
Edge units            vsw_tile_in, vsw_edge, vsw_edge_terms      12,584     0.2979    0.6173  2.07
Encoders              vsw_enc                                    6,816      0.0816    0.0864  1.06
Slot queues           vsw_oq, vsw_slot_queue, vsw_bank_arbiter   37,192     0.0076    0.0079  1.04
Merge and write path  vsw_merge, vsw_wcb, vsw_drain, vsw_axi_wr  2,399      0.1066    0.1107  1.04
Others                the remaining modules                      1,335      0.2121    0.6702  3.16
Whole design                                                     60,326     0.0850    0.1626  1.91
====================  =========================================  =========  ========  ======  =====

No group falls below its workload rate, so no weakness is printed. The
encoders, the slot queues and the merge and write path stay within 6% of the
workload's rate, because both runs code just under one bit per bin per
primitive and push words at nearly the same rate. The margin of the whole
design rests on the edge units and on the registers that hold copies of the
primitive.
