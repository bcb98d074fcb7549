======================================
Scan order by clock leaf and clock trim
======================================

Hold repair after the tree added about 4,600 buffers on the second pass,
roughly a tenth of the cells, and about half of them ended on a scan input.
The chains are stitched by location after global placement, before the
tree exists, so neighbours on a chain often sit on different gated
branches, and the kit's ``QN`` to ``SI`` hop has no logic to absorb the
difference in their clock arrivals. This run reorders each chain by clock
leaf once the tree is built, takes the gated branches that the tree builder
left a delay buffer too late or too early toward the median register, and
takes the design through sign-off again with both.

.. image:: scan_order.png
   :width: 100%

The picture was drawn with ``flow/scripts/layout_image.py`` from the ECO's
``6_final.odb`` of the release build.

Cause
=====

On the second pass's tree (``pass2/4_cts.odb``, FF, flow ``85ff90b``), in
the order stitched at placement, 64% of the hops between two gated
branches missed the 10 ps hold margin, 8% of the hops between two leaves
of one branch, and none of the hops within a leaf. Along the 16 chains
there were 3,624 changes of leaf and 2,745 changes of gated branch. The
least possible for the same chains is 1,212 and 471.

The register spread (87 ps at SS, 53 ps at FF after the tree) comes from
the delay buffers that the tree builder puts ahead of clock gates to
balance them against the free registers. On a handful of gates it
overshoots by about one buffer. The 70 registers behind
``u_query_table/u_previous_gate`` arrived 51 ps after the median through
five delay buffers of about 30 ps each, several lane gates of
``u_depth_test`` 30 to 40 ps after it, while the plane setup gate, with no
delay buffer at all, put its 195 registers 35 ps ahead of it.

Fix
===

``flow/scripts/scan_reorder.tcl`` runs in ``post_cts.tcl`` after the leaves
are split and the register files are hung, and before hold repair. It
keeps every chain's members, its end flop and its synchronizer pairs, so
the chains stay balanced, on their strips and with chain 15 alone on
``hclk``. Inside a chain it groups the flops by leaf net, orders the groups
down the west half of the strip and back up the east half, sweeps each
group by location, and then shortens the chain by local moves in which a
change of leaf costs as much as 5 um of wire and a change of gated branch
20 um more. It rewires only ``SI`` pins and writes ``scan_chains.txt``
again.

``flow/scripts/clock_trim.tcl`` runs just before the register files are
hung, so that they choose their tree net from the trimmed tree. A delay
buffer is taken out where the registers below it come closer to the median
register without any of them falling below the earliest register of the
tree, and a gate whose registers arrive more than 20 ps ahead of the median
gets a ``BUFx12`` of the tree's cell in front of its clock pin. Both are
switched on in ``flow/config.mk`` (``OQU_CLOCK_TRIM`` and
``OQU_SCAN_REORDER``).

At the tree stage
=================

Both runs start from the same placement, after repair at the tree stage,
placement parasitics (hold buffers by ``scripts/hold/hold_buffers.tcl``,
arrivals of the ``clk`` registers one corner per session).

================================================  ==============  ==============  ================
Figure, after repair at the tree stage            second pass     scan order      scan order, trim
================================================  ==============  ==============  ================
Hold buffers                                      4,608           2,689           2,586
... ending only on a scan input                   2,254           584             542
... ending only on a data or macro input          1,159           1,193           1,463
... ending on both                                667             126             75
... ending on other logic inputs                  528             786             506
Endpoints that hold repair found                  2,810           1,363           1,206
Cells without taps and macros                     42,829          40,907          40,797
Utilization                                       65.0%           63.9%           63.8%
Worst setup, flow (ps)                            55.3            55.3            63.5
Worst hold, flow (ps)                             9.06            8.97            9.25
Register spread at SS, earliest to latest (ps)    86.8            86.9            57.8
Register spread at FF (ps)                        52.8            52.8            34.2
Scan wire, flop to flop (um)                      13,225          15,059          15,059
Leaf changes / branch changes along the chains    3,624 / 2,745   1,232 / 639     (as scan order)
================================================  ==============  ==============  ================

The trim took out 17 delay buffers and added 10 (``4_1_cts.log``), and the
median register stayed at 342.9 ps, so the port budgets, which count from
the mean arrival, did not move. The chains grew by 14% in wire, most on
chains 8 to 14, while chains 3 to 6 and 15 got shorter. The 542 buffers
still ending on a scan input sit mostly at the remaining branch changes
and behind the ``scan_in`` ports, whose minimum input delay of 0 fails hold
at FF in any order. The floorplan check (chain rules) and the scan flush
passed on the reordered tree database, and ``SCAN_BREAK=length`` made the
flush fail as it should.

Routed and signed off
=====================

With both switches on (``flow/config.mk`` at ``13a0040``), the design went
to GDS in a fresh clone with an empty build folder (``make final``), and
``make signoff SIGNOFF_FLAGS=--record`` at ``5bb44ec`` ran the ECO stage,
the project's own checks, the views and the whole sign-off run. The
commits between ``13a0040`` and ``5bb44ec`` change no setting or script
that the flow's stages read. The run ended::

    SIGNOFF PASS mirissa_oqu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``record`` is not applicable because the run wrote runs/signoff.csv. A
run without ``--record`` before it had passed every other check and failed
``record`` alone, because the cell area came out 2.6% below the figure
recorded for the first sign-off (5,689.4 against 5,841.5 um2, where 2% is
allowed). The lock check had nothing to compare in the clone, and
``signoff lock`` in the working tree passes.

Global routing added 114 hold buffers (162 in the second pass) and ended
with no overflow. The detailed router needed 63 minutes. The ECO stage
found one endpoint below 2 ps (+1.22 ps) and made one swap::

    Hold ECO: clkbuf_leaf_23_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, shortfall 0.78 -> 0.00 ps
    Hold ECO after: fast setup 191.03 ps, hold 2.45 ps

Before and after, both from a whole sign-off run in a clean clone (the
first from record Hold ECO and sign-off, hold buffers counted on the final
databases by ``scripts/hold/hold_buffers.tcl``):

===========================================  =================  ==================
Figure                                       location order     clock leaf order,
                                             (``47960e9``)      trim (``5bb44ec``)
===========================================  =================  ==================
Hold buffers in the final database           4,770              2,700
... ending only on a scan input              2,345              587
Placed cells                                 42,992             40,917
Cell area (um2)                              5,841.5            5,689.4
Utilization                                  65.1%              63.9%
SLVT share                                   17.6%              18.5%
Swaps made by the hold ECO                   9                  1
Setup at SS, func (ps)                       +38.4              +26.7
Hold at FF, both modes (ps)                  +1.13              +2.45
Register spread at SS / FF (ps)              90.3 / 62.2        60.7 / 39.6
Port skew at the port registers (ps)         38.4               21.0
Clock pin slew at TT (ps, limit 60)          51.9               57.2
Drop, worst rail                             2.25%              2.25%
Power on the workload (mW)                   81.9               81.7
Scan wire, flop to flop (um)                 13,225             15,059
===========================================  =================  ==================

The scan flush through all 16 chains, the four-state reset check, the
floorplan check with its chain rules and the implementation measures
passed on the ECO's database of this run. On the same build,
``signoff run signoff/mirissa_oqu.toml --release`` in the working tree at
``fe75ab4``, where the lock check can compare, ended::

    SIGNOFF PASS mirissa_oqu: 30 passed; not applicable: frozen, antenna, levels, faults

Setup lost 11.7 ps. The worst path now runs from the ``res_ready`` port
into ``u_query_table/res_data[41]``, one of the 472 registers on the free
register tree, which the trim moved from 20.5 ps after the median to
1.6 ps before it by taking out ``delaybuf_37_clk``. An input port's budget
counts from the mean arrival, which did not move, so a port path into those
registers has 22 ps less than before, and ``res_ready`` reaches about 100
enables through two large buffers. The clock pin slew rose by 5 ps because
some of the new delay buffers drive their gates from further away, and it
stays 2.8 ps under its limit. Both were accepted as the price of the
shorter spread and of 2,070 fewer hold buffers.

What was not checked
====================

The figures of paths through the register files and of their power rest
on the kit's typical-only views. The scan order's wire was estimated as
the sum of flop-to-flop Manhattan distances, not measured on the routed
nets. The trim's 20 ps threshold and the weights of the reorder (5 and
20 um) were each set from one trial at the tree stage and not swept.
