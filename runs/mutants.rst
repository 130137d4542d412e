=============
Mutation runs
=============

The sign-off mutation check (``signoff run signoff/vsw_top.toml --only
mutants``) draws 30 mutants over all modules and 20 more in control logic and
requires the bench to catch 85% and 70% of them.

The first run, on the bench and cases of commit 259176f, failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 928 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved
         equivalent, 1 set aside)

Each survivor pointed at something no run exercised. The escape fired only in
tile 0 (``code_value == 8'd254`` stuck at 0 in tile 1), line counts never
carried past bit 16 (``entry_count[17]``), edge sums never came near zero (bit
2 of C in one broadcast copy, ``inclusive`` stuck at 1 in tile 7), a core
reset never found every encoder busy, push and pop never met in one bin's
queue, and the drain's rotating pick was never observed. The cases and the
bench were extended to reach each of them (commit 1554568): an escape in every
bin, edge sums of exactly zero and of plus or minus 2^j below the bin-size
shift in every tile and edge slot, line counts starting at carry boundaries of
the 24-bit count, every tile's queues backed up on one bank, a core reset
where every bin holds a run, a partial word and queued words, and a held pass
that checks the drain's rotating order and the limit of 64 open bursts.

The figures before and after are listed below.

=====================  ==============  ==============
Draw                   Commit 259176f  Commit 1554568
=====================  ==============  ==============
All modules            23 of 30        28 of 30
Control logic          17 of 20        19 of 20
=====================  ==============  ==============

Three survivors remain. The tile's per-bank round-robin choice
(``vsw_bank_arbiter``) only moves a word by a few cycles and leaves nothing
that the specification can bind at the ports. Bits 2 to 0 of
``row_multiple_s3`` are always zero because B is shifted by at least 3, and
the proof did not finish within its time. Bit 17 of LINE_COUNT needs 131,072
lines in one pass, beyond any short run. The tile's own draw catches 28 of 30
and 19 of 20 (commit 20c4bfb).

Request order of the tile
-------------------------

The tile's draw left survivor 23, which inverts bit 2 of the next first bin
that a bank takes after its choice in ``vsw_oq``, and the top's draw left
survivor 13, which inverts the compare that ranks the bins at or above the
first bin in ``vsw_bank_arbiter``. Both break the rotating order in which a
tile picks one bin per bank (specification, section 7.2). The order cannot be
checked from the top's bench. The interface specification leaves it free at
the top's ports (section 9), sign-off rejects a bench that binds a checker into
the design, and the mutant builds flatten the design, so an internal probe
would not exist in them. A checker bound into the output queue failed the
design check as below.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
         fail bench/inside: 1 places where the bench reaches inside the design: tb/vsw_tb.sv:180 bind vsw_oq

The tile therefore has a bench of its own (``vsw_tile_tb``), which the tile's
configuration runs as an extra bench (this commit). It drives the tile's ports
with random boxes and edges disabled, grants at most one bank per cycle two
cycles after its request, drops about half of the requests, and reads each
held line after a random delay. Beside it, ``vsw_rotation_check`` keeps every
bin's queued words, head position, line hold and wait from the tile's ports and
from the words that the bench's encoder model completes. It picks each bank's
bin in rotating order after the bin last picked, and it checks ``wo_req`` in
every cycle and the bank, bin and position of every granted word. One run has
an even and one an odd tile index, because the streams' first positions differ
by four between them.

On the unchanged RTL both runs pass, each with more than 300 bank cycles in
which two or more bins were eligible. A run with fewer than 100 fails. On a copy
of the RTL, survivor 23's change on any one of the four banks, and survivor
13's change in every arbiter, made both runs fail. In the tile's draw the
mutant itself now fails the first run:

.. code-block:: text

   [62000] %Error: vsw_rotation_check.sv:106: Assertion failed in vsw_tile_tb.u_check.unnamedblk2.rotation_order:
   ... bank 0 granted bin 8 position 0, the rotating order gives bank 0 bin 3 position 3

The figures before and after are listed below. The top's draw does not run the
tile's bench, so its figures are unchanged.

=====================  ==============  ==============
Draw                   Commit 9c812ee  This commit
=====================  ==============  ==============
Tile, all modules      28 of 30        29 of 30
Tile, control logic    20 of 20        20 of 20
Top, all modules       28 of 30        28 of 30
Top, control logic     19 of 20        19 of 20
=====================  ==============  ==============

Survivor 13 stands in the top's draw. An extra bench does not count at a
release either, where the tile's draw falls back to 28 of 30 on the top's bench
alone.

Survivor 6 of the tile's draw inverts the clock into the gate of entry 1 of
bin 1's slot queue, so that the entry loads at the falling edge, half a cycle
before the rising edge that loads it in the RTL. Its enable and its data are
register outputs that change only at rising edges, so the entry takes the same
word in the same cycle. Only a register that reads the entry at the next rising
edge could see the difference. An entry that is written is never the head of a
queue that holds a word, since a full queue takes no push, so no request, grant
or output word reads it then. A copy of the RTL with this change in entry 1 of
every queue gave the same tile outputs at both clock edges in every cycle of
both runs of the tile's bench, while bin 1's entry 1 itself differed at ten
rising edges in each run. No zero-delay simulation can show it, so no case
was added, and the survivor is left to the netlist checks, which time the
gate's clock.
