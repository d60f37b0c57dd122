Release 1.3: a full build with the ECO changes in the RTL
=========================================================

Release 1.3 is built from the RTL, at release 1.0's outline, pads, macros and targets, with the
changes of releases 1.1 and 1.2 merged into the RTL, bench and models. Its flow has one
post-route ECO round in place of six, estimates calibrated to sign-off's extraction, spare
cells and a placed-density limit. Runs D0 to D3 developed it, S16 is the release run and S17
the second build of the same commit.

The merge
---------

``eco/eco1.patch`` and then ``eco/eco2.patch`` were applied to ``rtl/``, ``tb/``, ``models/``
and ``design.json`` (f6c2276). A copy of those folders from 07bc8f9 with both patches applied
compares equal with ``diff -r``, so the merged tree is release 1.2's patched copy byte for
byte, and ``tb/`` equals the locked bench. The induction proof of the fill and poison
exclusion and the L1I block bench of the refill races run on the project's RTL in CI (``make
poison-proof``, ``l1i-race`` and their bad cases). On that tree ``signoff run --only
lock,design,bench,coverage,mutants`` passed: bench 17 of 17, lines 97.6%, branches 96.9%,
mutants 26 of 30, control 17 of 20.

Release 1.2's command was tried in a worktree of 07bc8f9 beside the project. ``make
eco2-bench`` passed ``design`` and ``bench`` (17 of 17, 242 s) and failed ``lock``, because
the lock now holds 1.2's patched bench while that worktree's ``tb/`` is release 1.0's.

Wire estimates against the extraction
-------------------------------------

The gap was measured on run S14, whose global route and detailed route hold the same netlist.
All 47,289 routed nets matched by name. Ratios are extracted over estimated at the slow
corner, sum over median, on the route's own guides:

.. list-table::
   :header-rows: 1

   * - routed length
     - nets
     - capacitance, platform figures
     - capacitance, fitted
     - driver-to-load resistance, platform
     - resistance, fitted
   * - 0 to 10 um
     - 14,659
     - 0.41 / 0.41
     - 0.58 / 0.59
     - 1.78 / 1.88
     - 0.87 / 0.83
   * - 30 to 100 um
     - 9,470
     - 0.77 / 0.76
     - 0.99 / 1.00
     - 1.11 / 1.12
     - 1.01 / 0.92
   * - 300 to 1,000 um
     - 2,408
     - 1.26 / 1.24
     - 1.05 / 1.06
     - 0.90 / 1.06
     - 1.03 / 0.99
   * - 1,000 um and more
     - 424
     - 1.39 / 1.44
     - 1.04 / 1.05
     - 0.76 / 0.85
     - 0.97 / 0.95

The routed wires extract at 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a cut. The platform's
figures fold the cuts into the wires (2.5 ohm/um on Metal2, 2 ohm a cut) and give Metal5
0.086 fF/um, where the extraction reads 0.17 to 0.19. The fitted figures are in the settings
(wire parasitics). On S14's route the estimate then reads setup -0.331 ns and TNS -4.56 ns
against the extraction's -0.347 and -4.73 ns; the platform's figures read -0.413 and -1.08 ns,
with other worst endpoints. Short nets still read heavy, since the estimate draws pin wires to
gcell centres.

Paths shortened in the RTL
--------------------------

With the merged RTL and release 1.0's flow (run D0), 18 of the 20 worst paths after global
route started at ``u_core.u_l1d.queue_head``, whose 2:1 select of the store queue fanned out
through four buffers to about 60 mux selects (-0.180 ns to ``u_core.u_order.inval_line[19]``),
and the CPU's instruction queue head was next (-0.110 ns to ``x_select_rs2[2]``). Commit
1606359 drives the L1D store port and the CPU's decode from head registers, writes queue
entries on every fetch in F3 and makes the operand selects one-hot (Specification, section
RTL freeze). ``make l1d-equiv`` proves the L1D equal at every port, and ``make cpu-lockstep``
runs the old and new CPU in lockstep for 400,000 cycles. The locked bench passes with the
same throughput figures.

The store-port family then moved into the loop that loads the head registers: the ordering
unit's pop selects the next head entry, and the head registers sit near the units they feed,
about a millimetre from the queue. In run D2 the worst path after detailed route was -0.483 ns
from ``u_core.snoop_address[4]`` to ``u_core.snoop_address[14]``, with 0.75 ns of wire
repeaters ahead of the register.

repair_timing on a routed database
----------------------------------

In this OpenROAD, ``repair_timing`` sets the parasitics source to the detailed route once
every net has wires, and each of its moves then goes through an incremental global route. After
``read_db`` no route is loaded, so the first move stops on signal 11 in
``GlobalRouter::addDirtyNet`` (a pin swap or a size-up) or ``getPinGridPositions`` (a buffer
removal). Release 1.0's first five rounds escaped it because their earlier steps left new nets
without wires. ``scripts/repair_crash.tcl`` repeats it on S15's database of the fifth round
(exit 139). A global route made first gave RSZ-0074, and guides loaded from the database
missed pins on about 54 nets. The ECO round now declares the design unrouted while it edits,
so that the repairs keep the extracted wires of every unchanged net and placement estimates
on their own, with buffering allowed. On S15's fifth-round database this form completed with
setup +0.1012 ns against the resize-in-place round's +0.1013 ns.

Runs S13 and S14
----------------

S13's and S14's stage outputs were equal up to detailed route and parted in the first ECO
round. ``balance_clock_tree`` sorted the children of each clock net as Tcl handles, which hold
the nets' memory addresses, so the order in which chains were made, and with it their names
and the sites that legalization gave two stacked buffers on the ``clock_cpu`` chain, followed
the layout of the process's memory. S13 ran under a top-level make and S14 under a sub-make,
whose variables changed the size of the environment. A rerun of the round from S13's routed
database with a malloc setting that moves the heap reproduced S13's database byte for byte,
and a control rerun reproduced S14's. The children are now ordered by net name.

``scripts/compare_builds.py`` compares two builds stage by stage by a hash of each file, and by
a hash of the DEF where two databases differ. On S13 and S14 it fails at ``6_3_eco_1``, and
``make compare-builds-case`` shows it failing on a copy of a build with one stage swapped.

Density
-------

The floorplan check measures placed density in 50 um windows at steps of 25 um and fails above
85% (``scripts/density_map.tcl`` writes the map). On S15 the placement passed (worst window
0.705), and from the tree stage on 98 to 152 windows were over, the worst at 0.99 in the
register file. The tree stage had put a balancing chain and a ``buf_16`` at each of the file's
350 leaves. Two changes answer it: global placement offers the register file 70% of the sites
in its region, and the tree stage balances each early gated branch with one chain at its root
before it pads leaves. In run D2 the tree stage added 372 balancing cells, and 35 windows were
over 0.85 after it, the worst at 0.97 among the register file's clock gates.

Development runs
----------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after global route (ns)
     - setup after detailed route, extracted (ns)
     - ECO round
   * - D0
     - merged RTL, release 1.0's flow
     - -0.180, TNS -4.70
     - not run
     - not run
   * - D1
     - calibrated wire RC, repair margins, one ECO round
     - -0.310, TNS -6.09
     - -0.746, TNS -0.75 (one endpoint)
     - 298 cells changed; legalization failed within 40 by 20 um and the round stopped
   * - D2
     - head registers, spare cells, register file region, branch balancing
     - -0.259, TNS -0.96
     - -0.483, TNS -5.42
     - 265 cells changed (84 added, 148 resized, 14 moved, 19 removed), 528 nets released, legalized within 300 by 150 um; setup -0.001 ns after it, hold met
   * - D3
     - D2's tree, balanced again on the global route's estimates
     - -0.192, TNS -0.67
     - not run: S16 ran the same flow from an empty folder
     - not run

D2's routed clock showed why the tree needs the global route's estimates. Its L1D and L2 trees
cross macro rows, and once routed they reached 3.63 and 3.51 ns while the rest of ``clk_core``
stayed near 2.8 ns, though the tree stage had balanced them within 0.3 ns on placement
estimates. The global route stage now balances the tree again before its repairs, and the
ECO round balances on extracted wires where a sink still lies outside a 0.45 ns window.

Run S16
-------

S16 is ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` from a clean
checkout of 655c341 beside the project, with an empty build folder. It took 1 h 23 min: 45 min
to the views, 38 min for the sign-off run (DRC 1,766 s) and the own checks. Its stage figures
repeat D2's up to the tree stage and D3's at global route.

::

   place slow setup wns -2.098 tns -167.133
   groute slow setup wns -0.192 tns -0.665
   6_3_eco_before slow setup wns -0.735 tns -8.067
   6_3_eco: legalization failed within 40 20 um (DPL-0036), neighbours within 40 um freed
   6_3_eco: legalization within 40 20 um: legal
   6_3_eco: cells added 99, resized 152, moved 10, removed 28
   6_3_eco: wires of 512 nets released
   SIGNOFF FAIL pyrite (not signed off): 27 passed; failed: slack, electrical; open: routing
   CHECK FAIL clocks slow clk_core: insertion 3.635 ns at u_core.u_l1d.buffer_address[19]$_DFFE_PN0P_/CLK, limit 3.5 ns; slow clk_core: skew 0.681 ns ...; slow clk_bus: insertion 3.738 ns ...

Sign-off failed on two classes beyond the two allowed rows:

- ``slack``: hold in ``shift`` at the typical corner (-0.083 ns, 8 endpoints) and the fast
  corner (-0.130 ns, 25 endpoints), on scan links inside the L1D tree, such as
  ``u_core.u_l1d.queue_address[1][0]`` to ``queue_address[0][4]/SCD``. The capture register
  hangs below two chains that the tree stage put on a branch that its placement estimate read
  early and the route made the latest, so it is clocked 0.42 ns after the launching register
  beside it. The flow repairs hold at the slow and fast corners only, and the ECO round's
  hold repair in ``shift`` came before its route.
- ``electrical``: beyond R11, L2 data 3's ``A_BIST_EN`` slew at 1.082 ns against 1.0 ns, and
  L1D way 1's ``A_DOUT[2]`` and L1I way 1's ``A_DOUT[22]`` at 76.3 and 68.2 fF against 64 fF.
  Release 1.0's ECO rounds buffered an SRAM output with distant loads and an SRAM input with
  a distant driver beside the pin, and its last round sized SRAM input drivers from 0.75 of
  their limit. The one round of 1.3 did neither.

``lock``, ``design``, ``size``, ``placement``, ``structure``, ``antenna``, ``crossings``,
``parasitics``, ``grid``, ``corners``, ``equiv``, ``exceptions``, ``clocks``, ``constrained``,
``sdc``, ``macros``, ``power``, ``bench`` (17 of 17), ``coverage``, ``gatesim`` (24 of 24),
``ir``, ``lvs`` (27 of 27), ``mutants``, ``rtl``, ``drc``, ``goals`` and ``faults`` (7 of 7)
passed, and ``routing`` is open on the top-layer row. The spare cells passed LVS, the
gate-level runs, the structure check and equivalence with no entry. S16's figures were
recorded in its own checkout's ``runs/signoff.csv`` and are not committed, since it is no
release, so the project's rows stay release 1.0's.

The own checks passed scan shift (4 chains of 1,415 and 1,416 flip-flops), the four-state
reset run, the power ratios (idle 3.2%, partial 55.7%), the signal layers and the floorplan
(placed utilization 54.7%, worst 50 um window 0.802 at placement), and failed the clock check.
``make power-reports`` gave idle 3.2% (2.57 of 80.16 mW of standard cells) and partial load
55.7% (51.81 of 92.94 mW of cells and macros), ``make ir-map`` a worst drop of 0.93% on VDD
(11.1 mV) and 0.97% on VSS (11.7 mV) at 1.25 times full load, and ``make bist-netlist``
passed from four starts, its faulted run reporting bit 16 (zero-delay).

Run S17
-------

S17 is ``make droute THREADS=8`` from a second clean checkout of 655c341 with an empty build
folder, started 22 minutes after S16. ``make compare-builds`` on the two:

::

   1_synth        equal (sha256 b804275325e237fd)
   1_scan         equal (sha256 883b142e10cddd4f)
   2_floorplan    equal (sha256 9293710a8741cc67)
   3_pdn          equal (sha256 11176466c5ff6960)
   4_1_global     equal (sha256 8e41941a52a8a8c5)
   4_place        DIFFERS: 4_place.odb sha256 ebcef2277e83fc06 / 03385846b468cae7, DEF differs (c5c5d851b1432849 / f2f03275b5879b1a)
   5_1_cts        equal (sha256 769cb49b3cbe4e8f)
   5_cts          equal (sha256 54a102be97fd90a3)
   6_1_groute     equal (sha256 8de630a470dd3770)
   6_2_droute     equal (sha256 2a4b5e69626b6b9f)
   CHECK FAIL compare-builds: first difference at 4_place

The placed databases differ in one line of their DEF, the orientation of one buffer
(``wire28292``, N in S16 and FN in S17), which the placement stage's ``optimize_mirroring``
sets. The tree stage's legalization gives it the same orientation in both, and every later
stage is equal, so the builds repeat through detailed routing except for that one field of the
placed database. The mirroring step was not changed, and its cause was not looked into.

Clock tree trials after S16
---------------------------

Three runs from S16's placed database tried to keep the late branches from setting the tree,
and none is in the flow.

- D4 left the tree stage unbalanced and balanced only on the global route's estimates. The
  global route stage then added 322 chains at gated branches and 3,396 at leaves, and its
  repair ended at -1.954 ns. It was stopped after detailed routing.
- D5 balances at the tree stage on a global route of the tree's nets in place of placement
  estimates. The tree stage added 349 chains at gated branches and 3,206 at leaves, and the
  global route stage's repair ended at -0.666 ns against S16's -0.192 ns. Once routed,
  ``clk_core`` reached 3.657 ns at the L2 and 3.605 ns at the L1D, with the earliest L2 sink
  at 2.809 ns, and setup read -0.806 ns before the ECO round. It was stopped there.

- D7 gave each group of a gate's registers that lies beyond a macro row, as seen straight
  from the gate, a copy of the gate among them before the tree was built: 15 copies, five of
  them for the L1D and six for the L2. ``equiv``, ``structure`` and ``crossings`` passed on its
  tree stage with the copies. The copies sit far from the root, so the root's tree to them
  grew, and once routed ``clk_core`` reached 3.2 to 4.0 ns, the L1D copies near 4.0 ns, with
  the global route stage adding 3,280 leaf chains and its repair ending at -1.680 ns. It was
  stopped after detailed routing.

None of the three removes the detour at its cause. The copies of D7 would need their own
trunk from the root, built and balanced with them, rather than the root's tree reaching each
one (trial T2 of run S7 stopped at the same point). An SRAM pin buffering at the global route stage, as release 1.0's ECO
rounds did after routing, was tried on S16's tree stage (run D6): it put 37 buffers at SRAM
outputs and 371 at SRAM inputs, and the balance then added 3,235 leaf chains against S16's
1,949. It was stopped at global route and is not in the flow.

Hold in shift and the mode switch
---------------------------------

S16's shift misses are not on the flow's record because the flow never saw them after the tree
stage. ``read_sdc`` adds to the constraints that a session holds, and ``func`` declares the
scan data pins free of hold checks. The global route stage and the ECO round read ``func``
first and ``shift`` after it, so the false paths to every ``SCD`` pin stayed, and both repairs
of hold in ``shift`` found nothing (S16's round: met with 0.12 ns to spare). A session of
``shift`` alone on the round's own parasitics reads the S16 path at -0.139 ns and 25 failing
endpoints, as sign-off does at its fast corner (-0.130 ns, 25 endpoints).

``read_mode`` (``flow/common.tcl``, commit 5b5dd72) clears clocks, case analysis, port delays,
derates and both modes' exceptions before it reads a mode, and stops if the written
constraints still hold any. ``make mode-switch`` times ``func``, ``shift`` and ``func`` again
in one session on the placed design and finds each equal to a fresh session of that mode;
``make mode-switch-case`` is rejected with ``read_sdc`` alone (2 of 3 modes differ) and with an
exception that ``read_mode`` does not clear. On S16's routed database, its slack figures after
``func``, ``shift`` and ``func`` again equal fresh sessions' in every corner (shift fast hold
-0.1392 ns, 25 endpoints).

SRAM pins in the ECO round
--------------------------

``repair_design`` leaves SRAM pins alone: S16's round read ``A_DOUT[2]`` of L1D way 1 at
78.1 fF and ``A_BIST_EN`` of L2 data 3 at 1.082 ns before its repairs and left both.
``flow/macro_pins.tcl`` (commit cd0c234) reads each SRAM pin's limits from the kit's slow views
and buffers any pin above 95% of its limit on extracted wires: an output gets a buffer beside
the pin, an input a buffer beside its driver that drives that pin and its nearby diodes alone.

Run D8 is the ECO round alone on S16's routed database with both changes. It buffered the three
S16 pins and three others within 1% of their limits, and repaired hold in ``shift`` with 93
buffers. After its route the flow's extraction read the two outputs at 14.8 and 13.5 fF and
``A_BIST_EN`` at 0.830 ns, hold in ``shift`` at +0.08 ns (fast) and +0.147 ns (typical), and
``func`` met. One hold buffer found no site within 40 by 20 um with its neighbours within 40 um
freed, and D8 fell back to 300 by 150 um; the round now frees 80 and then 120 um first.

A fourth clock tree trial (D9)
------------------------------

D9 gave each clock net's registers between one pair of macro rows a buffer of their own ahead
of the tree builder, so that each band's tree stays between its rows and only the nets to the
bands cross them (17 band buffers on the CPU, L1D, L1I, L2 and bus gates). The builder skips a
net that already holds one of its own cells (CTS-0105), so the first attempt, with ``buf_16``
band buffers, built no tree under them; ``buf_2`` band buffers cost the bus tree 0.4 ns; with
the band buffers removed after the tree, the tree stage's figures matched S16's (``clk_core``
2.68 to 3.27 ns against 2.69 to 3.30 ns on placement estimates), but the bus tree rose to 3.36
to 4.04 ns, the global route stage added 3,823 leaf chains against S16's 1,949, and its repair
ended at -4.908 ns. It was stopped at global route and is not in the flow.

Run S18
-------

S18 is ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout
of 98c5b03 beside the project, with an empty build folder; it took 1 h 58 min, and
``make power-reports``, ``ir-map`` and ``bist-netlist`` 13 min more. Its tree stage and
everything before it repeat S16's, and its global route, detailed route and ECO round repeat
run D10's, which started from S16's tree stage with the same flow (the round's log lines are
equal: 11 SRAM pin buffers, 126 cells added, 137 resized, 74 moved, 20 removed, 616 nets
released, legal within 40 by 20 um).

::

   groute slow setup wns -0.214 tns -0.343
   6_3_eco_before slow setup wns -0.394 tns -7.439
   6_3_eco: cells added 126, resized 137, moved 74, removed 20
   SIGNOFF FAIL pyrite (not signed off): 27 passed; failed: antenna, electrical; open: routing
   CHECK FAIL clocks slow clk_core: insertion 3.604 ns at u_core.u_l1d.buffer_address[19]$_DFFE_PN0P_/CLK, limit 3.5 ns; slow clk_bus: insertion 3.712 ns ..., limit 3.5 ns

``slack`` passed in every mode and corner: setup +0.257 ns (``func`` and ``bist``, slow), hold
+0.119 ns at worst (fast), and ``shift`` hold +0.119 ns fast, +0.131 ns typical and +0.127 ns
slow. The shift misses of S16 are gone with the mode switch. Sign-off failed on:

- ``electrical``: L2 parity's ``A_WEN`` at 0.6726 ns against 0.5952 ns, on the buffer that the
  round put beside the pin's driver, 550 um from the pin (the same figure as D10). The other
  ten pins that the round buffered are within their limits, and so are S16's three.
- ``antenna``: ``u_core.u_l1i.u_way1.read_data[13]`` at ``hold40533/A`` on Metal2, ratio
  217.51 against 200. The round's own check found it too and its three antenna rounds each
  inserted a diode and left it (``6_3_eco_antenna.rpt``); ``antenna_rounds`` is 3.

The other 27 classes passed, ``lock`` with the locked bench and LVS with the spare cells among
them, and ``routing`` is open on its top-layer row. The own checks passed scan, reset, power
(idle 3.2%, partial 55.8%), signal layers and the floorplan (worst placed window 0.802), and
failed the clock check: ``clk_core`` 3.604 ns with 0.591 ns of skew, ``clk_bus`` 3.712 ns.
``make ir-map`` gave 0.93% on VDD and 0.98% on VSS, and ``make bist-netlist`` passed.
``signoff run --release`` was not run, since S18 failed without it, and its ``signoff.csv``
rows are not committed.

Commit 25e5552 changes the round after S18: an SRAM input's buffer goes beside the pin, a pin
that is its net's only load first gets a larger driver, standard-cell inputs above 90% of the
kit's 2.5074 ns get a larger driver, and both steps read the extracted wires before
``repair_design`` edits a net, at a share of 0.9. Run D11, the round with the buffer beside the
pin at a share of 0.95 on D10's routed database, left ``A_WEN`` within its limit, but a buf_1
driving 385 fF round the L1I ways rose from 2.48 to 2.54 ns against 2.5074 ns and L1I way 1's
``A_DOUT[13]`` from 63.8 to 67.8 fF against 64 fF once their neighbours were routed again;
those two are what the cell-edge step and the lower share address. Run D12 is the round of
25e5552 alone on S18's routed database: it buffered 25 SRAM pins, sized up 3 SRAM input drivers
and 3 standard-cell drivers, changed 413 cells (129 added, 140 resized, 124 moved, 20 removed),
released 690 nets and stayed within 40 by 20 um. On the flow's extraction after its route no
pin is over its edge limit (``A_WEN`` and the buf_1 load included), ``func`` and ``shift`` meet
at both corners (shift hold +0.12 ns fast, +0.125 ns typical), but L1I way 1's ``A_DOUT[13]``,
below the share before the round, is over 64 fF after it, and ``u_core.u_l1i.u_way1.read_data[13]``
keeps S18's antenna miss (the round's own check, after its three antenna rounds). D12 was not
signed off.

Targets
-------

Figures are S16's and S18's at the slow corner in ``func`` and ``bist`` on sign-off's extraction
unless a row says otherwise, with release 1.2's run S15 beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 26 16 22

   * - target
     - limit
     - S16
     - S15
     - state and attempts
   * - 1. setup after detailed route, before the ECO round
     - at least 0 ns, TNS 0
     - S16 -0.735 ns, TNS -8.07 ns, 43 endpoints; S18 -0.394 ns, TNS -7.44 ns (the flow's extraction, as sign-off makes it)
     - -0.347 ns (S11)
     - missed; attempts D1 (calibrated wire RC, repair margins), D2 (head registers in the RTL), S16 (balance on the global route's estimates). The worst path, from ``u_core.snoop_address[4]`` to ``snoop_address[14]`` in the head-register loop, read -0.192 ns at global route and -0.735 ns extracted, because its launch register hangs on the L1D branch that the route made late
   * - 2. post-route ECO rounds
     - one, about 100 cells, nets it touches only, every legalization within 40 by 20 um
     - one round; S16 289 cells (99 added, 152 resized, 10 moved, 28 removed), 512 nets released; S18 357 cells (126 added, 137 resized, 74 moved, 20 removed), 616 nets; both legal within 40 by 20 um
     - six rounds of 1,703, 926, 271 and fewer cells
     - round count, rerouted nets and legalization met; cell count missed (D1 298, D2 265, S16 289, S18 357)
   * - 3. final setup
     - at least +0.30 ns
     - S16 +0.218 ns; S18 +0.257 ns
     - +0.101 ns
     - missed; the ECO round repairs to +0.33 ns and stopped at RSZ-0062 on the head-register loop
   * - 4. hold
     - at least +0.10 ns in every mode and corner
     - S16: func and bist +0.086 ns (fast); shift -0.130 ns (fast), -0.083 ns (typical). S18: +0.119 ns at worst (fast), every mode and corner met
     - +0.116 ns
     - met in S18; the shift repairs after the tree now see the scan data pins (commit 5b5dd72)
   * - 5. clock trees, slow corner
     - clk_core at most 3.30 ns and 0.50 ns skew; clk_bus and clk_spi at most 3.30 ns
     - S16 clk_core 3.635 ns, 0.681 ns, clk_bus 3.738 ns; S18 clk_core 3.604 ns, 0.591 ns, clk_bus 3.712 ns; clk_spi 3.1 ns by design
     - clk_core 3.469 ns, 0.472 ns
     - missed; attempts S16 (balance at the global route), D4, D5, D7 and D9 (above). The L1D and L2 trees cross macro rows
   * - 6. placed density
     - no 50 um window above 85%
     - 0.802 at placement, none over; 5 over after the tree stage; 104 over on the final layout, worst 0.982 in the L2 channel
     - 0.705 at placement; 98 to 152 over from the tree stage on
     - missed after placement; the balancing chains of the global route stage (1,949 at leaves) fill the channels
   * - 7. spare cells
     - about 1% of the cells, at least 300, within about 150 um of every logic cell
     - 984 cells in 82 groups (2.4%), farthest logic cell 145 um from a group; LVS, gate-level runs, power and structure pass
     - none
     - met but for the share; ``doc/spare_cells.csv``
   * - 8. repeatable runs
     - equal stage outputs of two builds
     - equal through detailed route except one buffer's orientation in the placed database (S17)
     - S13 and S14 parted at the first ECO round
     - S13 and S14's cause found and fixed; one field of ``4_place`` still differs
   * - 9. ``repair_timing`` after routing
     - runs with buffering, no crash
     - cause found, the round runs it with buffering (99 cells added in S16)
     - resized in place only
     - met
   * - 10. release 1.0's other targets
     - as release 1.0
     - bench 17 of 17 at 1.0078 bus cycles per store and 3 cycles per load hit; coverage 97.6% and 97.0%; mutants 26 of 30; DRC and LVS clean; idle 3.2% and 3.2%, partial 55.7% and 55.8%; SRAM pins missed on three in S16 and one in S18; antennas clean in S16, one net at 217.51 against 200 in S18
     - met
     - SRAM pin limits missed (S16, S18); one antenna (S18)
   * - 11. merged flow code
     - the two duplicates of the README merged
     - merged (32a77cb)
     - listed
     - met

What was not run or not checked
-------------------------------

- ``signoff run --release`` was not run on S16 or S18, which failed without it.
- No second build of 98c5b03 was made; S18's stages through detailed routing equal D10's,
  which started from S16's tree stage, and S16's equal S17's from the tree stage on.
- The ECO round of commit 25e5552 ran only on S18's routed database (D12), and no build of it
  has been signed off.
- S17 was built through detailed routing only.
- The ECO round's form of ``repair_timing`` was checked on S15's and D2's and S16's databases;
  a tool upgrade needs ``scripts/repair_crash.tcl`` run again.
- The fitted wire figures rest on S14 alone.
- The hold of the typical corner is not repaired by the flow, which reads the slow and fast
  corners; in S18 it was +0.131 ns in ``shift`` and +0.131 ns in ``func``.
