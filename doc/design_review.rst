==========================
Mirissa-OQU design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show
with a failing case. R1 to R11 come from that review, S1 to S3 from a second
review of the reset and arbitration changes, F1 to F4 from writing the
specification, M1 to M5 from the Murphi models, and E1 to E5 from the
method of the revision 2 ECO on the release layout, and C1 to C5 from the
plan of the compact outline (release 1.2). Test names are the
testbench runs (``test=...``), models are named by their file in the
document Protocol and pipeline models, and run records are named by title.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - An accepted item could wait. An item asking for a tile load before
       its samples reached the accumulators about 392 cycles after
       acceptance (136 for a clear), and an end-marker item accepted without
       a credit waited on ``res_ready`` without bound. Both break the
       11-cycle limit.
     - high
     - Tile operations are command items without samples or markers.
       ``wi_ready`` is cleared on the edge that accepts a tile command or
       the end marker that takes the last credit. No skid register.
     - RTL latency assertion in every run, ``test=tile``,
       ``test=queries``
   * - R2
     - A 64-bit total read as two words could be torn. Entry
       0x0000_0000_FFFF_FFF0, low word read, a merge adds 0x20, high word
       reads 1, and software sees 2^32 too much. A write in two halves
       loses a carry in the same way.
     - high
     - The low-word read copies the high word into a holding register. A
       64-bit write is held and applied once, with its second half.
     - ``test=ahb``
   * - R3
     - Merges serialized over two or more cycles. With a begin and an end
       marker on every item the credits drain and the block rate halves.
     - high
     - Merge pipeline at one merge per cycle with same-entry forwarding.
       AHB table accesses use the same pipeline.
     - ``test=queries``
   * - R4
     - An end marker did not clear its slot. Begin, end at a count of 300,
       200 more samples, and a second end gave 800 instead of 500.
     - high
     - An end marker takes the count and clears the slot, keeping the
       binding.
     - ``test=queries``
   * - R5
     - With ``LANES`` = 8 the hazard run reaches at most 500 blocks per
       thousand cycles against the locked 1,000, with about 128 stalls.
     - medium
     - ``LANES`` is settled at the first synthesis. Sixteen lanes gave
       34,611 cells and eight would give about 26,400 (estimate), so
       sixteen is nearer the planned 50,000 and was kept. The goal stays
       at 1,000.
     - First synthesis run record, ``test=hazard``
   * - R6
     - A synchronizer on ``hresetn`` kept the slave in reset for two
       ``hclk`` edges after the bus left reset, so the first transfer
       completed OKAY and had no effect.
     - high
     - A release of ``hresetn`` reaches the ``hclk`` flops on the next
       edge, with an input delay on the port.
     - ``test=reset_hclk``
   * - R7
     - Credits counted over merge-queue and result-FIFO places together.
       Eight credits, a 4-place queue and a 3-cycle merge lose the fifth
       end marker, and its credit never returns.
     - high
     - Credits count merge-queue places only. A merge leaves the queue
       only when a result FIFO place is free for it.
     - ``test=queries``
   * - R8
     - After a short ``hresetn`` pulse in mid-access, the ``clk`` side
       still held its acknowledge, so the next access completed with the
       old read data and every later one was shifted.
     - high
     - The ``hclk`` side leaves reset waiting for the acknowledge to read
       low and the ``clk`` side waits for the request to read low (see S1
       for the flush that completes this).
     - ``test=reset_hclk``, ``test=reset_clk``
   * - R9
     - The plane bypass was one level short. A record for plane 5 accepted
       with an item on plane 5 lands in the macro on the edge of the
       item's read. If a record for plane 9 follows on the next edge, a
       bypass from the write register alone sees only plane 9 and the item
       takes the random read.
     - high
     - The bypass keeps a copy of the previous plane write and takes the
       newest record that is not younger than the item. As built, stage 0
       matches the item's plane against the write register and stage 1
       takes the record from the previous-write copy on a match.
     - ``test=planes``, ``plane.m``
   * - R10
     - The hazard figure had no defined window. Counting to the last
       accumulation gave 941, and a tile clear inside the run gave 500
       with 128 stalls.
     - medium
     - The rate is accepted blocks times 1,000 over the cycles from the
       first to the last acceptance, with plane loads and the clear before
       that window. A stall is a window cycle with ``wi_valid`` high and
       ``wi_ready`` low.
     - ``test=hazard`` on RTL and on the final netlist
   * - R11
     - Samples 5 and 10 straddle two macro pairs 37 to 40 um apart, which
       added about 90 ps to those lanes' loop.
     - low
     - Each straddling lane sits whole in channel 1 with its registers,
       and only its macro pin connections cross. At placement the straddle
       costs lane 5 about 24 ps of loop slack.
     - First placement run record
   * - S1
     - After ``hresetn`` alone, a table access was still being served on
       the ``clk`` side. The slave left reset, raised a request for a new
       access, and the acknowledge of the old one completed it with the
       old read data.
     - high
     - After ``hresetn`` the slave runs a flush handshake in
       ``oqu_ahb_slave`` before any new request. ``oqu_regs`` acknowledges
       it only with no access in progress, its acknowledge low and the
       request read low. M1 and M2 complete the flush.
     - ``test=reset_hclk`` (a three-edge pulse cutting a table read at
       each step of its handshake), ``handshake.m``, which gives this
       trace with the flush removed
   * - S2
     - With an end marker on every item the merge pipeline is busy in every
       cycle. An AHB table access that waited for a free cycle never got
       one.
     - high
     - AHB table accesses have priority. The merge issue stage gives a
       waiting access the next pipeline slot and the merge queue holds for
       that cycle.
     - ``test=queries`` (table reads while a merge enters the table every
       cycle), ``merge.m``, which starves the access with the priority
       removed
   * - S3
     - With ``hresetn`` used raw as a synchronous reset, an assertion
       between ``hclk`` edges reached the flops unsynchronized and could
       leave them metastable.
     - high
     - ``oqu_ahb_reset`` makes the internal reset the OR of ``hresetn``
       and its two-flop synchronized copy. Release acts on the next edge,
       an assertion only after 3 low edges, and shorter pulses are
       ignored.
     - ``test=reset_hclk`` (pulses of one and two edges that change
       nothing, an access in the first cycle after each release),
       ``handshake.m`` (``hresetn`` as one event)
   * - F1
     - A credit is held from acceptance until its merge is issued from the
       queue and returns to ``wi_ready`` through registers, so it can be
       taken again 11 cycles after it was taken. With 8 credits, a stream
       with an end marker on every item is accepted at 8 items in 11
       cycles at best, not one per cycle.
     - medium
     - Credits and merge-queue places raised to 16, which covers the round
       trip with five credits to spare. In such a stream they absorb four
       AHB table accesses, and each later access costs one cycle
       (interface specification, section Work items). ``test=queries`` went
       from 676 to 1000 items per thousand cycles and now fails below 1000.
     - ``test=queries``, rate with an end marker on every item, measured
       without table accesses
   * - F2
     - The result FIFO reserves a place when a merge leaves the queue and
       frees it when the result is taken, about 4 cycles later. If the
       place were freed one edge after the transfer, 4 places would carry
       only 4 merges in 5 cycles and back up into the credits.
     - low
     - The reservation count drops on the edge of the transfer, so the
       next merge can issue in the cycle after it.
     - ``test=queries`` (rate with an end marker on every item)
   * - F3
     - The synchronized copy in ``oqu_ahb_reset`` reads low for two edges
       after any low period. A one-edge ``hresetn`` pulse in that window
       resets the slave at once, and an asynchronous fall there reaches
       the flops unsynchronized.
     - low
     - The interface requires ``hresetn`` to stay high for 3 edges between
       low periods, which an AHB reset controller meets.
     - ``test=reset_hclk`` keeps that spacing
   * - F4
     - The eight-operand base depth in stage 2 is estimated at 865 ps at SS
       against about 870 ps left after uncertainty and derate, so any
       spread in placement misses setup.
     - medium
     - The sum is split across stages 1 and 2. Stage 1 reduces the eight
       operands to four carry-save rows and stage 2 finishes them with one
       add, so no stage was added and the latency stays at 8.
     - First placement run record (the base depth is not among the worst
       paths at 131 ps of slack), RTL latency assertion
   * - M1
     - After a completed flush, a second ``hresetn`` soon after finds
       ``flush_acknowledge`` still reading high on ``hclk``. The new flush
       completes at once, while the ``clk`` side may still hold the
       acknowledge of an access cut by the second reset.
     - high
     - The ``hclk`` side waits for ``flush_acknowledge`` to read low
       before it raises ``flush_request``.
     - ``handshake.m``, ``test=reset_hclk`` (two pulses with 3 to 6 high
       edges between them)
   * - M2
     - A table read is cut by ``hresetn`` and ``rst_n`` hits during the
       flush. The acknowledge of the cut access and ``flush_acknowledge``
       cross on separate synchronizers and can arrive out of order, so the
       old acknowledge can still read high when the flush is over and
       complete the next access with the old data.
     - high
     - After the flush, the first request is raised only once the
       acknowledge also reads low. The slave checks this before every
       request.
     - ``handshake.m``, ``test=reset_hclk`` (``rst_n`` as ``hresetn``
       rises from cutting a table read)
   * - M3
     - If ``clk_ready`` were low for less than its synchronizer's delay
       after ``rst_n``, the ``hclk`` side could miss it. A transfer
       waiting for an acknowledge that the reset cleared would then wait
       without end.
     - high
     - ``clk_ready`` is low from ``rst_n`` through the 64-cycle table
       initialization, at least 66 ``clk`` periods. While ``hclk``'s period
       is less than 31 times ``clk``'s, the upper bound of the interface's
       clock range, two ``hclk`` edges fall inside that, and a request that
       the ``hclk`` side raises on a level sampled before the fall is taken
       by the ``clk`` side before the edge at which ``clk_ready`` rises, so
       it is answered with the error flag and has no effect.
     - ``handshake.m`` (as a stated limit), ``test=reset_clk`` (``rst_n``
       during an access waiting for the ``clk`` side)
   * - M4
     - If the held address or data followed the bus while the request was
       high, a write whose data phase overlaps the next address phase
       could be captured on ``clk`` with the next transfer's address.
     - high
     - The held registers change only while the request is low, the
       request rises with the write data, and ``clk`` captures address,
       flag and data in the first cycle in which the synchronized request
       reads high. After ``hresetn`` cuts a request, the next address phase
       reloads them no earlier than 2 ``hclk`` periods after the rise,
       later than that capture (4 ``clk`` edges at most) while ``hclk``'s
       period is more than twice ``clk``'s, the lower bound of the
       interface's clock range.
     - ``handshake.m``, ``test=ahb`` (back-to-back transfers with address
       phases overlapping data phases)
   * - M5
     - A TABLE_HI write of an entry, with a merge on the same entry issued
       in the next cycle. If the write were not a forwarding source, the
       merge would read the macro before the write lands, add its count
       to the old total and write that back, and the write would be lost.
     - high
     - A 64-bit write goes through the write register and the
       previous-write copy like a merge, so later merges forward from it.
       A table read writes nothing back and is never a forwarding source.
     - ``merge.m``, ``test=queries`` (one-block queries on an entry right
       after a write of it)
   * - E1
     - An ECO with a make target of its own would be left out of
       ``make signoff``, so a clean rebuild would sign off the release and
       never the revision that is shipped.
     - high
     - ``make signoff`` builds the release, then the ECO on its final
       database, the project's own checks and views of both, and runs
       both sign-off configurations, ``mirissa_oqu`` and
       ``mirissa_oqu_eco1``.
     - ``make signoff`` at ``fb97f90`` (record Revision 2 ECO, section
       Sign-off): both configurations from one run
   * - E2
     - A detailed route of the ECO's nets on the routed database takes up
       the released nets and clock wiring as well. On this design it
       started the whole design again from its guides (774,709 violations
       70% into the first pass), and the router moves neighbours and clock
       trunks.
     - high
     - The ECO's nets are routed in a scratch session in which every
       released net is special wiring, and only their wires are copied
       back. The released wiring is compared shape for shape. A corner
       spacing break against a held wire, which the router does not see,
       is mended by a patch on the ECO's wire; no released net is routed
       again. The new cells are placed with free M2 tracks over their
       pins and their own M2 pins clear of held wires, so that the held
       wiring leaves them room.
     - Record Revision 2 ECO: ``nets_rerouted`` within the goal's 975,
       ``[frozen]`` 7 of 7, routing and LVS clean in the ``make signoff``
       run at ``fb97f90``
   * - E3
     - Timing repair on the parasitics of the release would miss the new
       cells and the rerouted nets, and repair the wrong paths.
     - medium
     - The ECO is routed, filled and extracted, and the final report is
       written, before the hold ECO reads that report's SPEF.
     - Record Revision 2 ECO (timing after the report and the hold ECO:
       no endpoint within the 2 ps margin, no swap)
   * - E4
     - A hold fix that swaps a clock leaf buffer changes the clock tree,
       which ``[frozen]`` keeps.
     - medium
     - The hold ECO tries the data-path swaps of an endpoint before its
       clock leaf, and any leaf it swaps is listed under ``except`` with
       its reason.
     - ``frozen`` of ``mirissa_oqu_eco1``
   * - E5
     - CI without mutants and coverage on the patched RTL would let a
       revision 2 test gap land.
     - medium
     - CI runs lock, design, bench, mutants and coverage of
       ``mirissa_oqu_eco1`` on the patched copy.
     - ``.ci/run`` (``make ci``)
   * - C1
     - Macros and keep-outs keep their area, so the rows for cells shrink
       by 15% against the core's 10%, and the cells that enter placement
       fill about 69% of them, above the platform's target density of
       0.60, which the release does not override, so global placement
       stops.
     - high
     - The compact variant sets its own target density, 0.72, from the
       trial placement's row fill and density map. The placer of this
       flow does not stop at 0.60: it raises the target itself
       (``GPL-0302``), as it did for the release (0.64), so the setting
       makes explicit what was implicit.
     - Record Compact first placement: row fill 66.6% entering placement,
       71.7% of the free area with padding, density map, setting chosen;
       global route without overflow
   * - C2
     - With the release's constants all the lost width comes out of the
       three channels (rows 12.65 to 10.11 um), and channel 1 holds the
       registers of lanes 5 to 10. Macro input hold buffers would crowd
       them further.
     - medium
     - The back-to-back macros of neighbouring pairs (D1 and D2, D3 and D4)
       stand together with no rows between them; the channels measure
       17.29 um between macros against the release's 16.97 to 17.02 um.
       The macros' clock lead keeps their inputs free of hold buffers.
     - Record Compact first placement (row fill of each channel 64.4%,
       57.5%, 64.0%); implementation check on the final database of each
       compact layout (no hold buffer on a register file input; record
       Compact second run)
   * - C3
     - An outline derived from a utilization uses revision 2's slightly
       larger netlist, so at 62.6% the die comes out just over the goal.
     - medium
     - The core is fixed at 2,520 sites by 315 rows and the die at
       142.992 x 89.370 um (12,779.2 um²); the utilization (62.61%) is
       reported as a result.
     - ``goals`` of ``mirissa_oqu_compact``; floorplan check
       ``--outline compact`` in CI
   * - C4
     - The floorplan and implementation checks hold 56% starting
       utilization; the compact die needs about 62.6%, so either they fail
       or, changed, they stop holding the release to its outline.
     - high
     - The compact outline is a product of its own: the checks take
       ``--outline compact`` for the compact variant only, and hold the
       release to 56% as before.
     - CI: ``make check-floorplan`` (release, 56.18%) and
       ``make check-floorplan-compact``; own checks of both in
       ``make signoff``
   * - C5
     - Running the release flow at 7 threads beside the compact one can
       change its global placement, so ``rebuilt`` and ``record`` fail for
       both released configurations.
     - high
     - The release and its ECO stay at 8 threads; the compact flow runs
       beside them at 7, pinned from its first run. The shared macro
       script keeps the release's result: a release floorplan with it
       wrote the same macro placement and DEF as the release database.
     - Record Compact first placement (release floorplan unchanged);
       ``make signoff`` with ``record`` and ``rebuilt`` passing for
       ``mirissa_oqu`` and ``mirissa_oqu_eco1`` in the release 1.2 run
       (a fresh clone at ``0b84da2``, the compact flow beside them)
