==============
Revision 2 ECO
==============

Revision 2 clears ITEM_COUNT, STALL_COUNT or RESULT_COUNT on a write and
reads ID 0x4F51_0002 (specification, section Revisions). It is made as a
functional ECO on the signed-off layout of release 1.0.1 by ``make eco1``
(physical design description, section Revision 2 ECO) and signed off as
the configuration ``mirissa_oqu_eco1``. This record gives the runs of the
ECO stage on the release database, from the first one, whose routing left
8 shorts where the new cells were packed, to the spread placement that
routes clean, and the ``make signoff`` run that built and signed off both
revisions (section Sign-off). The release layout has no spare cells, so
a metal-only form of the change is not possible: the ECO adds and places
new cells in the gaps that the fill and the removed cells leave.

Build
=====

The figures come from one build folder, in a clone of the repository with
an empty build folder on this machine:

* ``make final`` at ``0e47b9a`` built the release database (flow to GDS
  and the release's hold ECO, variants ``base`` and ``eco``), 14:07 to
  16:48 UTC on 21 December, 8 threads. The hold ECO's timing equals
  release 1.0.1's: func SS setup +26.66 ps, func FF hold +2.45 ps, shift
  SS setup +572.58 ps, shift FF hold +3.87 ps.
* ``make eco1`` then ran in the same clone at each later commit named
  below, after ``git pull``. Those commits change the ECO's scripts, the
  own checks' identifier setting and documents: ``git diff 0e47b9a HEAD --
  rtl flow/config.mk flow/sdc flow/scripts flow/eco flow/flow.mk
  flow/views`` is empty and the Makefile's change sets the four-state
  check's identifier only, so the release database stands for every one of
  them.
* ``make signoff`` ran last in the same clone (section Sign-off), after
  every ECO result, view, own-check folder and sign-off folder had been
  deleted, so that it built revision 2 from the release database on.

Netlist change and placement
============================

``flow/eco1/netlist_eco.py`` (log ``5_4_eco_netlist.log``). The netlist
change is the same in every run; the placement of the first runs (packed,
up to ``4da43eb``) and of the spread placement (``f5dd0db`` on, the
default, ``place_eco.py``) differ:

==============================================  ==========================  ==========================
Figure                                          Packed                      Spread
==============================================  ==========================  ==========================
Compare points of the register block            403                         403
Proved equal (Yosys ``equiv_simple``)           305                         305
Changed                                         98: the 96 counter bits,    98
                                                read data bits 1 and 0
Cells added                                     468                         468
Cells removed                                   349                         349
Fill cells taken out                            1,059 (all within 2 um)     454 (those under new
                                                                            cells)
Clock wire shapes on M2 kept clear              10,706                      10,400 (in a smaller box)
New cells from their starting places            1.06 um on average, 3.37    1.85 um on average, 4.45
                                                um at most                  um at most
Free M2 tracks, tightest pin: cells             not measured                2: 43, 3: 90, 4: 300, 5:
                                                                            18, 6: 17
Own M2 shape under a held wire                  2 cells (XNOR2x1)           0
Nets to route                                   626                         626
Nets of added and removed cells (goal bound)    975                         975
==============================================  ==========================  ==========================

The spread placement gives each new cell, nearest its starting place
first, a place with three free sites to the next new cell, at least four
free M2 tracks over every pin (all of them for a shorter pin), no held M2
shape within 45 nm of a pin or of the cell's own M2 shapes, and no clock
wire on M2 over it; the legalizer then moved none of them. The two
XNOR2x1 of the packed run whose own M2 pins lay under held wires were
found afterwards by the same rule on that run's placed database. Every
released cell stayed locked; the removed cells are the ``except`` list of
``[frozen]``, by name, with one reason for all 349: the old next-state
logic of the three counters and the read data's two low bits, which the
ECO removes (``signoff/mirissa_oqu_eco1_frozen.toml``, written by
``eco/frozen_toml.py`` from the stage's record). No clock leaf was
swapped, so none is listed.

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

==================================  ==================================  ==========================================================
Way (commit)                        Router, violations by iteration     Region check, markers between an ECO net and another net
==================================  ==================================  ==========================================================
Held nets special, held neighbour   round 1: 893 288 280 45 26 12 12 9  round 1: 87 (67 corner spacing on M2 and M3, 8 shorts); 61
released (``efbb872``)              9; round 2 (117 nets): 811 200 174  held nets released; round 2: 76, 37 more released; stopped
                                    60 7 6 6 1 1                        in round 3
Held nets near the ECO regular,     iteration 0: 2,093 in 13 minutes    not reached: stopped at 90% of iteration 1 (1,608) after
far ones special (``32cc584``)                                          26 minutes
Held nets special, packed cells,    round 1 as above; round 2 (16       round 1: 67 corner spacing breaks patched, 14 left (3
corner breaks patched on the ECO    nets, 8 keep-outs): 110 58 46 41    corner spacing, 3 EOL keep-out, 8 shorts on M2); round 2:
side, keep-outs (``f8cc0a1``)       33 31 31 23 23                      21 (9 EOL keep-out, 2 EOL spacing, 9 shorts)
Spread cells, 3 tracks a pin, 2     780 215 179 24 9 9 6 6 6            64 patches, then 1: 2 shorts on M2 left, over an AND3 and
sites apart, patches (trial before                                      a NOR3 output pin; no corner break
``6f83b84``, ``make eco1``)
Spread cells, 4 tracks, 3 sites     720 183 120 6 5 5 4 4 4; round 2    62 patches: 1 short, the own M2 pin of an XNOR2 under a
apart, patches (trial,              (3 nets, cell moved): 13 0; round   held wire; round 2 moved: a short over the cell at its new
``route_rounds.sh`` alone, 6        2 (1 net, keep-out): 1 0            place; round 2 keep-out: the same short
threads; round 2 with 4 and 6)
Spread cells with the M2 pin rule,  708 132 108 10 10 4 4 4 (the 4      56 patches, then 1: none, and ``check_eco_route.py``
patches, cells under a short moved  against a held net as special       passes; the stage passes in round 1
(``5468626``, the default)          wiring; the spliced database has
                                    none)
==================================  ==================================  ==========================================================

With every held net regular (``6e021b0``), the first iteration had reached
80% with 1,258 violations after 25 minutes and was stopped.

``make eco1`` at ``4da43eb`` kept the first round of the packed way and
went on with the 14 markers open (``eco_route_open.rpt`` beside the
database, 16 ECO nets named): 3 corner spacing breaks that the patches
left beside themselves, 3 end-of-line keep-out breaks among ECO nets and
8 shorts on M2. The router alone stayed at 9 violations however long it
ran: with 30 iterations in place of 8 (same 8 threads, so the same first
iterations) it gave 893 288 280 45 26 12 12 9 9 9 9 9 9 9 and was stopped
in the fifteenth.

With the spread placement and the M2 pin rule, the stage passes in its
first round (``make eco1`` at ``5468626``, then in ``make signoff``): the
region check finds 175 markers before the patches, 119 after, none of them
between an ECO net and another net (the rest are the release's own markers
and single-net markers at pins), and the route check passes on the patched
result: 40,970 held nets identical, 626 routed nets in one piece with
every pin, no short and no pair under the layer minimum to a held wire, no
antenna violation. No cell had to move. The router's own last count, 4
spacing and end-of-line markers between ECO net ``net4395`` and held net
``u_regs/_0852_`` on M2, is made against that held net as special wiring;
in the database the two via pads stand 26 nm apart in x and 14 nm in y, and
neither check finds a violation there.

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
* The shorts came from the packed placement. Two were XNOR2x1 cells whose
  own M2 pins lay under a held M2 wire, a short before any routing, which
  the router neither reports as its own nor can mend. The others lay where
  the new nets crowded pins with one to three free tracks under held
  wires. Spreading the cells cut them to 2 and then 1, and the M2 pin rule
  removed the last.
* The router's count in the scratch session is no verdict on the database:
  with the spread placement it ended with 4 violations that the spliced
  database does not have, and with the packed one it missed the shorts of
  the XNOR2 pins. The stage now decides on the region check and the route
  check of the spliced database, and prints the router's count beside
  them.
* A clean ECO build could not start: the hold ECO's prerequisite
  ``6_final.spef`` had no make rule, which earlier runs had hidden because
  the file was left from the run before. ``make signoff`` found it once the
  ECO's results were deleted (``fb97f90``).

Timing after the ECO
====================

The flow's final report on the routed ECO, then the release's hold ECO
stage on its parasitics (``eco1/eco_timing.tsv``, each mode and corner in
a session of its own), against the release database of the same build.
Packed: ``make eco1`` at ``4da43eb``; spread: the ECO stage of
``make signoff`` at ``fb97f90`` (the same figures as ``make eco1`` at
``5468626``):

=========================  ===========  =============  =============
Figure                     Release      Packed         Spread
=========================  ===========  =============  =============
func, setup at SS          +26.66 ps    +24.94 ps      +23.33 ps
func, hold at FF           +2.45 ps     +3.23 ps       +3.57 ps
shift, setup at SS         +572.58 ps   +568.21 ps     +568.12 ps
shift, hold at FF          +3.87 ps     +3.70 ps       +3.57 ps
=========================  ===========  =============  =============

The worst setup path is the release's own, ``res_ready`` into
``u_query_table/res_data[41]``, in all three; its slack moves with the
coupling of the new wires near it. The hold ECO found no endpoint within its
2 ps margin and swapped no cell in either run, so no clock leaf is listed
under ``except``. The ECO stage took 39 minutes at ``4da43eb`` and 45
minutes within ``make signoff`` (23:46 to 00:31 UTC, beside the release's
own checks and views): synthesis of the patched RTL 3 minutes, netlist
change and placement 1, the routing round with its checks and patches
29 (the router 13), fill, final report, hold ECO, GDS and the timing
tables 13.

Layout
======

The spread ECO, from ``make signoff``:

.. image:: eco1.png

.. image:: eco1_zoom.png

The packed ECO of ``4da43eb``, for comparison:

.. image:: eco1_packed.png

.. image:: eco1_packed_zoom.png

New cells are magenta, the places of removed cells outlined in black, the
ECO's wires orange (``flow/eco1/eco_image.py`` on ``eco1/6_final.odb`` of
each run; the zoomed pictures show the box of the new cells with 5 um
around). Packed, the new cells filled the gaps between the register
block's cells as one block, while most places of the removed cells around
them stayed empty, and the 8 shorts all lay in that block (M2 between x 104
and 124 um, y 67 and 73 um). Spread, they leave room between each other
and take some of the vacated places at the block's west edge.

Sign-off
========

``make signoff SIGNOFF_ECO1_FLAGS=--record`` at ``fb97f90``, in the clone
described under Build, 23:46 to 01:21 UTC on 22 December (94 minutes):
``make final`` found the release database up to date, then the release's
own checks, views and read-back and the ECO with its own checks, views
and read-back ran side by side (``make -k -j 2``), then both sign-off runs
with 6 jobs each. ``mirissa_oqu`` ended in ``SIGNOFF PASS mirissa_oqu: 29
passed; not applicable: lock, frozen, antenna, levels, faults``, with
``record`` passing on release 1.0.1's figures. ``mirissa_oqu_eco1``
ended::

    PASS  rebuilt      5 of 5 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  design       14 of 14 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 194 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  corners      11 of 11 items passed, 209 s
    PASS  crossings    6 of 6 items passed, 269 s
    PASS  frozen       7 of 7 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  lvs          7 of 7 items passed, 412 s
    PASS  routing      6 of 6 items passed, 681 s
    PASS  macros       11 of 11 items passed, 691 s
    PASS  exceptions   3 of 3 items passed, 776 s
    PASS  clocks       16 of 16 items passed, 777 s
    PASS  constrained  19 of 19 items passed, 777 s
    PASS  sdc          23 of 23 items passed, 780 s
    PASS  bench        16 of 16 items passed, 815 s
    PASS  coverage     3 of 3 items passed, 879 s
    PASS  power        4 of 4 items passed, 879 s
    PASS  ir           2 of 2 items passed, 1008 s
    PASS  rtl          7 of 7 items passed, 1052 s
    PASS  gatesim      24 of 24 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1272 s
    PASS  mutants      2 of 2 items passed, 1301 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mirissa_oqu_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

The excerpt leaves out the first line, ``lock`` not applicable: a clone
has no copy of the locked limits' source. ``record`` wrote the 20 figures that runs/signoff.csv
now holds for ``mirissa_oqu_eco1``. That file was committed
(``79292a8``), and ``signoff run signoff/mirissa_oqu_eco1.toml --release
-j 8`` on the same build, from a checkout of ``79292a8`` beside the
working tree (its own ``--out``, 17 minutes), ended in ``SIGNOFF PASS
mirissa_oqu_eco1: 31 passed; not applicable: antenna, levels, faults``,
with ``lock`` (against the locked limits) and ``record`` (22 of 22
figures) passing. This is release 1.1.

Sign-off's figures of revision 2 beside release 1.0.1's, and those of the
packed ECO (``signoff run`` on the build of ``make eco1`` at ``4da43eb``,
which failed routing and LVS):

===============================================  ==============  ==============  ==============
Figure                                           Release 1.0.1   Packed ECO      Revision 2
===============================================  ==============  ==============  ==============
Setup at SS, func (``setup_slack_func_SS_ns``)   +26.7 ps        +24.94 ps       +23.33 ps
Hold at FF, func and shift                       +2.45 ps        +3.23 ps        +3.57 ps
Setup at SS, shift                               +573 ps         +566.6 ps       +565.7 ps
Port skew at the port registers, ``clk``         21.0 ps         20.1 ps         19.5 ps
Clock pin slew at TT                             57.2 ps         57.2 ps         57.2 ps
Mean clock arrival at the registers, SS          293.4 ps        297.8 ps        298.7 ps
Hazard run, blocks per 1,000 cycles and stalls   1,000 and 0     1,000 and 0     1,000 and 0
Cells added, removed, resized, moved             -               468, 349, 0, 0  468, 349, 0, 0
Nets rerouted (goal: at most 975)                -               975             975
Wire length                                      247,376 um      248,960 um      249,238 um
DRC violations (KLayout)                         0               0               0
Routing check: shorts and rule breaks            none            3 corner,       none
                                                                 8 shorts
IR drop, worst rail                              2.25%           2.25%           2.25%
Power on the workload                            81.7 mW         81.7 mW         81.7 mW
===============================================  ==============  ==============  ==============

``frozen`` passed 7 of 7 with the 349 removed cells excepted. ``equiv``
passed against the patched synthesis and ``rtl`` against the patched RTL,
both compared with ``scan_en`` at 0 as their notes say, ``rtl`` with one
compare point on random cycles as in the release. The goals (cells added,
removed, resized and moved, nets rerouted) passed. The mutant that
survives is the one on bit 29 of STALL_COUNT, as in the release.

Own checks
==========

The same ``make signoff`` ran ``make own-checks-eco1`` on the revision 2
database; all passed:

* Four-state reset check on the final netlist with identifier
  0x4F51_0002: 519 output samples, 0 errors. (The check still fails with
  revision 1's identifier on this netlist.)
* Scan flush through all 16 chains.
* Implementation: SLVT 18.6% of the cells (7,617 of 41,036), register
  spread 60.7 ps at SS and 37.8 ps at FF, register file leads 36.4 to
  64.7 ps at SS and 16.2 to 45.8 ps at FF, 2,357 hold buffers, none on a
  register file input.
* Floorplan check, its chain rules included.
* Parent timing: hold at FF inside the unit +3.56 ps in the parent
  stand-in, +3.56 ps with the weak core leaf (unit alone +3.56 ps).
* The committed ``[frozen]`` table equals the one that ``eco/frozen_toml.py``
  writes from this run (349 cells removed, no leaf swap).
* Views: the LEF equals release 1.0.1's below its header (5,619 lines, 696
  pins, ``make lef-check-eco1``), and ``make views-check-eco1`` passed at
  SS and FF in both modes: inputs equal to the layout, outputs 4.9 to
  27.0 ps worse in func (37.4 ps at most in shift), and the hand-off SDC
  within 0.1 ps of the unit's own constraints in all 15 groups. The
  timing models' mean register arrival at SS is 271.2 ps, against 267.3 ps
  in release 1.0.1's views, and sign-off's mean clock arrival rose from
  293.4 to 298.7 ps at SS: the new wires add coupling to clock
  nets (the route check lists 26 ECO wires closer to a clock wire than the
  clock rule's spacing, as information). Port skew and clock pin slew stay
  within their limits (19.5 ps and 57.2 ps).

CI
==

The landing checks (``.ci/run``, ``make ci``) passed in a clean clone
with an empty HOME at ``fb97f90`` in 1,268 s (21.1 minutes), beside the
ECO stage of ``make signoff``, and again at ``1ecedfa`` in 1,577 s
(26.3 minutes) with nothing else running; no file that CI reads changed
between the two. Both are over the 20-minute aim. The run before, at
``2a93ba0``, took 1,333 s. The checks are the release's function checks
(about 5 minutes), revision 2's on the patched copy (about 5 minutes) and
the flow through placement with its checks.

Not checked
===========

* ``make signoff`` for revision 2 did not run the release's flow stages
  again: the clone's release database came from ``make final`` at
  ``0e47b9a``, whose inputs are unchanged. A fresh clone would add about
  2.7 hours at 8 threads.
* The placement rules (free M2 tracks over every pin, the cell's own M2
  pins clear of held wires, three sites between new cells) are set from
  this change alone. Moving a cell under a short in a later round was
  exercised once, on the 4-track trial, and not inside ``make``.
* The router's own last count (4 markers against a held net as special
  wiring) is not reconciled with the router; the spliced database was
  judged by the region check, the route check and sign-off instead.
