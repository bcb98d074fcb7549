=====================================
Mirissa-OQU interface specification
=====================================

Mirissa-OQU (``mirissa_oqu``) takes 4x4 sample blocks from the conservative
rasterizer, tests them against the depth of the current 64x32 tile and counts
the passing samples for up to 16 open occlusion queries. Plane records arrive
on a port of their own, tile depth is loaded and stored between tiles over a
128-bit port, query results leave on a 96-bit stream, and a 32-bit AHB-Lite
slave gives access to the configuration registers and the 64-entry query
table. This document describes what is seen at the ports and registers. The
internal design is in the specification.

Every port except the AHB-Lite slave and its reset is synchronous to ``clk``.
A valid/ready transfer takes place on a rising clock edge at which both valid
and ready are high. An input valid may fall, and its data change, before the
transfer. Every output is driven straight from a register. The
figures in this document are for ``LANES`` = 16, which is the planned
configuration (see the specification, section Lanes).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low, synchronized inside
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low
   * - ``wi_valid``
     - in
     - 1
     - ``clk``
     - Work item valid
   * - ``wi_ready``
     - out
     - 1
     - ``clk``
     - Work item ready
   * - ``wi_data``
     - in
     - 72
     - ``clk``
     - Work item (section Work item)
   * - ``pl_valid``
     - in
     - 1
     - ``clk``
     - Plane record valid
   * - ``pl_ready``
     - out
     - 1
     - ``clk``
     - Plane record ready
   * - ``pl_idx``
     - in
     - 7
     - ``clk``
     - Plane store index written
   * - ``pl_data``
     - in
     - 128
     - ``clk``
     - Plane record (section Plane record)
   * - ``ts_ld_valid``
     - in
     - 1
     - ``clk``
     - Tile depth load beat valid
   * - ``ts_ld_ready``
     - out
     - 1
     - ``clk``
     - Tile depth load beat ready
   * - ``ts_ld_last``
     - in
     - 1
     - ``clk``
     - Marks the last beat of a load
   * - ``ts_ld_data``
     - in
     - 128
     - ``clk``
     - Load beat (section Tile depth beats)
   * - ``ts_st_valid``
     - out
     - 1
     - ``clk``
     - Tile depth store beat valid
   * - ``ts_st_ready``
     - in
     - 1
     - ``clk``
     - Tile depth store beat ready
   * - ``ts_st_last``
     - out
     - 1
     - ``clk``
     - Marks the last beat of a store
   * - ``ts_st_data``
     - out
     - 128
     - ``clk``
     - Store beat
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result ready
   * - ``res_data``
     - out
     - 96
     - ``clk``
     - Result (section Result)
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, only 3'b010 is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Bus ready (previous transfer complete)
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

While the ``clk`` domain is in reset or initialization, ``wi_ready``,
``pl_ready``, ``ts_ld_ready``, ``ts_st_valid``, ``ts_st_last`` and
``res_valid`` are low. While the ``hclk`` domain is in reset,
``ahb_hreadyout`` is high and ``ahb_hresp`` low. ``ts_st_data`` and
``res_data`` carry meaning only in the cycle of a transfer and may be
unknown at other times. ``ahb_hrdata`` changes only on the ``hclk`` edge
that ends the wait states of an access to this unit (by its response or
by ``hresetn``), so the data of a read stays on the port through the idle
cycles after it and the wait states of the next access. ``scan_out`` is
not checked in functional operation.


Formats
=======

Work item
---------

Every bit of ``wi_data`` is read, so none is reserved.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``blk``
     - Block in the tile, x = ``blk[3:0]``, y = ``blk[6:4]``
   * - 22:7
     - ``cov``
     - Sample coverage, bit s covers sample s
   * - 29:23
     - ``plane``
     - Plane store index
   * - 45:30
     - ``qmask``
     - Query slots that count this item's passing samples
   * - 46
     - ``qbeg``
     - Begin marker, applied before this item's samples
   * - 50:47
     - ``qbeg_slot``
     - Slot that the begin marker opens
   * - 56:51
     - ``qbeg_id``
     - Query table entry bound to that slot
   * - 57
     - ``qend``
     - End marker, applied after this item's samples
   * - 61:58
     - ``qend_slot``
     - Slot that the end marker closes
   * - 63:62
     - ``tile_op``
     - 0 block, 1 load tile depth, 2 clear tile depth, 3 store tile depth
   * - 71:64
     - ``tag``
     - Returned in the result of this item's end marker

An item with a nonzero ``tile_op`` is a tile command. Only its ``tile_op``
field is read. It has no samples and no markers.

Sample s (0 to 15) of block ``blk`` is the tile pixel

* x = 4 * ``blk[3:0]`` + (s mod 4), from 0 to 63,
* y = 4 * ``blk[6:4]`` + (s div 4), from 0 to 31.

Plane record
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``z0``
     - Depth at tile pixel (0, 0), two's complement, 8 fraction bits
   * - 63:32
     - ``dzdx``
     - Depth step per pixel in x, same format
   * - 95:64
     - ``dzdy``
     - Depth step per pixel in y, same format
   * - 98:96
     - ``func``
     - Compare function (table below)
   * - 99
     - ``zwrite``
     - Depth-write enable
   * - 127:100
     -
     - Stored, not used

The depth of sample s is computed exactly, without wrap, and then floored
and saturated::

    d = floor((z0 + dzdx * x + dzdy * y) / 256)
    depth = min(max(d, 0), 2**24 - 1)

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - ``func``
     - Name
     - The sample passes the compare when
   * - 0
     - never
     - never
   * - 1
     - less
     - depth < stored
   * - 2
     - equal
     - depth = stored
   * - 3
     - less or equal
     - depth <= stored
   * - 4
     - greater
     - depth > stored
   * - 5
     - not equal
     - depth != stored
   * - 6
     - greater or equal
     - depth >= stored
   * - 7
     - always
     - always

A sample passes when its ``cov`` bit is set and the compare is true. When
``zwrite`` is set, every passing sample writes its depth into the tile
depth. Other samples keep the stored value.

Depth word
----------

The tile depth holds one 384-bit word per block, addressed by ``blk``.
Sample s of the block is in bits 24s+23 to 24s, an unsigned 24-bit depth.

Tile depth beats
----------------

A load or a store moves the whole tile as 384 beats of 128 bits. Beat n
carries bits 128j+127 to 128j of the word of block b, where b = n div 3
and j = n mod 3. Samples 5 and 10 are split across two beats of their block.
Beat 383 is the last.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``total``
     - Table entry after the merge
   * - 71:64
     - ``tag``
     - ``tag`` of the item that carried the end marker
   * - 77:72
     - ``id``
     - Query table entry merged into
   * - 81:78
     - ``slot``
     - Slot that the end marker closed
   * - 82
     - ``wrap``
     - Set when the 64-bit addition carried out
   * - 95:83
     - ``seq``
     - Result sequence number, 0 for the first result after ``rst_n``,
       wraps at 2^13


Work items
==========

The unit accepts one work item per cycle. ``wi_ready`` is low in a cycle
when, after the previous clock edge, any of the following holds:

* the ``clk`` domain is in reset or initialization,
* a tile command has been accepted and has not finished,
* no credit is free.

``wi_ready`` is never low for any other reason, so a run of block items
with free credits and no tile command is accepted at one item per cycle,
whatever blocks, planes and slots it uses. Once accepted, an item never
waits. Its passing samples are added to the slot accumulators 8 cycles
after the edge that accepted it, and never later than 11.

A block item uses the tile depth as left by every item accepted before it,
including the item in the previous cycle, and it uses the plane record at
its ``plane`` index as left by every plane record accepted before it or on
the same edge.

There are 16 credits. An item with ``qend`` set takes one at acceptance,
and the credit returns when its merge leaves the merge queue. The merge
queue has 16 places and the result FIFO 4, and a merge leaves the queue only
when a FIFO place is free for it. While ``res_ready`` is held low, the unit
therefore accepts 20 end-marker items beyond those whose results have been
transferred, and then holds ``wi_ready`` low until a result is taken. A
credit comes back about 12 cycles after it was taken, so 16 credits carry a
stream in which every item carries an end marker at one item per cycle
while ``res_ready`` is high and no AHB table access comes.

Each TABLE_LO read and each TABLE_HI write takes the merge issue slot of
one cycle, in which no merge leaves the merge queue (a TABLE_HI read and a
TABLE_LO write use only the holding registers). In such a stream the first
four of these accesses cost nothing, and each later one holds ``wi_ready``
low for one cycle. Every cycle in which no end-marker item is accepted, a
stall cycle included, wins one back, up to four.

Plane records
=============

``pl_ready`` is high whenever the ``clk`` domain is out of reset and
initialization, also during tile commands. A record accepted with index i
replaces plane i. Plane contents are undefined until loaded.

Tile commands
=============

A tile command acts once every earlier item has written its depth. Work
items wait at the port until it has finished. How many cycles this takes
beyond the beats themselves is not fixed.

Load (``tile_op`` 1)
    ``ts_ld_ready`` rises and the unit takes exactly 384 beats, writing
    every sample of every block. ``ts_ld_ready`` may also be low in some
    cycles of the load, and it is low outside loads. ``ts_ld_last`` is
    expected on beat 383 only. If it is high on an earlier beat or low on
    beat 383, STATUS.LOAD_LAST_ERROR is set, and the load still takes
    exactly 384 beats.
Clear (``tile_op`` 2)
    Every sample of every block is set to CLEAR_DEPTH. No port is used.
Store (``tile_op`` 3)
    The unit sends 384 beats on ``ts_st_``, with ``ts_st_last`` high on
    beat 383 only. ``ts_st_ready`` may be low at any time. Once
    ``ts_st_valid`` is high, it stays high and ``ts_st_data`` and
    ``ts_st_last`` stay stable until the beat is taken. From the first beat
    to beat 383, ``ts_st_valid`` never falls between beats, so the store
    moves one beat in every cycle in which ``ts_st_ready`` is high.

A tile command does not change the slots, the query table or the planes.

Query slots and results
=======================

Each of the 16 slots has a 32-bit accumulator, reset to 0, and a binding to
a query table entry, reset to entry 0. For a block item, the count stage
works in this order:

#. If ``qbeg`` is set, slot ``qbeg_slot`` is cleared and bound to
   ``qbeg_id``. A count already in that slot is discarded.
#. The number of passing samples (0 to 16) is added, modulo 2^32, to every
   slot whose bit is set in ``qmask``. The markers do not set bits of their
   own, so a slot counts the item's samples only if ``qmask`` has its bit.
#. If ``qend`` is set, the count of slot ``qend_slot`` is queued as a merge
   into the entry bound to that slot, with the item's ``tag``, and the slot
   is cleared. Its binding is kept, so a second end marker without a new
   begin merges only what was counted in between.

A merge adds the 32-bit count, zero-extended, to the 64-bit entry, writes
the sum back and sends a result with the new total. ``wrap`` is set when
the old total plus the count is 2^64 or more. Results leave in the order
in which their end-marker items were accepted. Once ``res_valid`` is high
it stays high with ``res_data`` stable until the result is taken.

An end-marker item accepted at edge 0, with the merge queue and the result
FIFO empty, ``res_ready`` high and no AHB table access waiting, raises
``res_valid`` by edge 16 at the latest.

Registers
=========

The registers are 32-bit words at byte addresses in ``ahb_haddr``. Bits
1:0 of the address are ignored. Registers live in the ``clk`` domain and
are reset by ``rst_n`` only. Addresses not listed read 0, and writes to
them and to read-only registers are ignored. Both get OKAY.

Two revisions of the unit exist. Revision 1 (ID 0x4F51_0001) is release
1.0.1. Revision 2 (ID 0x4F51_0002) differs only in the three counters,
which a write clears (section Counter clear). Everything else in this
document holds for both.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4F51_0001 (revision 1), 0x4F51_0002 (revision 2)
     - Unit identification
   * - 0x004
     - STATUS
     - RO, W1C
     - 0x0000_0100
     - Fields below
   * - 0x008
     - CLEAR_DEPTH
     - RW
     - 0x00FF_FFFF
     - [23:0] depth written by a tile clear, [31:24] read 0
   * - 0x00C
     - ITEM_COUNT
     - RO (revision 1), RC (revision 2)
     - 0
     - Accepted work items, tile commands included
   * - 0x010
     - STALL_COUNT
     - RO (revision 1), RC (revision 2)
     - 0
     - Cycles with ``wi_valid`` high and ``wi_ready`` low, outside reset
       and initialization
   * - 0x014
     - RESULT_COUNT
     - RO (revision 1), RC (revision 2)
     - 0
     - Results transferred on ``res_``
   * - 0x800 + 8e
     - TABLE_LO[e]
     - RW
     - 0
     - Bits 31:0 of query table entry e (0 to 63)
   * - 0x804 + 8e
     - TABLE_HI[e]
     - RW
     - 0
     - Bits 63:32 of query table entry e, through the holding registers

The three counters are 32 bits wide and wrap. RC: a read returns the
count and a write clears it (revision 2 only; section Counter clear).

Counter clear
-------------

In revision 1 a write to ITEM_COUNT, STALL_COUNT or RESULT_COUNT is
ignored, like a write to any read-only register. In revision 2 it clears
that counter and no other, so software can start each interval from zero
without a reset. The written data is ignored, and the transfer gets OKAY
under the same rules as every other write (section AHB-Lite slave): it has
wait states, and it gets ERROR, with no effect, while the ``clk`` domain is
not ready.

The clear takes effect on one ``clk`` edge between the address phase and
the completion of the write, the same edge for the whole counter. Events
on earlier edges are counted in the old interval and lost with it, and
events on later edges are counted from zero. An event that falls on the
clearing edge itself (an accepted item for ITEM_COUNT, a stall cycle for
STALL_COUNT, a result transferred on ``res_`` for RESULT_COUNT) is the
first event of the new interval: the counter reads 1 after that edge, not
0. So no event is lost at the clear, and a counter whose event comes in
every cycle reads, after the clear, the number of cycles from the clearing
edge to the edge the read samples, that edge included. A read that
completes after the clear's completion never returns a count of the old
interval.

At the ports the clearing edge can only be placed inside that window, and
counting the clearing edge's event looks the same as clearing one edge
earlier. A testbench that checks the same-edge rule needs the edge itself,
which the handshake fixes in a zero-delay simulation. The request rises on
the ``hclk`` edge that ends the write's first data-phase cycle, when no
earlier transfer or flush is still in progress. Counting the first rising
``clk`` edge after that ``hclk`` edge as edge 1, the clear loads the
counter on edge 4, and a read started in the same way takes every register,
STATUS included, as it is after edge 3 (a TABLE_LO read then goes on to the
query table, section Query table access). Each counter takes its event one
edge after the transfer at the ports (an item accepted on edge 3 is counted
on edge 4). At the ports the clearing edge of the same-edge rule is
therefore edge 3. The new interval holds the events of edge 3 and later,
and such a read returns the events up to edge 2. In silicon the
synchronizer can add one edge to all of these.

What a clear write does as the first access after a reset alone:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - First access is a counter clear
   * - ``rst_n`` alone
     - The counters are already 0 from the reset. The write gets ERROR,
       with no effect, until initialization has ended and the ready level
       has crossed (section Initialization and resets). Once taken, it
       clears the counter like any later clear, so events counted between
       the end of initialization and the clearing edge are dropped.
   * - ``hresetn`` alone
     - The counters are not reset and keep counting. The write is served
       normally (after the flush handshake, which adds wait states) and
       clears the counter. A clear write abandoned by ``hresetn`` in its
       data phase may or may not take effect, as any abandoned write.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 24 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - BUSY
     - An accepted item has not reached the slot accumulators, or a tile
       command has not finished
   * - 1
     - TILE_ACTIVE
     - A tile command has been accepted and has not finished
   * - 2
     - LOAD_LAST_ERROR
     - Sticky, set by a misplaced ``ts_ld_last``, cleared by writing 1
   * - 3
     -
     - Reads 0
   * - 8:4
     - FREE_CREDITS
     - Free credits, 0 to 16
   * - 11:9
     - RESULT_FIFO_LEVEL
     - Results waiting in the result FIFO, 0 to 4
   * - 31:12
     -
     - Read 0

The STATUS reset value is the value once initialization has ended. A
write to STATUS changes only LOAD_LAST_ERROR.

Query table access
------------------

A 64-bit entry is read low word first. A read of TABLE_LO[e] returns bits
31:0 of entry e and, in the same table access, copies bits 63:32 into the
read holding register. A read of TABLE_HI[e], for any e, returns the read
holding register and does not access the table. A write of TABLE_LO[e]
only loads the write holding register. A write of TABLE_HI[e] writes
{the written word, the write holding register} into entry e as one 64-bit
write. There is one holding register for reads and one for writes, shared
by all entries, and both are reset to 0 by ``rst_n``.

For example, entry 5 holds 0x0000_0000_FFFF_FFF0 and software reads it.
The read of TABLE_LO[5] (0x828) returns 0xFFFF_FFF0 and keeps 0x0000_0000.
A merge of 0x20 into entry 5 then completes and sends a result with total
0x0000_0001_0000_0010. The read of TABLE_HI[5] (0x82C) returns 0x0000_0000,
so software sees 0x0000_0000_FFFF_FFF0, the whole value before the merge,
and never the torn 0x0000_0001_FFFF_FFF0. In the same way, software writes
0x0000_0000 to 0x828, a merge of 0x20 into entry 5 then completes, and
software writes 0x0000_0001 to 0x82C. Entry 5 then holds exactly
0x0000_0001_0000_0000, and the merge's own result shows the total before
the write plus 0x20.

After ``rst_n`` the unit clears all 64 entries, which takes 64 cycles of
``clk`` after the synchronized reset ends.

AHB-Lite slave
==============

The slave follows AHB-Lite. A transfer is taken in its address phase when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. IDLE and BUSY
transfers, and cycles with ``ahb_hsel`` low, get OKAY with no wait state.
There are no bursts beyond a sequence of single word transfers.

Every read and write is carried to the ``clk`` domain and back by a
handshake, so every transfer has wait states (``ahb_hreadyout`` low).
Their number is not fixed, and a testbench must accept any number. With
``clk`` running at its period, every transfer completes within 32 ``hclk``
cycles of its address phase, the first one after either reset included,
also while a merge enters the query table in every cycle. A write has
taken effect when its transfer completes. A read returns the register's
value at one ``clk`` edge between the address phase and the completion.

The slave answers with the two-cycle ERROR response (``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high) in these cases, and the
transfer has no effect:

* ``ahb_hsize`` is not 3'b010,
* the ``clk`` domain is not ready (section Initialization and resets) when
  the transfer is taken or while it waits for the ``clk`` side.

A transfer that gets ERROR when it is taken has no wait state before its
ERROR response, and ``ahb_hrdata`` may change on the edge that starts an
ERROR response.

Initialization and resets
=========================

Both resets are active low and act on clock edges, so each clock must run
while its reset is low. While an AHB transfer is in progress, the AHB
crossing needs ``hclk``'s period to be more than 2 and less than 31 times
``clk``'s period (2.65 at the rated clocks, 943 ps and 2.5 ns). Either
clock may be stopped while no AHB transfer is in progress. The
specification, section Handshake, derives the two bounds.

``rst_n`` is synchronized into the ``clk`` domain. It must be low for at
least 3 rising edges of ``clk``. A shorter pulse either resets the whole
domain or has no effect. The ``clk`` domain enters reset on the third
rising edge of ``clk`` at which ``rst_n`` is low (one edge later in
silicon). After the synchronized reset ends, the query table is
initialized, and then ``wi_ready`` and ``pl_ready`` rise together. This
happens within 100 ``clk`` cycles of ``rst_n`` rising.

``hresetn`` resets the ``hclk`` domain. It must be low for at least 3
consecutive rising edges of ``hclk`` to take effect. Pulses of 1 or 2
edges are ignored. Between two low periods, ``hresetn`` must be high for at
least 3 rising edges of ``hclk``. Release acts on the next edge, so
a transfer whose address phase is in the first ``hclk`` cycle after
``hresetn`` rises is served normally.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk``-domain state is cleared: slots and bindings, credits,
       merge queue, result FIFO, registers, counters, holding registers and
       ``seq``. Items in flight, waiting merges and results are lost, and
       ``res_valid`` and ``ts_st_valid`` fall. A running tile command is
       abandoned. The query table is initialized again. Plane and depth
       contents are kept but undefined, so planes and tile depth must be
       loaded (or the depth cleared) again. An AHB transfer waiting for the
       ``clk`` side ends with ERROR, unless the ``clk`` side had already
       acknowledged it. New transfers get ERROR until initialization has
       ended and for up to 3 rising edges of ``hclk`` after that, while the
       ready level crosses. Nothing in the ``hclk`` domain is reset.
   * - ``hresetn`` alone
     - The AHB slave returns to idle and a transfer in its data phase is
       abandoned without a response. If that transfer had reached the
       ``clk`` side, it is completed there, so an abandoned write may or may
       not take effect. No ``clk``-domain state is reset, the holding
       registers included. The next transfer is served normally and never
       returns the data of the abandoned one.
   * - both
     - Both of the above. Transfers get ERROR until the ``clk`` domain has
       initialized.

Where requests meet
===================

Requests are ordered by the unit as below. Where the table says the order
is free, a testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Resource
     - Requests
     - Outcome
   * - Depth word
     - Block items on the same block, at any spacing
     - Acceptance order. Each sees the depth written by every earlier one.
   * - Depth word
     - Block item and tile command
     - Acceptance order. A tile command acts after every earlier item, and
       later items wait for it.
   * - Plane index
     - Plane record and block item on that index
     - The item uses the newest record accepted before it or on the same
       edge, and no record accepted later.
   * - Slot
     - ``qbeg`` and ``qend`` on one slot in one item
     - Clear and bind, add, then merge. The merge carries this item's
       samples only (if ``qmask`` has the slot).
   * - Query entry
     - Two merges
     - End-marker acceptance order. Each adds to the total left by the one
       before, also on consecutive cycles.
   * - Query entry
     - Merge and AHB table read
     - The read includes every merge whose result was transferred before
       the read's address phase, and no merge whose end-marker item was
       accepted after the read completed. For merges in between the order
       is free, but the read always returns the total after a whole number
       of merges.
   * - Query entry
     - Merge and TABLE_HI write
     - The 64-bit write and each merge happen one after the other, in a
       free order for merges in flight during the transfer. A merge before
       the write is overwritten. A merge after it adds to the written value.
   * - Query entry
     - Initialization and AHB table access
     - The access gets ERROR.
   * - Holding register
     - TABLE_LO reads of two entries before a TABLE_HI read
     - The TABLE_HI read returns the high word of the later TABLE_LO read.
   * - Holding register
     - TABLE_LO write of entry i, then TABLE_HI write of entry j
     - Entry j receives {high word, low word written for i}.
   * - STATUS
     - W1C of LOAD_LAST_ERROR and a new misplaced ``ts_ld_last``
     - The bit is set.
   * - CLEAR_DEPTH
     - Write that completes while a clear runs
     - Each block takes either the old or the new value in all its samples.
       Which blocks take which is free.
   * - Counters
     - Read while counting
     - Value at one ``clk`` edge in the transfer window.
   * - Counters (revision 2)
     - Clear and an event on the same ``clk`` edge
     - The event is counted in the new interval: the counter reads 1.
   * - Counters (revision 2)
     - Clear of one counter while the others count
     - Only the written counter is cleared.
   * - AHB
     - Successive transfers
     - Served one at a time in bus order.
   * - AHB
     - Transfer and ``rst_n``
     - ERROR, or OKAY if the ``clk`` side had acknowledged it before the
       reset. Either way nothing of it lasts, because the registers and
       the table are reset.
   * - AHB
     - Transfer and ``hresetn``
     - No response. A write may or may not take effect.

Scan
====

In functional operation ``scan_en`` is low and ``scan_in`` is ignored.
The chains and the shift mode are described in the integration notes,
section Scan.
