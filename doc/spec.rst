Specification
=============

Pyrite-MCU is a radiation-tolerant RV32 controller in the IHP SG13G2 process. An in-order RV32I core fetches and loads through 2 KB two-way L1 instruction and data caches backed by a 16 KB four-way unified L2. Every cache holds byte parity only. Stores update every cached copy and write through a store buffer to an external memory that keeps 7 SEC-DED check bits with each 32-bit word, over a 50 MHz system-synchronous bus. A parity error on any read invalidates the line, refetches it and replays the access. An SPI target gives access to configuration, error counters, error injection and the memory BIST.

The chip is implemented flat as one level, ``pyrite``, with the pad ring included. The sign-off timing is therefore the flat timing of the whole chip, and the static IR-drop limit belongs to that one level and is not shared out between levels.

The pins, bus protocol, SPI frame and registers are specified in the Interface document. The ordering rules below are checked by the models described in the Ordering model document, and the tests named ``testplan: <test>`` are described in the Test plan.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Level, top module, sign-off configuration
     - ``pyrite``, ``signoff/pyrite.toml``
   * - Logic inside the pad ring
     - ``pyrite_core``
   * - Clocks (the SDC clock name equals its port)
     - ``clk_core`` 115 MHz, ``clk_bus`` 50 MHz, ``clk_spi`` 12.5 MHz
   * - Modes, one SDC each
     - ``func``, ``shift``, ``bist``
   * - Size parameter
     - ``STORE_BUFFER_ENTRIES``, 8 by default, even values from 6 to 16
   * - Figures printed by the workload run
     - ``FIGURE bus_cycles_per_store``, ``FIGURE load_hit_cycles``
   * - Testbench runs that give power activity
     - ``+test=workload`` (full load), ``+test=idle``, ``+test=partial``

Performance targets are a load hit within 4 core cycles of issue, and at most 1.01 bus cycles per store in the steady state of any stream of word stores that the core issues faster than one every 2.3 core cycles and without a pause of more than 54 ns between two stores (at eight store buffer entries, section Store buffer depth), with fetches and loads hitting the L1s. The workload run measures both figures.

Address map
-----------

Byte addresses are 32 bits. External memory covers 4 MB at 0x0000_0000 to 0x003F_FFFF and is all cacheable. A fetch, load or store with any of address bits 31 to 22 set takes an access fault in the CPU and sends nothing to the memory system. A misaligned load or store takes the address-misaligned exception (``mcause`` 4 or 6) and sends nothing to the memory system. The reset vector is 0x0000_0000, and ``mtvec`` resets to 0 in direct mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 12 12 12 22

   * - Cache
     - Size
     - Ways
     - Line
     - Sets
     - Index
     - Tag
   * - L1I, L1D
     - 2 KB
     - 2
     - 16 B
     - 64
     - [9:4]
     - [21:10], 12 bits
   * - L2
     - 16 KB
     - 4
     - 32 B
     - 128
     - [11:5]
     - [21:12], 10 bits

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit (module)
     - Domain
     - Function
   * - ``cpu``
     - core
     - RV32I pipeline with ``FENCE.I``, the machine-mode CSRs below, WFI, ``irq`` as the external interrupt (``mip.MEIP``) and precise traps
   * - ``l1i``, ``l1d``
     - core
     - Two-way caches with byte parity, a fill buffer and store update
   * - ``l2``
     - core
     - Four-way cache with byte parity, serial tag then data access
   * - ``store_buffer``
     - core
     - ``STORE_BUFFER_ENTRIES`` entries, the request queue to the bus
   * - ``order_unit``
     - core
     - Ordering of refetches, fills, replacements and stores
   * - ``bus_if``
     - bus
     - Queue read side, SEC-DED encode and decode, bus sequencing, I/O registers, return FIFO write side
   * - ``spi_target``
     - SPI
     - Frame decode and the register access handshake
   * - ``config_regs``, ``event_counters``
     - core
     - Registers, error counters and injection controls
   * - ``mbist``
     - core
     - March C- over all 13 macros through their BIST ports
   * - ``clock_control``
     - core
     - Registered enables of the root clock gates
   * - Wrappers
     - 
     - One for each SRAM type, clock gate, clock mux, synchronizer, reset synchronizer and pad type

Machine-mode CSRs
~~~~~~~~~~~~~~~~~

The CPU implements the CSRs below. Bits not listed read 0 and ignore writes. Any other CSR, and a write of a read-only one, is an illegal instruction.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Address
     - CSR
     - Contents
   * - 0x300
     - ``mstatus``
     - ``MIE`` (bit 3) and ``MPIE`` (bit 7). ``MPP`` (bits 12:11) reads 3.
   * - 0x301
     - ``misa``
     - Reads 0x4000_0100. Writes are ignored.
   * - 0x304
     - ``mie``
     - ``MEIE`` (bit 11)
   * - 0x305
     - ``mtvec``
     - Base in bits 31:2, direct mode only
   * - 0x340 to 0x343
     - ``mscratch``, ``mepc``, ``mcause``, ``mtval``
     - Read and write. ``mepc`` bits 1:0 read 0.
   * - 0x344
     - ``mip``
     - ``MEIP`` (bit 11), the synchronized ``irq``. Writes are ignored.
   * - 0xB00, 0xB80
     - ``mcycle``, ``mcycleh``
     - Cycle count, read and write
   * - 0xB02, 0xB82
     - ``minstret``, ``minstreth``
     - Retired instruction count, read and write
   * - 0xC00, 0xC80, 0xC02, 0xC82
     - ``cycle``, ``cycleh``, ``instret``, ``instreth``
     - Read-only copies of the counters
   * - 0xF11 to 0xF14
     - ``mvendorid``, ``marchid``, ``mimpid``, ``mhartid``
     - Read-only, read 0

CPU pipeline
------------

The pipeline has eight stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F1
     - Fetch address to the L1I macros
   * - F2
     - Macro read, registered at the macro pins
   * - F3
     - Tag compare, way select, parity check
   * - D
     - Decode and register file read
   * - X
     - ALU, branch resolution, address to the L1D macros
   * - M1
     - Macro read, registered at the macro pins
   * - M2
     - Check and align
   * - W
     - Register write, store write to the L1D data macro, store to the memory system

A load issued at X returns its data at the end of M2, three cycles later, which is the ``load_hit_cycles`` figure against the limit of four. Hit and way select use the tag compare alone. Parity results from F3 and M2 cause a replay one stage later, which keeps the parity trees off the data path.

An access in M1 or M2 to the word of an older store in M2 or W takes that store's bytes in the align step. An access whose macro read meets a store's macro write stalls for one cycle. After any L1D refill or invalidation, every younger access in M1 or M2 repeats its tag and data reads, so that no access acts on a tag result from before the change.

The L1I remembers the way of the four most recently hit lines. A fetch from one of them, or from the line of a tagged fetch still in F3, reads only that way's data macro and skips the tag macro, so a loop that runs from the cache reads the tags only when it enters a new line (33 tag reads for 3,065 fetches in a loop test). The whole list is cleared by any tag write, fill word, snoop write into the line being refilled and BIST, and by every valid-bit sweep, so no entry can outlive a change of its line. A store's word write into an installed line keeps the list, since it changes no way. A fetch miss asks the ordering unit for a refill, and the request is dropped if the pipeline is flushed before the unit takes it, so that a fetch on a wrong path past a taken branch does not hold the correct path behind a read queued after the stores in the buffer. The refill goes on despite the flush only when a store to the refill's own line has written its word into the victim's row, or is comparing as a hit on that line or waiting to write such a word, because the victim's row then holds part of the new line. A branch or trap flush in the cycle in which the miss is retried counts as such a flush (``fetch_flush_front``), because the retry flushes the fetch stages in that cycle too.

Memory system
-------------

A store in W updates the L1D copy (when it hits) and is then passed to ``order_unit``, which updates the L2 copy, snoops the L1I and takes a store buffer entry. The store is accepted only when the L2 copy is updated, the entry is taken and the L1I has taken the snoop. Every unpoisoned snoop enters a queue of four entries in the L1I, which takes a snoop unless all four are in use. A snoop that hits an installed L1I line writes the stored word into it, and a snoop of the line being refilled writes its word into the fill. A fetch of a line with a snoop queued or under way waits until the snoop is done. Fetches of other lines use the way macros first, and a word write waits while the fetch of that cycle reads its way. After three cycles of waiting, with the queue full, or for a poisoned snoop, the write goes first and holds a fetch that reads its way for that cycle. A snoop of a poisoned write is never queued. It waits for the queue to drain, writes the word with inverted parity when it hits, and is accepted in the cycle after it finishes. A store that carries a whole word (a word store, or a sub-word store merged with a parity-checked L1D hit) goes straight to the buffer. A sub-word store that misses the L1D takes its other bytes from the L2, or, when no cache holds the line, from a single-word read of memory followed by the merged write (a read-modify-write, about eight bus cycles on an otherwise empty queue).

The store buffer is also the request queue to the bus. Each entry holds either a write (word address, data, byte mask, poison flag) or a read request (an L2 line fill or a single word). Because reads and writes share the queue, a read leaves it only after every older store. An entry is freed only when its write cycle has completed on the pins, or, for a read, when its last word has been pushed into the return FIFO.

Read data return to the core through an asynchronous FIFO of eight entries. Each entry carries the data word, its index in the line and its error flags. A fill is issued only when the FIFO has room for all eight words, so the bus never waits on the core. ECC events are counted as the core pops words from the FIFO.

The L2 reads tags first and then only the hit way's data macro and the parity macro. A store to the line of the previous store reuses the saved hit way and skips the tag read, and a tag read may overlap a data write, so the L2 accepts a store every two core cycles. The saved way is cleared by any fill, replacement or invalidation in its set, and by BIST and every valid-bit sweep.

Ordering rules
--------------

``order_unit`` keeps these rules:

1. A store updates the L1D, L2 and L1I copies and enters the store buffer in program order. The L1D and L2 copies are updated before the store is accepted, so a later refill from the L2 sees it, and no fetch of the store's line that starts after acceptance issues before the L1I copy is updated.
2. A bus read (an L2 fill, or the read of a read-modify-write) is queued behind every older store and is issued only after they have been written.
3. A fill in flight, to an L1 from the L2 or to the L2 from memory, merges every younger store to its line, so that the line installed equals memory after those stores.
4. The L2 never replaces a line while an L1 refill reads it, and serializes operations on one set.
5. A parity error on any read, tag or data, in any cache invalidates that line and replays the fetch or load, and the refill obeys rules 2 to 4. An L2 parity error during an L1 refill invalidates the L2 line and fills it from memory.
6. A sub-word store takes the other bytes of its word from an L1D or L2 copy, parity-checked like a load, or from a read-modify-write. A parity error replays the store before it updates any copy.
7. Only the bus side repeats reads. After a bus reset it issues again every read that has not retired, from its first word. The core restarts a line whenever word index 0 arrives, and keeps the store bytes already merged into it.

The outcome of each case where two requests meet on one line, word or resource is listed in the Interface document, section Where requests meet.

Error handling
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Error
     - Handling
   * - Parity error in an L1 or L2 read, tag or data
     - The line is invalidated, the access is replayed once, and the event is counted in that cache's counter.
   * - Second parity error on the same access
     - Served by an uncached single-word read and counted in ``COUNT_HARD``, so a stuck cell costs time and never hangs the core.
   * - Parity error in the bytes taken for a store merge
     - The store is replayed before it updates any copy.
   * - Single ECC error on the bus
     - Corrected and counted in ``COUNT_ECC_CORRECTED``.
   * - Uncorrectable ECC error in a fill or uncached read
     - Nothing is installed. The fetch or load that missed takes an access fault, and the word is counted.
   * - Uncorrectable ECC error in a read-modify-write
     - The merged word is written with check bits that decode as uncorrectable, so a detected error is never given good check bits. The read and the poisoned write are both counted. An L1I copy of the word is written with all four byte parity bits inverted, and a fetch of it is handled as an L1I parity error: the line is invalidated, the refill meets the poisoned word in memory, and the fetch takes an instruction access fault. A copy in the L1I word buffer is marked faulted and faults at once. In release 1.0 the L1I copy took the merged word with good parity, and a fetch executed it without an error.
   * - Access above 4 MB
     - Access fault in the CPU.

Parity is even (each parity bit is the XOR of its byte), and tag parity covers the tag and valid bit. Injection through ``INJECT`` inverts the byte-0 parity bit of every word written by a fill. The sticky mode stands in for a stuck cell, so replay and hard errors can be tested from the pins.

Clocks and clock domains
------------------------

The three clocks come from their own pads and are mutually asynchronous. No clock is divided or generated on the chip apart from the test clock muxes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Domain
     - Period
     - Contents
   * - ``clk_core``
     - 8.695 ns
     - CPU, L1I, L1D, L2, store buffer write side, ordering unit, registers, counters, BIST, clock control
   * - ``clk_bus``
     - 20 ns
     - Bus controller, queue read side, SEC-DED, bus I/O registers, return FIFO write side
   * - ``clk_spi``
     - 80 ns
     - SPI shift register and frame control

Each clock enters on the west edge and runs as a spine along the middle channel of the floorplan, and every unit's root clock gate sits on its spine. The tree from the pad to the registers and macro clock pins has an insertion delay below 3.5 ns and a skew below 0.6 ns at the slow corner, macros included.

Signals cross between domains only at these points:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Crossing
     - Direction
     - Scheme
   * - Request queue (the store buffer)
     - core to bus
     - Gray-coded write pointer through a two-stage synchronizer. Entries are written before the pointer moves and read by the bus side.
   * - Retire pointer
     - bus to core
     - Gray-coded, two-stage synchronizer. Frees entries on the core side.
   * - Return FIFO
     - bus to core
     - Eight entries, Gray-coded pointers through two-stage synchronizers
   * - Core reset flush
     - core to bus and back
     - Request toggle and acknowledge toggle, two-stage synchronizers
   * - Register access
     - SPI to core and back
     - Request toggle with held address, write flag and data, acknowledge toggle with held read data
   * - ``irq``
     - pin to core
     - Two-stage synchronizer on the ungated ``clk_core``
   * - Reset pins
     - pin to each domain
     - Reset synchronizer of two flip-flops in each domain

Every path of a crossing is bounded by a maximum delay of one ``clk_core`` period (8.695 ns) without clock latency, the shortest period on either side, so the bits of a Gray-coded pointer settle within one cycle of the receiving synchronizer and held data are stable before they are used. Hold is not checked on these paths. ``STORE_BUFFER_ENTRIES`` must be even, because the pointers need a cyclic Gray code.

Resets
------

Each domain has an active-low reset pin. A power-up reset is all three pins low together. It is asserted asynchronously in every domain and released through each domain's own synchronizer. Only a power-up reset clears the pointers, toggles and held data of the crossings.

A reset of one domain alone is taken synchronously. Its pin is sampled through two flip-flops on the domain's own clock, so the reset asserts and releases on clock edges. Asynchronous assertion is kept for power-up to avoid a bus reset changing ``mem_cs_n`` and the address bits at different times around the memory's sampling edge. A reset of one domain reaches the other side of a crossing as a synchronized request, never by clearing a pointer. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Effect
   * - Core alone
     - The core raises a flush request. The bus side finishes the cycle in progress, waits until every issued read has been pushed into the return FIFO, moves its issue and retire pointers up to the write pointer, and acknowledges. Stores and reads it had not started are discarded. The core accepts no store and issues no read before the acknowledge, and empties the return FIFO before its first request. The registers and counters are cleared. ``l1i``, ``l1d`` and ``l2`` each sweep their own tag macros to clear the valid bits, and the CPU holds fetch until all three report done.
   * - Bus alone
     - At the ``clk_bus`` edge that takes the reset, ``mem_cs_n`` goes high and the output enables turn off. The issue pointer returns to the retire pointer. A write retires only after its write cycle has completed, and a read only when its last word has been pushed, so a store can be written twice but is never lost, and every read that had not retired is issued again from its first word.
   * - SPI alone
     - The frame in progress is aborted with no register written. The registers, which live in the core domain, are kept.

During a core reset the register side still answers SPI requests, with no effect for a write and zero data for a read, so the SPI side never waits. In ``shift`` the synchronizers are bypassed and each pin drives its domain's reset directly.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Mode
     - Pins
     - Operation
   * - ``func``
     - ``test_mode`` and ``scan_en`` low
     - All three clocks at their periods
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high
     - A test clock mux at the root of the bus and SPI domains selects ``clk_core``, and every register shifts on ``clk_core`` at 40 ns in four balanced chains. Chain inputs are ``mem_dq[3:0]`` and outputs ``mem_addr[3:0]``. Every ``mem_dq`` output enable is held off, and the tester holds ``mem_dq[38:4]`` low, since they reach only data pins that capture nothing while the chains shift. Reset synchronizers are bypassed and clock gates are held open through their test enable.
   * - ``bist``
     - ``test_mode`` and ``scan_en`` low
     - Functional clocks with the BIST engine selected (case analysis on the macro BIST enables), so every macro's BIST port is timed at 115 MHz

A BIST run starts from ``BIST_CONTROL``. ``mbist`` first holds fetch and ``order_unit`` until the pipeline holds no memory operation, the store buffer is empty and no fill is in flight. It then switches all 13 macros to their BIST ports and runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) over 512 rows at once, with rows beyond a macro's depth suppressed. That takes 5,120 core cycles (45 us). The valid-bit sweep follows, and then the hold is released, so the program resumes with empty caches.

Power modes and clock gating
----------------------------

Each unit group has its own root clock gate, a wrapper around ``sg13g2_slgcp_1`` whose test enable is ``test_mode``. The gates sit at the root, so their enables are registered one cycle ahead in ``clock_control`` on the ungated clock, with each enable register placed beside its gate. The CPU's 31 registers (``x1`` to ``x31``) have a root gate each as well, because a register is written at most once a cycle while its 32 clock pins and their tree would otherwise switch every cycle. Those enables are not registered ahead, and their budget is given under Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Units
     - Enabled when
   * - ``u_gate_cpu``, ``u_gate_l1i``, ``u_gate_l1d``
     - ``cpu``, ``l1i``, ``l1d``
     - not ``cpu_sleep``, or ``cpu_wake``, or ``bist_busy``
   * - ``u_gate_l2``, ``u_gate_order``
     - ``l2``, ``order_unit``, ``store_buffer``
     - ``memory_busy``, or ``memory_request``, or ``bist_busy``
   * - ``u_gate_config``
     - ``config_regs``, ``event_counters``
     - any of the above, or ``spi_request_pending``
   * - ``u_gate_mbist``
     - ``mbist``
     - ``bist_busy`` or ``spi_request_pending``
   * - ``u_gate_bus``
     - ``bus_if``
     - its own registered busy state: queue not empty, read in flight or reset handling
   * - ``gen_register_gate[i].u_gate``
     - register ``xi`` of ``cpu_regfile``
     - the enable of ``u_gate_cpu``, and the writeback stage holds a valid instruction that writes ``xi``

``cpu_sleep`` is the signal that ``STATUS.SLEEPING`` shows (Interface, STATUS). ``cpu_wake`` is a pending, enabled interrupt, taken from the synchronized ``irq`` on the ungated clock. ``memory_busy`` means a store buffer entry or any fill or operation is outstanding. The SPI shift register and frame control stay on the ungated SPI root, because a gate opened by ``spi_cs_n`` would lose the first bit of a frame. A request sent to another unit is held until accepted, and a unit whose clock may be off never asserts ready from its state alone. ``memory_request`` is a refill request or a store held by an L1, so the memory side sleeps through a loop that runs from the L1s. Its ready signals toward the L1s are taken together with the enable of ``u_gate_order``, so a request is accepted only on an edge that the gate passes, and a request that finds the memory side asleep waits one cycle. ``mcycle`` and ``minstret`` stop while the CPU's clock is gated in WFI.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Power mode
     - What toggles
   * - Full load
     - Everything. Fetches and loads hit the L1s while stores stream through the L2 to memory.
   * - Partial load
     - A loop running from the L1s. The bus gate closes once the store buffer drains. The L2 and ordering unit stay clocked while the CPU is awake but enable no macro, and sequential fetches skip the L1I tag macro.
   * - Idle
     - WFI with the store buffer empty and no SPI frame. The three clocks toggle at their pads, but only the clock roots, synchronizers, the enable registers and the wake logic toggle inside.

Idle standard-cell power must be at most 15% of full-load standard-cell power, and partial-load power of cells and macros at most 60% of that of full load. Pad power is left out of both ratios.

Memories
--------

Every macro sits behind a wrapper that holds the kit's model for simulation, ties ``A_DLY`` high, registers the read data at the macro pins and compares BIST reads. Signal pins lie on the lower edge in Metal2, and the supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright in Metal4.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 20 22

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Organization
   * - ``u_l1i/u_way0``, ``u_way1``, ``u_l1d/u_way0``, ``u_way1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 4
     - 596.48 x 118.78
     - One way each. Row {index, word}, data [31:0], byte parity [35:32].
   * - ``u_l1i/u_tag``, ``u_l1d/u_tag``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2
     - 784.48 x 64.36
     - Row = index. Way 0 in [31:0], way 1 in [63:32], each {tag, valid, parity} in its low bits.
   * - ``u_l2/u_data0`` to ``u_data3``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
     - One way each. Row {index, double word}.
   * - ``u_l2/u_parity``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - 416.64 x 191.34
     - Same rows. Byte parity of way *w* in [8\ *w* + 7 : 8\ *w*].
   * - ``u_l2/u_tag0``, ``u_tag1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - 596.48 x 118.78
     - Ways 0 and 1, and ways 2 and 3. Row {0, index}, 24 bits a way: {tag, valid, parity}.

Unused macro bits are written as 0. Read clock-to-output at the slow corner (0.19 ns clock slew, 0.034 pF load) is 5.40 ns for the 256x48, 5.29 ns for the 64x64, 6.58 ns for the 512x64 and 6.55 ns for the 512x32.

Floorplan
---------

Macro area
~~~~~~~~~~

From the macro LEF sizes, six 256x48 (70,850 um² each), two 64x64 (50,489 um²), four 512x64 (150,102 um²) and one 512x32 (79,720 um²) give 1,206,207 um², or 1.206 mm².

Core side
~~~~~~~~~

Utilization counts cells and macros over the core area. The cell area is an estimate until synthesis: about 5,400 scan flip-flops at 63.5 um² (``sg13g2_sdfrbpq_1``) and about 25,600 other cells at about 10 um² give 0.60 mm², and 0.65 mm² is taken to allow for clock and hold buffers. At 53% the core is (1.206 + 0.65) / 0.53 = 3.50 mm², a square of about 1,870 um, and cell areas of 0.60 and 0.70 mm² would give 1,846 and 1,896 um. The floorplan takes the cell area of the scan netlist and rounds the side to a multiple of 30.24 um, which holds whole sites and whole rows. In run P6 this gave a core side of 1,874.88 um and a placed utilization of 53.3%, with 669,004 um² of cells after placement repair.

Die side
~~~~~~~~

The south, east and north edges each carry 25 pads of 80 um, which with two 180 um corner cells make a pad ring 2,360 um wide. The die adds 140 um on each side for the 70 um bond pads and the seal ring (36 um wide in the kit's cell) with their clearances, so the die side is at least 2,640 um. The floorplan uses 2,700 um, which leaves 30 um more on each side for the core ring. The 16 west pads fill out their edge with pad fillers. The die is pad-limited. Inside the pad cells the core sees 2,060 um, which leaves a band of about 90 um on each side of the 1,875 um core for the core ring. With the ring band narrowed to 40 um, the core could grow to 1,980 um and hold up to 0.87 mm² of cells at 53% before the die must grow.

Placement
~~~~~~~~~

Macros are placed R0 (pins facing south) or MX (pins facing north) in rows, so that every pin edge faces a logic channel, with a 10 um placement keep-out around each macro. From north to south:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Band
     - Content
   * - North I/O band
     - Bus I/O registers beside their pads
   * - Row, R0
     - L2 data ways 0 and 1
   * - L2 channel
     - L2 data registers at the pins, way select, fill and store update datapath
   * - Row, MX
     - L2 data ways 2 and 3
   * - Row, R0, back to back with the row above
     - L2 parity and both L2 tag macros
   * - Middle channel
     - L2 tag compare and control, store buffer, ordering unit, request queue, ``mbist`` sequencer, clock spines and root gates
   * - Row, R0
     - L1I ways 0 and 1
   * - Fetch channel
     - F2 and F3 registers, L1I control
   * - Row, MX and R0
     - L1I tag (MX) back to back with the L1D tag (R0)
   * - Load channel
     - M1 and M2 registers, L1D control
   * - Row, MX
     - L1D ways 0 and 1
   * - South I/O band
     - Bus I/O registers beside their pads

The macro rows stack to 940 um of the 1,870 um core height, and the channels and I/O bands share the rest. The L2 rows are 1,570 to 1,610 um wide. The L1 rows, about 1,200 um wide, sit on the east and leave a west region about 670 um wide beside them for the CPU (register file, decode, ALU, CSRs), the SPI target and the registers, close to the west pads. The bus controller sits at the east end of the middle channel, next to the east pads. Signals route on Metal1 to Metal5.

Global placement offers the register file at most 70% of the sites in a region of 417 by 725 um at the west end of the L1 rows (``regfile_region``). Each of the file's 31 gated registers reaches flip-flops across the whole file, so its clock tree has about a dozen leaves there, and the tree stage adds leaf buffers and balancing cells among the flip-flops. Without the region, 50 um windows of the file reached 0.99 placed density after the tree stage (run S15). The limit for any 50 um window is 85%.

Spare cells
~~~~~~~~~~~

Spare cells allow a later change to be made in metal only. After global placement, groups of 12 cells are placed on a triangular grid over the standard-cell area, 240 um apart in a row and 208 um between rows, wherever a group fits clear of the macros, their keep-outs and blockages, so that no point of the rows lies more than 150 um in a straight line from a group's centre. Each group holds two inverters (``inv_1``, ``inv_2``), ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``mux2_1``, ``xor2_1``, ``buf_2`` and one reset flip-flop (``dfrbpq_1``), with two ``tielo`` and one ``tiehi`` cell that hold every input. The flip-flop's clock, data and reset are held low, so it stays in reset and never switches. Outputs are left open. The cells are named ``spare_<group>_<kind>`` and are fixed and marked do-not-touch, so repairs and legalization leave them in place. The grid gives 82 groups and 984 cells, 2.4% of the cell count and 1.8% of the cell area. At about 1% (a 400 um pitch) the farthest logic cell would lie 232 um from a group, so the pitch is set by the 150 um reach.

Power grid
----------

Metal1 rails are crossed by straps on Metal5, TopMetal1 and TopMetal2. Over each macro, Metal5 straps cross the macro's Metal4 supply pins (``VDDARRAY!`` joins VDD) in a macro grid. A core ring on TopMetal1 and TopMetal2 in the band between the core and the pads joins the ten core supply pads, and the pad ring carries IOVDD and IOVSS on its own. The ring holds a VDD and a VSS band on each of the two layers, each 10 um wide, 8 um outside the core and 5 um apart. The kit's recommended rule TM2.bR asks for 5 um of space beside a TopMetal2 line wider than 5 um over a parallel run above 50 um, and the bands are such lines along the whole core side. Sign-off's ``drc`` does not report this rule, so the own check ``make check-tm2-space`` measures it on the GDS, and ``make check-tm2-space-grid`` on the power grid's wires before routing, in CI.

The requirement limits the static drop to 2% of the supply per rail at 1.25 times full-load power. Static drop scales with current, so at full-load power the limit is 2% / 1.25 = 1.6%, which is 19.2 mV on VDD and 19.2 mV on VSS at 1.2 V. The sign-off run measures the drop at full-load power against 1.6%. Because the chip is one level, the whole 1.6% belongs to it.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% on-chip variation on cells and nets. Setup uncertainty is 3% of the period (0.261 ns on ``clk_core``, 0.6 ns on ``clk_bus``, 2.4 ns on ``clk_spi``) and hold uncertainty 50 ps. Figures below are from the kit's Liberty tables.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Budget at the slow corner
   * - L1 macro read
     - 8.695 − 0.261 − 5.40 × 1.05 = 2.76 ns from the data macro's clock edge for wire, capture setup and any lateness of the macro clock against its register (2.87 ns for the tag macro). The read is registered at the pins, and the check and align step takes the next cycle.
   * - L2 macro read
     - 8.695 − 0.261 − 6.58 × 1.05 = 1.52 ns (1.56 ns for the parity macro), so each data macro is registered at its pins and the way select works from registers.
   * - Macro inputs, setup
     - Address, data and mask setup is negative (−0.5 to −0.9 ns for clock and data slews of 0.1 to 0.2 ns). The control pins (``A_MEN``, ``A_WEN``, ``A_REN``) need 0.24 to 0.53 ns at those slews, and 0.97 ns at the table's extreme.
   * - Macro inputs, hold
     - At the same slews, address hold is 0.62 to 0.92 ns and data and mask hold 0.79 to 1.04 ns at the slow corner (0.24 to 0.39 ns at the fast corner), and up to 1.38 ns at the table's extreme. Against a register's shortest clock-to-output of 0.35 ns (0.15 ns fast) and 50 ps of uncertainty, about 0.7 ns (0.3 ns fast) must be added by clocking the macros early within the skew limit and by delay cells. The negative setup pays for both.
   * - Bus output
     - 12 ns from the ``clk_bus`` pin to the output pin, less 0.6 ns uncertainty, 3.5 ns insertion, 0.49 ns register, 4.43 ns for the 16 mA pad into 10.27 pF and 0.42 ns of derate, leaves 2.56 ns for the wire from register to pad. The I/O registers sit beside their pads.
   * - Bus output hold
     - The memory may sample 0 ns after the edge. The fastest clock-to-output is the register (0.18 ns) and the pad into 10 pF (1.5 ns), more than 1.5 ns even with no insertion, so there is no risk.
   * - Bus input setup
     - Data valid 10 ns after the edge leave 10 − 0.6 = 9.4 ns for the pad (at most 1.1 ns), wire and register setup, and the capture clock's insertion adds to it.
   * - Bus input hold
     - Data held 2 ns after the edge must reach the register after its clock. With 50 ps uncertainty, up to 50 ps of register hold and a 5% late derate on the capture clock, ``clk_bus`` insertion at the fast corner must stay below (2.0 − 0.05 − 0.05) / 1.05 = 1.81 ns, so the limit is 1.8 ns (the data pad's own 50 ps is kept as margin). Beyond it, delay cells go on all 39 inputs.
   * - SPI output
     - ``spi_miso`` is launched on the rising edge that follows the host's sampling edge and is sampled on the next one, a whole period later, so it has 80 − 36 − 2.4 = 41.6 ns. Insertion, register and pad take about 8.8 ns. The host's hold after its sampling edge is the chip's shortest clock-to-output, about 2 ns at the fast corner.
   * - SPI input
     - The host changes its outputs after the falling edge and takes up to 36 ns, which leaves 40 − 36 − 2.4 = 1.6 ns to the rising edge, plus the capture clock's insertion, for the input pad (up to 1.1 ns), the frame logic and register setup. The frame logic behind ``spi_cs_n`` takes about 3 ns, so the whole ``clk_spi`` tree is delayed at its root to an insertion of 3.1 ns at the slow corner. The 80 ns period leaves room for that on every other ``clk_spi`` path, because the crossings are bounded without clock latency and ``spi_miso`` keeps more than 30 ns of its 41.6 ns. Hold has 40 ns.
   * - Scan inputs
     - In ``shift`` the input delay on ``mem_dq[3:0]`` may be 0 ns against ``clk_core``, so those inputs need delay cells covering the ``clk_core`` insertion at the fast corner, about 1.6 ns. In ``func`` this costs about 4 ns of the 9.4 ns bus input budget.
   * - Root clock gate enable
     - The enable register sits beside its gate at the root, so the path from register to gate is short. Its inputs come from leaf registers with up to 3.5 ns of insertion, which leaves 8.695 − 0.261 − 3.5 − 0.45 − 0.3 = 4.2 ns for the enable logic.
   * - Register file gate enable
     - The enable is the CPU gate's enable register and a decode of the writeback stage's valid, write and ``rd`` registers, which are ``clock_cpu`` leaves. Against a gate clock pin that sees about 0.9 ns of insertion, the decode and the wire to the gate have 8.695 + 0.9 − 0.261 − 3.5 − 0.45 − 0.3 = 5.1 ns. The register keeps its own load enable, whose commit term arrives too late for a gate at the root, so the gate passes only edges on which the old design could load it.
   * - Clock tree
     - Insertion below 3.5 ns from the pad, skew below 0.6 ns, macro clock pins included

The 16 mA bidirectional pad's delay tables end at 10 pF, and with its own 0.27 pF each ``mem_dq`` pin sees 10.27 pF, 2.7% beyond them. The output-only 16 mA pads are tabulated to 15 pF. The pads' own maximum capacitance in the slow Liberty (2.10 pF for the output pad, 2.19 pF for the bidirectional pad) is below the board load for every bus pin, so the board load is held to the pads' tables rather than to that attribute.

Timing exceptions
-----------------

Paths between the three clocks are bounded by ``set_max_delay -ignore_clock_latency`` with their hold check removed, as the crossings section describes. The asynchronous reset pins and ``irq`` are bounded the same way.

One exception lies inside a clock. In ``func`` and ``bist`` the scan data pin (``SCD``) of every scan flip-flop has no hold check and only a 40 ns bound. The exception is safe for the following reason. The kit's scan flip-flops load ``SCD`` only when their scan enable (``SCE``) is 1. The flow connects every ``SCE`` pin to the ``scan_en`` pad, and both modes hold ``scan_en`` at 0 by case analysis, so no value on ``SCD`` reaches a register in those modes. The scan shift check shows, from the other side, that every ``SCE`` pin follows ``scan_en``: with ``scan_en`` high, every one of the 5,662 scan flip-flops shifts, and a flip-flop whose ``SCE`` is cut loses the pattern (its bad case). In ``shift`` the ``SCD`` paths are timed in full, hold included.

Sign-off level
--------------

The chip is signed off as one flat level. No unit is hardened on its own, so there are no partition timing views, and the sign-off timing is the flat timing of the whole die with every macro by its Liberty, in each mode at each corner.

RTL freeze
----------

The RTL is frozen at commit 219bd91. The bench covers 97.6% of its lines and 96.9% of its branches. A later change to the RTL must name, in its commit, the sign-off report line, review finding or failing test that calls for it. Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - called for by
   * - f671060
     - ``order_unit`` merges the fill byte mask with a shift, proved equivalent
     - the mutants check's base run, which failed ``bus_reset`` on the Yosys-read RTL because Verilator evaluates the written part-select with a negative start wrongly
   * - 776bcda
     - ``cpu_regfile`` clocks each register from a root gate of its own, opened by the writeback stage's ``rd``
     - the own power check on run S1, partial load at 61.6% of full load against 60%, with 12.5 mW of the register file's clock in both loads; reviewed as findings C1 to C3 of the Design review
   * - 3159d8f
     - ``l2`` checks the parity of each way's data and selects the registered way's result last, proved equivalent by ``make equiv``
     - the sign-off setup report of run G2, -0.340 ns from ``u_core.u_l2.d_way[1]`` to ``u_core.l2_response_parity_error[0]``, where the way select fanned out to 72 bits ahead of the check trees
   * - 133583a, merged at release 1.3
     - ``order_unit`` sends ``snoop_poison`` with the snoop of a read-modify-write whose read was uncorrectable. ``l1i`` then writes the word with its four byte parity bits inverted and marks a copy in its word buffer faulted, so a fetch of the word ends in an instruction access fault.
     - ``+test=rmw`` on release 1.0, which executed the merged word of a poisoned read-modify-write without a fault (run S12); the cases worked in the Design review, section Release 1.1 (E1 to E14), with E7 proved by ``make poison-proof``
   * - 4da5024, merged at release 1.3
     - ``l1i`` counts a snoop's tag hit in the fill way at a running refill's row as a miss, for the hit and the write way alike, and its word buffer takes no snoop update in the cycle that reloads it for a failed word
     - review findings E11 and E12 (Design review, section Release 1.2), shown by ``+test=rmw`` run l1i_race_victim and by the L1I block bench (``make l1i-race-case``, 33 failures on release 1.1)
   * - 1606359
     - ``l1d`` drives its store port from head registers of its own, loaded with the entry that heads the queue in the next cycle, with the ordering unit's pop as the last mux, proved equal at every port by ``make l1d-equiv``
     - the setup report after global route of run D0, -0.180 ns from ``u_core.u_l1d.queue_head`` to ``u_core.u_order.inval_line[19]``, where the head select fanned out through four buffers to about 60 mux selects ahead of the ordering unit (18 of the 20 worst core paths started there); -0.413 ns to ``u_core.u_l2.b_data[38]`` in run S14
   * - 1606359
     - ``cpu`` decodes from head registers of its instruction queue, loaded with the entry that heads the queue in the next cycle, instead of a select by ``queue_head``, shown equal at every port by ``make cpu-lockstep``
     - the setup report after global route of run D0, -0.110 ns from ``u_core.u_cpu.queue_head[0]`` to ``x_select_rs2[2]``; -0.189 ns to ``x_rs1_value[27]`` after detailed route in run S14
   * - 1606359
     - ``cpu`` writes an instruction queue entry on every fetch in F3, so only the pointers wait for the L1I hit (``make cpu-lockstep``)
     - the setup report after the tree stage of run D0, +0.008 ns from ``u_core.u_l1i.f3_address[20]`` to ``u_core.u_cpu.queue_instruction[2][22]`` through 132 entry enables; -0.065 ns in run S14
   * - 1606359
     - ``cpu`` bypasses operands through an AND-OR of four registered one-hot selects, the register read included, so no select is decoded in execute (``make cpu-lockstep``)
     - the setup report after the tree stage of run D0, +0.014 ns from ``u_core.u_cpu.x_select_rs1[1]`` to ``f1_pc[17]``; -0.083 ns to ``m1_result[7]`` after placement
   * - 3cb68ad
     - ``l1d`` holds the read registers of its tag and data wrappers, and keeps the read behind them pending, while its pipeline does not advance
     - ``held_access`` (``+test=store_merge``): a store held in M2 behind a full store port missed on the tags that the access behind it had read, and left the L1D copy stale
   * - ca6e672, de54ca9
     - ``l1d`` and ``l1i`` report an ``INJECT`` NEXT injection as taken with the tag write of a refill that installs its line, not when the refill is requested
     - ``inject_kept`` (``+test=parity``): a refill that met an uncorrectable word cleared L1D_NEXT and L1I_NEXT
   * - 6b9ae98
     - ``l1i`` drops a faulted word buffer entry once its fault has gone to the CPU
     - ``fetch_retry`` (``+test=rmw``): a fetch retried after one transient uncorrectable fill faulted again on every retry
   * - 9b55ab4
     - ``l1i`` acknowledges a snoop that reads the tags in its first cycle and holds fetches until it has compared and written; a poisoned snoop is acknowledged at its end
     - ``store_stream`` (``+test=isa``): 1.4891 bus cycles per store in a stream of word stores with L1D load hits among them
   * - a44c35c
     - ``order_unit`` serves a second parity error on one refill by one uncached word read, and the L1 that asked switches its refill to the uncached kind, so nothing is installed
     - ``l2_sticky_refill`` (``+test=parity``): with ``L2_STICKY`` the second error was served by a line read that the L1D installed
   * - fb0d7d7
     - ``order_unit`` gives its states grouped codes, so that the hold, commit and queue decodes of the store path are compares of three or four top bits, and accepts a store on ``snoop_accept`` from ``l1i``, which does not wait for the store's commit decode (``make order-equiv``)
     - the sign-off setup report of run S19, -0.678 ns from ``u_core.u_order.state[1]`` through the commit decode and the L1I snoop handshake to ``u_core.snoop_address[2]``, a head register of the L1D store port
   * - 4c2f0f5
     - ``l1i`` compares the word buffer's address with the snoop's and with the held snoop address in parallel, and the quick-miss decision selects the result, proved equivalent by ``make equiv``
     - the ECO round's input in the first build of fb0d7d7 (run S20), -0.421 ns from the L1D store port's head register ``u_core.store_full`` through the store commit and the quick-miss select of the compared address to ``u_core.u_l1i.buffer_data[4]``; sign-off of S20 missed by 0.008 ns on the same path
   * - f3abd5c, 63922d5
     - ``l1i`` takes every snoop into a queue of two entries and accepts a store while an entry is free, holds only fetches of a line with a snoop queued or under way, and acknowledges a poisoned snoop from a register in the cycle after it is done. ``cpu`` reports ``fetch_settled``, and ``l1i`` raises a refill request for a fetch miss only then and drops one that the ordering unit has not taken when the pipeline flushes
     - ``store_stream_fetched`` and ``store_stream_fetched_loads`` (``+test=isa``): 1.4388 bus cycles per store on f50f761, 1.0000 after; the workload run read 1.0332 with the queue alone, because a refill for a fetch on the wrong path held the core
   * - 465bd26
     - ``l1i`` writes a snoop's word into an installed line again, starts the next snoop in the cycle of a word write, and holds only a fetch that reads the way written. ``cpu`` drives ``fetch_flush_front``, and a fetch miss whose retry cycle has a branch or trap flush asks for no refill
     - ``l1i_store_update`` (``+test=rmw``): a rewritten function's line was read from memory 8 times on 9e85a89; ``store_stream_shifted`` and ``store_stream_shifted_11`` (``+test=isa``): 1.0160 bus cycles per store on 9e85a89, 1.0000 after
   * - 0988948
     - ``l1i`` takes four snoops into its queue, and a fetch uses the way macros ahead of a snoop word write, which waits at most three cycles, or none with the queue full or with poison
     - ``store_stream_fetched_lines`` (``make stream-depth``, 16 store buffer entries): 1.1161 bus cycles per store on 2b99c45, 1.0000 after
   * - 6d8342d, e8cb88a
     - ``l1i`` masks a snoop hit on the victim's row only once the refill has claimed that row (the ordering unit has taken the request, or a store to the refill's own line has written into the row), and drops a victim word write that waited into the claim; a flush drops a refill request in every snoop state except where a snoop may write a word of the refill's own line
     - ``l1i_dropped_refill`` (``+test=rmw``): after ``FENCE.I`` a function in the victim's way returned 0xFA for 0x25B on 40a7370 at 8 and at 16 entries; ``store_stream_cold_exit`` (``+test=isa``): on 40a7370 the wrong-path line after the loop was filled during the stream; the L1I block bench (``make l1i-race``): 480 failures on 40a7370's ``l1i``

Releases 1.1 and 1.2 carried the changes of 133583a and 4da5024 as patches on a copy of release 1.0's RTL and bench, applied to routed databases as ECOs. Release 1.3 builds from RTL that holds both, byte for byte the patched copy of release 1.2, and its bench is that copy's bench.

Store buffer depth
------------------

An entry is freed only after its write cycle has completed on the pins, so each slot goes round a loop through both domains before it can carry another store. Counting from the ``clk_bus`` edge that loads the slot's write into the output registers:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Least (ns)
     - Most (ns)
   * - The memory samples the write at the next edge, and the retire pointer moves
     - 20
     - 20
   * - Two-stage synchronizer into ``clk_core``, then the next store is written into the slot
     - 17.4
     - 26.1
   * - Two-stage synchronizer into ``clk_bus``, then the slot is loaded into the output registers
     - 40
     - 60
   * - Round trip
     - 77.4
     - 106.1

To write a store in every bus cycle, the buffer must hold as many stores as the bus can write during one round trip: 106.1 / 20 = 5.3, so at least six entries, since the depth must be even. With four entries a slot can be reused only every 77 to 106 ns, about 1.15 bus cycles per store. The default of eight entries gives 160 ns against the 106 ns round trip, which leaves 54 ns (2.7 bus cycles) for the core's uneven store rate. Depths up to 16 are allowed, and store-burst depth follows the setting.

Gaps in the core's stores drain the buffer, and it refills only because stores are accepted faster than the bus writes them. ``order_unit`` accepts a word store in the cycle after the one before whenever the L2, the store buffer and the L1I snoop queue all take it. The L1I takes a snoop whenever one of its four queue entries is free. A snoop of the 16-byte line of the last snoop ends in the cycle it leaves the queue when it misses, and is ready to write its word in the next cycle when it hits. The first snoop of another line reads the tags and compares in three cycles and is ready to write in a fourth, so the four snoops of a line are ready within seven cycles, against the 9.2 core cycles in which the bus writes four stores. A word write waits while a fetch reads its way, at most three cycles each, and the four queue entries absorb the stores that arrive meanwhile. The buffer then refills in every stretch in which the core issues stores faster than one every 2.3 core cycles, and an entry drained in a gap is restored as long as the core's average rate stays above that of the bus. At one store in 20 ns or slower it would never be restored, and every later gap would cost bus cycles at any depth. A pause between two stores longer than the 54 ns of slack above, while the buffer is full, leaves the bus without writes for the rest of the pause, and those bus cycles are never made up. The 1.01 figure of section Names therefore holds only for streams without such pauses, which at 16 entries may last up to 214 ns.

Each L1I way is one single-port macro of one word per row, so a fetch from a way and a word write into it take one cycle each. A stream of word stores to lines that the L1I holds in the way of the running code can keep the bus rate only while the fetches and word writes of that way take fewer than 2.3 core cycles a store. A loop that fetches more than about 1.3 instructions a store, and whose code shares its way with every stored line, exceeds that, and its stores then run slower than one a bus cycle.

The depth is set to 8. At 6 entries the workload run of the bench measures 1.1328 bus cycles per store, because loads, fetch misses and the uneven store rate eat into the margin that the round trip leaves, while at 8 it measures 1.0078. The design synthesizes to 31,482 logic cells at 8 entries (41,334 with buffers and ties), about 500 cells over the planned 31,000, and 6 entries would save about 250 of them. Both results are recorded in the run records (Store buffer depth).
