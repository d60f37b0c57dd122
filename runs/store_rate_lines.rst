Release 1.3: word stores beside a loop of many L1I lines
========================================================

The fault
---------

A stream of word stores to lines that the L1I holds must keep one store a bus cycle while the
code runs from the L1I (Specification, section Names). Each L1I way is one single-port macro
of one word a row. On 2b99c45 a snoop word write held every fetch that read its way, and a
fetch whose way the L1I did not know yet read both ways. The L1I knows the ways of four lines,
so in a loop of more lines the first fetches of each line read both ways, and each of the four
word writes of a stored line could hold one of them. The first snoop of a line reads the tags
and is ready to write in its fourth cycle, and with two queue entries the stores that came in
the cycles between waited in W.

``store_stream_fetched_lines`` (Test plan) stores to the region of ``store_stream_fetched``
from a loop of 14 lines held in way 1, with a load of the L1D table before every fourth store
and the loaded words summed. The chip testbench was built with 8 and with 16 store buffer
entries (``make stream-depth``, ``STREAM_ENTRIES``). At 8 entries the loop's pauses at the end
of each turn are longer than the 54 ns that the figure allows, so only 16 entries are judged.

The mend
--------

Commit 0988948 gives fetches the way macros first. A word write waits while the fetch of that
cycle reads its way and goes in the next cycle in which no fetch does. After three cycles of
waiting, with the queue full, or with poison, it goes first and holds the fetch as before, so
that stores keep moving and a poisoned store is marked at once. A tag read starts in the cycle
of a word write only when that write cannot wait, so the tag port's choice does not depend on
the fetch's way, which comes late from the tag compare of F3. The snoop queue holds four
entries. The block bench gains ``streaming_burst``, with a fetch requested in every cycle
during the store bursts, and the three faults of the fetch hold are drawn again on the new
lines.

.. list-table:: Bus cycles per store, 200th to 1,948th write
   :header-rows: 1

   * - loop
     - entries
     - 2b99c45
     - 0988948
   * - store_stream_fetched_lines (14 lines, loaded words summed)
     - 16
     - 1.1161
     - 1.0000
   * - the same
     - 8
     - 1.1064
     - 1.0521
   * - the same loop without the summing adds (12 lines)
     - 16
     - 1.0000
     - 1.0000
   * - the same
     - 8
     - 1.0280
     - 1.0229
   * - isa run, five store streams
     - 8 and 16
     - 1.0000 each
     - 1.0000 each
   * - workload run
     - 8
     - 1.0049
     - 1.0049

The figures come from scratch builds of the chip testbench with the committed test, and the
16-entry figures of 0988948 from ``make stream-depth`` at d050347 (``CHECK PASS``). The
sign-off runs at 8 entries pass on 0988948, with the workload's figure unchanged. Without the
summing adds the loop met the figure at 16 entries on 2b99c45 as well. The 8-entry rows of the
two loops are listed to show the change, and are not judged against the figure.

The mend leaves one case that the macros cannot serve. When the code shares its way with every
stored line, each fetch and each word write of the stream takes one cycle of that way's macro,
so a loop that fetches more than about 1.3 instructions a store needs more than the 2.3 core
cycles that the bus takes for a store. No build or test has measured such a loop.

Run S32
-------

S32 is ``make gds views THREADS=8`` from an empty build folder in a worktree whose RTL, flow
scripts and constraints equal those of 1776310; at 1776310 ``make gds views`` in that folder
finds every stage's stamp up to date. Synthesis gave 43,748 cells, 1,084 more than S30, and
setup read -2.215 ns at placement, -0.753 ns after repair at global route and -0.823 ns at the
ECO round's input (160 endpoints), against -0.727 and -0.626 ns in S30.

The first pass stopped in the ECO round. Its legalization failed with every cell freed within
300 by 150 um, on one repair buffer, ``wire29626`` at (1441.92, 1693.44) um, in the 23 um
channel between the L2 tag macro 0 and the L2 data macros 2 and 3. Commit 1776310 then
legalizes once more within 1500 um, and the round ran again from its input: it added 180
cells, resized 164, moved 274 and removed 128, and read setup and hold met on its extraction.
The recheck buffered one SRAM output (``u_core.u_l1i.u_tag.u_macro/A_DOUT[33]``, 62.5 fF of
64 fF), added 6 cells and stayed within its 40 by 20 um window.

``signoff run signoff/pyrite.toml -j 10 --record`` and ``make own-checks`` with ``make
check-floorplan`` ran in S32's folder at 1776310, side by side. The sign-off run was stopped by the kernel's out-of-memory killer at 13:53,
during its bench build, while four scratch builds of the chip testbench ran beside it. Before
that it had reported 19 classes::

   OPEN  electrical   19 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       21 of 21 items passed
   PASS  macros       19 of 19 items passed
   OPEN  routing      5 of 6 items passed

Every other class that reported passed, and the two open ones are open only on the R11 row
and the top-layer tool row of ``signoff/pending``. The second run, ``signoff run -j 12
--record`` at 1776310 with nothing beside it but the end of the own checks, took 60 min and
ended in ``SIGNOFF OPEN pyrite (not signed off): 28 passed; open: routing, electrical``::

   PASS  lvs          27 of 27 items passed, 1913 s
   PASS  bench        17 of 17 items passed, 2362 s
   PASS  gatesim      24 of 24 items passed, 2649 s
   PASS  mutants      2 of 2 items passed, 2719 s
   PASS  drc          3 of 3 items passed, 3566 s
   PASS  faults       10 of 10 items passed, 12 s

Setup is met by +0.164 ns (func and bist, slow corner) and hold by +0.120 ns (shift, fast
corner). Bench reads 1.0049 bus cycles per store and 3 load hit cycles, mutants 26 of 30 and
19 of 20 in control, power 110.22 mW, of which the clock network 39.00 mW (S31 90.34 mW), and IR drop
0.53%. ``runs/signoff.csv`` holds the run's figures.

The own checks pass except power: scan (4 chains of 1469 to 1470 flops shift unchanged),
four-state reset, clocks (``clk_core`` 3.360 ns with 0.473 ns of skew, ``clk_bus`` 3.446 ns with
0.499 ns, at the slow corner), capacitance (the 39 ``mem_dq`` pads alone), signal layers
(53,965 nets on Metal1 to Metal5), TopMetal2 spacing (0 markers) and floorplan (no 50 um window
above 0.85 placed density). The power check fails::

   RATIO idle over full load, standard cells: 2.9% (limit 15%)
   RATIO partial over full load, cells and macros: 60.2% (limit 60%)

.. list-table:: Own power check, typical corner
   :header-rows: 1

   * - run
     - full load, cells
     - idle, cells
     - partial, cells and macros
     - partial over full
   * - S31
     - 62.698 mW
     - 1.976 mW
     - 39.170 of 75.681 mW
     - 51.8%
   * - S32
     - 90.422 mW
     - 2.659 mW
     - 62.181 of 103.356 mW
     - 60.2%

The clock network draws 38.9 mW of S32's 62.2 mW at partial load. The tree stage's branch
balance aimed at the 0.995 quantile of the ``clk_core`` arrivals, 2.989 ns (3.292 ns in S30),
and added no cell, while its leaf balance aims at the latest sink under the cap of 3.35 ns and
added 3,510 cells in four passes (97 in S30). The tree at the tree stage held 4,341 ``buf_16``
on clock nets, against 1,783 in S30, and 649 ``dlygate4sd1_1`` against 14. The two passes'
targets are not mended here, since a mend needs a new build from the tree stage, and that was
not run. ``make power-reports``, ``ir-map`` and ``bist-netlist`` were not run on S32.

At HEAD the ECO round's comment on the last legalization differs from 1776310's, so ``make``
there would run the ECO round and every later stage again; that rebuild was not run.
