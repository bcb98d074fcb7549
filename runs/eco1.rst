==============
Revision 2 ECO
==============

Revision 2 clears ITEM_COUNT, STALL_COUNT or RESULT_COUNT on a write and
reads ID 0x4F51_0002 (specification, section Revisions). It is made as a
functional ECO on the signed-off layout of release 1.0.1 by ``make eco1``
(physical design description, section Revision 2 ECO) and is to be signed
off as the configuration ``mirissa_oqu_eco1``. This record gives the runs
of the ECO stage on the release database and what they showed. Revision 2
is **not signed off**: the routing of the ECO's nets leaves violations
between new and held wires, as set out below.

Build
=====

The figures come from one build folder, in a clone of the repository with
an empty build folder on this machine:

* ``make final`` at ``0e47b9a`` built the release database (flow to GDS
  and the release's hold ECO, variants ``base`` and ``eco``), 14:07 to
  16:48 UTC, 8 threads. The hold ECO's timing equals release 1.0.1's:
  func SS setup +26.66 ps, func FF hold +2.45 ps, shift SS setup
  +572.58 ps, shift FF hold +3.87 ps.
* ``make eco1`` then ran in the same clone at each later commit named
  below, after ``git pull``. Those commits change the ECO's scripts and
  documents only: ``git diff 0e47b9a HEAD -- rtl flow/config.mk flow/sdc
  flow/scripts flow/eco flow/flow.mk flow/views Makefile`` is empty, so
  the release database stands for every one of them.

Netlist change and placement
============================

``flow/eco1/netlist_eco.py`` (log ``5_4_eco_netlist.log``), the same in
every run:

==============================================  ==========================
Compare points of the register block            403
Proved equal (Yosys ``equiv_simple``)           305
Changed                                         98: the 96 counter bits,
                                                read data bits 1 and 0
Cells added                                     468
Cells removed                                   349
Fill cells taken out                            1,059
Clock wire shapes on M2 kept clear of new cells 10,706
Legalization of the new cells                   1.06 um on average,
                                                3.37 um at most
Nets to route                                   626
Nets of added and removed cells (goal bound)    975
==============================================  ==========================

Every released cell stayed locked; the removed cells are the ``except``
list of ``[frozen]``.

Routing of the ECO's nets
=========================

Each way below routes the 626 nets in a scratch session from the DEF, with
8 router threads and 8 router iterations a round, and splices the new
wires into the database. The region check is the router's rule check
(``drt::check_drc``) on the spliced database over the box of the ECO's
wires; its counts include about 100 markers among the release's own wires
and single-net markers at cell pins that sign-off's routing check passed
on release 1.0.1, so the table counts only markers between an ECO net and
another net.

================================  =============================  =========================================================
Way (commit)                      Router, violations by           Region check, markers between an ECO net and another net
                                  iteration
================================  =============================  =========================================================
Held nets special, held           round 1: 893 288 280 45 26 12   round 1: 87 (67 corner spacing on M2 and M3, 8 shorts);
neighbour released (``efbb872``)  12 9 9; round 2 (117 nets):     61 held nets released; round 2: 76, 37 more released;
                                  811 200 174 60 7 6 6 1 1        stopped in round 3
Held nets near the ECO regular,   iteration 0: 2,093 in           not reached: stopped at 90% of iteration 1 (1,608)
far ones special (``32cc584``)    13 minutes                      after 26 minutes
Held nets special, corner         round 1 as above; round 2       round 1: 67 corner spacing breaks patched, 14 left
breaks patched on the ECO side,   (16 nets, 8 keep-outs): 110 58  (3 corner spacing, 3 EOL keep-out, 8 shorts on M2);
keep-outs (``f8cc0a1``)           46 41 33 31 31 23 23            round 2: 21 (9 EOL keep-out, 2 EOL spacing, 9 shorts)
================================  =============================  =========================================================

With every held net regular (``6e021b0``), the first iteration had reached
80% with 1,258 violations after 25 minutes and was stopped.

``make eco1`` at ``4da43eb`` keeps the first round of the patched way and
goes on with the 14 markers open (``eco_route_open.rpt`` beside the
database, 16 ECO nets named): 3 corner spacing breaks that the patches
left beside themselves, 3 end-of-line keep-out breaks among ECO nets and
8 shorts on M2. The router alone stays at 9 violations however long it
runs: with 30 iterations in place of 8 (same 8 threads, so the same first
iterations) it gave 893 288 280 45 26 12 12 9 9 9 9 9 9 9 and was stopped
in the fifteenth.

What failed on the way:

* The router computes no polygon corners for special wiring, so it does
  not see corner spacing between a new wire and a held one. The first full
  ECO route, held nets special in one round, left 60 such breaks at
  sign-off's routing check.
* Releasing the held neighbour of each break does not converge, because
  the released net is routed against special wiring too, and it reroutes
  nets outside the ECO past the ``nets_rerouted`` bound.
* Keep-outs shut the router's way to pins: a second round around them
  ended with more violations than the first, and the router counted 6 of
  its 23 final violations against the keep-outs themselves.
* Held nets as regular wiring are checked with every rule, and on the
  platform's gcd design they left no new violation (flow/eco1/route_eco_nets.md),
  but on this design each router iteration took 13 minutes or more.
* Corner caps on held line ends (tried on gcd only) shut the tracks beside
  them: 54 violations after splicing against 12 without.
* The shorts are mostly the router's: it ended round 1 with 9 violations,
  5 of them shorts on M2 between an ECO net and another net, which 8
  iterations did not remove. A patch can also reach a neighbour, which the check after
  patching shows; ``corner_patch.py`` does not test its patches against
  other nets.

Timing after the ECO
====================

The flow's final report on the routed ECO, then the release's hold ECO
stage on its parasitics (``eco1/eco_timing.tsv``, each mode and corner in
a session of its own, ``make eco1`` at ``4da43eb``), against the release
database of the same build:

=========================  ===========  =============
Figure                     Release      Revision 2
=========================  ===========  =============
func, setup at SS          +26.66 ps    +24.94 ps
func, hold at FF           +2.45 ps     +3.23 ps
shift, setup at SS         +572.58 ps   +568.21 ps
shift, hold at FF          +3.87 ps     +3.70 ps
=========================  ===========  =============

The hold ECO found no endpoint within its 2 ps margin and swapped no cell,
so no clock leaf is listed under ``except``. The ECO stage took 39 minutes
(``make eco1`` from the placed database's inputs: synthesis of the patched
RTL, netlist change, one routing round with its checks and patches, fill,
final report, hold ECO, GDS and the timing tables).

Layout
======

.. image:: eco1.png

.. image:: eco1_zoom.png

New cells are magenta, the places of removed cells outlined in black, the
ECO's wires orange (``flow/eco1/eco_image.py`` on ``eco1/6_final.odb`` of
that run; the second picture is the box of the new cells with 5 um
around). The new cells sit packed together in the gaps between the
register block's cells, where the fill was, while most places of the
removed cells around them stay empty. The shorts and end-of-line breaks
that the router leaves all lie in that packed area (M2 between x 104 and
124 um, y 67 and 73 um), so the next attempt should spread the new cells
over the vacated places before routing. Seven of the eight shorts lie over a new
cell (XNOR2, XOR2, AO221 and OA211 gates, whose M1 pins need an M2 landing
where a released M2 wire passes), the eighth over a released OA33 next to
them (read off the final database by cell boxes at the markers).

Sign-off
========

``signoff run signoff/mirissa_oqu_eco1.toml -j 6`` on that build, in the
clone at ``4da43eb`` (its own ``--out``, 20 minutes), ended::

    ERROR rebuilt      0 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 153 s
    PASS  crossings    6 of 6 items passed, 198 s
    PASS  frozen       7 of 7 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  corners      11 of 11 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  macros       11 of 11 items passed, 326 s
    FAIL  lvs          6 of 7 items passed, 333 s
    PASS  bench        16 of 16 items passed, 500 s
    PASS  exceptions   3 of 3 items passed, 861 s
    PASS  constrained  19 of 19 items passed, 861 s
    PASS  clocks       16 of 16 items passed, 861 s
    PASS  sdc          23 of 23 items passed, 862 s
    PASS  power        4 of 4 items passed, 932 s
    PASS  rtl          7 of 7 items passed, 956 s
    FAIL  routing      4 of 7 items passed, 972 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1181 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mirissa_oqu_eco1 (not signed off): 26 passed; failed: routing, lvs, rebuilt, record; not applicable: lock, antenna, levels, faults

Routing and LVS fail on the markers that the ECO stage left open: 3 corner
spacing breaks and 8 shorts on M2, all between an ECO net and another net,
which are the region check's same 11 (the 3 end-of-line keep-out markers
among ECO nets are not sign-off violations). KLayout DRC passes.
``rebuilt`` fails because revision 2's views are not committed, and
``record`` because runs/signoff.csv has no revision 2 row; neither is made
while the layout is open. ``lock`` is not applicable in a clone, which
has no copy of the locked limits' source. signoff/pending lists the four
failing items.

Sign-off's figures of revision 2 beside release 1.0.1's:

===============================================  ==============  ==============
Figure                                           Release 1.0.1   Revision 2
===============================================  ==============  ==============
Setup at SS, func (``setup_slack_func_SS_ns``)   +26.7 ps        +24.94 ps
Hold at FF, func and shift                       +2.45 ps        +3.23 ps
Setup at SS, shift                               +573 ps         +566.6 ps
Port skew at the port registers, ``clk``         21.0 ps         20.1 ps
Clock pin slew at TT                             57.2 ps         57.2 ps
Hazard run, blocks per 1,000 cycles and stalls   1,000 and 0     1,000 and 0
Cells added, removed, resized, moved             -               468, 349, 0, 0
Nets rerouted (goal: at most 975)                -               975
DRC violations (KLayout)                         0               0
Routing check: shorts and rule breaks            none            3 corner, 8 shorts
===============================================  ==============  ==============

``frozen`` passed 7 of 7 with the 349 removed cells excepted. ``equiv``
passed against the patched synthesis and ``rtl`` against the patched RTL,
both compared with ``scan_en`` at 0 as their notes say, ``rtl`` with one
compare point on random cycles as in the release. The goals (cells added,
removed, nets rerouted) passed.

A later version of the stage, which refuses a patch within minimum
spacing of another net and patches in up to three passes, was run once on
the same placed database outside ``make`` (``route_rounds.sh`` as at
``316c449``): 66 patches, then 2, then none, and 12 markers
between an ECO net and another net left, the shorts among them. No
sign-off run has judged that version's result.

Own checks
==========

``make own-checks-on RESULTS=.../eco1 OWN_TAG=_eco1 OWN_ID=4F510002`` (what
``make own-checks-eco1`` runs, at ``57d3eea``) on the same database, 7
minutes, all passed:

* Four-state reset check on the final netlist: 519 output samples, 0
  errors. It first failed on the identifier alone, since it expected
  revision 1's 0x4F51_0001; it now takes the identifier to expect, and
  still fails with revision 1's value on this netlist.
* Scan flush through all 16 chains.
* Implementation: SLVT 18.6% of the cells (7,617 of 41,036), register
  spread 60.7 ps at SS and 38.5 ps at FF, register file leads 36.4 to
  63.5 ps at SS and 16.3 to 44.8 ps at FF, 2,357 hold buffers, none on a
  register file input.
* Floorplan check, its chain rules included.
* Parent timing: hold at FF inside the unit +3.70 ps in the parent
  stand-in, +3.70 ps with the weak core leaf (unit alone +3.23 ps).
* The committed ``[frozen]`` table equals the one that ``eco/frozen_toml.py``
  writes from this run (349 cells removed, no leaf swap).

CI
==

The landing checks (``.ci/run``, ``make ci``) passed in a clean clone
with an empty HOME at ``2a93ba0`` in 1,333 s (22.2 minutes), over the
20-minute aim, with revision 2's own checks running beside it for its first
8 minutes. An earlier run at
``f127896``, beside the release flow's 8 threads, took 1,613 s. The
checks are the release's function checks (about 5 minutes), revision 2's
on the patched copy (about 5 minutes) and the flow through placement with
its checks.

Not checked
===========

* Revision 2's views are not built or committed, and ``make views-check``
  has not run on them.
* No ``make signoff`` run has built both revisions in one go since the ECO
  stage changed; the release's own checks were not run again.
* The ECO's layout with the later corner patch version has not been
  through the flow's final report or sign-off.

Next steps
==========

* Spread the new cells over the places that the removed cells left before
  routing, so that their pins are not packed under released M2 wires.
* Keep the corner patches and the region check, and route the nets of the
  remaining shorts again without keep-outs.
