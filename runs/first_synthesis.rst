=====================
First synthesis
=====================

The first synthesis of the full design, 16 lanes, RTL at commit ``af786eb``,
with ``make -f flow/flow.mk synth`` and the settings of ``flow/config.mk``
(Yosys through ``read_slang``, hierarchical with the lanes kept, WC corner,
LVT and SLVT, no full-adder map, ``-noabc`` so that ABC's speed script maps
once).

What failed on the way
======================

The first two attempts stopped in Yosys before any mapping.

The clock gate wrapper connected the ICG cell's ``IQ`` pin, which the
kit's Liberty lists as an internal pin and the LEF doesn't have::

    rtl/oqu_clock_gate.sv:15:6: error: port 'IQ' does not exist in 'ICGx1_ASAP7_75t_L'

The RTL dropped the connection, and the wrapper now elaborates.

The lanes were first kept with ``SYNTH_KEEP_MODULES = oqu_lane``::

    ERROR: No such module: oqu_lane

``read_slang`` gives every instance a module of its own
(``oqu_lane$mirissa_oqu.u_depth_test.g_lane[0].u_lane``), so the exact name
matches nothing. The canonicalize hook ``flow/scripts/synth_keep.tcl`` now
sets ``keep_hierarchy`` on ``oqu_lane*`` instead. Without it a lane,
at about 1,000 cells, falls under ``SYNTH_MINIMUM_KEEP_SIZE`` and is
flattened into ``oqu_depth_test``, and neither its size nor its placement
can be read.

Result
======

From ``synth_stat.txt``::

    34611    7E+03 cells
   Chip area for top module '\mirissa_oqu': 7001.147700
     of which used for sequential elements: 1658.037600 (23.68%)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - Cells
     - Area (um²)
     - Note
   * - Whole design
     - 34,611
     - 7,001.1
     - includes the nine macros (2,430.8 um² in their Liberty)
   * - Standard cells
     - 34,602
     - 4,570.3
     -
   * - One lane (``oqu_lane``)
     - 1,025
     - 135.9
     - 130 flops, 4 clock gates
   * - 16 lanes
     - 16,400
     - 2,173.9
     - 47% of the cells
   * - ``oqu_depth_test`` without its lanes
     - 2,377
     - 220.5
     -
   * - ``oqu_count``
     - 5,489
     - 693.5
     -
   * - ``oqu_query_table`` without its macro
     - 3,879
     - 568.7
     -
   * - ``oqu_plane_setup``
     - 2,525
     - 356.0
     -
   * - ``oqu_regs``
     - 1,537
     - 194.5
     -
   * - Top level (issue, plane store, tile port, AHB slave)
     - 2,395
     - 363.2
     - flattened, below the keep size
   * - Flops
     - 5,686
     - 1,658.0
     - all ``DFFHQNx1``, later ``SDFHx1``
   * - Clock gates
     - 114
     - 29.9
     - ``ICGx1`` from ``oqu_clock_gate``, all kept
   * - SLVT cells
     - 8,737
     -
     - 25.2% of the standard cells

With eight lanes the design would have about 34,611 - 8 x 1,025 = 26,400
cells (an estimate, which leaves out the extra sequencing of a block over
two cycles). Sixteen lanes are therefore nearer the planned 50,000 cells
and stay. Scan replacement, the clock tree and timing repair still add to
both figures. The floorplan grows the core from the synthesized area, so
the count sets the macro's size, not the other way round.

SLVT
====

ABC picks SLVT wherever it is faster, which gives 25.2% of the cells, just
over the specification's 25%. The share is judged on the final netlist, where
the clock tree and repair buffers are LVT and dilute it, but 25.2% at
synthesis leaves no room. A variant run with LVT alone is recorded in
``runs/first_placement.rst``.

Not checked
===========

Equivalence of the netlist with the RTL and the gate-level bench were not
run on this netlist. The working tree also held uncommitted RTL edits at
the time; an earlier run on them gave 35,898 cells and 6,089 flops, and
only the committed state above is recorded.
