Closure runs S7 and S8
======================

Run S6 left setup at -0.607 ns and ``clk_core`` at 4.63 ns of insertion with 1.43 ns of skew.
Both came mostly from its first ``func`` ECO round, which padded 846 of 884 clock leaves toward
the latest sink and added 2,911 cells, and from a legalization that let every cell move. S7 is
S6's routed design taken through the ECO of commit 9ba65ff, which changes both. S8 is a whole
run from a clean checkout.

Clock balance in the ECO
------------------------

The leaves used to be padded one by one toward the latest sink of their clock. On S6's routed
tree that sink was one of three L2 registers (``b_data[38]``, ``c_word[6]``, ``d_word[6]``,
3.70 to 3.72 ns), hung on a balancing buffer below the L2 tag row and fed from a leaf above the
data rows. The next sink was at 3.52 ns.

The balance now works on the whole tree, with arrivals read without derates as the insertion
and skew limits read them:

- The target is the 99.5th percentile of the clock's sink arrivals, at most 3.45 ns, and the
  window reaches 0.45 ns below it.
- A sink more than 50 ps after the target moves to a leaf of the same gated branch within
  200 um that arrives at least 0.15 ns earlier and has room under the fanout limit of 8. Where
  no such leaf exists and the sink's own driver is a balancing buffer, that buffer is removed.
- From the root down, a net whose earliest sink is early gets one chain of delay cells among its
  loads, as long as its latest sink stays under the target. A whole gated branch is then delayed
  by one chain rather than by one chain on each of its leaves.

The chain sits among the net's loads rather than beside the driver. The old net keeps its
extracted wire, which ends at the loads, and the new net from the chain to the loads is short;
beside the driver, the new net's estimate would count that wire a second time.

Replayed on S6's routed design with its extraction (``6_3_eco_1_before``, slow corner, no
derates):

.. list-table::
   :header-rows: 1

   * - ``clk_core`` sinks
     - earliest (ns)
     - 1st percentile (ns)
     - median (ns)
     - 99th percentile (ns)
     - latest (ns)
     - cells added
   * - before
     - 2.647
     - 2.687
     - 2.906
     - 3.481
     - 3.716
     -
   * - leaf by leaf toward the latest sink (S6)
     -
     -
     -
     -
     -
     - 2,911
   * - whole tree below the 99.5th percentile
     - 3.003
     - 3.027
     - 3.126
     - 3.465
     - 3.496
     - 26 (three sinks moved, four buffers removed)

Legalization
------------

Resized register file flops and repair buffers found no free site within 300 by 150 um in every
round of S6, since the register file stands at about 98% utilization over 160 um, and the
fallback then let every cell move. The fallback now unlocks only the routed cells within 15 um,
and then 40 um, of the cells that failed, and tries the 300 by 150 um limit again. A failed
attempt keeps the cells it placed. Replayed on S6's second ``func`` round (259 changed cells),
41 unchanged cells moved instead of 292, and the round changed 300 cells instead of 551. On its
first round, with S6's balancing, 507 moved instead of 1,255. Unlocking neighbours within the
40 by 20 um limit first moved 617 cells, more than the free legalization.

Run S7
------

S7 is a clean clone of 9ba65ff whose stages up to detailed routing are S6's, since no input of
those stages changed after af5e56d. Its ECO rounds, measured on the flow's extraction at the
slow corner:

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS (ns)
     - setup TNS (ns)
     - violating endpoints
     - cells changed
     - nets released
     - note
   * - detailed route (S6)
     - -0.347
     - -4.73
     - 54
     -
     -
     - hold -0.176 ns at the fast corner
   * - first ``func``
     - -0.033
     - -0.09
     - 4
     - 1,253
     - 4,447
     - 26 balancing cells; legal within 300 by 150 um, no unchanged cell moved; two antenna
       rounds
   * - second ``func``
     - -0.044
     - -0.08
     - 5
     - 70
     - 3,016
     - one balancing cell; legal within 40 by 20 um
   * - first ``shift``
     - 0.000 (shift), -0.112 (``func``)
     - -0.20 (``func``)
     - 4 (``func``)
     - 898
     - 3,837
     - hold met in ``shift`` at both corners; ``func`` read on this round's extraction
       afterwards
   * - second ``shift``
     - 0.000 (shift)
     - 0.00
     - 0
     - 18
     - 2,961
     - no antenna round

The first shift round left ``func`` setup 68 ps worse than the second ``func`` round, on the
CPU operand paths from the instruction queue head to ``x_rs2_value``. Those paths run about
8 ns through the register file's read select, and the shift round's changes and the routes of
its released nets shift them by tens of picoseconds.

S7's whole sign-off run (``make signoff THREADS=8 SIGNOFF_CORES=6``, with pending rows written
from its timing check and not recorded) ended in SIGNOFF FAIL. Every class passed or stayed open
on its pending row except the record, whose figures still are S3's (setup, power, cell area and
wire length differ). The own checks all passed.

.. list-table::
   :header-rows: 1

   * - item
     - S6
     - S7
   * - setup in ``func`` and ``bist``, slow corner
     - -0.607 ns, 56 endpoints, TNS -11.81 ns
     - -0.113 ns, 3 endpoints, TNS -0.195 ns
   * - hold, every mode and corner
     - met (+0.097 ns)
     - met (+0.139 ns, ``shift`` at the fast corner)
   * - ``clk_core`` insertion and skew, slow (own check)
     - 4.63 ns, 1.43 ns
     - 3.464 ns, 0.456 ns (fast 1.734 ns, 0.405 ns); check passes
   * - SRAM input slew, slow
     - met
     - 5 pins, worst L2 data 0 ``A_BIST_ADDR[8]`` at 0.667 ns against 0.595 ns
   * - capacitance, slow
     - 40 pins
     - 40: the 39 ``mem_dq`` pads (R11) and L1D way 1 ``A_DOUT[12]`` at 69.4 fF against 64 fF
   * - DRC, LVS, antennas, IR drop
     - antennas clean; the run was stopped before DRC, LVS and IR
     - clean, 27 of 27, clean, 5.0 mV (0.42%)
   * - power at the sign-off workload
     - not reported
     - 97.1 mW, clock network 27.4 mW (S3 112.6 mW)
   * - partial and idle power (own check)
     - not run
     - 56.6% and 2.7% of full load (limits 60% and 15%)

Changes for S8
--------------

Three changes follow from S7's rounds, and S8 runs with them from a clean checkout:

- Each ``func`` round repairs setup to a margin of 0.1 ns (commit e83f65c), since the nets that
  a round changes lost 33 to 44 ps once routed.
- The rounds run ``func``, ``shift``, ``shift``, ``func`` (725942b). The clock is balanced in the
  first round only, and the last round repairs setup on the wires of the shift rounds without
  touching the tree on which shift hold was repaired.
- An SRAM output whose loads lie more than 200 um away gets a buffer beside its pin (dcbc4b2).
  S6's last round routed the net from L1D way 1's ``A_DOUT[12]`` to a repair buffer 262 um away
  again, and the pin ended at 70.3 fF against its 64 fF limit. On S6's final database 21
  outputs have loads that far.

Trial T2: a tree for each group of a gate's registers beyond an SRAM
--------------------------------------------------------------------

The L2 registers remain the latest sinks in S7 (``l2_response_data[35]`` at 3.46 ns), and the
balance pads the rest of ``clk_core`` up to them. A trial on S6's placement grouped each clock
gate's registers by the SRAMs that lie straight between them and the gate, and gave each group
a buffer beside the gate, so that the tree builder would grow a tree within each group's side
of the rows (14 groups: six of the L2, four of the L1D, two of the CPU, one of the L1I and one
of the bus). It did not reach routing:

- The builder skipped every net that held one of the new buffers, since they are cells of its
  own buffer list (CTS-0105: ``Net "u_core.clock_l2" already has clock buffer``). Marking the
  buffers as netlist cells let it build the trees.
- The builder then left the input of nine of the 14 buffers unconnected, and 870 registers had
  no clock. The buffers shared the gate's location, and with each legalized onto a site of its
  own first, every input was connected.
- The tree stage's legalization check then failed on two root buffers placed over group
  buffers (DPL-0005), since the group buffers were held in place without being counted as
  held boxes.

The trial was stopped there, as S7's clock passed the own check, and it is not in the flow.

Run S8
------

S8 is ``make gds views THREADS=8`` from a clean checkout of dcbc4b2 with an empty build folder.
Before its ECO began, the checkout moved to 725942b, whose commits change only ``flow/eco.tcl``,
``flow/flow.mk`` and ``flow/final.mk``, and make was started again so that it read the new order
of rounds. Every stage up to detailed routing gave the same figures as S6 (detailed route,
extracted: -0.347 ns, TNS -4.733 ns, 54 endpoints). The pending rows were then written from
``signoff run --only timing,clocks,electrical`` on its final database (b8092b3), and
``make signoff THREADS=8 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` ran the whole sign-off on it.

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS (ns)
     - setup TNS (ns)
     - violating endpoints
     - cells changed
     - nets released
     - note
   * - first ``func``
     - -0.035
     - -0.06
     - 2
     - 1,287
     - 4,467
     - 26 balancing cells, 25 SRAM outputs buffered at their pins; legal within 300 by 150 um,
       no unchanged cell moved; one antenna round
   * - first ``shift``
     - 0.000 (shift)
     - 0.00
     - 0
     - 924
     - 3,865
     - 43 hold endpoints in ``shift`` before it, none after
   * - second ``shift``
     - 0.000 (shift)
     - 0.00
     - 0
     - 22
     - 2,963
     -
   * - second ``func``
     - 0.000
     - 0.00
     - 0
     - 286
     - 3,242
     - ``func`` read -0.048 ns (3 endpoints) before it; legal within 40 by 20 um; hold met at
       both corners

The whole sign-off run ended in SIGNOFF OPEN, recorded in ``runs/signoff.csv``:

::

   PASS  slack        57 of 57 items passed, 167 s
   OPEN  electrical   10 of 28 items passed, 163 s
   OPEN  routing      5 of 6 items passed, 516 s
   PASS  lvs          27 of 27 items passed, 1510 s
   PASS  drc          3 of 3 items passed, 3100 s
   SIGNOFF OPEN pyrite (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - S7
     - S8
   * - setup in ``func`` and ``bist``, slow corner
     - -0.113 ns, 3 endpoints
     - met, worst +0.069 ns
   * - hold, every mode and corner
     - met (+0.139 ns)
     - met (+0.140 ns, ``shift`` at the fast corner)
   * - ``clk_core`` insertion and skew, slow (own check)
     - 3.464 ns, 0.456 ns
     - 3.468 ns, 0.481 ns (fast 1.735 ns, 0.404 ns); check passes
   * - SRAM input slew, slow
     - 5 pins
     - 2 pins: ``A_BIST_ADDR[7]`` of L1D way 0 at 0.667 ns and of L1I way 0 at 0.642 ns,
       against 0.595 ns
   * - capacitance, slow
     - 40 pins
     - 39: the ``mem_dq`` pads (R11)
   * - DRC, LVS, antennas, IR drop
     - clean, 27 of 27, clean, 5.0 mV
     - clean, 27 of 27, clean, 5.0 mV (0.42%)
   * - power at the sign-off workload
     - 97.1 mW
     - 97.1 mW, clock network 27.4 mW

The own checks passed (scan shift through all four chains, four-state reset, clock insertion and
skew, power ratios, signal layers), and so did the floorplan check.

The two slews are on BIST address nets, which run from the BIST controller to all 13 macros.
The last ``func`` round's repair brought every SRAM input under 90% of its limit on its own
estimates. Its route then released the nets to macro pins again, and these two came out 12% and
8% over the limit. In S7, whose last round was a ``shift`` round, five inputs were over. Both
pins hang on one net: a ``buf_8`` at (1,133, 1,189) um drives the L1I way 0 pin at
(1,268, 1,049) um, the L1D way 0 pin 460 um further south and a buffer at (1,616, 1,045) um, on
315 fF of extracted wire.

``signoff run --release`` on S8's final database, in which no pending row counts, gave:

::

   FAIL  electrical   10 of 28 items passed, 105 s
   FAIL  routing      5 of 6 items passed, 909 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL pyrite (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults

Its failing items are the three open rows: the two BIST address slews, the 39 ``mem_dq`` pad
loads (R11) and the top-layer item on the 73 bond pad ports. No release was made and the
commit is not tagged.

Trial T3: a buffer beside each SRAM input with a distant driver
----------------------------------------------------------------

The two slews call for the rule that S8 applied to SRAM outputs, mirrored on the inputs: an
input whose driver lies more than 200 um away gets a ``buf_4`` beside its pin. A trial ran one
more ``func`` round with that rule on S8's last ECO database (``6_5_eco``, eight threads):

::

   6_6_eco: 425 SRAM inputs buffered at their pins
   6_6_eco: legalization with cells within 0 um unlocked, limit 300 150 um: legal
   6_6_eco: 435 cells added, resized or moved
   6_6_eco: wires of 2970 nets released
   6_6_eco_after slow setup wns 0.000 tns 0.000
   6_6_eco_after fast hold wns 0.000 tns 0.000

On that round's extraction no SRAM pin is over its slew or load limit, setup and hold are met at
both corners, and utilization rose from 60.0% to 60.2%. The trial went no further than the
flow's extraction: no GDS, views or sign-off run were made from it. The rule is in the ECO since the
commit that records this trial, and no whole run has used it yet.

Hand-off figures of S8
----------------------

``make power-reports``, ``make ir-map`` and ``make bist-netlist`` ran in S8's clone on its final
netlist and layout, with sign-off's extraction of that run.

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
     - 178.98
     - 70.89
     - 39.97
     - 21.93
     - 8.98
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
     - 47.36
     - 43.34
     - 25.09
     - 13.23
     - 5.03
     - 3.99
     - 0.03

::

   RATIO idle over full load, standard cells: 2.7% (limit 15%)
   RATIO partial over full load, cells and macros: 56.6% (limit 60%)
   IR VDD: worst drop 0.87% (10.5 mV), within the 2.0% limit, at FILLER_114_2123/VDD on Metal1 at (1432.3, 846.7) um, fed from 5 pad pins
   IR VSS: worst drop 0.90% (10.8 mV), within the 2.0% limit, at clkbuf_4_7_0_u_core.clock_l1d_regs/VSS on Metal1 at (1406.2, 1031.5) um, fed from 5 pad pins
   BIST PASS bist (clean), 4 starts: BIST runs end with 0x00000006 (pass), 0x00000006 (pass), 0x00000006 (pass)
   BIST PASS bist_fault (faulted), 4 starts: the fault is reported, BIST runs end with 0x00010002 (fail, bit 16), 0x00000006 (pass)

The IR map scales every instance's full-load power by 1.25 (104.6 mW without pads) and feeds
each rail from its five supply pad pins. The worst drop of both rails lies in the middle of the
core around the L1I rows, farthest from the pads. The BIST run is zero-delay, since Verilator
ignores SDF. The at-speed timing of the bist mode is sign-off's timing in that mode (met,
+0.069 ns at the slow corner).
