==========================
Mirissa-OQU design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show
with a failing case. R1 to R11 come from that review, S1 to S3 from a second
review of the reset and arbitration changes, and F1 to F4 from writing the
specification. Test names are the testbench runs (``test=...``), and run
records are named by title.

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
     - ``LANES`` is settled at the first synthesis. Eight lanes need the
       goal locked again at 500 first, stalls counted against that rate.
     - First synthesis run record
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
     - The bypass also keeps a copy of the previous plane write and takes
       the newest record that is not younger than the item.
     - ``test=planes``, Murphi pipeline model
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
       and only its macro pin connections cross.
     - First placement run record
   * - S1
     - After ``hresetn`` alone, a table access was still being served on
       the ``clk`` side. The slave left reset, raised a request for a new
       access, and the acknowledge of the old one completed it with the
       old read data.
     - high
     - After ``hresetn`` the slave runs a flush handshake before any new
       request. The ``clk`` side acknowledges it only with no access in
       progress, its acknowledge low and the request read low.
     - ``test=reset_hclk``, Murphi handshake model
   * - S2
     - With an end marker on every item the merge pipeline is busy in every
       cycle. An AHB table access that waited for a free cycle never got
       one.
     - high
     - AHB table accesses have priority. A waiting access takes the next
       pipeline slot and the merge queue holds for that cycle.
     - ``test=queries``
   * - S3
     - With ``hresetn`` used raw as a synchronous reset, an assertion
       between ``hclk`` edges reached the flops unsynchronized and could
       leave them metastable.
     - high
     - ``oqu_ahb_reset`` ORs ``hresetn`` with its two-flop synchronized
       copy. Release acts on the next edge, and an assertion only after 3
       low edges. Shorter pulses are ignored.
     - ``test=reset_hclk``, construction of ``oqu_ahb_reset``
   * - F1
     - A credit is held from acceptance until its merge leaves the queue,
       at least 9 edges, and returns to ``wi_ready`` through registers, so
       the round trip is 10 to 12 cycles. With 8 credits, a stream with an
       end marker on every item is accepted at 8 items per 10 to 12 cycles,
       700 to 800 per thousand, not one per cycle.
     - medium
     - Credits and merge-queue places raised to 16, which covers the round
       trip with room for AHB table accesses. ``test=queries`` went from 676
       to 1000 items per thousand cycles and now fails below 1000.
     - ``test=queries``, rate with an end marker on every item
   * - F2
     - The result FIFO reserves a place when a merge leaves the queue and
       frees it when the result is taken, about 4 cycles later. If the
       place were freed one edge after the transfer, 4 places would carry
       only 4 merges in 5 cycles and back up into the credits.
     - low
     - The place is free for the next merge in the cycle of the transfer.
     - ``test=queries``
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
     - Stage 2 may take one of the three spare stages, placed ahead of
       stage 3 so that the forwarding window stays at three items.
     - First synthesis and first placement run records
