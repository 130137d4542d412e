============
IR hot spots
============

Section 14.3 of the specification (Hot spots) defines a hot spot as a
connected area of at least 2 um² of 1 um bins in which the static drop of
one supply net exceeds 80% of the level's limit. ``scripts/ir_hotspots.py``
applies that rule to sign-off's voltage files. It was run on the second
release run (Release runs, second release run), built on commit 388a9c3 and
finished on a82ff1b, in that run's clone and reading its sign-off folders
only. The script is that of this record's commit, and the configurations are
the clone's own. The power grid was not changed.

.. code-block:: sh

   K=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
   for level in vsw_tile vsw_top; do
     python3 scripts/ir_hotspots.py --level $level --signoff build/signoff/$level \
       --config signoff/$level.toml --lef $K/fakeregfile_128x64.lef --lef $K/fakeram7_128x64.lef
   done

Results
-------

The script read 77,323 points per net in the tile and 999,828 in the top, one
for every placed instance of the layout, and ended with exit status 0 at both
levels. Its figures are listed below.

=====  ===  ==========  ==========  ===================  =========
Level  Net  Worst       At 1.25 x   Threshold            Hot spots
=====  ===  ==========  ==========  ===================  =========
Tile   VDD  0.187%      0.233%      0.32% (2.24 mV)      0
Tile   VSS  0.168%      0.210%      0.32% (2.24 mV)      0
Top    VDD  1.909%      2.386%      1.6% (11.2 mV)       5
Top    VSS  1.897%      2.371%      1.6% (11.2 mV)       5
=====  ===  ==========  ==========  ===================  =========

The top's lines were as below (the tile's listed no hot spot).

.. code-block:: text

   vsw_top: supply 0.7 V, limit 2%, hot above 11.200 mV (80% of the limit) over at least 2 um2 of 1 um bins
   VDD: worst 13.361 mV (1.909%) at FILLER_432_7354 (402.35, 122.31), 2.386% at 1.25 times, 999828 points
   VDD: 5 hot spots
     VDD  box   399.0  122.0   406.0  123.0  area   7.0 um2  worst 13.361 mV  1.909%  cells   48  clock buffers   0  masters INVx2 42, INVx3 3, BUFx12 1  at between u_tile2 and u_tile6, u_tile2 2.0 um, keep-out 214.8 um, feed 27.6 um, die edge 77.1 um
     VDD  box   205.0  122.0   211.0  123.0  area   6.0 um2  worst 12.568 mV  1.795%  cells   29  clock buffers   0  masters INVx2 19, INVx3 10  at between u_tile1 and u_tile5, u_tile1 2.0 um, keep-out 36.7 um, feed 33.0 um, die edge 77.1 um
     VDD  box   196.0  122.0   200.0  123.0  area   4.0 um2  worst 11.817 mV  1.688%  cells   37  clock buffers   0  masters INVx2 26, INVx3 6, BUFx3 4  at between u_tile1 and u_tile5, u_tile1 2.0 um, keep-out 33.1 um, feed 23.1 um, die edge 77.1 um
     VDD  box   391.0  122.0   394.0  123.0  area   3.0 um2  worst 11.489 mV  1.641%  cells   19  clock buffers   0  masters INVx2 19  at between u_tile2 and u_tile6, u_tile2 2.0 um, keep-out 206.9 um, feed 17.6 um, die edge 77.1 um
     VDD  box   401.0   77.0   404.0   78.0  area   3.0 um2  worst 11.423 mV  1.632%  cells   16  clock buffers   0  masters INVx2 14, INVx3 2  at between u_tile2 and u_tile6, u_tile6 1.9 um, keep-out 227.8 um, feed 7.6 um, die edge 77.0 um
   VSS: worst 13.279 mV (1.897%) at _18299_ (219.19, 77.76), 2.371% at 1.25 times, 999828 points
   VSS: 5 hot spots
     VSS  box   216.0   77.0   222.0   78.0  area   6.0 um2  worst 13.279 mV  1.897%  cells   32  clock buffers   0  masters INVx2 24, INVx3 6, BUFx6f 2  at between u_tile1 and u_tile5, u_tile5 1.9 um, keep-out 82.1 um, feed 38.5 um, die edge 77.0 um
     VSS  box   399.0   77.0   405.0   78.0  area   6.0 um2  worst 13.015 mV  1.859%  cells   39  clock buffers   0  masters INVx2 36, INVx3 3  at between u_tile2 and u_tile6, u_tile6 1.9 um, keep-out 225.9 um, feed 29.6 um, die edge 77.0 um
     VSS  box   196.0  122.0   201.0  123.0  area   5.0 um2  worst 12.802 mV  1.829%  cells   51  clock buffers   0  masters INVx2 36, INVx3 8, BUFx3 4  at between u_tile1 and u_tile5, u_tile1 2.0 um, keep-out 33.1 um, feed 9.1 um, die edge 77.1 um
     VSS  box   226.0   77.0   231.0   78.0  area   5.0 um2  worst 12.199 mV  1.743%  cells   25  clock buffers   0  masters INVx2 14, INVx3 11  at between u_tile1 and u_tile5, u_tile5 1.9 um, keep-out 86.2 um, feed 29.0 um, die edge 77.0 um
     VSS  box   390.0   77.0   395.0   78.0  area   5.0 um2  worst 12.128 mV  1.733%  cells   29  clock buffers   0  masters INVx2 29  at between u_tile2 and u_tile6, u_tile6 1.9 um, keep-out 217.5 um, feed 20.1 um, die edge 77.0 um
   IR HOTSPOTS vsw_top: 10 hot spots

Cause
-----

Each hot spot is a stretch of one row at the spine's edge. Its cells were
traced through the layout's nets with one-off reads of the DEF. Of the 10 hot
spots' 325 cells, 308 are inverters whose output is a ``bc_data`` net of one
broadcast copy. Every one of the 832 ``bc_data`` nets is driven by a single
inverter (INVx1, INVx2 or INVx3), and 658 of those inverters stand within
3.5 um of the spine's two edges, under the tiles' broadcast pins or between
the two tiles of a copy. The nets span 151 to 194 um (half perimeter, measured
on 780 of them) from the inverter to the pins of the two tiles.

The VDD M5 straps near the worst hot spot stand at x = 386.376, 397.176 and
407.976 um, and the VDD hot spots there are centred at about 392 and
402.5 um, midway between them. The strap at x = 397.176 um has its via stack
down to the hot row's rail, so no via is missing there. From the
instance powers that sign-off's IR step applied, the 7 um of row of the worst
hot spot draws 0.128 mW, against 0.011 mW in the 1 um of rows below it.

The likely fixes are to spread each copy's inverters over several rows and
to add M5 straps or vias at 5.4 um over the spine's edge rows. Neither was
made here. The fixes are judged on the closed layout, after setup and hold
close again.

Bad inputs
----------

A missing voltage file, a line cut short, a malformed number and a file cut
at a line boundary were each seen to fail, on a copy of the tile's sign-off
folder. The commands below repeat the check from a checkout whose
``build/signoff`` holds a sign-off run. Each run must print a line that starts
with ``IR HOTSPOTS FAIL`` and exit with status 1.

.. code-block:: sh

   IR_FOLDER=build/signoff
   BAD=build/ir_hotspots_selftest
   mkdir -p $BAD/ir $BAD/layout
   ln -sf $(realpath $IR_FOLDER/vsw_tile/layout/final.def) $BAD/layout/final.def
   cp $IR_FOLDER/vsw_tile/ir/VDD.log $IR_FOLDER/vsw_tile/ir/VSS.log $IR_FOLDER/vsw_tile/ir/VSS.voltage.csv $BAD/ir/
   run() { python3 scripts/ir_hotspots.py --level vsw_tile --signoff $BAD --config signoff/vsw_tile.toml; echo "exit $?"; }

   rm -f $BAD/ir/VDD.voltage.csv; run
   head -c 2000000 $IR_FOLDER/vsw_tile/ir/VDD.voltage.csv > $BAD/ir/VDD.voltage.csv; run
   sed '5000s/,0\.6[0-9]*$/,0.69x/' $IR_FOLDER/vsw_tile/ir/VDD.voltage.csv > $BAD/ir/VDD.voltage.csv; run
   head -n 40000 $IR_FOLDER/vsw_tile/ir/VDD.voltage.csv > $BAD/ir/VDD.voltage.csv; run

With the second release run's tile folder, the four runs ended as below, each
with exit status 1.

.. code-block:: text

   IR HOTSPOTS FAIL: build/ir_hotspots_selftest/ir/VDD.voltage.csv is missing
   IR HOTSPOTS FAIL: build/ir_hotspots_selftest/ir/VDD.voltage.csv:42827: unparsed line 'clkbuf_4_3_0_u_edge.g_edge\\[2\\].u_terms.stage4_clk,VDD,M1,42.93' (4 fields)
   IR HOTSPOTS FAIL: build/ir_hotspots_selftest/ir/VDD.voltage.csv:5000: unparsed line 'FILLER_217_1938,VDD,M1,107.4060,59.6700,0.69x' (could not convert string to float: '0.69x')
   IR HOTSPOTS FAIL: VDD: 39999 instances have a voltage, the layout places 77323

With the whole file copied back, the same folder gave the tile's figures above
and exit status 0.

Not run or not judged
---------------------

- The script has no make target and ``make signoff`` does not run it. The
  bad-input check is the command list above, not a selftest target.
- The tracing of the hot spots' cells to the broadcast nets, the strap
  positions and the row powers came from one-off reads of the layout and of
  sign-off's IR inputs, which the script does not repeat.
- The top's voltage files hold one point for each tile and each SRAM, so the
  drop inside a macro is seen at the top as one point. The tile's own drop
  comes from the tile's run alone.
- The 80% margin is not measured against a repeated run of one layout. No
  such run was made.
- The figures at 1.25 times are scaled from the run at the virus power, not
  computed at 1.25 times.
- The bins start at the die origin, and a strip that straddles a bin edge can
  change its area by a bin. Every hot spot listed here is at least 3 um².
