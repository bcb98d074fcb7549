================================
Mirissa-OQU physical design
================================

``mirissa_oqu`` is closed flat as one ASAP7 hard macro with OpenROAD-flow-scripts.
The floorplan follows the data flow from west to east: the plane store on
the west edge next to the rasterizer ports, the six depth macros in three
facing pairs across the middle, the query table on the east edge next to
the result and AHB ports, and the tile port along the south edge under the
depth pairs. Every macro, pin and strap is placed by a script of ours that
finds its objects by query, so the same scripts serve whatever size the
synthesized netlist comes out at. The figures below are those of the second
route (RTL at ``93d0616``, 16 credits); the run records in ``runs/`` give
the history.

The flow is driven by ``flow/flow.mk``, which calls the ORFS makefile with
``flow/config.mk`` and builds under ``build/flow/`` (``FLOW_VARIANT`` keeps
runs apart). The hooks are:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Script
     - Hook
     - Work
   * - ``synth_keep.tcl``
     - ``SYNTH_CANONICALIZE_TCL``
     - keeps each lane as a module of its own
   * - ``scan_replace.tcl``
     - ``POST_FLOORPLAN_TCL``
     - every flop becomes ``SDFH``, ``SE`` on ``scan_en``
   * - ``macro_place.tcl``
     - ``MACRO_PLACEMENT_TCL``
     - macro positions and orientations
   * - ``macro_keepouts.tcl``
     - ``POST_MACRO_PLACE_TCL``
     - keep-outs and channel mouth blockages
   * - ``tapcell.tcl``
     - ``TAPCELL_TCL``
     - taps and end caps, rows cut around the macros
   * - ``pdn.tcl``
     - ``PDN_TCL``
     - power grid
   * - ``scan_stitch.tcl``
     - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
     - scan chains by location
   * - ``pins.tcl``
     - ``PRE_IO_PLACEMENT_TCL``
     - pin regions by edge
   * - ``cts_macros.tcl``, ``post_cts.tcl``
     - ``PRE_CTS_TCL``, ``POST_CTS_TCL``
     - leaf splitting, macro clocking, port budgets after the tree, repair
   * - ``wire_rc.tcl``, ``upper_layer_rc.tcl``
     - ``LAYER_PARASITICS_FILE``, ``PRE_FINAL_REPORT_TCL``
     - wire parasitics for estimates, M8 and M9 resistance

Floorplan
=========

The core area is the synthesized area, macros included, divided by the
starting utilization of 0.56, on a rectangle 1.6 times wider than tall
(``CORE_UTILIZATION = 56``, ``CORE_ASPECT_RATIO = 0.625``). The core's
height is then a whole number of rows (0.27 um) and its width a whole
number of sites (0.054 um). The die adds 2.16 um (8 rows) above and below
and 1.6 times that, 3.456 um, left and right, so that the outline stays at
1.6:1 as well.

The synthesized cells and macros have 7,242.3 um² by their LEF outlines
(4,761.0 um² of cells and 2,481.3 um² of macros). At 0.56 that needs about
12,930 um², which at 1.6:1 is 143.84 by 89.90 um. On the grids:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Value
     - Derivation
   * - Core
     - 143.802 x 89.640 um, 12,890.4 um²
     - 2,663 sites by 332 rows
   * - Starting utilization
     - 56.2%
     - 7,242.3 / 12,890.4
   * - Core outline
     - 1.604:1
     - rounding to rows
   * - Die
     - 150.749 x 94.218 um, 14,203 um²
     - unrounded core plus 2 x 3.456 um and 2 x 2.16 um
   * - Die outline
     - 1.600:1
     -
   * - Placed utilization
     - 60.5%
     - after scan replacement, taps and placement buffers
   * - Utilization after the tree
     - 65.0%
     - hold buffers and the tree
   * - Routed utilization
     - 65.1%
     - hold repair after global routing

The die is the unrounded core plus the margins, so the rounding of the
core to rows and sites leaves 18 nm more margin on the east and 146 nm more
on the north. Scan replacement adds 0.073 um² to each of about 6,000 flops
(``SDFHx1`` is 1.35 um wide against 1.08 um), about 440 um² or 3.4 points,
which is most of the step from 56% to 60%. The clock tree and hold repair
add about 5 points more, nearly all of it hold buffers.

Macro placement
===============

All nine macros are the kit's register files, 8.36 um wide, with every
signal pin on one long edge in M4 (the west edge in R0). The 128x64 ones
are 33.6 um tall and the 64x64 one 28.0 um. ``MY`` turns the pins east.
Positions are computed from the core, snapped to the site grid in x and to
a 2.16 um grid in y, which is both the row pitch (0.27 um) and the M4 track
pitch (0.048 um) times a whole number, so every signal pin sits on an M4
track. A snapped macro never leaves the core.

The plane macros P0 (``u_plane_low``) and P1 (``u_plane_high``) sit flush
with the west core edge, P0 in the north-west corner and P1 right under it
(one grid step of 34.56 um lower), both ``MY`` so that their pins face the
issue and plane setup logic to their east. The query table Q sits flush
with the east edge, centred in height, ``R0`` with its pins facing the merge
pipeline to its west.

The depth macros D0 to D5 hold word bits 64k to 64k+63. They stand in three
pairs over a strip for the tile port, each pair facing a channel: D(2k) is
``MY`` and faces east, D(2k+1) is ``R0`` and faces west. The pairs share
the space between the plane column and the query table column, each
column's pin edge keeping 6.48 um of room for one band of registers:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Value (um)
     - Derivation
   * - Inner span
     - 114.122
     - 143.802 - 2 x (8.36 + 6.48)
   * - Slot per pair
     - 38.041
     - inner span / 3
   * - Gap between pairs
     - 4.32
     - two halos, back to back
   * - Channel
     - 16.966
     - 38.041 - 2 x 8.36 - 4.32, snapped to sites
   * - Tile port strip
     - 12.96
     - 48 rows, from the south core edge to the depth macros
   * - Band above the pairs
     - 43.08
     - 89.64 - 12.96 - 33.6

The resulting positions, lower left in die coordinates:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Macro
     - Orient
     - x (um)
     - y (um)
     - Pins face
   * - P0
     - MY
     - 3.456
     - 56.160
     - east, issue and setup
   * - P1
     - MY
     - 3.456
     - 21.600
     - east, issue and setup
   * - D0
     - MY
     - 20.466
     - 15.120
     - east, channel 0
   * - D1
     - R0
     - 45.792
     - 15.120
     - west, channel 0
   * - D2
     - MY
     - 58.482
     - 15.120
     - east, channel 1
   * - D3
     - R0
     - 83.862
     - 15.120
     - west, channel 1
   * - D4
     - MY
     - 96.552
     - 15.120
     - east, channel 2
   * - D5
     - R0
     - 121.878
     - 15.120
     - west, channel 2
   * - Q
     - R0
     - 138.888
     - 32.400
     - west, merge pipeline

Each macro has a keep-out of 2.16 um all round: the rows are cut that far
from it (``MACRO_ROWS_HALO_X`` and ``_Y``) and a placement blockage tied to
the instance covers the same box. Macros stand flush with the core edges
or in one another's keep-outs, so no row is cut shorter than the space
between two keep-outs, and every row segment gets its end caps and taps.

Channel k holds the test stage, the read and write registers, the
previous-write copy and the forwarding loop of the lanes that pair k
stores. Samples 5 (bits 120 to 143) and 10 (bits 240 to 263) straddle two
pairs. Each of those lanes keeps all its registers in channel 1, where 16
of its 24 bits are, and only the pin wires of its other 8 bits reach over
to pair 0 or pair 2. The placer is not fenced: the lanes go to their
channels by connectivity. At global placement lane 5's forwarding loop has
337 ps of slack against 361 ps for lane 0, so the straddle costs about
25 ps, well inside the 90 ps that the review allowed for it.

Global routing has no overflow (24% of the routing resources used, 43% on
M2), so the channel mouths carry no soft blockage.
``OQU_CHANNEL_MOUTH`` in ``flow/config.mk`` sets their depth if a later
congestion map calls for them.

Pin plan
========

Each interface sits on the edge that faces its logic. ``pins.tcl`` gives
each group a region with ``set_io_pin_constraint``, and the ORFS pin placer
then places the pins after a first placement without them, so that within
its region every pin lands near the logic it serves.

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Edge
     - Ports
     - Pins
     - Region and layers
   * - West
     - ``wi_`` (74), ``pl_`` (137)
     - 211
     - whole edge, M4 and M6
   * - South
     - ``ts_ld_`` (131), ``ts_st_`` (131)
     - 262
     - whole edge, M5
   * - East
     - ``res_`` (98)
     - 98
     - upper half, M4 and M6
   * - East
     - ``ahb_`` (86), ``hclk``, ``hresetn``
     - 88
     - lower half, M4 and M6
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (16), ``scan_out`` (16)
     - 35
     - whole edge, M5

The side edges offer M6 as well as M4 because many of their pins stand in
front of a macro, whose obstructions reach M4: their wires climb within
the 3.456 um margin and pass over the macro. The 211 west pins have 0.44 um
of edge each on average, the 262 south pins 0.57 um.

No signal is routed above M7 (``MAX_ROUTING_LAYER = M7``), and no pin is
above M6.

Power grid
==========

The grid is built by ``pdn.tcl`` and reaches M9, where the block's supply
pins are:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - vertical straps
   * - M6
     - 0.288
     - 5.4
     - horizontal straps
   * - M7
     - 0.544
     - 10.8
     - vertical straps
   * - M5 over macros
     - 0.12
     - 1.08
     - vertical straps on the macros' M4 bars
   * - M6 over macros
     - 0.288
     - 2.7
     - horizontal straps
   * - M7 over macros
     - 0.544
     - 2.7
     - vertical straps up to M8
   * - M8
     - 1.6
     - 21.6
     - horizontal straps
   * - M9
     - 1.6
     - 21.6
     - vertical straps, the block's supply pins

The macros' supply pins are M4 bars across their full width, every 0.768 um
on the 128x64 macros and every 1.536 um on the 64x64 one. Sign-off's drop
analysis feeds each macro's power (its Liberty power plus 2 mW, about
7.8 mW) in at its centre, and from there the current runs along one
0.096 um bar, at about 5 ohm/um, to the nearest M5 strap. With only the core
grid, one or two M5 straps crossed each macro, and the query table had
vias from a single one (18 vias on 18 bars, the other strap lying on its
west edge beside the bars), so it dropped 41.5 mV where the other macros
dropped 15 to 19 mV. None of the core's M7 straps crossed it either, so its
current went west along M6 to reach M8.

A macro grid (``-macro -cells`` for both register files, 1.08 um halo)
therefore has straps of its own on M5, M6 and M7, listed in the table
above. The core grid's straps on those layers stop at the halo. Each M4 bar
now gets eight vias (144 on the query table's 18 VDD bars, 352 on the 44
of a 128x64 macro), and the macro grid's M7 reaches the M8 straps over
every macro. Against the first pass's powers and sign-off's sheet
resistances, OpenROAD's drop analysis on the placed design gives 15.5 mV
(2.2%) on VDD and 15.7 mV on VSS, at the depth macros, and 6.1 mV on the
query table. Sign-off on the routed layout reads 15.5 mV (2.22%) on VDD and
15.8 mV (2.25%) on VSS, against its limit of 3%. The specification's
estimate of 7.8 mV took each register file as 2 mW in all, where sign-off
adds 2 mW to each one's Liberty power, so the two figures are not alike.

Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 0.114 um, in both grids, because pdngen's default arrays break the
kit's cut spacing there. The platform gives M8 and M9 no resistance, so
``upper_layer_rc.tcl`` sets 8.4 and 8.9 mohm per square before the final
report's drop analysis.

Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um along each row and as
end caps at both ends of every row segment, within the kit's 30 um of
every cell.

Clock tree plan
===============

``clk`` reaches about 6,000 scan flops and nine register files. Of the
flops, 470 hang on the free part of the tree and the rest behind 114 clock
gates (the kit's ICG cells, behind ``oqu_clock_gate``). ``hclk`` has its own
small tree of about 100 flops. The tree is built from LVT buffers (BUFx4,
BUFx8 and BUFx12). Its wires are estimated as M5 (``set_wire_rc -clock
-layer M5`` in ``wire_rc.tcl``), because the platform's 51 ohm/um is far
above what the tree gets.

The tree builder puts the clock gates on a tree of their own, separate from
the free registers, and then inserts delay buffers on the shorter side so
that the sinks below the gates and the free ones arrive together. We keep
that scheme and only limit a gate cluster to 20 um across
(``-macro_clustering_max_diameter 20`` in ``CTS_ARGS``), since at the
default of 67 um one leaf served gates far apart. The limit moved the whole
tree about 15 ps earlier without changing its spread. ``-balance_levels``
was tried as well and changed nothing on this design.

The tree builder clusters the flops of a tree under leaf buffers only when
the tree has more than 200 sinks, so the sink cluster limits
(``-sink_clustering_size`` and ``-sink_clustering_max_diameter``) never
reach the small trees behind most clock gates. Such a tree is split as an
H-tree until a region holds at most 15 sinks, and each leaf stands at its
region's branch point. Behind ``u_depth_test/clamp_clk`` (28 flops over
126 um) one leaf stood 30 um above 16 flops spread over 48 um, and their
clock pins had 152 ps of slew at TT against the limit of 60. Before the
macros are hung, ``post_cts.tcl`` therefore splits every leaf whose flops
span more than ``OQU_LEAF_SPAN`` (50 um, half-perimeter): the flops are
halved along the longer side until each part is within the span, and each
part gets a leaf of the same cell at the centre of its flops, fed from the
same net as the original leaf. A flop left on a branch net among more leaf
buffers than flops gets a leaf of its own in the same way, since it sees
the branch net's slew (60.2 ps at TT on ``u_tile_port.tile_write_valid`` in
the first pass). On this pass that added 16 leaves on 10 nets, and the
worst clock pin has 52 ps of slew at TT.

A clock gate's own clock pin necessarily sits upstream of the branch that
it drives, so it is clocked earlier than the registers by the gate delay
and that branch (100 to 180 ps at SS). ``report_clock_skew`` counts the
gate's enable check as a register pair and reports that difference as
skew, about 240 ps. The skew that matters for hold is the spread between
the registers themselves. The targets and the figures of the release
layout (extracted, with the trim and the scan order of section Repair after
the tree, from the run record Scan order by clock leaf and clock trim,
``scripts/check_implementation.py``) are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - SS (ps)
     - FF (ps)
   * - Register insertion, median
     -
     - 316
     - 190
   * - Register spread, earliest to latest
     - 120 at SS, 75 at FF
     - 61 (90 without the trim)
     - 40 (62 without the trim)
   * - Register file lead on the median register
     - 20 to 150 at SS, 10 to 100 at FF
     - 36 to 63
     - 16 to 44
   * - Gating check "skew" (``report_clock_skew``)
     -
     - 242
     -

The spread target bounds the hold buffering and what setup loses to the
tree beyond the 28 ps of uncertainty. Port registers must in addition sit
within 5% of the period (47 ps) of the mean arrival, which sign-off checks.

Register files
--------------

The register files need 50 ps of hold (55 ps with their 10% derate) on
1,294 input pins: 144 on each 128x64 macro and 142 on the 64x64 one. Their
clock-to-output, setup and hold come from a typical-only view, so every
figure in this section is an estimate. At FF a flop's clock to output is
about 28 ps, so a macro clocked together with its flops would need one or
two hold buffers on most of those pins.

The tree builder would give the macros a tree of their own and clock them
well apart from the flops. We take their ``rclk`` and ``wclk`` off the net
before ``clock_tree_synthesis`` (``cts_macros.tcl``) and hang them on the
free register tree afterwards (``post_cts.tcl``), at a point chosen by
arrival rather than by position in the tree:

#. The median arrival of the ``clk`` registers is measured at SS. The
   target for every macro is ``OQU_MACRO_CLOCK_LEAD`` (60 ps) ahead of it.
#. Each macro gets a ``BUFx12`` of its own next to its clock pins, which
   carries their 50 fF off the tree net.
#. The buffer is connected to the free tree net, within
   ``OQU_MACRO_CLOCK_REACH`` (40 um) of it, whose arrival plus an assumed
   25 ps of buffer delay is nearest to the target. The choice is then made
   once more with the buffer delay measured on the first.

The 60 ps at SS become 16 to 38 ps at FF. That was enough for the first
tree to need no hold buffer on any macro input, because the macro inputs
are driven through the write datapath's logic and wires rather than
straight from a flop. The inputs pay for the lead in setup, and they have
it: at placement the worst macro input has over 300 ps of setup slack at
SS. The read paths gain the lead.

An earlier rule hung each macro two tree levels above its nearest leaf.
Depending on the tree's shape that reached the root net or a delay chain,
and the macros came out anywhere from 100 to 280 ps ahead.

Repair after the tree
---------------------

The port budgets count from the mean clock arrival, which only exists once
the tree is built. ORFS's own repair after the tree is therefore off
(``SKIP_CTS_REPAIR_TIMING = 1``), and ``post_cts.tcl`` sets
``::clock_tree_built``, reads the SDC again from ``OQU_SDC`` (``SDC_FILE``
is no longer set in that step), repairs setup at SS and hold at FF with a
hold margin of 10 ps, legalizes, and connects the new buffers to the
supplies.

The design repair at placement and after global routing works 10% inside
the Liberty slew and load limits (``SLEW_MARGIN`` and ``CAP_MARGIN``).
Without that margin, sign-off's extraction read the ``scan_en`` tree at
0.326 ns on seven ``SE`` pins against the limit of 0.32 ns, where the
flow's own estimate had just met it.

Before that repair, two steps reshape the tree's use. The tree builder
balances each gated branch with a chain of delay buffers ahead of its
clock gate, and on this block it overshoots by about one buffer on a few
gates and leaves others, such as the plane setup gate, 30 ps ahead of the
median register. ``clock_trim.tcl`` (switch ``OQU_CLOCK_TRIM``) takes out a
delay buffer where the registers below it come closer to the median without
any of them falling below the earliest register, and puts a ``BUFx12`` in
front of a gate whose registers arrive more than 20 ps ahead of it. It runs
before the register files are hung, so they choose from the trimmed tree.
On the release build it took out 17 buffers and added 10, and the register
spread at SS fell from 87 to 58 ps with the median unchanged.

The chains are stitched by location before the tree exists, so neighbours
on a chain often sat on different gated branches, and a ``QN`` to ``SI``
hop has no logic to absorb the difference. In the second pass about half of
the 4,600 hold buffers added after the tree ended on a scan input.
``scan_reorder.tcl`` (switch ``OQU_SCAN_REORDER``) therefore reorders every
chain once the tree is built: it keeps the chain's members, its end flop and
its synchronizer pairs, groups the flops by leaf net, runs the groups down
and up the strip, and shortens the order by local moves in which a change of
leaf costs as much as 5 um of scan wire and a change of gated branch 20 um
more. It rewires only ``SI`` pins and writes ``scan_chains.txt`` again. With
both steps, repair after the tree adds about 2,600 hold buffers, 540 of
them on a scan input, for 14% more scan wire (run record Scan order by clock
leaf and clock trim).

Hold after routing
------------------

The flow's last estimate before routing is global routing, and there hold
is repaired once more with the same 10 ps margin. On the second pass every
FF endpoint left global routing at 10 ps or more, yet 13 came out of the
extracted layout below 2 ps and two missed by 0.39 ps. They all sit at the
head of the query table's result FIFO, whose registers hang on the free
register tree while the registers feeding them sit behind gates. The two
trees part at the ``clk`` pin itself, so nothing of the root net or of
either trunk is common to launch and capture. Global routing estimates the
tree's nets well above extraction (24% for clock nets, 54% for the root
nets with their wider spacing, 10% for signal nets), and the error does not
cancel between the two trees. A fit of the layer capacitances to the
extraction made it worse, because global and detailed routing use the
layers differently, so the last hold repair has to be made on the
extracted layout.

That is the ECO stage (``flow/eco/hold_eco.tcl``, run by ``make final``
after the routed design is finished). It extracts the routed database as
the final report does, reads the parasitics for each corner, and collects
every endpoint whose hold slack is below ``OQU_ECO_HOLD_MARGIN`` (2 ps) at
either corner with ``scan_en`` free. For each of them it tries the LVT and
SLVT twins of the cells on the path: a data-path cell goes from SLVT to
LVT, or the capture register's clock leaf buffer from LVT to SLVT. The
twins differ only in their implant layers, so no wire moves and the routing
stays as it was. A swap stands only if it lowers the total hold shortfall
below the margin and leaves setup met at both corners. The stage fails if
any hold slack is still negative, and with nothing below the margin it
passes the database through unchanged. The final report and the GDS merge
then run on the result in the build variant ``eco``, which sign-off, the
project's own checks and the hand-off views read, and ``eco_timing.tcl``
times setup and hold in both modes at both corners, one session each.

Inserting hold buffers with an ECO route was tried first and dropped. The
detailed router took the whole design up again from its guides and
reported 775,000 violations 70% through its first pass.

Scan
====

Every flop is a scan flop. After the floorplan, ``scan_replace.tcl``
replaces each ``DFFHQNx1`` to ``x3`` with ``SDFHx1`` to ``x3`` of the same
flavour and ties its ``SE`` to ``scan_en``. The kit's ``SDFH`` has more pins
than the flop it replaces, so ``swapMaster`` refuses it and the script
builds the scan flop afresh under the same name and moves the connections
across. ``DFFHQx4``, which has no scan twin, is kept out of synthesis in
``DONT_USE_CELLS``. Any other register stops the flow. The clock gates are
the kit's ICG cells with their test enable on ``scan_en``.

``scan_stitch.tcl`` stitches the chains after the placement without pins,
when every flop has a position. Chains 0 to 14 take the ``clk`` flops, cut
at equal counts into 15 vertical strips from west to east. Chain 15 takes
the ``hclk`` flops. Each chain runs down the west half of its strip and
back up the east half, so that both ends are near the scan pins on the
north edge, where the pin placer then puts ``scan_in[k]`` and
``scan_out[k]``. The two stages of a synchronizer stay adjacent in their
chain, first stage then second stage, so that a first stage feeds its own
second stage and nothing else and no chain ends on one. The ``scan_out``
ports are tied low in the RTL. The script removes each tie cell and drives
the port from the last flop of its chain.

Most flops are datapath registers without a reset, and a chain that ended
on one left its ``scan_out`` unknown after reset (10 of 16 ports on the
first placement). Every chain therefore ends on a free-running flop with a
synchronous reset, which Yosys names ``$_SDFF_`` or ``$_SDFFE_`` (reset
over enable). Flops behind a clock gate do not qualify, since the gate may
be closed during reset. The qualifying flop nearest to the chain's north
end is moved to the end. Three strips (chains 0, 3 and 4) have none of
their own and take the nearest one from a neighbouring strip. We chose this
over gating each ``scan_out`` with ``scan_en`` because it adds no cell and
keeps every chain a plain run of flops from ``scan_in`` to ``scan_out``,
which is what the shift simulation traces.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Length (flops), RTL with 16 credits
   * - 0 to 14
     - ``clk``
     - 398 to 401
   * - 15
     - ``hclk``
     - 94

After the tree the order inside each chain changes as described in section
Repair after the tree, while the members, the ends and the lengths stay.

``SDFH`` has only ``QN``, so each stage inverts: a bit shifted in on
``scan_in[k]`` comes out of ``scan_out[k]`` after N shifts inverted N
times, for a chain of N flops. The chain list, from ``scan_in`` to
``scan_out``, is written to ``scan_chains.txt`` beside the databases in
the build folder, for the scan shift simulation.

Revision 2 ECO
==============

Revision 2 (counter clear, specification section Revisions) is made as a
functional ECO on the signed-off layout of release 1.0.1, so that the core
can swap the macro without a floorplan change. The release keeps its RTL,
flow settings and scripts, and ``make`` still rebuilds it. The ECO is a
scripted stage (``eco/eco.mk``, ``flow/eco1/``) on the release's final
database, the build variant ``eco`` after its hold ECO, and writes the
variants ``eco1_func`` (the functional change, routed and reported) and
``eco1`` (after the hold ECO). The base has no spare cells, so a
metal-only change is not possible, and the new cells are placed in the
gaps that the fill held and the removed cells left.

Netlist
-------

The patched RTL (``eco/rtl.patch`` on a copy in ``build/eco1/rtl``) is
synthesized with the release's settings in the variant ``eco1_synth``.
Register names match between the two syntheses, and gate and net names do
not, because Yosys numbers its cells across the whole design and ABC then
takes a different but equal structure here and there (one lane and the
top's glue logic changed that way although their RTL did not). So we
compare function, not structure. ``flow/eco1/netlist_eco.py`` cuts every
register of the register block in both netlists and proves each register's
next state and each output of the block equal with Yosys's SAT-based
``equiv_simple``. What is not proved equal is changed. For revision 2 that
is exactly the 96 counter bits and bits 1 and 0 of the read data, and 305
points are proved equal.

For each changed register the D pin is taken off its old cone, and the
new cone is copied in from the patched synthesis down to register outputs
and the block's inputs. A block input is found through a gate of the
release netlist that reads it, looking through synthesis buffers that the
flow removed. Then every gate whose outputs drive nothing is swept,
starting from the old D nets, and the new gates are placed. Every net
whose pins changed loses its wires.

Placement
---------

Each new gate starts between the cells it connects. ``flow/eco1/place_eco.py``
then gives each one, nearest its start first, a place among the held
wires where

* its sites hold only fill or nothing, and no clock wire on M2 passes
  over it;
* three sites on each side stay free of other new cells;
* every signal pin has at least four M2 tracks over its M1 shape (all of
  them for a shorter pin) with no held M2 shape within 45 nm of the pin;
* no held M2 shape comes within 45 nm of the cell's own M2 shapes. XNOR2,
  XOR2 and some other cells of the library carry pins on M2, and one
  placed under a held M2 wire is a short that no routing can mend.

Fill under a new cell is taken out, and ``detailed_placement``, with every
released cell locked, confirms the places. The first ECO run left the
placement to ``detailed_placement`` at the starting places: the new cells
came out packed into one block (1.06 um from their starts on average) while
most places of the removed cells around it stayed empty, and the routing
left 8 shorts on M2 there, two of them from an XNOR2's own M2 pin under a
held wire and the rest where new nets crowded pins with one to three free
tracks. Spread by
these rules the cells sit 1.85 um from their starts on average, 4.45 um at
most, and their pins have at least two free tracks (record Revision 2 ECO).

Routing
-------

The ECO's nets are routed with every other net held
(``flow/eco1/route_rounds.sh`` around ``route_eco_nets.py``, described in
``flow/eco1/route_eco_nets.md``). A plain ``detailed_route`` on the routed
database would start the whole design again from its guides and move
neighbours and clock trunks. So the placed database is written as DEF and
read into a scratch session, where each released net becomes a special
net whose shapes are special wires. Global and detailed routing there see
only the ECO's nets. Their wires are then copied into the database itself
with ``dbWireEncoder``, and ``check_eco_route.py`` compares every held net
with the input shape for shape.

The router computes no polygon corners for special wiring and so does not
check corner spacing against it: the first full ECO route left 60 corner
spacing violations on M2 and M3 at sign-off, all between a new wire and a
held one. So each round ends with the router's own rule check
(``drt::check_drc``) on the spliced database over the box of the ECO's
wires, where every net is plain wiring. Each corner spacing break that it
finds between an ECO wire and another wire is mended on the ECO's side
(``flow/eco1/corner_patch.py``): the ECO shape whose corner the marker
spans is continued along the layer's preferred direction one unit past
the other corner, so that the two run side by side at the track spacing.
A patch that would come within minimum spacing of another net is left
out, and the patches run in up to three passes, each checked again. The
router's own last count is made against the held nets as special wiring,
whose shapes are not those of the database, so the round is judged by
this check on the spliced database and by ``check_eco_route.py`` (held
nets identical, routed nets connected, no short or spacing under the
layer minimum to held wires, antennas), which runs again on the patched
result. A violation between an ECO net and a held net that still stands
over a new cell with a pin on that net moves the cell, by the same rules,
and its nets are routed again in the next round (``ECO_ROUTE_MOVABLE``);
any other ECO net that such a violation names is routed again around a
keep-out. ``make eco1`` allows three rounds. No held net is ever routed
again, so ``nets_rerouted`` stays within the nets of added and removed
cells. On the release database, with the spread placement, the first
round passes: no violation between an ECO net and another net after 57
corner patches (record Revision 2 ECO).

Four other ways of holding the wires were tried and left
(``route_eco_nets.md``). Keep-outs
alone, without the patches, did not converge (63 violations after the
second round). Releasing the held signal net of each break and routing it
again did not converge either (76 violations after the second round, 98
held nets released). Caps on the held line ends, so that minimum spacing
would imply corner spacing, shut the tracks beside them (on the
platform's gcd design, 54 violations after splicing against 12 without).
Held nets kept as regular wiring, which the router checks with every rule
and does not reroute when only the ECO's nets have guides, left gcd with
no new violation, but on this design each router iteration took
13 minutes and 1,608 violations stood at 90% of the second.

Fill, report and hold
---------------------

Fill cells go back into the gaps, the flow's final report extracts the
result and writes ``6_final``, and only then does the release's hold ECO
stage (``flow/eco/hold_eco.tcl``) run on that report's parasitics, data-path
swaps first. It writes the variant ``eco1``, whose final report, GDS and
timing tables sign-off reads. The ``[frozen]`` table of
``mirissa_oqu_eco1`` (``signoff/mirissa_oqu_eco1_frozen.toml``, written by
``eco/frozen_toml.py`` from the stage's record and checked against it by
``make own-checks-eco1``) keeps ports, pins, pin order, outline, clock tree
and placement, and excepts only the removed cells and any clock leaf that
the hold ECO swapped.

Compact outline
===============

Release 1.2 puts revision 2's function on a die of 142.992 x 89.370 um
(12,779.2 um², 90% of release 1.0.1's), laid out again from synthesis
(specification, section Compact outline). It is a flow variant of its own,
``compact``, whose ORFS configuration ``flow/compact/config.mk`` reads the
release's and sets only what differs; ``flow/compact/compact.mk`` holds its
make targets. It runs at 7 threads from its first run, so that it runs
beside the release flow's 8 without changing either.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Setting
     - Compact variant
   * - ``VERILOG_FILES``
     - the patched RTL of revision 2 in ``build/eco1/rtl``
   * - ``DIE_AREA``, ``CORE_AREA``
     - fixed: die 0 0 142.992 89.370, core 3.456 2.16 139.536 87.210
       (2,520 sites by 315 rows); ``CORE_UTILIZATION`` is unset
   * - ``OQU_DEPTH_BACK_TO_BACK``
     - 1: ``macro_place.tcl`` stands D1 against D2 and D3 against D4, pinless
       edge to pinless edge, on the first site-grid point clear of each other
   * - ``PLACE_DENSITY``
     - 0.72, from the first placement's row fill and density map
   * - ``OQU_PDN_M9_OFFSET``
     - 2.7: the M9 pairs start 2.7 um into the core rather than 5.4, so a
       pair of each rail stands over the query table at the east edge
   * - ``OQU_LEAF_PULL``
     - 20: a clock leaf buffer more than 20 um from the centre of its
       flops moves there after the tree is built
   * - ``OQU_MAX_FANOUT``
     - 48: the repairs split larger nets (``flow.sdc`` sets it only for
       the flow, when the variable is given)
   * - ``OQU_ECO_SLEW_LIMIT``
     - 304 ps: the ECO swaps to SLVT the driver of a net whose sinks exceed
       it on the routed extraction (``flow/eco/slew_swap.tcl``)
   * - ``OQU_ECO_SPEF_FIRST``
     - 1: the ECO reads the extraction before the SDC, so the port budgets
       count from the extracted mean register arrival
   * - Hold ECO margin
     - 4 ps (``COMPACT_HOLD_MARGIN``), from the parent stand-in
   * - Shift pass of the hold ECO
     - on, at 6 ps (``COMPACT_SHIFT_MARGIN``): the first pass's result read
       in the shift mode at FF alone, with data-path swaps whose setup
       slack clears 20 ps and capture leaves whose registers keep 20 ps of
       setup and the margin plus 4 ps of hold
   * - Threads
     - 7 (``COMPACT_CORES``)

The same hooks as the release's serve it: scan replacement and stitching,
pins, power grid, taps, the macro clock lead, the tree with leaf splitting,
the clock trim and the scan order by leaf, the post-tree repair and the
hold ECO. Where a hook does more for the compact variant (the grid's M9
offset, the leaf pull, the fanout bound, the ECO's slew swaps, extraction
order and shift pass), a setting above switches it on, and the release
leaves it unset, so the release's grid, tree, repairs and ECO are as
before. The macro script's release branch is as before too, and a release
floorplan run with the changed script wrote the release's macro placement
and DEF unchanged.

Floorplan, placement and global route
-------------------------------------

The starting utilization is 62.61% of the core. The rows left for cells are
7,903.6 um², and the cells entering placement fill 66.6% of them (the
release's 59.1%). The three channels measure 17.29 um between the macros
(release 16.97 to 17.02 um), because the back-to-back pairs give the lost
width back. At 0.72 the global placement spreads the cells nearly evenly:
row fill 64.4%, 57.5% and 64.0% in the channels and 68% in the strip and
band, no density bin over 95%, worst setup +126.5 ps with scan flops and
clock gates. Global route had no overflow and used 27.5% of the resources
(M2 46.8%) against the release's 24.1% (43.3%), at +13.86 ps. The record
Compact first placement has the maps and tables.

Route and hold
--------------

Detailed routing needed 12 passes and 3.3 hours at 7 threads and ended
clean. The hold ECO's candidates were widened for this layout: after the
data-path cells and the capture leaf it now also tries the buffers above
the capture leaf (LVT to SLVT) and the launch register's clock buffers
(SLVT to LVT), which closed a scan hop from the plane store into lane 1
that the leaf swap alone left 1.6 ps short. The release's ECO makes the
same single swap with the changed script. The parent stand-in then read a
shift path 2.6 to 3.6 ps worse than the unit alone, so the compact ECO
leaves 4 ps. Record Compact route and sign-off.

That first layout failed three sign-off targets, each with a cause of its
own. The core's width left the last VDD strap on M9 11 um short of the
query table at the east edge (3.34% of drop on VDD). Leaves of gated
branches whose flops stand together kept their buffers at the centres of
their tree regions, up to 60 um away (89.4 ps of clock-pin slew at TT). A
single ``BUFx10`` drove 90 sinks in the count stage, which the placement
estimate read at half the routed slew (0.3233 ns). The compact settings
``OQU_PDN_M9_OFFSET``, ``OQU_LEAF_PULL``, ``OQU_MAX_FANOUT`` and
``OQU_ECO_SLEW_LIMIT`` answer them. In the second layout the ECO's own
timing also had to follow sign-off more closely: read with the SDC ahead
of the SPEF, its port budgets put an input path into
``u_tile_port.ts_ld_ready`` 4.2 ps better than a sign-off session did,
and that path missed hold in shift at FF by 1.18 ps. The ECO therefore
reads the SPEF first and adds a shift pass. The second layout routed clean
in 17 passes and passes every sign-off check, with drop 2.77%, clock-pin
slew 37.6 ps, data slew 0.2744 ns, setup +9.95 ps and hold +4.53 ps (record
Compact second run).

Timing constraints
==================

``flow/sdc/flow.sdc`` holds the constraints. The sign-off modes read
``func.sdc`` (``scan_en`` held low) and ``shift.sdc`` (both clocks at 10 ns,
``scan_en`` held high), which set those values and read ``flow.sdc``. The
flow reads ``flow.sdc`` alone, with ``scan_en`` free, so that shift paths
get hold repair with the functional ones. Each scan port has half a ``clk``
period outside, ``scan_en`` none (it is held in both sign-off modes), and
``rst_n`` a zero input delay that only ties it to ``clk``, since a
``set_max_delay`` of 943 ps bounds it like the clock crossings. ``hresetn``
has the AHB budget on ``hclk``. The loads of 10 fF are set on the outputs,
and the inputs are driven by ``BUFx4_ASAP7_75t_L``.

Checks
======

``scripts/check_floorplan.py`` holds the placed database and the flow's
settings to the targets above: the settings in ``flow/config.mk``, 56%
starting utilization, the 1.6:1 core and die, the keep-outs, the edge of
every pin, the place and facing of every macro, the 16 chains (length,
clock, order at synchronizers, every flop on one) and the layers. CI runs
it on the detailed placement (``make -f flow/flow.mk check-floorplan``)::

    openroad -no_init -exit -python scripts/check_floorplan.py \
        build/flow/results/asap7/mirissa_oqu/base/3_5_place_dp.odb

``--break orientation``, ``pin`` or ``halo`` spoils one target in memory
first, to see the check fail.

``--outline compact`` holds the compact variant (section Compact outline)
to its own outline in place of the 56%: the settings in
``flow/compact/config.mk`` over the release's (no utilization, the fixed
die and core areas, the depth pairs back to back), the core of 2,520
sites by 315 rows and the die at its coordinates, the die area within
12,783.0 um², and the back-to-back macros no more than 0.1 um apart; it
reports the starting utilization as a result. Both variants print the row
fill of each region: the three channels, the tile-port strip, the band
above the pairs, the plane and table columns and the whole core. CI runs
it on the compact global placement (``make check-floorplan-compact``) and
on the release's detailed placement. On the release's database the
compact outline fails six items (core, die, sites and rows, die area and
both back-to-back gaps).

``scripts/check_implementation.py`` measures what sign-off does not on a
database after the tree: the SLVT share (at most 25% of the cells, taps and
fill aside), the utilization against the floorplan's 56%, the outline and
pin sides, no hold buffer on a register file input, and, at SS and at FF in
sessions of their own, the register insertion and spread and each register
file's lead on the median register against the targets of the clock tree
plan. On the final database it reads the flow's extracted parasitics::

    openroad -no_init -exit -python scripts/check_implementation.py \
        build/flow/results/asap7/mirissa_oqu/base/6_final.odb \
        --spef build/flow/results/asap7/mirissa_oqu/base/6_final.spef

``--break slvt``, ``pin`` or ``macro`` spoils one target first.
``--outline compact`` takes the compact outline as the floorplan check
does and reports the starting utilization rather than holding it to 56%,
and ``--folder`` keeps each configuration's clock scripts and figures
apart (``build/check_implementation``, ``_eco1``, ``_compact``).
