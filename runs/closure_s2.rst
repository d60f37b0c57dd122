Closure run S2
==============

S2 is ``make signoff THREADS=8`` in a clean clone of main, started at commit b4c7468. Flow
faults stopped it five times. Each was fixed in a commit of its own, the same checkout was moved
to that commit, and make was run again. A stage reruns only when the content of its inputs
changes, so the stages before each fault were kept, and every later stage ran from the commit
named below. No fix touched synthesis, scan, the floorplan, the grid, placement or the clock
tree, whose results are those of b4c7468.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - stopped at
     - fault and fix
   * - 1
     - b4c7468, moved to 9574357 during global route
     - global route, after setup repair
     - removing 23 chained rebuffer cells crashed the global-route estimate of the merged nets
       (signal 11); d337a95 leaves the chains to the ECO at this stage
   * - 2
     - d337a95
     - global route, killed after 25 minutes
     - the incremental global route of the repaired nets spent over 25 minutes in maze routing
       (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental`` in a stack taken
       with gdb); 4f2edc8 routes the repaired design globally in full
   * - 3
     - 4f2edc8, moved to a859ac0 during detailed route
     - ``func`` ECO, killed in the first router pass
     - kept wires clashed with new and moved cells, 461,115 violations; 7c32da6 and b073b85
       route every signal net again after the repair
   * - 4
     - 7c32da6
     - ``func`` ECO, killed at its extraction
     - superseded by b073b85 before it reached the router
   * - 5
     - b073b85
     - ``shift`` ECO, in its first antenna round
     - the ``func`` ECO ended, and the ``shift`` round placed 121 hold buffers and routed every
       net clean, but its global route had left one gcell over capacity (21 tracks of 20 at
       2,052 um, 885 um, allowed by ``-allow_congestion``), and after ``repair_antennas`` added
       60 diodes the detailed router refused the guides (``DRT-0352``, input route guides are
       congested). Not fixed in this session.

The ``shift`` round's failure left no final database, so ``make signoff`` reached neither its
GDS nor ``signoff run``. The figures below come from the flow's own reports, and from
``signoff run --only timing`` and the own checks on a final database made from the ``func``
ECO's output (``make final`` with that input), each named. Hold in ``shift`` is therefore the
figure before the ``shift`` round.

The ``shift`` round was started once more by hand on the ``func`` ECO's database, with the
ECO's global route given more room on Metal2 and Metal3 (adjustments of 0.5 and 0.4 in place of
0.65 and 0.5) and without ``-allow_congestion``. Its global route then ended without overflow,
and the detailed router went from 19,931 violations after its first pass to 5,235 after its
second, where the trial was stopped unfinished. The committed ECO keeps the settings that
failed.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS slow / fast (ns)
     - note
   * - synthesis
     -
     -
     -
     - 40,947 cells, 5,570 flops; 582,327 um² of cells
   * - placement
     - -2.26
     - -179.2
     -
     - ideal clocks, the worst on ``spi_cs_n`` before the ``clk_spi`` root delay; 54%
       utilization, 56 lockup latches for the 37 register clock nets of chain 0
   * - clock tree
     - -0.036
     - -0.04
     - 0 / 0
     - 1,806 balancing cells, 3 cells of ``clk_spi`` root delay, 299 hold buffers; 57%
   * - shift hold repair
     -
     -
     - 0 / 0 in ``shift``
     - 38 hold buffers, from -2.21 / -1.08 ns
   * - global route, repaired
     - -0.71
     - -56.5
     - 0 / -0.01
     - 205 endpoints; -3.44 ns before the repair
   * - detailed route, extracted
     - -1.65
     - -296.5
     - -0.13 / -0.28
     - 539 endpoints; router and antenna clean after three rounds
   * - after the ``func`` ECO, extracted
     - -0.82
     - -74.1
     - 0 / -0.18
     - 342 endpoints; 2,145 clock balancing cells, 90 repair buffers, 209 cells resized, 61%

The step from global route to the extraction is still 0.94 ns, against 1.26 ns in S1.

Sign-off timing after the ``func`` ECO
--------------------------------------

``signoff run --only timing`` on the final database made from the ``func`` ECO's output
(``make final`` with that input, sign-off's own extraction), before the ``shift`` round:

.. list-table::
   :header-rows: 1

   * - item
     - S1
     - S2 after the ``func`` ECO
   * - setup, slow, ``func`` and ``bist``
     - -1.45 ns, 586 endpoints, TNS -280.7 ns
     - -0.82 ns, 342 endpoints, TNS -74.1 ns
   * - hold, ``func`` and ``bist``
     - met
     - -0.06 ns typical (13 endpoints), -0.17 ns fast (53)
   * - hold, ``shift``
     - -3.16 / -2.19 / -1.59 ns
     - -0.62 / -0.58 / -0.51 ns (12, 34 and 104 endpoints), before the ``shift`` round
   * - clock pin slew, typical
     - 368 ps on 11 pins
     - 299 ps on 6 pins
   * - slew on SRAM inputs, slow
     - 96 pins, worst 3.21 ns
     - 54 pins, worst 1.67 ns on L1I data inputs
   * - capacitance, slow
     - 75 pins
     - 43 pins: the 39 ``mem_dq`` pads (R11) and 4 others

::

   slack setup/func/slow_1p08V_125C fail -0.82296 ns (at least 0), u_core.u_l1i.f3_address[18]$_DFF_PN0_/Q
       to u_core.fetch_retry_address[6]$_DFFE_PN0P_/D; 342 of 13280 endpoints miss, by 74.07 ns in all
   slack hold/func/fast_1p32V_m40C fail -0.17466 ns (at least 0), u_core.bist_clear$_DFFE_PN1P_/Q
       to u_core.u_l1d.u_tag.bist_fail$_SDFFE_PP0P_/D; 53 of 7675 endpoints miss, by 4.333 ns in all
   clocks slew/func/typ_1p20V_25C fail 299.17 ps (at most 150), u_core.u_l2.data_read2[43]$_DFFE_PP_/CLK;
       6 of 5626 pins over

Clock tree
----------

The own clock check on the same database:

::

     clock      sinks   min ns   max ns  mean ns  skew ns         macros ns  pad ns
     clk_core    5026    3.368    4.251    3.611    0.884 13 at 3.4145..4.2511  0.4418
     clk_bus      517    2.631    3.038    2.770    0.407              none  0.5176
     clk_spi       96    2.699    2.718    2.709    0.019              none  0.4982

``clk_core`` fails both limits, at the L1I macros' clock pins (4.25 ns against 3.5 ns, skew
0.88 ns against 0.6 ns). Their path runs through the L1I root gate (0.98 ns), a root buffer
that drives 566 fF beside the gate (its wire crosses to the L1I rows), a level at 0.80 ns, and a
balancing chain of a delay cell and a buf_16 that the clock tree stage added when the estimate
showed those pins early. On extracted wires they are the latest sinks of ``clk_core``, so the
ECO's balancing then padded 2,145 cells toward them. The fix belongs in the tree: the root
buffers of the gated trees must not drive the whole distance from the gate, and the macro
clock pins must not be padded on the estimate alone.

The ``clk_spi`` tree reaches 2.71 ns of insertion on extracted wires against the 3.1 ns that
its root delay was sized for on estimates.

Metal fill
----------

The core fill of ``flow/gds.py`` was checked on S1's own routed layout, since S2's GDS was not
built. S1's final DEF was streamed again with the new GDS step (16 minutes; the kit's metal
fill after the core fill takes 8.5 of them) and judged with ``signoff run --only drc`` (69
minutes on 4 cores). The density deck, which had marked 27 windows of 800 um below 25% on
Metal2 to Metal5 in S1, and every other deck found nothing. The 1,139 ``Pad.fR`` markers where
a bond pad meets its I/O cell lie inside the kit's cells and are not counted, as in S1:

::

   FAIL  drc          3 of 4 items passed, 4168 s
           fail pending/rule/M*Fil.h: nothing fails under the pending row pyrite:drc:rule/M*Fil.h: remove the row
           note: not counted: 1139 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The only failing item was the pending row itself, which has been removed.

Power
-----

The own power check on the same database, at the typical corner with sign-off's extraction,
passes. The ECO's cell and net names began with a digit (``6_3_eco_clk_...``), which Verilator
cannot read in the written netlist, so the check ran on a copy of the database and of its three
SPEF files with those 4,290 names prefixed by ``eco_`` (the flow now names them from the mode):

::

   FIGURE full load, standard cells: 88.9878 mW
   FIGURE full load, cells and macros: 101.7765 mW
   FIGURE idle, standard cells: 1.6788 mW
   FIGURE partial load, cells and macros: 57.8261 mW
   RATIO idle over full load, standard cells: 1.9% (limit 15%)
   RATIO partial over full load, cells and macros: 56.8% (limit 60%)
   CHECK PASS power idle 1.9% of full (limit 15%), partial 56.8% of full (limit 60%), 6_final.v

.. list-table:: Full load by group (mW)
   :header-rows: 1

   * - group
     - S1
     - S2
   * - clock network
     - 42.71
     - 57.69
   * - sequential
     - 26.55
     - 21.97
   * - combinational
     - 8.82
     - 9.33
   * - macros
     - 12.79
     - 12.79
   * - standard cells
     - 78.08
     - 88.99

The register file's gates took about 4.6 mW of sequential power out of both loads, and the
delay cells made each balancing chain cheaper, but the ECO's 2,145 balancing cells (most of
them chains that end on a buf_16) raised the clock network by 15 mW. The ratio passes because
that rise falls on both loads while the gated register file saves in both; the absolute power
is higher than S1's, and the cause is the clock tree fault above.

IR map
------

``make ir-map`` on run S1's layout (S2's power table was not fed to it) scales each instance's
full-load power by 1.25 (113.6 mW, pads left out) and feeds each rail from its five pad pins:
VDD drops 0.87% (10.5 mV) at most, at 1,201.7 um, 944.5 um, and VSS rises 0.96% (11.5 mV), at
972.4 um, 850.1 um, both in the middle of the core between the L2 tag row and the L1I rows,
against 2%. The pictures are in the integration notes.

BIST on the final netlist
-------------------------

``make bist-netlist`` ran the bench's memory test on run S1's final netlist in the probe build
of commit 776bcda, from three random starts and from all ones. The simulation is zero-delay,
since Verilator ignores ``$sdf_annotate`` and Icarus Verilog 13 cannot read the bench, so it
checks the netlist's logic and not its timing. ``bist`` passed from every start, each BIST run
reading back 0x00000006 (done, pass). In ``bist_fault`` one cell of L1I way 0 (row 0x5A, bit 17)
is held at 0 during the March test, and BIST_STATUS read 0x00010002 (done, fail bit 16), then
0x00000006 in the clean run that follows. Two broken netlists were rejected: with the fail
flop beside L2 data 2 forced high every run ended in 0x01000002, and with the fail flop beside
L1I way 0 tied low the faulted run ended in a pass.

::

   BIST_STATUS 0x00010001 at 68648.1 ns
   BIST_STATUS 0x00010002 at 72728.1 ns
   BIST_STATUS 0x00000006 at 129848.1 ns
   BIST PASS bist (clean), 4 starts: BIST runs end with 0x00000006 (pass), 0x00000006 (pass), 0x00000006 (pass)
   BIST PASS bist_fault (faulted), 4 starts: the fault is reported, BIST runs end with 0x00010002 (fail, bit 16), 0x00000006 (pass)

Only one injected bit in one macro shows that a fault is detected; the supply-pin netlist was not
simulated, and S2's netlist was not run.
