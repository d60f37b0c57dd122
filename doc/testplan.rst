Test plan
=========

The top-level testbench (``tb/pyrite_tb.sv``) drives ``pyrite`` only at its pins. A memory model on ``clk_bus`` answers the bus, an SPI host drives the register frames, and each run loads an RV32I program, assembled by functions of the bench, into the memory model before the power-up reset. A reference model executes the same program on its own copy of the memory before the chip starts. It gives the expected bus writes in order, the final memory image and the ECC counts. Every run ends when the program writes its done word and sleeps in WFI, and the bench then checks the error counters over SPI, every bus write against the reference's list and the memory image word by word.

Bench parts
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``tb/pyrite_tb.sv``
     - Clocks, resets, the ``dut`` instance, mailbox watch, watchdog and the checks common to all runs
   * - ``tb/tests.svh``
     - The stimulus of each run
   * - ``tb/memory_model.sv``
     - Sparse 4 MB memory of 39-bit words, bus protocol checks and the write order check
   * - ``tb/spi_host.sv``
     - SPI mode 0 host, 48-bit frames, frames cut short or aborted
   * - ``tb/programs.sv``
     - The program of each run, its data and the ECC errors placed in memory
   * - ``tb/rv32_assembler.sv``
     - RV32I and Zicsr encoders and a program builder with labels
   * - ``tb/reference_model.sv``
     - Instruction-set model with the machine-mode traps, SEC-DED memory and L2 fill tracking
   * - ``tb/bench_pkg.sv``
     - Register addresses, mailbox addresses and the SEC-DED code
   * - ``tb/probes.sv``
     - Probes bound into kit cells for the probe build (see Probe build)

Clocks and checks
-----------------

``clk_core`` runs at the period given by ``+period_ns``, ``clk_bus`` at 20 ns and ``clk_spi`` at 80 ns, with start offsets of 1.37, 3.3 and 7.1 ns so that no edges of different clocks coincide. The bench samples the chip's outputs 1 ns before each rising edge of their clock and changes its own outputs 1 ns or more after an edge.

The memory model drives read data for a read sampled at edge *k* from 2 ns after edge *k* + 1, inverted until 9 ns after that edge and true from then until 2 ns after edge *k* + 2, so a chip that captures one edge early takes the wrong word. It checks the following on every cycle:

* A write is sampled no earlier than 4 edges after the last read.
* While it drives ``mem_dq``, the pins read back its own value (checked 1 ns and 15 ns after the edge). The bus net pulls up, so a chip output enable on during read data shows as a mismatch.
* A write's check bits are the code of its data, except for a write that the reference expects poisoned.
* Every write is the next one in the reference's list, with its data. After a bus reset the first write may go back by up to 16 entries, and after a core reset the list may restart from its first entry. Anything else is a lost, reordered or stray write.
* ``mem_cs_n``, ``mem_we_n`` and the address are never unknown, and during the idle and partial-load windows no bus cycle happens at all.

The program reaches the bench through mailbox words at the top of memory: a checkpoint number followed by WFI, an acknowledge after the wake, and the done word. The bench wakes the core by raising ``irq`` and lowers it when the acknowledge reaches the bus. A watchdog ends a run after 2 ms of simulated time.

Where the Specification leaves the number of events open, the bench accepts a range, which is given below. All other counts are exact.

Runs and tests
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Test
     - Run
     - What it checks
   * - workload
     - ``+test=workload``
     - A pointer chase timed with ``rdcycle`` (16 loads against 8) gives ``FIGURE load_hit_cycles``, at most 4. Then six passes of 256 word stores over a 1 KB region held in the caches, with loads hitting the L1D, give ``FIGURE bus_cycles_per_store`` over 1024 stores from the 384th, at most 1.01, between ``workload_start_ns`` and ``workload_end_ns``. The window starts 128 stores into the second pass, because the end of the first pass runs the code after the inner loop for the first time, and that fetch misses in every cache; from the second pass on, fetches and loads hit the L1s, the steady state that the limit covers. ``+workload_start=N`` reads the window from the Nth store instead.
   * - store_stream
     - ``+test=isa``, run store_stream
     - One load a line brings an 8 KB array into the L2, and a load brings the first line of a 32-byte table into the L1D. Then 64 turns of 32 consecutive word stores (128 bytes a turn) run from a loop that starts at a 16-byte boundary, with a load of the table before every fourth store. Bus cycles per store from the 200th to the 1,948th write to the array must be at most 1.01 (Specification, section Names). The sum of the last three table loads is recorded, and the writes and memory image are checked against the reference.
   * - store_stream_shifted
     - ``+test=isa``, run store_stream_shifted
     - As store_stream with the loop label three nops past a 16-byte boundary, 12 bytes into a code line, so that each line boundary of the code falls three instructions earlier in the turn of 43 instructions, and the table at 0x30000, in the L1D and L2 sets of the array's first line. Same window and limit. At the end of a turn the fetch past the loop branch misses in the line after the loop, and the branch redirects in the cycle that the miss's retry is raised. A refill request for that wrong-path line must not go out, or the fetch of the loop start waits behind the buffered stores (1.0160 on the RTL of 9e85a89).
   * - store_stream_shifted_11
     - ``+test=isa``, run store_stream_shifted_11
     - As store_stream_shifted with the loop label 11 nops past the boundary, the other placement of the 16 that meets the same cycle (1.0160 on the RTL of 9e85a89). Same window and limit.
   * - store_stream_fetched
     - ``+test=isa``, run store_stream_fetched
     - A 1 KB region at 0x3C000 holds a ``ret`` in the first word of each of its 64 lines, and each line is called once, so that the L1I and the L2 hold them all. The program's code fits in 1 KB, one L1I way, so no later fetch pushes a line of the region out. The loop of store_stream without loads then stores to the region and goes back to its start after each 1 KB, so it writes the region eight times over. Bus cycles per store from the 200th to the 1,948th write to the region must be at most 1.01, since the limit covers any stream of word stores. Three stored words are then loaded back through the L2 and their sum recorded.
   * - store_stream_fetched_loads
     - ``+test=isa``, run store_stream_fetched_loads
     - As store_stream_fetched with a load of the 32-byte table, held in the L1D, before every fourth store. The sum of the last three table loads is recorded as well. Same window and limit.
   * - store_stream_cold_exit
     - ``+test=isa``, run store_stream_cold_exit
     - The stream of store_stream over the 8 KB array at 0x38000, from a loop of 43 instructions at 0x1074 that follows the eight table loads directly, with main at 0x1200. The loop branch lies at 0x111C, and the line at 0x1120 holds code that runs only after the loop. At the end of each turn the fetch past the branch misses in that line while a store of the turn is being snooped, and the branch's flush must drop the refill request whether the snoop is waiting, comparing or writing. Same window and limit, and the first fill of the line after the loop must come after the stream's last write, since any fill before it is a wrong-path refill that went out. On the RTL of 40a7370 the rate reads 1.0000 but the line is filled at bus cycle 9640 of the run, while the stream's last store is written at 11651. ``+stream_turn=ADDRESS`` moves the loop and ``+stream_delay=N`` runs a delay loop of N turns before the table loads.
   * - store_stream_fetched_lines
     - ``make stream-depth``, 16 store buffer entries
     - The region of store_stream_fetched is stored from a loop of 14 lines at 0x1074, held in L1I way 1 of the sets whose way 0 holds lines of the region, with a load of the table at 0x30000 before every fourth store and the loaded words summed. Four known lines cannot hold the loop's ways, so the first fetches of each of its lines read both ways. Same window and limit (1.1161 on the RTL of 2b99c45). Its pauses between stores at the end of each turn last longer than the 54 ns that eight entries allow, so it runs only at 16 entries, in a build of the bench with that depth written into a copy of ``pyrite_core.v``. The same target runs the isa run at that depth.
   * - idle
     - ``+test=idle``
     - The core sleeps in WFI with the store buffer empty (``STATUS`` reads 3), then 10 us with no bus cycle and no frame between ``idle_start_ns`` and ``idle_end_ns``. ``irq`` wakes it through the interrupt trap (``mcause`` 0x8000_000B, ``mepc`` after the WFI) and its acknowledge is on the bus within 2 us.
   * - partial
     - ``+test=partial``
     - A loop of loads and arithmetic runs 100 times from the L1s with no bus cycle from 1 us after its start marker to its end marker, which bound ``partial_start_ns`` and ``partial_end_ns``.
   * - spi_registers
     - ``+test=spi``
     - ``ID``, ``SCRATCH`` with four patterns, ``INJECT`` written and read back, ``BIST_CONTROL`` and ``BIST_STATUS`` before a start, unmapped addresses reading 0 and ignoring writes, ``spi_miso`` low outside read data.
   * - spi_during_wfi
     - ``+test=spi``
     - Every register frame of spi_registers is sent while the core sleeps in WFI, with the first bit on the first edge after ``spi_cs_n`` falls. ``STATUS`` reads 3 before and after them.
   * - reset_spi_after_write
     - ``+test=spi``
     - ``spi_rst_n`` falls right after edge 48 of a write frame, and the write stands. A reset at edge 30 of a write frame and a frame cut short at 40 edges write nothing, and a frame of 56 edges writes normally.
   * - first_access_after_reset
     - ``+test=spi``, ``+test=core_reset``, ``+test=bus_reset``
     - A frame whose edge 1 is the 4th ``clk_spi`` rising edge after ``spi_rst_n`` rises, at power-up and after each SPI reset, must be heard. The Interface allows such a frame to be missed only where the reset synchronizer takes 3 edges, and the RTL's takes 2. After a core reset the first fetch comes from address 0 with caches swept. After each bus reset the bench reports the first write cycle, and queued stores must resume.
   * - counter_clear
     - ``+test=spi``
     - Three words with single errors give ``COUNT_ECC_CORRECTED`` 3, and a write clears it to 0. Writes to every counter address leave them all at 0.
   * - wfi_irq
     - ``+test=idle``, ``+test=isa``, and every checkpoint
     - WFI with ``mie.MEIE`` set resumes after the WFI when ``mstatus.MIE`` is clear, and takes the interrupt trap when it is set. The program sees ``mip.MEIP`` fall after the bench lowers ``irq``.
   * - store_into_refill
     - ``+test=isa``
     - A word store into the second word of a code line that only the L2 holds, then a jump to that line, so that the L1I refill and the store meet. The first run of the word may execute either value. A run more than seven instructions later and a load of the word must see the stored one. The Interface lets fetches made before the store is accepted execute the old word, so this holds only while the store, which no older store delays, is accepted before that run is fetched. The bench does not measure when it is accepted.
   * - isa
     - ``+test=isa``
     - Every RV32I instruction on edge operands, all branch outcomes, ``jal`` and ``jalr`` links, loads of every width and sign, the CSR instructions on ``mscratch`` and ``mtvec``, and traps for ``ecall``, ``ebreak``, an illegal instruction, a load, store and fetch above 4 MB. A word store into a cached code word is executed more than seven instructions later, which relies on the store being accepted before that fetch, as in store_into_refill.
   * - register_walk
     - ``+test=isa``
     - Registers x1 to x31 are loaded with distinct patterns and stored, then loaded with the inverse patterns and stored again, so every bit of every register is seen at 1 and at 0 in memory.
   * - counter_csrs
     - ``+test=isa``
     - ``mcycleh`` and ``minstreth`` are written with 0xFFFF_FFFF, 0, 0xA5A5_5A5A and 0x5A5A_A5A5 and must read back exactly. ``mcycle`` and ``minstret`` are written with 0xFFFF_FF00, 0, 0xAAAA_AA00 and 0x5555_5500 and must read back no more than 64 above the written value. ``mtval`` is written and read back.
   * - code_across_boundaries
     - ``+test=isa``
     - Straight-line code runs across the 128 KB, 256 KB, 512 KB, 1 MB and 2 MB boundaries. An ``auipc`` on the first word past each boundary and a ``jal`` link right after it are stored, and each block ends with a ``jal`` of up to 1 MB to the next one.
   * - subword_store_l2_hit
     - ``+test=isa``
     - A byte and a halfword store to the second half of an L2 line whose first half was just loaded, and a byte and a halfword store to a line pushed out of the L1D by two loads of its set, so both merge with an L2 copy. Each stored word is loaded back.
   * - counter_clear_each
     - ``+test=parity``, ``+test=ecc``
     - At the end of the run each error counter is cleared by its own SPI write. It must read 0 and every other counter must keep its count, so the parity run covers the parity and hard counters and the ECC run the two ECC counters.
   * - test_mode_pins
     - ``+test=idle``
     - With the core asleep at a checkpoint, ``test_mode`` is raised for 1,000 ``clk_core`` cycles. After 8 cycles and at the end no ``mem_dq`` pin may be driven, and of the bus outputs only ``mem_addr[3:0]``, which carry the scan outputs, may change. Their value is not checked, because once the chains are stitched they show each chain's last flip-flop, which has no reset. After ``test_mode`` falls the whole address returns and ``ID`` reads correctly.
   * - test_mode_clock_gates
     - ``+test=idle``
     - The program reads ``mcycle`` before and after the checkpoint of test_mode_pins. The CPU clock is gated in WFI except through the gate's test enable, so the difference must cover the 1,000 cycles of test mode but not the SPI frames before and after them, which allows 1,000 to 1,400 cycles.
   * - parity_next
     - ``+test=parity``
     - ``L1D_NEXT`` on a load of a fresh line gives ``COUNT_L1D_PARITY`` 1. ``L1I_NEXT`` on a fetch of a fresh one-instruction line gives ``COUNT_L1I_PARITY`` 1. ``L2_NEXT`` on a load, and again on a fetch of a fresh one-instruction line, gives ``COUNT_L2_PARITY`` 1 or 2 each time (one L1 refill reads two double words) and no L1 count. Each ``NEXT`` bit reads 0 afterwards, and the loaded values are correct.
   * - sticky_injection
     - ``+test=parity``
     - ``L1D_STICKY`` with two loads of one fresh line adds 4 to ``COUNT_L1D_PARITY`` and 2 to ``COUNT_HARD``. ``L1I_STICKY`` with one instruction, the last word of memory, adds 2 to ``COUNT_L1I_PARITY`` and 1 to ``COUNT_HARD``. ``L2_STICKY`` with one load adds 2 to 4 to ``COUNT_L2_PARITY`` and 1 to ``COUNT_HARD``. The program completes, every value is correct, and ``STICKY`` bits stay set until written. A first pass without injection runs the same code, so that the only fills in the injected pass are the intended ones.
   * - parity_subword_l2
     - ``+test=parity``
     - ``L2_NEXT`` is written so that it arms while the fill of a fresh line is under way, after the fill has written the half that the L1D refill reads. The load counts no error and ``L2_NEXT`` reads 0. A byte store to the last word of that line then misses the L1D and merges from the L2 copy with bad parity. It adds exactly 1 to ``COUNT_L2_PARITY``, and two loads from the same half that follow add nothing, because the store must have invalidated that copy. Memory and the loaded values are correct. The test relies on the bench's SPI timing, so a change of fill latency can move the arming point and the check after the load reports it.
   * - ecc_count_consecutive
     - ``+test=ecc``
     - A line whose eight words each hold a single error (data, check and parity bits) is loaded, and ``COUNT_ECC_CORRECTED`` counts all eight.
   * - fill_back_to_back
     - ``+test=ecc``
     - A fetch from a code line with eight single errors runs three loads of three fresh lines with eight single errors each, so L1I and L1D misses follow each other. The run ends with ``COUNT_ECC_CORRECTED`` 41.
   * - ecc_fill_fault
     - ``+test=ecc``
     - A double error in a data fill gives a load access fault (``mcause`` 5) and one in a code fill an instruction access fault (``mcause`` 1), each counted once.
   * - rmw_poison
     - ``+test=ecc``
     - A byte store to an uncached word with a single error is written back with good check bits. A byte store over the two bad bits of an uncached word with a double error is written with ``c[0]`` and ``c[1]`` inverted and counted twice. A load of that word then faults and is counted again, so ``COUNT_ECC_UNCORRECTABLE`` ends at 5.
   * - store_load_distance
     - ``+test=store_merge``
     - For distances 1, 2 and 3 and every byte lane of an L1D line: byte store then word and byte load, three byte stores to one word, word store then byte load, halfword store and halfword load. Byte store then load at distance 1 on words only the L2 holds and on words no cache holds.
   * - store_merge_parity
     - ``+test=store_merge``
     - With ``L1D_NEXT``, a byte load of byte 1 of a fresh line and a byte store to byte 2 of the same word. Exactly one L1D parity error is counted, whether the load or the merge finds it, and memory holds the correct word.
   * - store_after_replacement
     - ``+test=store_merge``
     - Twelve times: a store to line A of one L2 set, a load of line B of the same set that may replace A's way, and a store to A + 4, with six lines rotating through the four ways. Then in rounds run from cached code, with fresh lines of that set: a load of A, *n* more fills (*n* from 0 to 5), a store to A, a load of B and a store to A + 4. In one of the rounds B takes A's way, whether the victim comes from a round-robin pointer, FIFO order or LRU that stores do not update. Each round then pushes A and B out of the L1D and reads B from the L2 before any other fill, then A.
   * - fill_same_set
     - ``+test=store_merge``
     - The four ways of one L2 set are filled, then a load miss as the last word of a code line is followed by the fetch miss of the next line. The data line and the code line are two more lines of that set, so both fills need a victim while the other is in flight. Every line of the set is read back.
   * - store_behind_load_miss
     - ``+test=store_merge``
     - A word or byte store at distance 1 to 3 behind a load miss to the same line, missing the L2 or hitting it, then a load of the stored word.
   * - store_stream_one_set
     - ``+test=store_merge``
     - 32 stores alternating over eight lines of one L2 set, four of them held by the L2, then 16 stores to one line, then loads of every line.
   * - l2_replacement
     - ``+test=ecc``, run l2_replacement
     - Eight lines of one L2 set are loaded in four passes of four, all from one routine that the first pass brings into the L1I: lines 0 to 3 into the empty set, lines 4 to 7, lines 4 to 7 again and lines 0 to 3 again. The Specification gives the L2 four ways and leaves the choice of victim open, and the test takes it to be one of the orders that store_after_replacement allows. With a round-robin pointer, FIFO order or LRU, the four lines filled last into a set are all held when no other line is installed between their fills. Lines 0 to 3 must therefore be filled exactly twice and lines 4 to 7 exactly once, with eight bus reads to each fill and no other read of these lines. A victim that is always the same way leaves lines 4 to 7 one way between them, so the third pass fills them again.
   * - bist_during_traffic
     - ``+test=bist``
     - BIST is started over SPI twice while a program streams stores and loads. ``BIST_STATUS`` shows ``BUSY`` and then 6 (done, pass, no fail bit), ``STATUS.BIST_BUSY`` is set during the run, ``SCRATCH`` is served meanwhile, and a second start while busy is ignored. The program completes with the reference's writes and image, and ``BIST_STATUS`` still reads 6 at the end. A third run in WFI leaves the core asleep.
   * - fetch_after_bist
     - ``+test=bist``
     - The program is a long straight-line loop body, so the release after each BIST resumes fetching in the middle of a line, where a stale known way would return March data.
   * - bist_cache_empty
     - ``+test=bist``, run bist_cache_empty
     - Four lines are loaded, so the L1D and the L2 hold them, and the core sleeps at a checkpoint. The bench puts a single error into one word of each line in memory and starts BIST, which must end with ``BIST_STATUS`` 6 and ``STATUS`` 3. The four words are then loaded again. BIST leaves every cache empty, so each line must be filled from memory a second time and ``COUNT_ECC_CORRECTED`` must end at 4. While the core sleeps, only ``bist_busy`` keeps the gate of the L2 and the ordering unit open, and with the gate closed the March and the sweep pass the L2 by, which then still holds the lines.
   * - reset_core_alone
     - ``+test=core_reset``
     - ``core_rst_n`` falls after 20 writes of a store stream and is held for 4 us, during which an SPI read returns 0 and a write has no effect. The program restarts from address 0, ``SCRATCH`` reads 0, and the bus shows the stream's first writes followed by the restarted program, with no stale or lost write.
   * - reset_core_during_fill
     - ``+test=core_reset``
     - ``core_rst_n`` is pulsed for 6 cycles as the first read of a fill appears on the bus, and once more as its sixth read appears, when the first words are already in the return FIFO, and in two more runs as its seventh and its eighth read appear, so that the last words of the fill are still to be drained when the reset ends. The filled line holds stores to a word that no program writes, so a first fetch that took the old fill data would write it. The program restarts and completes each time.
   * - reset_core_stale_words
     - ``+test=core_reset``
     - Every word of the trap line of reset_core_during_fill holds a single error. After each of the four resets during its fill, ``COUNT_ECC_CORRECTED`` is read over SPI and must be 0, because the reset clears the counters and the words of the interrupted fill must leave the return FIFO uncounted. The read must end before the restarted program fills the trap line again, and the bench prints the margin. The last run fills the line once and ends with ``COUNT_ECC_CORRECTED`` 8.
   * - reset_bus_alone
     - ``+test=bus_reset``
     - ``bus_rst_n`` falls four times in a stream of stores, 1, 6, 11 and 16 ns after a ``clk_bus`` edge, for 5 cycles. Every write must be the next expected one or a repeat of an unretired one, so no other word of memory changes, and none is lost.
   * - reset_bus_during_fill
     - ``+test=bus_reset``
     - ``bus_rst_n`` falls as word *j* of the *j*-th of nine fills appears on the bus, and two cycles after the last word of the ninth. Each fill is followed by a store into its line and loads of the stored and another word, which must complete with the right values.
   * - store_into_fill_bus_reset
     - ``+test=bus_reset``
     - A code line stores into the second word of the next code line while the fetch is already filling it from memory, and ``bus_rst_n`` falls as that fill's first read appears. The stored word must survive the repeated fill: a later run of it and a load of it see the stored value.
   * - misaligned_target
     - ``+test=isa``
     - A ``jal``, a ``jalr`` and a taken branch to a target that is not word aligned each trap at the jump, and the link register is not written. A branch not taken to such a target does not trap.
   * - machine_information
     - ``+test=isa``
     - ``mcause`` written with 0x8000_000B and with 2 reads back. ``misa``, ``mvendorid``, ``marchid``, ``mimpid`` and ``mhartid`` read without a trap, ``mhartid`` reads 0 and ``misa`` reads 0 or 0x4000_0100.
   * - unimplemented_csr
     - ``+test=isa``
     - ``csrrw`` to CSR 0x243, which is not implemented and differs from ``mtval`` in address bit 8, takes an illegal-instruction trap. The trap log must show ``mcause`` 2 and the instruction's address, as in the reference, and ``mtval`` read after the trap must not hold the written data (0x6B1D_0243).
   * - counter_carry
     - ``+test=isa``
     - ``mcycle`` and ``minstret`` are set just below the wrap, with their high halves at 0x1234_5678. The high halves must then read exactly 0x1234_5679 and the low halves must be small.
   * - store_into_cached_code
     - ``+test=isa``
     - Two stores go into one cached code line, then a loop running from the L1I keeps storing into it. A later run of that code executes the stored words.
   * - store_before_code_fill
     - ``+test=isa``
     - A store goes into a code line that no cache holds, 0 to 7 instructions before the fetch reaches that line. A run more than seven instructions later and a load of the word see the stored value, which relies on the store being accepted before that fetch, as in store_into_refill.
   * - store_over_faulted_code
     - ``+test=ecc``
     - A word store over the code word whose fetch faulted on an uncorrectable error, and a later run of that word, which must execute the stored instruction.
   * - store_after_uncached_load
     - ``+test=parity``
     - With ``L1D_STICKY`` a load is served uncached, a store goes to the same word and a second load follows. ``COUNT_L1D_PARITY`` rises by exactly 4, ``COUNT_HARD`` by exactly 2, and the second load returns the stored word.
   * - parity_next_l2_ways
     - ``+test=parity``
     - ``L2_NEXT`` hits a fresh line of a set that already holds one line, then one that holds two. ``COUNT_L2_PARITY`` rises by 1 or 2 each time, ``INJECT`` reads 0 afterwards and the loaded values are correct.
   * - bus_reset_queue_full
     - ``+test=bus_reset``
     - A checkpoint's acknowledge and seven stores fill all eight queue entries, and the request behind them is one of four: a load that needs a fill, a byte store to a word no cache holds, a store into a code line whose fill is waiting, and the uncached read after a second L1D parity error with ``L1D_STICKY``. Each runs once with the bus up and once while ``bus_rst_n`` is held low. While it is held there is no bus cycle and ``STATUS`` shows the store buffer not empty and the CPU awake. After release every write arrives in order with its value, and the counters read ``COUNT_L1D_PARITY`` 2 and ``COUNT_HARD`` 1.
   * - l1i_rmw_poison
     - ``+test=rmw``, run rmw_poison (release 1.1)
     - A code line runs once, so the L1I and L2 hold it, and loads of eight lines of its L2 set push it out of the L2. At a checkpoint the bench puts a double error into one of its words (a bit of byte 3 and ``c[2]``). A byte store to byte 3 then makes exactly one single-word read of the word, and a jump to it after ten more instructions must end in an instruction access fault (``mcause`` 1, ``mepc`` at the word), with ``COUNT_L1I_PARITY`` 1 and ``COUNT_ECC_UNCORRECTABLE`` 3, and memory must hold the merged word poisoned. Release 1.0 executes the merged word and fails the run.
   * - l1i_rmw_corrected
     - ``+test=rmw``, run rmw_corrected (release 1.1)
     - As l1i_rmw_poison with a single error. The merged instruction runs with no trap, ``COUNT_ECC_CORRECTED`` is 1 and memory holds the merged word with good check bits.
   * - l1i_rmw_buffer
     - ``+test=rmw``, run rmw_buffer (release 1.1)
     - A fetch of a word whose line fill was uncorrectable faults, which leaves the word in the L1I word buffer. A byte store to it with an uncorrectable read, and a second jump to it, must fault again. Whether the second fault comes from the buffer or from a new fill is free, and the expected counts follow from the fills seen on the bus.
   * - l1i_rmw_refill
     - ``+test=rmw``, run rmw_refill (release 1.1)
     - The byte store of l1i_rmw_poison 0 to 7 instructions before the fetch misses in its line, in eight variants. The order of the read-modify-write and the refill is free, and every variant must fault. In all eight the read-modify-write came first, so the run does not tell release 1.0 from 1.1.
   * - l1i_rmw_bus_reset
     - ``+test=rmw``, run rmw_bus_reset (release 1.1)
     - ``bus_rst_n`` pulsed at the read-modify-write's read, at its merged write, and from before the store. The outcome of l1i_rmw_poison must follow each time, with the read issued once or twice.
   * - l1i_rmw_core_reset
     - ``+test=rmw``, run rmw_core_reset (release 1.1)
     - ``core_rst_n`` pulsed at the read and then at the merged write, and a clean run after. After each restart the program runs again from the start, the merged write is either discarded or complete in memory, and the last run must end as l1i_rmw_poison.
   * - l1i_rmw_refill_first
     - ``+test=rmw``, run rmw_refill_first (release 1.2)
     - The byte store of l1i_rmw_poison sits among dependent loads and CSR reads that fall through into the poisoned word, which begins its L1I line, so the refill from memory is accepted before the store reaches the ordering unit, in four variants. The bench reports the order from the bus, and all four put the refill first. The fall-through and a jump to the word ten instructions later must both end in an instruction access fault, memory must hold the merged word poisoned after one single-word read, and ``COUNT_ECC_UNCORRECTABLE`` must be two for the read-modify-write and one for each fill of the line after the checkpoint. Releases 1.0 and 1.1 pass it too (run S14, ``runs/eco2_release.rst``), so it does not tell them apart: a refill after the checkpoint reads the uncorrectable word, so the L1I holds no valid copy of the line for release 1.0's poisoned snoop to write with good parity.
   * - l1i_store_update
     - ``+test=rmw``, run l1i_store_update
     - A function of one instruction (``addi a0, a0, 1`` and ``ret``) at 0x203C0 and a ``ret`` in the next code line are called, so that the L1I and the L2 hold both lines. Loads of the twelve lines 0x213C0 to 0x2C3C0 of its L2 set push the line out of the L2, and a call then runs the function from the L1I. A word store writes ``addi a0, a0, 2`` over it, and a call after a delay loop of 100 turns must run the stored instruction. ``a0`` is recorded after each call and must read 1, 2 and 4. Each of the twelve lines must be filled once, the first call must read the function's line, and from then on no read of 0x203C0 to 0x203DF may appear on the bus, neither for the call before the store nor for the one after it, because the store must update the L1I copy. The RTL of 9e85a89 clears the line and fills it again from memory for the last call.
   * - l1i_dropped_refill
     - ``+test=rmw``, run l1i_dropped_refill; ``make stream-depth``, 16 store buffer entries
     - Two functions X at 0xC0100 (``addi a0, a0, 1``, 2, 3 and ``ret``) and Y at 0xC0500 (10, 20, 30) share L1I set 16 and are each called twice, so that X lies in way 0 and Y in way 1. A loop runs three turns: four word stores to lines that no cache holds, word stores of ``addi a0, a0, 100 + t`` into word t of X (at 0x808DC) and ``addi a0, a0, 200 + t`` into word t of Y, then a load of a flag word whose line no cache holds, and the loop branch at 0x808FC. The fetch past the branch misses on 0x80900, also in set 16, whose refill would replace one of them, and the four leading stores delay the snoops of X's and Y's stores until that refill request stands. The branch's flush drops the request. After the loop a ``FENCE.I``, then X and Y are called with ``a0`` = 0: they must return 0x12F and 0x25B, the sums of the stored immediates, and each flag line must be filled once. Variants 1 to 3 lie 4 KB apart each in the same set and store Y's word one or two instructions later, or after the load. On the RTL of 40a7370 variant 0's Y returns 0xFA, the old words 1 and 2 running after the ``FENCE.I``, and X returns 0x69 in variants 1 and 2 and 0xCC in variant 3. ``+dropped_stores=K`` sets the number of leading stores (with 1 to 3 the RTL of 40a7370 loses X's stores in variant 0, and with none it passes), and ``+dropped_delay=N`` runs a delay loop of N turns before each loop.
   * - l1i_race_victim
     - ``+test=rmw``, run l1i_race_victim (release 1.2)
     - Lines of one L1I set are fetched in turn, so that the refill of line N, which the L2 holds, replaces line V. The code then falls through into N with a word store to V, at the offset of N's third word, among the instructions fetched ahead of the miss. Twelve variants of the instructions ahead of the store move its snoop from seven cycles before N's first fill word to that word. N's word must run as N's own instruction, and memory must hold the stored word. Release 1.1 runs the stored word wherever the snoop starts three cycles or less before the first fill word (seven of the twelve variants). Release 1.0 runs it in eight (run S14).
   * - l1i_race_buffer
     - ``+test=rmw``, run l1i_race_buffer (release 1.2)
     - A jump to word 2 of a line whose fill is uncorrectable faults, and the fetch behind it leaves word 3 faulted in the word buffer. The code then falls through into word 0 with a word store to word 3 among the instructions fetched ahead of the miss, in twelve variants. The fetch of word 0 must fault, memory must hold the stored word, and ``COUNT_ECC_UNCORRECTABLE`` must be one for each fill of the line after the checkpoint. The store cannot be brought into the refill's ``STATE_TAG`` cycle from the pins, because the refill reads memory and at most seven instructions are in flight behind the miss, so its snoop comes at least 31 cycles before the first fill word. The run guards the path and passes on release 1.1 as well. The block bench (L1I races, below) makes the race.

L1I races
---------

``make l1i-race`` runs ``tests/l1i_race_tb.sv``, a bench of ``l1i`` alone, on the RTL, and ``make l1i-race-case`` runs it on release 1.1's ``l1i`` (``tests/cases/l1i_release_1_1.patch``), where it must report failures. A refill source of fixed latency answers each request with the four words in consecutive cycles, as ``S_FORWARD`` sends them, and a store is placed at each cycle of the refill. A fetch that misses, or that hits a word with a parity error, is repeated until it hits cleanly or faults, as the core does after a retry. A word that memory holds clean must come with no L1I parity error (``event_l1i_parity``). Its runs, each of which must end with the fetched words equal to memory or with the expected fault:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it does and expects
   * - e11_buffer
     - A failed refill of one line loads word 0 faulted into the buffer, and the fault is not taken, as for a fetch on a wrong path, so the entry stays valid. A fetch of word 1 starts a second failed refill, and a store to word 0 is started at each of five cycles around the last fill word. The fetch of word 1 must fault every time, and at least one store must complete in the ``STATE_TAG`` cycle. Release 1.1 executes the stored word.
   * - e11_own_word
     - A store to the failed word itself, started at each of 16 cycles of its refill. The fetch faults in every case. A store after ``STATE_TAG`` meets the buffer after the repeated fetch has taken the fault and cleared the entry, so the next fetch refills the line, which is still uncorrectable. Releases 1.1 and 1.2 returned the stored word from the buffer after ``STATE_TAG``.
   * - back_to_back
     - Two stores across ``STATE_TAG``, the first to the old buffered word and the second to the reloaded one. The second must reach the buffer.
   * - e12_victim
     - A store to the refill's victim, started at each of 13 cycles of the refill. Every word of the new line, the victim refetched and the other way's line must read as memory holds them.
   * - victim_twice
     - Two victim stores during the refill and a third after it, which takes the snoop shortcut.
   * - other_rows
     - Stores to a line of the fill way at another row and to the other way at the refill's row during the refill. Both must update their cached lines, so that each word hits with the stored data and needs no refill.
   * - duplicate_tag
     - The refill row's tag written into both ways, as only a double upset could leave it, and a store to that tag during the refill. The new line must stay intact.
   * - victim_in_request
     - A plain and a poisoned store to the victim while the request waits in ``STATE_REQUEST``. The poisoned word must fault when the victim is refetched.
   * - poisoned_victim
     - Poisoned stores to the victim and then to the other way of the refill's row, started at each of 13 cycles of the refill, with the victim in way 0, in way 1, and in way 1 with its tag also in way 0. Every word of the new line must read as memory holds it, and both stored words must fault when fetched. Only the copied tag gives a poisoned hit two ways to choose from.
   * - refilled_line
     - A store to the line just refilled, after the refill. It must update the cached line, so that the word hits with the stored data and needs no refill.
   * - fetch_after_store
     - Stores to a word of each way, each through the tag read, with a fetch of the word that needs the tags requested zero to two cycles after the handshake. The fetch must hit with the stored word. A fetch of the line that issues while its snoop is queued or still compares reads the old word and hits.
   * - other_way_burst
     - Sixteen word stores back to back over four lines held in way 0, once line after line and once row after row, while the line held in way 1 at the first of those rows is fetched word after word in the same cycles. A third burst fetches a way 0 line at a fifth row instead, whose reads share the data port with the writes. Every fetch that hits must give the word that memory holds, with at least one hit during the burst and no refill or parity error. Every stored word and every word of the fetched line must then hit as memory holds it, with no refill.
   * - victim_drop
     - A plain or poisoned store to the victim, in way 0 or way 1, started at each of six cycles of a request that the ordering unit or an unsettled fetch holds, and a redirect or trap flush at the store's handshake, in each of the snoop's wait, compare and write states, or after it. The request must be dropped, the victim's tag must stay valid and hold the stored word (a poisoned word must fault through the parity path), and the other way and the refetched new line must read as memory holds them.
   * - own_line_flush
     - The same flushes against a store to the refill's own line. The request must be dropped only before the store compares as a hit on the line. After that the refill goes on and the line must hold the stored word.
   * - row_store_at_acceptance
     - Acceptance delays of 0 to 6 cycles against store starts of 0 to 3, with the usual fill delay and with the fill starting in the cycle after acceptance, for a store to the victim or to the other way's line at the refill's row. Each group must hold at least one store that compares in the acceptance cycle. The new line must be intact, the victim must refetch the stored word and the store to the other way must land. A guard fails any write of another line into the fill way's victim row from acceptance to the end of ``STATE_TAG``.
   * - own_line_in_fill
     - A store to one word of the refill's own line, started at each cycle from acceptance to past the last fill word, with the victim in either way and with the usual or the earliest fill. Every word of the new line and the other way's line must read as memory holds them, and the victim must refetch.
   * - victim_after_own_store
     - A store to the refill's own line while the request waits, then a store to the victim, with no flush, a flush at the victim store's compare, or a flush after it. The first store claims the victim's row, so the request must not be dropped and the victim store must not be written there.
   * - streaming_burst
     - The bursts of other_way_burst while a fetch is requested in every cycle, as the core does while its queue has room, to the way 1 line at the first row, to a way 0 line at a fifth row, or to six lines of both ways in turn, whose first fetches read both ways. Every F3 result is checked against memory, and with the way 1 line a fetch must issue while the snoop sequence is in its write state. Every stored word and every fetched line must then hit as memory holds it, with no refill or parity error.

Ten faults of ``signoff/pyrite.toml`` must make this bench fail: mutants of the lines that release 1.2 changed, of the fetch hold behind a queued or running snoop of the fetch's line, and of the way arbitration between a fetch and a word write.

Unit equivalence
----------------

Two checks hold the L1D and the CPU to their behaviour before their head registers (Specification, section RTL freeze), at every port and in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it does and expects
   * - ``make l1d-equiv``
     - ``tests/l1d_queue_equiv.sh``: Yosys's sequential equivalence (``equiv_make``, ``equiv_simple``, ``equiv_induct``) of ``l1d`` against f5a9424's, its SRAMs as black boxes. Every equivalence cell must be proven (1,281). ``make l1d-equiv-case`` loads the head registers from the old head entry on a pop (``tests/cases/l1d_head_second.patch``) and must leave cells unproven.
   * - ``make order-equiv``
     - ``tests/order_codes_equiv.sh``: the same kind of proof for ``order_unit`` against 436bae4's, with the older unit's state constants renumbered to the grouped codes and the new ``snoop_accept`` input tied to ``snoop_ready``, which it equals whenever a snoop is offered. The wires that the two units decode differently (``store_hold``, ``commit``, ``snoop_ok`` and four more) are left unmatched, so every output and register is compared. Every equivalence cell must be proven (739). ``make order-equiv-case`` also takes the unused codes 28 to 31 as hold states (``tests/cases/order_hold_unused_codes.patch``) and must leave cells unproven.
   * - ``make cpu-lockstep``
     - ``tests/cpu_queue_lockstep_tb.sv``: f5a9424's ``cpu`` and the current one in Verilator, driven by the same random fetch, data and interrupt inputs for 400,000 cycles with 14 resets, every output of the older core compared in every cycle. The current core's ``fetch_settled``, which the older one lacks, is not compared. The fetch model gives hits, misses, parity retries with drops and faulted buffer words, and the run fails if issues, full-queue cycles, drops or flushes fall below set counts. ``make cpu-lockstep-case`` (``tests/cases/cpu_head_second.patch``) must fail. It is a simulation with one seed, not a proof, and leaves out ``wfi`` and ``mtvec`` writes.

Probe build
-----------

Some faults cannot be seen at the pins of a fault-free chip, so the bench has a second build with ``tb/probes.sv`` added before ``tb/pyrite_tb.sv`` and ``BENCH_PROBES`` defined. Its probes are bound to kit cells by cell name and select their instance by path, which flattened netlists keep in their instance names. Because the probes reach inside the design, this build is not among the runs listed in ``design.json``.

The SRAM macros stay instances in every netlist, so bist_fault also runs at gate level. The gate-level netlists of the sign-off simulation replace the clock gate cell by its logic, so there l1i_clock_idle finds no probe and fails. It is meant for the RTL and for the mutants' netlist, which keeps the cell.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Test
     - Run
     - What it checks
   * - bist_fault
     - ``+test=bist_fault``
     - The program of the bist run executes while BIST runs with one cell of ``u_l1i/u_way0`` (row 0x5A, bit 17) held at 0 whenever the macro is on its BIST port. ``BIST_STATUS`` must end at 0x0001_0002 (done, no pass, fail bit 16 alone). A second run with the cell released must end at 6, and the program must complete with the reference's writes and image.
   * - l1i_clock_idle
     - ``+test=idle``
     - The output of the L1I root clock gate (``u_gate_l1i``) has no rising edge during the 10 us idle window, and at least one between the wake and the next checkpoint.

Not covered
-----------

A store that saves an L2 way, followed by an L2 parity error that moves its line to another way before the next store, cannot be made from the pins: injection marks a line as it is filled, and the L1 refill that asked for the fill reads it at once, so the line is invalidated before any store can hit it. The saved way is exercised by replacement (store_after_replacement) and by BIST (fetch_after_bist for the L1I known way) instead. Counter saturation at 0xFFFF, scan shift and the ``shift`` and ``bist`` modes are outside this bench. A frame that finds the previous register request unacknowledged cannot occur with the bench's 2-cycle gap.

The read register of the L1D tag wrapper is loaded in the cycle after each read of the macro. Loading it in every cycle instead would change nothing at the pins. The macro's model changes ``A_DOUT`` only at an edge where it reads, and the wrapper's read term (``enable`` without ``write``, or the BIST read while ``bist_enable`` is high) is exactly the read enable that the macro sees. Whenever no read is pending and the hold is off, the register therefore already equals ``A_DOUT``, and a hold stops both forms alike. The two differ only before the first read after power-up, and the L1D uses the register only for an access in M2, whose tags were read in X. Mutant 94 of sign-off's draw (``sram_64x64``, ``macro_read`` of ``u_l1d.u_tag`` with its read term stuck at 1) is equivalent in behaviour and has no test.

The CSR write port takes its address only from instructions whose CSR is implemented, so a write decode of ``mtval`` that ignored address bit 8 would behave exactly as the real one. unimplemented_csr checks the trap for CSR 0x243 instead.
