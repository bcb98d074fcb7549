=================================
Mirissa-OQU integration notes
=================================

The GPU core carries eight copies of ``mirissa_oqu``, one in each raster
back-end, each with its own rasterizer, tile store, result stream and AHB
window. The unit is a flat ASAP7 hard macro with nine register-file macros
inside, closed at 943 ps on ``clk`` and 2.5 ns on ``hclk``. These notes give
what the core needs to place, connect, time and power it. The ports and
their behaviour are in the interface specification.

Measured figures sit in tables with a column or row naming the run that
gave them. They all come from the release build, a clean clone built with
``make final``, ``make views`` and ``make signoff``, with the flow at
``13a0040`` (scan order by clock leaf and clock trim on) and sign-off at
``5bb44ec``. Section Refreshing the figures says where each table was
taken from.

Views
=====

``make views`` writes the views from the database named by ``RESULTS`` in
the Makefile into build/views. The abstract and the two timing models are
also committed under views/, and sign-off compares the committed copies
with the rebuilt ones. The layout, netlist and parasitics stay build
products.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - File
     - Committed
     - Contents
   * - ``mirissa_oqu.gds``
     - no
     - Final layout, register files included
   * - ``mirissa_oqu.lef``
     - views/
     - Abstract with the outline, signal pins, M9 supply pins and
       obstructions
   * - ``mirissa_oqu_ss.lib``, ``mirissa_oqu_ff.lib``
     - views/
     - Timing models at SS (0.63 V, 100 C) and FF, one file per corner
   * - ``mirissa_oqu.v``
     - no
     - Final netlist, scan stitched, without taps and fill
   * - ``mirissa_oqu_ss.spef``, ``mirissa_oqu_ff.spef``
     - no
     - Parasitics of the final layout for the slow and fast RC corners
   * - ``func.sdc``, ``shift.sdc``, ``flow.sdc``
     - no
     - The unit's constraints for the two modes, and the file both read

The ASAP7 platform has one set of extraction rules, so there is one RC
corner. The two SPEF files are the same extraction (the flow's final
report with the platform's rules) under two names, so that a core flow
that expects a file per corner can read them. Sign-off extracts afresh with the same rules and the
same via resistances and writes one file for each of SS, TT and FF. On the
release build those files agree with ours in every resistance and
capacitance, and differ only in the date, the hierarchy divider and the
escaping of names.

Each timing model is written in an OpenROAD session of its own, because
with several corners loaded the fast view gets the slow clock to output.
The models are written from ``flow/views/views.sdc``, which is the
functional SDC with no driving cell on ``clk`` and ``hclk``, since
``write_timing_model`` adds a clock port's driver to every arc. Each model
starts with a line naming the database it came from and a line giving the
unit's mean register arrival on both clocks at its corner, which the port
budgets count from (section Clocks and port timing).

The SDC files read the port-budget helper of the sign-off installation
(``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). A core flow without it
must replace those lines with the outside delays counted from the mean
arrival given below.

``make views-check`` reads the views back on a scratch top (section
Read-back check).

Outline, pins and blockages
===========================

The outline is fixed by the RTL-freeze floorplan. Each interface sits on
the edge that faces its neighbour, and no pin is above M6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Die (outline in the LEF)
     - 150.749 x 94.218 um
     - RTL-freeze floorplan
   * - Signal pins
     - 694
     - interface
   * - Signal routing inside
     - M2 to M7
     - flow settings

.. list-table::
   :header-rows: 1
   :widths: 12 36 12 16 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um), release build
   * - West
     - ``wi_`` (74), ``pl_`` (137)
     - 211
     - M4, M6
     - y 1.9 to 89.7
   * - South
     - ``ts_ld_`` (131), ``ts_st_`` (131)
     - 262
     - M5
     - x 70.3 to 147.2
   * - East, upper half
     - ``res_`` (98)
     - 98
     - M4, M6
     - y 54.3 to 81.3
   * - East, lower half
     - ``ahb_`` (86), ``hclk``, ``hresetn``
     - 88
     - M4 (``ahb_``), M6
     - y 0.8 to 47.1
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (16), ``scan_out`` (16)
     - 35
     - M5
     - x 15.0 to 146.4

The LEF obstructs M1 to M8, and the threshold-voltage layers, over the
whole outline, so the core routes nothing across the unit below M9. M9
holds only the unit's supply pins, and ``make views`` checks that before it
leaves M9 open outside them (section Power). The copies may be mirrored about the vertical axis to bring the west edge next
to the rasterizer. They are placed on track with ``place_macro``. Note that
mirroring also moves the supply pins, so the core's grid over each copy
follows that copy's orientation.

Power
=====

``VDD`` and ``VSS`` are the unit's only supply pins. Each is seven
vertical M9 straps across the full height, as the release build's LEF
places them below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value (unmirrored, lower left of the outline)
   * - Strap width and pitch
     - 1.6 um, 21.6 um
   * - ``VDD`` straps, left edge x
     - 10.656 + 21.6 k um, k = 0 to 6
   * - ``VSS`` straps, left edge x
     - 8.056 + 21.6 k um, k = 0 to 6
   * - Strap extent in y
     - 2.151 to 91.809 um

M9 is the top routing layer below Pad, so the core joins the pins from
Pad through V9, with a macro grid over each copy that connects M9 to Pad
straps. pdngen drops core M9 straps that would lie on our pins, but it
runs them over the unit between the pins, because the abstract leaves M9
open. The core's M8 straps must end at the outline. Both points were tried
with pdngen on a scratch top with one copy.

The static drop limit is 3% of 0.7 V per rail. Sign-off measures the
unit's own drop with every M9 pin shape taken as an ideal source, so it is
the drop from the unit's pins to its cells. A parent level adds the drop of
its own grid down to those pins. If the core works to the same 3% in all,
it keeps its own grid's drop at each copy's pins within what is left.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Value
     - Run
   * - Own drop, ``VDD``
     - 2.22%, 15.5 mV
     - release build, sign-off ``5bb44ec``
   * - Own drop, ``VSS``
     - 2.25%, 15.8 mV
     - release build, sign-off ``5bb44ec``
   * - Left to the core of a 3% total
     - 0.75%, 5.2 mV
     - release build, 21 mV less the worse rail
   * - Power on the workload at TT
     - 81.7 mW
     - release build, sign-off ``5bb44ec``
   * - of which the register files
     - 70.6 mW (estimate)
     - release build, sign-off ``5bb44ec``
   * - of which logic, clock tree included
     - 11.1 mW
     - release build, sign-off ``5bb44ec``
   * - Leakage at TT
     - 1.3 mW
     - release build, sign-off ``5bb44ec``
   * - Supply current at 0.7 V
     - 117 mA
     - release build, power / 0.7 V

The workload is the testbench run ``test=workload`` on the final netlist
with ``clk`` at 943 ps and ``hclk`` at 2.5 ns. Each register file counts
as its Liberty power plus the 2 mW that the specification's limits add, so
the power, the drop and the current all rest on that estimate (section
Register files).

Clocks and port timing
======================

``clk`` and ``hclk`` are asynchronous, and the unit handles the crossing
itself. The port budgets of the specification (section Timing, Ports)
count from the mean arrival of each clock at the unit's registers, not
from its clock pin. The core's tree must therefore reach a copy's
``clk`` pin earlier than its own registers that talk to that copy, by
the unit's mean arrival from the pin in the table below. For example,
``wi_data`` has its 380 ps from the edge at the rasterizer's registers,
and that edge must come one mean arrival after the edge at the unit's
pin.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 26 28

   * - Clock
     - Corner
     - Mean arrival from the pin (ps)
     - Earliest to latest clock pin inside (ps)
     - Mean with a BUFx4 at the port (ps)
   * - ``clk``
     - SS
     - 267.3
     - 209.4 to 307.4
     - 293.4
   * - ``clk``
     - FF
     - 167.9
     - 127.9 to 192.5
     - 177.5
   * - ``hclk``
     - SS
     - 62.4
     - 56.7 to 68.2
     - 76.5
   * - ``hclk``
     - FF
     - 39.4
     - 35.0 to 43.9
     - 45.7
   * - Run
     -
     - release build, ``make views`` (flow ``13a0040``)
     - release build, the models' clock tree arcs
     - release build, sign-off ``5bb44ec``

The mean arrival from the pin is the figure the core balances to. It is
printed by ``make views`` and stands in the second line of each timing
model. The core checks its balance at SS and at FF, since our tree and
its own need not scale alike between the corners. The last column is sign-off's figure, which includes the driver that the SDC
puts on the clock port. The earliest clock pins in the models are those of
the register files, which are clocked ahead of the registers on purpose.
The clock gates inside arrive earlier still, but the models' tree arcs
leave them out.

The outside delays, with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load,
are those of the specification:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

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
   * - ``ahb_``, ``hresetn``
     - 1,250 of 2,500
     - Fabric
   * - ``scan_in``, ``scan_out`` in ``func``
     - 471 (half of ``clk``)
     - Test controller
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 5,000 (half of 10 ns)
     - Test controller, other ports as in ``func``
   * - minimum, every port
     - 0
     -

The slack against those budgets, as the views give it on the scratch top
and as the unit's own layout gives it, is below. Setup is at SS and hold
at FF, both in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Setup, views
     - Setup, layout
     - Hold, views
     - Hold, layout
   * - Work items in, out
     - 134.1, 287.5
     - 137.1, 320.9
     - 30.2, 100.6
     - 13.6, 81.4
   * - Plane records in, out
     - 260.9, 263.8
     - 252.6, 297.5
     - 32.2, 116.0
     - 14.5, 97.2
   * - Tile depth load in, out
     - 138.5, 261.4
     - 117.8, 295.1
     - 26.8, 70.4
     - 13.8, 55.2
   * - Tile depth store in, out
     - 101.4, 244.5
     - 71.8, 279.6
     - 35.8, 65.6
     - 22.0, 49.1
   * - Results in, out
     - 55.9, 228.1
     - 26.3, 261.9
     - 33.1, 59.4
     - 17.8, 44.4
   * - AHB in, out
     - 957.1, 963.9
     - 952.4, 993.0
     - 16.1, 67.4
     - 9.8, 54.1
   * - Scan in, out
     - 254.7, 187.5
     - 231.9, 223.9
     - 19.1, 62.9
     - 13.2, 47.6
   * - Run
     - release build, ``make views-check`` (flow ``13a0040``)
     -
     -
     -

Every group meets its budget, in the views and in the layout. The two columns differ for
reasons the core must allow for:

* ``write_timing_model`` leaves the SDC's on-chip variation derates out,
  and it writes one clock-to-output table per arc, from the latest path.
  The views therefore read input setup up to 30 ps better than the layout,
  and hold at FF up to 18 ps better on inputs and 19 ps on outputs. The
  work item inputs are the exception, where the views read setup 3 ps
  worse. The core should either time the boundary flat (the netlist and
  SPEF views serve for that) or keep that hold margin on the unit's ports.
* The core's own 5% derate lands on the models' clock-to-output arcs,
  which makes output setup read up to 36 ps worse than the layout. That is
  on the safe side, and the views carry no derate of their own for it to
  double.
* ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``, which a
  timing model cannot carry. Its figure from the views (834.4 ps of slack
  at SS, against 599.5 ps in the layout) means nothing, and the unit's own
  sign-off holds the bound.

Hold inside a hardened block can also read a few picoseconds worse in flat
timing than in the block's own run, so flat timing at the core is the
final word on the boundary.

Resets
======

Both resets are active low and act on clock edges, so each clock must run
while its reset is low. The two resets need no order, and either may be
applied alone. The interface specification, section Initialization and
resets, lists what each does.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - ``rst_n`` (``clk`` domain)
     - ``hresetn`` (``hclk`` domain)
   * - Assertion
     - At any time, synchronized inside by two flops
     - From an ``hclk`` register, within the AHB budget
   * - Minimum low pulse
     - Low across 3 rising edges of ``clk``. A shorter pulse resets the
       whole domain or nothing.
     - Low across 3 consecutive rising edges of ``hclk``. Pulses of 1 or
       2 edges are ignored.
   * - Minimum high between pulses
     -
     - 3 rising edges of ``hclk``
   * - After release
     - The query table is cleared in 64 ``clk`` cycles, then ``wi_ready``
       and ``pl_ready`` rise, within 100 ``clk`` cycles of ``rst_n``
       rising
     - A transfer whose address phase is in the first ``hclk`` cycle is
       served
   * - AHB meanwhile
     - Transfers get ERROR until the ``clk`` domain has initialized
     - Slave idle, ``ahb_hreadyout`` high

A power-on sequence for a copy is therefore to start both clocks, hold
both resets low for at least 3 edges of each clock, release them, and wait
until ``wi_ready`` is high before sending work.

AHB window
==========

Each copy decodes ``ahb_haddr[11:0]`` and needs a 4 KiB window of its own.
The core's decoder drives ``ahb_hsel`` for the window and passes the bus
``ahb_hready``. Only word transfers are accepted, and every transfer has
wait states while it crosses into ``clk``. The registers and the query
table are at offsets 0x000 to 0x014 and 0x800 to 0x9FC of the window.

Scan
====

``scan_en`` high selects shift in both clock domains, and it is tied low in
functional operation. In the ``shift`` mode both clocks run at 10 ns
(100 MHz). Chain k enters on ``scan_in[k]`` and leaves on ``scan_out[k]``.
No chain mixes the clocks, so chains 0 to 14 shift on ``clk`` and chain 15
on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Length (flops), release build (flow ``13a0040``)
   * - 0, 3
     - ``clk``
     - 401
   * - 1, 4, 5, 9, 11, 13
     - ``clk``
     - 400
   * - 6, 8, 10, 12, 14
     - ``clk``
     - 399
   * - 2, 7
     - ``clk``
     - 398
   * - 15
     - ``hclk``
     - 94
   * - all
     -
     - 6,087

The kit's scan flop has only an
inverted output, and every chain is a plain run of flops with ``scan_out``
driven from the last one's ``QN``. A bit shifted into a chain of N flops
therefore lands in flop j (counted from 1 at ``scan_in``) inverted j - 1
times, and a bit captured in flop j leaves on ``scan_out`` inverted
N - j + 1 times. For example, chain 15 passes a pattern straight through
after 94 shifts, and chain 0 returns it inverted after 401. The flow
writes the chain order, from ``scan_in`` to ``scan_out``, to
``scan_chains.txt`` beside each database, and the lengths follow the
final netlist.

Register files
==============

The kit gives the register files (``fakeregfile_128x64`` and
``fakeregfile_64x64``) a typical view only. The unit's SDC derates their
cells by 10% early and late, and the same view serves SS and FF. Every
figure that rests on them is an estimate: the timing of every path that
starts or ends at a register file, and therefore part of the timing
models' internal arcs, the register files' power and with it the
unit's power, supply current and drop. Their clock pins are clocked ahead
of the registers, and they appear among the earliest clock pins in the
table of section Clocks and port timing.

Read-back check
===============

``make views-check`` builds a scratch top (``scripts/views/views_top.v``)
in build/views_check that instantiates the unit from its LEF and Liberty
with every port brought out. A buffer on each clock, whose delay is set to
the model's mean arrival, clocks one core register, so that the unit's SDC
counts the outside delays from the same point as in the unit's own run.
For SS and FF, in ``func`` and in ``shift``, the check

* compares the ports of the LEF and of the Liberty,
* reads the unit's SDC and fails on any warning,
* times the worst path into and out of each interface group of the
  interface specification, and fails where there is none or where its
  slack is negative.

It then times the same groups on the unit's own layout for the table
above. A Liberty with ``res_ready`` removed fails with ``LEF only:
res_ready``, and an SDC that names a missing port fails on the warning.

Refreshing the figures
======================

The figures of this release come from one build. A clean clone at
``5bb44ec`` ran ``make final``, ``make views`` and ``make signoff``, with
the flow's settings and scripts as they stood at ``13a0040``, where scan
order by clock leaf and clock trim were switched on. The build has 40,917
placed cells, and its sign-off run passed. The tables were taken from it as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Table
     - Source in the release build
   * - Pin spans, supply straps
     - Pin shapes of the abstract (``build/views/mirissa_oqu.lef``),
       checked against the block pins of ``6_final.odb`` with ``odb`` in
       ``openroad -python``. Spans run between pin centres.
   * - Drop and power
     - ``report.json`` of the sign-off run (``ir_drop_pct``,
       ``ir_drop_mv``, ``power_mw``, ``macro_power_mw``,
       ``leakage_power_mw``), and the worst-case drop of each rail in its
       ``ir/VDD.log`` and ``ir/VSS.log``
   * - Clock arrivals
     - Second line of each timing model, its ``min_clock_tree_path`` and
       ``max_clock_tree_path`` arcs (rise), and ``clock_arrival_clk_func_SS_ns``
       and the other ``func`` arrivals in ``report.json``
   * - Port slack
     - ``make views-check`` on the build's views and database, below
   * - Scan chain lengths
     - ``scan_chains.txt`` beside the ECO database. The final netlist has
       the same 6,087 scan flops.
   * - Extraction (section Views)
     - Sign-off's SS, TT and FF files against ``6_final.spef``, compared
       line by line after the names were mapped back

The read-back ran in a working tree whose scripts match ``5bb44ec``,
pointed at the clone's database and views, into a folder of its own
(``RELEASE`` is the clone)::

    make views-check RESULTS=$RELEASE/build/flow/results/asap7/mirissa_oqu/eco \
        VIEWS=$RELEASE/build/views VIEWS_CHECK=build/views_check_release

All four runs (SS and FF, ``func`` and ``shift``) passed.

A later build is refreshed from the same files. Once the ECO stage has
written the final database::

    make views
    cp build/views/mirissa_oqu.lef build/views/mirissa_oqu_*.lib views/
    make views-check
