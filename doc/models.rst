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
     - AHB slave on ``hclk`` with its bus phase and flush state side by
       side, register file on ``clk``: four-phase request and acknowledge
       with held address, write flag and data, flush handshake after
       ``hresetn`` alone, ``clk_ready``, accesses during initialization and
       the ERROR response, ``rst_n`` and ``hresetn`` alone at any time
     - one access at a time, access numbers 0 to 3, reads and writes
     - acknowledge belongs to the waiting access, write performed at most
       once with its own address and data, no unexpected level change, an
       OKAY access reachable from every state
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
     - plane write register, copy of the previous write, plane store read
       from the item register, stage-0 match against the write register and
       the stage-1 mux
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
are free, with limits that hold inside the clock range of the interface
specification, section Initialization and resets: ``hclk``'s period more
than 2 and less than 31 times ``clk``'s (2.65 at the rated 943 ps and
2.5 ns). The specification, section Handshake, derives the range.

* A level driven from ``hclk`` lasts at least one ``hclk`` period, more than
  two ``clk`` periods, so ``clk`` sees every level of ``req`` and
  ``flush_req``. It acts on the level before ``hclk`` changes the line again,
  except on a request that ``hresetn`` cuts one ``hclk`` period after it
  rose, which ``clk`` can capture up to 4 ``clk`` edges after the rise,
  after the reset has acted. The model puts that capture before the reset.
  Both orders leave the same state, because the ``hclk`` side reloads the
  held address no earlier than 2 ``hclk`` periods after the rise, later than
  those 4 edges. Levels driven from ``clk`` may be missed by ``hclk``.
* A synchronized level on ``hclk`` lasts at least one ``hclk`` period, so the
  slave acts on it before the next level of the same signal arrives.
* ``hresetn`` takes effect as one event, since pulses shorter than three
  ``hclk`` edges are ignored. By then ``clk`` has seen the request levels,
  apart from the cut request of the first item.
* Reset and the 64-cycle table initialization keep ``clk_ready`` low for at
  least 66 ``clk`` periods, which holds two ``hclk`` edges inside the range,
  so the slave sees ``clk_ready`` low after every ``rst_n`` and drops its
  access. The model lets initialization end only once the slave has dropped
  its access, ``clk`` has seen the request levels, and an access that ``clk``
  took during initialization has been acknowledged with the error flag. Near
  the upper bound the slave can drop its access only after ``clk_ready`` has
  risen, and ``clk`` can acknowledge an access taken late in initialization
  after that, while the model orders both before. Both orders leave the same
  state. A request that the slave raised before ``rst_n`` acted is not taken
  after it, because after ``rst_n`` the ``clk`` side takes no request until it
  has seen the request low. A request that the slave raises after ``rst_n``
  has acted, on a ``clk_ready`` level sampled before the fall, is taken by
  ``clk`` before the edge at which ``clk_ready`` rises, so it is performed as
  an access during initialization and answered with the error flag, as in the
  model. Above the upper bound ``clk`` can take it after that edge and perform
  it while the slave ends it with ERROR, which the model does not represent.

The slave's bus phase and flush run side by side, as in the RTL. A transfer
can be taken during the flush and then waits with ``ahb_hreadyout`` low. The
flush after ``hresetn`` runs in three steps:

#. Wait until ``flush_ack`` reads low, then raise ``flush_req``.
#. Wait for ``flush_ack`` high, then drop ``flush_req``.
#. Wait until ``flush_ack`` reads low again.

A waiting transfer raises ``req`` once the flush is over and ``ack`` reads low.
The slave checks ``ack`` before every request, not only after the flush. The
``clk`` side raises ``flush_ack`` only when it is idle with ``ack`` low and the
synchronized request low, and drops it when the synchronized ``flush_req``
reads low.

Each of the two wait conditions has a switch. The model fails without either
of them, and without the flush itself, always with an access completed by the
acknowledge of another access.

Design rules
------------

* The ``hclk`` side must see ``flush_ack`` low before it raises ``flush_req``.
  Otherwise a second ``hresetn`` soon after a completed flush lets a stale
  high ``flush_ack`` complete the new flush at once. The stale level can come
  from the last flush, or from ``rst_n`` in the window between the slave
  dropping ``flush_req`` and ``clk`` seeing it low. In that window the reset
  clears ``flush_ack`` and ``clk`` raises it once more after the flush is over.
  The slave ignores ``flush_ack`` outside a flush, so this extra pulse does no
  harm by itself.
* The ``hclk`` side must see ``ack`` low before every request. After a normal
  access ``ack`` still reads high on ``hclk`` when the slave goes idle, and
  without the check the next request completes at once with the previous
  read data. The same check covers an acknowledge from an access cut by
  ``hresetn`` that arrives after the flush, and an acknowledge of an access
  that ``clk`` took during initialization and the slave ended with ERROR.
* The ``clk`` side captures address, write flag and data on the first cycle in
  which the synchronized request reads high. ``hclk`` loads the held address
  in the address phase and the data in the data phase, and raises the request
  with the data, so the registers never change while ``clk`` may capture.
* Read data and the error flag are held without reset, so an acknowledge that
  ``hclk`` already reads high is never changed under it by ``rst_n``.
* An access that ``rst_n`` cuts ends with ERROR. A write may already have been
  performed, but ``rst_n`` clears every register and the table, so no effect
  remains. An access that ``hresetn`` cuts is finished on ``clk``, a write
  takes effect exactly once, and the bus never sees its response.
* The plane store is read from the item register, so the macro captures the
  item's read one edge after acceptance. A record accepted on the item's own
  edge is written on that read edge and the macro returns undefined data. In
  stage 0 the record is still in the write register, so the item's plane is
  matched against it, and in stage 1 the record is in the previous-write copy,
  which the registered match selects. Every older record has landed before
  the read, and the record in the write register during stage 1 is younger
  than the item, so the write register is never a source in stage 1.
* In the merge pipeline a table read does not write back, and a 64-bit table
  write goes through the write register and the previous-write copy like a
  merge, so a merge right behind it adds to the written value.
* The stage-4 mux gives the write register priority over the previous write,
  because the write register holds the newer of the two items.

Results
-------

Last run of ``make model`` (4 threads, wall time of each verifier):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Bits per state
     - Time
     - Memory
     - Result
   * - ``handshake``
     - 857,008
     - 4,219,800
     - 65
     - 5.7 s
     - 50 MB
     - pass, including the liveness check
   * - ``depth``
     - 30,000
     - 150,000
     - 50
     - 0.10 s
     - 3.2 MB
     - pass
   * - ``merge``
     - 103,248
     - 944,784
     - 56
     - 1.0 s
     - 7.1 MB
     - pass
   * - ``plane``
     - 4,104
     - 110,808
     - 39
     - 0.05 s
     - 2.6 MB
     - pass

The handshake model grew from 34,464 states in its first version, because
the held read data now stays after the acknowledge and the bus phase runs
during the flush, as in the RTL. The whole target takes 38 s. With a fix
switched off each model fails as follows:

.. list-table::
   :header-rows: 1

   * - Model and switch
     - Error found
   * - ``handshake``, ``FLUSH_HANDSHAKE`` 0
     - access completed by another access's acknowledge (access cut by
       ``hresetn``)
   * - ``handshake``, ``FLUSH_ACK_LOW`` 0
     - access completed by another access's acknowledge (extra
       ``flush_ack`` pulse, then ``hresetn``)
   * - ``handshake``, ``REQUEST_ACK_LOW`` 0
     - access completed by another access's acknowledge (two reads in a
       row, no reset)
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
   * - ``plane``, ``FORWARD_PREVIOUS`` 0
     - item used the macro's undefined read data (record and item on one
       edge)

The plane store has one forwarding source, the previous-write copy, so
``plane.m`` has one switch. The ``FLUSH_ACK_LOW`` variant is run with one
thread and no error limit, because it also reports a request reaching an
older access on ``clk``, and the check looks for the wrong completion among
its errors.

Without the flush, the ``hclk`` side leaves ``hresetn`` and raises the next
request as soon as ``ack`` reads low. The counterexample is this trace:

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Step
     - Event
     - State after it
   * - 1
     - read 3 is raised and ``clk`` captures address 3
     - ``clk`` busy with read 3, ``ack`` low
   * - 2
     - ``hresetn``
     - ``req`` low, slave idle, ``ack`` reads low
   * - 3
     - address phase of read 0, ``req`` raised at once
     - held address 0
   * - 4
     - ``clk`` raises ``ack`` with the data of read 3
     -
   * - 5
     - ``hclk`` sees ``ack`` and completes read 0 with OKAY
     - read 0 returns the data of read 3

Without the check of ``ack`` before a request, two plain reads are enough.
Read 3 completes when ``ack`` reads high, the slave goes idle and takes read
0, and raises ``req`` while ``ack`` of read 3 still reads high, so read 0
completes at once with the data of read 3.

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
#. Access during initialization. Assert ``rst_n`` and start a read of ``ID``
   in the same ``hclk`` cycle, then another in the next cycle. Both must end
   with ERROR, and a read of ``ID`` 100 ``clk`` cycles after ``rst_n`` is
   released must return the ID with OKAY.
#. Plane bypass. Load a record for plane 5 on the same edge as an item on
   plane 5 is accepted, and, separately, one edge before and one edge after
   it. Then the case R9 of the design review: a record for plane 5 accepted
   on the item's acceptance edge and a record for plane 9 on the next edge,
   with the item on plane 5. The item must use the newest record for plane 5
   accepted on or before its own edge in every case.

What the models leave out
-------------------------

* Address decoding, ``ahb_hsize`` errors, the register contents and the
  two-cycle ERROR timing. The holding registers for 64-bit table access are
  not modelled, so a torn read or write is left to the testbench.
* Exact cycle counts across the crossing. Access length on ``clk`` is free, so
  the model is pessimistic there, and the limits listed under Handshake model
  stand in for the clock range. An access that ``clk`` takes during
  initialization is assumed to end before initialization does. Within the
  clock range it is taken before the edge at which ``clk_ready`` rises and
  gets the error flag, but its acknowledge can follow that edge; the reason
  why both orders leave the same state is given under Handshake model, and
  the model does not prove it.
* Access numbers are reused modulo 4 and never while ``clk`` still holds one,
  so a stale acknowledge can only go unnoticed if it is four accesses old.
* The merge queue, credits, the result FIFO and ``wi_ready``. Merges arrive
  freely, and a table access may arrive every cycle, which is faster than the
  handshake allows. Merge starvation by AHB accesses is therefore not checked.
* Stages 0 to 2 and 7 of the depth pipeline, lane arithmetic, write masks
  (a whole word is replaced) and tile commands, which wait for the pipeline to
  drain.
* In the plane model, the record fields beyond one small value, the item's
  block and coverage, which only travel along, ``pl_ready`` and reset of the
  write register. Records and items are offered freely in every cycle.
* The link between the pipelines. Each is checked on its own, with the plane
  model ending at stage 1 and the depth model starting at stage 3.
* Metastability itself. A synchronizer is a free delay on a whole level, and
  the three signals from ``clk`` are delivered independently although they
  share one synchronizer in the RTL.
