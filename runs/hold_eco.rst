=====================
Hold ECO and sign-off
=====================

The second pass (RTL ``93d0616``, flow ``85ff90b``, record Second route)
failed sign-off on one item: hold at FF missed by 0.39 ps on two of 13,392
endpoints, in both modes. This run finds why the flow lost those paths
between its last hold repair and the routed layout, adds the ECO stage that
repairs hold on the extracted layout, and signs the design off from a clean
checkout.

The release build was made in a fresh clone with an empty build folder:
``make final`` at ``a7ba6ec`` ran the flow through routing, and the
sign-off run came from ``make signoff`` at ``ed0db5d``. The commits in
between add the ECO stage as it now stands, the hand-off views and
switches for scan order and clock trim that are off in this build. No
setting or script that the flow's stages from synthesis to routing read
changed in between (``git diff a7ba6ec ed0db5d -- flow/config.mk
flow/sdc rtl`` is empty, and ``post_cts.tcl`` gained only the two
switched-off hooks). The routed database is therefore the second pass's
again: the detailed router reported the same 14,148, 1,542, 1,026 and 35
violations in its first iterations and the ECO started from the same
-0.39 ps.

Where the hold went
===================

``scripts/hold/hold_stages.tcl`` times one database at FF in a session of
its own and lists the worst endpoints with their data and capture clock
arrivals. Run on the second pass's databases after the tree (placement
parasitics), after global routing (global-route parasitics) and on the
routed layout with the flow's SPEF and with sign-off's, it gives the
following for the 20 worst routed endpoints (``scripts/hold/hold_table.py``,
flow ``85ff90b``, variant ``pass2``):

========================================================  ==========  ============  =================  =====================
Endpoint (FF, ps)                                         after tree  global route  routed, flow SPEF  routed, sign-off SPEF
========================================================  ==========  ============  =================  =====================
u_query_table/res_data[78]\$_DFFE_PP_/D                   11.41       10.52         -0.39              -0.39
u_depth_test/g_lane[5].u_lane/stored_read[9]\$_DFF_P_/SI  18.31       14.32         -0.33              -0.33
u_query_table/res_data[71]\$_DFFE_PP_/D                   10.64       10.02         0.04               0.04
u_query_table/res_data[80]\$_DFFE_PP_/D                   12.06       12.04         0.36               0.36
u_query_table/res_data[16]\$_DFFE_PP_/D                   11.42       10.37         0.68               0.68
u_query_table/res_data[7]\$_DFFE_PP_/D                    13.35       10.05         1.05               1.05
u_query_table/res_data[82]\$_DFFE_PP_/D                   11.18       10.74         1.17               1.17
u_query_table/res_data[69]\$_DFFE_PP_/SI                  11.88       11.00         1.27               1.27
u_query_table/res_data[18]\$_DFFE_PP_/D                   12.01       10.40         1.58               1.58
u_query_table/res_data[30]\$_DFFE_PP_/D                   11.49       10.96         1.62               1.62
u_query_table/res_data[72]\$_DFFE_PP_/D                   12.08       11.57         1.76               1.76
u_query_table/sequence_number[10]\$_SDFFE_PN0P_/SI        11.17       13.00         2.15               2.15
u_query_table/res_data[94]\$_DFFE_PP_/D                   10.84       12.97         2.17               2.17
u_query_table/res_data[15]\$_DFFE_PP_/D                   13.35       12.17         2.17               2.17
u_query_table/res_data[15]\$_DFFE_PP_/SI                  13.32       10.53         2.20               2.20
u_query_table/sequence_number[1]\$_SDFFE_PN0P_/SI         11.17       12.77         2.31               2.31
u_query_table/res_data[67]\$_DFFE_PP_/D                   11.92       12.19         2.42               2.42
u_query_table/res_data[61]\$_DFFE_PP_/D                   16.01       11.93         2.68               2.68
u_query_table/res_data[62]\$_DFFE_PP_/D                   14.26       11.31         2.80               2.80
u_query_table/res_data[31]\$_DFFE_PP_/SI                  12.93       10.69         2.81               2.81
========================================================  ==========  ============  =================  =====================

The flow's extraction and sign-off's agree to the hundredth of a
picosecond on every endpoint, so extraction is not the cause. Global
routing did repair hold at the same 10 ps margin as the tree stage (every
endpoint left it at 10 ps or more), and the paths lost 10 to 14 ps in
routing. Nearly all of them end at the head of the query table's result
FIFO. On the worst path the launch register hangs behind the query table's
write gate, on the gated tree that starts at ``clkbuf_0_clk``, and the
capture register on the free register tree, which starts at
``delaybuf_36_clk`` and its four companions. Both buffers sit on the
``clk`` pin's own net, so no part of either tree is common to launch and
capture and nothing cancels. From global routing to the routed layout the
launch clock came 26.1 ps earlier and the capture clock 17.8 ps earlier:

====================================  ============  ===========
Clock path at FF (ps)                 global route  routed
====================================  ============  ===========
``clk`` pin to ``clkbuf_0_clk``       29.75         18.97
``clk`` pin to ``delaybuf_36_clk``    16.26         10.88
Launch register clock pin             205.17        179.07
Capture register clock pin            244.11        226.30
Data, clock pin to D                  63.28         60.63
Slack                                 10.52         -0.39
====================================  ============  ===========

``scripts/hold/net_caps.tcl`` compares each net's wire capacitance under
the global-route estimate with the extraction (one net in twenty, and every
clock net). The estimate is high for every kind of net, and highest for the
tree:

=====================================  ====  ===================
Nets                                   Count Estimate / extracted
=====================================  ====  ===================
Clock nets with the root's wider rule   139  1.54
Other clock nets                        697  1.24
Signal nets                             843  1.10
=====================================  ====  ===================

The ``clk`` net itself reads 21.2 fF against 12.5 fF extracted. A correction
of the estimate was tried first. A least-squares fit of extracted
capacitance to routed length by layer (``scripts/hold/fit_layer_caps.py``,
930 nets) gave M5 at 0.107 fF/um against the platform's 0.172, but with
those values the global-route estimate put the worst endpoint at +21.4 ps
instead of -0.39 ps, because global routing puts much more of the tree on
M5 than the detailed router does. A plain 10% cut of every layer gave
+20.2 ps. No layer setting holds the skew between two separate trees to
within 10 ps before the wires exist, so the flow repairs hold once more on
the extracted layout.

The ECO stage
=============

``flow/eco/hold_eco.tcl`` runs after the routed design is finished (``make
final`` runs it, and so does ``make signoff``). It reads the routed
database with the final report's SPEF for each corner, and collects every endpoint below ``OQU_ECO_HOLD_MARGIN`` (2 ps) at either
corner, with ``scan_en`` free so that both modes count. It finds its
targets with the timer and names no instance. For each target it tries the
LVT and SLVT twins of the cells on the path: a data-path cell from SLVT to
LVT, or the capture register's clock leaf buffer from LVT to SLVT. The
twins differ only in their implant layers, so nothing is rerouted. A swap
stays only if it lowers the total shortfall below the margin and setup is
still met at both corners. The stage fails if any hold slack is negative,
and with nothing below the margin it writes the database unchanged. The
final report and GDS merge then run in the variant ``eco``, and
``flow/eco/eco_timing.tcl`` times both modes at both corners, one session
each.

On the release build the stage found 13 endpoints below 2 ps and made 9
swaps, all of them clock leaf buffers (``6_0_eco.log``)::

    Hold ECO before: slow setup 38.83 ps, hold 4.68 ps
    Hold ECO before: fast setup 204.59 ps, hold -0.39 ps
    Hold ECO: 13 endpoints below 2 ps of hold slack
    Hold ECO: clkbuf_leaf_18_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, shortfall 16.24 -> 10.08 ps
    ...
    Hold ECO: clkbuf_leaf_16_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL, shortfall 1.27 -> 0.87 ps
    Hold ECO after: slow setup 38.41 ps, hold 12.97 ps
    Hold ECO after: fast setup 204.59 ps, hold 1.13 ps
    Hold ECO: 9 cells swapped, 1 endpoints still below 2 ps, 0 with negative hold slack

and the timing of the final database by mode (``eco_timing.tsv``, worst
slack in ps, no failing endpoint anywhere):

=====  ======  =====  ======  =====
Mode   SS setup  SS hold  FF setup  FF hold
=====  ======  =====  ======  =====
func   38.41     15.41    200.19    1.13
shift  550.87    27.53    708.15    7.73
=====  ======  =====  ======  =====

The first release sign-off run failed routing, DRC and LVS: 7 M2 shapes of
the database were missing from the GDS, with thousands of corner-spacing,
minimum-area and via-enclosure hits. At that point the stage still
extracted the database itself, and the extractor's wire segments went into
the database that it wrote. It now reads the SPEF that the final report
had written, which stays valid because a swap moves no wire, and the DEF
of the ECO's result differs from the routed one only in the 9 swapped
master names.

Two variants were tried and dropped before this one:

* Hold buffers from ``repair_timing -hold`` with an incremental global
  route and a detailed route of the touched nets. The detailed router took
  the whole design up again from its guides and counted 774,709 violations
  70% through its first pass, 12.5 minutes in, so it was stopped.
* Only the two capture leaves of the failing endpoints, swapped by hand on
  a copy of the routed database (variant ``pass2eco``, record Second
  route). It passed, but with +0.58 ps and by instance name.

The stage's timing check was seen to fail once: ``make -f flow/flow.mk
eco-timing ECO_VARIANT=ecosrc`` on a copy of the second pass's final
database reported ``ECO timing miss: func fast hold -0.39 2
u_query_table/res_data[78]$_DFFE_PP_/D`` and stopped with an error. With
``OQU_ECO_HOLD_MARGIN=0`` on the ECO's own result (variant ``ecopass``) the
stage wrote ``nothing to fix`` and passed the database through.

Sign-off
========

``make signoff`` at ``47960e9`` in the clone ran the ECO stage, the
project's own checks on the ECO's database (four-state reset check, scan
flush through all 16 chains, implementation measures, floorplan check with
its chain rules), the hand-off views and the whole sign-off run. It ended::

    SIGNOFF PASS mirissa_oqu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone has no copy of the locked limits' source beside it, so its lock
check had nothing to compare; ``signoff lock`` in the working tree passes.
The figures (``report.json`` of that run, also in runs/signoff.csv):

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
Setup at SS, func (ps)                      +38.4
Hold at FF, func and shift (ps)             +1.13
Hold at TT, SS (ps)                         +6.5, +15.4
Setup at SS, shift (ps)                     +571
Placed cells                                42,992
SLVT share (``check_implementation.py``)    7,582 of 42,992, 17.6%
Utilization                                 65.1%
Drop, worst rail                            2.25% (15.8 mV)
Clock pin slew at TT (ps)                   51.9
Port skew at the port registers (ps)        38.4
Power on the workload (mW)                  81.9, 70.6 of it in the register files
Die area (um2)                              14,203.27
DRC, LVS, routing                           clean
==========================================  ===========================

Every hold swap of the stage sits on a register clock leaf, so the SLVT
share moved by nine cells and stayed at 17.6%.

What was not checked
====================

The register files' timing and power rest on the kit's typical-only views,
as before, so every path through a macro and the drop at it are estimates.
Flat timing of the unit inside a parent stand-in was measured later
(runs/parent_timing.rst). Hold at FF inside the unit reads +3.76 ps there,
against +2.45 ps alone, so the ECO's margin of 2 ps stands.
