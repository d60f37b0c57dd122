Release 1.2: release runs S14 and S15
=====================================

Run S13 (``runs/eco2.rst``) ended in SIGNOFF OPEN on release 1.2 with only the two allowed
rows open, but its sign-off run was of commit 4da5024 and its own checks of 5777db2. S14 is the
run of one commit from an empty build folder that S13 was not, and it failed on a slew limit
that no earlier release run had missed. S15 is the run of the fix, from S14's build folder.

Run S14
-------

S14 is ``make signoff-eco2 THREADS=8 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 2b0b0f3, beside the project folder, with an empty build folder. It built
releases 1.0, 1.1 and 1.2 from committed files, ran the sign-off of 1.2, the own checks, the
floorplan check, ``make power-reports``, ``make ir-map`` and ``make bist-netlist``, and took
3 h 2 min (10,925 s): release 1.0 reached its views in 1 h 28 min, 1.1 in 12 min more and 1.2
in 13 min more, the sign-off run took 39 min (DRC 2,254 s) and the checks after it 29 min.

Its verdict::

   FAIL  electrical   16 of 28 items passed, 70 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_l1i.u_way0.u_macro/A_BIST_WEN 0.6296 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core.u_l1i.u_way0.u_macro/A_BIST_WEN 0.6296 ns (at most 0.5952)
           fail slew/bist/slow_1p08V_125C: 1 pins over; worst u_core.u_l1i.u_way0.u_macro/A_BIST_WEN 0.6296 ns (at most 0.5952)
   ...
   SIGNOFF FAIL pyrite_eco2 (not signed off): 29 passed; failed: electrical; open: routing; not applicable: rebuilt, levels, record

Besides the three slew items, electrical failed only on the nine capacitance items of review
finding R11, and routing only on the top-layer item; both are under their ``pending`` rows.
Every other class passed: ``lock``, ``frozen`` (6 of 6: 8 cells added, none moved, removed or
resized, 29 nets rerouted), ``equiv`` (6 of 6), ``rtl`` (6 of 6), goals (9 of 9), ``faults``
(7 of 7), DRC, LVS (27 of 27), bench (17 of 17), gate-level runs (24 of 24), coverage, mutants
(26 of 30, control 17 of 20, the same survivors as S13), antenna, IR drop, power and slack.
Setup and hold were met in every mode and corner: setup +0.101 ns at the slow corner in
``func`` and ``bist`` (+0.664 typical, +1.005 fast), hold +0.126 ns at the fast corner (+0.278
slow, +0.266 typical); in ``shift`` setup +2.268, +2.917 and +3.304 ns and hold +0.344, +0.229
and +0.126 ns at the slow, typical and fast corners. The own checks passed (scan, four-state reset,
clocks with ``clk_core`` at 3.467 ns and 0.470 ns of skew at the slow corner, power ratios of
2.7% and 56.5%, signal layers), as did the floorplan check, the power reports, the IR map (VDD
0.87%, VSS 0.90% at 1.25 times full load) and both netlist BIST runs. ``make eco2-model`` in
the same checkout passed every model (612 s).

``signoff run signoff/pyrite.toml`` and ``signoff/pyrite_eco1.toml`` with ``--only
parasitics,electrical,slack`` on S14's releases 1.0 and 1.1 fail on the same three slew items,
with setup +0.101 ns and hold +0.140 ns (1.0) and +0.127 ns (1.1). So the miss comes from
S14's release 1.0 and is carried by both ECOs; neither ECO touches the net.

Why S14 differs from S13
------------------------

S14's stage outputs equal S13's byte for byte up to ``6_2_droute.odb``. They part in the first
ECO round, ``6_3_eco_1``: its log is the same up to the second legalization attempt, whose
starting placement differs (half-perimeter wire length 3,459,630.6 um in S14 against
3,459,653.5 um in S13), and every later round follows from there. The stage was run twice more
from S14's ``6_2_droute.odb``, side by side, on 8 threads each, with a copy of
``flow/eco.tcl`` that writes every cell's place before and after legalization and then stops.
Both copies gave the same places as each other, and S14's wire length. The inputs of S13's and
S14's rounds are the same files (the extracted parasitics differ only in their date line), and
S13 ran on the same machine and tools earlier the same day. The cause of S13's difference was
not found; S14's result repeats.

The slew miss itself comes from the last round, ``6_6_eco`` (``flow/eco_last.tcl``). That round
sizes up the driver of each SRAM input whose slew on the extracted wires is above 0.85 of its
limit, then routes every net to a macro or pad pin again (3,156 nets in S14). The driver of
A_BIST_WEN is a ``buf_4`` (``wire30807``) on a net with 0.199 pF of wire, and the pin read
0.503 ns before the round, 0.845 of its limit, so it was not sized. The route gave the net
0.230 pF of wire and the pin 0.630 ns. In S13 the same pin read 0.485 ns before the round and
0.472 ns after it. Run S9 had met the same pin at 0.5962 ns and set the share then.

Over the 426 SRAM inputs of S14 that stood above half their limit before the round, the route
raised none by more than 29.5% (S13: 423 pins, 25.4%). Commit 07bc8f9 sets the share to 0.75,
so a pin left unsized has a third of its limit in hand. It changes only ``flow/eco_last.tcl``,
so only the last round of release 1.0 and the stages after it are run again.

The new bench runs on releases 1.0 and 1.1
-------------------------------------------

The bench of release 1.2's patched copy was run on the RTL of release 1.0 and of release 1.1
(``signoff run`` with ``--only design,bench`` on a copy of ``signoff/pyrite_eco2.toml`` whose
design description names the older RTL with 1.2's bench files). In ``+test=rmw``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0
     - release 1.1
   * - rmw_poison, rmw_buffer, rmw_bus_reset, rmw_core_reset
     - fail (13, 11, 34 and 13 failures)
     - pass
   * - rmw_corrected, rmw_refill
     - pass
     - pass
   * - rmw_refill_first
     - pass, the refill first in all four variants
     - pass, the refill first in all four variants
   * - l1i_race_victim
     - fail in 8 of 12 variants (32 failures)
     - fail in 7 of 12 variants (28 failures)
   * - l1i_race_buffer
     - pass
     - pass

So rmw_refill_first does not tell release 1.0 from 1.1, which was its purpose. When the refill
comes first, it reads the word that the checkpoint has already made uncorrectable, so the L1I
holds no valid copy of the line for release 1.0's poisoned snoop to write with good parity,
and the fetch faults on either release. A variant that fails on 1.0 would need the line valid
in the L1I when the poisoned read-modify-write arrives, which only a fill from before the
checkpoint gives, and that is rmw_poison. The run stays in the bench as a check of the refill
order; the testplan's claim for it is corrected here, not met. l1i_race_victim fails on release
1.1 as S13 recorded from a development build, and on release 1.0 in one variant more (variant
5, whose store lands a cycle later there).

The top-layer item was tried again with signoff 1.6d on S13's release 1.2 (``--only
routing``): 73 nets above Metal5, all of them bond pads, as before.

Run S15
-------

S15 is ``make signoff-eco2 THREADS=8 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 07bc8f9, beside the project folder, with a copy of S14's build folder. The
stamps of every stage up to ``6_5_eco`` matched, so make ran ``6_6_eco`` and every stage after
it: release 1.0's final stages, GDS and views, the ECO of release 1.1 and its views, the ECO
of release 1.2 and its views, the sign-off run and the checks after it.

Its verdict is SIGNOFF OPEN with 29 classes passed, open only on the nine ``mem_dq``
capacitance items of R11 and the top-layer item, the rows in ``signoff/pending``. The slew items
passed at every corner, and in the flow's own extraction of the last round the worst SRAM input
read 0.537 ns (L1I way 0, ``A_DIN[1]``) and A_BIST_WEN 0.358 ns. The round sized 24 SRAM input
drivers in place, against 5 in S14, and released the wires of 3,178 nets. ``lock`` passed,
``frozen`` passed 6 of 6 with the same figures as S13 and S14 (8 cells added, none moved,
removed or resized, 29 nets rerouted), and ``equiv`` (6 of 6), ``rtl`` (6 of 6), goals (9 of
9) and ``faults`` (7 of 7) passed. DRC was clean (2,088 s), LVS 27 of 27, bench 17 of 17,
gate-level runs 24 of 24, coverage 97.6% of lines and 96.9% of branches, and mutants 26 of 30
and 17 of 20 in control, with the survivors of S13. ``--record`` wrote the ``pyrite_eco2``
rows of ``runs/signoff.csv``.

Worst slack (ns) of release 1.2 in S15:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func`` and ``bist``
     - slow
     - +0.101
     - +0.272
   * - ``func`` and ``bist``
     - typical
     - +0.664
     - +0.251
   * - ``func`` and ``bist``
     - fast
     - +1.005
     - +0.116
   * - ``shift``
     - slow
     - +2.268
     - +0.344
   * - ``shift``
     - typical
     - +2.917
     - +0.229
   * - ``shift``
     - fast
     - +3.304
     - +0.116

``--only parasitics,electrical,slack`` on S15's releases 1.0 and 1.1 leaves electrical open on
R11's items only, with setup +0.101 ns and hold +0.139 ns (1.0) and +0.116 ns (1.1); the
ECO of 1.2 costs no setup against its own 1.1.

The eight ECO cells of release 1.2 take the same sites as in S13 and S14, outlined in red in
the close-up (``make eco2-picture`` on S15's final database), and the whole layout:

.. image:: ../doc/images/eco2_cells_s15.png

.. image:: ../doc/images/layout_eco2_s15.png

S15 took 1 h 45 min (6,282 s): 17 min for release 1.0's last round, final stages and views,
12 min each for the ECOs of 1.1 and 1.2 with their views, 36 min for the sign-off run and 28
min for the checks after it. The own checks passed: scan shift (4 chains of 1,392 to 1,393
flops), the four-state reset check, clocks (``clk_core`` 3.469 ns of insertion and 0.472 ns
of skew at the slow corner, 0.406 ns at the fast corner), power ratios (idle 2.7%, partial
56.5% of full load) and signal layers; the floorplan check, ``make power-reports``, ``make
ir-map`` (VDD 0.87%, VSS 0.90% at 1.25 times full load) and ``make bist-netlist`` (the clean and
the faulted BIST run) passed too. ``make eco2-model`` in the S15 checkout passed every model
(510 s).

``signoff run signoff/pyrite_eco2.toml --release`` on S15's build folder failed on exactly the
two allowed rows, the nine ``electrical`` capacitance items of R11 and the routing check's
top-layer item, with 30 classes passed, ``record`` among them (23 of 23 figures within their
tolerance of the rows that S15 wrote), in 1,275 s.

So one run of one commit of the project, 07bc8f9, built release 1.2 from committed files and
S14's stages up to release 1.0's fifth ECO round, and ends in SIGNOFF OPEN with only the R11
and top-layer rows open, its own checks and power ratios passing and setup and hold met in
every mode and corner. S14, the run from an empty build folder, is of the commit before the fix;
no run has gone from an empty build folder at 07bc8f9.

Not checked or open
-------------------

- No release is signed off: R11 and the top-layer tool row stay open.
- The first ECO round of release 1.0 does not always give the same placement from the same
  files (S13 against S14); its cause was not found, so a later rebuild can differ from S15's,
  and the slew margin of the last round is set from two runs only.
- ``runs/signoff.csv`` keeps S11's rows for release 1.0 and S12's for 1.1. S15's release 1.0
  reads setup +0.101 ns against S11's +0.107 ns; whether the ``record`` check of ``make
  signoff`` accepts that was not run.
- The pictures of runs/eco2.rst are S13's layout; those above are S15's.
- rmw_refill_first does not tell release 1.0 from 1.1 (above), and l1i_race_buffer does not
  reach E11 from the pins.
