=================================
Compact route and sign-off
=================================

The compact outline's first run from the placement of the record Compact
first placement on: detailed routing, fill, final report and GDS of the
variant ``compact`` (``make compact-final`` at ``abe853d``, 7 threads),
then the post-route hold ECO in ``compact_eco``, which failed twice before
it passed, the project's own checks, the views and sign-off.

Detailed routing
================

No setting was changed after global route. The router took 12 passes and
3 hours 19 minutes (``5_2_route``, 11,955 s at 7 threads; the release's
took 2 hours 3 minutes at 8 threads). Violations after each pass::

    pass        0      1      2     3    4    5    6    7    8    9   10   11
    compact 16,003  2,450  1,887  268   87   47   31   26   10    6    6    0
    release 14,050  1,766  1,102   29    2    2    0

The denser rows cost the router more passes, the last ones on six
violations that only the stubborn-tile pass cleared, but it ended clean
(``5_route_drc.rpt`` empty). The flow's final report read setup at SS
+11.54 ps before the hold ECO.

Hold ECO
========

First run: two endpoints short, one left
-----------------------------------------

The hold ECO of the release (``flow/eco/hold_eco.tcl``, margin 2 ps) found
two scan hops short of hold, tried its two kinds of swap (data-path cells
from SLVT to LVT and the capture register's clock leaf from LVT to SLVT)
and stopped::

    Hold ECO before: slow setup 19.01 ps, hold -4.70 ps
    Hold ECO before: fast setup 176.04 ps, hold -2.87 ps
      -4.70 ps  u_depth_test/g_lane[9].u_lane/evaluated[4]$_DFF_P_/SI
      -2.87 ps  u_depth_test/g_lane[1].u_lane/previous_word[19]$_DFF_P_/SI
    Hold ECO after: fast setup 176.04 ps, hold -1.61 ps
    Error: hold_eco.tcl, 163 Hold ECO: hold is still negative at
           u_depth_test/g_lane[1].u_lane/previous_word[19]$_DFF_P_/SI (-1.607423 ps)

The path at FF: ``u_plane_store.previous_data[22]`` launches at 157.9 ps
on the plane store's gated branch and its QN drives the lane 1 flop's SI
directly (4.3 ps of wire); the capture clock arrives at 200.2 ps through
three delay buffers and lane 1's gated branch. Nothing on the data path
has a slower twin, and the capture leaf was already swapped. The clock
buffers above the capture leaf and on the launch side were not
candidates.

Second run: more clock buffers as candidates
--------------------------------------------

The ECO now tries, after its existing candidates and in this order, the
buffers above the capture leaf from LVT to SLVT (leaf to root, through the
clock gates) and the launch register's clock buffers from SLVT to LVT. A
swap still stands only if it lowers the total shortfall and keeps setup met.
Six swaps closed both endpoints (FF hold +2.26 ps, SS setup +22.36 ps).
The release's hold ECO, run again with the changed script on the release's
routed database in a scratch variant, made the same single swap with the
same figures, since its search never reaches the new candidates.

Third run: margin 4 ps from the parent stand-in
-----------------------------------------------

The project's parent-timing check on that database failed::

    FAIL  shift ff hold all: parent, weak leaf reads -0.93 ps
    FAIL  shift ff parent: u_tile_port.ts_ld_ready$_SDFF_PN0_/D loses 2.58 ps of hold,
          more than the ECO margin of 2.0 ps
    FAIL  shift ff parent, weak leaf: u_tile_port.ts_ld_ready$_SDFF_PN0_/D loses 3.62 ps
          of hold, more than the ECO margin of 2.0 ps

The unit alone had +3.22 ps there. So the compact variant's hold ECO
leaves 4 ps rather than 2 (``COMPACT_HOLD_MARGIN`` in
``flow/compact/compact.mk``, also the parent check's margin). Nine swaps,
two of them data-path cells from SLVT to LVT::

    Hold ECO: 4 endpoints below 4 ps of hold slack
    ...
    Hold ECO after: slow setup 26.05 ps, hold 5.45 ps
    Hold ECO after: fast setup 178.03 ps, hold 3.98 ps
    Hold ECO: 9 cells swapped, 1 endpoints still below 4 ps, 0 with negative hold slack

Layout
======

Release 1.0.1 on the left and the compact layout on the right, at the same
scale, with the clock tree's wires in green:

.. image:: compact_final.png
   :width: 100%

Own checks and views
====================

``make own-checks-on`` with the compact outline and a parent margin of
4 ps, on ``compact_eco``: four-state reset check with ID 0x4F51_0002 (519
samples, 0 errors), scan flush through all 16 chains (569 shift cycles, 0
chains failed), implementation check (SLVT 18.5%, 7,547 of 40,897 cells;
register spread 104.3 ps at SS and 66.0 ps at FF within 120 and 75; no hold
buffer on a register file input, 2,386 hold buffers; utilization 71.1% of
the core), floorplan check on the fixed outline, and parent timing: all
PASS. ``make views-build`` wrote the views (mean register arrival at SS
290.7 ps, at FF 181.0 ps); the LEF, Liberty and SDC are committed under
views/compact. The hand-off SDC read-back passed in both modes and corners
(within 0.1 ps).

Sign-off (first run)
====================

``signoff run signoff/mirissa_oqu_compact.toml -j 10 --record`` on that
build. Passed so far: rebuilt, lock, placement, grid, size, structure,
macros, design, crossings, bench, parasitics, equiv, slack (36 of 36),
corners, coverage, lvs, routing, exceptions, constrained, sdc, rtl,
gatesim. Failed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 8 pins over; worst u_count/_6802_/B 0.3233 ns (at most 0.32)
            fail slew/func/FF: 21 pins over; worst u_count/_6802_/B 0.3403 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 89.386 ps (at most 60), u_depth_test/evaluate_blk[4]$_DFF_P_/CLK; 28 of 6087 pins over

DRC, mutants, power and goals (die area 12,779.2 um² within 12,783.0)
passed as well. The static drop failed::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 3.3401 % (at most 3), 23.4 mV at u_query_table/u_table/u_macro (135.346, 44.16)

The verdict: ``SIGNOFF FAIL mirissa_oqu_compact (not signed off): 26
passed; failed: ir, clocks, electrical``. With ``--record`` it wrote the
compact's 20 main figures to runs/signoff.csv, which is committed as this
first run's record. All three misses stand in signoff/pending. The
clock-pin slew is far over (the release had 57.2 ps); the leaf that drives
``evaluate_blk[4]`` has to be read before a fix is chosen. The data slew
misses by 1% on one net in the count stage. The drop at the query table
is 0.34 points over (the release had 2.25%). None has been diagnosed
yet.
