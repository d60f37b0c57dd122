Clock power of run S1
=====================

The clock network of run S1 takes 66.65 mW in the full load and 44.82 mW in the partial load,
at the typical corner (1.20 V, 25 C) with the sign-off extraction. This is 85% of the 78.08 mW
that the standard cells draw in the full load and 86% of their 52.00 mW in the partial load,
which stands at 61.6% of the full load against a limit of 60%. The 42.71 mW of STA's clock group
are the tree, balancing and fanout buffers and the clock gates. The other 23.94 mW is the
internal power that the register clock pins draw, which STA counts as sequential power.

The figures come from run S1's ``build/pyrite/6_final.odb``, its typical extraction
``build/signoff/pyrite/parasitics/typ_1p20V_25C.spef`` and its power check's bench, which was
traced again over the same windows (56,112.3 to 76,752.3 ns for the full load, 7,807.1 to
23,212.3 ns for the partial load). Only the report step was run again, with ``INSTANCES`` set
so that ``scripts/power_report.tcl`` writes one row per instance (``full.instances.tsv``,
``partial.instances.tsv``, as ``make power-reports`` now writes them). Its group totals equal
those of the power check of S1 to the last digit. ``scripts/clock_power.py`` then sums the rows
by unit and by kind.

A clock buffer or gate is charged to the units of the registers and macros below it, in
proportion to their count, so a root buffer is shared out over the units that it feeds. The
reset and interrupt synchronizers (``u_core_por``, ``u_core_reset``, ``u_bus_por``,
``u_bus_reset``, ``u_spi_por``, ``u_spi_reset``, ``u_irq_sync``) are one row. ``u_core`` holds
the registers placed directly in the core (error counters, crossing data), and ``top`` the pad
registers of the memory bus and the scan lockup latches. A register has a data enable when its
name carries a Yosys enable type (``$_DFFE_`` and the like).

.. list-table:: Clock network power by unit (mW)
   :header-rows: 1

   * - unit
     - registers
     - with enable
     - full, register clock pins
     - full, tree buffers
     - full, balancing buffers
     - full, gates and splitters
     - full, total
     - partial, total
   * - u_cpu
     - 2,017
     - 1,948
     - 9.431
     - 7.646
     - 8.418
     - 0.007
     - 25.501
     - 25.567
   * - u_l2
     - 679
     - 487
     - 3.160
     - 3.699
     - 0.911
     - 0.009
     - 7.779
     - 0.111
   * - u_l1d
     - 593
     - 575
     - 2.614
     - 2.863
     - 1.687
     - 0.010
     - 7.174
     - 7.278
   * - u_l1i
     - 483
     - 409
     - 2.256
     - 2.364
     - 1.816
     - 0.010
     - 6.446
     - 6.519
   * - u_store_buffer
     - 465
     - 434
     - 2.013
     - 1.607
     - 2.352
     - 0.004
     - 5.976
     - 0.085
   * - u_core
     - 399
     - 208
     - 1.586
     - 1.539
     - 1.835
     - 0.083
     - 5.044
     - 3.421
   * - u_order
     - 299
     - 263
     - 1.473
     - 1.050
     - 1.556
     - 0.002
     - 4.082
     - 0.055
   * - u_bus
     - 438
     - 307
     - 0.920
     - 1.115
     - 0.661
     - 0.006
     - 2.702
     - 0.346
   * - u_config
     - 47
     - 36
     - 0.227
     - 0.255
     - 0.407
     - 0.026
     - 0.915
     - 0.915
   * - top
     - 88
     - 59
     - 0.192
     - 0.331
     - 0.224
     - 0.002
     - 0.748
     - 0.237
   * - synchronizers
     - 14
     - 0
     - 0.040
     - 0.062
     - 0.108
     - 0.001
     - 0.211
     - 0.210
   * - u_spi
     - 50
     - 48
     - 0.031
     - 0.028
     - 0.010
     - 0.006
     - 0.076
     - 0.076
   * - u_mbist
     - 22
     - 15
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.001
     - 0.001
   * - total
     - 5,594
     - 4,789
     - 23.944
     - 22.559
     - 19.984
     - 0.166
     - 66.653
     - 44.823

The registers are 5,570 scan flip-flops and 24 lockup latches, and 4,789 of them (86%) have a
data enable. By kind the network splits as follows:

.. list-table:: Clock network power by kind (mW)
   :header-rows: 1

   * - kind
     - cells
     - full
     - partial
   * - register clock pins
     - 5,594
     - 23.944
     - 15.970
   * - tree buffers (``clkbuf_*``)
     - 1,053
     - 22.559
     - 14.562
   * - balancing buffers (``clkpad_*``, ``clkeco_*``)
     - 3,328
     - 19.984
     - 14.141
   * - fanout splitters (``clkfan*``)
     - 4
     - 0.106
     - 0.106
   * - clock gates (8 ``sg13g2_slgcp_1``, 2 clock muxes)
     - 10
     - 0.060
     - 0.044
   * - total
     -
     - 66.653
     - 44.823

In the partial load the clocks of ``u_l2``, ``u_order`` and ``u_store_buffer`` stop and that
of ``u_bus`` mostly stops, but ``u_cpu``, ``u_l1i`` and ``u_l1d`` keep 39.4 mW of clock power,
as much as in the full load.

Most of that power clocks registers that hold their value. The toggles column gives the output
transitions per core cycle and register, and the tree column each group's share of the buffers
above it.

.. list-table:: Register groups that hold their value (mW)
   :header-rows: 1

   * - group
     - registers
     - with enable
     - full, toggles per cycle
     - full, clock pins
     - full, tree share
     - partial, toggles per cycle
     - partial, clock pins
     - partial, tree share
   * - register file (``u_cpu.u_regfile``)
     - 1,029
     - 1,024
     - 0.009
     - 4.934
     - 8.010
     - 0.019
     - 4.987
     - 8.008
   * - store buffer entries (``u_store_buffer.entry_*``)
     - 432
     - 432
     - 0.020
     - 1.867
     - 3.686
     - 0.000
     - 0.024
     - 0.055
   * - control and status registers (``u_cpu.u_csr``)
     - 269
     - 236
     - 0.029
     - 1.274
     - 2.133
     - 0.025
     - 1.283
     - 2.133
   * - instruction queue (``u_cpu.queue_*``)
     - 139
     - 139
     - 0.079
     - 0.584
     - 1.158
     - 0.078
     - 0.597
     - 1.158
   * - counters (``count_*``, ``*_count``)
     - 121
     - 10
     - 0.020
     - 0.535
     - 1.550
     - 0.000
     - 0.488
     - 1.460
   * - configuration registers (``u_config``)
     - 47
     - 36
     - 0.000
     - 0.227
     - 0.688
     - 0.000
     - 0.227
     - 0.687

The register file alone takes about 13 mW of clock power in either load while each of its
registers changes in about one cycle of a hundred, and all but 5 of its registers have an
enable. The 96 flip-flops of the error counters in ``u_core`` (``count_hard``, ``count_ecc_*``,
``count_*_parity``) have no enable in the netlist. Each counter adds its increment in every
cycle, zero included, so synthesis finds no hold condition, and the counters can be gated only
once the RTL holds them in the cycles without an event or a clear.

Note that STA adds a flip-flop's unconditional clock pin table to its state-dependent ones.
That table makes up 12.81 mW of the 23.94 mW of register clock pin power in the full load and
8.40 mW of 15.97 mW in the partial load. If a tool reads it as the default for the states that
the others leave out, the register clock pin power is about half the figure above. The per-pin
figures are taken from STA's power trace with three significant digits, so a row may differ
from the instance's own internal power in the third digit. The idle load was not broken down.
