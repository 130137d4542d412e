===================
Tile placement run
===================

The 12-bin tile went through the flow to detailed placement
(``make tile-place`` with ``NUM_CORES=8``, RTL of commit 259176f). The
floorplan script sized a 2:1 core from the synthesized cell area at 58%
utilization and placed every port on the south edge, which faces the spine.

The figures are listed below, from ``make tile-report`` (placement
parasitics, ideal clocks, 5% derates and 27 ps setup uncertainty in).

==========================  ===========================
Figure                      Value
==========================  ===========================
Die                         132.300 x 66.150 um
Core                        127.980 x 63.990 um
Utilization at floorplan    58.1%
Utilization after placing   57.0%
Placed cells                31,856 (taps excluded)
SLVT share                  10.0%
Setup WNS, slow corner      +9.9 ps
Setup TNS, slow corner      0.0 ps
Hold WNS, fast corner       -5.4 ps (before the clock tree)
==========================  ===========================

The worst path starts at ``wo_grant`` (40% of the period as input delay,
363.6 ps) and selects the granted bin's head word into ``u_oq.wo_data``:

.. code-block:: text

   363.6  363.6 v input external delay
    25.5  391.2 v input246/Y (BUFx2_ASAP7_75t_L)
    50.1  441.3 ^ _37905_/Y (NAND2x1_ASAP7_75t_L)
   ...
    66.4  829.0 v _40085_/Y (OR4x1_ASAP7_75t_SL)
    34.8  863.9 v _40086_/Y (AO21x1_ASAP7_75t_L)
          873.8   data required time
            9.9   slack (MET)

The five worst endpoints are all on this grant path. In the earlier 16-bin
run, no path of the encoder loop came within 100 ps of failing. The excerpt
is in ``vsw_tile_placement_paths.txt``. Scan flops are not yet
inserted. Replacing every flop by its scan twin in place, without repair,
gave -6.2 ps on the 16-bin tile, all on the same grant path, which is still
inside the 45 ps target. Hold is repaired after the clock tree, which is not
built in this run.

.. image:: img/vsw_tile_placed.png
   :width: 600
