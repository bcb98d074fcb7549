===========================
Flat timing inside a parent
===========================

Release 1.0 met hold at FF by 2.45 ps, and the README gave that as below
the 4 to 6 ps that flat timing at a parent level can cost inside a block.
No run of ours had shown such a figure, so this run times the final unit
flat inside a stand-in parent and compares every endpoint with the unit
timed alone. The answer decides whether the hold ECO's 2 ps margin has to
grow.

Setup
=====

``scripts/parent/parent_top.v`` puts ``mirissa_oqu`` behind two levels of
core clock tree on each clock, a trunk and a leaf buffer placed right at
the unit's pin. The data ports go straight through, so the unit's own
constraints read at the parent as they stand, with the outside budgets
counted from the unit's mean register arrival as before. Three contexts
are timed with OpenSTA (``sta``), in both modes and at both corners, one
session each, on the release build's final netlist and SPEF (ECO variant,
flow ``13a0040``, sign-off ``5bb44ec``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Context
     - Clock at the unit's pins
   * - unit alone
     - As sign-off times it, the SDC's BUFx4 driving cell on ``clk`` and ``hclk``
   * - parent
     - A BUFx12 leaf, with a 40 ps slew at the trunk's input
   * - parent, weak leaf
     - A BUFx4 leaf, with a 60 ps slew at the trunk's input

``make parent-timing`` runs the twelve sessions and
``scripts/parent/compare.py`` prints the tables below. It fails when the
parent reads a negative slack, or when an endpoint loses more hold than
the ECO margin and ends below it. ``make signoff`` runs it with the
project's other checks.

A trap in reading the parasitics
================================

The first parent run read the unit's SPEF with ``read_spef -path u_oqu``
and showed hold at FF of -8.34 ps inside the unit, 10.8 ps worse than
alone, and -17.15 ps on the port path into ``u_issue.stall_cycle``. The
clock path showed why::

    14.91   26.69   19.75   19.75 ^ clk (in)                            unit alone
            53.98    0.00   19.75 ^ clkbuf_0_clk/A (BUFx12_ASAP7_75t_L)
     2.21    6.48   13.11   31.85 ^ u_core_leaf_clk/Y (BUFx12_ASAP7_75t_L)  parent, -path
             6.48    0.00   31.85 ^ u_oqu/clkbuf_0_clk/A (BUFx12_ASAP7_75t_L)

The leaf drove 2.21 fF, the two pin loads, where the unit's clock port
net carries 12.7 fF. With ``-path``, OpenSTA puts each port net's
parasitics on the net inside the instance, while the delay calculator
looks them up on the parent's net, so all 694 port nets lose their wire
and no warning is given. The launch branch to ``clkbuf_0_clk``, 13.6 ps
of wire away, then came early by the wire's delay and its slew, and the
capture branch did not. ``scripts/parent/stitch_spef.py`` therefore
writes a parent SPEF in which every name moves under ``u_oqu`` and the
port nets become the parent's nets, with the clock ports' node on the leaf
buffer's output. With it, the leaf drives 14.91 fF and the clock reaches
``clkbuf_0_clk/A`` 13.62 ps after the leaf, as in the unit's own timing.
The failing run is kept as the check's bad input (below).

Results
=======

Worst slack in ps, from ``make parent-timing`` on the release build:

=====  ======  =====  ========  ==========  ======  =================
Mode   Corner  Check  Scope     Unit alone  Parent  Parent, weak leaf
=====  ======  =====  ========  ==========  ======  =================
func   SS      setup  all            26.37   21.47              20.48
func   SS      setup  internal       44.21   48.40              46.24
func   FF      hold   all             2.45    3.76               3.12
func   FF      hold   internal        2.45    3.76               3.12
func   SS      hold   all            11.21   11.21              11.21
shift  SS      setup  all           573.42  537.22             512.65
shift  FF      hold   all             3.87    3.87               3.87
shift  SS      hold   all            25.38   22.18              19.48
=====  ======  =====  ========  ==========  ======  =================

"Internal" is register to register inside the unit. Hold at FF inside the
unit gains 1.3 ps in the parent (0.7 ps with the weak leaf). The worst
endpoint, ``u_query_table/res_data[68]``, is the one the ECO left at
2.45 ps. Its launch comes through the gated tree from ``clkbuf_0_clk`` at
the far end of the clock port net and its capture from the free tree near
the pin, and the core's stronger leaf sharpens the far end more.

Per endpoint, against the unit alone, within 30 ps of hold:

=====  ======  =================  =========  ==============  ===========
Mode   Corner  Context            Endpoints  Worst loss, ps  Losing >1 ps
=====  ======  =================  =========  ==============  ===========
func   FF      parent                  8440            3.03          383
func   FF      parent, weak leaf       8444            3.76          388
shift  FF      parent                   704            3.03           62
func   SS      parent, weak leaf         58            5.90           11
=====  ======  =================  =========  ==============  ===========

The endpoints that lose most are AHB input registers
(``u_ahb_slave.address``, ``write_data``, ``phase``) and other port
registers, whose hold budget counts from the mean register arrival, which
moves with the core's leaf. Every endpoint that loses more than 1 ps keeps
6.0 ps or more at FF in the parent (5.3 ps with the weak leaf). No endpoint that the unit alone holds within 30 ps ends below
3.12 ps in any parent context.

Setup at SS loses 4.9 ps on the worst port path (``res_ready`` into
``u_query_table/res_data[41]``, the path the clock trim moved) and gains
4.2 ps between registers.

Decision
========

Flat timing inside a parent costs hold at FF nothing at the unit's worst
endpoint, and the endpoints that lose up to 3.8 ps keep at least 3.1 ps.
The hold ECO's margin stays at 2 ps, and the documents now give the
measured figure in place of the 4 to 6 ps.

The check was seen to fail on the ``-path`` read above: with the other
eleven sessions unchanged, ``compare.py`` ended in ``PARENT TIMING FAIL
(84 failed)``, with ``func ff hold internal: parent reads -8.34 ps``
first. A SPEF without a ``*PORTS`` section stops ``stitch_spef.py``.

What was not checked
====================

The parent is a stand-in. It has no wire between the leaf and the unit's
pin, no crosstalk and no core registers, so the boundary paths follow the
unit's own budgets. Only two core leaf drivers and two input slews were
timed. The unit-alone figures come from the flow's final SPEF. Against
sign-off's own extraction, hold agrees to the last digit (2.454 ps) and
setup at SS reads 0.3 ps lower (26.37 against 26.67 ps).
