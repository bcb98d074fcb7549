Protocol and pipeline models
============================

The AHB crossing and the three forwarding pipelines of Mirissa-OQU are
model-checked in Murphi with rumur. Each model is small, at the size at which
two requests can meet on one word, entry or record, and each forwarding path
and each handshake rule that we believe is needed has a switch that removes it.
The checker must find a counterexample with every switch off, so every fix is
shown to be necessary and every model is seen to fail on a bad input.

``make model`` generates, compiles (``cc -O2 -mcx16``) and runs the models in
``build/formal/``, with four threads and a five-minute limit each. It fails if
a model reports an error, or if a model with a fix switched off does not
report the error that the fix exists for. It is not part of CI.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - File
     - Contents
     - Size
     - Checks
   * - ``handshake.m``
     - AHB slave on ``hclk`` and register file on ``clk``: four-phase
       request and acknowledge with held address, write flag and data, flush
       handshake after ``hresetn`` alone, ``clk_ready`` and the ERROR
       response, ``rst_n`` and ``hresetn`` alone at any time
     - one access at a time, access numbers 0 to 3, reads and writes
     - acknowledge belongs to the waiting access, write performed at most
       once with its own address and data, no unexpected level change in
       any state, an OKAY access reachable from every state
   * - ``depth.m``
     - stages 3 to 6 cycle by cycle: read capture, stage-4 mux, stage-5 loop,
       write register, copy of the previous write, depth store
     - 2 words of 4 values, one item per cycle or a bubble
     - every item sees the word left by all earlier items, no use of the
       macro's undefined read data, array equal to the reference when drained
   * - ``merge.m``
     - query table read, addition and write with forwarding from the write
       register and the previous write, merges from the queue, AHB table
       reads and 64-bit writes with priority
     - 2 entries of 4 values
     - merges and table accesses take effect in pipeline order, no use of
       undefined read data, an AHB access waits fewer than 3 cycles
   * - ``plane.m``
     - plane write register, copy of the previous write, plane store, read
       at item acceptance and the stage-0 mux
     - 2 records of 4 values
     - every item gets the newest record accepted on or before its own
       acceptance edge, no use of undefined read data

In every model the macro returns a marked undefined value when it reads the
address written on the same edge. Using that value anywhere is an error, which
is stricter than the random data of the simulation model. Idle pipeline fields
are undefined so that they do not multiply the states.

The pipeline models apply one clock edge per rule, with every input of that
cycle chosen freely. Each item replaces its word with ``3 * old + value``
(modulo 4), which is injective in the old word and not commutative, so a stale
or reordered operand always changes the result. A shadow copy of the store is
updated in item order and compared with every result.

Handshake model
---------------

Each control signal that crosses is a raw register and a synchronized copy. A
level change of the copy is a message to the receiving side, which must expect
it in its current state or the model stops with an error. Synchronizer delays
are free, with three limits taken from the clock ratio:

* A level driven from ``hclk`` lasts at least one ``hclk`` period, longer than
  the ``clk`` synchronizer, so ``clk`` sees every level of ``req`` and
  ``flush_req``. Levels driven from ``clk`` may be missed by ``hclk``.
* ``hresetn`` takes effect as one event, since pulses shorter than three
  ``hclk`` edges are ignored. By then ``clk`` has seen the request levels.
* Reset and the 64-cycle table initialization outlast every synchronizer, so
  ``hclk`` sees ``clk_ready`` low after every ``rst_n`` and ``clk`` has seen
  the current request levels when initialization ends.

The flush after ``hresetn`` runs in three steps on the ``hclk`` side:

#. Wait until ``ack`` and ``flush_ack`` both read low, then raise
   ``flush_req``.
#. Wait for ``flush_ack`` high, then drop ``flush_req``.
#. Wait until ``flush_ack`` and ``ack`` both read low, then accept accesses.

The ``clk`` side raises ``flush_ack`` only when it is idle with ``ack`` low and
the synchronized request low, and it drops ``flush_ack`` when the synchronized
``flush_req`` reads low. The model fails without the ``flush_ack`` condition of
step 1 and without the ``ack`` condition of step 3. The ``ack`` condition of
step 1 is the plan's rule for leaving reset and is kept, although the model
passes without it.

Decisions the plan left open
----------------------------

* The ``hclk`` side must see ``flush_ack`` low before it raises ``flush_req``.
  Otherwise a second ``hresetn`` soon after a completed flush lets the stale
  high ``flush_ack`` complete the new flush at once.
* The ``hclk`` side must see ``ack`` low again before it leaves the flush. The
  two synchronizers can deliver out of order, and when ``rst_n`` also hits
  during the flush, an acknowledge from the cut access can still read high
  when the flush is over.
* The ``clk`` side captures address, write flag and data on the first cycle in
  which the synchronized request reads high. ``hclk`` loads the held address
  in the address phase and the data in the data phase, and raises the request
  with the data, so the registers never change while ``clk`` may capture.
* An access that ``rst_n`` cuts ends with ERROR. A write may already have been
  performed, but ``rst_n`` clears every register and the table, so no effect
  remains. An access that ``hresetn`` cuts is finished on ``clk``, a write
  takes effect exactly once, and the bus never sees its response.
* The plane store read address is taken from ``wi_data`` and captured by the
  macro on the edge that accepts the item, which is what gives a record to
  stage 1 one edge later. The write register then holds the record accepted on
  the same edge as the item and the previous write holds the one before, so
  neither is ever younger than the item and the bypass is a plain priority:
  write register, previous write, macro.
* In the merge pipeline a table read does not write back, and a 64-bit table
  write goes through the write register and the previous-write copy like a
  merge, so a merge right behind it adds to the written value.
* The stage-4 mux gives the write register priority over the previous write,
  because the write register holds the newer of the two items.

Results
-------

Last run of ``make model`` (4 threads):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Bits per state
     - Time
     - Result
   * - ``handshake``
     - 34,464
     - 127,372
     - 63
     - 0.12 s
     - pass, including the liveness check
   * - ``depth``
     - 30,000
     - 150,000
     - 50
     - 0.10 s
     - pass
   * - ``merge``
     - 103,248
     - 944,784
     - 56
     - 1.1 s
     - pass
   * - ``plane``
     - 1,296
     - 34,992
     - 36
     - 0.02 s
     - pass

Every model stays under 8 MB of memory. With a fix switched off each model
fails as follows:

.. list-table::
   :header-rows: 1

   * - Model and switch
     - Error found
   * - ``handshake``, ``FLUSH_HANDSHAKE`` 0
     - access completed by another access's acknowledge
   * - ``depth``, ``FORWARD_LOOP`` 0
     - item missed an earlier item's write (items on consecutive cycles)
   * - ``depth``, ``FORWARD_STAGE4`` 0
     - item missed an earlier item's write (one idle cycle between them)
   * - ``depth``, ``FORWARD_PREVIOUS`` 0
     - item used the macro's undefined read data (two idle cycles)
   * - ``merge``, ``FORWARD_WRITE`` 0
     - merge missed an earlier write (merges on consecutive cycles)
   * - ``merge``, ``FORWARD_PREVIOUS`` 0
     - operation used the macro's undefined read data (one idle cycle)
   * - ``merge``, ``AHB_PRIORITY`` 0
     - table access starved by merges
   * - ``plane``, ``FORWARD_WRITE`` 0
     - item did not see its newest plane record (record and item on one edge)
   * - ``plane``, ``FORWARD_PREVIOUS`` 0
     - item used the macro's undefined read data (record one edge earlier)

The handshake variant is run with one thread and no error limit, because the
first error it reports is an unexpected acknowledge in the idle state. The
wrong completion itself is this trace. Without the flush, the ``hclk`` side
leaves ``hresetn`` only waiting for ``ack`` to read low, which was the rule
before the design review:

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Step
     - Event
     - State after it
   * - 1
     - ``clk`` finishes initialization, ``hclk`` sees ``clk_ready``
     - both idle
   * - 2
     - address and data phase of read 1, ``req`` raised
     - held address 1
   * - 3
     - ``clk`` sees ``req``, captures address 1, table read done
     - ``clk`` busy with access 1, acknowledge not yet raised
   * - 4
     - ``hresetn``
     - ``req`` low, ``hclk`` waits for ``ack`` low, which it already reads
   * - 5
     - ``clk`` sees ``req`` low and keeps working on access 1
     -
   * - 6
     - address and data phase of read 2, ``req`` raised
     - held address 2
   * - 7
     - ``clk`` raises ``ack`` with the data of access 1
     -
   * - 8
     - ``hclk`` sees ``ack`` and completes read 2 with OKAY
     - read 2 returns the data of read 1

Testbench cases
---------------

Each counterexample is a case for the testbench, given here at the ports.

#. Table access cut by ``hresetn`` (handshake, flush). Write
   ``0x1234_5678`` to ``TABLE_LO[0]`` and 0 to ``TABLE_HI[0]``. Start a read
   of ``TABLE_LO[0]`` and hold ``hresetn`` low for exactly three ``hclk``
   edges, starting in its data phase. Repeat with the pulse starting 1 to 6
   ``hclk`` cycles later, so that it lands before the capture, during the
   table access and after the acknowledge. In the first ``hclk`` cycle after
   each release, read ``ID``. It must return ``0x4F51_0001`` with OKAY, after
   ``ahb_hreadyout`` has been low for the flush. Then write and read back
   ``CLEAR_DEPTH`` to show that the handshake still pairs accesses.
#. Two ``hresetn`` pulses close together (flush). Pulse ``hresetn`` for three
   edges, release for 2 to 6 ``hclk`` cycles, pulse again, and read ``ID`` in
   the first cycle after the second release. The read must return the ID with
   OKAY.
#. ``rst_n`` during the flush. Start a read of ``TABLE_LO[0]``, cut it with a
   three-edge ``hresetn`` pulse, and assert ``rst_n`` for a few ``clk``
   cycles just after ``hresetn`` rises. Read ``ID`` in the first ``hclk``
   cycle after ``hresetn`` rises and keep reading. Reads must end with ERROR
   until initialization is over and then return the ID with OKAY, never
   another register's value.
#. Depth word hazard (three paths). After a tile clear, send an item on block
   0 with a plane of constant depth 100, function always and depth write on,
   then a second item on block 0 with depth 100, function equal and depth
   write off, with ``qbeg`` and ``qend`` on the second item. Repeat with 0, 1,
   2 and 3 idle cycles between the two items. Every result must count 16
   samples. The gaps exercise the stage-5 loop, the stage-4 mux, the previous
   write copy (the macro model returns random data there) and the array.
#. Merge hazard (two paths). Send one-block queries that all end on query id
   0, first on consecutive items and then with one item without an end
   marker between them. The totals must rise by every item's count. Do the
   same right after an AHB write of entry 0, which must be added to.
#. AHB table access under merges. With an end marker on every item at full
   rate, read ``TABLE_LO`` of the merged entry. The access must complete
   within a few ``clk`` cycles and return a total that matches the results
   sent so far.
#. Plane bypass (two paths). Load a record for plane 5 on the same edge as an
   item on plane 5 is accepted, and, separately, one edge before it. Then the
   case R9 of the design review: records for plane 5 and plane 9 accepted one
   edge before and on the item's acceptance edge, with the item on plane 5. The item must use the
   newest record for plane 5 in every case.

What the models leave out
-------------------------

* Address decoding, ``ahb_hsize`` errors, the register contents and the
  two-cycle ERROR timing. The holding registers for 64-bit table access are
  not modelled, so a torn read or write is left to the testbench.
* The merge queue, credits, the result FIFO and ``wi_ready``. Merges arrive
  freely, and a table access may arrive every cycle, which is faster than the
  handshake allows. Merge starvation by AHB accesses is therefore not checked.
* Stages 0 to 2 and 7 of the depth pipeline, lane arithmetic, write masks
  (a whole word is replaced) and tile commands, which wait for the pipeline to
  drain.
* The link between the pipelines. Each is checked on its own, with the plane
  model ending at stage 1 and the depth model starting at stage 3.
* Metastability itself. A synchronizer is a free delay on a whole level.
