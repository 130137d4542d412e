==========================
Shelduck-VSW design review
==========================

1 Review of the architecture plan
=================================

The architecture plan of Shelduck-VSW was reviewed against the requirements
before design work began. The review worked concrete cases through the plan
and reported only faults that it could show. Each finding is listed below with
its failing case, its severity, the fix that the specification now carries and
the run or flow result that covers it. Run names are those of the testbench.

The cases were worked at the planned 16 bins per tile (128 bins). The first
tile synthesis set the tile to 12 bins (96 bins), within the range that DR-10
allows, and the Fix column gives the figures at that size where they differ.

+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| Item   | Failing case                         | Severity  | Fix                            | Covered by             |
+========+======================================+===========+================================+========================+
| DR-1   | A bin's word blocked at the head of  | serious   | Per-bin slot queues in the     | axi_stress and every   |
|        | one bank queue lets the bin's next   |           | tile. Only a bin's head word   | run's stream           |
|        | word reach a free bank first, and    |           | requests, and after position 7 | comparison, with the   |
|        | that word overwrites word 0 of a     |           | the bin waits until the top    | in-order assertion     |
|        | line that is not yet complete.       |           | reports the line read.         |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-2   | A stream whose last line never       | serious   | At the end of a pass every     | pass_end               |
|        | reaches position 7 was never         |           | line holding a word drains,    |                        |
|        | written, a bin with fewer than eight |           | with WSTRB covering only the   |                        |
|        | words wrote nothing, and the pass    |           | positions written in the pass. |                        |
|        | still reported done.                 |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-3   | With one word of storage per bin, 16 | serious   | Per-bin slot queues of D = 10  | dense, with the        |
|        | words bound for one bank take 15     |           | words, whose free entries the  | slot-overflow          |
|        | cycles to leave, while the escape    |           | flow control counts.           | assertion              |
|        | pattern completes a bin's next word  |           |                                |                        |
|        | 11 primitives later and the encoder  |           |                                |                        |
|        | cannot stall.                        |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-4   | With the next pass's first primitive | serious   | A pass runs from a START       | back_to_back           |
|        | waiting, the link reopened right     |           | written by software to DONE,   |                        |
|        | after the flush, so every            |           | and the link stays closed in   |                        |
|        | pointer-table access between passes  |           | between.                       |                        |
|        | met a running pass and got SLVERR.   |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-5   | The reserve of one entry per bin     | moderate  | The specification defines W    | dense, with the        |
|        | holds only while W is at most 11,    |           | and R = ceil(W / 11), and      | 11-primitive assertion |
|        | and two spare latency stages placed  |           | spare cycles go after the      | in every run           |
|        | before the slots make W 12.          |           | slots.                         |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-6   | A core reset after the first beat of | serious   | The first reset stage clears   | core_reset             |
|        | a burst left the fabric waiting for  |           | every port valid flop, a core  |                        |
|        | WLAST, so later beats landed in the  |           | reset abandons open bursts,    |                        |
|        | wrong line, and the pipelined reset  |           | and the fabric's port is reset |                        |
|        | kept AWVALID and WVALID high into    |           | with rst_n.                    |                        |
|        | reset.                               |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-7   | The top's slot status is several     | moderate  | pass_end waits W cycles after  | pass_end               |
|        | cycles old, so a pass_end right      |           | the last accepted primitive    |                        |
|        | after a dense primitive could reach  |           | and until every slot is empty, |                        |
|        | the encoders while slots still held  |           | then travels the primitive     |                        |
|        | that primitive's words.              |           | pipeline.                      |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-8   | A one-cycle clk pulse launched       | moderate  | Events towards cfg_clk are     | registers (both        |
|        | between two cfg_clk edges is never   |           | sticky levels that software    | cfg_clk phases) and    |
|        | seen by cfg_clk, and a one-cycle     |           | clears, and commands towards   | axi_stress (error      |
|        | cfg_clk strobe lasts two clk cycles  |           | clk are toggles.               | responses)             |
|        | and acts twice.                      |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-9   | A cfg_clk reset in mid-pass returned | moderate  | START latches the              | cfg_reset              |
|        | the bin size that the tiles were     |           | configuration in the core      |                        |
|        | using to its default, and a pass     |           | domain, and the pass status    |                        |
|        | completion during that reset was     |           | and error bits live there.     |                        |
|        | lost.                                |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-10  | At 20 or 24 bins per tile the pass   | minor     | Only 12 and 16 bins per tile   | tile sizing run in the |
|        | has 160 or 192 bins, which need 5 or |           | are used, and a tile far from  | runs record, and       |
|        | 6 words per cycle at 0.999 bits per  |           | its cell estimate corrects the | lockstep (0.964        |
|        | bin against the 4 that the buffer    |           | planned size instead. The      | primitives per cycle   |
|        | and the AXI port carry.              |           | first synthesis gave 44,211    | at 16 bins, passing at |
|        |                                      |           | cells at 16 bins and 33,220 at | 12)                    |
|        |                                      |           | 12, so the tile has 12 bins    |                        |
|        |                                      |           | and a planned size of 33,220   |                        |
|        |                                      |           | cells.                         |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-11  | A 40 um keep-out inside the 50 um    | serious   | The keep-out sits in the upper | floorplan check in CI  |
|        | spine leaves 10 um, or 364 M4 and M6 |           | tile row between the first and | and the top's          |
|        | tracks, while the broadcast and its  |           | second tiles from the west, so | global-route overflow  |
|        | return to the western tiles alone    |           | no spine wire passes it.       |                        |
|        | need over 400 wires.                 |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-12  | When all bins receive the same bits, | serious   | Bin b's stream starts at line  | lockstep and virus     |
|        | every bin completes its lines in one |           | position b mod 8, with partial |                        |
|        | 32-cycle window, the drain needs 256 |           | first and last lines under     |                        |
|        | cycles for them, and the waiting     |           | WSTRB, so at most 16 lines     |                        |
|        | bins stall the link. The virus is    |           | complete together, or 12 of    |                        |
|        | the same case at one bit per bin.    |           | the 96 at 12 bins per tile.    |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| DR-13  | With each rail's bumps about 71 um   | moderate  | The 3% is split as 0.5% for    | IR-drop sign-off at    |
|        | apart, the top's estimated drop at   |           | the tile and 2.5% for the top  | both levels            |
|        | virus power was near 1.9% against a  |           | at 1.25 times virus power,     |                        |
|        | share of 1.6%, while a tile fed over |           | locked as 0.4% and 2.0% at     |                        |
|        | its whole area needs far less than   |           | virus power.                   |                        |
|        | its 0.8%.                            |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+

Points that the review raised without a failing case are settled in the
specification. The write master allows 64 open bursts, request and grant are
pipelined over two cycles, ``negate`` acts before the corner is chosen, the
bin-size range and the 32-bit sum width are derived, the sustained workload
uses adjacent triangles, and the tile's area is taken from its synthesis with
the slot queues included. The 64 bursts keep full rate up to a round trip of
126 cycles, two short of the 128 cycles that the architecture plan named.
With the AW and B ports registered the two figures cannot both hold, so the
64-burst limit is kept and the 128-cycle figure is not met (specification,
section 7.5). The write master's own testbench measures 0.9846 beats per cycle
at 128 cycles with ``make check-axi-round-trip``, which fails, and full rate at
126 cycles in sign-off. The scan flops are added at scan insertion.

2 Review of the specification
=============================

The specification was reviewed again after the fixes above. The cases that
this second review found are listed below.

+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| Item   | Failing case                         | Severity  | Fix                            | Covered by             |
+========+======================================+===========+================================+========================+
| R2-1   | The last run of misses before        | serious   | The flush emits the pending    | pass_end               |
|        | pass_end was never coded, so a       |           | run as an implied hit before   |                        |
|        | decoder counting up to the pass's    |           | padding the last word.         |                        |
|        | primitive count read past the        |           |                                |                        |
|        | stream's end into stale memory.      |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| R2-2   | The ready flop did not see the       | serious   | The next state of prim_ready   | pass_end               |
|        | pass_end transfer, so the link       |           | sees the pass_end transfer, so |                        |
|        | accepted one more primitive after    |           | prim_ready is low in the       |                        |
|        | pass_end into the closing pass.      |           | following cycle.               |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| R2-3   | A reset of one domain alone cleared  | serious   | The copies load the toggles    | core_reset and         |
|        | the toggles or their copies on one   |           | while either domain is in      | cfg_reset              |
|        | side only, and the difference acted  |           | reset and for one cycle after, |                        |
|        | as a false command, for example a    |           | so no command acts.            |                        |
|        | START after a core reset.            |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| R2-4   | Line completions of many bins fell   | serious   | D = 10, which holds the 8      | lockstep               |
|        | together some time after the start,  |           | words that a bin codes while   |                        |
|        | and with short slot queues the       |           | all 128 lines drain, plus the  |                        |
|        | waiting bins held the link near 0.67 |           | reserve and a spare. At 96     |                        |
|        | primitives per cycle.                |           | bins the drain takes 192       |                        |
|        |                                      |           | cycles and a bin codes 6       |                        |
|        |                                      |           | words, which leaves 3 entries  |                        |
|        |                                      |           | spare.                         |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| R2-5   | A virus that hits every bin in every | moderate  | The virus draws random hits    | virus and the          |
|        | primitive codes a single 1 each      |           | with misses of up to 6 per     | toggle-rate script per |
|        | time, so its words were all ones and |           | bin, so codes and words vary,  | unit: 1.913 of the     |
|        | the word registers barely toggled.   |           | and consecutive primitives     | workload's rate        |
|        |                                      |           | differ in most bits, so the    |                        |
|        |                                      |           | edge pipeline toggles near its |                        |
|        |                                      |           | maximum.                       |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+

3 Review of the clock entry and the broadcast pairing
=====================================================

Two plan changes made for timing closure were reviewed from the requirements
and the specification alone: ``clk`` enters on the north edge beside
``cfg_clk`` instead of on the west edge, and copy k of the broadcast register
feeds the facing tiles k and k + 4 instead of the side-by-side tiles 2k and
2k + 1. The faults that the review showed are listed below. It found none in
the broadcast pairing.

+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| Item   | Failing case                         | Severity  | Fix                            | Covered by             |
+========+======================================+===========+================================+========================+
| R3-1   | The pin section referred to a clock  | serious   | Section 13.5 states the root,  | the tree stage's       |
|        | distribution section that did not    |           | the branches, the insertion    | clock balance report;  |
|        | exist, so no insertion, skew or      |           | and skew targets at the port   | sign-off's clocks      |
|        | balance target bounded the move. The |           | registers and the tile pins,   | check                  |
|        | AXI4 registers sit about 358 um and  |           | and the balance of the two     |                        |
|        | the link register about 400 um from  |           | clocks.                        |                        |
|        | the new pin.                         |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| R3-2   | ``clk`` and ``cfg_clk`` are separate | moderate  | The ``cfg_clk`` tree is        | hold at FF and setup   |
|        | ports, so the 2:1 crossings share no |           | delayed to the ``clk``         | at SS of the crossing  |
|        | clock path inside the block, and     |           | register mean by the tree      | paths in sign-off      |
|        | each crossing sees the full          |           | scripts, and section 13.5      |                        |
|        | difference of the two insertion      |           | states the offset allowed at   |                        |
|        | delays plus 5% of each.              |           | the registers.                 |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| R3-3   | The pin section said neither clock   | minor     | Section 13.5 describes the     | none needed            |
|        | needs a trunk along the spine, but   |           | west and east branches of      |                        |
|        | ``clk`` reaches registers and tile   |           | ``clk`` along the spine.       |                        |
|        | pins from x = 5 to 599 um.           |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
| R3-4   | Section 13.3 still spoke of the      | minor     | The text counts the broadcast  | none needed            |
|        | broadcast's return to the western    |           | once, west to east, to the     |                        |
|        | tiles, which the column pairing      |           | four columns.                  |                        |
|        | removed.                             |           |                                |                        |
+--------+--------------------------------------+-----------+--------------------------------+------------------------+
