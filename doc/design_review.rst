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

The electrical check of the first sign-off reading on a routed layout (run F2x, repeated in
the sign-off run S1) reads 10.29 pF on the pad pin of each ``mem_dq`` pad at the slow corner,
the board's 10 pF with the pad's own 0.27 pF and the wire to it, against delay tables that end
at 10 pF. All 39 pins are over, by 2.9%. The output-only pads (``mem_addr``, ``mem_cs_n``,
``mem_we_n``, ``spi_miso``) stay inside their 15 pF tables. A different pad does not help: the
kit's bidirectional pads of 4, 16 and 30 mA all have tables that end at 10 pF. The 39 pins stay
open in signoff/pending with this figure, and the board load stays as the requirement gives it.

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
