Design review
=============

The plan of Pyrite-MCU was reviewed against the requirements before design work began. Each finding below was shown with a concrete failing case, either worked step by step through the plan or recomputed from the PDK's data, and the plan was changed for every finding except R11. No flow was run for the review. Tests are named as in the Test plan (written ``testplan: <test>``), and runs by the sign-off check that judges them.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Two ``sb`` to bytes 0 and 1 of one word in consecutive cycles. The second store reads the L1D macro before the first has written it, so its merged word lacks byte 0 and memory loses the first store. A ``lw`` in place of the second store returns the stale word.
     - Stores write the L1D data macro in W. An access in M1 or M2 takes the bytes of every older store in M2 or W to its word in the align step, and a macro read that meets a store write stalls for one cycle.
     - testplan: store_load_distance (distances 1, 2 and 3, every byte lane)
   * - R2
     - high
     - An eight-word L2 fill returns one word every 20 ns, while a held-data handshake takes about 66 ns per word, so words are lost. Two corrected errors 20 ns apart are counted once.
     - The read return path is an asynchronous FIFO of eight words, each carrying its word index and error flags. A fill is issued only when the FIFO has room for all eight words.
     - testplan: fill_back_to_back, testplan: ecc_count_consecutive
   * - R3
     - high
     - A byte store merges with a cached word whose other byte has a parity error, or with an uncorrectable read-modify-write read. New check bits then make bad data look good in memory.
     - Bytes taken from a cache are parity-checked like a load, and an error replays the store before it updates any copy. An uncorrectable read in a read-modify-write is written back poisoned (check bits that decode as uncorrectable), counted and flagged.
     - testplan: store_merge_parity, testplan: rmw_poison
   * - R4
     - high
     - In WFI the host lowers ``spi_cs_n`` and a gated SPI clock opens one edge late, so every frame received in sleep is decoded one bit off.
     - The SPI shift register and frame control run on the ungated ``clk_spi`` root.
     - testplan: spi_during_wfi
   * - R5
     - medium
     - BIST is started over SPI while the CPU runs. Fetches and loads read March patterns, stores are overwritten, and valid bits left by the March make later fetches hit on garbage.
     - A BIST start holds fetch and the ordering unit until the store buffer and all fills are empty. The valid-bit sweep runs after the March and before the hold is released.
     - testplan: bist_during_traffic
   * - R6
     - high
     - A core reset clears the queue write pointer, three bits at once, and the bus side writes stale slots. A bus reset clears the read pointer, and four queued stores are never written.
     - Crossing pointers, toggles and held data are reset only at power-up. A core reset alone becomes a synchronized flush request. A bus reset alone returns the issue pointer to a retire pointer that advances only after a completed write.
     - testplan: reset_core_alone, testplan: reset_bus_alone, testplan: first_access_after_reset
   * - R7
     - high
     - A bus reset in mid-fill clears held data while the core samples it, and the resumed fill hangs or takes repeated words as later ones. An SPI reset just after a write frame writes zero into a register.
     - Returned words carry their index, held data have no reset except power-up, and the read is issued again from its first word (completed by S5 below).
     - testplan: reset_bus_during_fill, testplan: reset_spi_after_write
   * - R8
     - high
     - A stuck cell in a macro. The parity error invalidates the line, the refill goes to the same way, and the replay fails again without end.
     - An access is replayed once at most. A second parity error on the same access is served by an uncached read and counted as a hard error. Sticky injection stands in for a stuck cell.
     - testplan: sticky_injection
   * - R9
     - high
     - With four store buffer entries the release round trip of 77 to 106 ns gives about 1.15 bus cycles per store, above the 1.01 limit. Odd depths have no cyclic single-bit-change pointer code.
     - ``STORE_BUFFER_ENTRIES`` takes even values from 6 to 16 (8 by default). The derivation is in the Specification, section Store buffer depth.
     - testplan: workload (``FIGURE bus_cycles_per_store``)
   * - R10
     - medium
     - Serial tag-then-data L2 updates with set serialization take three core cycles per store, 26 ns against a 20 ns bus cycle.
     - A store to the line of the previous store reuses its hit way and skips the tag read, and a tag read may overlap a data write, so the L2 takes a store every two core cycles.
     - testplan: workload, testplan: store_stream_one_set
   * - R11
     - medium
     - The bidirectional 16 mA pad has delay tables up to 10 pF and 0.27 pF of its own, so a 10 pF board load puts each ``mem_dq`` net at 10.27 pF, past the tables.
     - None. The 10 pF load is a requirement. The output-only pads stay inside their 15 pF tables. If the electrical check counts the pad's own capacitance, the 39 ``mem_dq`` pins are listed open with their figure, and the pad choice is reconsidered.
     - sign-off: timing, electrical, first full run
   * - R12
     - low
     - The bus input hold budget allows about 1.81 ns of ``clk_bus`` insertion at the fast corner, not 1.9 ns.
     - The limit is 1.8 ns. The derivation is in the Specification, section Timing budgets.
     - sign-off: timing, hold at the fast corner on ``mem_dq`` inputs

Outcome of R11
--------------

The electrical check of the first sign-off reading on a routed layout (run F2x, repeated in the sign-off run S1) reads 10.29 pF on the pad pin of each ``mem_dq`` pad at the slow corner, against delay tables that end at 10 pF. All 39 pins are over, by 2.9%. In S1 the figure is made up as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - pF
     - Source
   * - Board load
     - 10.000
     - ``set_load 10.0`` on every output and bidirectional port in the environment constraints
   * - Pad pin of ``sg13g2_IOPadInOut16mA``
     - 0.292
     - Slow Liberty (1.08 V, 3.0 V, 125 C), upper end of the pin's rise capacitance range of 0.240 to 0.292 pF (fall 0.250 to 0.288 pF). The timer takes the upper end for a maximum check, not the nominal 0.272 pF.
   * - Wire from the pad pin to the bond pad
     - 0
     - The bond pad abuts the pad pin, so none of the 39 nets has a routed wire, and the sign-off SPEF holds no net for them at any corner. The slow SPEF's capacitance unit of 1.12 pF therefore scales nothing here.
   * - Sum
     - 10.292
     - Equal to the 10,292.16 fF that the sign-off timer reports

The typical and fast corners follow in the same way, with 10 + 0.284 = 10.284 pF and 10 + 0.278 = 10.278 pF, as reported. The plan's 10.27 pF took the nominal pin capacitance, and the difference of 0.02 pF is the capacitance range, not wire. The bond pad is a cover cell without a Liberty model and is not extracted, so its own plate (a 70 um square on Metal2 to TopMetal2, about 0.1 pF by the technology LEF's Metal2 area and edge capacitance) is in none of these figures.

A different pad does not help, because every bidirectional pad of the kit has the same load index:

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 16 18

   * - Pad cell
     - Load index (pF)
     - Pin capacitance, slow (pF)
     - Upper end of its range, slow (pF)
     - Pin load at 10 pF on the board (pF)
   * - ``sg13g2_IOPadInOut4mA``
     - 1, 2, 3, 4, 7, 10
     - 0.190
     - 0.213
     - 10.21
   * - ``sg13g2_IOPadInOut16mA``
     - 1, 2, 3, 4, 7, 10
     - 0.272
     - 0.292
     - 10.29
   * - ``sg13g2_IOPadInOut30mA``
     - 1, 2, 3, 4, 7, 10
     - 0.366
     - 0.388
     - 10.39

The index is that of every delay and transition table of the arcs to the pad pin (from ``c2p`` and ``c2p_en``), in the slow (1.08 V, 3.0 V, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V, −40 C) Liberty files alike. The ``max_capacitance`` of the three pad pins in the slow Liberty is lower still (0.60, 2.19 and 0.67 pF). The output-only 16 mA pads (``mem_addr``, ``mem_cs_n``, ``mem_we_n``, ``spi_miso``) are tabulated from 1 to 15 pF and carry no pin capacitance of their own, so they read 10.00 pF. A board load of 9.7 pF or less on ``mem_dq`` would keep the 16 mA pad inside its tables. The 39 pins stay open in signoff/pending with this figure, and the board load stays as the requirement gives it.

Not changed: a byte or halfword store to a word that no cache holds costs a read-modify-write on the bus, about five bus cycles. The workload uses word stores, and the Specification states the cost.

Second review
-------------

The fixed plan, with the ordering rules and the reset of one domain alone written out, was reviewed again in the same way. All five cases held for the plan, and all five fixes are adopted in the Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The L2 reuses the saved hit way of the previous store after a fill or replacement has given that way to another line, so the store writes into the wrong line. The L1I known way, used for sequential fetches, goes stale in the same way after BIST.
     - The saved way is cleared by any fill, replacement or invalidation in its set, and by BIST and every valid-bit sweep.
     - testplan: store_after_replacement, testplan: fetch_after_bist
   * - S2
     - high
     - A store behind a load miss to the same line keeps the L1D tag result it read before the refill, and updates the wrong way or skips the new copy.
     - After any L1D refill or invalidation, every younger access in M1 or M2 repeats its tag and data reads.
     - testplan: store_behind_load_miss
   * - S3
     - high
     - After a core reset alone, the first fetch takes read data left in the return FIFO from before the reset.
     - The bus side acknowledges the core reset only after every issued read has been pushed, and the core empties the FIFO before its first request.
     - testplan: reset_core_during_fill
   * - S4
     - high
     - An asynchronous assertion of the bus reset alone changes ``mem_cs_n`` and the address bits at different times near the memory's sampling edge, and a wrong word is written.
     - A reset of one domain alone is asserted synchronously on its own clock. Asynchronous assertion happens only at power-up, with all three reset pins low.
     - testplan: reset_bus_alone (reset edge swept across the bus cycle)
   * - S5
     - high
     - A bus reset comes after the bus side has pushed the last word of a fill and retired the read, while the core still holds the fill as partial. The synchronized reset flag makes the core drop the fill, the bus never issues the read again, and the core waits forever.
     - Only the bus side repeats reads. A read retires when its last word is pushed into the return FIFO, and the core restarts the line whenever word index 0 arrives, keeping the store bytes merged into it.
     - testplan: reset_bus_during_fill (reset at every word of the fill)

Register file clock gating
--------------------------

After run S1 left partial-load power at 61.6% of full load, a root clock gate for each CPU register was proposed (Specification, Power modes and clock gating). The change was reviewed before its RTL was written, in the same way, by working stalls, exceptions, interrupts, replays, WFI, back-to-back writes, a core reset alone, BIST, SPI and scan shift through it, and by retiming the enable and clock paths on run S1's database. In every case a register captures on the same edges as before. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The Specification registers every root gate's enable beside its gate. The 31 new enables are a decode of writeback registers in the CPU region, several hundred micrometres from the gates, and no budget covered that path. Retimed on S1, the gate enable is required at 9.06 ns and the writeback registers launch at 3.38 to 3.79 ns, which leaves 5.27 ns at the slow corner. Hold at the fast corner has 0.9 ns.
     - The Specification gives the enables their own budget (Timing budgets, register file gate enable) and states that they are not registered ahead.
     - sign-off: timing, clock gating checks in ``func`` at the slow and fast corners
   * - C2
     - low
     - The proposal claimed 13 mW. On S1 the 992 register flops cost 12.46 mW of clock in both loads, of which 3.89 mW were buf_4 balancing chains that the delay-cell balancing cuts anyway, and an open gate's tree and 31 closed gates add back 0.2 to 0.5 mW. The net saving is about 9.5 to 10 mW, for a partial-load ratio of about 57% on S1's figures.
     - The saving is stated against a run with delay-cell balancing.
     - own power check on the first routed run with the change
   * - C3
     - low
     - Each register's 32 bits lie over up to 360 by 580 um in S1's placement, so with clusters of 8 within 100 um the new trees need about 282 leaves, not 124, each with its own balancing chain.
     - Leaf and chain counts are taken from the first clock tree run with the change, and insertion is checked there against 3.5 ns, since one more buffer level ahead of the root gates costs 0.17 to 0.29 ns.
     - own clocks check (insertion and skew) on the first routed run with the change

Release 1.1: poisoned read-modify-write and the L1I
---------------------------------------------------

Release 1.1 sends ``snoop_poison`` (``commit_rmw & sub_poison``) from ``order_unit`` to ``l1i`` with the snoop. The L1I inverts the four byte parity bits of the word it writes in that cycle, after the fill or snoop source select, and sets ``buffer_fault`` in place of clearing it where the snoop loads the word buffer. The change was reviewed before its RTL was written, by working the cases below through the RTL of release 1.0 and the proposed change. W is the cycle in which the L1I completes the snoop. The ordering unit is still in ``S_SUB_WRITE`` then, because ``store_ready`` needs the snoop's handshake, so ``snoop_poison`` is valid for the data macro write and for the buffer update alike.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - No.
     - Severity
     - Case worked
     - Verdict
     - Covered by
   * - E1
     - none
     - A fetch of the line in F1 to F3 while the snoop writes. No fetch issues at W (``fetch_ready`` is low in ``SNOOP_WRITE``). Fetches issued at W-2 and W-1 read the old word with good parity, before the store is accepted, which the Interface document allows. Fetches from W+1 read the inverted parity through either way select and take the parity path.
     - Holds.
     - traced only; the bench jumps to the word after acceptance (``+test=rmw``)
   * - E2
     - none
     - The known-way list of the four recent lines. It is cleared at W by ``snoop_writing``, ahead of any insert, and the entry added at W+1 comes from a tag read that the snoop cannot change. The list holds ways only, never data.
     - Holds.
     - traced only
   * - E3
     - none
     - BIST. ``mbist`` waits for the memory side to be quiet, and ``memory_busy`` covers every ``S_SUB_*`` state and a pending snoop, so BIST cannot start during the read-modify-write or its snoop. The sweep after the March clears the lines and the word buffer.
     - Holds.
     - traced only
   * - E4
     - none
     - A valid-bit sweep. No snoop starts while ``sweep_busy`` is set, and the sweep clears ``snoop_line_valid``, ``buffer_valid`` and ``retry_armed``.
     - Holds.
     - ``+test=rmw``, run rmw_core_reset
   * - E5
     - none
     - Two read-modify-writes back to back. ``sub_poison`` is rewritten at every read and read only in ``S_SUB_WRITE``, so the second cannot take the first one's flag. A second byte store to the poisoned word reads it uncorrectable again and writes it poisoned again.
     - Holds.
     - traced only
   * - E6
     - none
     - The snoop shortcut for a repeated line. ``snoop_line`` is cleared by every tag write and BIST, and the shortcut is blocked during a refill, so no stale hit or way is used. A quick hit writes one cycle later, still in ``S_SUB_WRITE``.
     - Holds.
     - traced only
   * - E7
     - medium
     - The inversion follows the source select, so it relies on no L1I fill word arriving with ``snoop_poison``. ``l1i_fill_valid`` is registered from ``S_FORWARD`` and ``S_FORWARD_ONE``, and ``S_SUB_WRITE`` follows only ``S_SUB_WAIT`` or itself, but the rule crosses two modules.
     - Holds. Proved by induction over ``order_unit`` with its other inputs free, and the proof fails on a copy in which ``S_FORWARD_ONE`` goes on to ``S_SUB_WRITE``.
     - ``make poison-proof``, ``make poison-proof-case``
   * - E8
     - none
     - The read-modify-write against an L1I refill of the same line, a bus reset and a core reset. The read-modify-write can meet only the L1I's ``STATE_REQUEST``, where ``snoop_fill_hit`` writes the poisoned word into the fill way and marks it written. The refill then reads memory, meets the poisoned word and installs nothing. A bus reset issues the word read again, and a core reset discards the store or leaves it written poisoned.
     - Holds.
     - ``+test=rmw``, runs rmw_refill, rmw_bus_reset and rmw_core_reset
   * - E9
     - none
     - The word buffer, with an uncached read in flight. ``buffer_written`` keeps the later uncached word from overwriting the poisoned snoop, so the buffer faults as memory would.
     - Holds, apart from E11.
     - ``+test=rmw``, run rmw_buffer
   * - E10
     - none
     - The counts. A cached copy gives ``COUNT_ECC_UNCORRECTABLE`` +2 at the read-modify-write and +1 at the refill, ``COUNT_L1I_PARITY`` +1 and ``COUNT_HARD`` 0, and an instruction access fault. A buffered copy gives +2, 0 and 0, and the fault. Where ``retry_armed`` is still set for the address from an earlier replay that was flushed, the fetch is taken as a second error and counted in ``COUNT_HARD``, and it still faults.
     - Holds.
     - ``+test=rmw``
   * - E11
     - high
     - Release 1.0: a whole-word snoop that completes in the cycle of a failed fill's ``STATE_TAG`` reloads the word buffer after the tag branch has set it for the failed word. The buffer then holds the store's data under the failed word's address with no fault, and a fetch of the failed word executes it.
     - Open in release 1.1, which does not change that path. Closed in release 1.2, where the snoop does not update the buffer in the cycle it is reloaded (G1).
     - block bench e11_buffer (``make l1i-race-case``)
   * - E12
     - high
     - Release 1.0: a store to a line that is the victim of an L1I refill, snooped during ``STATE_FILL``, hits the victim's still valid tag and writes after the fill burst into the refilled way's row, over the new line's word, with good parity.
     - Open in release 1.1. Closed in release 1.2, where a tag hit in the fill way at the refill's row counts as a miss (G4).
     - ``+test=rmw`` run l1i_race_victim; block bench e12_victim
   * - E13
     - low
     - The poison inverts ``c[0]`` and ``c[1]``, so one more upset of either bit turns the word into a single error that is corrected with the merged data, and a later upset of several data bits can give a miscorrection. The Ordering model's rule that only a clean whole-word write clears the poison then does not hold.
     - Open, as in release 1.0.
     - no test
   * - E14
     - medium
     - ``snoop_poison`` is a path from the ``order_unit`` state and ``sub_poison`` registers to the L1I data macros' data pins and to ``buffer_fault``, across the floorplan, with no timing in release 1.0.
     - Timed in release 1.1's sign-off.
     - sign-off: timing on release 1.1

Release 1.2: the L1I word buffer and the refill victim
-----------------------------------------------------

Release 1.2 closes E11 and E12 in ``l1i``. The word buffer takes no snoop update in the cycle of ``buffer_reload`` (``STATE_TAG`` with ``fill_error_seen`` and no snoop tag read), when the tag branch loads it for the failed word. While a cached refill runs, a snoop's tag hit in the fill way at the refill's row (``snoop_victim_row``) counts as a miss, and the write way takes the same masked hit (``snoop_victim_hit1``). The change was reviewed before its netlist edit was written, by working the cases below through release 1.1's RTL and the change, and by a block bench of ``l1i`` alone (``tests/l1i_race_tb.sv``, ``make l1i-race``). That bench drives the L1I's ports with a refill source of fixed latency that sends the four words in consecutive cycles, as ``S_FORWARD`` does, places each store at every cycle of its window, and models the core as a refetch after each retry. It reports 33 failures on release 1.1 and none on release 1.2 (``make l1i-race-case`` and ``make l1i-race``). X is the word whose fetch starts the failed refill, B an older word in the buffer, V the refill's victim and L the line being filled.

.. list-table::
   :header-rows: 1
   :widths: 5 9 44 24 18

   * - No.
     - Severity
     - Case worked
     - Verdict
     - Covered by
   * - G1
     - none
     - A whole-word store to B completes in ``SNOOP_WRITE`` in the ``STATE_TAG`` cycle that reloads the buffer for X. Only a snoop write can complete then, because no snoop starts while ``tag_write_wanted`` is set and a snoop in ``SNOOP_WAIT`` or ``SNOOP_COMPARE`` holds ``buffer_reload`` low. So ``buffer_reload`` blocks exactly the snoops that compared against the outgoing ``buffer_address``. The blocked update never concerns X, since a fetch that finds its word in the buffer never misses.
     - Holds. Release 1.1 executes the stored word at X, and release 1.2 takes the fault.
     - block bench e11_buffer; ``+test=rmw`` run l1i_race_buffer guards the path, but the pins cannot bring the store into ``STATE_TAG``
   * - G2
     - none
     - A snoop and a fill completing in one cycle in the other states. ``STATE_IDLE`` and ``STATE_REQUEST`` carry no fill word. ``STATE_INVALIDATE`` before an uncached read readdresses the buffer with ``buffer_valid`` and ``buffer_written`` low, so a snoop of the old word then writes data that the uncached word replaces. In ``STATE_FILL`` a fill word holds snoop writes off, so only a compare miss completes with a word, and it updates the old, still valid buffer entry. ``buffer_reload`` is low in all of them, and ``refill_active`` is low for an uncached read.
     - Holds, as in release 1.1.
     - traced only; block bench e11_own_word for ``STATE_FILL`` ahead of the words
   * - G3
     - low
     - A store to X itself during its failed refill. Its snoop is a fill hit and completes in the reload cycle at the earliest, so the buffer stays faulted at X although memory holds the stored word. A store completing earlier, ahead of the first fill word, also ends faulted, because the reload follows it. A store after ``STATE_TAG`` replaces the buffered word and clears the fault. The fetch faults and never executes a wrong word.
     - Accepted with no RTL change, and the same in every release. Interface, Where requests meet, states it.
     - block bench e11_own_word (16 start cycles)
   * - G4
     - none
     - A store to V during ``STATE_REQUEST``, ``STATE_FILL`` or ``STATE_TAG`` of the refill of L. The hit in the fill way is masked, and the snoop completes in ``SNOOP_COMPARE`` as a miss with no write. V is evicted in every case, because a cached refill always passes ``STATE_TAG``, which writes the fill way's tag at that row, and only a core reset ends a refill sooner. No fetch issues between the refill start and ``STATE_IDLE``, so the stale copy of V cannot be read. A refetch of V refills it from the L2, which took the store before acceptance. From 6d8342d a flush can drop the request in ``STATE_REQUEST``, so the mask applies there only once the ordering unit has taken the request or a store to L has written into V's row (``victim_claimed``). A store to V before that is written into V, and one that compared before the claim and still waits to write when the request is taken is dropped (``snoop_write_lost``).
     - Holds. Release 1.1 wrote the store over word 2 of L with good parity when it started 2 to 8 cycles after the request was accepted.
     - ``+test=rmw`` run l1i_race_victim (7 of 12 variants fail on release 1.1); block bench e12_victim (13 start cycles), victim_in_request, victim_twice, victim_drop, row_store_at_acceptance, victim_after_own_store
   * - G5
     - none
     - Snoops that must stay hits during a refill: a line of the fill way at another row, the other way's line at the refill's row, and L itself. ``snoop_victim_row`` compares row bits 9 to 4 only and needs ``refill_active``, the other way is never masked, and ``snoop_fill_hit`` with ``fill_written`` is unchanged. A store to L after the refill hits again.
     - Holds.
     - block bench other_rows (5 start cycles, each stored word read back with no refill), refilled_line
   * - G6
     - low
     - A tag that both ways of the refill's row hold. With ``fill_way`` 1, way 0's hit sets ``snoop_hit``, and a way select taken from the unmasked ``snoop_hit1`` writes the fill way, which brings E12 back. A refill starts only after both tags were read with good parity and neither matched, and no snoop or invalidation writes a valid tag, so only a double upset in one tag entry, which parity misses, leaves a duplicate.
     - Fixed in release 1.2: the way select takes the masked hit. Not reachable from the pins, because injection reaches data parity only.
     - block bench duplicate_tag (the duplicate written into the tag macro)
   * - G7
     - none
     - Two snoops back to back, and the shortcut. A masked compare still records the unmasked ``snoop_line_hit`` and ``snoop_line_way``, but that record is never used. The shortcut is blocked while ``refill_active`` is set, and the ``STATE_TAG`` tag write clears ``snoop_line_valid``. A quick or compare hit of V in the cycle that starts the refill writes in ``STATE_REQUEST``, ahead of the first fill word, which then rewrites the row. After a snoop write in the reload cycle, the next snoop starts in ``STATE_IDLE`` and updates the reloaded entry.
     - Holds.
     - block bench back_to_back, victim_twice; the shortcut at the refill start traced only
   * - G8
     - none
     - An uncached fetch with the buffer loaded, after a second parity error. ``buffer_reload`` needs ``STATE_TAG`` with ``fill_error_seen``. An uncached read never enters ``STATE_TAG``, a refill switched to an uncached read after a second parity error enters it with ``fill_error_seen`` low, and the mask needs ``refill_active``, which is low while ``fill_uncached`` is set.
     - Holds. E9 stands as in release 1.1.
     - traced only
   * - G9
     - none
     - A poisoned snoop in each window. ``snoop_poison`` is high only in ``S_SUB_WRITE``, which cannot meet ``STATE_FILL`` or ``STATE_TAG``, since the ordering unit serves the refill until ``S_FORWARD`` ends. In ``STATE_REQUEST`` release 1.2 dropped a poisoned store to V, where release 1.1 wrote V's row with inverted parity and the fill then overwrote it. Neither leaves an L1I copy if the refill goes on, and the refetch of V meets the poisoned word in memory and faults. From 6d8342d the poisoned word is written into V with inverted parity until the request is taken, as in G4, so a request that a flush drops leaves V faulting as memory holds it.
     - Holds.
     - block bench victim_in_request and victim_drop (plain and poisoned)
   * - G10
     - none
     - A core reset or a bus reset in each window. A core reset clears the refill, the snoop sequence and the buffer, and the sweep clears every valid bit before the first fetch. Fill words reach the L1I only after the whole line has arrived, so a bus reset only lengthens ``STATE_REQUEST`` and ``STATE_FILL`` ahead of the first word, and victim stores in that time are treated as in G4.
     - Holds.
     - traced only; ``+test=core_reset`` and ``+test=bus_reset`` as in release 1.1
   * - G11
     - none
     - BIST. ``mbist`` leaves its drain state only when the L1I is idle and the memory side quiet, so no refill or snoop is open when the March starts. ``bist_enable`` keeps snoops out and has priority in the buffer, and the sweep clears ``buffer_valid`` and ``snoop_line_valid``.
     - Holds.
     - ``+test=bist``
   * - G12
     - none
     - The known-line list and fetches in flight at the refill start. A masked victim snoop no longer pulses ``snoop_writing``, so it no longer clears the list, but the first fill word and the ``STATE_TAG`` tag write still do, and no fetch issues during the refill. ``retry_address`` and ``fill_way``, which the mask reads, stay fixed for the whole refill, since ``retry_capture`` needs ``STATE_IDLE``.
     - Holds.
     - traced only
   * - G13
     - low
     - The mask adds a gate after the tag compare, on the path from the tag macro through ``snoop_hit`` and ``snoop_ready`` into ``order_unit``, the path of E14. Its other inputs come from registers.
     - Holds. The new cells' paths have 0.9 ns of setup slack or more, and the worst setup of release 1.2 is release 1.1's path into ``buffer_data`` (+0.123 ns, run S13).
     - sign-off: timing on release 1.2
