Release 1.2: ECO run S13
========================

Release 1.2 is an all-layer ECO on release 1.1's routed database. It closes review findings E11
and E12 in the L1I (Design review, section Release 1.2). The word buffer takes no snoop update
in the cycle in which a failed refill reloads it, and while a cached refill runs, a snoop's tag
hit in the fill way at the refill's row counts as a miss, for the write way too. S13 is a clean
checkout beside the project folder with an empty build folder. ``make gds views`` and ``make
eco1-views`` built releases 1.0 and 1.1 in it from commit c15c12a, whose files for those stages
equal commit 4da5024's. The checkout then moved to 4da5024, and ``make signoff-eco2 THREADS=8
SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` found every stage of 1.0 and 1.1 up to date and ran
the ECO of 1.2, its views and the sign-off. So each stage of the chain ran once, from committed
files, which no earlier run had done for the ECO releases. Release 1.0 reached its views in 1 h
8 min and 1.1 its views 13 min later, on 8 threads, and ``make signoff-eco2`` reached the
sign-off verdict 53 min after it started: 4 min for the ECO stage, 10 min for the views and 39
min for the sign-off run, DRC 2,239 s of it.

The faults on release 1.1
-------------------------

The bench runs of release 1.2 were run on release 1.1's RTL with the patched bench, in a
development build of the same bench files (Verilator, unoptimized). ``+test=rmw`` fails in
l1i_race_victim, in seven of its twelve variants: those whose snoop starts three cycles or less
before the refill's first fill word (landing cycles from a probe in a development build), with
21 failures of the memory model's write checks besides. From the first:

::

   BENCH FAIL: 828967.1 ns: l1i_race_victim 2 (CLLLDS): line N's word at 0x00d288 executed the word stored to its victim 0x03de88 (a6 = 371), expected N's own word (a6 = 91)
   BENCH FAIL: memory model at 828967.1 ns: memory word 0xff805 (byte 0x3fe014) is 0x0300000173, expected 0x430000005b

l1i_race_buffer and rmw_refill_first pass on both releases. The store of l1i_race_buffer cannot
be brought into the failed refill's ``STATE_TAG`` cycle from the pins: the refill reads memory,
at most seven instructions are in flight behind the miss, and the store's snoop comes at least
31 cycles before the first fill word. E11 is made by the block bench of the L1I (``make
eco2-unit-case``), which reports 11 failures on release 1.1, E11 among them, and none on
release 1.2:

::

   e11_buffer
     FAIL  failed word after the snoop in STATE_TAG: 0x00315 gives 0xbad00011 (hit 1), expected a fault
   e12_victim
     FAIL  new line after the refill: 0x00316 gives 0xbad01202 (hit 1 fault 0), memory holds 0x10000316
   ...
   duplicate_tag
     FAIL  new line: 0x00315 gives 0xbad01501 (hit 1 fault 0), memory holds 0x10000315
   RESULT 11 failures

The derived change
------------------

The netlist edit (``eco/eco2.tcl``) was written by hand from the patched RTL, on the nets of
release 1.1's final netlist, and ``equiv`` proves it against the patched RTL's synthesis.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - function
   * - ``eco2_buffer_hold_fault``
     - ``sg13g2_or2_1``
     - forces ``_33222_``, the snoop's address mismatch for ``buffer_fault`` and ``buffer_written``, high in the reload cycle (``_20942_``, ``buffer_reload``)
   * - ``eco2_buffer_hold_data``
     - ``sg13g2_or2_1``
     - forces ``_21006_`` (``~(buffer_valid | uncached_active)``) high at pin B of ``_58788_`` in the reload cycle, which turns off the snoop's update of ``buffer_data`` and release 1.1's poisoned fault through ``_21088_``
   * - ``eco2_victim_low``, ``eco2_victim_high``
     - ``sg13g2_nor3_1``, ``sg13g2_nor2_1``
     - row bits 4 to 6 and 8 to 9 of ``snoop_hold_address`` equal ``retry_address``, from the fill hit's own compares
   * - ``eco2_victim``
     - ``sg13g2_and4_1``
     - ``snoop_victim_row``: the above, bit 7 equal and ``refill_active`` (``_05444_``)
   * - ``eco2_victim_select0``
     - ``sg13g2_nor2b_1``
     - ``snoop_victim_row`` with ``fill_way`` 0
   * - ``eco2_snoop_mask0``
     - ``sg13g2_or2_1``
     - ``~snoop_hit0`` or the way 0 victim, into the nand3 ``_42057_`` that gives ``snoop_hit``
   * - ``eco2_snoop_mask1``
     - ``sg13g2_a21o_1``
     - ``~snoop_hit1`` or the way 1 victim, into ``_42057_`` and into ``_39455_``, the way select of ``snoop_hold_way``

The first development run of the stage forced ``_21088_`` itself high at its driver. That put
an OR gate on the snoop address compare's path into ``buffer_data``, which had 0.124 ns of
slack in release 1.1, and the stage stopped on its own timing check with -0.084 ns at the slow
corner. The reload term now enters the same condition through ``_21006_``, which has 4 ns to
spare, and no cell of release 1.1 needed repair, so ``repair_timing`` did not run. The second
development run gave the same stage log as S13, line for line, and the same 21 nets.

The eight cells stand in fill sites of the L1I's logic, between 1,585 and 1,766 um in x and 922
and 960 um in y, each within 16 um of the centre of its pins. The close-up shows them outlined
in red (``make eco2-picture`` on S13's final database):

.. image:: ../doc/images/eco2_cells.png

.. image:: ../doc/images/layout_eco2.png

Frozen figures
--------------

``frozen`` keeps ports, placement, pins, pin order, outline and the clock tree of release
1.1's final database, and all six passed in S13. The goals were set from the derived change
and the development run before S13, and all nine passed:

.. list-table::
   :header-rows: 1

   * - figure
     - S13
   * - cells added
     - 8 (and 11 fill cells; 8 fill cells removed, which ``frozen`` does not count)
   * - cells moved, removed, resized
     - 0, 0, 0
   * - nets rerouted
     - 29: the 21 nets that the edit creates or changes and 8 neighbours that the detailed router moved for spacing (``_09327_``, ``_23206_``, ``clkpad_net36604``, ``net30362``, ``net32013``, ``net32022``, ``net32768`` and ``buffer_address[19]``)

One of the neighbours, ``clkpad_net36604``, is a clock net. Its cells, places and sinks are
unchanged, as ``frozen`` shows, and the own clock check below passes.

Slack
-----

Worst slack (ns) in the sign-off timing of S13's release 1.1 (``signoff run
signoff/pyrite_eco1.toml --only parasitics,slack`` on the same build folder) and of release 1.2
(S13):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.1
     - setup, 1.2
     - hold, 1.1
     - hold, 1.2
   * - ``func`` and ``bist``
     - slow
     - +0.124
     - +0.123
     - +0.268
     - +0.268
   * - ``func`` and ``bist``
     - typical
     - +0.678
     - +0.678
     - +0.251
     - +0.251
   * - ``func`` and ``bist``
     - fast
     - +1.013
     - +1.013
     - +0.117
     - +0.117
   * - ``shift``
     - slow
     - +2.268
     - +2.268
     - +0.344
     - +0.344
   * - ``shift``
     - typical
     - +2.917
     - +2.917
     - +0.229
     - +0.229
   * - ``shift``
     - fast
     - +3.304
     - +3.304
     - +0.117
     - +0.117

The worst setup path of both is the snoop address compare into ``buffer_data[14]``, which the
first development run had slowed; the worst hold is release 1.1's path from ``sub_poison`` to
way 0's ``A_DIN[33]``. The new cells' own paths have 0.9 ns of setup slack or more at the slow
corner and 0.45 ns of hold at the fast corner in the stage's own measurement.

S13's rebuild of releases 1.0 and 1.1 does not repeat S11 and S12 exactly. Its release 1.0
reads +0.127 ns of setup and +0.140 ns of hold (``--only parasitics,slack``), against S11's
+0.107 and +0.149, and its release 1.1 reads +0.124 and +0.117, against S12's +0.105 and
+0.133. The flow's stages ran at the same thread count and from the same files, so the
difference lies in the machine, and its cause inside the tools was not found. Each figure above
is met.

The rest
--------

S13 ends in SIGNOFF OPEN with 29 classes passed, open only on the ``pyrite_eco2`` rows of R11
and the top-layer item, and ``lock`` passed, since the checkout lay beside the project folder.
``equiv`` proved the edit against the patched RTL's synthesis (6 of 6), and ``rtl`` against the
RTL (6 of 6). DRC was clean (2,239 s), LVS 27 of 27, bench 17 of 17, gate-level runs 24 of 24,
coverage 97.6% of lines and 96.9% of branches, mutants 26 of 30 and 17 of 20 in control
(survivors 11, 13, 15 and 28, and in control 93, 97 and 108, none in ``l1i``), and the seven
planted mutants of the changed lines (``faults``) were all caught by the L1I block bench.
``--record`` wrote the ``pyrite_eco2`` rows of ``runs/signoff.csv``.

The own checks did not finish in that run. Scan shift, the four-state check and the clock
check passed, but the power check's Verilator build of the patched bench was still compiling
one file after 25 minutes: the bench's test sequence is a single C++ coroutine of about 40 MB,
and g++ compiled it for over 20 minutes at -Os and at -O1 alike in trials, where the sign-off
bench compiles it unoptimized. The run was stopped there. Commit 5777db2 builds the own checks'
benches at -O0 (7 minutes, the same runs passing), changes nothing else, and the own checks,
the floorplan check, ``make power-reports``, ``make ir-map`` and ``make bist-netlist`` of
``make signoff-eco2`` were then run in the same checkout on release 1.2's netlist and layout,
with the sign-off run's parasitics. So the sign-off run is of commit 4da5024 and the own checks
of 5777db2, not one whole run of one commit. Their results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 4 chains of 1,392 to 1,393 flops
   * - four-state reset
     - pass, no control output unknown on the RTL and the synthesized netlist
   * - clock insertion and skew
     - pass, ``clk_core`` 3.462 ns and 0.460 ns of skew at the slow corner (S12: 3.467 and 0.474), 0.403 ns at the fast corner
   * - power ratios
     - pass, idle 2.7% and partial 56.5% of full load (71.10 mW of cells)
   * - signal layers
     - pass, every signal and clock wire on Metal1 to Metal5
   * - floorplan
     - pass, on release 1.0's placed database, which neither ECO changes
   * - ``make power-reports``
     - pass, idle 2.7% and partial 56.5% of full load
   * - ``make ir-map``
     - pass, VDD 0.87% (10.5 mV) and VSS 0.90% (10.8 mV) at 1.25 times full load
   * - ``make bist-netlist``
     - pass, the clean and the faulted BIST runs from four starts (zero-delay)


The ordering models ran on the landed patch (``make eco2-model`` in the S13 checkout, all pass, 10 min).
Verilator lint of the patched copy (``make eco2-lint``) gives the same six warnings as release
1.1, none in ``l1i``.

Not checked or open:

- E11 is not made from the pins: l1i_race_buffer passes on both releases, and only the block
  bench fails release 1.1 on it.
- l1i_race_victim reached snoop starts of seven to three cycles before the first fill word
  and the first fill word itself; one cycle before it and one to three cycles after were not
  reached by any variant. Where a variant lands depends on its code alignment, so a later
  change of the program layout can move the variants.
- rmw_refill_first passes on release 1.1 too, since its poisoned write arrives after the
  refill in every variant.
- The duplicate tag of review finding G6 is made only in the block bench, by writing the tag
  macro.
- E13 stays open.
- The sign-off run is of commit 4da5024 and the own checks of 5777db2, so no single run of one
  commit covers both.
- The seven planted mutants of ``faults`` are judged by the block bench only; no pin-level
  bench run was planted with them.
- S13's rebuild of releases 1.0 and 1.1 differs from S11 and S12, for a cause not found.

``signoff run signoff/pyrite_eco2.toml --release`` on S13's build folder failed on exactly the
two allowed rows, the nine ``electrical`` capacitance items of R11 and the routing check's
top-layer item, with 30 classes passed, ``record`` among them (23 min).
