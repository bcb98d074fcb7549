============================
Compact first placement
============================

The compact outline's first run, ``make compact-final`` at ``abe853d``
(7 threads), judged at global placement and at global route before it went
on to detailed routing. Revision 2's RTL was synthesized again in the
compact variant; its netlist equals the one that the revision 2 ECO
synthesized with the release's settings (same checksum). The floorplan
check below is ``scripts/check_floorplan.py --outline compact`` on
``3_3_place_gp.odb``; the density map is ``flow/scripts/density_map.py``
on the same database.

Outline and macros
==================

::

    PASS  DIE_AREA is the compact outline's: 0 0 142.992 89.370
    PASS  CORE_AREA is the compact outline's: 3.456 2.16 139.536 87.210
    PASS  core 2,520 sites by 315 rows: 2520 by 315
    PASS  die at most 12,783.0 um2: 12,779.2 um2
    INFO  floorplan utilization 62.61% of the synthesized netlist (a result on this outline)
    INFO  placed utilization 66.77%, core 136.080 x 85.050 um, die 142.992 x 89.370 um
    PASS  depth pair ...g_macro\[0\]... | ...g_macro\[1\]... faces its channel: pins east | west, channel 17.29 um
    PASS  ...g_macro\[1\]... and ...g_macro\[2\]... back to back: gap 0.010 um
    PASS  ...g_macro\[3\]... and ...g_macro\[4\]... back to back: gap 0.010 um

The macro script printed ``Depth pairs back to back: channel 17.31 um,
macros at y 15.12 um``; after each macro is put on the site grid the
channels measure 17.29 um between facing edges. The release's measure
16.97 to 17.02 um on its own database. The same check with
``--outline compact`` on the release's placed database fails six items,
as it should: core, die, sites and rows, die area (14,203.3 um²), and both
back-to-back gaps (4.33 um).

The release's floorplan is unchanged by the shared macro script: a
floorplan of the release variant from the release's synthesis, run with
the changed script, wrote the same macro placement file and a DEF equal to
the release database's line for line.

Target density
==============

The rows for cells are 7,903.6 um² (release 8,888.6), and the cells that
enter placement, scan flops included, take 5,260.0 um² of them (66.6%;
67.4% with the taps). The placer adds 460 um² of pin-density padding, so
it counts the free area as 71.7% taken. The platform's 0.60 does not stop
global placement in this version of the placer, as the design review
expected (C1), but it is overridden without a word in the flow's summary:
the release's own placement already ran with it raised::

    release   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
              [INFO GPL-0023] Placement target density:       0.6400

So the compact variant sets ``PLACE_DENSITY = 0.72``, the taken share plus
the same small step the release's placement had (63.6% taken, 0.64), which
spreads the cells nearly evenly rather than letting them pile up in the
channels. The skip-io pass, which places without the pins and the padding,
still raised it (``GPL-0302``, uniform 0.74); the main pass kept 0.72, and
its timing-driven and routability steps took it to 0.747.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placer figure (3_3_place_gp.log)
     - Release 1.0.1
     - Compact
   * - Free area taken (GPL-0019)
     - 63.6%
     - 71.7%
   * - Target density at the start
     - 0.64 (raised from 0.60)
     - 0.72
   * - Overflowed tiles, last routability step
     - 3.55%
     - 3.44%
   * - Final weighted congestion (GPL-1005)
     - 1.265
     - 1.212

Row fill by region after global placement (the floorplan check's
``row fill`` lines; a cell counts where its centre is):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Release 1.0.1
     - Compact
   * - Channel 0
     - 57.5% of 424.6 um²
     - 64.4% of 435.5 um²
   * - Channel 1
     - 57.5% of 426.4 um²
     - 57.5% of 435.5 um²
   * - Channel 2
     - 59.7% of 424.6 um²
     - 64.0% of 435.5 um²
   * - Tile-port strip
     - 61.1%
     - 68.3%
   * - Band above the pairs
     - 59.6%
     - 68.6%
   * - Plane column / table column
     - 58.7% / 60.0%
     - 69.8% / 69.5%
   * - All rows
     - 59.8%
     - 67.2%

Density map, release on the left and compact on the right at the same
scale (6 pixels per um, bins of 2.7 um, white empty, yellow 50%, red
100%, grey no rows):

.. image:: compact_density.png
   :width: 100%

Of the compact's 1,120 bins with rows, 50.5% are filled 50 to 70%, 36.3%
70 to 80%, 6.8% 80 to 90% and 3 bins 90 to 95%; none is over. The fullest
bins lie along the north edge over the plane column (the scan ports and
the issue logic). The channels are no fuller than the rest; channel 1's
west side, in front of D2's pins, is the emptiest part of the core. The
release's map has 0.2% of its bins over 80%.

Layout at global placement, release on the left and compact on the right
at the same scale (macros blue with their pin edge red, keep-outs orange):

.. image:: compact_placement.png
   :width: 100%

Timing at global placement
==========================

Scan flops and clock gates in place, ideal clocks, OCV and 28 ps of setup
uncertainty at SS (the flow's ``3_global_place.rpt``)::

    tns max 0.00
    worst slack max 126.50

The release's first placement had 131 ps at the same point.

Global route
============

The tree, its repair (2,566 hold buffers, the release 2,586) and global
route followed in the same run. ``5_1_grt.log``::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              254936        119423           46.84%             0 /  0 /  0
    M3              353279        136878           38.75%             0 /  0 /  0
    M4              273655         88645           32.39%             0 /  0 /  0
    M5              277084         41949           15.14%             0 /  0 /  0
    M6              206277         38823           18.82%             0 /  0 /  0
    M7              200005          4207            2.10%             0 /  0 /  0
    Total          1565236        429925           27.47%             0 /  0 /  0

No overflow on any layer; the release's global route used 24.1% (M2
43.3%). Timing at global route (``5_global_route.rpt``, the flow's
estimate at SS with the flow's constraints)::

    tns max 0.00
    worst slack max 13.86

against +18.10 ps for the release at the same point, whose sign-off then
measured +26.7 ps. Hold at FF stood at +9.07 ps with the flow's 10 ps
margin still to be worked off by the post-route hold ECO. With no overflow
and timing met, the run went on to detailed routing at these settings.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At global route
     - Release 1.0.1
     - Compact
   * - Overflow
     - 0
     - 0
   * - Routing resources used
     - 24.1% (M2 43.3%)
     - 27.5% (M2 46.8%)
   * - Worst setup slack (flow, SS)
     - +18.10 ps
     - +13.86 ps
   * - Hold buffers after the tree
     - 2,586
     - 2,566
