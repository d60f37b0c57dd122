Detailed routing and ECO, runs F1 to F3
=======================================

F1 to F3 took the design from placement through detailed routing. Each decided a change to the
flow, and F2 went on through an ECO and the final stage so that the sign-off checks could be
read on a routed layout for the first time (run F2x).

F1: macro gaps and the first detailed route
-------------------------------------------

F1 placed the macros of each row 50 um apart, with the gaps kept free of cells, so that Metal2
and Metal4 cross the rows. Global routing then had no overflow, and the wire length fell from
5.09 m (G1) to 4.93 m. The tree was still unbalanced: ``-balance_levels`` of the tree builder
left clk_core arrivals between 0.93 and 3.65 ns, and the hold repair that followed put delay
cells into the reset tree (0.6 to 0.9 ns each), which made the reset path the worst setup path
after the tree (-0.77 ns).

Detailed routing converged to no violation in 7 minutes on 8 threads. ``check_antennas`` then
ran for 17 minutes and found 123 pin violations. Its time came from one net:

::

   [WARNING GRT-0281] Net scan_en_core has a large fanout of 5571 terminals.

``scan_en`` and ``test_mode`` are held by case analysis in the flow's constraints, so
``repair_design`` had never buffered them. F1 was stopped there.

F2: balanced leaves and the first sign-off reading
--------------------------------------------------

F2 moved the test clock muxes beside their pads, estimated and routed the clock on Metal4 and
Metal5, and padded every leaf net that arrives more than 0.25 ns before the latest sink of its
clock with a chain of buffers (2,484 buffers). It was routed without antenna repair. Extracted
with OpenRCX, the tree differed from its placement estimate by up to 0.4 ns in either
direction, so a leaf balanced on estimates could still be early or late:

.. list-table::
   :header-rows: 1

   * - slow corner, no derates
     - clk_core insertion (ns)
     - clk_core skew (ns)
     - clk_bus insertion (ns)
     - clk_spi insertion (ns)
   * - F2, tree estimate with the platform's wire figures
     - 3.53
     - 0.81
     - 3.64
     - 1.45
   * - F2, routed and extracted
     - 3.105
     - 0.682
     - 2.88
     - 1.22
   * - F2, after the ECO balancing on extracted wires
     - 3.103
     - 0.479
     - 2.88
     - 1.22

The ECO stage was therefore given the balancing as well, on extracted wires with a window of
0.45 ns, followed by timing repair and a full detailed route on the updated guides. A first
ECO that routed only the nets of changed cells stopped on wires left at moved cells:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(507.525, 319.83) end=(509.28, 321.72), layer Metal2 on net net6406

With every signal wire routed again, the ECO finished with no routing violation. Setup at the
slow corner went from -2.38 ns (427 endpoints) to -1.48 ns (96 endpoints), and hold was met.

F2x: sign-off checks on the routed F2
-------------------------------------

The final stage built the GDS of F2 (seal ring, fill, all densities in range, 9 minutes), and
``signoff run`` was read on it for every check but the bench, coverage, mutants, gate-level
simulation, DRC and LVS. Size, structure, placement, crossings, equivalence, grid, power, IR
drop, macros, corners, SDC, constrained and exceptions passed. What failed, and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - fix
   * - routing
     - 7,941 Metal2, 1,318 Metal3 and 337 Metal4 minimum-area markers
     - the ECO saved the database after ``extract_parasitics``, which drops the router's patches
     - the ECO saves before extraction
   * - routing
     - 73 nets above Metal5
     - each signal port's pin is its bond pad on TopMetal2
     - open, see signoff/pending
   * - electrical
     - 5,741 slew misses, worst 507 ns on ``SCE``
     - the unbuffered ``scan_en`` net of F1
     - buffered from run F3 on
   * - electrical
     - fanout 16 on the root buffers of ``clk_spi`` and ``clock_config``
     - the tree builder's root buffers of small trees ignore the kit's limit of 8
     - loads regrouped behind buffers of 8, in the tree and in the ECO
   * - electrical
     - ``mem_dq`` pad pins at 10.29 pF against tables that end at 10 pF
     - the pad's own 0.27 pF on top of the 10 pF board load (review finding R11)
     - open
   * - slack
     - setup -2.17 ns in ``func`` at the slow corner (661 endpoints)
     - gates with edges up to 2.1 ns left by repair at global route, on the kit's 2.5 ns limit
     - repair after the tree and at global route keeps the 0.75 ns limit of placement (F3)
   * - slack
     - hold -2.77 ns in ``shift`` at the slow corner (95 endpoints)
     - ``mem_dq[0]`` to the first flop of chain 0, and chain links across leaves; the flow
       repairs hold only in ``func``
     - open
   * - clocks
     - clock-pin slew 433 ps at the typical corner on 11 of 5,594 pins
     - leaf nets with long wires
     - open
   * - antenna
     - 143 nets over the ratio of 200, worst 290
     - F2 had no antenna repair
     - repair rounds after detailed routing (F3)

F3: the flow as committed
-------------------------

F3 buffered ``scan_en`` (one pad had driven all 5,571 flops) and kept the 0.75 ns edge limit
in every repair. At global route, setup was -0.14 ns on 30 endpoints (F2: -0.44 ns on 17) with
no overflow. Detailed routing again converged to no
violation, in 12 minutes, and ``check_antennas`` now took about a minute. Three rounds of
antenna repair took the violations from 133 nets to 11, 1 and 1. A first attempt at the repair
stopped in legalization, because fill was placed before routing:

::

   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

Fill now goes in after the last antenna round. On extracted wires, F3 read -1.25 ns of setup
(559 endpoints) and -0.10 ns of hold at the fast corner before its ECO.

Own checks on the routed F2
---------------------------

The project's own checks were run on F2 after its ECO, with the extracted parasitics. The
scan shift (four chains of 1,392 and 1,393 flops), the four-state reset simulation and the
clock check passed. The power check failed on the partial load:

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - macros (mW)
   * - full
     - 77.03
     - 12.79
   * - idle
     - 1.02
     - 0.003
   * - partial
     - 51.66
     - 3.99

Idle is 1.3% of full load (limit 15%), and partial load, cells and macros, is 62.0% (limit
60%). At placement, with ideal clocks, the same check read 53.1%. The clock network now takes
41.8 mW of the full load, and most of it keeps running in the partial load: about 1,000 tree
buffers and 3,160 balancing buffers, mostly ``sg13g2_buf_4`` in chains, each switching at
115 MHz. Fewer and slower delay elements per chain would cut that share, and is the next step.
