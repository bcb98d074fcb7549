=================================
Compact second run
=================================

The compact layout's second run from synthesis on, at ``243920c``
(``make compact-final``, 7 threads), with one fix for each of the three
sign-off misses of the first run (record Compact route and sign-off). Each
fix is a setting of the compact variant that the release leaves unset, so
the release's grid, tree, repairs and ECO are as before.

Diagnosis on the first layout's databases
=========================================

The first run's databases were built again to global route at ``8319b67``
(the same flow, 7 threads) and read with the tool's own timers before any
setting was changed.

Static drop on VDD (3.34% at the query table)
---------------------------------------------

The grid's M9 pairs, which are the block pins and the sources of the
drop analysis, stand 21.6 um apart from 5.4 um into the core. On the
release's core (143.8 um wide) the seventh pair fits; on the compact core
(136.08 um) only its VSS strap does. The straps of the floorplan database::

    VDD M9  x = 10.656 32.256 53.856 75.456 97.056 118.656   (6 straps)
    VSS M9  x =  8.056 29.656 51.256 72.856 94.456 116.056 137.656   (7)
    u_query_table/u_table/u_macro  x = 131.166 to 139.526

The nearest VDD strap stood 11 um west of the query table, while VSS had
one over it; sign-off failed VDD and passed VSS. The flow's own drop
analysis (``analyze_power_grid`` at SS on the detailed placement, every
M9 pin a source, the Liberty power with default activity) put the worst
VDD node on the same macro pin as sign-off did, (135.346, 44.16). The grid
was then rebuilt in that session with the candidate settings:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid (M8 and M9 pitch, M9 offset)
     - VDD
     - VSS
     - Worst VDD node
   * - 21.6 um, 5.4 um (first run)
     - 2.88%
     - 2.49%
     - query table
   * - 21.6 um, 2.7 um
     - 2.62%
     - 2.44%
     - beside depth macro D4
   * - 10.8 um, 2.7 um (chosen)
     - 1.90%
     - 1.64%
     -

Moving the pairs alone left the rest of the grid at sign-off's scale near
3% (the first run's ratio of sign-off to this analysis is 1.16), so the
M8 and M9 pairs also stand twice as close. Signals end on M7, so these
layers carry only the grid, and the new straps meet M7 only where the M7
straps already are: no signal track is lost. Settings
``OQU_PDN_UPPER_PITCH = 10.8`` and ``OQU_PDN_M9_OFFSET = 2.7``.

Clock-pin slew at TT (89.4 ps on 28 pins)
------------------------------------------

Reading the tree at TT on the database after the tree (placement
estimates), the worst clock pins were on leaves of gated branches whose
flops stand together but whose buffer stood tens of um away, at the centre
of the gated tree's region::

    leaf of u_issue.item_cov[*]         BUFx12 at (69.1, 18.6), 9 flops within 12 x 2 um at x = 4 to 16
    leaf of u_depth_test/evaluate_blk[*] BUFx8 at (76.0, 37.5), 10 flops at x = 105 to 125
    worst estimated clock-pin slew at TT: 76.8 ps (u_issue.item_cov[9])

The leaf splitting of the release (``OQU_LEAF_SPAN``) splits leaves whose
flops spread, and moves the buffer of a split leaf to its flops; a leaf
whose flops stand together kept its distant buffer. The hold ECO's clock
swaps were not the cause: the clock buffers are LVT from the tree, and the
launch-side swaps only return SLVT ones. ``post_cts.tcl`` now moves a
leaf's buffer to the centre of its flops when it stands more than
``OQU_LEAF_PULL`` (20 um) from it.

Data slew (0.3233 ns at SS, 0.3403 ns at FF, u_count)
-----------------------------------------------------

``u_count/_6802_/B`` is one of 90 sinks of ``u_count/net4298``, driven by
one ``BUFx10`` that repair placed at (46.8, 74.2), its sinks spread over
25 um to the east. The placement estimate read 0.16 ns at SS on it; the
routed extraction read twice that. 46 nets had 64 sinks or more. The
compact variant's repairs now bound fanout at 48 (``OQU_MAX_FANOUT``, set
in ``flow.sdc`` only when the variable is given, so sign-off and the views
read the constraints unchanged), and the post-route ECO swaps the driver
of any net whose sinks exceed 304 ps (95% of the limit) on the routed
extraction at SS or FF to its SLVT twin (``flow/eco/slew_swap.tcl``), a
stronger drive on the same layout, ahead of the hold swaps. On the first
layout's global route, with a 170 ps threshold to exercise it, the swap
took 9 s and lowered each net's worst sink by 7% (a ``BUFx10``) to 17%
(an ``INVx1``).

Second run
==========

Placement to global route
-------------------------

Synthesis, floorplan and global placement are as in the first run but for
the grid. After the tree, the leaf pull moved five buffers (20.0 to 59.8
um) and the splitting added 36 leaf buffers; the worst estimated clock-pin
slew at TT fell from 76.8 ps to 37.3 ps, and no clock pin is over 55 ps.
Fanout is at most 48 on every net. Global route: no overflow, 27.89% of
the resources used (M2 47.2%), worst setup +12.18 ps (first run 27.5%,
+13.86 ps).

Detailed route
--------------

Clean after 17 passes in 1 hour 40 minutes (``5_2_route``, 5,995 s at 7
threads, on a faster machine than the first run's 3.3 hours). Violations
after each pass::

    16,073  3,044  2,335  515  305  128  104  77  78  73  31  14  14  3  3  3  0

The final report read setup at SS +12.82 ps before the ECO.

Post-route ECO
--------------

The slew swap found no net over 304 ps on the flow's extraction, and the
hold ECO's first pass found no endpoint below its 4 ps. The flow's own
timing of each mode and corner in a session of its own
(``eco-timing``) then failed::

    ECO timing miss: shift  fast  hold  -1.18  1  u_tile_port.ts_ld_ready$_SDFF_PN0_/D

The path starts at the input ``ts_ld_valid``, whose hold budget in the
shift mode counts from that mode's reference register (clock arrival
187.7 ps at FF), and ends at a register clocked at 221.1 ps. The ECO's
session had read the SDC before the SPEF, so ``at_mean_arrival`` counted
from unextracted arrivals, and put the same path at +3.04 ps in shift and
+4.53 ps with the flow's constraints. Two changes, both compact-only:

* the ECO reads the extraction before the SDC (``OQU_ECO_SPEF_FIRST``),
  as sign-off's sessions do; its first pass then read setup at SS
  +10.06 ps (+7.21 ps before) and the shift miss at -1.18 ps exactly;
* a second pass reads the first one's result in the shift mode at FF alone
  (``OQU_ECO_SHIFT_PASS``, margin ``COMPACT_SHIFT_MARGIN``) and may swap
  data-path cells from SLVT to LVT whose setup slack in the first pass
  clears 20 ps, and the capture register's leaf buffer from LVT to SLVT
  when the first pass left its registers 20 ps of setup and the margin plus
  4 ps of hold on the paths they launch.

At a shift margin of 4 ps the pass made four swaps (three data-path cells
and ``clkbuf_leaf_41_clk_regs``) and left shift hold at FF +4.35 ps. The
parent stand-in then failed by 0.02 ps::

    shift  ff     hold  all     3.60 (unit alone)   1.06 (parent)   -0.02 (parent, weak leaf)
    FAIL  shift ff hold all: parent, weak leaf reads -0.02 ps

Its own timing of the unit alone reads these port paths 0.75 ps below
the ECO's, and the weak core leaf takes up to 3.75 ps from them. The shift
pass's margin is therefore 6 ps.
