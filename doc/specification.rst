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
with about 50,000 cells and nine register-file macros. The ports, formats,
registers and every rule a testbench checks are in the interface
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
     - Item register drives the plane store read address
     - 1 (macro captures)
   * - 1
     - plane
     - Plane record out of the macro, plane bypass
     - 2
   * - 2
     - setup
     - Block base depth z0 + 4 bx dzdx + 4 by dzdy (bx = ``blk[3:0]``,
       by = ``blk[6:4]``), lane offsets dzdx times 1, 2, 3 and dzdy
       times 1, 2, 3
     - 3
   * - 3
     - evaluate
     - 16 lane depths as three-input sums, depth store read address
     - 4
   * - 4
     - clamp
     - Floor and saturate, depth read data through the stage-4
       forwarding mux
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
     - Slot accumulators, begin and end markers, merge to the queue
     - 8

A sample lands in the accumulators on edge 8. The bound is 11 cycles, so
three stages are left for timing repair. The tightest path we expect is the
eight-operand base depth in stage 2 (about 865 ps at SS, against about
870 ps that the derated budget in section Timing leaves), so it is the first
candidate for an extra stage. An extra stage goes ahead of stage 3, where
it does not widen the forwarding window. A stage added by the RTL is
entered in this table with its reason.

For ``LANES`` = 16 every lane has its own evaluate, clamp and test logic and
a block passes in one cycle. The RTL checks the 8-cycle latency with an
assertion on every item.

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

Each candidate is matched on the 7-bit block index and a valid bit. Newest
wins, so the loop overrides the stage-4 mux, and within the mux the write
register overrides the previous-write register, which overrides the array.
The resolved word holds every sample, written or not, so forwarding does not
depend on the depth-write enable. The design never depends on the macro's
result for a read of the address being written on the same edge, and our
macro model returns random data there so that the testbench catches any
dependence.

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
edge. An item accepted on edge a captures its plane read on edge a+1. A
record accepted on the item's own edge lands on that read edge, so the
macro's data is undefined, and in stage 1 that record sits in the
previous-write register. The write register by then holds a record
accepted on edge a+1, which is younger than the item and must not be used.

The bypass therefore compares the item's index with the previous-write
register (index, valid) and takes its data on a match, and otherwise takes
the macro data. Records accepted on edge a-1 or earlier have landed before
the read. A bypass from the write register alone is one level short. If a
record for plane 5 is accepted with an item on plane 5 and a record for
plane 9 follows on the next edge, the write register holds plane 9 in stage
1 and the item would take the random read.

Tile commands
=============

A tile command (``tile_op`` 1 to 3) is a work item with no samples and no
markers. ``wi_ready`` falls on the edge that accepts it. The command waits
until the last earlier item has landed its write, which is 6 edges after
the command's acceptance at the latest, and then runs. Load writes each
128-bit beat into the macro pair that holds it (beat j of a block goes to
macros 2j and 2j+1), 384 beats in all. Clear
writes CLEAR_DEPTH into all 16 samples of all 128 words, one word per cycle
over all six macros. Store reads the depth store in block order and sends
three beats per word, and ``ts_st_ready`` can stall it at any beat.
Plane loads go on during tile commands. ``oqu_tile_port`` counts beats and
checks ``ts_ld_last``.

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

Merge queue and credits
-----------------------

An end marker must never wait in the pipeline, so the place it needs in the
merge queue is reserved when its item is accepted. There is one credit per
queue place, 16 of each. An end-marker item takes a credit on acceptance.
The credit returns when its merge leaves the queue for the merge pipeline,
and a merge leaves only when the result FIFO (4 places) has a place for it,
counting results still in the merge pipeline. Credits count queue places
only. A count over queue and FIFO places together would let the queue
overflow.

A credit is held from acceptance until the merge leaves the queue, edge
a+9 at the earliest, and it reaches ``wi_ready`` through registers before
it can be taken again. The credit round trip is therefore about 12 cycles.
We first sized the queue at 8 places, which let a stream in which every
item ends a query through at only 676 items per thousand cycles (bench run
``test=queries``). With 16 credits and 16 queue places the same run is
accepted at one item per cycle, with four places to spare for AHB table
accesses, which take a merge slot each. The result FIFO has the same kind of loop. A place is
taken when a merge leaves the queue and freed when its result is taken on
``res_``, about 4 cycles later, so 4 places sustain one merge per cycle only
if the FIFO releases a place in the cycle of the transfer.

Merge pipeline
--------------

Merges run at one per cycle, because a stream of one-block queries can end a
query on every item. The query table macro is read, the zero-extended count
is added to the 64-bit total, and the sum is written back from a write
register, which also forms the result. The pipeline forwards like the depth
path. The merge one ahead is taken from the write register straight into
the adder, and the merge two ahead, whose write lands on the edge that
captures the read, is taken from a copy of the previous write into the read
data. Both are matched on the 6-bit entry index, newest first. The loop is
the 64-bit add and a 64-bit mux, well inside a cycle.

AHB table accesses use the same pipeline, so they are ordered with merges.
A read passes through the forwarding like a merge with a count of 0 and
writes nothing. A 64-bit write replaces the total and forwards its value to
later merges. AHB accesses have priority. A waiting access takes the next
pipeline slot and the merge queue holds for that cycle. The handshake
passes two synchronizers each way, so it delivers fewer than one access in
8 ``clk`` cycles. Merges keep at least seven slots in eight, and a table
access waits at most a cycle or two once it reaches the ``clk`` side. Under a stream with an end marker on every
item, each table access costs one merge slot and, once the credits have run
down, one accepted item.

A 64-bit total is read as two AHB words through a read holding register,
and written through a write holding register, as the interface
specification, section Query table access, describes. Both holding
registers are ``clk``-domain state, so a read or write of the two halves
can never be torn by a merge.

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
on its side run on ``hclk``. Every register of the unit, the holding
registers included, is on ``clk``.

Every reset is synchronous inside its domain, because the kit has no scan
flop with an asynchronous reset. ``rst_n`` passes a two-flop synchronizer
(``oqu_sync2``) and the result resets the ``clk`` domain. The ``hclk``
domain's reset is built by ``oqu_ahb_reset`` as the OR of ``hresetn`` and
its own two-flop synchronized copy (both active low). A release of
``hresetn`` reaches the flops on the next edge, because the raw input is
high, so a transfer in the first cycle after the release is served. An
assertion reaches them only once the synchronized copy is also low, which
takes 3 consecutive low edges. Shorter pulses are ignored, and an
asynchronous fall of ``hresetn`` never reaches the flops unsynchronized.
This holds as long as ``hresetn`` has been high for 3 edges before it falls,
because until then the synchronized copy still reads low. The interface
states that rule.

The AHB crossing is a four-phase request and acknowledge. The ``hclk`` side
holds the address, write flag and write data in registers without reset,
then raises the request. The ``clk`` side sees the request through
``oqu_sync2``, performs the access, and raises the acknowledge with the read
data and an error flag held stable. The ``hclk`` side completes the transfer
when it sees the acknowledge and drops the request, and the ``clk`` side
drops the acknowledge when it sees the request low. ``clk_ready`` crosses as
a level. When the ``hclk`` side sees it low, a new transfer gets ERROR and a
transfer waiting for its acknowledge ends with ERROR.

A reset of either domain alone must leave the handshake clean.

* ``rst_n`` alone clears the whole ``clk`` domain and reinitializes the
  table. The ``clk`` side then accepts a request only after it has seen the
  request low once, so a request left over from before the reset is never
  served twice.
* ``hresetn`` alone returns the slave to idle with the request low. The
  ``clk`` side may still be working on the old access, or hold its
  acknowledge high. Before it raises any new request, the ``hclk`` side
  runs a flush handshake (``flush_request`` and ``flush_acknowledge``,
  four-phase with their own synchronizers). The ``clk`` side acknowledges
  the flush only when no access is in progress, its acknowledge is low and
  the synchronized request reads low. An old acknowledge can therefore
  never complete a new access. The old access itself is completed on the
  ``clk`` side and its response is dropped.

What each reset does at the ports is listed in the interface specification,
section Initialization and resets.

Scan and clock gating
=====================

Every flop is a scan flop. The modes are ``func`` and ``shift``. In
``shift`` both clocks run at 10 ns and ``scan_en`` is high. There are 16
chain ports (``scan_in[15:0]``, ``scan_out[15:0]``). The rules are that no
chain mixes the two clocks, no chain holds more than about 1,000 flops, and
no chain ends on the first stage of a synchronizer. We plan 15 chains on
``clk`` and one on ``hclk``, and the final split and the length of each
chain come from the run records. The flow stitches the chains by location
after placement, and ``scan_out`` is tied low in the RTL until then.

Clock gates are the kit's ICG cell behind ``oqu_clock_gate``, with the test
enable on ``scan_en`` so that gated flops shift. We gate large register
groups with a common enable: the lane stage registers (enabled by a valid
item in the stage), the slot accumulators, the merge pipeline and the tile
buffers.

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

The macro area is 8 x 280.90 + 234.08 = 2,481 um². Each macro sits behind
``oqu_regfile_128x64`` or ``oqu_regfile_64x64`` with both clocks on ``clk``.
We write our own simulation models of the macros, because the kit's have
the wrong ports. Depth macro k holds word bits 64k+63 to 64k.

Lanes
=====

``LANES`` is 16 or 8 and sets how many samples are evaluated per cycle. It
moves the cell count more than any other choice. Sixteen is planned. Eight
is taken only if the first synthesis shows that it comes nearer to 50,000
cells, and then a block takes two cycles and the hazard run can reach at
most 500 blocks per thousand cycles. The locked hazard goal is written for
16 lanes, so eight lanes need that goal locked again at 500 first, with
stalls counted against that rate. The first synthesis record gives the cell
count and the decision.

Floorplan
=========

Size
----

The core area is the synthesized cell area plus 2,481 um² of macros,
divided by the starting utilization of 0.56. The core is 1.6 times wider
than tall, its height is rounded up to whole rows (0.27 um) and its width
to whole sites (0.054 um). The die adds a margin of 8 rows (2.16 um) above
and below and 1.6 times that (3.456 um) left and right, so it keeps the
1.6:1 outline.

As a worked figure, 50,000 cells of about 0.11 um² give 5,500 um². With the
macros that is 7,981 um², and at 56% the core needs 14,252 um², which is
151.0 by 94.4 um. On the grids the core becomes 151.2 by 94.5 um (2,800
sites by 350 rows, 14,288 um², 55.9% used) and the die 158.112 by
98.820 um. The actual figures follow the synthesized area and are in the
run records.

Macros
------

The data flows from west to east. Macros are placed by script at computed
positions on the manufacturing grid, with their origins on the site and row
grids, and a 2 um halo all round. For the worked core, in core coordinates:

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
     - 0.000
     - 60.750
     - West edge, top, pins face east
   * - P1
     - MY
     - 0.000
     - 27.000
     - West edge, below P0, pins face east
   * - D0
     - MY
     - 18.360
     - 14.040
     - Pair 0, pins face east into channel 0
   * - D1
     - R0
     - 46.710
     - 14.040
     - Pair 0, pins face west into channel 0
   * - D2
     - MY
     - 56.376
     - 14.040
     - Pair 1, pins face east into channel 1
   * - D3
     - R0
     - 84.726
     - 14.040
     - Pair 1, pins face west into channel 1
   * - D4
     - MY
     - 94.392
     - 14.040
     - Pair 2, pins face east into channel 2
   * - D5
     - R0
     - 122.742
     - 14.040
     - Pair 2, pins face west into channel 2
   * - Q
     - R0
     - 142.830
     - 33.210
     - East edge, centred, pins face west

The kit's macro has its pins on its west edge in R0, so MY turns them east.
The pairs repeat at a pitch of 38.016 um and each channel is about 20 um
wide. Pairs stand back to back, pinless side to pinless side, inside one
another's halo, so no cells go between them.

Regions
-------

::

      north: clk, rst_n, scan_en, scan_in, scan_out
     +--------------------------------------------------------------+
     |P0 |  issue, plane     lane evaluate and clamp (stages 2-4)   |
     |   |  bypass, setup    lanes 0-4    lanes 5-10   lanes 11-15  |
     |---|                                                    | Q  |
     |P1 |    D0 |ch 0| D1   D2 |ch 1| D3   D4 |ch 2| D5  count|    |
     |   |       |    |         |    |         |    |   merge|    |
     |   |   tile port, load and store datapath strip       AHB     |
     +--------------------------------------------------------------+
      west: wi_, pl_         south: ts_          east: res_, ahb_

The depth pairs form a band 33.6 um tall, 14 um above the core's south
edge. Below them a strip holds the tile port and the load and store
datapath. Above them, 47 um of full-width rows hold the plane setup and
each lane's evaluate and clamp stages, lined up over the channel that
tests the lane. The west column between P1 and D0 holds the issue logic,
the plane write register and the bypass, near the plane macro pins. The
east column between D5 and Q holds the count stage, the merge queue and
pipeline next to Q's pins, the result FIFO, the AHB slave and the
registers.

Channel k holds the test stage, the read and write registers, the
previous-write register and the forwarding loop of the lanes stored in pair
k. Pair 0 holds word bits 0 to 127, pair 1 bits 128 to 255 and pair 2 bits
256 to 383, so samples 5 (bits 120 to 143) and 10 (bits 240 to 263)
straddle two pairs. Each of those lanes sits whole in channel 1, the
channel that holds 16 of its 24 bits, with all its registers. Only the
pin connections of its other 8 bits cross to pair 0 or pair 2, about 20
to 38 um away, and those are register-to-macro and macro-to-register paths
with slack, not the loop. Channel 1 therefore holds six lanes (5 to 10),
and channels 0 and 2 hold five each.

Soft placement blockages go over the channel mouths where the congestion
map of the first placement calls for them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``wi_`` (74), ``pl_`` (137)
     - 211
     - M4, and M6 in front of P0 and P1
   * - South
     - ``ts_ld_`` (131), ``ts_st_`` (131)
     - 262
     - M5
   * - East
     - ``res_`` (98), ``ahb_`` (86), ``hclk``, ``hresetn``
     - 186
     - M4, and M6 in front of Q
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (16), ``scan_out``
       (16)
     - 35
     - M5

The macros' obstructions reach M4 only, so pins in front of a macro use M6
and their wires pass over it. The 211 west pins spread over 94.5 um at an
average pitch of 0.45 um, and the 262 south pins over 151.2 um at 0.58 um.

Power grid
==========

Signals route on M1 to M7. M8 and M9 carry only the power mesh, and the
unit's supply pins are its M9 straps. Below them, M1 and M2 rails follow
the rows, M5 and M6 straps cross the core, and M7 straps tie the lower grid
to M8. A macro grid connects each macro's M4 supply rails to M5 straps
over it. Vias between M6 and M7 and between M8 and M9 use the cut pitches
that the kit's rules need.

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

The logic figure is an estimate until the workload gives its activity, and
the SRAM figure is the requirement's. Spread over the core, the current is
about 3.1 uA/um², and about 10 uA/um² under an SRAM. The grid must therefore
keep the effective resistance from the M9 pins to any cell under about
21 mV / 44 mA = 0.47 ohm. Our estimate of the drop, with straps every
10.8 um on M5 to M7 and every 21.6 um on M8 and M9, is:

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

This leaves about two thirds of the 21 mV for hot spots in the channels and
for the error of the estimate. The measured figure is in the run records.
Drops of the unit and of the GPU core add, and the integration notes give
the share.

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
fan-in and the channel wires. The base depth is about 865 ps, within a few
picoseconds of the limit, hence the spare stage in section Pipeline.

Paths through a macro use its typical view with the 10% derate, so its
clock to output counts as 240 ps and its setup and hold as 55 ps
(estimates). Stage 4 has 943 - 28 - 240 - 25 = 650 ps before derate for
the wire from the pins, the stage-4 mux and the clamp select, and the macro
input paths, which start at registers, have more than 600 ps.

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

Every input goes straight into a register and every output comes straight
from one, so each port path is one register and wires. The port registers
must lie within 5% of the period of the mean clock arrival, so they are
placed near their edge and not behind a clock gate.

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
address and enable pins. If the macros were clocked together with the flops
that drive those pins, a pin would see the flop's clock to output (about
30 ps at FF) against 63 ps of hold and uncertainty, and would need two hold
buffers, some 2,600 in the channels. Instead, the macros' clock pins are
disconnected before clock tree synthesis and hung afterwards on the register
tree about two buffer levels above the flop leaves, so that the macros are
clocked about 40 ps (at FF) ahead of the flops. The input paths have the setup
slack to pay for that, and the read paths gain the same amount. We aim for
hold buffers on fewer than one in ten macro input pins. The insertion
delays, the skew and the buffer count come from the run records.

Vt mix
------

LVT is the main flavour and gives the flops and the clock buffers. SLVT is
allowed on at most 25% of the cells, and timing repair may swap to it
where a path needs it. The project measures the share with its own script
on the final netlist.

Model checking
==============

The depth pipeline and the merge pipeline with their forwarding, and the
ordering between work items, plane loads, tile commands, merges and AHB
table access, are model-checked in Murphi, together with the four-phase
handshake and its flush. What the models leave out and what they found are
recorded with them, and each counterexample becomes a testbench case.
