=============
Release 1.0.1
=============

Release 1.0 handed the core timing models that read better than the
layout, an SDC that needs the sign-off installation, and a hold figure for
flat timing at a parent that no run of ours had measured. Release 1.0.1
puts those right. The RTL and the flow are those of release 1.0, so the
layout and its sign-off figures are too. What changed is the views, their
read-back, and two checks that ``make signoff`` now runs.

Timing models
=============

``write_timing_model`` sets the SDC's derates aside before it times, and
writes one clock-to-output table per output, from the latest path. On the
release 1.0 models the read-back, now comparing every group with the
layout, showed::

    FAIL  work items input hold at SS in func: model 71.2 ps, layout 39.4 ps, no more than 1.0 ps better
    FAIL  work items output hold at SS in func: model 197.8 ps, layout 155.7 ps, no more than 1.0 ps better
    VIEWS CHECK SS func FAIL (21 failed)
    VIEWS CHECK FF func FAIL (21 failed)

No setting brings the derates back into the writer, so ``make views`` now
times every arc of the raw model again on the layout, with the derates,
and moves each value by the difference (``flow/views/model_ocv.tcl``).
Outputs get a second timing group with the early clock-to-output. The raw
model also counted the input driver of the SDC into every input check, and
the capture clock's latency into ``rst_n``'s bounded check, and both are
taken out. The method is written in each model's header.

How much better than the layout a model reads at worst, in ps, in
``func`` (``make views-check`` on the release build):

=====================  ===========  =============  ===========  =============
Check                  1.0 at SS    1.0.1 at SS    1.0 at FF    1.0.1 at FF
=====================  ===========  =============  ===========  =============
Input setup            25.4         0.0            18.9         0.0
Input hold             31.8         0.0            15.5         0.0
Output setup           none         none           none         none
Output hold            42.1         none           22.6         none
``rst_n`` bound        252.2        0.0            158.7        0.0
=====================  ===========  =============  ===========  =============

"None" means that every group reads worse in the model than in the layout.
The outputs read worse because the core's 5% derate lands on arcs that
carry the unit's derates already: 14.8 to 26.2 ps of setup and 8.7 to
22.1 ps of hold at SS, 7.8 to 15.6 and 4.9 to 13.1 ps at FF. The models
are written in ``func``, and in ``shift`` they read up to 111 ps worse on
scan input setup, against a 10 ns period.

Hand-off SDC
============

``make views`` also writes ``mirissa_oqu_func.sdc`` and
``mirissa_oqu_shift.sdc`` (``flow/views/write_handoff_sdc.tcl``). The
generator reads the mode's constraints with the port-budget helper, records
every constraint command as evaluated, and writes it back with each outside
delay as a number per corner, chosen by ``mirissa_oqu_corner``. Each
number is the budget plus or minus the clock arrival at the register that
the helper chose, early for ``-min`` and late for ``-max``, which is how
OpenSTA times a delay with ``-reference_pin``. Counting from the mean
arrival itself would miss the unit's own timing by about 20 ps at SS,
half the spread between that register's early and late arrival.
``clk`` and ``hclk`` get no driving cell, as in the models. With the
driver left on them, a trial read-back gave input hold 7.7 ps better in
the models than in the layout at SS, because the models are characterized
with an ideal edge at the clock pin.

``make views-check`` times the final netlist and SPEF with the hand-off SDC,
in a session with the sign-off installation off the search path, and with
the unit's own constraints. Every group of both modes agrees to 0.01 ps at
both corners. A port renamed in a copy fails on the warning, a budget
raised by 10 ps fails that group's comparison, and a ``source`` of the
helper fails before the file is read.

Flat timing at a parent
=======================

``make parent-timing`` (runs/parent_timing.rst) shows hold at FF inside the
unit at +3.76 ps in a parent, against +2.45 ps alone, so the hold ECO's
margin stays at 2 ps. ``make signoff`` now runs it with the project's own
checks, and ``make views-check`` after the views.

Release run
===========

One ``make signoff`` in a clean clone at ``604434b`` built the flow to
the ECO's final database, ran the project's own checks, the parent timing,
the views and their read-back, and then sign-off, in 106 minutes. Its last
lines::

    PARENT TIMING PASS (0 failed)
    VIEWS CHECK SS func PASS (0 failed)
    VIEWS CHECK FF func PASS (0 failed)
    VIEWS CHECK SS shift PASS (0 failed)
    VIEWS CHECK FF shift PASS (0 failed)
    HANDOFF CHECK func SS PASS (0 of 15 groups differ by more than 0.1 ps)
    ...
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mirissa_oqu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone has no copy of the locked limits' source, so ``lock`` had
nothing to compare. ``signoff run signoff/mirissa_oqu.toml --release`` in
the working tree at ``68ca60e``, whose scripts are those of ``604434b``,
on that build ended in ``SIGNOFF PASS mirissa_oqu: 30 passed; not
applicable: frozen, antenna, levels, faults``, with ``lock`` and ``record``
passing.

The ECO's timing table and the final netlist are byte for byte those of the
release 1.0 build, and the figures that sign-off records are the same
(``record`` passed), so runs/signoff.csv stands:

==========================  =================  =================
Figure                      Release 1.0        Release 1.0.1
==========================  =================  =================
Setup at SS                 +26.67 ps          +26.67 ps
Hold at FF                  +2.454 ps          +2.454 ps
Placed cells                40,917             40,917
Power                       81.7 mW            81.7 mW
Hold in a parent at FF      not measured       +3.76 ps
Model better than layout    252.2 ps           0.05 ps at most
Sign-off checks passed      28 (clone)         29 (clone)
==========================  =================  =================

The model row is the worst group in ``func`` at SS, ``rst_n``'s bound for
release 1.0 (42.1 ps elsewhere). Sign-off counts one check more because
this run compared its figures with runs/signoff.csv (``record``), which
the release 1.0 run wrote instead. ``rebuilt`` now holds five views, the
two SDC files among them. The views read-back and the parent timing
printed the same tables as the same scripts had on the release 1.0 build.

What was not checked
====================

The models' clock tree arcs carry no derate. The early clock-to-output
group is told apart by ``sdf_cond``, which OpenSTA reads as intended and
another timer may not. The models are written in ``func`` only. The
register files keep their typical-only views, so every figure on a path
through them is an estimate.
