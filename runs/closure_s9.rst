Closure runs S9 and S10
=======================

S8 left two SRAM BIST address inputs over their slew limit. Commit eb81656 gives each SRAM
input whose driver lies more than 200 um away a ``buf_4`` beside its pin, as trial T3 had
tried on S8's last ECO database. S9 is a whole run from a clean checkout of eb81656 with an
empty build folder. S10 is S9 taken through a sixth ECO round, whose setup and slew repair
resize cells in place.

Run S9
------

S9 is ``make gds views THREADS=8`` from a clean checkout of eb81656 (``/var/cache`` build
folder, eight threads). Every stage up to detailed routing gave S8's figures (detailed route,
extracted: -0.347 ns, TNS -4.733 ns, 54 endpoints; hold -0.176 ns at the fast corner).

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS before (ns)
     - setup WNS after (ns)
     - cells added, resized or moved
     - nets released
     - note
   * - first ``func`` (6_3_eco_1)
     - -0.347 (54 endpoints)
     - -0.175 (3 endpoints)
     - 1,703
     - 4,467
     - 26 balancing cells, 25 SRAM outputs and 427 SRAM inputs buffered at their pins; legal
       within 300 by 150 um, no unchanged cell moved
   * - first ``shift`` (6_4_eco_1)
     - 0.000 (``shift``; 44 hold endpoints)
     - 0.000
     - 926
     - 4,087
     - legal within 300 by 150 um
   * - second ``shift`` (6_4_eco)
     - 0.000 (``shift``)
     - 0.000
     - 17
     - 3,153
     - legal within 40 by 20 um
   * - second ``func`` (6_5_eco)
     - -0.184 (4 endpoints)
     - -0.010 (1 endpoint)
     - 271
     - 3,431
     - legal within 40 by 20 um; hold met at both corners

``signoff run --only timing,clocks,electrical`` on S9's final database read the same
-0.010 ns (``u_core.u_cpu.queue_head[0]`` to ``x_rs2_value[23]``, one endpoint in ``func`` and
``bist``). Hold was met at +0.149 ns, and no SRAM input was over its slew limit, so the new
rule closed S8's two BIST address slews. The last ``func`` round had repaired its four
endpoints to its 0.1 ns margin on estimates of the nets it changed; once routed, the operand
path ended 10 ps short. Its last stage is an ``o21ai_1`` driving 43 fF with a 0.67 ns edge.

A whole ``signoff run -j 8`` on S9's final database, not recorded, took 47 minutes (DRC
2,794 s, LVS 1,283 s) and ended in SIGNOFF FAIL with 27 classes passed. Slack failed on the
one endpoint above. Electrical failed because S8's slew row no longer matched anything
(sign-off asks for a row with nothing under it to be removed), besides the R11 row. Routing
was open on the top-layer row only. DRC was clean, LVS matched 27 of 27, and IR drop, power,
the bench, gate-level simulation, mutants and equivalence passed.

The sixth round
---------------

A sixth round, ``func`` on the fifth round's wires (6_6_eco), was added to catch what the fifth
round's route leaves within its margin. Two problems showed on S9's database:

- ``repair_timing`` stopped OpenROAD on signal 11 at its first move on the operand path, in
  the global router's database callback (``GlobalRouter::addDirtyNet``), once from a pin swap
  and, with pin swaps left out, once from a size-up. The same size changes made with
  ``dbInst swapMaster`` outside ``repair_timing`` ran clean. Without the extraction,
  ``repair_timing`` saw no violation and made no move, so that case shows nothing. With a global route made
  first in the same session, ``repair_timing`` stopped instead with RSZ-0074 (a global route
  that reached one of five pins). The cause inside OpenROAD was not found.
- Once the round resized cells in place (below), its route of the macro pin nets took L1I
  way 0's ``A_BIST_WEN`` from within its limit to 0.5962 ns against 0.5952 ns, while setup
  came out at +0.107 ns.

The round (``flow/eco_last.tcl``) therefore repairs by resizing in place, on the extracted wires
that every unchanged net keeps:

- Each SRAM input above 85% of its slow-corner Liberty slew limit gets the next drive strength
  of its driver, as long as the pin's slew falls and neither the worst setup slack (down to the
  round's margin) nor the worst hold slack (down to 50 ps) falls.
- On each path within the 0.1 ns setup margin, each cell gets the next drive strength, kept only
  where the path's slack rises by more than 1 ps and neither worst setup nor worst hold falls.
  Registers, clock gates, clock nets, pads and macros are left alone.
- Hold repair runs only if hold is violated, since each of ``repair_timing``'s moves may stop
  the same way.

On S9's fifth-round database the setup part took the worst slack from -0.010 to +0.095 ns in
two seconds with eight cells. On the first S10 route the SRAM part took ``A_BIST_WEN`` from
0.596 to 0.392 ns with seven drivers.

Run S10
-------

S10 is S9's build, copied with its stamps into a second clean checkout, taken on through the
sixth round at af910e6 with eight threads (``make gds views THREADS=8``). The round's first
version (090d807, setup resizing only, run at seven threads) had ended with the ``A_BIST_WEN``
slew above; af910e6 ran the round again from 6_5_eco and replaced its result. Since no input of the
stages up to 6_5_eco changed from eb81656, make kept S9's checkpoints for them, and only
6_6_eco, the final stage, the GDS and the views ran. The pending rows were then written from
``signoff run --only timing,clocks,electrical`` on its final database (f19147c), and
``make signoff THREADS=8 SIGNOFF_CORES=11 SIGNOFF_ARGS=--record`` ran the whole sign-off on it;
make found every stage up to date.

::

   6_6_eco before: setup violating endpoints 1, hold violating endpoints 0
   6_6_eco: setup repaired by resizing in place: 2 of 2 larger cells kept
   6_6_eco: setup repaired by resizing in place: 0 of 0 larger cells kept
   6_6_eco: SRAM input drivers resized in place: 8 of 8 larger cells kept
   6_6_eco: setup repaired by resizing in place: 6 of 7 larger cells kept
   6_6_eco: hold repair left out, worst hold slack 0.235 ns
   6_6_eco: legalization with cells within 0 um unlocked, limit 300 150 um: legal
   6_6_eco: 0 unchanged cells moved, the farthest by 0.00 um
   6_6_eco: 18 cells added, resized or moved
   6_6_eco: wires of 3157 nets released
   6_6_eco_after slow setup wns 0.000 tns 0.000
   6_6_eco_after fast hold wns 0.000 tns 0.000

The three ``repair_timing -setup`` calls of the round (the first repair, the repair after
removing chained rebuffers, and the repair to the 0.1 ns margin) each ran the resizing in place;
the SRAM inputs are resized ahead of the margin repair.

``signoff run --only timing,clocks,electrical`` on S10's final database read setup +0.107 ns
and hold +0.149 ns, with no SRAM input over its slew limit, and found nothing under S8's slew
row; that row was removed. The whole sign-off run ended in SIGNOFF OPEN, recorded in
``runs/signoff.csv``:

::

   OPEN  electrical   19 of 28 items passed, 92 s
   PASS  slack        57 of 57 items passed, 97 s
   OPEN  routing      5 of 6 items passed, 679 s
   PASS  lvs          27 of 27 items passed, 951 s
   PASS  drc          3 of 3 items passed, 2414 s
   SIGNOFF OPEN pyrite (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical is open on the 39 ``mem_dq`` pad loads of review finding R11 only, and routing on
the top-layer item only, whose ``tool:`` row gives the bond pad ports as its cause. These are the
two misses that may stand. The own checks passed: scan shift through all four chains of 1,392
to 1,393 flops, four-state reset, clock insertion and skew, power ratios and signal layers, and
so did the floorplan check.

.. list-table::
   :header-rows: 1

   * - item
     - S8
     - S9 (not recorded)
     - S10
   * - setup in ``func`` and ``bist``, slow corner
     - +0.069 ns
     - -0.010 ns, 1 endpoint
     - +0.107 ns
   * - hold, every mode and corner
     - +0.140 ns
     - +0.149 ns
     - +0.149 ns
   * - SRAM input slew, slow
     - 2 pins over
     - met
     - met
   * - capacitance, slow
     - 39 ``mem_dq`` pads (R11)
     - 39 ``mem_dq`` pads (R11)
     - 39 ``mem_dq`` pads (R11)
   * - ``clk_core`` insertion and skew, slow (own check)
     - 3.468 ns, 0.481 ns
     - not run
     - 3.467 ns, 0.474 ns (fast 1.736 ns, 0.405 ns); check passes
   * - ``clk_bus`` and ``clk_spi``, slow (own check)
     - 3.233 ns, 0.382 ns; 2.86 ns, 0.13 ns
     - not run
     - 3.247 ns, 0.399 ns; 2.861 ns, 0.133 ns
   * - cell area, wire length
     - 903,415 um², 4.174 m
     -
     - 909,040 um², 4.187 m
   * - power at the sign-off workload
     - 97.1 mW
     - 
     - 97.2 mW
   * - DRC, LVS, antennas
     - clean, 27 of 27, clean
     - clean, 27 of 27, clean
     - clean, 27 of 27, clean

S10's flow is not exactly a clean run of one commit: its stages up to 6_5_eco ran at eb81656
and the sixth round at af910e6, in a build folder copied from S9's. Every input of the earlier
stages is the same in both commits, so a clean checkout of f19147c at eight threads rebuilds
them as they are; that has not been run.


``signoff run --release`` on S10's final database at 5753cf7, in which no pending row counts,
gave:

::

   FAIL  electrical   19 of 28 items passed, 109 s
   FAIL  routing      5 of 6 items passed, 795 s
   PASS  lvs          27 of 27 items passed, 1473 s
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL pyrite (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults

Its ten failing items are the nine ``mem_dq`` capacitance items of R11 (three modes at three
corners) and the top-layer item on the 73 bond pad ports. No release was made and no commit is
tagged, since S10 is not a clean run of one commit.

Hand-off figures of S10
-----------------------

``make bist-netlist``, ``make power-reports`` and ``make ir-map`` ran in S10's checkout on its
final netlist and layout, with sign-off's typical extraction of that run.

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

::

   RATIO idle over full load, standard cells: 2.7% (limit 15%)
   RATIO partial over full load, cells and macros: 56.5% (limit 60%)
   IR VDD: worst drop 0.87% (10.5 mV), within the 2.0% limit, at FILLER_114_2123/VDD on Metal1 at (1432.3, 846.7) um, fed from 5 pad pins
   IR VSS: worst drop 0.90% (10.8 mV), within the 2.0% limit, at clkbuf_4_7_0_u_core.clock_l1d_regs/VSS on Metal1 at (1406.2, 1031.5) um, fed from 5 pad pins
   BIST PASS bist (clean), 4 starts: BIST runs end with 0x00000006 (pass), 0x00000006 (pass), 0x00000006 (pass)
   BIST PASS bist_fault (faulted), 4 starts: the fault is reported, BIST runs end with 0x00010002 (fail, bit 16), 0x00000006 (pass)

The BIST run is zero-delay, since Verilator ignores SDF; the at-speed timing of the bist mode
is sign-off's timing in that mode (met, +0.107 ns at the slow corner). The worst drop of both
rails lies in the middle of the core around the L1I rows, farthest from the supply pads, as in
S8.
