================
Tile sizing run
================

The size parameter ``TILE_BIN_COLS`` was set from the tile's first synthesis
in the project's flow (``make tile-synth``, Yosys with LVT first and SLVT
allowed, adders left to ABC). Both usable values were synthesized from the
same RTL, and the count includes the synthesis buffers, as the flow's
``synth_stat.txt`` reports it.

The counts are listed below.

=================  ==============  ======================  ===========
TILE_BIN_COLS      Bins per tile   Cells after synthesis   Flops
=================  ==============  ======================  ===========
4                  16              44,211                  8,714
3                  12              33,220                  6,900
=================  ==============  ======================  ===========

Twelve bins come nearest the planned 26,000 cells, so ``TILE_BIN_COLS`` is 3.
The tile is still above the first estimate, mainly because the slot queues
hold 10 words of 32 bits for each bin (3,840 of the 6,900 flops at 12 bins).
The planned tile size in the specification is corrected to the measured
figure and the tile is neither padded nor cut.

The choice also decides throughput. With 16 bins per tile, the lockstep run,
which brings every bin to the same line position and then codes about 0.99
bits per bin per primitive, failed:

.. code-block:: text

   fail run/test=lockstep: BENCH FAIL [7157.102 ns, cycle 7873] pass 0:
   accepted rate 0.9641 primitives per cycle over the steady window, below 1.0
   (1556 primitives in 1614 cycles, 58 stall cycles from cycle 4343 on,
   AXI W beats 0.901 per cycle)

At 128 bins the AXI port must carry 0.99 of its four words per cycle, so any
idle beat between batches of completing lines is lost for good. At 96 bins
the same density needs 0.74 of the port, and all ten runs of the bench pass,
lockstep included (sign-off bench check at commit 259176f).
