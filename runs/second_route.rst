==============
Second route
==============

The second pass of the full design to GDS, RTL at ``93d0616`` as in the
first, with the flow at ``85ff90b``. It was built from a clean folder in
its own variant (``FLOW_VARIANT=pass2``, results under
``build/flow/results/asap7/mirissa_oqu/pass2``), so the first pass's
databases under ``base`` are untouched. The pass set out to close the three
layout checks that the first sign-off run failed on: static drop, clock pin
slew and the slew on the scan enable tree.

.. image:: second_route.png
   :width: 100%

The picture was drawn with ``flow/scripts/layout_image.py`` from
``6_final.odb``, in the same colours as the first route's.

Static drop
===========

The first run reported::

    fail drop/VDD  5.9264 % (at most 3), 41.5 mV at u_query_table/u_table/u_macro (143.068, 46.32)
    fail drop/VSS  3.5979 % (at most 3), 25.2 mV at u_query_table/u_table/u_macro (143.068, 46.32)

Sign-off feeds each register file's power (its Liberty power plus 2 mW,
7.8 mW) in at the macro's centre, and the current leaves along the
macro's own M4 supply bars (0.096 um wide, about 5 ohm/um) to whatever M5
strap crosses them. The core grid's M5 pairs stand 5.4 um apart, so each
macro had one or two of them. The query table had its one VDD strap with
vias 1.2 um east of its centre (18 vias on 18 bars) and a second one lying
on its west edge, beside the bars, with none. No M7 strap of the core grid
crossed it either, so its current went west along M6 before it could climb
to M8 and the M9 pins. That is why it dropped 41.5 mV where the depth
macros dropped 15 to 19 mV.

``pdn.tcl`` now gives the macro grid straps of its own: M5 pairs every
1.08 um, M6 pairs every 2.7 um and M7 pairs every 2.7 um over every
register file and its 1.08 um halo, with vias down to the M4 bars and up to
the core's M8. The M6 to M7 vias keep the core's cut pitch of 0.078 um, and
M8 to M9 stays at 0.114 um. Each bar now has eight vias (352 on a 128x64
macro, 144 on the query table's VDD bars).

The grid was judged before routing with OpenROAD's ``analyze_power_grid``
on the detailed placement, with sign-off's sheet and via resistances, the
M9 pins as sources and the instance powers of the first sign-off run. That
reproduced the first run's figures on the first pass's placement (41.2 and
25.0 mV) and gave 15.5 mV (2.22%) on VDD and 15.7 mV on VSS with the new
grid. An M5-only macro grid left the query table at 29.6 mV (4.2%), which
is what pointed to the missing M7. Sign-off on the routed layout agrees::

    pass drop/VDD  2.2211 % (at most 3), 15.5 mV at u_depth_test/g_macro[3].u_depth/u_macro (88.042, 32.064)
    pass drop/VSS  2.2521 % (at most 3), 15.8 mV at u_depth_test/g_macro[2].u_depth/u_macro (62.662, 31.68)

Clock pin slew
==============

The first run reported 152.4 ps at TT against 60 ps on 25 clock pins, 16 of
them behind ``u_depth_test/clamp_clk`` and one
(``u_tile_port.tile_write_valid``, 60.2 ps) hanging straight on a branch
net of ``clk_regs``. The fix named in the first record, a sink cluster
diameter, does nothing here. The tree builder clusters sinks only in trees
of more than 200, and ``clamp_clk`` has 28, so a trial tree on the first
pass's placement with ``-sink_clustering_size 10
-sink_clustering_max_diameter 20`` came out identical (98.39 um average
sink wire on that net, the same as before). Small trees are split as
H-trees down to 15 sinks a region, and the leaf stands at the region's
branch point, here 30 um above its 16 flops.

``post_cts.tcl`` now splits, right after the tree is built and before the
macros are hung on it, every leaf whose flops span more than 50 um
(``OQU_LEAF_SPAN``, half-perimeter). The flops are halved along the longer
side until each part fits, and each part gets a buffer of the leaf's cell
at the centre of its flops, fed from the leaf's own input net. Flops on a
branch net among more buffers than flops get a leaf of their own in the
same way. On this pass::

    Clock tree: 16 flops of clknet_1_0__leaf_u_depth_test\/clamp_clk on 1 new leaves
    Clock tree: 12 flops of clknet_1_1__leaf_u_depth_test\/clamp_clk on 2 new leaves
    Clock tree: 1 flops of clknet_2_2_0_clk_regs on 1 new leaves
    ...
    Clock tree: 16 leaf buffers added

At TT with placement estimates the worst clock pin went from 174 to 50 ps.
Sign-off::

    pass slew/func/TT  51.872 ps (at most 60), u_plane_store.read_cov[10]$_DFF_P_/CLK; 0 of 6087 pins over

Scan enable slew
================

Seven ``SE`` pins on the ``scan_en`` tree read 0.326 ns at SS against
0.32 ns, where the flow's own estimate had met the limit. ``SLEW_MARGIN``
and ``CAP_MARGIN`` of 10% now make repair at placement and global route aim
inside the limits. The worst ``SE`` pin at global route, on placement
estimates, went from 240 to 221 ps. Sign-off::

    pass slew/func/SS  0 pins over; worst u_count/place4344/A 0.3013 ns (at most 0.32)

Stages
======

Synthesis to detailed placement took 11 minutes, the tree 3.9, global
route 6.3, detailed route 69 and fill, final report and GDS 3.2, about 93
in all. Detailed routing needed seven rounds (14,148, 1,542, 1,026, 35, 3,
3 and 0 violations).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Instances
     - Note
   * - Detailed placement
     - +95.4
     - -14.2
     - 39,213
     - ideal clocks, 60.5% utilization
   * - Tree and repair
     - +55.3
     - +9.1
     - 45,098
     - 4,608 hold buffers (4,241 first), 65.0%
   * - Global route
     - +7.4
     - +9.1
     - 45,261
     - no overflow at 23.75%, 162 hold buffers (193 first)
   * - Final, flow's extraction
     - +38.8
     - -0.34
     - 45,261
     - 0 DRC, 65.1%, TNS 0 at every stage

The register spread at SS is 90.3 ps (93.2 first) and 62.8 ps at FF
(53.0), and the macros lead the median register by 34.3 to 63.0 ps at SS.
Splitting leaves changed the tree's balance a little, and hold repair after
the tree added 367 buffers more than in the first pass.

Sign-off
========

``signoff run signoff/mirissa_oqu.toml -j 8 -D
results=build/flow/results/asap7/mirissa_oqu/pass2 --out
build/signoff/pass2`` took 10 minutes::

    SIGNOFF FAIL mirissa_oqu (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - First pass
     - This pass
     - After the hold ECO
   * - Static drop VDD, VSS
     - 5.93%, 3.60% (query table)
     - 2.22%, 2.25% (depth macros)
     - same
   * - Clock pin slew at TT
     - 152.4 ps, 25 pins over 60
     - 51.9 ps, none over
     - same
   * - Slew at SS, worst pin
     - 0.326 ns, 7 ``SE`` pins over 0.32
     - 0.301 ns, none over
     - same
   * - Setup at SS
     - +15.7 ps
     - +38.8 ps
     - +38.8 ps
   * - Hold at FF
     - +2.4 ps
     - -0.39 ps, 2 endpoints
     - +0.58 ps
   * - DRC, LVS
     - pass
     - pass (19,462 stock markers)
     - pass
   * - Power
     - 81.7 mW
     - 81.8 mW
     - 81.8 mW
   * - Wire length
     - 241,796 um
     - 243,968 um
     - same

The checks ir, clocks and electrical pass on every item of their own,
and failed only because ``signoff/pending`` still held their six rows from
the first pass (``nothing fails under the pending row ...: remove the
row``). ``record`` failed because ``runs/signoff.csv`` held the first
pass's setup slack (0.0157 ns against 0.0388 ns now). Structure and
crossings pass with the configuration's new entries.

The one failure of the layout is hold at FF::

    fail hold/func/FF: -0.000387 ns (at least 0), u_query_table/write_slot[0]$_DFF_P_/QN
        to u_query_table/res_data[78]$_DFFE_PP_/D; 2 of 13392 endpoints miss, by 0.000716 ns in all

The flow's own final report saw it too (-0.34 ps). The capture flops of
both paths sit on leaves that are slow for their load (70 ps through
``clkbuf_leaf_18_clk_regs`` at FF), and both paths already carry hold
buffers.

Hold ECO
========

Both capture leaves were turned from LVT to SLVT buffers of the same size
(``BUFx12_ASAP7_75t_L`` to ``_SL``), which moves the capture clock of their
21 sinks earlier and so adds to the hold slack of every path into them.
The two cells share their outline, pins and obstructions in the kit's LEF
(only the threshold implant layer differs), so no wire changes and no
routing is needed. The swap was made on ``6_1_fill.odb`` of ``pass2`` and
written as ``6_1_fill.odb`` of a new variant ``pass2eco``, and the final
report and GDS were made from it with ``make do-6_report do-gds``::

    foreach name {clkbuf_leaf_18_clk_regs {clkbuf_2_3__f_u_depth_test\/g_lane\[5\].u_lane\/clamp_clk}} {
        set inst [[ord::get_db_block] findInst $name]
        $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    }

The swap was first timed with copies of sign-off's timing scripts, which
swap the two cells after reading its database and extraction. Then the
whole sign-off ran on ``pass2eco`` (``--out build/signoff/pass2eco``, 10
minutes)::

    pass hold/func/FF 0.000581 ns (at least 0), u_query_table/g_result[1].place_entry[16]$_DFF_P_/QN
        to u_query_table/res_data[16]$_DFFE_PP_/D
    fail pending/hold/func/FF nothing fails under the pending row mirissa_oqu:slack:hold/func/FF: remove the row
    SIGNOFF FAIL mirissa_oqu (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna,
        rebuilt, levels, faults

Setup at SS moved from +38.83 to +38.76 ps and hold at TT from +5.3 to
+6.5 ps. Every item of every check passes on ``pass2eco``. By then
``signoff/pending`` held two rows for this hold miss, and nothing fails
under them, so they must be removed when ``pass2eco`` is taken as the
layout. The 0.6 ps left at FF is thin, and the flow itself should leave
more hold margin after detailed routing.

Own checks
==========

On the final database and netlist of ``pass2``::

    openroad -no_init -exit -python scripts/check_implementation.py .../pass2/6_final.odb --spef .../pass2/6_final.spef
    PASS  SLVT at most 25% of the cells: 7573 of 42992, 17.6%
    PASS  register skew at SS at most 120 ps: 90.3 ps
    PASS  macros clocked 20 to 150 ps ahead of the median register at SS: leads 34.3 to 63.0 ps
    PASS  register skew at FF at most 75 ps: 62.8 ps
    PASS  macros clocked 10 to 100 ps ahead of the median register at FF: leads 15.1 to 42.9 ps
    IMPLEMENTATION CHECK PASS (0 failed)

    make -f scripts/xcheck/xcheck.mk xcheck NETLIST=.../pass2/6_final.v          XCHECK PASS
    make -f scripts/scan/scan.mk scan-flush SCAN_RESULTS=.../pass2 NETLIST=.../pass2/6_final.v
    569 shift cycles at 10.0 ns, 0 chains failed                                 SCAN PASS

The three checks pass on ``pass2eco`` as well, with 7,575 SLVT cells and a
register spread of 62.3 ps at FF.

Not checked
===========

The drop figures before routing used the first pass's instance powers, and
sign-off's figure rests on the register files' Liberty power plus 2 mW, so
every drop figure here is an estimate. The hold ECO is not part of the flow
scripts, so a rebuild from ``85ff90b`` gives ``pass2``, and ``pass2eco``
keeps the SDC of ``pass2`` as its ``6_final.sdc``.

The worst slew at FF is 0.3167 ns on ``u_count/place4344/A``, 1% under the
limit, so the 10% repair margin does not show at that corner. The macro
grid's straps over the pin edges were not checked for pin access on their
own, but detailed routing ended clean and DRC passed. Hold buffers on scan
paths were not counted on this pass. The chains are still stitched before
the tree, which cost 2,047 such buffers in the first pass.
