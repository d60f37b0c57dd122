# Pyrite-MCU

Pyrite-MCU is a radiation-tolerant RV32I controller chip in IHP SG13G2 at 115 MHz. An in-order
eight-stage core fetches and loads through 2 KB two-way L1 caches backed by a 16 KB four-way L2,
all with byte parity. A parity error invalidates the line, refetches it and replays the access.
Every store updates each cached copy and goes through an eight-entry store buffer to an external
memory with SEC-DED check bits on a 50 MHz bus. An SPI target holds configuration, error counters,
error injection and the memory BIST start. The chip is implemented flat, pad ring included, with
13 SRAM macros and 91 pads.

![routed layout of run S1](doc/images/layout.png)

The design is not signed off. It has been taken from a clean checkout to GDS and through a
whole sign-off run once (run S1, `make signoff` at 5d0eb21), which gave SIGNOFF FAIL with the
misses listed below and in `signoff/pending`. The RTL is frozen at 219bd91; the one change since
is listed in the specification, section RTL freeze.

## Targets and results

Figures are from run S1 unless a row names another run. Timing is the flat timing of the whole
die with extracted parasitics.

| target | limit | result | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at the slow corner | setup -1.45 ns in func and bist, 586 endpoints | S1 |
| hold | met in every mode and corner | met in func and bist; shift -3.16 ns slow, -1.59 ns fast (97 to 138 endpoints) | S1 |
| bus cycles per store (workload) | at most 1.01 | 1.0078 | bench `+test=workload` |
| load hit cycles | at most 4 | 3 | bench `+test=workload` |
| bench runs on RTL and netlists | all pass | 16 of 16 on the RTL; 22 of 22 on the synthesized and final netlists | S1 |
| coverage | 90% of lines and branches | 97.6% of lines, 96.9% of branches | `signoff run --only coverage` at 98df99b |
| mutants caught | 26 of 30 over all modules, 14 of 20 in control | 24 of 30, 17 of 20 | `signoff run --only mutants` on the patched RTL |
| core utilization | 53%, square core | 54% placed, 58% routed, 1,874.88 um side, die 2,700 um | S1 |
| cells | about 31,000 planned; the limit of 62,000 is a ceiling at twice the plan | 41,146 after synthesis with buffers, 31,482 logic cells, 5,570 registers | S1 |
| clock insertion | under 3.5 ns from the pad | clk_core 3.22, clk_bus 3.35, clk_spi 1.26 ns (slow corner, extracted) | own clock check on S1 |
| clock skew | under 0.6 ns | 0.562, 0.499 and 0.009 ns slow; 0.487, 0.406 and 0.010 ns fast | own clock check on S1 |
| idle standard-cell power | at most 15% of full load | 1.4% (1.06 of 78.08 mW) | own power check on S1 |
| partial-load power, cells and macros | at most 60% of full load | 61.6% (55.99 of 90.87 mW), open | own power check on S1 |
| DRC | clean | 27 fill coverage windows of 800 um on Metal2 to Metal5, nothing else | S1 |
| LVS | clean | 27 of 27 | S1 |
| antennas | clean | no violation | S1 |
| static IR drop | 1.6% at full load | 0.46% (5.5 mV) at the sign-off workload's 102.2 mW, pads included | S1 |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog and
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the installed `signoff` command, which is the
project's sign-off. `make model` also needs `rumur` and a C compiler.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/pyrite.toml --only lock,design,bench,coverage,mutants`, the flow
through placement with the floorplan and scan check (`make ci-flow`), and `signoff run --early`
on the placed database. Other targets:

| target | what it does |
|---|---|
| `make signoff` | the whole flow from the RTL to GDS and views, then `signoff run` and the own checks, with their verdicts (outside CI, about two hours on 8 threads) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `droute`, `eco` | flow stages, checkpoints in `build/pyrite/`; a stage reruns when the content of its inputs changes |
| `make final`, `gds`, `views` | fill and netlists, the GDS with seal ring and fill, and the LEF, Liberty, SPEF, netlist and SDC views |
| `make check-floorplan-cases` | the floorplan check against each of its bad cases |
| `make own-checks` | scan shift, four-state reset, clock insertion and skew, power ratios, signal layers |
| `make own-checks-cases` | each own check against its bad case |
| `make model` | the Murphi models of the ordering rules (outside CI, about 17 minutes) |
| `make lint` | Verilator lint of the RTL |
| `make picture` | `doc/images/placement.png` from the placed database's picture |

`build/` is meant to be a link to a folder outside the checkout.

## Open

Each miss of S1 stands in `signoff/pending` with its figure and cause, and `runs/signoff_s1.rst`
gives them by class. In short:

- Setup misses by 1.45 ns at the slow corner (586 endpoints). The extracted wires read 1.26 ns
  worse than global route did.
- Hold in `shift` missed by up to 3.16 ns in S1, because its flow repaired hold in `func` only.
  A hold repair in `shift` after the tree has been added since and has not been through a
  routed run.
- 11 clock pins have edges of up to 368 ps at the typical corner against 150 ps. Balancing
  chains end on a buf_16 since S1, not yet routed.
- Electrical: SRAM inputs with Liberty slew limits of 0.38 to 0.6 ns are over them (96 pins at
  the slow corner), and 32 SRAM data outputs are over their capacitance limit with the antenna
  diodes beside their loads. No repair runs on the wires after the ECO's full reroute.
- Review finding R11: the 39 `mem_dq` pad pins see 10.29 pF against pad tables that end at
  10 pF. No bidirectional pad of the kit is tabulated further.
- DRC: 27 metal coverage windows of 800 um are below 25% over the CPU region.
- Partial-load power is 61.6% of full load against 60%; the clock network takes 42.7 mW of the
  78.1 mW of cells.
- The routing check counts port pins above Metal5; each signal port is its bond pad on
  TopMetal2, so this item stays open as a fault of the check, and the own layer check
  (`make check-layers`) stands in for it.
- No run is recorded in `runs/signoff.csv` yet.
- 24 of 30 mutants over all modules are caught (26 needed), each survivor listed with its reason.
- A read-modify-write whose read is uncorrectable snoops the merged word into the L1I copy,
  because the snoop port has no invalidate. The word in memory is poisoned as specified.
- The bench accepts 1 to 2 L2 parity counts for each L1 refill of an injected L2 line, because
  the specification leaves open whether the second double word is read after the first fails.
  The ordering model's counterexample T2 has no bench test, since the pins cannot produce it.
- The parity run's byte store into a half-injected L2 line depends on fill timing (a window of
  about 60 ns); a later change of fill latency makes that test fail rather than pass silently.
- The test-mode pin check no longer reads the scan outputs, which show each chain's last flop on
  the stitched netlist, so a `test_mode` pad stuck at 0 goes unseen (mutant 28).
- Synthesis merges clock-gate enable registers that have the same input, so the enable register
  beside a gate can be shared between gates.
- The own floorplan check reads a placed database only; on a routed one its utilization rule
  would read 58% against 53%.
