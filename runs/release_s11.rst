Release run S11
===============

S11 is the release run: ``make signoff THREADS=8 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` from
a clean checkout of commit cb2f47b, with an empty build folder under ``/var/cache``. It is the
first whole run of one commit from the RTL to the sign-off verdict that ends in SIGNOFF OPEN on
the two misses the sign-off plan allows and nothing else. Its flow, eight threads throughout,
took 2 h 13 min to the views, and the sign-off run and the own checks 45 min more (2 h 58 min
in all).

The flow
--------

Every stage gave the figures of S9, the clean run of eb81656, up to the fifth ECO round, and
the sixth round gave those of S10:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS after (ns, slow)
     - cells added, resized or moved
     - nets released
     - legalization limit
   * - detailed route, extracted (6_2_droute)
     - -0.347 (TNS -4.733); fast hold -0.176
     -
     -
     -
   * - first ``func`` (6_3_eco_1)
     - -0.175
     - 1,703
     - 4,467
     - 300 by 150 um (14 cells failed at 40 by 20 um)
   * - first ``shift`` (6_4_eco_1)
     - 0.000 (44 hold endpoints before)
     - 926
     - 4,087
     - 300 by 150 um (11 cells failed at 40 by 20 um)
   * - second ``shift`` (6_4_eco)
     - 0.000
     - 17
     - 3,153
     - 40 by 20 um
   * - second ``func`` (6_5_eco)
     - -0.010 (1 endpoint)
     - 271
     - 3,431
     - 40 by 20 um
   * - sixth round, ``func`` (6_6_eco)
     - 0.000
     - 18
     - 3,157
     - 300 by 150 um (3 cells failed at 40 by 20 um)

No unchanged cell moved in any round, and the router's own count was 0 after each.

The sixth round, from the stage log::

   6_6_eco before: setup violating endpoints 1, hold violating endpoints 0
   6_6_eco: setup repaired by resizing in place: 2 of 2 larger cells kept
   6_6_eco: setup repaired by resizing in place: 0 of 0 larger cells kept
   6_6_eco: SRAM input drivers resized in place: 8 of 8 larger cells kept
   6_6_eco: setup repaired by resizing in place: 6 of 7 larger cells kept
   6_6_eco: hold repair left out, worst hold slack 0.235 ns
   6_6_eco: 18 cells added, resized or moved
   6_6_eco: wires of 3157 nets released

Sign-off
--------

::

   OPEN  electrical   19 of 28 items passed, 125 s
   PASS  slack        57 of 57 items passed, 132 s
   OPEN  routing      5 of 6 items passed, 515 s
   PASS  ir           2 of 2 items passed, 638 s
   PASS  lvs          27 of 27 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 2402 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pyrite (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
   own checks: CHECK PASS own-checks passed: scan xprop clocks power layers
   floorplan: floorplan check: all passed

Electrical is open on the nine ``mem_dq`` capacitance items of review finding R11 (three modes
at three corners, 39 pad pins each), and routing on the top-layer item, whose ``tool:`` row
gives the 73 bond pad ports as its cause. The other 27 classes passed, among them slack, DRC
(every deck), LVS (27 of 27), antennas, IR drop, power, the bench, gate-level simulation,
mutants and equivalence. The two rows of ``signoff/pending`` were written from S10's figures;
S11 fails on exactly the items under them, so the file was left as it was.

``runs/signoff.csv``, written again by S11's ``--record``, is byte for byte the file that S10
had written, and ``make picture`` gave pixel-identical placement and layout pictures, so S11
repeats S10 in every recorded figure. The own checks read:

::

   CHECK PASS scan 4 chains of 1392 to 1393 flops shift unchanged (5570 flops, 6_final.v)
   CHECK PASS xprop no control output unknown after the resets, on the rtl and netlist 1_synth.v
   CHECK PASS clocks insertion under 3.5 ns and skew under 0.6 ns for all three clocks at the slow and fast corners (6_final.odb, extracted parasitics)
   CHECK PASS power idle 2.7% of full (limit 15%), partial 56.5% of full (limit 60%), 6_final.v
   CHECK PASS layers the wires of 49916 signal and clock nets lie on Metal1 to Metal5 (6_final.odb)

.. list-table::
   :header-rows: 1

   * - clock (own check)
     - sinks
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - ``clk_core``
     - 5,027
     - 3.467
     - 0.474
     - 1.736
     - 0.405
   * - ``clk_bus``
     - 517
     - 3.247
     - 0.399
     - 1.510
     - 0.290
   * - ``clk_spi``
     - 97
     - 2.861
     - 0.133
     - 1.197
     - 0.064

Worst slack in each mode and corner, the least of the paths in sign-off's timing reports (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func`` and ``bist``
     - +0.107
     - +0.804
     - +1.109
     - +0.273
     - +0.386
     - +0.235
   * - ``shift``
     - +2.268
     - +2.917
     - +3.304
     - +0.345
     - +0.230
     - +0.149

Worst setup path, ``func`` at the slow corner (excerpt of sign-off's ``setup.rpt``; the clock
paths are cut to their last lines):

::

   Startpoint: u_core.u_cpu.queue_head[0]$_DFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_cpu.x_rs2_value[0]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Fanout       Cap      Slew     Delay      Time   Description
        8   39.1648    0.0407    0.1639    3.2714 ^ clkpad_57235031/X (sg13g2_buf_16)
                       0.0407    0.0022    3.2737 ^ u_core.u_cpu.queue_head[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
        6   29.9165    0.1205    0.4360    3.7097 v u_core.u_cpu.queue_head[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
        1   22.5016    0.5211    0.5624    5.2500 ^ _47892_/Y (sg13g2_a221oi_1)
        1   31.5807    0.6029    0.5998    8.4612 v _56440_/Y (sg13g2_nand4_1)
        1   24.2970    0.4792    0.4714   10.0171 v _56458_/Y (sg13g2_nand4_1)
        1    3.5859    0.1036    0.1435   11.1225 v _56464_/Y (sg13g2_nand3_1)
                       0.1036    0.0001   11.1226 v u_core.u_cpu.x_rs2_value[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                          11.1226   data arrival time
                       0.0417    0.0022   11.5975 ^ u_core.u_cpu.x_rs2_value[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2610   11.3365   clock uncertainty
                                 0.2561   11.5927   clock reconvergence pessimism
                                -0.3629   11.2298   library setup time
                                          11.2298   data required time
                                           0.1072   slack (MET)

The data path has 31 cells after the launching register, from the instruction queue head to the
execute stage's second operand register; the excerpt keeps the register, the three slowest cells
and the last one.

Worst hold path, ``shift`` at the fast corner:

::

   Startpoint: u_core.u_store_buffer.entry_array[2][22]$_DFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: mem_dq_out[22]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Fanout       Cap      Slew     Delay      Time   Description
                       0.0190    0.0006    1.3056 ^ u_core.u_store_buffer.entry_array[2][22]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
        3   11.6509    0.0429    0.1349    1.4405 ^ u_core.u_store_buffer.entry_array[2][22]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        1    6.1133    0.0241    0.0543    1.4949 v _35430_/Y (sg13g2_a221oi_1)
        2   12.2128    0.0414    0.0403    1.5352 ^ _35434_/Y (sg13g2_nand4_1)
        1   18.0643    0.0318    0.0628    1.5980 ^ wire37273/X (sg13g2_buf_2)
        1   27.0366    0.0429    0.0685    1.6665 ^ wire27844/X (sg13g2_buf_2)
        1   13.0826    0.0256    0.0615    1.7280 ^ wire27843/X (sg13g2_buf_2)
        1   15.8426    0.0284    0.0553    1.7833 ^ wire27842/X (sg13g2_buf_2)
        1   24.0113    0.0389    0.0643    1.8476 ^ wire27841/X (sg13g2_buf_2)
        1   24.1225    0.0393    0.0692    1.9169 ^ wire27840/X (sg13g2_buf_2)
        1    3.4478    0.0200    0.0627    1.9796 ^ _35624_/X (sg13g2_mux2_1)
                       0.0200    0.0001    1.9797 ^ mem_dq_out[22]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           1.9797   data arrival time
                       0.0142    0.0011    1.9431 ^ mem_dq_out[22]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.9931   clock uncertainty
                                -0.0617    1.9314   clock reconvergence pessimism
                                -0.1009    1.8305   library hold time
                                           1.8305   data required time
                                           0.1492   slack (MET)

The capture register of the ``mem_dq`` output sits on the bus clock's gated tree, 0.64 ns later
than the store buffer entry; six ``buf_2`` wire repeaters give 0.38 ns of the path's 0.67 ns.

Hand-off figures
----------------

``make power-reports``, ``make ir-map``, ``make bist-netlist`` and ``make picture`` ran in S11's
checkout on its final netlist and layout, with sign-off's typical extraction of the run. Their
logs are line for line those of S10 (``runs/closure_s9.rst``), apart from the build folder's
name:

::

   RATIO idle over full load, standard cells: 2.7% (limit 15%)
   RATIO partial over full load, cells and macros: 56.5% (limit 60%)
   IR VDD: worst drop 0.87% (10.5 mV), within the 2.0% limit, at FILLER_114_2123/VDD on Metal1 at (1432.3, 846.7) um, fed from 5 pad pins
   IR VSS: worst drop 0.90% (10.8 mV), within the 2.0% limit, at clkbuf_4_7_0_u_core.clock_l1d_regs/VSS on Metal1 at (1406.2, 1031.5) um, fed from 5 pad pins
   BIST PASS bist (clean), 4 starts: BIST runs end with 0x00000006 (pass), 0x00000006 (pass), 0x00000006 (pass)
   BIST PASS bist_fault (faulted), 4 starts: the fault is reported, BIST runs end with 0x00010002 (fail, bit 16), 0x00000006 (pass)

.. list-table::
   :header-rows: 1

   * - workload (typical corner)
     - total (mW)
     - standard cells (mW)
     - clock network (mW)
     - sequential (mW)
     - combinational (mW)
     - macros (mW)
     - pads (mW)
   * - full load (``+test=workload``)
     - 179.21
     - 71.11
     - 39.98
     - 21.93
     - 9.20
     - 12.79
     - 95.30
   * - idle (``+test=idle``)
     - 1.95
     - 1.92
     - 1.72
     - 0.19
     - 0.01
     - 0.00
     - 0.03
   * - partial (``+test=partial``)
     - 47.39
     - 43.37
     - 25.09
     - 13.23
     - 5.05
     - 3.99
     - 0.03

The BIST run is zero-delay, since Verilator ignores SDF; the at-speed timing of the ``bist``
mode is sign-off's (met, +0.107 ns at the slow corner).

The release check
-----------------

``signoff run --release -j 14`` in S11's checkout, on its final database and with
``runs/signoff.csv`` as S11 wrote it, counts no pending row. It took 24 minutes and gave:

::

   FAIL  electrical   19 of 28 items passed, 65 s
   FAIL  routing      5 of 6 items passed, 623 s
   PASS  lvs          27 of 27 items passed, 970 s
   PASS  drc          3 of 3 items passed, 1393 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL pyrite (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults

Its ten failing items are the nine ``mem_dq`` capacitance items of R11, 39 pins at 10.29 pF
(10.28 pF at the typical and fast corners) against 10 pF in each mode and corner, and the
top-layer item on the 73 bond pad ports; they are the items under the two rows of
``signoff/pending``, and nothing else fails. The record check finds every figure measured, listed in
``runs/signoff.csv`` and within its tolerance of the recorded value, and the goals check finds
the store cost, the load hit latency and the die area within their goals. The verdict lines are those of the release check on
S10.

Release 1.0 is commit cb2f47b, the commit that S11 ran, whose committed
``runs/signoff.csv`` is the record S11 wrote. The commits after it change only the README,
``doc/`` and ``runs/``. The GDS of S11 differs from S10's only in the date fields of its
library header and of its 361 structure headers; every other record is the same.
