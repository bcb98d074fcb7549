==========================
Mirissa-OQU specification
==========================

Mirissa-OQU is the occlusion query and visibility counter unit of the GPU's
raster back-end. The conservative rasterizer hands it 4x4 blocks of samples
of the current 64x32 tile. For each block the unit evaluates the
primitive's depth plane at the 16 samples, compares them with the tile
depth, writes the passing samples back when depth write is on, and adds the
number of passing samples to every occlusion query that was open when the
primitive was drawn. When a query ends, its count is added to a 64-bit
total in a 64-entry query table and a result goes back to the front-end.

The GPU has eight raster back-ends and one Mirissa-OQU in each. We close the
unit flat as one ASAP7 hard macro, ``mirissa_oqu``, at 943 ps (1.06 GHz)
with nine register-file macros. The planned size is now the measured
one, 35,889 cells after synthesis and 40,917 placed in the release layout,
with 16 lanes. The plan had estimated about 50,000 cells before any RTL
existed, with the lane count (8 or 16) as its main lever on size. Sixteen
lanes is the top of that range and gives the whole function, so the unit
is simply smaller than the estimate. Nothing is added to reach the old
figure and nothing is removed to save area (section Lanes). The ports,
formats, registers and every rule a testbench checks are in the interface
specification. This document explains how the unit is built and why.

Data flow
=========

Work flows from west to east, as it does on the floorplan.

::

    wi_ --> issue --> plane store --> setup --> evaluate --> clamp
                        ^  (P0, P1)                           |
    pl_ ----------------+                                     v
                                    depth store (D0..D5) <-> test --> write
                                            ^     |                    |
    ts_ld_ ---------------------------------+     +--> ts_st_          v
                                                               popcount, count
                                                                       |
    res_ <-- result FIFO <-- merge pipeline <-- merge queue <----------+
                                  ^  (Q)
    ahb_ --> AHB slave ==handshake==> registers

Each block item reads its plane record from a two-macro plane store, turns
it into a base depth and per-lane offsets, and evaluates 16 lane depths. The
lanes read the block's 384-bit depth word from six depth macros, compare,
and write the resolved word back. A popcount of the pass mask feeds the 16
slot accumulators. An end marker queues a merge, which reads the query
table entry, adds the count, writes it back and emits a result. Between
tiles, tile commands load, clear or store the depth over the 128-bit tile
port. The AHB-Lite slave runs on the fabric clock and reaches the registers
and the query table through a four-phase handshake.

The work item, plane record, depth word, tile beat and result formats are
given in the interface specification, section Formats. Depth is a 24-bit
unsigned value. Plane coefficients are 32-bit two's complement with 8
fraction bits. At a pixel offset of at most 63 in x and 31 in y, the sum
z0 + dzdx x + dzdy y stays below 95 x 2^31 in magnitude, which is under
2^38, so a sample depth before flooring is computed exactly in 40 bits
signed.

Pipeline
========

An item is accepted on the edge where ``wi_valid`` and ``wi_ready`` are both
high. We call that edge 0, and the cycle that follows edge c is cycle c.
The item register is loaded on edge 0, and the work of stage k, done in
cycle k, is registered on edge k+1. The pipeline never stalls once an
item is accepted, so ``wi_ready`` is the only back-pressure point and there
is no skid register.

.. list-table::
   :header-rows: 1
   :widths: 10 14 58 18

   * - Stage
     - Name
     - Work
     - Registered on edge
   * - 0
     - issue
     - Item register drives the plane store read address. The item's
       plane is matched against the plane write register.
     - 1 (macro captures)
   * - 1
     - plane
     - Record from the macro, or from the previous-write copy on a match.
       The eight operands of the base depth (z0, four shifted dzdx terms
       selected by bx = ``blk[3:0]``, three dzdy terms selected by
       by = ``blk[6:4]``) are reduced to four carry-save rows.
     - 2
   * - 2
     - setup
     - Four rows to the 40-bit base depth, 3 dzdx and 3 dzdy for the lane
       offsets
     - 3
   * - 3
     - evaluate
     - 16 lane sums (base plus x and y offset, carry-save then one add),
       floor. Depth store read address. The block is matched against the
       three items ahead.
     - 4 (macro captures)
   * - 4
     - clamp
     - Saturate, depth read data through the stage-4 forwarding mux
     - 5
   * - 5
     - test
     - Compare, function select and the one-cycle forwarding loop, new
       word and pass mask into the write register
     - 6
   * - 6
     - write
     - Depth store write of the passing samples (lands on edge 7),
       popcount
     - 7
   * - 7
     - count
     - Slot accumulators, begin and end markers, merge request
     - 8

A sample lands in the accumulators on edge 8, against a bound of 11. The
RTL asserts the 8-cycle latency on every block item. The plan had the
whole eight-operand sum in stage 2, at about 865 ps at SS, and kept a spare
stage for it. The RTL splits the sum instead. Stage 1 forms the carry-save
rows right behind the macro read and stage 2 finishes them with one 40-bit
add, so no stage was added and the three spare stages are still free. Any
stage added later goes ahead of stage 3, where it does not widen the
forwarding window.

The marker fields (``qmask``, the begin and end markers, ``tag``) travel
beside the datapath in gated registers and meet the popcount in stage 7.

Depth forwarding
================

Forwarding works on whole resolved words. A younger item must see the word
left by every older item on the same block, including items whose write has
not reached the array when the younger item's read is captured. An item
accepted on edge a captures its depth read on edge a+4 and lands its write
on edge a+7. The items that can be missed are therefore one, two and three
ahead:

* One ahead. Its word is in the write register while the younger item is in
  stage 5. The loop takes it from the write register straight into the
  compare.
* Two ahead. Its word is in the write register while the younger item is in
  stage 4. The stage-4 mux takes it.
* Three ahead. Its write lands on the same edge that captures the younger
  item's read, and the macro returns undefined data for that read. At that
  edge the write register is copied into a one-word previous-write
  register, and the stage-4 mux takes the word from there.

In stage 3 the block index is compared with those of the valid items in
stages 4, 5 and 6, and the three results are registered as select bits for
the mux and the loop. Newest wins, so the loop overrides the stage-4 mux,
and within the mux the write register overrides the previous-write
register, which overrides the array. The resolved word holds every sample,
written or not, so forwarding does not depend on the depth-write enable.
The design never depends on the macro's result for a read of the address
being written on the same edge, and our macro model returns random data
there so that the testbench catches any dependence.

The loop is a 24-bit magnitude compare, the function select and the
forwarding mux. It sits in each lane beside the macro pair that stores the
lane's samples.

As a worked example, take the hazard run, in which blocks A, B, C and D
all address block 17 and are accepted on edges 0, 1, 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Cycle
     - A
     - B
     - C
     - D
   * - 5
     - stage 5, array word
     - stage 4, array word (stale)
     - stage 3
     - stage 2
   * - 6
     - stage 6, write register
     - stage 5, loop from A
     - stage 4, write register (A)
     - stage 3, read captured at edge 7
   * - 7
     - written at edge 7, copied to previous write
     - stage 6, write register
     - stage 5, loop from B
     - stage 4, write register (B), random array data dropped
   * - 8
     - in the accumulators
     - written at edge 8
     - stage 6
     - stage 5, loop from C

Every item after the first takes its word from the loop, and the run goes
at one block per cycle without a stall. If B and C address other blocks, D
finds A only in the previous-write register, and that register is what
keeps D from using the random data of its colliding read.

Plane store and bypass
======================

The plane store is two 128x64 macros side by side (128 records of 128 bits)
with a write port of its own, so plane loads never stall work items. A
record accepted on edge t is held in the plane write register, lands in the
macro on edge t+1, and is copied into a previous-write register on that
edge. The item register drives the read address, so an item accepted on
edge a has its plane read captured on edge a+1.

A record accepted on the item's own edge a lands on that read edge, so the
macro's data is undefined. In stage 0 that record is in the write register,
so the item's plane is compared with the write register's index there and
the result is registered. In stage 1 the same record is in the
previous-write copy, and a registered match takes it from there instead of
the macro. Records accepted on edge a-1 or earlier have landed before the
read and come from the macro. A record accepted on edge a+1 is younger
than the item and is never used. This is the rule of the interface: the
newest record accepted before the item or on the same edge.

A bypass that looked at the write register in stage 1 would be one level
short. If a record for plane 5 is accepted with an item on plane 5 and a
record for plane 9 follows on the next edge, the write register holds plane
9 in stage 1 and the item would take the random read.

Tile commands
=============

A tile command (``tile_op`` 1 to 3) is a work item with no samples and no
markers. ``wi_ready`` falls on the edge that accepts it. The command starts
in the first cycle in which stages 0 to 6 hold no valid item, so every
earlier write has landed. That is cycle 6 after the command's acceptance at
the latest. ``oqu_tile_port`` then owns the depth macro ports, counts beats
and checks ``ts_ld_last``:

* Load raises ``ts_ld_ready`` on the edge after the start and writes each
  128-bit beat into its macro pair one edge after taking it (beat j of a
  block goes to macros 2j and 2j+1). The load ends on the edge that takes
  beat 383.
* Clear writes CLEAR_DEPTH into all six macros at once, one block per
  cycle, 128 cycles in all, and ends on the edge of the last block.
* Store reads one pair per beat and sends three beats per block. It ends
  on the edge at which ``ts_st_ready`` takes beat 383. At most two beats
  are held or in flight (the output register and one skid register), and a
  read is kept only when there is room for it. The six macros read the
  current block in every cycle of the store whether or not the read is
  kept, so ``ts_st_ready`` only reaches registers and never a macro pin.

``wi_ready`` rises one edge after the command ends. The last load or clear
write lands on that same edge, four edges before the next item can read the
depth. Plane loads go on during tile commands.

Slots and merges
================

Slot accumulators
-----------------

Stage 7 holds 16 accumulators of 32 bits and a 6-bit query binding per slot.
In one cycle it applies the begin marker, then adds the popcount (0 to 16) to
every slot in ``qmask``, then takes the end marker's count, as the interface
specification, section Query slots and results, lays out. Every slot adds
in every cycle under its ``qmask`` bit, so the popcount register drives all
16 adders (80 loads) and is buffered by repair. Each slot's registers sit
behind their own clock gate, enabled when the slot adds, begins or ends.
An end marker registers its merge request (entry, count, slot and tag) on
edge 8.

Merge pipeline
--------------

Merges run at one per cycle, because a stream of one-block queries can end a
query on every item. For an end-marker item accepted on edge 0, with
everything empty, the steps are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step
   * - 8
     - Merge request registered by stage 7
   * - 9
     - Written into the merge queue
   * - 10
     - Issued (a waiting table access goes first), table macro captures
       the read
   * - 11
     - Count added to the total, sum into the write register
   * - 12
     - Result at the head of the result FIFO, ``res_valid`` high

So ``res_valid`` rises 4 edges after the merge request and 12 after the
item's acceptance, against the bound of 16 in the interface specification.
The addition is a carry-select on the 64-bit total. The count is 32 bits,
so the high word only needs an increment, which is formed beside the low
addition and selected by the low carry. The sum is written back from the
write register on edge 12.

The pipeline forwards like the depth path. The merge one ahead is taken
from the write register straight into the adder, and the merge two ahead,
whose write lands on the edge that captures the read, is taken from a copy
of the previous write. Both are matched on the 6-bit entry index, and the
write register wins over the copy. The loop is the 64-bit add and a 64-bit
mux, well inside a cycle.

AHB table accesses use the same pipeline, so they are ordered with merges.
A read passes through the adder with a count of 0, returns the total from
the write register and writes nothing back, so it never becomes a
forwarding source. A 64-bit write goes through the write register and the
previous-write copy like a merge, so a merge right behind it on the same
entry adds to the written value. AHB accesses have priority. A waiting
access takes the next pipeline slot and the merge queue holds for that
cycle. The handshake passes two synchronizers each way, so it delivers
fewer than one access in 8 ``clk`` cycles. Merges keep at least seven
slots in eight, and a table access issues in the cycle after it reaches
the ``clk`` side.

A 64-bit total is read as two AHB words through a read holding register,
and written through a write holding register, as the interface
specification, section Query table access, describes. Both holding
registers are ``clk``-domain state, so a read or write of the two halves
can never be torn by a merge.

Merge queue and credits
-----------------------

An end marker must never wait in the pipeline, so the place it needs in the
merge queue is reserved when its item is accepted. There is one credit per
queue place, 16 of each. An end-marker item takes a credit on acceptance.
The credit returns when its merge is issued from the queue, and a merge is
issued only when the result FIFO (4 places) has a place for it, counting
results still in the merge pipeline. Credits count queue places only. A
count over queue and FIFO places together would let the queue overflow.

For an item accepted on edge 0, the merge is issued in cycle 9 at the
earliest and the credit return is registered on edge 10. ``wi_ready`` is
registered from the next count, so the credit can be taken again on edge
11. A stream in which
every item ends a query therefore needs 11 credits. The plan had 8, which
let such a stream through at only 676 items per thousand cycles (bench run
``test=queries``). With 16 credits and 16 queue places it is accepted at
one item per cycle, with five credits to spare (STATUS.FREE_CREDITS reads 5)
while no AHB table access comes.

A table access (a TABLE_LO read or a TABLE_HI write) takes the issue slot of
one cycle, and the merge that waits in that cycle keeps its credit one cycle
longer. While an end marker is accepted in every cycle, the queue never
gets that cycle back and holds one merge more from then on, so each access
takes one of the spare credits for the rest of the stream. ``wi_ready``
falls when none would be left, so the first four accesses cost nothing and
the fifth and each later one hold ``wi_ready`` low for one cycle. A cycle
without an end-marker acceptance, a stall cycle included, takes no credit
while the queue still returns one, which gives one spare credit back as
long as the queue holds a merge more than the stream needs. With one read
port on the table and merges at one per cycle this cost cannot be avoided.
The block rate of the requirements (the hazard run) does not depend on it.

The result FIFO has the same kind of loop. A place is reserved when a merge
is issued in cycle c, its result is at the head on edge c+3 and can be
taken on edge c+4. The reservation count drops on the edge of the
transfer, so the next merge can issue in cycle c+4, and 4 places carry one
merge per cycle while ``res_ready`` is high.

Initialization
--------------

When the synchronized reset ends, an initialization sequence in
``oqu_query_table`` writes zero to the 64 table entries through the merge
pipeline's write port, one per cycle. While it runs, ``clk_ready`` is low,
no ``clk`` port accepts a transfer and the AHB slave answers with ERROR.
Plane and depth contents are not initialized.

Clocks and resets
=================

``clk`` runs at 943 ps and ``hclk`` at 2.5 ns. They are asynchronous. Only
``oqu_ahb_slave``, its reset wrapper ``oqu_ahb_reset`` and the synchronizers
on its side run on ``hclk``. Every other register of the unit, the holding
registers included, is on ``clk``.

Resets
------

Every reset is synchronous inside its domain, because the kit has no scan
flop with an asynchronous reset. ``rst_n`` passes a two-flop synchronizer
(``oqu_sync2``) and the result resets the ``clk`` domain.

The ``hclk`` domain's reset is built by ``oqu_ahb_reset`` as the OR of
``hresetn`` and its own two-flop synchronized copy (both active low). A
release of ``hresetn`` reaches the flops on the next edge, because the raw
input is high, so a transfer in the first cycle after the release is
served. An assertion reaches them only once the synchronized copy is also
low, which takes 3 consecutive low edges. Shorter pulses are ignored, and
an asynchronous fall of ``hresetn`` never reaches the flops
unsynchronized. This holds as long as ``hresetn`` has been high for 3 edges
before it falls, because until then the synchronized copy still reads low.
The interface states that rule.

Handshake
---------

The AHB crossing is a four-phase request and acknowledge.

#. The ``hclk`` side holds the address and write flag from the address
   phase, and the write data from the data phase, in registers without
   reset. It raises the request at the end of the first data-phase cycle,
   on the edge that loads the write data, and changes none of them while
   the request is high.
#. The ``clk`` side sees the request through ``oqu_sync2`` and captures
   address, write flag and data into its own registers in the first cycle
   in which the synchronized request reads high. It performs the access
   and raises the acknowledge with the read data and an error flag, which
   it holds stable while the acknowledge is high.
#. The ``hclk`` side completes the transfer when it sees the acknowledge
   and drops the request.
#. The ``clk`` side drops the acknowledge when it sees the request low.
   The ``hclk`` side raises its next request only once it reads the
   acknowledge low.

``clk_ready`` crosses as a level. When the ``hclk`` side sees it low, a new
transfer gets ERROR and a transfer waiting for its acknowledge ends with
ERROR. ``clk_ready`` falls on the edge at which the synchronized ``rst_n``
acts and rises once the 64 cycles of initialization have ended. After a
``rst_n`` pulse of 3 edges it is low for 67 ``clk`` periods, and for 66 when
the reset synchronizer takes an extra edge at the fall. The ``hclk`` side
acts on a level of ``clk_ready`` that it sampled two edges before, and in
silicon the first sample after the fall can still read high. It can
therefore take a transfer and raise its request up to 2 ``hclk`` periods
after ``clk_ready`` has fallen, and it drops that request and ends the
transfer with ERROR on the next edge, on the low level. The ``clk`` side
takes the request on the third ``clk`` edge after the rise, the fourth when
its synchronizer takes an extra edge, and performs the access in the next
cycle. It answers with the error flag, and the access has no effect, only
if it takes the request before the edge at which ``clk_ready`` rises, the
66th ``clk`` edge after the fall. The request must therefore rise before
the 62nd ``clk`` edge after the fall, so two ``hclk`` periods must be
shorter than 62 ``clk`` periods. This is the upper bound of the
interface's clock range, ``hclk``'s period less than 31 times ``clk``'s.
Above it, a write that ``rst_n`` meets can end with ERROR and still take
effect, and a TABLE_HI write can write the table entry. Within it, two
``hclk`` edges also fall inside the low level, so the ``hclk`` side sees
``clk_ready`` low after every ``rst_n``. Above 33 times it can miss the
low level, and a transfer waiting across ``rst_n`` can then hang: the
``clk`` side waits to see the request low while the ``hclk`` side
waits for an acknowledge, until ``hresetn``. Within the bound, the request
that the ``hclk`` side drops stays low for at least 3 ``hclk`` cycles, long
enough for the ``clk`` side to see it low before the next one.

The held address and write flag change only while the request is low, but
``hresetn`` drops a request without an acknowledge. The ``hclk`` side
reloads them at every address phase while ``ahb_hreadyout`` is high, so
when ``hresetn`` cuts a transfer whose request has just risen, the next
transfer's address phase can reload them 2 ``hclk`` periods after the rise
(the request is high for one ``hclk`` period, and the next address phase is
the first cycle after the release). The ``clk`` side captures them 3 ``clk``
edges after the rise, 4 when its synchronizer takes an extra edge, so 4
``clk`` periods must be shorter than 2 ``hclk`` periods. This is the lower
bound of the interface's clock range, ``hclk``'s period more than twice
``clk``'s. Below it, the cut access can be performed with the next
transfer's address and write flag, and a cut read can become a write of
stale data. Every other step of the handshake and the flush waits for a
level from the other side, so it needs no clock ratio, and a clock may stop
while no transfer is in progress.

A reset of either domain alone must leave the handshake clean.

* ``rst_n`` alone clears the whole ``clk`` domain and reinitializes the
  table. The ``clk`` side then accepts a request only after it has seen the
  request low once, so a request left over from before the reset is never
  served twice. The response registers have no reset, so a reset never
  changes them under an acknowledge that ``hclk`` still sees high.
* ``hresetn`` alone returns the slave to idle with the request low. The
  ``clk`` side may still be working on the old access, or hold its
  acknowledge high. Before it raises any new request, the ``hclk`` side
  runs a flush handshake (``flush_request`` and ``flush_acknowledge``,
  four-phase with their own synchronizers). The old access is completed on
  the ``clk`` side and its response is dropped.

The flush runs in three steps on the ``hclk`` side:

#. Wait until ``flush_acknowledge`` reads low, then raise
   ``flush_request``. Without this wait, a second ``hresetn`` soon after a
   completed flush would find ``flush_acknowledge`` still high and finish
   the new flush at once.
#. Wait for ``flush_acknowledge`` high, then drop ``flush_request``.
#. Wait for ``flush_acknowledge`` low. The first request after the flush
   is then raised only once ``acknowledge`` also reads low. The two
   synchronizers can deliver out of order, and when ``rst_n`` also hits
   during the flush, the acknowledge of the cut access can still read high
   after the flush is over.

The ``clk`` side raises ``flush_acknowledge`` only when no access is in
progress, its acknowledge is low and the synchronized request reads low,
and it drops it when the synchronized ``flush_request`` reads low. An old
acknowledge can therefore never complete a new access.

What each reset does at the ports is listed in the interface specification,
section Initialization and resets.

Revisions
=========

Revision 1 is release 1.0.1. Revision 2 adds one function for the GPU's
driver, which reads ITEM_COUNT, STALL_COUNT and RESULT_COUNT once per frame
and needs each interval to start from zero without a reset, since
``rst_n`` also clears the query table and the slots. In revision 2 a
write to a counter's address clears that counter, and ID reads
0x4F51_0002. The interface specification, section Counter clear, gives the
behaviour at the ports for both revisions.

The change is confined to the register block. A clear is decoded like
every other register write, in the access's execute cycle with the ``clk``
domain ready, from the captured write flag and word address, so it takes
effect on the same edge at which a CLEAR_DEPTH or STATUS write would. On
that edge the counter loads the event of the edge itself (1 if an item is
accepted, a stall cycle is counted or a result is sent, else 0) in place of
the increment, so the clear wins over the count and still drops no event.
The clear and its counter are in one module and on one clock, so the
counter has no path or timing exception of its own. No register, clock
gate or port is added: the counters' next-state logic and the two low
bits of the read data change, and nothing else.

Revision 2 is built as a functional ECO on the signed-off layout of
revision 1, which keeps its pins, outline, clock tree and placement; the
RTL change is a patch on the released RTL. The physical design document,
section Revision 2 ECO, gives the method and its figures.

Scan and clock gating
=====================

Every flop is a scan flop. The modes are ``func`` and ``shift``. In
``shift`` both clocks run at 10 ns and ``scan_en`` is high. There are 16
chain ports (``scan_in[15:0]``, ``scan_out[15:0]``). No chain mixes the two
clocks, no chain holds more than about 1,000 flops, and no chain ends on
the first stage of a synchronizer. The flow stitches the chains by
location after placement, and ``scan_out`` is tied low in the RTL until
then. In the first placement the 5,684 flops form 15 chains of 372 or 373
on ``clk`` and one of 94 on ``hclk`` (physical design document, section
Scan).

Clock gates are the kit's ICG cell behind ``oqu_clock_gate``, with the test
enable on ``scan_en`` so that gated flops shift. We gate register groups
that share an enable: the item register, the plane store and setup
registers and each lane stage (a valid item in the stage), the marker
fields, each slot, the merge queue places, the
merge pipeline, the result FIFO places and the tile port registers. The
first synthesis has 114 clock gates.

Memories
========

All nine macros are the kit's register files with one read port and one
masked write port. Their LEF puts every signal pin on the left long edge in
M4, and their Liberty is typical only (218 ps clock to output, 50 ps setup
and hold). Sign-off derates them by 10%, and every figure below that rests
on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 20 34

   * - Role
     - Macro
     - Count
     - Size (um)
     - Use
   * - Plane store
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - 128 records of 128 bits, read in stage 0
   * - Tile depth
     - ``fakeregfile_128x64``
     - 6
     - 8.36 x 33.60
     - One 384-bit word per block, read in stage 3, masked write in stage 6
   * - Query table
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.00
     - 64 totals, merge read-modify-write and AHB access

By their LEF outlines the macros take 8 x 280.90 + 234.08 = 2,481 um². Their
Liberty gives 2,430.8 um², which is the figure in the synthesis area.
Each macro sits behind ``oqu_regfile_128x64`` or ``oqu_regfile_64x64`` with
both clocks on ``clk``. We write our own simulation models of the macros,
because the kit's have the wrong ports. Depth macro k holds word bits 64k+63
to 64k.

Lanes
=====

The number of lanes moves the cell count more than any other choice. The
plan was 16, with 8 to be taken only if the first synthesis showed that
eight came nearer to about 50,000 cells, at the cost of two cycles per
block and at most 500 blocks per thousand cycles in the hazard run.

The first synthesis record gives 34,611 cells with 16 lanes, of which each
lane has 1,025. Eight lanes would give about 34,611 - 8 x 1,025 = 26,400
cells (an estimate, which leaves out the extra sequencing of a block over
two cycles). Sixteen is nearer the planned size and meets the hazard goal,
so we kept it (design review, R5). ``LANES`` remains a parameter of the
RTL, but only 16 is built and verified. The two-cycle sequencing of a
block that eight lanes would need was never written.

Floorplan
=========

Size
----

The core area is the placeable area, cells plus macros, divided by the
starting utilization of 0.56, on a rectangle 1.6 times wider than tall.
The core's height is then rounded down to whole rows (0.27 um) and its
width to whole sites (0.054 um), which puts the utilization slightly above
56%. The die is the unrounded core with a margin of 8 rows (2.16 um) above
and below and 1.6 times that (3.456 um) left and right, so it keeps the
1.6:1 outline.

The plan worked this out for 50,000 cells of about 0.11 um², which gave a
core of about 151.2 by 94.5 um. The design is smaller, and the figures
below are measured:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Value
     - Source
   * - Synthesized area
     - 7,001 um², 34,611 cells
     - First synthesis, including 2,430.8 um² of macros by Liberty
   * - Placeable area
     - 7,050.5 um²
     - First placement, 4,569.2 um² of cells and 2,481.3 um² of macros
       by LEF
   * - Area needed at 0.56
     - 12,590 um², 141.9 by 88.7 um
     - 7,050.5 / 0.56 at 1.6:1
   * - Core
     - 141.912 x 88.560 um, 12,567.7 um²
     - 2,628 sites by 328 rows, 1.602:1
   * - Utilization at floorplan
     - 56.1%
     - 7,050.5 / 12,567.7
   * - Die
     - 148.842 x 93.026 um
     - 1.600:1
   * - Utilization placed
     - 59.8%
     - First placement, after scan replacement, taps and buffers

The step from 56% to 60% is mostly scan replacement (``SDFHx1`` is 0.27 um
wider than ``DFFHQNx1``). The clock tree and timing repair will add a few
points more.

Macros
------

The data flows from west to east. Macros are placed by script with their
origins on the site grid in x and on a 2.16 um grid in y (a whole number
of rows and of M4 tracks), and each has a keep-out of 2.16 um all round.
Between the plane column and the query table column, each of whose pin
edges keeps 6.48 um for a band of registers, the inner span of 112.236 um
is cut into three slots of 37.412 um, one per depth pair. In a slot the
two macros face a channel of 16.372 um, and 4.32 um (two keep-outs back to
back) separate one pair from the next, so no cells go between pairs. A
strip of 12.96 um under the pairs holds the tile port, and a band of
42.0 um above them holds the setup and lane logic.

The positions as placed in the first placement, lower left in die
coordinates (the core starts at 3.456, 2.16):

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Macro
     - Orient
     - x (um)
     - y (um)
     - Placement
   * - P0
     - MY
     - 3.456
     - 56.160
     - West edge, top, pins face east
   * - P1
     - MY
     - 3.456
     - 21.600
     - West edge, one grid step of 34.56 um under P0, pins face east
   * - D0
     - MY
     - 20.466
     - 15.120
     - Pair 0, pins face east into channel 0
   * - D1
     - R0
     - 45.198
     - 15.120
     - Pair 0, pins face west into channel 0
   * - D2
     - MY
     - 57.888
     - 15.120
     - Pair 1, pins face east into channel 1
   * - D3
     - R0
     - 82.620
     - 15.120
     - Pair 1, pins face west into channel 1
   * - D4
     - MY
     - 95.256
     - 15.120
     - Pair 2, pins face east into channel 2
   * - D5
     - R0
     - 119.988
     - 15.120
     - Pair 2, pins face west into channel 2
   * - Q
     - R0
     - 136.998
     - 32.400
     - East edge, centred in height, pins face west

The kit's macro has its pins on its west edge in R0, so MY turns them east.

Regions
-------

::

      north: clk, rst_n, scan_en, scan_in, scan_out
     +--------------------------------------------------------------+
     |P0 |  issue, plane     lane evaluate and clamp (stages 3-4)   |
     |   |  bypass, setup    lanes 0-4    lanes 5-10   lanes 11-15  |
     |---|                                                    | Q  |
     |P1 |    D0 |ch 0| D1   D2 |ch 1| D3   D4 |ch 2| D5  count|    |
     |   |       |    |         |    |         |    |   merge|    |
     |   |   tile port, load and store datapath strip       AHB     |
     +--------------------------------------------------------------+
      west: wi_, pl_         south: ts_          east: res_, ahb_

The depth pairs form a band 33.6 um tall over the tile port strip. The band
above them holds the plane setup and each lane's evaluate and clamp stages,
over the channel that tests the lane. The west column east of P0 and P1
holds the issue logic, the plane write register and the bypass, near the
plane macro pins. The east column between D5 and Q holds the count stage,
the merge queue and pipeline next to Q's pins, the result FIFO, the AHB
slave and the registers. The placer is not fenced, and the logic reaches
these regions by connectivity.

Channel k holds the test stage, the read and write registers, the
previous-write register and the forwarding loop of the lanes stored in pair
k. Pair 0 holds word bits 0 to 127, pair 1 bits 128 to 255 and pair 2 bits
256 to 383, so samples 5 (bits 120 to 143) and 10 (bits 240 to 263)
straddle two pairs. Each of those lanes sits whole in channel 1, the
channel that holds 16 of its 24 bits, with all its registers. Only the
pin connections of its other 8 bits cross to pair 0 or pair 2, and those
are register-to-macro and macro-to-register paths with slack, not the
loop. Channel 1 therefore holds six lanes (5 to 10), and channels 0 and 2
hold five each. At the first placement lane 5's loop has 337 ps of slack
against 361 ps for lane 0, so the straddle costs about 24 ps.

The first placement routed globally without overflow, so the channel
mouths carry no soft blockage. The flow can add them if a later congestion
map calls for them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Pins
     - Region and layers
   * - West
     - ``wi_`` (74), ``pl_`` (137)
     - 211
     - Whole edge, M4 and M6
   * - South
     - ``ts_ld_`` (131), ``ts_st_`` (131)
     - 262
     - Whole edge, M5
   * - East
     - ``res_`` (98)
     - 98
     - Upper half, M4 and M6
   * - East
     - ``ahb_`` (86), ``hclk``, ``hresetn``
     - 88
     - Lower half, M4 and M6
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (16), ``scan_out``
       (16)
     - 35
     - Whole edge, M5

The macros' obstructions reach M4 only, so a pin in front of a macro can
use M6 and its wire passes over the macro. On the first placement's die
the 211 west pins have 0.44 um of edge each on average, and the 262 south
pins 0.57 um.

Compact outline (release 1.2)
=============================

The GPU carries eight of these units, so die area is paid eight times.
Release 1.2 is a second product beside release 1.0.1, not a change to it:
the same unit with revision 2's function (the released RTL with the
revision 2 patch, ID 0x4F51_0002) laid out again on a die of at most
12,783.0 um², 90% of release 1.0.1's 14,203.3 um², with the same 1.6:1
shape. Everything else is as released: clocks, modes, port budgets,
uncertainty, OCV, Vt mix, pin edges, routing layers, supply pins on M9,
IR-drop limit, scan and clock gating, and the hazard run on the final
netlist. Release 1.0.1 keeps its outline at 56% starting utilization
(section Size above) and its checks hold it there; the compact outline
below is the compact product's own.

Outline
-------

The outline is fixed, not derived from a utilization. Revision 2's
netlist is slightly larger than the release's, and an outline derived from
a utilization would put the die just over the goal (design review, C3).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0.1
     - Compact
   * - Core
     - 2,663 sites by 332 rows, 143.802 x 89.640 um
     - 2,520 sites by 315 rows, 136.080 x 85.050 um, 11,573.6 um²
   * - Die (core plus 3.456 um west and east, 2.16 um south and north)
     - 150.749 x 94.218 um, 14,203.3 um²
     - 142.992 x 89.370 um, 12,779.2 um², 1.600:1
   * - Starting utilization (synthesized netlist by LEF over the core)
     - 56.2%
     - 62.61%, a result of the outline
   * - Rows left for cells after macros and keep-outs
     - 8,888.6 um²
     - 7,903.6 um²
   * - Cells entering global placement (with scan flops, without taps)
     - 5,255.9 um², 59.1% of the rows
     - 5,260.0 um², 66.6% of the rows

The compact figures are from the compact flow's first run, its
floorplan and global placement (runs record, compact first placement);
the release's are from its own database.

Macros
------

The topology is the release's (section Macros above): plane macros in the
west column, three depth pairs facing their channels over the tile-port
strip, the query table on the east edge, all computed from the core by
the same script. The rows shrink by more than the core, because the
macros and their keep-outs keep their area, and with the release's
constants all of the 7.7 um of lost width would come out of the three
channels. So the back-to-back macros of neighbouring pairs (D1 and D2, D3
and D4) stand together, pinless edge to pinless edge, with no rows and no
keep-out between them, as P0 and P1 do (design review, C2). Each back
macro stands on the first site-grid point clear of its neighbour (10 nm
apart). The channels then come out 17.29 um wide between the macros'
facing edges, against 16.97 to 17.02 um in release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Macro
     - Orient
     - x (um)
     - y (um)
     - Placement
   * - P0
     - MY
     - 3.456
     - 51.840
     - West edge, top, pins face east
   * - P1
     - MY
     - 3.456
     - 17.280
     - West edge, one grid step of 34.56 um under P0, pins face east
   * - D0
     - MY
     - 20.466
     - 15.120
     - Pair 0, pins face east into channel 0
   * - D1
     - R0
     - 46.116
     - 15.120
     - Pair 0, pins face west into channel 0
   * - D2
     - MY
     - 54.486
     - 15.120
     - Pair 1, back to back with D1, pins face east into channel 1
   * - D3
     - R0
     - 80.136
     - 15.120
     - Pair 1, pins face west into channel 1
   * - D4
     - MY
     - 88.506
     - 15.120
     - Pair 2, back to back with D3, pins face east into channel 2
   * - D5
     - R0
     - 114.156
     - 15.120
     - Pair 2, pins face west into channel 2
   * - Q
     - R0
     - 131.166
     - 30.240
     - East edge, centred in height, pins face west

Placement density
-----------------

The platform's target density of 0.60 lies below the compact rows' fill,
so global placement needs a setting of its own (design review, C1). The
compact variant sets 0.72. With the cells' pin-density padding, global
placement counts 71.7% of the free area as taken, so 0.72 spreads the
cells nearly evenly, as the release's placement did (63.6% taken, a
target of 0.64 after the placer's own adjustment). The row fill of each
region after global placement, measured by the floorplan check:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Region
     - Release 1.0.1
     - Compact
   * - Channel 0 (lanes 0 to 4)
     - 57.5%
     - 64.4%
   * - Channel 1 (lanes 5 to 10)
     - 57.5%
     - 57.5%
   * - Channel 2 (lanes 11 to 15)
     - 59.7%
     - 64.0%
   * - Tile-port strip under the pairs
     - 61.1%
     - 68.3%
   * - Band above the pairs
     - 59.6%
     - 68.6%
   * - All rows
     - 59.8%
     - 67.2%

The physical design document, section Compact outline, gives the density
map, the global route and the closure of the compact layout.

Power grid
==========

Signals route on M1 to M7. M8 and M9 carry only the power mesh, and the
unit's supply pins are its M9 straps. Below them, M1 and M2 rails follow
the rows, M5 and M6 straps cross the core every 5.4 um, M7 straps every
10.8 um tie the lower grid to M8, and M8 and M9 straps run every 21.6 um.
A macro grid connects each macro's M4 supply bars to the M5 straps over
it. Vias between M6 and M7 and between M8 and M9 use the cut pitches that
the kit's rules need. Widths and the scripts are in the physical design
document, section Power grid.

The limit is a static drop of 3% per rail, with every SRAM taken as 2 mW.
Sign-off reads the drop at the typical corner, 0.7 V, so each rail may drop
21 mV. Our current estimate is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Power (mW)
     - Current at 0.7 V (mA)
   * - Nine SRAMs at 2 mW
     - 18
     - 25.7
   * - Logic, 50,000 cells at about 0.5 fF switched per cell and cycle
     - 13
     - 18.6
   * - Total
     - 31
     - 44.3

The logic line uses the planned 50,000 cells. The first placement has
35,752 cells, so it is an upper figure until the workload run gives the
activity. The SRAM figure is the requirement's. Spread over the core, the
current is about 3.5 uA/um², and about 10 uA/um² under an SRAM. The grid
must therefore keep the effective resistance from the M9 pins to any cell
under about 21 mV / 44 mA = 0.47 ohm. We estimated the drop with straps
every 10.8 um on M5 to M7 and every 21.6 um on M8 and M9:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Level
     - Drop (mV)
   * - M1 and M2 rails between M5 straps
     - 0.7
   * - M5 straps between M6 straps
     - 2.0
   * - M6 and M7 straps
     - 2.2
   * - M8 between M9 straps
     - 0.9
   * - Via stacks and the SRAMs' own M4 rails
     - 2.0
   * - Total (about 1.1% of 0.7 V)
     - 7.8

The grid as built has M5 and M6 straps twice as dense as this estimate
assumed, so 7.8 mV is an upper figure, and about two thirds of the 21 mV
are left for hot spots in the channels and for the error of the estimate.
It rests on the 2 mW per SRAM and the abstract macro views, so it is an
estimate until the routed design is analysed. Drops of the unit and of the
GPU core add, and the integration notes give the share.

Timing
======

Budget
------

The SDC is in ps and fF, one file per mode. A register-to-register path on
``clk`` has 943 ps less 28 ps of setup uncertainty, 915 ps. With the 5%
late derate on every cell and wire, a path may take about 870 ps before
derate, including the scan flop's clock to output (about 65 ps at SS) and
its setup (about 25 ps). The derate on the clock paths past their common
point takes a few picoseconds more. Against that, the depth loop is about
570 ps at SS end to end, which leaves some 300 ps for the forwarding mux
fan-in and the channel wires. The base depth, at about 865 ps in one
stage, was too close to the limit, which is why it is split across stages
1 and 2.

Paths through a macro use its typical view with the 10% derate, so its
clock to output counts as 240 ps and its setup and hold as 55 ps
(estimates). Stages 1 and 4 start at a macro and have 943 - 28 - 240 - 25
= 650 ps before derate. In stage 4 that covers the wire from the pins, the
stage-4 mux and the clamp select, and in stage 1 the bypass mux and two
carry-save levels. The macro input paths start at registers and have more
than 600 ps.

At the first placement, with ideal clocks, SS, the derates and the setup
uncertainty, the worst setup slack is 131 ps (estimate, through the
typical macro views). The worst paths are ``res_ready`` into the result
FIFO, the stage-5 forward-one select fanning out to 384 mux inputs, and the
merge pipeline's same-entry compare and add. The base depth is not among
them.

Ports
-----

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). What is left inside the unit for a port path is the
period less the outside delay and the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - ``wi_``, ``pl_``
     - 943
     - 380
     - 535
   * - ``res_``
     - 943
     - 420
     - 495
   * - ``ts_``
     - 943
     - 470
     - 445
   * - ``ahb_``
     - 2,500
     - 1,250
     - 1,222

Every output comes straight from a register. Most inputs do not go
straight into one: the valid and ready inputs, the ``tile_op`` and
``qend`` bits of ``wi_data``, ``ts_ld_last`` and the AHB control inputs
pass a few gates of acceptance logic first. The longest is ``res_ready``,
which drives the result FIFO's shift through 8 levels and has 131 ps of
slack at placement, so it will take the first share of clock skew.

Several port registers sit behind clock gates: the item register, the plane
write register, the tile load data register and the store output register.
All port registers must be clocked within 5% of the period of the mean
arrival, so the clock tree has to balance those gated branches against the
free ones as closely as the ungated port registers.

Crossings and corners
---------------------

Hold is closed at FF with 8 ps of uncertainty, and setup at SS with 5% OCV
derates early and late on cells and wires. The crossings are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period (943 ps) with
``set_false_path -hold``. Those cover the request, flush and ``clk_ready``
synchronizers, the acknowledge synchronizers, and the held address, data
and read data buses. ``rst_n`` enters its synchronizer under the same bound.
``hresetn`` has an input delay on ``hclk``, because it reaches the ``hclk``
flops through the OR of ``oqu_ahb_reset``.

Clock tree
----------

The register files need 50 ps of hold (55 ps derated) on their 1,294 data,
address and enable pins. At FF a flop's clock to output is about 28 ps, so
with the macros clocked together with the flops that drive them, most of
those pins would need hold buffers in the channels. With ideal clocks, 138
of them are short of hold at the first placement, by 14 ps at most.

Instead, the macros' clock pins are taken off the clock net before clock
tree synthesis and hung afterwards, each through a buffer of its own, on
the register tree two levels above the nearest leaf buffer, so that the
macros are clocked ahead of the flops. The input paths have the setup
slack to pay for that, and the read paths gain the same amount. On the
first trial tree this clocked the macros 100 ps or more ahead, their inputs
needed no hold buffer and kept 159 ps of setup slack (estimates, on the
typical macro views). The same tree has 275 ps of skew between the gated
and the free branches, and hold repair inserted 4,674 buffers for it. That
skew is the open problem of the clock tree, and the physical design
document, section Clock tree plan, follows it.

Vt mix
------

LVT is the main flavour and gives the flops and the clock buffers. SLVT is
allowed on at most 25% of the cells, and timing repair may swap to it
where a path needs it. The first synthesis has 25.2% SLVT and the first
placement 20.9%. A placement run with LVT alone met timing with 78 ps of
slack, so the flow can fall back on it if the final share is over 25%. The
project measures the share with its own script on the final netlist.

Model checking
==============

The AHB crossing with its flush, and the depth, merge and plane forwarding,
are model-checked in Murphi, as the document Protocol and pipeline models
describes. The rules that the handshake model showed to
be needed are in section Handshake, and the table-access rules of the merge
model in section Merge pipeline. The depth and merge models fail when any
one of the forwarding paths of sections Depth forwarding and Merge pipeline
is removed, and pass with all of them.

The plane model follows the RTL cycle by cycle. The item register drives
the read address, stage 0 matches the item's plane against the write
register, and stage 1 takes the previous-write copy on a match. It fails
when the previous-write copy is removed. The bench run ``test=planes``
covers the same rule at the ports with records one and two edges before, on,
and one and two edges after the item's acceptance.

Each counterexample of the models is a case of the testbench, and the
design review table names the run that holds it.
