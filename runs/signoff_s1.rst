Whole sign-off run S1
=====================

S1 is ``make signoff THREADS=8`` from a clean checkout of 5d0eb21. It rebuilt the design from
the RTL to GDS and views in 1 hour 11 minutes, ran ``signoff run signoff/pyrite.toml`` in every
mode (``func``, ``shift``, ``bist``) at every corner (slow, typical, fast) in 46 minutes, and
then the own checks in 9 minutes. The verdict was SIGNOFF FAIL, with 23 checks passing:

::

   SIGNOFF FAIL pyrite (not signed off): 23 passed; failed: mutants, routing, drc, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The design at S1 has 41,146 cells after synthesis and 817,760 um² of cells after routing
(fill, decaps and taps left out) with the 13 SRAMs in a core of 1,874.88 um square, 54%
utilized at placement and 58% once routed, on a die of 2,700 um square. Signal wire is
4.12 m.

Passing checks
--------------

Lock, design, size, placement, structure (24 listed lockup latches), antenna (after two
repair rounds in the ECO), crossings (16 items), equivalence and RTL match (with ``scan_en``
and the scan mux selects held at 0), bench (16 of 16 on the RTL), gate-level simulation (22 of
22 on the synthesized and the final netlist, from three random starts and from all ones),
coverage, parasitics, corners, grid, macros, power, IR drop, SDC, constrained, exceptions,
LVS (27 of 27) and goals. The power check reads 102.2 mW on the workload, pads included.

Failing checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 22 28

   * - check
     - figure
     - class
     - cause and state
   * - mutants
     - the base run of ``bus_reset`` fails on the Yosys-read RTL
     - tool behaviour met by the RTL
     - a part-select with a negative start, which Verilator evaluates wrongly. Fixed in the RTL
       since (proved equivalent); 24 of 30 mutants are then caught, which stays open
   * - slack
     - setup -1.45 ns at the slow corner in ``func`` and ``bist``, 586 endpoints, TNS -280.7 ns
     - timing closure
     - worst from the L1I fetch address to the CPU instruction queue; global route read -0.49
       ns, the extracted wires 1.26 ns, and the ECO recovered 0.28 ns
   * - slack
     - hold in ``shift``: -3.16 ns slow, -2.19 ns typical, -1.59 ns fast, 97 to 138 endpoints
     - flow
     - hold was repaired in ``func`` only; a repair in ``shift`` after the tree was added since
   * - clocks
     - clock-pin slew 368 ps at the typical corner on 11 of 5,594 pins, limit 150 ps
     - clock tree
     - leaves whose balancing chain ends on a buf_4; chains end on a buf_16 since
   * - electrical
     - slew: 96 pins at the slow corner, worst 3.21 ns on the L2 data macros' BIST write enable
       (limit 0.595 ns)
     - electrical
     - SRAM inputs with tight Liberty limits, driven by X1 repeaters; no repair follows the
       ECO's full reroute
   * - electrical
     - capacitance: 75 pins at the slow corner, the 39 ``mem_dq`` pad pins at 10.29 pF (tables
       to 10 pF) and 32 SRAM data outputs
     - electrical, review finding R11
     - the board load on the pads; the antenna diodes beside the loads of the SRAM outputs
   * - routing
     - top layer: 73 nets above Metal5
     - tool
     - the check counts port pins, and each signal port is its bond pad on TopMetal2. The own
       layer check finds every signal and clock wire on Metal1 to Metal5
   * - drc
     - 27 coverage windows of 800 um below 25% on Metal2 to Metal5 (M2Fil.h 9, M3Fil.h 6,
       M4Fil.h 6, M5Fil.h 6), worst Metal2 21.3%
     - fill
     - the metal fill meets every global density but not the local windows over the CPU region
   * - record
     - runs/signoff.csv has no row
     - project
     - no run has been recorded; the first passing run will be

The DRC deck found no other marker in the GDS. It left 1,139 markers inside the kit's pad and
bond pad cells uncounted, where a bond pad meets its I/O cell.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: four chains of 1,392 and 1,393 flops return the pattern unchanged on 6_final.v
   * - four-state reset
     - pass: no control output unknown after the resets, on the RTL and the synthesized netlist
   * - clock insertion and skew
     - pass: slow corner insertion 3.22 ns (clk_core), 3.35 ns (clk_bus), 1.26 ns (clk_spi);
       skew 0.562, 0.499 and 0.009 ns; fast corner skew 0.487, 0.406 and 0.010 ns
   * - power ratios
     - fail: idle 1.4% of full load (limit 15%), partial load 61.6% (limit 60%)
   * - floorplan and scan plan
     - pass, on the placed database
   * - signal layers
     - pass, run after S1 on its final database: 47,834 routed nets on Metal1 to Metal5

The power check reads, on the final netlist with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - macros (mW)
   * - full
     - 78.08
     - 12.79
   * - idle
     - 1.06
     - 0.003
   * - partial
     - 52.00
     - 3.99

The clock network takes 42.7 mW of the full load's cells, and most of it keeps switching in
the partial load, which is why the ratio stands above the 53.1% read at placement with ideal
clocks.

Since S1
--------

Four fixes followed S1 and have not yet been through a whole run: the RTL change for the
mutants' base run, the hold repair in ``shift`` after the tree (on run F3's tree it repaired
120 endpoints, -2.66 ns slow and -1.34 ns fast, with 167 buffers), the tester's hold of
``mem_dq[38:4]`` in ``shift``, and balancing chains that end on a buf_16. The electrical misses,
setup, the fill windows and the partial-load power are the next work.
