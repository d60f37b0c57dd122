Release 1.3: dropped L1I refills, wrong-path refills and the clock tree's power (run S33)
========================================================================================

Run S33 builds the RTL of e8cb88a, which mends two faults of the L1I's dropped refill
requests, with a clock tree stage whose branch balance gives the early subtrees their delay
chains again. This record gives each fault, its mend and the layout.

A store to the victim of a dropped refill
-----------------------------------------

A fetch miss asks the ordering unit for a refill in ``STATE_REQUEST``, and a flush drops the
request until the unit takes it (Specification, CPU pipeline). On 40a7370 a snoop that hit the
victim's row in ``STATE_REQUEST`` compared as a miss, on the assumption that the refill would
replace the victim's tag. When the flush then dropped the request, the victim kept its line with
the old word, and a fetch after ``FENCE.I`` ran it. A poisoned store to the victim was lost in
the same way, so the victim kept a copy with good parity of a word that memory held poisoned.

Commit 6d8342d masks the victim's row only once the refill has claimed it: the ordering unit has
taken the request (``STATE_FILL`` and ``STATE_TAG``), or a store to the refill's own line has
written its word into the victim's row (``victim_claimed``). A store to the victim before that
compares as a hit and writes its word, poisoned or not. A snoop that compared as a victim hit
before the claim and still waits to write when the claim comes is dropped
(``snoop_write_lost``), so no word of the victim lands in a row that the fill has begun to
write (review finding E12).

A wrong-path refill that went out beside a snoop
-------------------------------------------------

On 40a7370 a flush dropped the request only while the snoop sequence was idle or waiting for its
tag read. A flush lasts one cycle, so a flush that met a snoop in its compare or write cycle left
the request standing, and the wrong-path line was read from memory behind the buffered stores.
Commit e8cb88a allows the drop in every snoop state except where a snoop may write a word of the
refill's own line into the victim's row: one that compares as a hit on that line
(``snoop_fill_hit``) or holds such a word (``snoop_hold_fill``).

With the drop, the workload run's window of 1024 stores from the 128th read 1.0166 bus cycles
per store. Its inner loop's branch ends a code line, and the fetch past it misses in the line of
the outer loop's count and branch at every turn. On 40a7370 one of those requests met a snoop
compare, went out, and brought the line into the caches at 54.4 us, before the window; with the
drop, every request falls, and that line is first read at the end of the first pass, inside the
window, as a fetch miss in every cache. The 1.01 figure covers the steady state of a stream with
fetches and loads hitting the L1s (Specification, section Names), which in the workload begins
once every line of its loop has run, so from e8cb88a the workload runs six passes and its window of 1024 stores starts 128 stores
into the second pass (the 384th store).

The clock tree's power
----------------------

S32's tree stage added 3,510 cells at its leaves. Its branch balance moved 8 to 10 late sinks in
each of its four passes, and every pass that moved a sink skipped the delay chains of the early
subtrees, so no chain went in at a gated branch, and the leaf balance padded every leaf more than
0.25 ns ahead of the latest. From 54822a3 late sinks move in the first two passes only
(``clock_rehang_passes``), and the leaf balance pads a leaf only up to a floor of the latest
arrival less ``clock_skew_window`` (4870785).

Tests
-----

The chip testbench was built at 8 and at 16 store buffer entries with the RTL of 40a7370 and of
e8cb88a and the bench of ab54d69, in scratch folders with ``scripts/stream_depth.py``.

.. list-table:: Chip testbench
   :header-rows: 1

   * - test
     - entries
     - 40a7370
     - e8cb88a
   * - l1i_dropped_refill, four leading stores
     - 8 and 16
     - variant 0: Y returns 0xFA for 0x25B; variants 1 and 2: X returns 0x69, variant 3: 0xCC, for 0x12F
     - all pass
   * - l1i_dropped_refill, 0 to 7 leading stores
     - 8
     - passes with none, fails with 1 to 7
     - passes with 0 to 7
   * - store_stream_cold_exit
     - 8
     - 1.0000 bus cycles per store; the line after the loop filled at bus cycle 9640, before the stream's last store at 11651
     - 1.0000; the line filled after the stream
   * - the same
     - 16
     - 1.0000; filled at bus cycle 9672
     - 1.0000; filled after the stream
   * - store_stream_cold_exit with the loop at 0x1070 to 0x10AC
     - 8
     - 1.0000 at all 16 placements
     -
   * - workload, window from the 128th store
     - 8
     - 1.0049 (S32's sign-off run, five passes)
     - 1.0166
   * - workload, window from the 384th store
     - 8
     - 1.0039
     - 1.0049

On 40a7370 the store stream's rate stays at 1.0000, because the one wrong-path refill that went
out fell before the 200th write, and the line then stayed in the L1I; the check on the line's
first fill is what tells the two RTLs apart. The L1I block bench (``make l1i-race``) reads 0
failures on e8cb88a and 480 on 40a7370's ``l1i`` (96 and 72 of them on poisoned stores to the
victim, 48 "the request was not dropped"); each of the ten fault patches fails it (2 to 575
failures), and release 1.1's ``l1i`` fails it with 892.

Run S33
-------

S33 is ``make gds views THREADS=8`` from an empty build folder in a worktree of e8cb88a, and
then again from the ECO round at 1858960 and from the first recheck at 9eb6bf3, in the same
folder. At 4458e66 ``make gds views`` in that folder finds every stage's stamp up to date.

.. list-table:: S33's stages, setup at the slow corner in ``func``
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 43,745 cells, 5,880 flops
   * - placement
     - 793 of 1,024 register file flops inside their region; setup -2.06 ns with ideal clocks (91 endpoints)
   * - tree
     - 203 cells at gated branches and 91 at leaves (S32: 0 and 3,510); setup and hold met after repair
   * - global route
     - no overflow; setup -4.463 ns before repair, -0.115 ns after (1 endpoint)
   * - detailed route
     - 0 violations
   * - ECO round, input
     - setup -0.291 ns (35 endpoints), hold -0.123 ns at the fast corner (S32: -0.823 ns)
   * - ECO round, output
     - 226 cells added, 141 resized, 42 moved, 137 removed, 734 nets routed again; setup -0.090 ns, fast hold -0.133 ns
   * - first recheck
     - 59 cells added; setup -0.152 ns on 4 endpoints, hold met
   * - second recheck
     - 47 rebuffer cells in series removed, 3 cells added; setup and hold met

The first pass (flow of e8cb88a) reached the views, and ``signoff run --only
corners,parasitics,slack,clocks,electrical`` failed on two items. Setup missed by 0.213 ns on
7 endpoints, all through the ECO round's hold delay cell on ``u_core.store_mask[1]`` (0.645 ns)
to ``u_core.store_data``, which the recheck had read as met on the round's wires. And the ECO
round's clock fanout split had given all 17 loads beyond the nearest seven of a 24-load clock
net to one copy of its driver, ``eco_clkfan_1``, against the limit of 8. Commit 1858960 gives
the far loads to copies in groups of eight and runs the recheck a second time on the first
one's routed wires (stage ``6_5_recheck``). In that second pass the second recheck's
``repair_timing`` strung 47 rebuffer cells after the driver of ``u_core.u_l2.b_way[0]`` and
read 0.000 ns on its estimates, and routing left that path at -1.355 ns. Commit 9eb6bf3 repairs
setup in the recheck through ``repair_setup``, which removes such chains and repairs again by
sizing alone, as the ECO round does. The third pass ran both rechecks, the final stage and the
views.

``signoff run signoff/pyrite.toml -j 12 --record`` at 4458e66 in S33's folder took 60 min and
ended in ``SIGNOFF OPEN pyrite (not signed off): 28 passed; open: routing, electrical``, open
only on the R11 row (the 39 ``mem_dq`` pad pins, 9 capacitance items) and the top-layer row of
``signoff/pending``::

   PASS  slack        57 of 57 items passed, 110 s
   PASS  lvs          27 of 27 items passed, 1599 s
   PASS  power        5 of 5 items passed, 1621 s
   PASS  bench        17 of 17 items passed, 2045 s
   PASS  gatesim      24 of 24 items passed, 2055 s
   PASS  ir           2 of 2 items passed, 2090 s
   PASS  mutants      2 of 2 items passed, 2190 s
   PASS  drc          3 of 3 items passed, 3347 s
   PASS  faults       10 of 10 items passed, 16 s

Setup is met by +0.063 ns (func and bist, slow corner) and hold by +0.120 ns. Bench reads
1.0049 bus cycles per store over the workload's window from the 384th store and 3 load hit
cycles; coverage 97.4% of lines and 97.0% of branches; mutants 26 of 30 and 19 of 20 in
control; power 93.52 mW; IR drop 0.37% (4.43 mV). ``runs/signoff.csv`` holds the run's figures.

``make own-checks`` and ``make check-floorplan`` ran in the same folder beside the sign-off run.
Scan (4 chains of 1470 flops shift unchanged), four-state reset, power, capacitance (the 39
``mem_dq`` pads alone), signal layers (50,048 nets on Metal1 to Metal5), TopMetal2 spacing (0
markers) and floorplan pass. The clock check fails::

   CHECK FAIL clocks slow clk_core: insertion 3.569 ns at u_core.u_l1i.queue_data[123]$_DFFE_PN0P_/CLK,
   limit 3.5 ns; slow clk_core: skew 0.651 ns, limit 0.6 ns

.. list-table:: Own power check, typical corner
   :header-rows: 1

   * - run
     - full load, cells
     - idle, cells
     - partial, cells and macros
     - partial over full
   * - S32
     - 90.422 mW
     - 2.659 mW
     - 62.181 of 103.356 mW
     - 60.2%
   * - S33
     - 62.417 mW
     - 1.796 mW
     - 39.790 of 75.375 mW
     - 52.8%

The clock network draws 27.66 mW at full load and 16.74 mW at partial load (``make
power-reports``). ``make power-reports`` (idle 2.9%, partial 52.8%), ``make ir-map`` (VDD 0.82%,
9.8 mV; VSS 0.82%, 9.9 mV, at 1.25 times full load) and ``make bist-netlist`` (the BIST run
passes from four starts and the faulted run reports bit 16, zero-delay) pass on S33's final
netlist and layout.

The clock miss
--------------

274 ``clk_core`` sinks arrive after 3.45 ns on sign-off's extraction at the slow corner, all in
the L1I register tree (``u_core.clock_l1i_regs``). The latest 14 hang on ``clkbuf_leaf_28`` and
``clkbuf_leaf_32``, which ``clkbuf_4_6__f`` drives from (1434, 1005) um; the two leaves stand
at about (1627, 1200) um, some 390 um away, and the router laid the net between them over
1,496 um of wire (0.32 pF). An OpenROAD session on the final database read the arrivals along
the path with placement estimates and with the sign-off extraction of the slow corner:

.. list-table:: Arrival at the slow corner, ns
   :header-rows: 1

   * - pin
     - placement estimates
     - sign-off extraction
   * - ``clkbuf_4_6__f`` input
     - 2.577
     - 2.802
   * - ``clkbuf_4_6__f`` output
     - 2.723
     - 2.970
   * - ``clkbuf_leaf_28`` input
     - 2.774
     - 3.255
   * - ``clkbuf_leaf_28`` output
     - 2.921
     - 3.535
   * - ``u_core.u_l1i.queue_data[123]`` clock pin
     - 2.922
     - 3.537

The detour alone adds about 0.23 ns on that net and 0.13 ns more in the leaf stage from its slow
edge. The global route's balance read ``clk_core`` within its 3.279 ns target on its own wires,
and the ECO round's balance only adds delay. Moving ``clkbuf_4_6__f`` towards its loads gains
nothing on placement estimates (the same session read 2.927 to 2.951 ns at the sink with the
buffer a quarter to three quarters of the way), since those see no detour. No mend was tried in
this run; one needs the tree stage, or an ECO step that re-drives or reroutes such a clock net,
and then a new sign-off run.
