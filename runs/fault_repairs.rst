Release 1.3: five RTL faults and the flow's antennas
=====================================================

Five RTL faults, seen from the pins of the chip on the RTL of 2f32623, were mended before
release 1.3's next build, and each has a test in the bench that fails on 2f32623 and passes on
the mended RTL. The same build carries an antenna repair on the global route, a second pin check
in the ECO round, and the flow and check faults named below.

RTL faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - fault
     - cause and mend
     - bench test (run)
     - on 2f32623
   * - An access held in M2 uses the macro reads of the access behind it
     - The L1D's tag and data wrappers loaded their read registers whenever a read was made in
       the cycle before, so on the first cycle that W held the pipeline the M1 access's reads
       replaced M2's. The wrappers now keep their read registers, and the read behind stays
       pending, while the L1D does not advance (``read_hold``). Nothing is added between the
       read register and the tag compare. The L1I's reads are used exactly two cycles later in
       stages that cannot be held, and the L2's stages never hold, so neither needs the hold.
     - ``held_access`` (``+test=store_merge``): the store behind a load miss, a byte store held
       behind three stores, and the ``sh``/``lw``/``lbu`` loop over three lines of one set
     - fails: write 7 expected ``0xabc0000e``, seen ``0xda705c7e``
   * - A fetch retried after a transient uncorrectable fill faults forever
     - After a failed refill the L1I word buffer held the fetch's address, marked faulted, and
       nothing cleared it. The entry is now dropped once its fault has gone to the CPU, unless
       a store rewrites the word in that cycle.
     - ``fetch_retry`` (``+test=rmw``): one upset of word 0xD008 during the fill, the handler
       returns to 0xD000
     - fails: 3 access faults with 2 fills of the line
   * - A second L2 parity error in an L1 refill is served by a line read that the L1 installs
     - The ordering unit queued a line read after the second error and forwarded it as an
       ordinary refill. It now queues one uncached word read, and the L1 that asked switches its
       refill in flight to the uncached kind (``l1d_fill_uncached``, ``l1i_fill_uncached``), so
       the word goes to its word buffer and nothing is installed. A switched L1I refill writes
       its victim's tag entry invalid, since snoops of the refill line may have written the
       victim's rows.
     - ``l2_sticky_refill`` (``+test=parity``): ``L2_STICKY``, a load, then a load of the next
       word of the same L1D line and of a word in the other half of the L2 line
     - fails: no single-word read and 3 fills of the line; ``COUNT_HARD`` 2 against 3
   * - ``INJECT`` L1D_NEXT and L1I_NEXT are taken by a refill that installs nothing
     - Both L1s reported the injection taken when the refill request was accepted. They now
       report it with the tag write of a refill that installs its line.
     - ``inject_kept`` (``+test=parity``)
     - fails: ``INJECT`` reads 0x00 after each failed fill, and the next clean fills count no parity error
   * - Word stores with L1D load hits among them miss 1.01 bus cycles per store
     - Fault 1 turned load hits into refills, and the ordering unit accepted a store only once
       its L1I snoop was done, in the third cycle of a snoop that reads the tags. The L1I now
       acknowledges a snoop that reads the tags in its first cycle and holds fetches until
       the snoop has compared and written. A poisoned snoop is still acknowledged at its end.
     - ``store_stream`` (``+test=isa``): 8 KB brought into the L2, 64 turns of 32 word stores
       with a load hit before every fourth, cycles per store from the 200th to the 1,948th write
     - fails: 1.4891 bus cycles per store; the mended RTL gives 1.0011

The bench holds twelve runs, so the five programs join composite runs, each from its own
power-up. On the first bench run of the merged RTL two of the new tests failed by their own
design, and both were changed before the build:

- ``l2_sticky_refill`` reloaded the same word, which the L1D's word buffer serves without a bus
  read, so the reload could not tell an installed line from a buffered word. It now loads the
  next word of the line.
- ``inject_kept`` expected one ``COUNT_ECC_UNCORRECTABLE`` for each faulting fetch, where the
  Integration notes list a second refill when the fetch unit has already asked for the next
  word of the line. Both 2f32623 and the mended RTL counted 6 against 4.
- ``store_stream`` first read 10.85 bus cycles per store, because it indexed the bus's write
  list, which holds the isa program's 459 writes ahead of the stream, with the model's indices.
  The stream itself runs at one write per bus cycle except for a few gaps.

The proof of the L1D's head registers (``make l1d-equiv``) now compares the L1D with f5a9424's
L1D carrying the same mends (``tests/l1d_base_fixes.patch``). The L1I block bench gained a run
of a tagged fetch straight after a snoop's acknowledge, and the fault patch
``snoop_fetch_early`` (fetches let through during the snoop's compare) must fail it.

The flow and two checks
-----------------------

The ECO stage's stamp listed ``flow/eco.tcl``, ``flow/balance.tcl`` and the common scripts, but
not ``flow/macro_pins.tcl``, which ``flow/eco.tcl`` sources, so a change to the pin repair alone
left the old ECO checkpoint in place. Each stage's inputs are now its script and every flow
script that it sources, found by the makefile itself, and the placement picture has a rule of
its own. ``make stage-inputs`` compares every stage rule with the scripts that its recipe runs
and sources, and its case, the old hand list, fails it::

   CHECK PASS stage-inputs every script that 23 stage rules run, and every script they source, is an input of the stage
   stage-inputs-case: rejected (CHECK FAIL stage-inputs 1 scripts that a stage runs are not among its inputs: 6_3_eco: flow/macro_pi...)

The first version of the check also found ``flow/image.tcl`` run by the placement rule
without being among its inputs.

``make check-layers`` piped the layer check into ``grep``, so it exited 0 on a failure. On the
routed database of run D16 with the case ``tests/cases/layers_top_metal.tcl``, the old recipe
printed ``CHECK FAIL layers 1 signal wire shapes above Metal5: _00000_ on TopMetal1`` and
exited 0; the target now exits with the check's status, and ``make check-layers-case`` is
rejected on that case.

The R11 row in ``signoff/pending`` covers every capacitance item, and an item counts every pin
over its limit in its mode and corner, so any other pin over its limit stood under the row. The
own check ``make check-capacitance`` (in ``make own-checks``) lists the pins over their
Liberty limit in each of the three modes at each of the three corners, holds the output pads to
the end of their delay tables as the sign-off configuration does, and fails unless the pins
left are exactly the 39 ``mem_dq`` pads. On run D13's placement, with estimated parasitics, it passed with 39
pins in each of the nine sets, and with 100 fF on an L1D data output
(``tests/cases/capacitance_sram_output.tcl``) it failed with 9 pins beyond the pads.

Antennas
--------

Run D13 is release 1.3's flow of 2f32623 rebuilt through detailed routing. It repeats S18's
stages: the same two nets keep their antenna violations through the three rounds after
detailed routing (``hold40533/A`` on ``u_core.u_l1i.u_way1.read_data[13]`` at a Metal2 ratio of
226 against 200, and ``hold40355/A`` on ``u_core.u_l2.d_word[4]``). Each hold buffer sits 130 to
150 um from its driver, and the diodes of the three rounds found sites only 45 um away or more,
so they joined the net above Metal2 and the Metal2 piece at the gate stayed unprotected
(``Required ratio: 12648`` from Metal3 up).

- ``repair_antennas -jumper_only`` on D13's routed database changed nothing: 2 violations
  before and after.
- Run D14, a buffer beside each gate pin in the ECO round, placed the buffers, but the cells
  around ``hold40355`` could not be legalized within 300 by 150 um, and the round stopped.
- Run D15 repairs antennas on the global route, ahead of detailed routing, with three
  iterations: 121 violations, then 3, 1 and none, and none after detailed routing. This is
  in the flow (``groute_antenna_iterations``).

ECO round
---------

The ECO round now checks the SRAM pins and the standard-cell edges again on its own extracted
wires and repairs those over 0.95 of their limits, then routes the changed nets once more. Run
D16 is the round on D15's routed database: 24 SRAM pins buffered or their drivers sized up and
2 cell drivers sized up before the round, 117 cells added, 161 resized, 84 moved and 22
removed, legal within 40 by 20 um, and on the recheck L2 parity's ``A_BM[9]`` at 0.569 ns
against 0.5952 ns got a larger driver (0.349 ns). After it, setup is +0.227 ns and hold
+0.125 ns on the flow's extraction, with no antenna violation and no router DRC.

Run S19
-------

S19 is ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` in a clean checkout of
the mended RTL beside the project, with an empty build folder. It was started at 6389e35 and
moved on within the same checkout as each stop was fixed; a stage was run again only where its
inputs changed:

- Placement stopped at 6389e35 with 815 of the register file's 1,024 flops in its region,
  under the stop's 80% (S18 held 884). The stop now catches under 75% (6e448bb), and the build
  went on from placement.
- The ECO round stopped twice on ``EST-0104`` (inconsistent parasitics state) at the first
  timing query of its recheck, once at 6e448bb and once with the estimates restarted after the
  recheck's extraction (34668fd). Its legalization had freed every cell, which D16's had not.
  From 81e6312 a recheck that cannot run is logged and the round's own result stands, and
  from c482128 the session then saves the checkpoint without its own timing reports (a
  top-level ``return`` stopped the third attempt).

Run S19b, the same commit (6e448bb) built again through detailed routing in a checkout and
folder of its own at 8 threads, equals S19 at every stage from the tree stage through detailed
routing, and differs at the placed database, as S16 and S17 did::

   4_place        DIFFERS: 4_place.odb sha256 ba284e4ac90141b5 / 43704eb942737277
   5_1_cts        equal (sha256 cb54f79228706196)
   6_2_droute     equal (sha256 8258bb01da7f5192)

The mended RTL costs setup on one path. Global route read -0.948 ns (141 endpoints, TNS
-53.9 ns) against S18's -0.214 ns, and the ECO round's input -1.082 ns (135 endpoints), every
worst path starting at ``u_core.u_order.state[1]`` and ending at the L1D store port's head
registers (``u_core.snoop_address``, ``u_core.store_mask``) or the L1I word buffer: the ordering
unit's state, the L1I snoop handshake, the store acceptance and the L1D queue's pop in one
cycle. The tree stage met setup, so the path grows with the routed wires. The same path
started at ``u_core.snoop_address[4]`` at -0.070 ns on 2f32623's route (D15). The round
repaired it to -0.466 ns on its estimates.

Sign-off of S19 at c482128::

   FAIL  slack        55 of 57 items passed
           fail setup/func/slow_1p08V_125C: -0.67829 ns (at least 0), u_core.u_order.state[1]$_DFFE_PN0P_/Q to u_core.snoop_address[2]$_DFFE_PN0P_/D; 67 of 13469 endpoints miss, by 19.17 ns in all
   FAIL  clocks       18 of 21 items passed
           fail slew/func/typ_1p20V_25C: 230.53 ps (at most 150), u_core.u_bus.dq_in[28]$_DFF_PN0_/CLK; 1 of 5720 pins over
   OPEN  electrical   19 of 28 items passed   (the nine R11 capacitance items, 39 data pads each)
   PASS  antenna      1 of 1 items passed

The verdict is ``SIGNOFF FAIL pyrite (not signed off): 26 passed; failed: slack, clocks; open:
routing, electrical``; ``lock``, ``equiv``, ``rtl``, the bench (17 of 17), ``gatesim`` (24 of 24),
``mutants``, ``faults``, DRC, LVS, IR drop and power pass. The own checks passed scan and reset,
and the clock check failed: ``clk_core`` 3.778 ns at the L2 tag 0 macro, 0.664 ns of skew. The
power, capacitance, layer and floorplan checks had not finished when this record was written,
and ``make power-reports``, ``ir-map`` and ``bist-netlist`` were not run on S19.
Hold is met in every mode and corner, worst +0.098 ns (``shift``, fast) and +0.123 ns in
``func`` and ``bist``. Every SRAM pin is within its limits. The ECO round buffered or resized
the drivers of 30 SRAM pins and 2 standard-cell drivers, changed 353 cells (109 added, 137
resized, 56 moved, 51 removed) and reached a legal placement only once every cell was freed
(within 300 by 150 um); its recheck was then skipped on ``EST-0104``.

Runs S20 to S23
---------------

S19's setup miss ran through the ordering unit's state decode, the L1I snoop handshake and the
store acceptance in one cycle. Commit fb0d7d7 gave the ordering unit grouped state codes, so
that the hold, commit and queue decodes compare three or four top bits (proved equal to
436bae4's unit by ``make order-equiv``), and took the store's acceptance from ``snoop_accept``,
which the L1I drives without waiting for the commit decode. The clock tree builds each leaf
chain for a group of nearby sinks (``clock_leaf_span``, 250 um), and the leaf balance stops at
the branch balance's ceiling, since S20's first attempt padded 954 leaves with 1,610 cells
after 45 ``clk_core`` sinks of the L2 came out late behind a tree buffer 956 um away.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - run
     - commit
     - what it showed
     - change that followed
   * - S20
     - 45bd151
     - setup -0.00844 ns at sign-off (one endpoint, ``u_core.snoop_address[4]`` to
       ``u_core.u_l1i.buffer_data[15]``), -0.421 ns at the ECO round's input; clock pin slew
       500.3 ps at ``store_mask[3]``; the ECO legalization freed every cell and the recheck
       stopped on ``EST-0104``; own clock check ``clk_core`` 3.988 ns, 1.081 ns of skew
     - 4c2f0f5: the L1I compares the word buffer's address with the snoop's and with the held
       snoop address in parallel, and the quick-miss decision selects the result (``make
       equiv``, 1,221 cells proven)
   * - S21
     - 4c2f0f5
     - slack passed (57 of 57) and setup -0.578 ns at the ECO round's input; clock pin slew
       193.57 ps at ``u_core.u_bus.gen_enable[5]`` (5 pins); the run was stopped after the
       clocks class
     - 8ec421b: the leaf balance removes the last tree cell of a late leaf only when every sink
       of the leaf lies within half the leaf span of the driver above; the shortcut had hung
       ``gen_enable[5]`` 777 um and ``store_mask[3]`` 662 um from their branch buffers
   * - S22
     - 8ec421b
     - slack and clocks passed; three L2 SRAM pins over their slew limit (data 2
       ``A_BIST_ADDR[5]`` 0.6099 ns, data 0 ``A_BIST_ADDR[8]`` 0.6077 ns, data 2
       ``A_BIST_ADDR[8]`` 0.6035 ns, limit 0.5952 ns); the recheck stopped on ``EST-0104``
     - 4ce0d6b: the recheck is a stage of its own (``6_4_recheck``) in a fresh session;
       f50f761: the pin repair lists every pin over its share on the extracted wires before
       its first edit, since a net shared by data 0 and data 2 got an estimate after data 0's
       pin had been buffered
   * - S23
     - f50f761
     - SIGNOFF OPEN, 28 passed, open only on the R11 and top-layer rows: setup +0.090 ns and
       hold +0.111 ns at sign-off, every SRAM pin and clock pin within its limits, bench 17 of
       17, ``faults`` 8 of 8; the recheck stage repaired no pin; own clock check failed on
       ``clk_core`` 3.623 ns and 0.677 ns of skew (``clk_bus`` 3.287 ns, 0.433 ns)
     - the store rate of the next section, mended in RTL, so S23 is not the release build

S22 was built from a copy of S21's folder through placement (the stamps held those stages),
and S23 continued S22's checkout and folder from the ECO stage at f50f761. The recheck stage
was tried first on S22's ECO checkpoint on its own: 3 pins repaired, legal, no router DRC, setup
met.

Store rate through the L1I snoop
--------------------------------

The store rate of the mended RTL still missed 1.01 bus cycles per store in two kinds of stream
(``clk_core`` 8.695 ns, ``clk_bus`` 20 ns). Through lines that the L1I does not hold, with an
L1D load hit before every fourth store, a store to a new 16-byte line was acknowledged in its
snoop's second cycle and the next store waited until the snoop was back in ``SNOOP_IDLE``, so
each new line cost two cycles and four stores took 9 core cycles (78.3 ns against 80 ns of
bus). Through lines that the L1I holds, every store wrote its word into the L1I in
``SNOOP_WRITE``, was acknowledged only then, and held every fetch while the snoop compared and
wrote. The Specification's derivation (Store buffer depth) left both out.

The mend has three parts:

- ``l1i`` takes every snoop into a queue of two entries and accepts a store whenever an entry
  is free, so ``snoop_accept`` is the queue's full flag. The snoop sequence starts from the
  queue's head register. A poisoned snoop enters an empty queue and is acknowledged from a
  register in the cycle after it is done, as the ordering unit's ``S_SUB_WRITE`` requires.
- A snoop that hits an installed L1I line clears the line's valid bit with one tag write, and
  the next stores to the line miss through the shortcut. A hit on the line being refilled, and
  a poisoned hit, still write the word. A fetch waits only for a queued or running snoop of its
  own line and for the write cycle.
- With fetches no longer held by every snoop, the workload run read 1.0332: at the end of the
  first pass a fetch on the wrong path past the closing branch missed on a line beyond the
  program, and its refill read memory behind the queued stores (460 ns without a store on the
  bus). The CPU now reports ``fetch_settled`` (an empty instruction queue and no branch or jump
  in X), the L1I raises a refill request for a fetch miss only then, and it drops a request
  that the ordering unit has not taken when the pipeline flushes.

The first version started a snoop from the port when the queue was empty, and its build read
-1.246 ns before the ECO round (-0.162 ns after it) from the L1D store port's head register
``u_core.snoop_address[16]`` through the port-side shortcut compare and the poisoned
acknowledge to ``u_core.store_data[31]``. That build was stopped at its GDS, and the queue now
takes every snoop.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - bench run (``+test=isa`` unless named)
     - f50f761
     - first queue build
     - mended RTL
   * - workload (``+test=workload``)
     - 1.0078
     - 1.0332
     - 1.0039
   * - ``store_stream``
     - 1.0011
     - 1.0000
     - 1.0000

With invalidation on a hit, three fault patches of the L1I block bench (a victim hit let
through in way 0 or way 1, and the write way taken from the unmasked hit) no longer changed
what an unpoisoned store does, and passed it. The block bench gained a run of poisoned stores
to the victim and to the other way at each of 13 cycles of a refill, with the new line's words
fetched afterwards and no L1I parity error allowed on a word that memory holds clean, which
fails all three. The E11 run places its store at five cycles around the last fill word, since
the queue moved the single placed store out of ``STATE_TAG``, and fails unless one completes
there. Release 1.1's L1I now fails the block bench with 33 failures.

Run S25
-------

S25 is ``make gds views THREADS=8`` in a clean checkout of 63922d5 with an empty build folder,
then ``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in the same checkout
moved to 7c7946f, whose RTL, flow and constraints are 63922d5's, so every stage's stamp held.
Global route read -0.160 ns after repair (S23 -0.519 ns) and the ECO round's input -0.415 ns
(13 endpoints). The round's legalization needed its last fallback, which frees every cell, and
ended met on the flow's extraction; the recheck stage buffered L2 data 0 and data 2
``A_BIST_ADDR[2]`` (0.645 and 0.642 ns against 0.5952 ns). Sign-off::

   PASS  slack        57 of 57 items passed      (setup +0.316 ns, hold +0.114 ns)
   FAIL  clocks       17 of 21 items passed
           fail slew/func/typ_1p20V_25C: 162.61 ps (at most 150), u_core.u_bus.dq_in[5]$_DFF_PN0_/CLK; 2 of 5827 pins over
           fail port_skew/shift/slow_1p08V_125C/clk_core: 1.5652 ns (at most 1.2), u_core.u_bus.dq_in[1]$_DFF_PN0_/CLK at 4.889, mean 3.324; 10 of 30 port registers over
   OPEN  bench        16 of 17 items passed      (store_stream_shifted, 1.0160)
   FAIL  gatesim      22 of 24 items passed      (the same program on both netlists)
   ERROR coverage, mutants                       (both need every listed run to pass)

The verdict is ``SIGNOFF FAIL pyrite (not signed off): 23 passed; failed: coverage, mutants,
gatesim, clocks; open: bench, routing, electrical``. DRC, LVS, antennas, every SRAM pin,
``equiv``, ``rtl``, ``faults`` (8 of 8), power and IR pass. After store_stream_shifted was
taken out of the listed runs (4d7997a), ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` on S25's netlists passed bench (17 of 17),
gatesim (24 of 24), coverage and mutants, with the survivors 11, 13, 15, 28, 94, 97 and 107
of the earlier runs. The own clock check fails: ``clk_core`` reaches 3.909 ns at
``u_core.l1d_fill_valid`` with 0.857 ns of skew, worse than 3.635 ns and 0.681 ns, and
``clk_bus`` 3.434 ns with 0.531 ns. The own scan, reset, power (idle 3.0% and partial 53.9% of
full load), capacitance, layer and floorplan checks pass. The two clock misses of sign-off sit on the ``dq_in``
capture registers beside the data pads, whose leaf the round's all-cell legalization may have
moved; this was not analysed. ``make power-reports``, ``ir-map`` and ``bist-netlist`` were not
run on S25.

store_stream_shifted, the stream of store_stream with its table at 0x30000 and its loop three
words into a code line, reads 1.0160 bus cycles per store on this RTL and 1.0011 on f50f761.
In its window one read of the loop's code line at 0x200 from memory, queued behind the
buffered stores, leaves the bus without a store for 420 ns in the ninth turn. Latching a
pipeline flush during a refill request, so that the request is dropped once the snoop sequence
allows, left the figure at 1.0160, so the refill is not a wrong-path one held by
``fetch_settled``. Its cause is not found, and the program runs alone
(``+test=store_stream_shifted``) as a listed miss.

Wrong-path refill in the retry cycle, and the L1I copy
------------------------------------------------------

store_stream_shifted's read of its loop's code line was a wrong-path refill after all, made one
cycle earlier than the latch of S25's record looked. At the end of a turn the fetch past the
loop branch missed in F3. In the next cycle ``fetch_retry`` rose and the loop branch left X and
redirected to the loop start. ``fetch_flush`` is high in every retry cycle, because the retry
flushes the fetch stages itself, so ``request_cancel`` excluded that cycle and the miss entered
``STATE_REQUEST`` for the line after the loop. A cycle later the instruction queue was empty
and no branch was in X, so ``fetch_settled`` let the request out, and the fetch of the loop
start waited behind the buffered stores for a line that the program had not reached. The bus
carried no store for 28 bus cycles. With the loop 0 to 15 words past a 16-byte boundary, 3 and
11 words read 1.0160, 7 and 15 words 1.0051 to 1.0057, and the others 1.0000.

``cpu`` now gives ``l1i`` its branch and trap flush alone (``fetch_flush_front``), and a miss
whose retry cycle has one stays in ``STATE_IDLE`` (465bd26).

The snoop queue of f3abd5c also changed what a store does to the L1I: a hit on an installed line
cleared its valid bit, so the next fetch of the line refilled it from the L2 or from memory,
where the requirements ask that every store update any cached copy. A function pushed out of
the L2 and then rewritten by a store read its line from memory when called. The snoop writes
the word again. Its rate holds because the cycle of a word write may start the next snoop with
a tag read or a quick hit, so the four snoops of a line take at most seven cycles, and a fetch
waits for a word write only when it reads the way written. Known lines are kept across a word
write into an installed line, since it changes no way.

Fast bench builds of both RTLs with the bench of c27064d, bus cycles per store:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - program
     - 9e85a89
     - 465bd26
   * - workload (``+test=workload``)
     - 1.0039
     - 1.0049
   * - ``store_stream``
     - 1.0000
     - 1.0000
   * - ``store_stream_shifted``
     - 1.0160
     - 1.0000
   * - ``store_stream_shifted_11``
     - 1.0160
     - 1.0000
   * - ``store_stream_fetched``, ``store_stream_fetched_loads``
     - 1.0000
     - 1.0000

l1i_store_update (``+test=rmw``) reads the rewritten function's line 8 times from memory on
9e85a89 and never on 465bd26. The L1I block bench expects a stored word in an installed line to
hit without a refill, and its run other_way_burst stores 16 words to lines of one way while a
line of the other way, or a line of the same way, is fetched in the same cycles. Two fault
patches on the fetch's hold behind a word write fail it with 4 failures each, and release 1.1's
L1I with 43. The workload figure of 9e85a89 is S25's sign-off bench.

S25's clock tree and run D17
----------------------------

S25's own clock check reads ``clk_core`` at 3.909 ns with 0.857 ns of skew, and sign-off's
clocks class failed on two clock pins and on the port register skew in ``shift``. The ECO
round's legalization, which freed every cell, is not the cause. The own check on the flow's
extraction of each of S25's checkpoints gives:

.. list-table::
   :header-rows: 1

   * - S25 checkpoint
     - ``clk_core`` insertion, skew (ns)
     - ``clk_bus`` insertion, skew (ns)
   * - ``6_2_droute``
     - 3.924, 0.870
     - 3.833, 0.928
   * - ``6_3_eco``
     - 3.909, 0.857
     - 3.434, 0.531

S23's detailed route read 3.639 and 0.691 ns in the same way. The latest sinks are already
late on the global route's estimates (``u_core.l1d_fill_valid`` 3.827 ns), while the tree
stage's placement estimates put them at 3.359 ns. Three causes were found, all in the clock
tree.

The latest ``clk_core`` sinks hang on the order gate's tree, whose 818 registers all arrive
after the 3.3 ns target once routed (median 3.507 ns at S25's detailed route). The tree stage
put 0.78 ns of balancing cells behind that gate on placement estimates, and two wires of the
branch detour round the macro rows: the net from ``clktree_1936253`` to the four root gates
(0.512 pF extracted) and the leaf net of ``clkbuf_leaf_106_u_core.clock_order``, 422 um from its
driver (0.428 pF, 0.521 ns edge at the leaf's input), which adds 0.29 ns over every other sink.
No later balance could take delay out, since each of them only adds cells or moves sinks to
earlier leaves, and no earlier leaf of that branch lies within 200 um.

The port skew in ``shift`` comes from a balancing chain of the tree stage. The chain that
delays the memory BIST gate (``clktree_2736261``, ``clktree_2836262``, ``clktree_2936263``)
was inserted on a net that also feeds the ``clk_core`` input of the bus clock mux, so the whole
bus tree took its 1.1 ns in ``shift``. The bus tree's root read 2.591 ns there against 0.977 ns
in ``func``, and the ``dq_in`` registers up to 4.959 ns on the flow's extraction.

The clock pin slew comes from the tree builder, which hung lone registers on branch buffers:
``u_core.u_bus.dq_in[5]`` 1,027 um from ``clkbuf_4_4_0_u_core.u_bus.gated_clock`` (162.6 ps at
the typical corner) and ``u_core.u_order.request_address[2]`` on the same branch net as
``clkbuf_leaf_106`` (153.7 ps).

The flow changes accordingly. A balancing chain takes only the loads that lead to its own
clock's sinks (f9325c8). Registers farther than the leaf span from the driver of a branch net
get a buffer of their own in the tree stage (c36fa14). A late leaf that no nearby leaf can take
and that has no balancing cell ahead of it climbs one level of its branch, where sinks may move
(7268a61). The ECO round first gives back delay cells above sinks whose median arrives after
the target, down to its window, on its extracted wires (4cde846). The global route's estimates
were not used for that: in S25 they put the latest L1I register 0.34 ns later than the
extraction did.

Run D17 is ``make final THREADS=4`` at 4cde846 on a copy of S25's build folder, so it repeats
S25 from the tree stage on. The tree stage added 9 buffers for far registers, and the bus
clock mux now hangs directly on ``clkbuf_leaf_6_clk_core_core``. Global route read -0.730 ns
after repair and the ECO round's input -0.759 ns (47 endpoints), both worse than S25. The round
gave back 5 delay cells (two of them behind the order gate), moved 282 sinks, legalized within
40 by 20 um once the neighbours within 40 um were freed, and ended met on the flow's extraction.
Its summary::

   6_3_eco: 5 delay cells given back
   6_3_eco: 40 SRAM pins buffered or their drivers sized up
   6_3_eco: legalization within 40 20 um: legal
   6_3_eco round: cells added 96, resized 89, moved 62, removed 88
   6_3_eco round: wires of 476 nets released
   6_3_eco_after slow setup wns 0.000 tns 0.000
   6_3_eco_after fast hold wns 0.000 tns 0.000

The figures below are read on the ECO checkpoint of each run with the flow's extraction. The
clock check is ``scripts/check_clocks.py``, which gives S25's sign-off figures exactly on this
extraction. The pin slew is the worst register clock pin at the typical corner, and the
``shift`` figures are the latest ``dq_in`` register and the bus tree's root, both on the slow
Liberty without derates (not sign-off's port skew, whose register set was not rebuilt).

.. list-table::
   :header-rows: 1

   * - figure
     - S25
     - D17
   * - ``clk_core`` insertion, skew (ns)
     - 3.909, 0.857
     - 3.637, 0.713
   * - ``clk_bus`` insertion, skew (ns)
     - 3.434, 0.531
     - 3.427, 0.514
   * - worst clock pin slew, typical (ps)
     - 162.6 (``dq_in[5]``)
     - 83.7
   * - latest ``dq_in`` in ``shift`` (ns)
     - 4.959
     - 3.845
   * - bus tree root in ``shift`` (ns)
     - 2.591
     - 1.467

The recheck stage buffered two SRAM pins and ended met, and on its checkpoint (equal to
``6_final``, which added no fill) ``make check-clocks`` with the recheck's extraction reads
``clk_core`` 3.628 ns with 0.705 ns of skew (latest ``u_core.u_l1i.queue_data0[0]``, earliest
the L1I tag macro's ``A_CLK`` at 2.924 ns) and ``clk_bus`` 3.427 ns with 0.514 ns. That meets the
next build's insertion bound of 3.635 ns and misses its skew bound of 0.681 ns by 0.024 ns, and
both stay over the limits of 3.5 and 0.6 ns. Sign-off was not run on D17, so its clocks class and
its ``shift`` port skew are unconfirmed, and the views, GDS and the other own checks were not
rebuilt.

Runs S26 to S29
---------------

The repaired L1I (465bd26) was first built with S25's flow as D18 (``make gds views
THREADS=8`` from an empty folder). Global route read -0.157 ns after repair, and its own clock
check on the recheck's extraction read ``clk_core`` 3.900 ns with 1.011 ns of skew, so the new
RTL alone does not move the clock tree. S26 is a copy of D18's folder with the flow of
b7c6abc, which holds D17's changes to the tree, so it was built again from the tree stage on.
Global route read -0.167 ns and the ECO round's input -0.286 ns (34 endpoints). Sign-off at
b5b64f8 (same RTL and flow)::

   FAIL  electrical   10 of 28 items passed
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst groute_clktree_1536725/X 13 (at most 8), clkbuf_2_1_0_u_core.clock_l1i_regs/X 12 (at most 8)
   FAIL  slack        56 of 57 items passed
           fail hold/shift/fast_1p32V_m40C: -0.064225 ns (at least 0), u_core.u_bus.gen_return[0].slot[0]$_DFFE_PN0P_/Q to u_core.u_bus.gen_return[5].slot[7]$_DFFE_PN0P_/SCD; 3 of 13623 endpoints miss
   PASS  clocks       21 of 21 items passed

The verdict was ``SIGNOFF FAIL pyrite (not signed off): 27 passed; failed: slack, electrical;
open: routing``, with setup +0.310 ns, and DRC, LVS, bench (17 of 17), gatesim (24 of 24),
coverage, mutants, faults (10 of 10), power and IR passing. The own clock check read
``clk_core`` 3.511 ns with 0.527 ns of skew and ``clk_bus`` 3.500 ns with 0.618 ns, within the
bound of 3.635, 3.738 and 0.681 ns.

The three clock nets over the fanout limit were made by the ECO round's balance, where late
leaves of one pass climbed onto the same branch nets: none of the tree stage's, global route's
or detailed route's databases has a clock net over 8 loads, and S26's ECO database has three
(9, 12 and 13). The shift hold miss came after the round's legalization freed every cell, and
the round checks func alone after routing. S27 (5a87f8e, from the ECO stage on a copy of S26's
folder, stopped at its GDS) put the extra loads under a buffer of their own and let the recheck
repair shift hold. Its fanout was clean, but the moved loads arrived 0.12 ns later and
``clk_bus`` read 3.619 ns with 0.733 ns of skew. S28 (46eb2d5, again from the ECO stage) gives
them a copy of the net's driver, fed from the driver's input, and read ``clk_core`` 3.349 ns
with 0.466 ns of skew and ``clk_bus`` 3.391 ns with 0.509 ns, with no clock net over 8 loads.
Its round again needed the all-cell legalization, and it ended with
``u_core.u_bus.dq_in[24]`` 0.001 ns short of func hold at the slow corner, which the recheck
did not repair. S29 (2bd2712) repeats S28 from the recheck, which now repairs func hold too.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_core`` insertion, skew (ns)
     - ``clk_bus`` insertion, skew (ns)
     - clock nets over 8 loads
   * - D18
     - 3.900, 1.011
     -
     -
   * - S26
     - 3.511, 0.527
     - 3.500, 0.618
     - 3
   * - S27
     - 3.633, 0.648
     - 3.619, 0.733
     - 0
   * - S28
     - 3.349, 0.466
     - 3.391, 0.509
     - 0

The figures of D18, S27 and S28 are the own clock check on the recheck's extraction
(``make check-clocks`` with ``DATABASE`` and ``SPEF`` set to the recheck's), and S26's on
sign-off's.

S29's recheck added 14 hold buffers and ended met in func and shift on the flow's extraction,
with no clock net over 8 loads. Sign-off at 973dd8a::

   PASS  slack        57 of 57 items passed      (setup +0.283 ns, hold +0.124 ns)
   PASS  clocks       21 of 21 items passed
   OPEN  electrical   19 of 28 items passed      (the 39 mem_dq pad pins of review finding R11)
   OPEN  routing      5 of 6 items passed        (top_layer, the bond pads on TopMetal2)
   PASS  drc          3 of 3 items passed

The verdict is ``SIGNOFF OPEN pyrite (not signed off): 28 passed; open: routing, electrical``,
open only on the two rows of ``signoff/pending``. LVS, antennas, every SRAM pin, ``equiv``,
``rtl``, bench (17 of 17, 1.0049 bus cycles per store in the workload run), gatesim (24 of 24),
coverage, mutants (26 of 30, 19 of 20 in control), ``faults`` (10 of 10), power and IR pass.
The own scan, reset and clock checks pass, the last with ``clk_core`` 3.349 ns and 0.466 ns of
skew and ``clk_bus`` 3.391 ns and 0.509 ns on sign-off's extraction. The own power,
capacitance, layer and floorplan checks of that ``make signoff`` had not ended when this record
was written, and ``make power-reports``, ``ir-map`` and ``bist-netlist`` were not run on S29.
