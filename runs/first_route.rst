=============
First route
=============

The first pass of the full design to GDS, RTL at ``93d0616`` (16 credits),
with ``make -f flow/flow.mk place``, ``cts``, ``grt`` and ``final`` at 8
threads from a clean build folder, then a whole sign-off run on the final
database. The database of every stage is kept under
``build/flow/results/asap7/mirissa_oqu/base``.

.. image:: first_route.png
   :width: 100%

Cells are grey, scan flops and clock gates darker, macros blue with their
pin edge red, and the routed clock nets green. The picture was drawn with
``flow/scripts/layout_image.py`` from ``6_final.odb``.

Placement for CI
================

CI now stops at detailed placement (``3_5_place_dp.odb``). Timing-driven
placement and repair insert buffers that are on no supply net, and the
first sign-off check of the grid on the global placement said so::

    3192 supply pins are on no net of their kind (global_connect ties cells
    that were added late): u_count/place3551/VDD, u_count/place3551/VSS, ...

``flow/scripts/supply_connect.tcl`` runs ``global_connect`` after global
placement, resizing, detailed placement and global routing, and
``post_cts.tcl`` does the same after its repair. The rules of ``pdn.tcl``
are kept in the database, so the bare command is enough. On the new
detailed placement::

    PASS  placement    4 of 4 items passed, 6 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  macros       11 of 11 items passed, 33 s

The floorplan check passes on the same database. From a clean folder to
``3_5_place_dp.odb`` the steps took 9.5 minutes: synthesis 1.6, floorplan,
macros, taps and grid 1.6, placement without pins 0.5, pins 0.2, global
placement 2.8, resizing 1.6 and detailed placement 1.4.

Scan chain ends
===============

The four-state reset check on the earlier placed netlist found 10 of the
16 ``scan_out`` bits unknown after reset::

    ERROR 21.000 ns: scan_out unknown (1xxxxxx111111xxx)

Each chain ended wherever its serpentine ended, mostly on a datapath flop
without reset. ``scan_stitch.tcl`` now ends every chain on a free-running
flop with a synchronous reset (the physical design document gives the
rule). Chains 0, 3 and 4 have no such flop in their strip and take the
nearest from a neighbour::

    Scan chain 0 ends on u_plane_setup/record_valid$_SDFF_PN0_ from strip 2
    Scan chain 3 ends on u_count/count_valid$_SDFF_PN0_ from strip 7
    Scan chain 4 ends on u_regs/stall_count\[2\]$_SDFFE_PN0P_ from strip 7

On the netlist of the new detailed placement both checks pass::

    make -f scripts/xcheck/xcheck.mk xcheck NETLIST=.../3_5_place_dp.v   XCHECK PASS
    make -f scripts/scan/scan.mk scan-flush SCAN_DB=.../3_5_place_dp.odb
    569 shift cycles at 10.0 ns, 0 chains failed                          SCAN PASS

Clock tree
==========

The earlier trial reported 275 ps of skew on ``clk``. Reading that tree
arrival by arrival showed two causes, neither of them the gated branches'
balance as such. First, ``report_clock_skew`` pairs a register with the
clock pin of a clock gate whose enable it drives, and a gate sits upstream
of its own branch, so that figure includes the gate and its branch (100 to
180 ps). On this run it names exactly such a pair::

     344.66 source latency u_depth_test/evaluate_valid$_SDFF_PN0_/CLK ^
    -162.66 target latency u_depth_test/u_clamp_gate.u_cell/CLK ^
    ...
     209.99 setup skew

Second, the rule that hung each register file two levels above its nearest
leaf reached the root net for some macros and a delay chain for others, so
they were clocked between 97 and 348 ps, up to 280 ps ahead of the flops.
The registers themselves spread over 136 ps on that trial.

Tree builder settings were compared on this placement with a side script
that builds the tree alone and measures every sink at SS (estimated wires,
before repair):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setting
     - Gated sinks (ps)
     - Free sinks (ps)
     - Spread (ps)
   * - Stock (``-sink_clustering_enable``)
     - 301 to 384
     - 316 to 375
     - 83
   * - ``-balance_levels``
     - 301 to 384
     - 316 to 375
     - 83
   * - Gate clusters at most 20 um across
     - 291 to 372
     - 293 to 353
     - 82
   * - At most one gate a cluster
     - crashed
     -
     -

The tree builder's own balancing already puts the gated and free sinks
together within about 80 ps. ``-balance_levels`` changed nothing and a
cluster of one gate crashed the tool, so the flow keeps the 20 um clusters
for their 15 ps of lower insertion. The register files now hang at a
chosen arrival, 60 ps at SS ahead of the median register (the clock tree
plan in the physical design document), and came out as planned::

    Clock tree: median register arrival 340.9 ps, macro target 280.9 ps
    Clock tree: u_depth_test/g_macro\[0\].u_depth/u_macro on clknet_leaf_6_clk,
        arrival 285.1 ps, 55.8 ps ahead of the median register
    ...
    Clock tree: u_query_table/u_table/u_macro on delaynet_2_clk, arrival
        295.0 ps, 45.9 ps ahead of the median register

Repair after the tree then found::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 2858 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4241 hold buffers.
    worst slack max 57.97
    worst slack min 8.62

None of the hold buffers ends on a register file input. Of the 4,006
buffers named ``hold*``, the last ones of 2,047 chains drive a scan input,
378 a flop's data input and 690 other logic. Chains are stitched by
location before the tree exists, so neighbours on a chain often sit on
different gated branches and their ``QN`` to ``SI`` hop has no logic to
absorb the difference. That, not the tree's spread, is now the main cost
of hold.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Trial (``af786eb``)
     - This run
   * - Register insertion at SS
     - 293 to 429 ps
     - 293 to 379 ps
   * - Register files ahead of the median register, SS
     - about 30 to 280 ps
     - 46 to 57 ps
   * - ``report_clock_skew`` on ``clk``
     - 275 ps
     - 210 ps (a gating check)
   * - Hold buffers after the tree
     - 4,674
     - 4,241
   * - Hold buffers on a register file input
     - 0
     - 0

Global route
============

Global routing had no overflow at 23.2% of the resources (M2 42.7%, M3
34.3%, M4 26.0%, M5 10.2%, M6 16.4%, M7 0.7%). Its repair added 193 hold
buffers and no setup buffer. The worst slack at global route was 9.9 ps
for setup at SS (a ``res_ready`` path into the result FIFO) and 9.7 ps
for hold at FF, with no violation at either corner.

Detailed route and final
========================

Detailed routing needed six rounds and ended clean::

    [INFO DRT-0199]   Number of violations = 14436.     (first round)
    [INFO DRT-0199]   Number of violations = 1662.
    [INFO DRT-0199]   Number of violations = 1038.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It took 58 minutes of the 79 that the whole flow took from a clean folder
(tree 3.2, global route 5.2, fill and final report 3.2). Half an hour of it
went on the first two rounds, whose markers were mostly end-of-line
keep-out, spacing and shorts on M2 and M3 (4,062 of the first round's
14,436 were end-of-line keep-out on M2). The final report with the flow's extraction gave:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Value
     - Note
   * - Setup, worst slack at SS
     - +15.2 ps
     - ``res_ready`` into the result FIFO, 420 ps outside
   * - Hold, worst slack at FF
     - -0.02 ps
     - one path, a tile port register into lane 12, flow's extraction
   * - Instances
     - 44,899
     - without 39,711 fill cells; 2,260 taps, 6,087 flops, 122 gates
   * - Hold and repair buffers
     - 6,030 (461 um²)
     - 4,161 of them named as hold buffers
   * - Clock buffers and inverters
     - 908 and 331
     -
   * - Cell and macro area
     - 8,358.5 um²
     - 64.8% of the 12,890.4 um² core, 56.2% at the floorplan
   * - SLVT share
     - 17.7%
     - 7,558 of 42,630 cells, taps and fill aside
   * - Wire length
     - 241,795 um
     - M2 60.3k, M3 85.2k, M4 57.1k, M5 18.0k, M6 21.6k, M7 1.0k
   * - Die and core
     - 150.749 x 94.218 um, 143.802 x 89.640 um
     - 1.600:1 and 1.604:1
   * - Static drop, flow's own
     - 35.7 mV on VDD, 21.3 mV on VSS
     - fed at every M9 strap, with ORFS's default activity

The project's own checks on the final database passed::

    openroad -python scripts/check_implementation.py .../6_final.odb --spef .../6_final.spef
    INFO  clk at SS: 5993 registers, insertion 260.8 to 354.0 ps, median 314.4 ps
    PASS  register skew at SS at most 120 ps: 93.2 ps
    PASS  macros clocked 20 to 150 ps ahead of the median register at SS: leads 43.0 to 57.0 ps
    INFO  clk at FF: 5993 registers, insertion 155.3 to 208.3 ps, median 189.1 ps
    PASS  register skew at FF at most 75 ps: 53.0 ps
    PASS  macros clocked 10 to 100 ps ahead of the median register at FF: leads 16.2 to 37.8 ps
    IMPLEMENTATION CHECK PASS (0 failed)

It failed as it should with ``--break slvt`` (42.5%), ``--break pin``
(``wi_data[0]`` on the east edge) and ``--break macro`` (a macro 5 ps
behind the median register). On ``6_final.v`` the four-state reset check
and the scan flush passed as well (``XCHECK PASS``, ``SCAN PASS``, 16
chains of 94 to 401 flops).

Sign-off
========

``signoff run signoff/mirissa_oqu.toml -j 8 --out build/signoff/full`` on
the final database took 22 minutes::

    SIGNOFF FAIL mirissa_oqu (not signed off): 23 passed; failed: structure,
    crossings, ir, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Timing passed in both modes at both corners with the sign-off extraction
(``setup_slack_ns=0.015735 hold_slack_ns=0.002364``), and so did placement,
grid, macros, routing, DRC (18,516 markers in 17 rules that stock blocks
break too), LVS, equivalence, the RTL comparison, gate-level simulation,
the bench on the final netlist (hazard run at 1,000 blocks per 1,000 cycles
with no stall), coverage, mutants and power (81.7 mW). The failures:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Check
     - Figure
     - Cause and fix
   * - ir
     - VDD 5.93% (41.5 mV), VSS 3.60% (25.2 mV), limit 3%, both at the
       query table's centre (143.068, 46.32)
     - Each macro's 2 mW enters at its centre and reaches the grid along
       its own M4 bars, between the one or two M5 straps that cross it.
       The query table, at the east edge, drops 41.5 mV where the depth
       macros drop 15 to 19 mV and the worst standard cell 15.4 mV. The
       macro grid in ``pdn.tcl`` needs M5 straps of its own at a fine
       pitch over every macro, which means a run from the floorplan.
   * - clocks
     - clock pin slew at TT 152.4 ps, limit 60, on 25 of 6,087 pins
       (``u_depth_test/clamp_function[0]`` and its neighbours)
     - The leaf buffer of ``u_depth_test/clamp_clk`` stands at (69, 50) and
       drives 16 flops spread over x 8 to 56 um and y 2 to 18 um, on
       139 um of wire. The tree builder's clusters of this small gated
       branch need a diameter limit (``-sink_clustering_max_diameter``) so
       that each leaf stands among its sinks.
   * - electrical
     - slew at SS 0.326 ns, limit 0.32, on 7 ``SE`` pins (the ``scan_en``
       tree into ``u_query_table/g_queue[*].place_count[0]``), in both modes
     - Repair met the limit against the flow's extraction with no margin.
       ``SLEW_MARGIN`` (10%) for repair at placement and global route.
   * - structure
     - 3 unread inputs: ``ahb_haddr[0]``, ``ahb_haddr[1]``, ``ahb_htrans[0]``
     - The slave takes word accesses and treats sequential and
       non-sequential transfers alike. They need an ``[[allow]]`` entry
       with that reason in the sign-off configuration.
   * - crossings
     - 85 crossings with no ``[[crossing]]`` entry
     - The configuration lists none yet. The drafts in
       ``crossings/unlisted.toml`` of the run give the synchronizers, the
       reset, the handshake's held address, data and write strobe, and
       ``u_regs.error`` and ``u_regs.read_data`` into the ``hclk`` side,
       whose scheme the configuration must state with a reason.
   * - record
     - ``runs/signoff.csv has no row for mirissa_oqu``
     - The configuration has not been run with ``--record`` yet.

The last three are entries of the sign-off configuration, not of the
layout. The configuration gained the ``[[allow]]`` and ``[[crossing]]``
entries after this run (``5e774ee``), so structure and crossings should pass
on the next one. The run's logs are in ``build/signoff/full``.

Not checked
===========

Fast-corner hold in the flow's own final report was -0.02 ps on one path
(sign-off's extraction gives +2.4 ps). The register files' timing and
power rest on typical-only views, so every macro figure here is an
estimate. The chains were not reordered after the tree, so about 2,000 hold
buffers sit on scan paths. The floorplan figures in the physical design
document are still those of the first placement; this run's die and core
are 2.6% larger in area because the 16-credit RTL is.
