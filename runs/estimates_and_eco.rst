Estimates, extraction and the ECO
=================================

Run S1 read -0.06 ns of setup at placement, -0.49 ns after the global-route repair and -1.45 ns
in sign-off. This record traces the loss to the wire estimates and to the ECO, and gives the
fixes that went into run R1 and the runs after it.

Estimated against extracted wires
---------------------------------

The 20 worst setup endpoints of S1 were timed twice on S1's final database, once with the
flow's placement estimate and once with sign-off's slow extraction. Both readings use the same
cells and the same routed clock tree, so the difference is the estimate alone.

Sign-off's extraction script sets 20 ohm a cut on Via1 to Via4 and writes the slow corner's
file with a capacitance unit of 1.12 pF (0.88 pF at the fast corner). The flow's estimates used
the platform's figures at 1.0, and its own extraction kept the platform's 2 ohm a cut, so even
the ECO's extracted timing read 0.5 ns better than sign-off's.

Net by net (SPEF totals of S1's 48,000 signal nets, the estimate against the slow extraction
with its scale), placement estimates on the platform's figures read capacitance 8 to 12% light
below 30 fF and 1.3 to 1.65 times light above 60 fF. With the corner scale applied they read
within 6% up to 120 fF, and nets above 120 fF stay 1.5 to 1.8 times light. Global-route
estimates read short nets heavy (1.5 times below 10 fF) and long nets 1.2 to 1.4 times light.
Scaling capacitance by a further 1.2 for the long nets, with 20 ohm a cut in the estimates,
tripled the estimated capacitance of short nets and doubled their resistance, and run R1's
global route read -7.0 ns before repair. That run was stopped at global route and restarted
from the tree with the corner scale alone and the platform's via resistance, which the flow
now uses.

.. list-table:: Setup slack of S1's 20 worst endpoints at the slow corner (ns)
   :header-rows: 1

   * - endpoint (``u_core.u_cpu``)
     - estimate, platform figures
     - estimate, corner scale
     - sign-off extraction
   * - ``queue_instruction[3][25]``
     - -0.290
     - -0.730
     - -1.451
   * - ``queue_instruction[0][13]``
     - -0.448
     - -0.870
     - -1.437
   * - ``queue_instruction[1][31]``
     - -0.445
     - -0.878
     - -1.436
   * - ``queue_instruction[0][3]``
     - -0.423
     - -0.897
     - -1.423
   * - ``queue_tail[0]``
     - -0.486
     - -0.927
     - -1.421
   * - ``queue_instruction[0][31]``
     - -0.434
     - -0.854
     - -1.417
   * - ``queue_instruction[1][12]``
     - -0.356
     - -0.778
     - -1.416
   * - ``queue_instruction[0][25]``
     - -0.255
     - -0.694
     - -1.416
   * - ``queue_tail[1]``
     - -0.487
     - -0.929
     - -1.412
   * - ``queue_instruction[2][25]``
     - -0.249
     - -0.687
     - -1.410
   * - ``queue_instruction[1][25]``
     - -0.249
     - -0.688
     - -1.406
   * - ``m1_memory``
     - -0.571
     - -0.966
     - -1.398
   * - ``queue_instruction[3][3]``
     - -0.399
     - -0.870
     - -1.387
   * - ``f1_pc[17]``
     - -0.545
     - -0.952
     - -1.378
   * - ``queue_instruction[1][3]``
     - -0.398
     - -0.869
     - -1.378
   * - ``f1_pc[12]``
     - -0.589
     - -0.999
     - -1.374
   * - ``queue_instruction[1][5]``
     - -0.321
     - -0.741
     - -1.369
   * - ``queue_instruction[1][8]``
     - -0.312
     - -0.730
     - -1.360
   * - ``queue_instruction[1][7]``
     - -0.312
     - -0.731
     - -1.357
   * - ``queue_instruction[1][13]``
     - -0.329
     - -0.762
     - -1.354

On average the estimate read 1.01 ns better than the extraction before the fix and 0.57 ns
after it. The middle column was taken with the corrected constraints (``spi_cs_n`` and
``spi_mosi`` on the falling edge), which do not touch these paths. Stage by stage, most of the
remaining gap sits on nets above 120 fF, for example on the worst path:

::

   stage                 cell             cap (fF)      slew (ns)      delay (ns)
                                        est.   ext.   est.   ext.    est.   ext.
   fanout14664/X         sg13g2_buf_1    169    250   1.072  1.575   0.793  1.168
   wire14603/X           sg13g2_buf_1     70    117   0.366  0.606   0.426  0.622
   fanout3017/X          sg13g2_buf_8    133    209   0.102  0.149   0.188  0.235

Both X1 buffers were added by S1's ECO. Its ``repair_design`` ran after the extraction had
been read, with no estimate to fall back on, so every net that it changed was timed with no wire
at all (EST-0027, "using wire load models"), and the ECO then routed every signal net again.

Paths across the die
--------------------

``scripts/path_spans.tcl`` groups the 100 worst setup endpoints by the units of their launching
and capturing registers and by the Manhattan distance between the two. On S1 with sign-off's
slow extraction:

::

   start                    end                       paths  worst_ns longest_um    mean_um
   u_l1i                    u_cpu                        74    -1.451        923        768
   u_cpu.u_regfile          u_cpu                        20    -1.421        696        441
   u_l1i                    u_l1i                         5    -1.187        448        345
   u_cpu.u_regfile          top                           1    -1.174       1086       1086

The L1I's fetch address registers sit beside the L1I macros in the middle row, and the
instruction queue sits in the CPU region west of them, so three quarters of the worst paths
run 770 um on average. On run R1's global route the same group is still the worst (-0.76 ns),
with a nand2_2 left by timing repair on 221 fF of wire toward the CPU (1.09 ns edge). The flow
now runs ``repair_design`` again after ``repair_timing`` at global route and in the ECO.

Fixes
-----

- Estimates take sign-off's corner scale (1.12 slow, 0.88 fast) on every layer and on the
  placement wire figure, at every stage (``wire_settings``).
- The flow's extraction uses the OpenRCX rules with sign-off's cut resistances and writes a file
  for each corner with its capacitance unit, so the ECO sees sign-off's numbers.
- Global placement runs timing-driven. Its trial repairs are not kept, because one of them
  split the net between a scan test mux and its pad.
- Chains of ``rebuffer`` cells are taken out after every setup repair (54 at the tree in R1,
  13 at global route), not only after placement.
- The ECO is a real one. It reads the extraction over an estimate, so nets that the repair
  changes fall back to the estimate. It repairs slew, capacitance and setup (margins of 10%),
  then hold, legalizes new and resized cells with the others locked (at most 40 um by 20 um),
  and routes again only the nets whose pins changed or moved. It is saved before its final
  extraction, and nothing changes after that measurement. A second round repairs hold in
  ``shift`` in the same way.

Run R1
------

R1 took the flow of commit b4c7468 through the ECO on the RTL before the register file gates,
with the constraints of the falling SPI edge. Its placement and clock tree ran with the coupling
factor of 1.2 that was dropped afterwards, and its global route was restarted with the
corner scale alone. The ECO was then run by hand, one fault at a time, and each fix went into
the flow before run S2 reached that stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS slow / fast (ns)
     - note
   * - placement
     - -0.21 (clk_core)
     -
     -
     - ideal clocks; ``spi_cs_n`` read -2.21 ns before the ``clk_spi`` root delay exists
   * - clock tree
     - -0.016
     - -0.08
     - 0 / 0
     - 2,117 balancing cells, 390 hold buffers
   * - global route, before repair
     - -3.79
     - -3,533
     - -0.33 / -0.34
     - the coupling factor's run read -7.0 ns here and was stopped
   * - global route, repaired
     - -0.76
     - -47.1
     - 0 / -0.04
     - 168 endpoints
   * - detailed route, extracted
     - -1.94
     - -246.6
     - -0.38 / -0.29
     - 488 endpoints, as sign-off extracts
   * - after the ``func`` ECO, extracted
     - -1.98
     - -222.5
     - -0.13 / -0.08
     - 198 endpoints
   * - before the ``shift`` ECO, extracted, in ``shift``
     -
     -
     - -0.59 / -0.54
     - 82 endpoints

The faults that the ECO met, in order:

- ``EST-0104``, inconsistent parasitics, at the first clock balancing buffer, because an
  estimate had been made before the extraction was read. The estimate is now named as the
  source after the extraction (``est::set_parasitics_src placement``).
- ``GRT-0703`` in an incremental global route after the repair had removed buffers. The ECO
  now routes globally in full after the repair.
- ``DPL-0036``: 61 of 2,314 new cells, most of them clock balancing cells beside their leaf
  drivers, and later hold buffers beside SRAM pins, found no site within 40 by 20 um of fixed
  neighbours. Legalization now falls back to moving every cell.
- ``DRT-1010``: the detailed router refused 90 of its own kept wires, with diagonal steps at pad
  and macro pins, so every signal net was routed again. With the nets of pads and macros routed
  again as well, the shift round of R1 (124 hold buffers, 186 cells placed or moved, 3,347 nets)
  got past that, but its kept wires then clashed with the new and moved cells: 611,168
  violations after the first pass, and the router stopped on a broken net (``DRT-0206``). The
  first ECO of run S2 met the same with 461,115 violations. The ECO therefore routes every
  signal net again after its repair, as S1's did, and only places the new cells around the old
  ones where they fit.

The ``func`` ECO added 2,150 clock balancing cells, because the routed tree's leaves spread
wider than the estimate of the clock tree stage had shown. Its setup repair ended at +0.009 ns
in the resizer's own view, with 17 buffers added and 21 cells resized, while the extraction after
the full reroute read -1.98 ns. The repair's view is therefore not the extracted one for the
nets that it touches, and the reroute changed the wires of every net. Both remain open, and so
the ECO is not yet the real one that was the aim: it repairs on extracted wires, but the wires
that are signed off are routed after that repair. Nothing changes after its final extraction.

After the ``func`` ECO the worst 100 endpoints of R1 group as follows (slow extraction):

::

   start                    end                       paths  worst_ns longest_um    mean_um
   u_l1i                    u_l1i                         6    -1.982        234        106
   u_l1i                    top                          20    -1.965        472        355
   u_l1i                    u_cpu                        74    -1.912        976        862

The L1I-to-CPU group of S1 is still three quarters of them, now 862 um long on average, and the
worst paths start at the L1I's own fetch registers.
