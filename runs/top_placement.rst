==================
Top placement run
==================

The top went through synthesis, floorplan and placement with the 12-bin tile
as a hardened macro (``make top-report``, ``NUM_CORES=8``). The tile's LEF
and Liberty views were written from its placed database, one corner per
session. The run was made twice.

The first run failed its timing target:

.. code-block:: text

   Setup slack, slow corner   -134.7 ps
   Setup TNS, slow corner     -1955.1 ps
   Startpoint: m_axi_awready (input port clocked by clk)
   Endpoint: u_axi_wr.queue_count[0]$_SDFF_PN0_
     455.0  455.0 ^ input external delay
   ...
      75.7  736.6 ^ place7575/Y (BUFx6f_ASAP7_75t_L)
      58.4  795.0 ^ _13096_/Y (OA21x2_ASAP7_75t_L)
   ...
   -134.7   slack (VIOLATED)

The write master's raw ready inputs, after the 455 ps input budget of the
specification, fed the address queue, the line buffer state, ``line_ready``
and clock-gate enables, and the write master's registers spread along the
spine. The write master was restructured so that each ready only steers its
own channel's output registers and a handshake flag (commit dd8d874). An
intermediate run with that change missed by -105.7 ps, all on seven paths
from ``scan_en`` to the tiles' ``scan_en`` pins across the spine at 50% of
the period. ``scan_en`` is held low in functional operation, so the
functional SDC now sets it by case analysis and shift mode times those paths
(commit 20c4bfb).

The second run, at commit 20c4bfb, gave the figures below.

==============================  ================================
Figure                          Value
==============================  ================================
Die                             604.800 x 193.050 um
Spine height                    49.950 um
Plain channels                  9.396 um
Keep-out gap, keep-out          45.684 um, 40 x 40 um
Cells after synthesis           16,707 (8 tiles and 5 SRAMs in)
Placed standard cells           18,385
SLVT share                      2.8%
Setup WNS, slow corner          +5.7 ps
Setup TNS, slow corner          0.0 ps
Hold WNS, fast corner           -14.2 ps (SRAM inputs, before the tree)
==============================  ================================

The worst path runs from ``prim_valid`` (410 ps budget) into the pass state
of ``u_link_in``. Hold misses are at the buffer SRAMs' 50 ps hold and at
AXI4-Lite port flops; hold is repaired after the clock tree, which is not
built here. The macro table, the unit placement and the worst path are in
``vsw_top_placement_paths.txt``. A trial global route of the first run's
placed database had no overflow at 14.2% usage.

Open after this run: the tile's views come from its placed database, before
its clock tree, so they must be written again from the routed tile before the
top's clock tree; the spine units have no fences, and the registers of
``u_link_in`` range over the spine (mean x 67 um) although the unit sits at
the west end; IR drop was not analysed.

.. image:: img/vsw_top_placed.png
   :width: 600
