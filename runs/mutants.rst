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
