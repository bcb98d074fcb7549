=================================
Mirissa-OQU integration notes
=================================

The GPU core carries eight copies of ``mirissa_oqu``, one in each raster
back-end, each with its own rasterizer, tile store, result stream and AHB
window. The unit is delivered as a flat ASAP7 hard macro with nine
register-file macros inside. These notes cover what the core needs to place,
connect, time and power it. The ports and their behaviour are in the
interface specification.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Final layout, macros included
   * - LEF
     - Abstract with the outline, pins, M1 to M7 obstructed, and the M9
       supply pins
   * - Liberty
     - Timing model at SS (0.63 V, 100 C) and at FF, one file per corner
   * - Netlist
     - Final Verilog netlist, scan stitched
   * - SPEF
     - Extracted parasitics of the final layout
   * - SDC
     - The unit's constraints for the ``func`` and ``shift`` modes

Each Liberty view is written in a session of its own, because a session
with several corners loaded gives the fast view the slow clock to output and
hides hold misses at the core. The views are written from an SDC without a
driving cell on the clock ports, so that the clock arrival in the model is
the unit's own. Every figure that rests on the register files' typical-only
models (macro timing derated by 10%, the 2 mW per SRAM, the drop figures
below) is an estimate.

``make views`` writes all of them into build/views from the final database.
The SDC files read the port-budget helper of the sign-off installation
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so a core flow without
it must replace those lines with the unit's mean clock arrival.

Outline and pins
================

The outline is a 1.6:1 rectangle sized from the synthesized area. At the
first placement the die is 148.842 by 93.026 um, and it will follow the
final netlist's area. Signals use M1 to M7 only. M8 and M9 inside the outline carry the unit's power mesh,
so the core routes no signal across the unit.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - West
     - ``wi_``, ``pl_`` (the rasterizer side)
   * - South
     - ``ts_ld_``, ``ts_st_`` (the tile store)
   * - East
     - ``res_`` (upper half), ``ahb_``, ``hclk``, ``hresetn`` (lower
       half)
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The copies may be mirrored about the vertical axis to bring the west edge
next to the rasterizer. They are placed on track with ``place_macro``.

Clocks and resets
=================

``clk`` (943 ps) and ``hclk`` (2.5 ns) are asynchronous, and the unit
handles the crossing itself. The core's ``clk`` tree balances to the clock
latency in the Liberty views. Hold across the boundary should be checked
in flat timing as well, where a hard macro's flops can read several
picoseconds worse than in the macro's own run.

Each clock must run while its reset is low. ``rst_n`` may be asserted at
any time, since it is synchronized inside, and must stay low for 3 ``clk``
edges. ``hresetn`` is released on an ``hclk`` edge, as AHB requires, and
must stay low for 3 ``hclk`` edges to take effect and high for 3 edges
between low periods. The two resets need no order. Either may be applied
alone, and the interface specification lists what each does. After
``rst_n`` the unit clears its query table, then raises ``wi_ready`` and
``pl_ready``. Until then the AHB slave answers with ERROR.

Port timing
===========

The unit's constraints take the following outside delays, counted from the
mean clock arrival at the unit's port registers, with a BUFx4 driver and a
10 fF load. The core must deliver them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside (ps)
     - Neighbour
   * - ``wi_``, ``pl_``
     - 380
     - Rasterizer, adjacent
   * - ``res_``
     - 420
     - Result consumer
   * - ``ts_``
     - 470
     - Tile store
   * - ``ahb_``
     - 1,250 of 2,500
     - Fabric

AHB window
==========

Each copy decodes ``ahb_haddr[11:0]`` and needs a 4 KiB window of its own.
The core's decoder drives ``ahb_hsel`` for the window and passes the bus
``ahb_hready``. Only word transfers are accepted, and every transfer has
wait states while it crosses into ``clk``. The registers and the query
table are at offsets 0x000 to 0x014 and 0x800 to 0x9FC of the window.

Scan
====

``scan_en`` selects shift in both clock domains. In the ``shift`` mode both
clocks run at 10 ns (100 MHz). The 16 chains enter on ``scan_in[15:0]`` and
leave on ``scan_out[15:0]``. Chains 0 to 14 are on ``clk`` and chain 15 on
``hclk``, since no chain mixes the clocks. At the first placement they hold
372 or 373 flops and 94 flops. The kit's scan flop has only an inverted
output, so data is inverted along a chain, once per flop. The flow writes
the chain order for each build. In functional operation ``scan_en`` is tied low.

Power
=====

``VDD`` and ``VSS`` are pins on M9 across the unit, and the core's grid
connects to them from above. The unit draws about 44 mA per rail at 0.7 V
(estimate, 18 mW of SRAMs at 2 mW each and about 13 mW for 50,000 cells of
logic, which is an upper figure for the 35,752 placed). The
measured power from the workload is in the run records.

The unit's static drop limit is 3% per rail, measured with its own M9 pins
as the sources. The drops of the unit and of the core's grid down to those
pins add, so the core must budget its own share from the rail budget less
the unit's figure. Our estimate of the unit's own drop is about 8 mV, 1.1%
of 0.7 V. If the core works to the same 3% in total, its grid may drop
about 1.9% down to our pins. The measured figure, which replaces the
estimate, is in the run records.
