=========================
First whole sign-off run
=========================

The whole sign-off run on the first routed database (RTL ``93d0616``, flow
``b3e5713``, configuration ``5e774ee``), with
``signoff run signoff/mirissa_oqu.toml -j 4 --record``. It took 17 minutes at
four threads. Every check ran, in both modes and at the three corners.

Verdict
=======

::

    SIGNOFF FAIL mirissa_oqu (not signed off): 25 passed; failed: ir, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failing checks are listed in signoff/pending with their figures
and causes. Their fixes are all in the power grid and tree settings, so they
need a second pass from the floorplan (runs/first_route.rst gives the
diagnosis)::

    fail drop/VDD: 5.9264 % (at most 3), 41.5 mV at u_query_table/u_table/u_macro (143.068, 46.32)
    fail drop/VSS: 3.5979 % (at most 3), 25.2 mV at u_query_table/u_table/u_macro (143.068, 46.32)
    fail slew/func/TT: 152.43 ps (at most 60), u_depth_test/clamp_function[0]$_DFF_P_/CLK; 25 of 6087 pins over
    fail slew/func/SS: 7 pins over; worst u_query_table/g_queue[6].place_count[0]$_DFF_P_/SE 0.3261 ns (at most 0.32)

The static drop is reported at the macro's own node. Its supply pins and the
standard cells around it stay within 11 mV, so the drop sits in the few
M4 to M5 vias that carry the macro's current. The check counts each register
file at its Liberty power (70.6 mW for all nine on the workload) plus the
2 mW of the limits, which is more than the requirements' 2 mW for each SRAM.
We fix the grid for the larger figure.

The earlier run of the same database (configuration ``6810f13``) also failed
structure (three AHB inputs that a word-only slave never reads) and
crossings (85 crossings with no entry). Both were listed in the
configuration and pass here.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Bar
   * - Setup slack, func, SS
     - +15.7 ps
     - 0
   * - Hold slack, func, FF
     - +2.4 ps
     - 0
   * - Setup slack, shift, SS
     - +575 ps
     - 0
   * - Clock skew at the registers, ``clk``
     - 87 ps
     -
   * - Port skew, ``clk``, SS
     - 43.2 ps
     - 47.2 ps
   * - Placed cells
     - 42,630
     - 100,000
   * - Utilization
     - 64.8%
     -
   * - Die
     - 150.749 x 94.218 um
     - 1.6:1
   * - Power on the workload
     - 81.7 mW (macros 70.6)
     -
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
     - 0
   * - Mutants, all and control
     - 100%, 95%
     - 85%, 70%
   * - Lines and branches covered
     - 99.4%, 99.6%
     - 90%

Hazard run on the final netlist
===============================

The gate-level runs of ``test=hazard`` on the final netlist, from three
random starts and from all ones, each printed::

    FIGURE hazard_blocks_per_kcycle 1000
    FIGURE hazard_stalls 0

so the planned block rate holds on the routed netlist with no stall.

What was not checked
====================

The register files have typical-only views, so every figure on a path
through them, their power and the drop at them are estimates. The kit has
no antenna rules. Nothing is frozen yet, so the frozen check did not apply.
