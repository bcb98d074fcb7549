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

``pdn.tcl`` takes both settings (``OQU_PDN_M9_OFFSET`` and
``OQU_PDN_UPPER_PITCH``). The compact configuration sets only the offset,
2.7 um, and keeps the 21.6 um pitch. By the first run's ratio of sign-off
to this analysis (1.16) the offset alone would read about 3.0%; sign-off
read 2.77% on VDD and 2.71% on VSS (below), so the closer pitch, which
would have lowered both further, was not applied. It stays available
should the compact grid need margin.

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
pass's margin is therefore 6 ps. At 6 ps it could not reach the margin on
``ts_ld_valid`` paths either: after four data-path swaps and the leaves
``clkbuf_leaf_41_clk_regs`` and ``clkbuf_leaf_42_clk_regs``, no candidate
was left within its guards, and one endpoint stayed at +4.58 ps. The ECO
passes on (nothing negative), and parent timing passes with little to
spare::

    Hold ECO: 6 cells swapped, 1 endpoints still below 6 ps, 0 with negative hold slack
    shift  ff     hold  all     4.24 (unit alone)   1.70 (parent)   0.62 (parent, weak leaf)
    PARENT TIMING PASS (0 failed)

The flow's timing of the ECO's result, each mode and corner in a session
of its own:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - First layout (9 swaps)
     - Second layout (6 swaps)
   * - Setup at SS, func
     - +15.79 ps
     - +9.94 ps
   * - Hold at FF, func
     - +3.98 ps
     - +4.53 ps
   * - Hold at FF, shift
     - +6.39 ps
     - +4.58 ps

Own checks
----------

``make compact-checks`` at ``9453ab6``: four-state reset check with ID
0x4F51_0002 (519 samples, 0 errors), scan flush through all 16 chains,
implementation check (SLVT 18.1%, 7,541 of 41,555 cells; register spread
89.4 ps at SS and 63.1 ps at FF; 2,858 hold buffers, none on a register
file input), floorplan check on the fixed outline and parent timing at a
4 ps margin: all PASS. The views were written and committed under
views/compact (mean register arrival at SS 317.8 ps, at FF 197.2 ps).

Sign-off
========

``signoff run signoff/mirissa_oqu_compact.toml -j 4`` on that build, with
the first layout's three pending rows still listed, passed every check
but those three, which failed only because nothing was left under their
rows::

    PASS  drc          3 of 3 items passed, 698 s
    PASS  slack        36 of 36 items passed
    PASS  record       22 of 22 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row mirissa_oqu_compact:ir: remove the row
    SIGNOFF FAIL mirissa_oqu_compact (not signed off): 27 passed; failed: ir, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure
     - Limit
     - First layout
     - Second layout
   * - Static drop, VDD
     - 3%
     - 3.34% (query table)
     - 2.77%, 19.4 mV (depth macro D4)
   * - Static drop, VSS
     - 3%
     - passed
     - 2.71%, 19.0 mV (depth macro D3)
   * - Clock-pin slew at TT
     - 60 ps
     - 89.4 ps, 28 pins over
     - 37.6 ps (``u_depth_test/evaluate_blk[0]``)
   * - Data slew at SS
     - 0.32 ns
     - 0.3233 ns, 8 pins over
     - 0.2744 ns (``u_depth_test/u_clamp_gate`` SE)
   * - Data slew at FF
     - 0.32 ns
     - 0.3403 ns, 21 pins over
     - 0.2386 ns
   * - Setup at SS
     - 0
     - +15.80 ps
     - +9.95 ps
   * - Hold at FF
     - 0
     - +3.98 ps
     - +4.53 ps
   * - Port skew on ``clk`` at SS
     - 47.15 ps
     - not read
     - 44.3 ps
   * - Power on the workload
     -
     -
     - 81.9 mW

The three rows were then removed from signoff/pending (``0b84da2``), and
the same run on the same build passed::

    SIGNOFF PASS mirissa_oqu_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Layout
======

Release 1.0.1 on the left (its database rebuilt by the release 1.2 run)
and the second compact layout on the right, at the same scale, with the
clock tree's wires in green:

.. image:: compact_second.png
   :width: 100%

Release 1.2 run
===============

``make signoff SIGNOFF_COMPACT_FLAGS=--record`` in a fresh clone at
``0b84da2`` with an empty build folder, 2 h 37 min, rebuilt the compact
layout with the same final netlist and the same views as above, and the
release and revision 2 beside it::

    SIGNOFF PASS mirissa_oqu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS mirissa_oqu_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mirissa_oqu_compact: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff run signoff/mirissa_oqu_compact.toml --release`` on that build
from a checkout of ``7184df5``::

    SIGNOFF PASS mirissa_oqu_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Open after this run
===================

* The ECO's shift pass leaves one input path from ``ts_ld_valid`` at
  +4.58 ps of hold at FF, below its 6 ps, and the parent stand-in with a
  weak core leaf reads it at +0.62 ps: a core whose tree is weaker than
  the stand-in's weak leaf could see a hold miss there.
* Port skew on ``clk`` at SS is 44.3 ps against the limit's 47.15 ps (the
  release measured 21.0 ps).
* The closer M8 and M9 pitch is evaluated only with the flow's own drop
  analysis at detailed placement, not at sign-off.
