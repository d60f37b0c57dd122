Release 1.1: ECO run S12
========================

Release 1.1 is an all-layer ECO on release 1.0's routed database (commit cb2f47b, run S11).
A read-modify-write whose read is uncorrectable now writes the L1I copy of the word with all
four byte parity bits inverted, and marks a copy in the L1I word buffer faulted, so a fetch of
it ends in an instruction access fault. S12 is ``make signoff-eco1 THREADS=8 SIGNOFF_CORES=14
SIGNOFF_ARGS=--record`` from a clean checkout of commit 133583a. Its build folder was a copy
of S11's, whose stamps matched every stage input of the checkout, so make reran no stage of
release 1.0 and began at the ECO. It took 2 h 28 min on a shared machine, the sign-off run's
DRC 1,773 s of it. The checkout lay outside the project's parent folder, so ``lock`` read N/A
there; it passed in the development runs of the same configuration.

The fault on release 1.0
------------------------

``+test=rmw`` on release 1.0's RTL with the patched bench fails four of its six runs. From
the first:

::

   BENCH FAIL: 51687.1 ns: end of program: COUNT_L1I_PARITY is 0, expected 1
   BENCH FAIL: 51687.1 ns: end of program: COUNT_ECC_UNCORRECTABLE is 2, expected 3
   BENCH FAIL: 51687.1 ns: rmw_poison: the fetch of 0x00a31c executed the merged word (a6 = 673) without an access fault, while memory holds that word as uncorrectable
   BENCH FAIL: 51687.1 ns: rmw_poison: the handler saw mcause 0x00000000 and mepc 0x00000000, expected 0x00000001 and 0x0000a31c

rmw_buffer, rmw_bus_reset and rmw_core_reset fail in the same way. rmw_corrected passes on
both releases, as it must, and rmw_refill passes on both, because in all eight of its
variants the read-modify-write came before the refill.

The derived change
------------------

The netlist edit (``eco/eco1.tcl``) was written by hand from the patched RTL, and ``equiv``
proves it against the patched RTL's synthesis (6 of 6 items, 5,573 registers and 3,156 macro
inputs).

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - function
   * - ``eco1_poison_high``
     - ``sg13g2_and3_1``
     - ``state[4]`` and ``_05528_`` (``state[1] & ~state[0]``) and ``sub_poison``
   * - ``eco1_poison``
     - ``sg13g2_nor2b_2``
     - ``snoop_poison``: the above and not ``_05525_`` (``~(state[3] & ~state[2])``), so ``S_SUB_WRITE`` with ``sub_poison``
   * - ``eco1_write_parity_32`` to ``_35``
     - ``sg13g2_xor2_1``
     - the parity bit of the word written to either L1I way, inverted by ``snoop_poison``
   * - ``eco1_poison_delay_33``
     - ``sg13g2_dlygate4sd1_1``
     - delays ``snoop_poison`` into bit 33, which reaches way 0's ``A_DIN[33]`` with no hold buffer
   * - ``eco1_fault_select``
     - ``sg13g2_nor2b_1``
     - the snoop's load of the word buffer (``_21088_`` low) and its load enable
   * - ``eco1_fault_next``
     - ``sg13g2_a21o_1``
     - ``buffer_fault``'s next state, or'ed with the poison where the snoop loads the buffer

Two development runs of the stage set the change's form. In the first the state bits were
tapped directly, and ``state[0]``, ``state[3]`` and one buffer leaf went to a fanout of 9
against the kit's 8, so the decode now takes release 1.0's own decode nets and the buffer
leaf nearest the flop with room. In the second the poison reached way 0's ``A_DIN[33]`` with
+0.026 ns of hold at the fast corner, which the delay cell raised to +0.133 ns. No
``repair_timing`` ran, so the round's crash of release 1.0 was not met.

Frozen figures
--------------

``frozen`` keeps ports, placement, pins, pin order, outline and the clock tree, and all six
passed. The goals, set from the derived change before S12, passed:

.. list-table::
   :header-rows: 1

   * - figure
     - S12
   * - cells added
     - 9 (and 5 fill cells; 9 fill cells removed, which ``frozen`` does not count)
   * - cells moved, removed, resized
     - 0, 0, 0
   * - nets rerouted
     - 21: the 20 nets that the edit creates or changes and 1 neighbour moved by the router

Release 1.0's ECO rounds routed every net to a macro or pad pin again (about 3,100). The cause
is extraction: a database written after ``extract_parasitics`` has lost the router's patches
(all 93,274 patches on 35,166 nets of release 1.0's final database, in a trial that extracted
and wrote it), and the router refused the kept wires of such a database in the trial that led
to that rule. 6_final.odb is written ahead of extraction, so the ECO keeps those wires, and
the router changed no macro or pad net.

Slack and the rest
------------------

Worst slack in the sign-off timing reports (ns), S11 against S12:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold typical
     - hold fast
   * - ``func`` and ``bist``, S11
     - +0.107
     - +0.386
     - +0.235
   * - ``func`` and ``bist``, S12
     - +0.105
     - +0.277
     - +0.133
   * - ``shift``, S11
     - +2.268
     - +0.230
     - +0.149
   * - ``shift``, S12
     - +2.268
     - +0.230
     - +0.133

The worst hold of S12 is the new path from ``sub_poison`` to way 0's ``A_DIN[33]``. S12 ends
in SIGNOFF OPEN with 27 classes passed, open only on the ``pyrite_eco1`` rows of R11 and the
top-layer item, with DRC clean, LVS 27 of 27, bench 17 of 17, gate-level runs 24 of 24,
coverage 97.6% of lines and 96.9% of branches, and mutants 27 of 30 (control 17 of 20). The
own checks, the floorplan check, ``power-reports`` (idle 2.7%, partial 56.5%), ``ir-map``
(VDD 0.87%, VSS 0.90%) and ``bist-netlist`` passed on release 1.1's netlist and layout; the
clock figures equal S11's. ``--record`` wrote the ``pyrite_eco1`` rows of
``runs/signoff.csv``.

Not checked: ``signoff run --release`` on S12, the ordering models of release 1.1 (``make
eco1-model``, run once on a copy before S12, 624 s, all pass), a layout picture of 1.1, and
review findings E11 to E13, which stay open (Design review, section Release 1.1).
