===================================
Mutant survivors and the long run
===================================

The mutant draws with seeds 2 and 3 had left nine survivors, and the
default draw leaves bit 29 of STALL_COUNT. We re-ran those draws and two
more (seeds 4 and 5) on the frozen RTL (``93d0616``), gave every survivor
that changes something at the ports a test, and re-ran the draws with the
new bench (working tree on ``a7ba6ec``). Each draw was run with::

    signoff run signoff/mirissa_oqu.toml -j 4 --only mutants --seed N --out build/signoff/gap_sN

and the default draw with the same command without ``--seed`` into
``build/signoff/gap_default``.

What the bench checks now
=========================

Three runs of the CI bench gained a section, and one run was added outside
CI. The sign-off bench keeps its eleven runs.

``test=tile``
    A block item on block 0 is followed on the next edge by a store, a
    clear or a load, three times over. The store must show the item's
    depth, and the item in front of a clear or a load uses the equal
    compare, so its count shows whether it tested the depth that was
    there.
``test=reset_clk``
    Two more ``rst_n`` pulses, each cutting a write after a completed
    write of the same register, first CLEAR_DEPTH and then TABLE_LO.
    After the first, CLEAR_DEPTH must read 0x00FF_FFFF. After the second,
    a TABLE_HI write must take a low word of 0 from the reset write
    holding register.
``test=queries``
    Three TABLE_HI writes race a stream of 120 merges into the same entry,
    one per cycle. The interface specification (section Where requests
    meet) lets the write land between any two merges, so the testbench
    accepts each result as the total before it plus the merge's count, or
    as the written value plus the count, the second only once. The entry
    must then read back as the last total, or as the written value if no
    result showed the write. In the passing run the writes landed after 7,
    19 and 33 of the 120 merges.
``test=long``
    1,052,672 block items back to back, then a store held by
    ``ts_st_ready`` for 1,052,672 cycles with the next item waiting at the
    port. ITEM_COUNT and STALL_COUNT are read after each part. It runs with
    ``make bench-long`` and is not a sign-off run.

The case files now have 384-bit words, for the repeat count of an item, a
32-bit settle time of an access and the fields of a racing write.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 50

   * - Seed
     - Mutant
     - Change
     - Test that catches it, or why none can
   * - 3
     - 27
     - ``pipe_drained`` ignores stages 0 and 1, so a tile command can start
       before the item in front of it has written
     - Caught by ``test=tile`` (the store right behind the item shows the
       old depth of block 0)
   * - 3
     - 92
     - The write holding register loads from the last access in any state,
       also after ``rst_n`` and while the ``clk`` side is not ready
     - Caught by ``test=reset_clk`` (TABLE_LO of entry 8 reads 0x2468_1357,
       the cut write's data, instead of 0)
   * - 3
     - 103
     - ``u_regs`` leaves its table state after one cycle, so a TABLE_HI
       write is issued twice
     - Caught by ``test=queries`` (a result on entry 37 starts again from
       the written value after the write had already landed)
   * - 4
     - 91
     - Same as 103, with the condition inverted
     - Caught by ``test=queries``, as 103
   * - 4
     - 23
     - CLEAR_DEPTH is written in the idle state, from whatever access was
       last, so a write before ``rst_n`` comes back after initialization
     - Caught by ``test=reset_clk`` (CLEAR_DEPTH reads 0x0055_5555 after
       the reset)
   * - 2
     - 102
     - ITEM_COUNT bit 20 stuck at 0 at the adder
     - Caught by ``test=long`` (ITEM_COUNT 0x0000_1000, expected
       0x0010_1000), outside the sign-off bench
   * - 3
     - 7
     - ``flush_request`` takes the inverse of its next value, so it toggles
       during and after the flush
     - None. The flush still finishes only after ``flush_acknowledge`` has
       risen, which the ``clk`` side allows only with no access in
       progress. The slowest transfer took 20 ``hclk`` cycles instead of 13
       in 20 trial runs of 40 ``hresetn`` pulses each, at 20 ``hclk``
       phases, and 22 instead of 14 in ``test=reset_hclk``. That is inside
       the bound of 32, and the number of wait states is free.
   * - 3
     - 11
     - Plane record bit 120 is stored as 0
     - None, equivalent. Bits 127:100 of a record are stored and never read.
   * - 3
     - 29
     - The AHB write data register loads in every cycle with the request
       low, not only in write data phases
     - None, equivalent. The ``clk`` side captures the data only while the
       request is high and the register is held, and a request dropped by
       ``hresetn`` is captured within two ``clk`` edges, before the next
       ``hclk`` edge can load it.
   * - 3
     - 108
     - ``clk_ready`` loses its reset and falls one ``clk`` edge later when
       ``rst_n`` acts
     - None at the ports. The register file is already in reset in that
       cycle, and a transfer that meets it ends with ERROR either way, or
       with OKAY where the ``clk`` side had acknowledged it, which the
       interface allows for both.
   * - 2
     - 12
     - Depth macro 0 writes on the falling edge of ``clk``
     - None, equivalent. The write lands half a cycle early, and the only
       read that could see it is the one on the same edge, which returns
       random data and which the design never uses.
   * - 4
     - 3, 105
     - A slot's clock gate is enabled in every count cycle
     - None, equivalent. Without a begin, end or ``qmask`` bit the slot
       loads its own value.
   * - 4
     - 13
     - Depth macro 5 reads in every cycle
     - None, equivalent. Every use of the read data follows an enabled read
       on the edge before.
   * - 4
     - 101
     - ``result_sent`` loses its reset
     - None within the interface. With ``rst_n`` low for 3 edges the
       register file is still in reset when the stale pulse arrives. Only a
       one-edge synchronized pulse with a result taken on that same edge
       shows it, and the interface leaves such a pulse's effect open.
   * - 5
     - 12
     - The plane write register writes its record again in every cycle
     - None, equivalent. It rewrites the newest record of its index, and a
       read of that index takes the same record from the bypass copy.
   * - 5
     - 99
     - ``res_data`` takes the second FIFO place when the last result leaves
     - None. It changes ``res_data`` only while ``res_valid`` is low, where
       the interface lets it be unknown.
   * - default
     - 109
     - STALL_COUNT bit 29 stuck at 0
     - None in reasonable time, see below

Every new check was seen to fail: the tile section on mutant 27, the reset
section on 23 (CLEAR_DEPTH) and 92 (holding register), the racing results
on 103 and 91, and ITEM_COUNT in ``test=long`` on 102, run with the
sign-off build of the seed 2 draw and ``+signoff_mutant=102``. The
readback after a race failed on a copy of the case whose first readback
was aimed at entry 36, and STALL_COUNT in ``test=long`` failed on a copy
whose last read had lost its stall flag (seen 0x0010_1216, so bit 20 was
reached).

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Draw
     - Before, all and control
     - After, all and control
   * - Seed 3
     - 26 of 30, 17 of 20
     - 27 of 30, 19 of 20
   * - Seed 2
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (102 caught only by ``test=long``)
   * - Seed 4
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Seed 5
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Default
     - 100%, 95% (recorded function run)
     - 100%, 95%

The check run at the end,
``signoff run signoff/mirissa_oqu.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/gap_function``,
ended in SIGNOFF PARTIAL with all five checks passed: mutants 100% and 95%
(survivor 109), lines 99.42% and branches 99.58%, 30.5 s for the bench
check and 2.44 s of RTL simulation (1.89 s before). The eleven CI runs take
128,589 cycles together, against 121,615 before (``test=tile`` 9,233 to
15,171, ``test=queries`` 44,049 to 44,648, ``test=reset_clk`` 2,599 to
3,036).

``make bench-long`` takes 33 s for 2,106,311 cycles. A store held alone
runs at 61,600 cycles per second in that build (2,000,755 cycles in
32.5 s), and the sign-off build of the mutants runs at about 38,000. Bit 29
of STALL_COUNT needs 2^29 = 536,870,912 stall cycles, about 2.4 hours per
run in the faster build and 3.9 hours in the mutant build. A stall cannot
be made shorter than a cycle and the counter has no load, so that bit is
left unreached.

What stays open
===============

Mutant 109 of the default draw (STALL_COUNT bit 29) survives for the
reason above, and mutant 102 of seed 2 (ITEM_COUNT bit 20) survives in
the sign-off draw because ``test=long`` is not a sign-off run. The other
survivors in the table change nothing that the interface lets a testbench
see. Gate-level runs of the changed cases were not made. The changed runs
passed in Icarus as well (``test=tile``, ``test=queries`` and
``test=reset_clk``).
