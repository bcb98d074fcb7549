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
``make signoff`` (which makes the flow, the views and their read-back
first), with the flow at ``13a0040`` (scan order by clock leaf and clock
trim on). The database of release 1.0.1 is the same as that of release
1.0, since no flow setting or script has changed since, and the views and
their checks are those of release 1.0.1. Section Refreshing the figures
says where each table was taken from.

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
   * - ``mirissa_oqu_func.sdc``, ``mirissa_oqu_shift.sdc``
     - views/
     - The unit's constraints for the two modes, standing alone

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
starts with a line naming the database it came from, a line giving the
unit's mean register arrival on both clocks at its corner, which the port
budgets count from (section Clocks and port timing), and a note on how it
carries the unit's on-chip variation.

``write_timing_model`` sets the SDC's derates aside while it times, and it
writes one clock-to-output table per output, from the latest path. We
therefore time every arc of the raw model again on the layout, with the
derates, in the same session (``flow/views/model_ocv.tcl``), and move its
values by the difference:

* An input's setup and hold check holds the derated margin, without the
  delay of the SDC's input driver into the pin, which the core adds
  itself. ``rst_n``'s check leaves out the capture clock's latency, as its
  ``set_max_delay -ignore_clock_latency`` bound does.
* An output's table reads the late derated clock-to-output at the pin's
  capacitance plus the 10 fF load of the SDC.
* A second timing group on every output, with ``sdf_cond
  "early_clock_to_output"``, carries the early derated clock-to-output.
  OpenSTA takes the larger of the two arcs for late paths and the smaller
  for early ones. The condition only keeps OpenSTA from merging the two
  groups, and another timer may read it differently.

The session stops if its own timing without derates does not give back a
value of the raw model to 0.01 ps. The model has no combinational arc
from an input to an output. The clock tree arcs (``min_clock_tree_path``
and ``max_clock_tree_path``), which a core's tree builder reads as the
unit's insertion delay, are left as written, without derates.

The two SDC files stand alone: they source nothing and need no procedure
of ours or of the sign-off installation. They carry the clocks,
uncertainty, derates, case analysis, exceptions with their comments, the
input driver and the output load of the unit's own constraints, and the
outside delays as plain numbers. The core sets one variable before it
reads either file::

    set mirissa_oqu_corner ss    ;# or ff
    read_sdc views/mirissa_oqu_func.sdc

Each outside delay is the specification's budget counted from the clock
arrival at the register that the unit's own constraints count it from, the
one nearest the mean register arrival, early for ``-min`` and late for
``-max``. An input delay is the budget plus that arrival and an output
delay the budget minus it. The file's header lists the four arrivals and
registers. ``clk`` and ``hclk`` get no driving cell, because the core's own
tree drives them, so the numbers count from an ideal edge at the unit's
clock pins, as in the timing models. The numbers follow the clock tree, so
``make views`` writes them again from every new database
(``flow/views/write_handoff_sdc.tcl``).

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
     - 137.1, 295.8
     - 137.1, 320.9
     - 13.6, 69.1
     - 13.6, 81.4
   * - Plane records in, out
     - 252.6, 271.3
     - 252.6, 297.5
     - 14.5, 84.1
     - 14.5, 97.2
   * - Tile depth load in, out
     - 117.8, 273.3
     - 117.8, 295.1
     - 13.8, 44.2
     - 13.8, 55.2
   * - Tile depth store in, out
     - 71.7, 257.0
     - 71.8, 279.6
     - 22.0, 38.4
     - 22.0, 49.1
   * - Results in, out
     - 26.3, 235.9
     - 26.3, 261.9
     - 17.8, 33.9
     - 17.8, 44.4
   * - AHB in, out
     - 952.4, 978.2
     - 952.4, 993.0
     - 9.8, 49.2
     - 9.8, 54.1
   * - Scan in, out
     - 231.9, 198.5
     - 231.9, 223.9
     - 13.2, 37.1
     - 13.2, 47.6
   * - Main reset (bound)
     - 599.5
     - 599.5
     -
     -
   * - Run
     - release build, ``make views-check``
     -
     -
     -

Every group meets its budget, in the views and in the layout, and no
model reads better than the layout. In ``func`` the inputs read the same
to 0.1 ps at both corners. The outputs read worse, because the
core's own 5% derate lands on clock-to-output arcs that carry the unit's
derates already. At SS that costs 14.8 to 26.2 ps of setup and 8.7 to
22.1 ps of hold, and at FF 7.8 to 15.6 ps and 4.9 to 13.1 ps. The larger
figures belong to the longer arcs (``wi_ready`` at 501 ps gives 25.1 ps).
A core that derates only its own cells gets the layout's figures. The
models are written in ``func``, so in ``shift`` some groups read worse
still, by up to 111 ps on scan input setup against the 10 ns shift period.

Flat timing at a parent was measured with ``make parent-timing``, which
times the unit behind a core trunk and leaf buffer on each clock, with the
unit's SPEF stitched into the parent's port nets (runs/parent_timing.rst).
Hold at FF inside the unit reads +3.76 ps there, against +2.45 ps alone,
and +3.12 ps with a BUFx4 leaf and a 60 ps slew at the trunk. Single
endpoints lose up to 3.8 ps, all of them port registers that keep 5.3 ps
or more. Note that ``read_spef -path`` puts the unit's port nets' wire on
the nets inside the instance, where OpenSTA's delay calculator does not
look for it. Timed that way, hold inside the unit read -8.34 ps, without
a warning.

Resets
======

Both resets are active low and act on clock edges, so each clock must run
while its reset is low. While an AHB transfer is in progress, the AHB
crossing needs ``hclk``'s period to be more than 2 and less than 31 times
``clk``'s period (2.65 at the rated clocks, 943 ps and 2.5 ns). Either
clock may be stopped while no AHB transfer is in progress. The two resets
need no order, and either may be applied alone. The interface specification, section Initialization and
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
with every port brought out, and reads the hand-off SDC on it in a
session with the sign-off installation off the search path. For SS and
FF, in ``func`` and in ``shift``, the check

* compares the ports of the LEF and of the Liberty,
* reads the hand-off SDC and fails on any warning or error,
* times the worst path into and out of each interface group of the
  interface specification, and fails where there is none or where its
  slack is negative,
* times the same groups on the unit's final netlist and SPEF with the
  unit's own constraints (``scripts/views/flat_ports.tcl``), and fails
  where a model reads better than the layout by more than 1 ps or misses
  a check that the layout has.

It then times the unit's final netlist and SPEF twice in each mode and
corner, once with the hand-off SDC and the sign-off installation out of
reach and once with the unit's own constraints, and fails where an
interface group differs by more than 0.1 ps. All groups agree to 0.01 ps.

The check was seen to fail on bad input. The release 1.0 models fail 21
comparisons at SS and at FF in ``func`` (the first: work item input hold
at SS, 71.2 ps in the model against 39.4 ps in the layout). A Liberty
with ``res_ready`` removed fails with ``LEF only: res_ready``. A hand-off
SDC with a port renamed fails on the warning, one with a budget raised by
10 ps fails the 0.1 ps comparison of that group, and one that sources the
sign-off helper fails before it is read.

Compact macro (release 1.2)
===========================

Release 1.2 is the same unit with revision 2's function on a smaller die,
laid out again from synthesis. Ports, their behaviour and their edges are
those of the sections above, and so are the clocks, resets, scan chains
and port budgets. The core takes its views from views/compact. What
differs is listed here, measured on the second compact layout
(``make compact-final`` and ``make compact-checks`` at ``9453ab6``, views
committed at ``6c6af53``, record Compact second run).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact macro
     - Release 1.0.1
   * - Die (outline in the LEF)
     - 142.992 x 89.370 um
     - 150.749 x 94.218 um
   * - West pins (``wi_``, ``pl_``), M4 and M6
     - y 2.5 to 85.6 um
     - y 1.9 to 89.7 um
   * - South pins (``ts_ld_``, ``ts_st_``), M5
     - x 64.3 to 139.8 um
     - x 70.3 to 147.2 um
   * - East pins, ``res_``
     - y 60.3 to 82.4 um
     - y 54.3 to 81.3 um
   * - East pins, ``ahb_``, ``hclk``, ``hresetn``
     - y 0.8 to 44.7 um
     - y 0.8 to 47.1 um
   * - North pins (``clk``, ``rst_n``, scan), M5
     - x 15.1 to 138.7 um
     - x 15.0 to 146.4 um
   * - ``VDD`` straps on M9, left edge x
     - 7.956 + 21.6 k um, k = 0 to 6
     - 10.656 + 21.6 k um
   * - ``VSS`` straps on M9, left edge x
     - 5.356 + 21.6 k um, k = 0 to 6
     - 8.056 + 21.6 k um
   * - Strap width, extent in y
     - 1.6 um, 2.151 to 87.219 um
     - 1.6 um, 2.151 to 91.809 um

The spans are taken between pin centres from the committed LEF. Because
the M9 pairs start 2.7 um into the core rather than 5.4, the seventh pair
lies over the query table at the east edge. A core grid over a copy must
follow these positions, not the release's.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Value
     - Run
   * - Own drop, ``VDD``
     - 2.77%, 19.4 mV
     - sign-off at ``6c6af53``, development build
   * - Own drop, ``VSS``
     - 2.71%, 19.0 mV
     - same
   * - Left to the core of a 3% total
     - 0.23%, 1.6 mV
     - 21 mV less the worse rail
   * - Power on the workload at TT
     - 81.9 mW
     - same
   * - Leakage at TT
     - 1.3 mW
     - same
   * - Mean register arrival, ``clk``
     - 317.8 ps at SS, 197.2 ps at FF
     - timing models, second line
   * - ``clk`` clock tree arcs (min to max)
     - 257.9 to 363.9 ps at SS, 158.4 to 232.0 ps at FF
     - timing models
   * - ``hclk`` clock tree arcs (min to max)
     - 57.9 to 65.3 ps at SS, 35.8 to 41.5 ps at FF
     - timing models

The unit's own drop leaves the core much less of a 3% total than the
release did (0.75%), so a core that holds the whole path to 3% must feed
each compact copy from straps and bumps close to its M9 pins. The ``clk``
insertion is about 50 ps later at SS and 30 ps later at FF than the
release's (209.4 to 307.4 ps and 127.9 to 192.5 ps), and the core's tree
must allow for it when it balances the copies against its own registers.

Timing against the layout
-------------------------

``make views-check-compact`` reads the compact views back on a scratch top
as in section Read-back check. Inputs equal the layout in every group, and
outputs are 5.0 to 39.3 ps worse than the layout, in both modes at SS and
FF. The hand-off SDC agrees with the unit's own constraints within 0.01 ps
in every group, both modes and both corners.

Flat timing in the parent stand-in (``make parent-timing`` with the 4 ps
margin of the compact ECO) passes, but with less to spare in the shift
mode than the release: hold at FF on the input paths from ``ts_ld_valid``
reads +4.24 ps with the unit alone, +1.70 ps in the parent and +0.62 ps
with a weak core leaf. A core should keep the launch of ``ts_ld_valid``
in shift no earlier than the mean register arrival it budgets from.

Refreshing the figures
======================

The figures of this release come from one build. A clean clone at
``604434b`` ran ``make signoff``, which builds the flow to the ECO's final
database, runs the project's own checks and the parent timing, writes the
views, reads them back with ``make views-check`` and then runs sign-off.
The flow's settings and scripts are as they stood at ``13a0040``, where
scan order by clock leaf and clock trim were switched on. The build has
40,917 placed cells, and its sign-off run passed. The tables were taken
from it as follows.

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
     - ``build/views_check`` of the clone, written by ``make views-check``
   * - Flat timing at a parent
     - ``build/parent/compare.txt`` of the clone, written by
       ``make parent-timing``
   * - Scan chain lengths
     - ``scan_chains.txt`` beside the ECO database. The final netlist has
       the same 6,087 scan flops.
   * - Extraction (section Views)
     - Sign-off's SS, TT and FF files against ``6_final.spef``, compared
       line by line after the names were mapped back

A later build is refreshed from the same files. Once the ECO stage has
written the final database::

    make views
    cp build/views/mirissa_oqu.lef build/views/mirissa_oqu_*.lib build/views/mirissa_oqu_*.sdc views/
    make views-check
