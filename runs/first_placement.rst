=================
First placement
=================

The full design (RTL at ``af786eb``, 16 lanes) through global placement
with ``make -f flow/flow.mk place`` at 8 threads: scan replacement, macro
placement, power grid, scan stitching, pins and timing-driven global
placement. The database is ``3_3_place_gp.odb``.

.. image:: first_placement.png
   :width: 100%

Macros are blue with their pin edge red, keep-outs orange, scan flops and
clock gates dark grey and other cells light grey. The picture was drawn
with ``flow/scripts/layout_image.py`` from the database.

What failed on the way
======================

The macro placer of ORFS runs after our placement script even when every
macro is fixed, and it counted our keep-out blockages against the room for
the cells::

    [INFO MPL-0062] Found fixed macro u_query_table/u_macro.
    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The keep-outs are now made after that step, in ``macro_keepouts.tcl``
(``POST_MACRO_PLACE_TCL``).

Snapping to the grid pushed a macro out of the core, and later P1 into P0::

    [ERROR MPL-0034] Cannot place u_plane_low/u_macro at (1.08, 38.496) (9.44, 72.096),
    outside of the core (1.08, 1.08) (114.858, 72.09).
    [ERROR MPL-0041] Couldn't place u_plane_store.u_plane_high/u_macro. Found overlap
    with other macros: u_plane_store.u_plane_low/u_macro.

The snap now steps back inside the core, and P1 is placed a whole number of
grid steps under P0's snapped position.

With P1 in the south-west corner, the west pins were confined to the gap
between the plane macros, and a depth macro near the west edge narrowed it
further::

    [WARNING PPL-0110] Constraint has 211 pins, but only 121 available slots.
    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

P1 now stands right under P0, as the specification's floorplan has it, the
west pins may use the whole edge on M4 and M6, and their wires pass over
the macros. The same run also moved the die margins to 2.16 um and
3.456 um and the keep-outs to 2.16 um all round, and its die came out at
1.600:1 where the first margins gave 1.582:1 on an earlier database.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Note
   * - Die
     - 148.842 x 93.026 um
     - 1.600:1
   * - Core
     - 141.912 x 88.560 um
     - 1.602:1, 12,567.7 um²
   * - Utilization at floorplan
     - 56.1%
     -
   * - Utilization placed
     - 59.8%
     - scan flops, taps, port and repair buffers
   * - Standard cells placed
     - 35,752
     - 5,684 scan flops, 114 clock gates, 1,596 buffers, 2,242 taps besides
   * - SLVT share
     - 20.9%
     - 7,469 cells; 25.2% at synthesis
   * - Scan chains
     - 15 of 372 or 373 on ``clk``, 1 of 94 on ``hclk``
     -
   * - Global placement overflow
     - 1.30% of the tiles
     - ``GPL-0042``, the placer's own estimate
   * - Global route of this placement
     - no overflow, 20.3% used
     - M2 38%, M3 31%, M4 20%, M6 17%
   * - Runtime through global placement
     - 7.0 min
     - synthesis 1.5, floorplan and grid 1.6, placement 3.8

Timing at SS with ideal clocks, 5% derates, 10% on the macros and 28 ps of
setup uncertainty, scan flops and clock gates in place::

    tns max 0.00
    wns max 0.00
    worst slack max 130.96
    worst slack min -14.06

The worst path of each kind, at SS:

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 8 22

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Stage
   * - 131.0
     - ``res_ready`` (420 ps outside)
     - ``u_query_table/g_result[1].place_entry[23]``
     - 9
     - result FIFO; the port drives 8 levels of logic, 3 of them buffers
   * - 131.3
     - ``u_depth_test/clamp_forward_one``
     - ``u_depth_test/g_lane[5].u_lane/word[2]``
     - 17
     - stage 5, forward-one select to 16 lanes x 24 bits through 4 buffers
   * - 151.9
     - ``u_query_table/read_id[5]``
     - ``u_query_table/table_read_data[58]``
     - 16
     - merge pipeline, same-id compare then the 64-bit add
   * - 172.6
     - ``ts_ld_valid`` (470 ps outside)
     - ``u_tile_port.tile_write_pairs[1]``
     - 5
     - tile load beat count
   * - 977.2
     - ``ahb_hwrite`` and friends (1,250 ps outside)
     - ``u_ahb_slave.write``
     -
     - AHB on ``hclk``

The target was a worst setup slack of no less than about -47 ps (5% of the
period). The placement meets it by 131 ps before the clock tree. The
``res_ready`` path goes against the rule that every input goes straight
into a register: the port feeds the FIFO's shift logic directly. It
meets its budget now but will take the first share of clock skew.

Lanes 5 and 10 (review R11)
===========================

Samples 5 and 10 straddle two depth pairs. Both lanes were placed whole
near channel 1 by connectivity, with no fence:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - Forwarding loop, word to word (ps)
     - Worst path into the lane (ps)
     - Note
   * - 0
     - 361.5
     - 188.4
     - pair 0 only
   * - 5
     - 337.3
     - 131.3
     - straddles pairs 0 and 1
   * - 10
     - 349.9
     - 146.1
     - straddles pairs 1 and 2
   * - 15
     - 352.4
     - 183.8
     - pair 2 only

The straddle costs lane 5 about 24 ps in its loop, well inside the 90 ps
that the review allowed. The worst path into lane 5 is the shared
forward-one select, not the straddle: ``clamp_forward_one`` drives 384 mux
selects through a 51-load buffer, and its path to lane 5 ends 57 ps later
than the one to lane 0, 33 ps of that before it enters the lane.

Hold and the macros
===================

With ideal clocks, 138 of the 1,294 macro inputs are short of hold at FF,
by 14 ps at most (the macros' 50 ps of hold against a flop's 28 ps clock to
output). The clock tree plan in the physical design document answers this
by clocking the macros from their own buffers high on the register tree.
On the stand-in netlist that the hooks were debugged on, the first attempt
hung the macros' clock pins straight on a tree net. Their 50 fF slowed
that net so much that the macros were clocked 334 ps after the earliest
flops, and hold missed by 142 ps. With a buffer of their own, hold repair
needed 15 buffers and missed by 2.5 ps, but the macros were still clocked
10 to 23 ps after the flops that feed them rather than ahead. The number of
levels above the leaves (``OQU_MACRO_CLOCK_LEVELS``) is to be set on the
real tree, which has not been built yet.

SLVT
====

A second run with ``ASAP7_USE_VT = LVT`` alone (``FLOW_VARIANT=lvt``) also
met timing at placement, with 77.7 ps of worst setup slack (the merge
pipeline's same-id compare and add) and no SLVT cell at all, for the same
area within 0.1%. The flow keeps LVT and SLVT, since repair after the tree may want
SLVT, and falls back on LVT alone if the final share goes over 25%.

Early sign-off
==============

``signoff run signoff/mirissa_oqu.toml --early`` on this database passed
lock, placement (taps), exceptions and constrained, and failed sdc: the
specification's limits give budgets for the five interface prefixes in
``func`` only, so the scan ports, ``hresetn``, ``rst_n``, ``scan_en`` and
the clocks in ``func``, and every port in ``shift``, have delays, drivers
and loads that no ``[[timing.port]]`` entry names::

    fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has
    [0, 1.25] ns as written at SS); scan_in[0], scan_in[10], scan_in[11] and 13 more ...
    SIGNOFF FAIL mirissa_oqu (not signed off): 4 passed; failed: sdc

The SDC's figures are as intended. With those ports added to the
configuration (not to the locked limits) the same early run gave SIGNOFF
PARTIAL with all five checks passed.

A first clock tree
==================

A trial run on the same RTL (``FLOW_VARIANT=cts1``, ``make -f flow/flow.mk
cts``, 3.8 minutes for the tree step) built the tree with the macros taken
off and hung back by ``post_cts.tcl``, then repaired. The flow's own report
after repair::

    [INFO RSZ-0046] Found 2697 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4674 hold buffers.
    worst slack max 20.22
    worst slack min 7.33

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup skew on ``clk`` (``report_clock_skew``)
     - 275 ps
   * - Latency on ``clk``
     - 97 ps (a macro) to 429 ps (a lane flop)
   * - Hold buffers
     - 4,674, of which 1,681 end on a scan flop's ``SI`` and none on a macro
   * - Macro inputs
     - 159 ps setup slack at SS, 7.3 ps hold slack at FF

Two levels above the nearest leaf reached the root net or one of the tree
builder's delay nets, because the ungated part of the tree is shallow, so
the macros are clocked well ahead of their flops. That closed their hold
without a single buffer and still leaves 159 ps of setup. The skew of the
tree itself is the problem: the gated branches (the lane stages, slots and
marks behind 114 clock gates) are balanced coarsely against the free ones,
and adjacent scan flops on different branches need hold buffers between
them. That is the next work at the clock tree stage.

Not checked
===========

No clock tree, routing or extraction was run on the real design, so clock
skew, port-register skew, hold after repair, the power grid's drop and DRC
are open. The placement check passed; ``check_placement`` and the
legalized cell positions come after detailed placement, which this run
stops before. The working tree held newer RTL by the time the run ended
(16 credits and merge-queue places); it was not placed.
